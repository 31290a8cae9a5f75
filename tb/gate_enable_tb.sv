// Clock-gate enable check

module gate_enable_tb;

  localparam int QUEUE_DEPTH = 25;
  localparam int WINDOW = 12;
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int GATES = 3 + 2 + QUEUE_DEPTH + 1 + 2 * WINDOW + 2 * PORTS + 2 * BANKS * PORTS + 2 * BANKS;
  localparam int HISTORY = 16384;

  outcrop_sch_tb bench ();

  // Gate enables, by hierarchical path
  logic [2:0] region_enable;
  logic [1:0] dispatch_enable;
  logic [QUEUE_DEPTH-1:0] entry_enable;
  logic age_enable;
  logic [WINDOW-1:0] row_enable;
  logic [WINDOW-1:0] slot_enable;
  logic [PORTS-1:0] ip_enable;
  logic [PORTS-1:0] port_enable;
  logic [BANKS*PORTS-1:0] payload_read_enable;
  logic [BANKS*PORTS-1:0] payload_write_enable;
  logic [BANKS-1:0] tag_read_enable;
  logic [BANKS-1:0] tag_write_enable;

  assign region_enable[0] = bench.dut.u_queue_gate.enable;
  assign region_enable[1] = bench.dut.u_shelf_gate.enable;
  assign region_enable[2] = bench.dut.u_issue_gate.enable;
  assign dispatch_enable[0] = bench.dut.u_dispatch.u_group_gate.enable;
  assign dispatch_enable[1] = bench.dut.u_dispatch.u_skid_gate.enable;
  assign age_enable = bench.dut.u_queue.u_age_gate.enable;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    assign entry_enable[entry] = bench.dut.u_queue.g_entry[entry].u_entry_gate.enable;
  end

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
    assign row_enable[slot] = bench.dut.u_queue.g_hazard_row[slot].u_row_gate.enable;
    assign slot_enable[slot] = bench.dut.u_shelf.g_slot[slot].u_slot_gate.enable;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign ip_enable[port] = bench.dut.u_payload.g_port[port].u_ip_gate.enable;
    assign port_enable[port] = bench.dut.u_payload.g_port[port].u_port_gate.enable;
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign payload_read_enable[port*BANKS + bank] = bench.dut.u_payload.g_port[port].g_bank[bank].u_ram.u_read_gate.enable;
      assign payload_write_enable[port*BANKS + bank] = bench.dut.u_payload.g_port[port].g_bank[bank].u_ram.u_write_gate.enable;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tag_bank
    assign tag_read_enable[bank] = bench.dut.u_shelf.g_bank[bank].u_ram.u_read_gate.enable;
    assign tag_write_enable[bank] = bench.dut.u_shelf.g_bank[bank].u_ram.u_write_gate.enable;
  end

  logic [GATES-1:0] every_enable;

  assign every_enable = {region_enable, dispatch_enable, entry_enable, age_enable, row_enable, slot_enable,
                         ip_enable, port_enable, payload_read_enable, payload_write_enable, tag_read_enable,
                         tag_write_enable};

  // Port history, one entry per cycle
  integer transferred_total [0:HISTORY-1];
  integer granted_total [0:HISTORY-1];
  logic transfer_seen [0:HISTORY-1];
  logic empty_seen [0:HISTORY-1];
  integer last_reset;
  integer last_flush;
  integer last_transfer;
  integer last_grant;
  integer epoch;
  integer next_epoch;
  integer expected_cycle;

  // Counts of checked cycles
  integer empty_cycles;
  integer group_cycles;
  integer idle_cycles;
  integer failures;

  // Report one wrong enable through the bench, which then fails the run
  function automatic void wrong(string what);
    failures = failures + 1;
    bench.mismatch({"gate enable: ", what});
  endfunction

  // Name the open gates of a group
  function automatic string open_list(string name, logic [63:0] enables, int count);
    string text;
    text = "";
    for (int index = 0; index < count; index++)
      if (enables[index])
        text = {text, $sformatf(" %s[%0d]", name, index)};
    return text;
  endfunction

  // Test for four open slots from one slot on, counted around the window
  function automatic logic four_in_a_row(logic [WINDOW-1:0] enables);
    logic [WINDOW-1:0] run;
    for (int first = 0; first < WINDOW; first++) begin
      run = '0;
      for (int step = 0; step < 4; step++)
        run[(first + step) % WINDOW] = 1'b1;
      if (enables == run)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Record the ports of cycle c
  function automatic void record_cycle(integer c);
    integer micro_ops;
    integer grants;
    logic transfer;
    transfer = bench.disp_ready === 1'b1 && bench.vector_disp_valid != '0;
    micro_ops = 0;
    if (transfer)
      for (int slot = 0; slot < 4; slot++)
        if (bench.vector_disp_valid[slot] && !bench.vector_disp_uop[96*slot])
          micro_ops = micro_ops + 1;
    grants = $countones(bench.select_valid);
    transferred_total[c] = (c > 0 ? transferred_total[c-1] : 0) + micro_ops;
    granted_total[c] = (c > 0 ? granted_total[c-1] : 0) + grants;
    transfer_seen[c] = transfer;
    if (transfer)
      last_transfer = c;
    if (grants > 0)
      last_grant = c;

    // Reset empties every stage, and its synchronized copy ends two edges after rst_n rises
    if (bench.vector_rst_n !== 1'b1) begin
      last_reset = c;
      next_epoch = c + 3;
    end

    // A flush empties every stage at the end of the next cycle, unless a reset edge samples it
    if (bench.vector_flush === 1'b1) begin
      last_flush = c;
      if (c - last_reset >= 3 && next_epoch < c + 2)
        next_epoch = c + 2;
    end
    if (c >= next_epoch)
      epoch = next_epoch;
  endfunction

  // Queue and shelf hold nothing at the start of cycle c when every micro-op
  // transferred up to c-2 in this epoch was granted by c-1
  function automatic logic empty_at(integer c);
    integer sent;
    integer left;
    if (c < epoch || epoch < 1)
      return 1'b0;
    sent = c - 2 >= epoch ? transferred_total[c-2] - transferred_total[epoch-1] : 0;
    left = c - 1 >= epoch ? granted_total[c-1] - granted_total[epoch-1] : 0;
    return sent == left;
  endfunction

  // Check the fine gates with queue and shelf empty
  function automatic void check_empty(integer c);
    logic group;
    empty_cycles = empty_cycles + 1;

    // Entries from 4 up need a valid entry among the four below them
    if (entry_enable[QUEUE_DEPTH-1:4] != '0)
      wrong($sformatf("queue empty, entry gates open:%s", open_list("entry", 64'(entry_enable), QUEUE_DEPTH)));

    // Slots need a bank read, or a group in D1 and one of the four slots from the fetch slot
    if (slot_enable != '0 && !four_in_a_row(slot_enable))
      wrong($sformatf("shelf empty, slot gates open:%s", open_list("slot", 64'(slot_enable), WINDOW)));

    // D1 holds exactly the group transferred in the cycle before, if any
    if (last_flush >= c - 3)
      return;
    group = transfer_seen[c-1];
    if (group)
      group_cycles = group_cycles + 1;
    if (age_enable !== group)
      wrong($sformatf("queue empty, D1 group %b, age gate enable %b", group, age_enable));
    if (entry_enable[3:0] !== {4{group}})
      wrong($sformatf("queue empty, D1 group %b, entry gates 0 to 3 %b", group, entry_enable[3:0]));
    if (row_enable !== {WINDOW{group}})
      wrong($sformatf("shelf empty, D1 group %b, hazard row gates %b", group, row_enable));
    if ((slot_enable != '0) !== group)
      wrong($sformatf("shelf empty, D1 group %b, slot gates %b", group, slot_enable));
  endfunction

  // Check that every gate is closed with the block idle
  function automatic void check_idle(integer c);
    idle_cycles = idle_cycles + 1;
    if (every_enable != '0)
      wrong($sformatf("block idle, open:%s%s%s%s%s%s%s%s%s%s%s%s",
                      open_list("region", 64'(region_enable), 3), open_list("d0", 64'(dispatch_enable), 2),
                      open_list("entry", 64'(entry_enable), QUEUE_DEPTH), open_list("age", 64'(age_enable), 1),
                      open_list("row", 64'(row_enable), WINDOW), open_list("slot", 64'(slot_enable), WINDOW),
                      open_list("ip", 64'(ip_enable), PORTS), open_list("port", 64'(port_enable), PORTS),
                      open_list("payload_read", 64'(payload_read_enable), BANKS * PORTS),
                      open_list("payload_write", 64'(payload_write_enable), BANKS * PORTS),
                      open_list("tag_read", 64'(tag_read_enable), BANKS),
                      open_list("tag_write", 64'(tag_write_enable), BANKS)));
  endfunction

  initial begin
    last_reset = 0;
    last_flush = -100;
    last_transfer = -100;
    last_grant = -100;
    epoch = 0;
    next_epoch = 0;
    expected_cycle = 0;
    empty_cycles = 0;
    group_cycles = 0;
    idle_cycles = 0;
    failures = 0;
    $display("gate_enables: %0d gate enables watched", GATES);
  end

  // Sample each cycle after the bench has applied its inputs
  always @(posedge bench.clk) begin
    #(0.6 * bench.period_ns);
    if (bench.cycles > 0 && bench.cycle < bench.cycles) begin
      if (bench.cycle != expected_cycle)
        wrong($sformatf("sampled cycle %0d where cycle %0d was due", bench.cycle, expected_cycle));
      if (bench.cycle >= HISTORY)
        wrong("run longer than the history");
      else begin
        record_cycle(bench.cycle);
        empty_seen[bench.cycle] = empty_at(bench.cycle);
        if (bench.cycle - last_reset >= 3 && empty_seen[bench.cycle])
          check_empty(bench.cycle);
        if (bench.cycle - last_reset >= 4 && empty_seen[bench.cycle] && empty_seen[bench.cycle-1] &&
            last_transfer < bench.cycle - 3 && last_grant < bench.cycle - 5 && last_flush < bench.cycle - 4)
          check_idle(bench.cycle);
      end
      expected_cycle = bench.cycle + 1;
    end
  end

  // Give the verdict after the bench's own
  final begin
    $display("gate_enables: %0d cycles with queue and shelf empty, %0d of them with a group in D1, %0d idle cycles",
             empty_cycles, group_cycles, idle_cycles);
    // Every run sends a first group into an empty block, and the idle run goes idle
    if (failures == 0 && group_cycles > 0 && (idle_cycles > 0 || bench.test != "idle"))
      $display("GATE ENABLES PASS");
    else begin
      if (group_cycles == 0 || (idle_cycles == 0 && bench.test == "idle"))
        $display("gate_enables: no cycle met the conditions of a check");
      $display("GATE ENABLES FAIL");
    end
  end

endmodule
