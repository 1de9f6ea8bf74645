# agg_lane supply connection

# Connect the supplies of cells that placement and repair added, which the
# stock flow leaves open until its final report
global_connect
