# SCAN FLOPS
# Every flop is swapped for its scan twin here, ahead of the power grid, because scan_replace fails on IHP once the grid
# exists. Chains are stitched by location after global placement.
scan_replace
