# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Raise the capacitance of M4, M6 and M7 to the routed extraction's. On run rc1 OpenRCX
# gave these layers 16 to 30% more capacitance per um of global route than the platform's
# values, most of it coupling, and the critical nets run mostly on M6 and M7: global
# route read -25.1 ps where the routed database read -75.4 ps (runs/r16_clock_latency.rst).
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.2200
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.2199
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1911

# Estimate clock wires on M5, where the tree is routed, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
