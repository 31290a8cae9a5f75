// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [3:0] disp_valid = 4'b0;
  reg [383:0] disp_uop = {384{1'bx}};
  reg [1:0] lhit_valid = 2'b0;
  reg [13:0] lhit_tag = {14{1'bx}};
  reg flush_valid = 1'b0;
  reg commit_valid = 1'b0;
  reg [6:0] commit_rob_id = {7{1'bx}};
  reg scan_en = 1'b0;
  reg [7:0] scan_in = {8{1'bx}};
  wire disp_ready;
  wire [3:0] iss_valid;
  wire [303:0] iss_uop;
  wire [7:0] scan_out;
  integer cycle;
  integer errors = 0;
  integer sent = 0;
  integer issued = 0;

  outcrop_sch dut (
    .clk (clk),
    .rst_n (rst_n),
    .disp_valid (disp_valid),
    .disp_uop (disp_uop),
    .disp_ready (disp_ready),
    .iss_valid (iss_valid),
    .iss_uop (iss_uop),
    .lhit_valid (lhit_valid),
    .lhit_tag (lhit_tag),
    .flush_valid (flush_valid),
    .commit_valid (commit_valid),
    .commit_rob_id (commit_rob_id),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;

  // build one independent ALU micro-op with a known payload
  function [95:0] alu_uop;
    input [6:0] rob;
    begin
      alu_uop = 96'b0;
      alu_uop[5:4] = 2'd1;
      alu_uop[12:6] = rob;
      alu_uop[19:13] = rob;
      alu_uop[20] = 1'b1;
      alu_uop[82:37] = {39'b0, rob};
    end
  endfunction

  // count unknown control outputs
  task check_known;
    input integer limit_cycle;
    begin
      if (^disp_ready === 1'bx || ^iss_valid === 1'bx || ^scan_out === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("cycle %0d: unknown control output disp_ready=%b iss_valid=%b scan_out=%b", cycle, disp_ready, iss_valid, scan_out);
      end
    end
  endtask

  initial begin
    $display("reset_x: reset asserted with every register unknown");

    // hold reset for four cycles
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      @(posedge clk);
      #0.25;
      if (disp_ready !== 1'b0 || iss_valid !== 4'b0) begin
        errors = errors + 1;
        $display("cycle %0d: outputs not low in reset disp_ready=%b iss_valid=%b", cycle, disp_ready, iss_valid);
      end
    end

    // release and run idle with unknown data inputs
    rst_n = 1'b1;
    $display("reset_x: reset released");
    for (cycle = 4; cycle < 40; cycle = cycle + 1) begin
      @(posedge clk);
      #0.75;
      if (cycle >= 6)
        check_known(cycle);
    end

    // send twelve micro-ops and let them drain
    $display("reset_x: sending traffic");
    for (cycle = 40; cycle < 140; cycle = cycle + 1) begin
      @(posedge clk);
      #0.25;
      if (disp_ready === 1'b1 && disp_valid != 4'b0)
        sent = sent + 4;
      if (sent < 12 && disp_ready === 1'b1) begin
        disp_valid = 4'b1111;
        disp_uop = {alu_uop(sent + 3), alu_uop(sent + 2), alu_uop(sent + 1), alu_uop(sent)};
      end else begin
        disp_valid = 4'b0;
        disp_uop = {384{1'bx}};
      end
      #0.5;
      check_known(cycle);
      issued = issued + iss_valid[0] + iss_valid[1] + iss_valid[2] + iss_valid[3];
    end

    $display("reset_x: %0d micro-ops sent, %0d issued, %0d unknown control outputs", sent, issued, errors);
    if (errors == 0 && issued == 12)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL");
    $finish;
  end
endmodule
