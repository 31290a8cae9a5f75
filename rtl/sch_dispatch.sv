// Dispatch stages D0 and D1
module sch_dispatch (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             flush,

  // Rename bus
  input  logic [3:0]       disp_valid,
  input  logic [383:0]     disp_uop,
  output logic             ready,
  output logic             busy,
  output logic             group_full,

  // Broadcast tags
  input  logic [5:0]       broadcast_valid,
  input  logic [5:0][6:0]  broadcast_tag,

  // Scoreboard reads and writes
  output logic [7:0][6:0]  source_tag,
  input  logic [7:0]       source_ready,
  output logic [3:0][6:0]  dest_tag,
  input  logic [3:0]       dest_free,
  output logic [3:0]       queue_dest_valid,
  output logic [3:0]       shelf_dest_valid,

  // Slot tag words and their order among the queue and shelf writes
  output logic [3:0][36:0] slot_word,
  output logic [3:0][3:0]  queue_rank_select,
  output logic [3:0][3:0]  shelf_rank_select,

  // Queue writes, in placement order
  input  logic [3:0]       queue_free_above,
  output logic [3:0]       queue_write_valid,
  output logic [3:0][36:0] queue_write_word,
  output logic [3:0][1:0]  queue_write_ready,

  // Shelf writes, in placement order
  input  logic [3:0]       shelf_free_above,
  output logic [3:0]       shelf_write_valid,
  output logic [3:0][36:0] shelf_write_word,

  // Payload writes, by slot
  output logic [3:0]       payload_write_present,
  output logic [3:0]       payload_write_valid,
  output logic [3:0][1:0]  payload_write_port,
  output logic [3:0][6:0]  payload_write_rob_id,
  output logic [3:0][45:0] payload_write_data
);

  // Configuration after reset
  localparam logic [1:0] ALU_MASK_RESET = 2'b11;

  logic             group_full_q;
  logic             skid_full_q;
  logic             shelf_enable_q;
  logic             override_q;
  logic [1:0]       alu_mask_q;
  logic             toggle_q;
  logic [3:0]       group_valid_q;
  logic             group_dropped_q;
  logic [3:0]       skid_valid_q;
  logic             skid_dropped_q;
  logic [383:0]     group_q;
  logic [383:0]     skid_q;

  logic             transfer;
  logic             active;
  logic             leave;
  logic             group_free;
  logic             load_group;
  logic             load_skid;
  logic             group_full_next;
  logic             skid_full_next;
  logic             group_clk;
  logic             skid_clk;
  logic [3:0]       present;
  logic [3:0]       packet;
  logic [3:0]       packet_apply;
  logic [3:0]       micro;
  logic [3:0]       alu;
  logic [3:0]       writes;
  logic [3:0]       packet_shelf_enable;
  logic [3:0]       packet_override;
  logic [3:0][1:0]  packet_alu_mask;
  logic [3:0]       to_shelf;
  logic [3:0]       to_queue;
  logic [3:0]       ok;
  logic [3:0]       placed;
  logic [3:0][95:0] field;
  logic [3:0][1:0]  port;
  logic [3:0][36:0] word;
  logic [3:0][1:0]  ready_bits;
  logic [3:0][1:0]  queue_before;
  logic [3:0][1:0]  shelf_before;
  logic [3:0]       dest_taken;
  logic [3:0]       slot_shelf_enable;
  logic [3:0]       slot_override;
  logic [3:0][1:0]  slot_alu_mask;
  logic [3:0]       slot_toggle;
  logic             kept_shelf_enable;
  logic             kept_override;
  logic [1:0]       kept_alu_mask;

  // Accept a group while D0 has room
  assign transfer = ready & (|disp_valid);
  assign busy = group_full_q | transfer;
  assign group_full = group_full_q;

  // Keep the oldest group in its own register and the next one in a skid register,
  // so that D1 reads its group without a select
  assign group_free = ~group_full_q | leave;
  assign load_group = group_free & (skid_full_q | transfer);
  assign load_skid = transfer & ~(group_free & ~skid_full_q);
  assign group_full_next = ~group_free | skid_full_q | transfer;
  assign skid_full_next = group_free ? (skid_full_q & transfer) : (skid_full_q | transfer);

  // Open the D0 gates for a group on the bus or in the skid register.
  // A group arrives without notice, so these gates sit at the first level of the tree and
  // take the bus valid bits directly. Whether the group register loads depends on the D1
  // placement, too late for a gate's enable, so the register holds under its gate instead.
  sch_clock_gate u_group_gate (
    .clk_in  (clk),
    .enable  (transfer | skid_full_q | ~reset_n),
    .scan_en (scan_en),
    .clk_out (group_clk)
  );

  sch_clock_gate u_skid_gate (
    .clk_in  (clk),
    .enable  (transfer | ~reset_n),
    .scan_en (scan_en),
    .clk_out (skid_clk)
  );

  always_ff @(posedge group_clk) begin
    if (load_group) begin
      group_q <= skid_full_q ? skid_q : disp_uop;
    end
  end

  // Take every transferred group. One that goes on to the group register leaves the skid
  // register empty, so its copy there is never read.
  always_ff @(posedge skid_clk) begin
    skid_q <= disp_uop;
  end

  // Clear placed slots, and drop micro-ops but not packets on a flush
  always_ff @(posedge clk) begin
    if (load_group) begin
      group_valid_q <= skid_full_q ? skid_valid_q : disp_valid;
      group_dropped_q <= (skid_full_q & skid_dropped_q) | flush;
    end else begin
      group_valid_q <= group_valid_q & ~placed;
      group_dropped_q <= group_dropped_q | flush;
    end
    if (load_skid) begin
      skid_valid_q <= disp_valid;
      skid_dropped_q <= flush;
    end else begin
      skid_dropped_q <= skid_dropped_q | flush;
    end
  end

  // Work on the oldest group
  assign active = group_full_q & ~flush;
  assign present = group_valid_q & {4{group_full_q}};

  // Decode the slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_decode
    assign field[slot] = group_q[96*slot +: 96];
    assign packet[slot] = present[slot] & field[slot][0];
    assign packet_apply[slot] = packet[slot] & ~(|field[slot][95:83]) & (|field[slot][4:3]);
    assign micro[slot] = present[slot] & ~field[slot][0] & ~group_dropped_q;
    assign alu[slot] = micro[slot] & (field[slot][3:2] == 2'd0);
    assign writes[slot] = micro[slot] & field[slot][20];
    assign packet_shelf_enable[slot] = field[slot][1];
    assign packet_override[slot] = field[slot][2];
    assign packet_alu_mask[slot] = field[slot][4:3];
    assign dest_tag[slot] = field[slot][19:13];
  end

  // Find the configuration in effect at each slot
  always_comb begin
    logic       shelf_enable;
    logic       override;
    logic [1:0] alu_mask;
    logic       toggle;
    shelf_enable = shelf_enable_q;
    override = override_q;
    alu_mask = alu_mask_q;
    toggle = toggle_q;
    for (int slot = 0; slot < 4; slot++) begin
      slot_shelf_enable[slot] = shelf_enable;
      slot_override[slot] = override;
      slot_alu_mask[slot] = alu_mask;
      slot_toggle[slot] = toggle;
      if (packet_apply[slot]) begin
        shelf_enable = packet_shelf_enable[slot];
        override = packet_override[slot];
        alu_mask = packet_alu_mask[slot];
      end
      toggle = toggle ^ alu[slot];
    end
  end

  // Steer and bind ports
  for (genvar slot = 0; slot < 4; slot++) begin : g_steer
    assign to_shelf[slot] = micro[slot] & slot_shelf_enable[slot] & (field[slot][1] | slot_override[slot]);
    assign to_queue[slot] = micro[slot] & ~to_shelf[slot];

    always_comb begin
      if (field[slot][3:2] == 2'd1) begin
        port[slot] = 2'd2;
      end else if (field[slot][3]) begin
        port[slot] = 2'd3;
      end else if (slot_alu_mask[slot] == 2'b01) begin
        port[slot] = 2'd0;
      end else if (slot_alu_mask[slot] == 2'b10) begin
        port[slot] = 2'd1;
      end else begin
        port[slot] = {1'b0, slot_toggle[slot]};
      end
    end

    // Pack the tag word, keeping the bus positions of ROB ID, destination and sources
    assign word[slot] = {field[slot][36:6], field[slot][3:2], field[slot][5:4], port[slot]};
  end

  // Count earlier micro-ops and earlier destinations
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      queue_before[slot] = '0;
      shelf_before[slot] = '0;
      dest_taken[slot] = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        queue_before[slot] = queue_before[slot] + 2'(to_queue[earlier]);
        shelf_before[slot] = shelf_before[slot] + 2'(to_shelf[earlier]);
        dest_taken[slot] = dest_taken[slot] | (writes[earlier] & (dest_tag[earlier] == dest_tag[slot]));
      end
    end
  end

  // Capture source readiness for the queue
  for (genvar slot = 0; slot < 4; slot++) begin : g_source
    for (genvar source = 0; source < 2; source++) begin : g_operand
      logic [6:0] tag;
      logic       tag_valid;
      logic       match;
      logic       taken;

      assign tag = field[slot][21 + 8*source +: 7];
      assign tag_valid = field[slot][28 + 8*source];
      assign source_tag[2*slot+source] = tag;

      always_comb begin
        match = 1'b0;
        for (int index = 0; index < 6; index++) begin
          match = match | (broadcast_valid[index] & (broadcast_tag[index] == tag));
        end
        taken = 1'b0;
        for (int earlier = 0; earlier < slot; earlier++) begin
          taken = taken | (writes[earlier] & (dest_tag[earlier] == tag));
        end
      end

      assign ready_bits[slot][source] = ~tag_valid | (~taken & (source_ready[2*slot+source] | match));
    end
  end

  // Place in order up to the first slot that cannot be placed
  for (genvar slot = 0; slot < 4; slot++) begin : g_place
    logic queue_ok;
    logic shelf_ok;

    assign queue_ok = queue_free_above[queue_before[slot]];
    assign shelf_ok = shelf_free_above[shelf_before[slot]] & (~field[slot][20] | (dest_free[slot] & ~dest_taken[slot]));
    assign ok[slot] = ~micro[slot] | (to_shelf[slot] ? shelf_ok : queue_ok);
    assign placed[slot] = active & present[slot] & (&ok[slot:0]);
  end

  assign leave = active & (&ok);

  // Order the queue and shelf writes by placement. Only the valid bits wait for the placement.
  for (genvar rank = 0; rank < 4; rank++) begin : g_rank
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign queue_rank_select[rank][slot] = to_queue[slot] & (queue_before[slot] == 2'(rank));
      assign shelf_rank_select[rank][slot] = to_shelf[slot] & (shelf_before[slot] == 2'(rank));
    end

    always_comb begin
      queue_write_valid[rank] = 1'b0;
      queue_write_word[rank] = '0;
      queue_write_ready[rank] = '0;
      shelf_write_valid[rank] = 1'b0;
      shelf_write_word[rank] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        queue_write_valid[rank] = queue_write_valid[rank] | (queue_rank_select[rank][slot] & placed[slot]);
        queue_write_word[rank] = queue_write_word[rank] | ({37{queue_rank_select[rank][slot]}} & word[slot]);
        queue_write_ready[rank] = queue_write_ready[rank] | ({2{queue_rank_select[rank][slot]}} & ready_bits[slot]);
        shelf_write_valid[rank] = shelf_write_valid[rank] | (shelf_rank_select[rank][slot] & placed[slot]);
        shelf_write_word[rank] = shelf_write_word[rank] | ({37{shelf_rank_select[rank][slot]}} & word[slot]);
      end
    end
  end

  assign slot_word = word;

  // Write the scoreboard and the payload
  for (genvar slot = 0; slot < 4; slot++) begin : g_write
    assign queue_dest_valid[slot] = placed[slot] & to_queue[slot] & field[slot][20];
    assign shelf_dest_valid[slot] = placed[slot] & to_shelf[slot] & field[slot][20];
    assign payload_write_present[slot] = micro[slot];
    assign payload_write_valid[slot] = placed[slot] & micro[slot];
    assign payload_write_port[slot] = port[slot];
    assign payload_write_rob_id[slot] = field[slot][12:6];
    assign payload_write_data[slot] = field[slot][82:37];
  end

  // Keep the configuration of the last placed packet
  always_comb begin
    kept_shelf_enable = shelf_enable_q;
    kept_override = override_q;
    kept_alu_mask = alu_mask_q;
    for (int slot = 0; slot < 4; slot++) begin
      if (placed[slot] && packet_apply[slot]) begin
        kept_shelf_enable = packet_shelf_enable[slot];
        kept_override = packet_override[slot];
        kept_alu_mask = packet_alu_mask[slot];
      end
    end
  end

  // Advance D0 and register the configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_full_q <= 1'b0;
      skid_full_q <= 1'b0;
      ready <= 1'b1;
      shelf_enable_q <= 1'b1;
      override_q <= 1'b0;
      alu_mask_q <= ALU_MASK_RESET;
      toggle_q <= 1'b0;
    end else begin
      group_full_q <= group_full_next;
      skid_full_q <= skid_full_next;
      ready <= ~(group_full_next & skid_full_next);
      shelf_enable_q <= kept_shelf_enable;
      override_q <= kept_override;
      alu_mask_q <= kept_alu_mask;
      toggle_q <= toggle_q ^ (^(alu & placed));
    end
  end

endmodule
