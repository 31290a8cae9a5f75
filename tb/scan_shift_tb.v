// Scan shift check

`timescale 1ns/1ps

module scan_shift_tb;
  localparam CHAINS = 8;
  localparam MAX_CYCLES = 65536;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'b0;
  wire disp_ready;
  wire [3:0] iss_valid;
  wire [303:0] iss_uop;
  wire [7:0] scan_out;

  reg [7:0] sent [0:MAX_CYCLES-1];
  reg [7:0] seen [0:MAX_CYCLES-1];
  reg [31:0] random_state [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg [CHAINS-1:0] invert;
  reg [8*16-1:0] key;
  reg bit_value;
  integer value;
  integer span;
  integer cycles;
  integer chain;
  integer cycle;
  integer compared;
  integer mismatches;
  integer first_mismatch;
  integer delay;
  integer parity;
  integer found_delay;
  integer found_parity;
  integer failures;

  outcrop_sch dut (
    .clk (clk),
    .rst_n (rst_n),
    .disp_valid (4'b0),
    .disp_uop (384'b0),
    .disp_ready (disp_ready),
    .iss_valid (iss_valid),
    .iss_uop (iss_uop),
    .lhit_valid (2'b0),
    .lhit_tag (14'b0),
    .flush_valid (1'b0),
    .commit_valid (1'b0),
    .commit_rob_id (7'b0),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // step one chain's xorshift generator
  task next_random;
    input integer index;
    reg [31:0] x;
    begin
      x = random_state[index];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state[index] = x;
      bit_value = x[0];
    end
  endtask

  // count the cycles in which scan_out differs from the delayed scan_in
  task compare;
    input integer index;
    input integer shift;
    input integer inverted;
    input integer stop_early;
    begin
      mismatches = 0;
      first_mismatch = -1;
      compared = 0;
      for (cycle = shift; cycle < cycles && !(stop_early && mismatches > 0); cycle = cycle + 1) begin
        compared = compared + 1;
        if (seen[cycle][index] !== (sent[cycle - shift][index] ^ inverted[0])) begin
          if (mismatches == 0)
            first_mismatch = cycle;
          mismatches = mismatches + 1;
        end
      end
    end
  endtask

  initial begin
    failures = 0;

    // read the traced chains
    span = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        value = 0;
      length[chain] = value;
      $sformat(key, "invert%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        value = 0;
      invert[chain] = value[0];
    end
    if (!$value$plusargs("span=%d", span) || span < 1) begin
      $display("scan_shift_tb: no +span given");
      $display("scan_shift_tb: FAIL");
      $finish;
    end

    // build random, walking 1 and walking 0 segments, then a random tail to shift them out
    cycles = 5 * span + 2;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $display("scan_shift_tb: FAIL");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      random_state[chain] = 32'h2545f491 ^ ((chain + 1) * 32'h9e3779b9);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < 2 * span)
          next_random(chain);
        else if (cycle <= 3 * span)
          bit_value = (cycle == 2 * span);
        else if (cycle <= 4 * span + 1)
          bit_value = (cycle != 3 * span + 1);
        else
          next_random(chain);
        sent[cycle][chain] = bit_value;
      end
    end

    // reset with the functional inputs idle
    $display("scan_shift_tb: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // shift, sampling scan_out before each new bit goes in
    $display("scan_shift_tb: shifting %0d cycles into the eight chains", cycles);
    scan_en = 1'b1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      @(negedge clk);
    end

    // check each chain at its traced length and parity
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        failures = failures + 1;
        $display("chain %0d: not traced, fail", chain);
      end else begin
        compare(chain, length[chain], invert[chain], 0);
        if (mismatches == 0)
          $display("chain %0d: %0d flops, parity %0s, %0d bits compared, pass", chain, length[chain],
                   invert[chain] ? "odd (inverting)" : "even (not inverting)", compared);
        else begin
          failures = failures + 1;
          $display("chain %0d: %0d flops, parity %0s, %0d bits compared, %0d wrong from cycle %0d, fail", chain, length[chain],
                   invert[chain] ? "odd (inverting)" : "even (not inverting)", compared, mismatches, first_mismatch);
        end
      end

      // look for the delay that the chain does give, to help the diagnosis
      if (length[chain] < 1 || mismatches > 0) begin
        found_delay = -1;
        for (delay = 1; delay <= span && found_delay < 0; delay = delay + 1)
          for (parity = 0; parity < 2 && found_delay < 0; parity = parity + 1) begin
            compare(chain, delay, parity, 1);
            if (mismatches == 0) begin
              found_delay = delay;
              found_parity = parity;
            end
          end
        if (found_delay > 0)
          $display("chain %0d: scan_out gives the pattern back after %0d cycles, %0s", chain, found_delay,
                   found_parity ? "inverted" : "not inverted");
        else
          $display("chain %0d: scan_out gives the pattern back after no delay of 1 to %0d cycles", chain, span);
      end
    end

    if (failures == 0)
      $display("scan_shift_tb: PASS");
    else
      $display("scan_shift_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
