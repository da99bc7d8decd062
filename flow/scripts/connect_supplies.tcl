# Supply connections

# Connect the supplies of cells that this stage added, since the flow joins them only at its end
global_connect
