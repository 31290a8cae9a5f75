# Routed parasitics for the ECO

# Extract in a session of its own
# extract_parasitics drops the router's patch wires from the database it works on, so a
# database written after it loses them: run d2n's final database, written by the ECO
# after extraction, broke corner spacing and V1 enclosure thousands of times at
# sign-off where the router had left no marker (runs/r15_gate_split.rst). This session
# writes the SPEF alone, and the ECO reads it beside the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
