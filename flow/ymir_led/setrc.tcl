# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed. The platform value
# (51 ohm/um) is nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate signal wires at twice the platform's resistance. On run 22's
# global routing database, a spine net of 133 um and three sinks took
# 226.8 ps on the global routes against 59.6 ps on the placement's
# estimate, at nearly equal load (40.6 against 35.8 fF): the routes climb
# from M2 to M7 and back at each branch. Side run 23-x8 took the whole
# flow with this estimate: at global routing TNS -2.6 ns against -58.8 ns,
# 76 setup endpoints against 568 and 62 slew misses against 531
# (runs/22-cross-die.rst).
set_wire_rc -signal -resistance 6.46302E-02 -capacitance 1.73323E-01
