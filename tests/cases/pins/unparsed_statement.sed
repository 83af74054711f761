# expect: unparsed statement
$a BLOCK RESETPATHS;
