# Routing start time

import os
import time

with open(os.environ["PNR_ROUTE_START"], "w") as handle:
    handle.write("%.0f\n" % time.time())
