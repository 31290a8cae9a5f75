# file: sch_queue.sv
# Let queue entry 10 count as reachable with entries 6 to 9 free (the enable of its gate is then open whenever D1 holds a group and the entry is free)
s/^      assign reachable = |valid_q\[entry-4 +: 4\];/      assign reachable = (entry == 10) | (|valid_q[entry-4 +: 4]);/
