# Wire resistance and capacitance of the top's estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires
# On the 238 slowest nets of the routed top outside the configuration bus,
# extraction read 11% more capacitance than the placement estimate (median
# 1.14) and the same resistance per unit of wire delay, so the estimate
# takes the platform's resistance and 11% more capacitance.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.92E-01
