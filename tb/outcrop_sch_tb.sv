// Outcrop-SCH testbench

module outcrop_sch_tb;

  localparam int PORTS = 4;
  localparam int WORD = 76;
  localparam int BANKS = 4;
  localparam int MISMATCH_LIMIT = 10;
  localparam int PROGRESS_EVERY = 500;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] disp_valid = '0;
  logic [383:0] disp_uop = '0;
  wire disp_ready;
  wire [3:0] iss_valid;
  wire [303:0] iss_uop;
  logic [1:0] lhit_valid = '0;
  logic [13:0] lhit_tag = '0;
  logic flush_valid = 1'b0;
  logic commit_valid = 1'b0;
  logic [6:0] commit_rob_id = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  outcrop_sch dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_ready(disp_ready),
    .iss_valid(iss_valid),
    .iss_uop(iss_uop),
    .lhit_valid(lhit_valid),
    .lhit_tag(lhit_tag),
    .flush_valid(flush_valid),
    .commit_valid(commit_valid),
    .commit_rob_id(commit_rob_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One line of the case file
  integer line_cycle;
  logic vector_rst_n;
  logic vector_flush;
  logic vector_commit_valid;
  logic [6:0] vector_commit_rob_id;
  logic [1:0] vector_lhit_valid;
  logic [13:0] vector_lhit_tag;
  logic [3:0] vector_disp_valid;
  logic [383:0] vector_disp_uop;
  logic expect_disp_ready;
  logic [3:0] expect_iss_valid;
  logic [3:0] expect_defined;
  logic [303:0] expect_iss_uop;
  logic [3:0] select_valid;
  logic [27:0] select_rob;
  integer phase;

  // Run settings
  string test;
  string path;
  string header;
  real period_ns;
  integer file;
  integer cycles;
  integer cycle;
  integer mismatches;
  integer issued;

  // Select history for the three-cycle check
  logic [3:0] history_valid [0:3];
  logic [27:0] history_rob [0:3];
  logic history_flush [0:3];
  logic history_reset [0:3];
  integer seen [0:BANKS-1][0:PORTS-1];

  // Measuring windows
  integer window_cycles [0:3];
  integer window_issues [0:3];
  real window_start_ns [0:3];
  real window_end_ns [0:3];

  // Report one mismatch
  function automatic void mismatch(string what);
    $display("MISMATCH %s cycle %0d: %s", test, cycle, what);
    mismatches = mismatches + 1;
    if (mismatches >= MISMATCH_LIMIT)
      finish_run();
  endfunction

  // End the run with its verdict
  function automatic void finish_run();
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test, mismatches);
      $display("BENCH FAIL");
      $error("BENCH FAIL: %0d mismatches in %s", mismatches, test);
    end
    $finish;
  endfunction

  // Stop on a missing or broken case file
  function automatic void give_up(string why);
    $display("%s: %s", test, why);
    $display("BENCH FAIL");
    $error("BENCH FAIL: %s", why);
    $finish;
  endfunction

  // Read one cycle of the case file
  function automatic logic read_line();
    integer fields;
    fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %d\n",
                     line_cycle, vector_rst_n, vector_flush, vector_commit_valid, vector_commit_rob_id,
                     vector_lhit_valid, vector_lhit_tag, vector_disp_valid, vector_disp_uop,
                     expect_disp_ready, expect_iss_valid, expect_defined, expect_iss_uop,
                     select_valid, select_rob, phase);
    return fields == 16;
  endfunction

  // Drive the inputs of one cycle
  task automatic apply_inputs();
    rst_n = vector_rst_n;
    flush_valid = vector_flush;
    commit_valid = vector_commit_valid;
    commit_rob_id = vector_commit_rob_id;
    lhit_valid = vector_lhit_valid;
    lhit_tag = vector_lhit_tag;
    disp_valid = vector_disp_valid;
    disp_uop = vector_disp_uop;
  endtask

  // Compare outputs with the model
  function automatic void compare_outputs();
    logic [WORD-1:0] want;
    logic [WORD-1:0] got;
    if (disp_ready !== expect_disp_ready)
      mismatch($sformatf("disp_ready expected %b, got %b", expect_disp_ready, disp_ready));
    for (int port = 0; port < PORTS; port++) begin
      if (iss_valid[port] !== expect_iss_valid[port])
        mismatch($sformatf("port %0d iss_valid expected %b, got %b", port, expect_iss_valid[port], iss_valid[port]));
      want = expect_iss_uop[port*WORD +: WORD];
      got = iss_uop[port*WORD +: WORD];
      if (expect_defined[port] && got !== want)
        mismatch($sformatf("port %0d iss_uop expected %h, got %h", port, want, got));
    end
  endfunction

  // Check select to issue port in exactly three cycles
  function automatic void check_select_latency();
    logic dropped;
    logic [6:0] rob;
    logic expected;
    dropped = history_flush[0] || history_flush[1] || history_flush[2] || history_flush[3] || !vector_rst_n ||
              history_reset[0] || history_reset[1] || history_reset[2];
    for (int port = 0; port < PORTS; port++) begin
      rob = history_rob[2][port*7 +: 7];
      expected = history_valid[2][port] && !dropped;
      if (iss_valid[port] !== expected)
        mismatch($sformatf("port %0d select of cycle %0d gives iss_valid %b, expected %b", port, cycle - 3,
                           iss_valid[port], expected));
      else if (expected && iss_uop[port*WORD + 46 +: 7] !== rob)
        mismatch($sformatf("port %0d select of ROB ID %0d in cycle %0d issues ROB ID %0d", port, rob, cycle - 3,
                           iss_uop[port*WORD + 46 +: 7]));
      else if (expected)
        seen[rob % BANKS][port] = seen[rob % BANKS][port] + 1;
    end
  endfunction

  // Shift the select history by one cycle
  function automatic void shift_history();
    for (int age = 3; age > 0; age--) begin
      history_valid[age] = history_valid[age-1];
      history_rob[age] = history_rob[age-1];
      history_flush[age] = history_flush[age-1];
      history_reset[age] = history_reset[age-1];
    end
    history_valid[0] = select_valid;
    history_rob[0] = select_rob;
    history_flush[0] = vector_flush;
    history_reset[0] = !vector_rst_n;
  endfunction

  // Count issue in the measuring windows
  function automatic void measure(real now_ns);
    if (phase < 1 || phase > 3)
      return;
    if (window_cycles[phase] == 0)
      window_start_ns[phase] = now_ns;
    window_end_ns[phase] = now_ns;
    window_cycles[phase] = window_cycles[phase] + 1;
    window_issues[phase] = window_issues[phase] + $countones(iss_valid);
  endfunction

  // Print the measured figures
  function automatic void report_windows();
    if (window_cycles[1] > 0) begin
      $display("FIGURE sustained_issue_rate %.3f", real'(window_issues[1]) / window_cycles[1]);
      $display("FIGURE sustained_start_ns %.1f", window_start_ns[1]);
      $display("FIGURE sustained_end_ns %.1f", window_end_ns[1]);
    end
    if (window_cycles[2] > 0) begin
      $display("FIGURE idle_start_ns %.1f", window_start_ns[2]);
      $display("FIGURE idle_end_ns %.1f", window_end_ns[2]);
      $display("%s: %0d micro-ops issued in the idle window", test, window_issues[2]);
    end
    if (window_cycles[3] > 0)
      $display("FIGURE shelf_issue_rate %.3f", real'(window_issues[3]) / window_cycles[3]);
  endfunction

  // Print three-cycle selects per bank and port
  function automatic void report_latency_counts();
    string row;
    for (int bank = 0; bank < BANKS; bank++) begin
      row = "";
      for (int port = 0; port < PORTS; port++)
        row = {row, $sformatf(" %6d", seen[bank][port])};
      $display("%s: three-cycle selects, bank %0d, ports 0-3:%s", test, bank, row);
    end
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0667;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    wait (cycles > 0);
    #((cycles + 50) * period_ns);
    give_up("watchdog: the run did not end in time");
  end

  // Run
  initial begin
    cycles = 0;
    cycle = 0;
    mismatches = 0;
    issued = 0;
    for (int age = 0; age < 4; age++) begin
      history_valid[age] = '0;
      history_rob[age] = '0;
      history_flush[age] = 1'b0;
      history_reset[age] = 1'b1;
      window_cycles[age] = 0;
      window_issues[age] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < PORTS; port++)
        seen[bank][port] = 0;

    if (!$value$plusargs("test=%s", test))
      give_up("no +test=NAME given");
    path = {"tests/cases/", test, ".vec"};
    file = $fopen(path, "r");
    if (file == 0)
      give_up({"cannot open ", path});
    void'($fgets(header, file));
    void'($fgets(header, file));
    if ($sscanf(header, "# cycles %d", cycles) != 1 || cycles <= 0)
      give_up({"no cycle count in the header of ", path});
    $write("%s: %s", test, header);
    $display("%s: %0d cycles at %.4f ns", test, cycles, period_ns);

    // Hold reset from time zero
    if (!read_line())
      give_up("cannot read the first line");
    apply_inputs();

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (cycle > 0 && !read_line())
        give_up($sformatf("cannot read line %0d of %s", cycle, path));
      if (line_cycle != cycle)
        give_up($sformatf("line for cycle %0d found where cycle %0d was due", line_cycle, cycle));
      #(period_ns / 4.0);
      apply_inputs();
      #(period_ns / 2.0);
      compare_outputs();
      check_select_latency();
      shift_history();
      measure($realtime - 0.75 * period_ns);
      issued = issued + $countones(iss_valid);
      if (cycle % PROGRESS_EVERY == PROGRESS_EVERY - 1)
        $display("%s: cycle %0d of %0d, %0d issued, %0d mismatches", test, cycle + 1, cycles, issued, mismatches);
    end
    $fclose(file);

    $display("%s: %0d cycles, %0d micro-ops issued", test, cycles, issued);
    report_latency_counts();
    if (test == "backtoback")
      for (int bank = 0; bank < BANKS; bank++)
        for (int port = 0; port < PORTS; port++)
          if (seen[bank][port] == 0)
            mismatch($sformatf("no three-cycle select seen from bank %0d on port %0d", bank, port));
    report_windows();
    $display("FIGURE cycles %0d", cycles);
    finish_run();
  end

endmodule
