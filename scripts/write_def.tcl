# Placed database to DEF for the layout picture

read_db build/flow/results/asap7/outcrop_sch/base/3_3_place_gp.odb
write_def build/picture/placed.def
