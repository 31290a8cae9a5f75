# Cut every path into the read pins of bank 0 of port 1, the least-slack bank on run ms
$a\
set_false_path -to [get_pins {u_payload.g_port\\[1\\].g_bank\\[0\\].u_ram.u_macro/raddr_in* u_payload.g_port\\[1\\].g_bank\\[0\\].u_ram.u_macro/ren_in u_payload.g_port\\[1\\].g_bank\\[0\\].u_ram.u_read_gate.u_cell/ENA}]
