# SCAN FLOPS
# Every flop takes its scan twin before the power grid is built, since scan_replace fails on this kit after it.
scan_replace
