# Before global route

# Leave the detailed router room on the lower layers. With the platform's flat 0.25
# the global route of run vC used 57% of M2, 50% of M3 and M4 and 8% of M7, and the
# detailed router's first round left 49,914 violations, most of them end-of-line
# keep-out, spacing and shorts on M2 to M4 next to the cells' pins; its later rounds
# took over 30 minutes each. Global route now leaves more of M2 to M4 free and
# moves wires up to M5 to M7, which had room.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
