# Clock wire estimate

# Estimate clock wires on the trunk layer
# The platform clock estimate (51 ohm/um) is that of the lowest layers, while
# the trunks run on M4 and M5 in a slice and M6 and M7 at the top. The flow
# loads the platform values at every stage, so each stage that estimates
# clock wires runs this after loading.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
