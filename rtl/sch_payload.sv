// Payload banks and issue ports
module sch_payload (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             flush,
  input  logic             flush_valid,

  // Writes from dispatch, by slot
  input  logic [3:0]       write_present,
  input  logic [3:0]       write_valid,
  input  logic [3:0][1:0]  write_port,
  input  logic [3:0][6:0]  write_rob_id,
  input  logic [3:0][45:0] write_data,

  // Issue stage two
  input  logic [3:0]       is2_valid,
  input  logic [3:0][29:0] is2_tags,

  // Issue ports
  output logic [3:0]       port_valid,
  output logic [3:0][75:0] port_uop,
  output logic             busy
);

  logic [3:0][45:0] bank_data;
  logic [3:0][4:0]  bank_row;
  logic [3:0][4:0]  write_row;
  logic [3:0][3:0]  bank_write;
  logic [3:0][3:0]  bank_gate;
  logic [3:0]       ip_valid;

  // Route each write to its bank, bank = ROB ID mod 4, row = ROB ID / 4.
  // The data select and the write clock gates use the micro-ops present in the group, so they
  // do not wait for the placement; only the macros' write enables do.
  for (genvar slot = 0; slot < 4; slot++) begin : g_row
    assign write_row[slot] = write_rob_id[slot][6:2];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    logic [3:0] select;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign select[slot] = write_present[slot] & (write_rob_id[slot][1:0] == 2'(bank));
    end

    always_comb begin
      bank_data[bank] = '0;
      bank_row[bank] = '0;
      bank_write[bank] = '0;
      bank_gate[bank] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        bank_data[bank] = bank_data[bank] | ({46{select[slot]}} & write_data[slot]);
        bank_row[bank] = bank_row[bank] | ({5{select[slot]}} & write_row[slot]);
        bank_write[bank] = bank_write[bank] | ({4{select[slot] & write_valid[slot]}} & (4'd1 << write_port[slot]));
        bank_gate[bank] = bank_gate[bank] | ({4{select[slot]}} & (4'd1 << write_port[slot]));
      end
    end
  end

  // Keep one copy of the four banks per port
  for (genvar issue_port = 0; issue_port < 4; issue_port++) begin : g_port
    logic [3:0][45:0] read_data;
    logic             ip_clk;
    logic             port_clk;
    logic [29:0]      ip_tags_q;
    logic [75:0]      uop_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      sch_ram_32x46 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .scan_en   (scan_en),
        .rdata_out (read_data[bank]),
        .raddr_in  (is2_tags[issue_port][6:2]),
        .ren_in    (is2_valid[issue_port] & (is2_tags[issue_port][1:0] == 2'(bank))),
        .wdata_in  (bank_data[bank]),
        .waddr_in  (bank_row[bank]),
        .wen_in    (bank_write[bank][issue_port]),
        .wgate_in  (bank_gate[bank][issue_port]),
        .wmask_in  ({46{1'b1}})
      );
    end

    // Hold the tags and the bank select in stage IP
    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        ip_valid[issue_port] <= 1'b0;
      end else begin
        ip_valid[issue_port] <= is2_valid[issue_port];
      end
    end

    sch_clock_gate u_ip_gate (
      .clk_in  (clk),
      .enable  (is2_valid[issue_port] | ~reset_n),
      .scan_en (scan_en),
      .clk_out (ip_clk)
    );

    always_ff @(posedge ip_clk) begin
      ip_tags_q <= is2_tags[issue_port];
    end

    // Load the issue-port register. A flush at the pin clears the valid bit directly, a cycle ahead of the flush register.
    always_ff @(posedge clk) begin
      if (!reset_n || flush || flush_valid) begin
        port_valid[issue_port] <= 1'b0;
      end else begin
        port_valid[issue_port] <= ip_valid[issue_port];
      end
    end

    sch_clock_gate u_port_gate (
      .clk_in  (clk),
      .enable  (ip_valid[issue_port] | ~reset_n),
      .scan_en (scan_en),
      .clk_out (port_clk)
    );

    always_ff @(posedge port_clk) begin
      uop_q <= {ip_tags_q, read_data[ip_tags_q[1:0]]};
    end

    assign port_uop[issue_port] = uop_q;
  end

  assign busy = |{ip_valid, port_valid};

endmodule
