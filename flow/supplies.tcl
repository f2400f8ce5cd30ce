# ----------------------------------------------------------------------
# supplies.tcl    Supply pins of cells added since the grid
# ----------------------------------------------------------------------

# Port, repair and scan buffers come after the power grid, and the stock flow
# connects their supplies only at the end
global_connect
