# file: outcrop_sch.sv
# Set the enable flop of the shelf region gate in every cycle, so the shelf region is clocked while the block is idle
s/^      shelf_gate_enable_q <= shelf_busy | dispatch_busy;/      shelf_gate_enable_q <= 1'b1;/
