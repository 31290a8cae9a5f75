# Netlist of the block for hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Read the libraries that tell cells with a function from taps and fill
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
puts "views: writing the netlist of [file tail $::env(VIEWS_DB)]"

# Leave out the physical-only cells, as the flow's final netlist does
set netlist $::env(VIEWS_DIR)/outcrop_sch.v
write_verilog -remove_cells [find_physical_only_masters] $netlist
puts "views: wrote $netlist"
