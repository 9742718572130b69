# Supply connections of new cells

# Connect the buffers that placement and repair add
# The stock flow connects them only in its final report, too late for the
# placement gate.
global_connect
