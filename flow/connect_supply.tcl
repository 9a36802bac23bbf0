# Gaultheria-SRC supply connection

# Connect the supply pins of the buffers that placement and repair added.
global_connect
