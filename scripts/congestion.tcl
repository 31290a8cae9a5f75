# Overflow probe: global route without congestion repair on a placed or tree database.
# A development aid for judging floorplan and placement changes before a full route;
# it writes no database. CONGEST_DB names the database, CONGEST_OUT the folder for
# the congestion report, which scripts/congestion_map.py sums by region.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONGEST_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
file mkdir $::env(CONGEST_OUT)
global_route -congestion_iterations 0 -allow_congestion -verbose \
    -congestion_report_file $::env(CONGEST_OUT)/congestion.rpt
