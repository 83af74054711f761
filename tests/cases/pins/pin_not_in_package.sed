# expect: pin Z99 is not in CABGA554
s/SITE "C25"/SITE "Z99"/
