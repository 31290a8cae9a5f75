# Break two scan chain links in a copy of the netlist

# Tie the scan input of commit head bit 0 to scan_en, which the chain trace finds
/ \\commit_head_q\[0\]\$/,/;/s/\.SI([^)]*)/.SI(scan_en)/

# Tie the scan enable of a port 0 payload flop low, which only the simulation finds
/ \\u_payload\.g_port\[0\]\.uop_q\[0\]\$/,/;/s/\.SE([^)]*)/.SE(1'b0)/
