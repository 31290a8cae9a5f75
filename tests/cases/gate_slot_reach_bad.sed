# file: sch_shelf.sv
# Let window slot 6 count as reachable wherever the fetch slot is (the enable of its gate is then open whenever D1 holds a group and the slot is empty)
s/^    assign reachable = ~present_q\[slot\] & (distance < (drained ? 4'd4 : 4'd8));/    assign reachable = ~present_q[slot] \& ((slot == 6) | (distance < (drained ? 4'd4 : 4'd8)));/
