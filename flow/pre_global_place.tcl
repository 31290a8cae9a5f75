# Before global placement

# Put each macro's read and write clock gates beside the macro's clock pins and lock them
source $::env(FLOW_DIR)/clock_gates.tcl
place_macro_gates
