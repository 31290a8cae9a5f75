# Abstract view of the block

read_db $::env(VIEWS_DB)
puts "views: writing the abstract of [file tail $::env(VIEWS_DB)]"

# Block every layer that the block uses over its whole area, so the top meets it only at pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/outcrop_sch.lef
puts "views: wrote $::env(VIEWS_DIR)/outcrop_sch.lef"
