# Hold open the region clock gates, the age-matrix gate and the hazard-row gates,
# which only save power, so that the idle run clocks their flops in every cycle
/ICGx1_ASAP7_75t_L \\u_\(queue\|shelf\|issue\|dispatch\)_gate\.u_cell /,/);$/s/\.ENA([^)]*)/.ENA(1'b1)/
/ICGx1_ASAP7_75t_L \\u_queue\.\(u_age_gate\|g_hazard_row\[[0-9]*\]\.u_row_gate\)\.u_cell /,/);$/s/\.ENA([^)]*)/.ENA(1'b1)/
