// In-order shelf
module sch_shelf (
  input  logic                clk,
  input  logic                shelf_clk,
  input  logic                scan_en,
  input  logic                reset_n,
  input  logic                flush,

  // Placement, in order
  input  logic [3:0]          write_valid,
  input  logic [3:0]          write_present,
  input  logic [3:0][36:0]    write_word,
  output logic [3:0]          free_above,
  input  logic                group_full,

  // Next broadcast tags and result slots
  input  logic [3:0]          port_tag_next_valid,
  input  logic [3:0][6:0]     port_tag_next,
  input  logic [1:0]          load_hit_valid,
  input  logic [1:0][6:0]     load_hit_tag,
  input  logic [3:0]          slot1_taken,
  input  logic [3:0]          slot2_taken,
  input  logic [3:0]          queue_blocks2,
  input  logic [3:0]          queue_blocks3,
  output logic [3:0]          head_blocks2,
  output logic [3:0]          head_blocks3,

  // Window writes and heads
  output logic [3:0][11:0]    fill_target,
  output logic [3:0][36:0]    fill_word,
  output logic [3:0][11:0]    bypass_target,
  output logic [3:0][11:0]    head_select,
  output logic [3:0][36:0]    head_word,
  output logic [6:0]          head_rob_id,
  output logic [7:0][6:0]     head_source_tag,
  input  logic [7:0]          head_source_ready,
  input  logic [3:0]          hazard,
  output logic [3:0]          head_ready,
  input  logic [3:0]          head_issue,

  // Scoreboard clears for issued writers
  output logic [3:0]          grant_clear_valid,
  output logic [3:0][6:0]     grant_clear_tag,
  output logic                busy
);

  // Tag word layout, shared with sch_dispatch, sch_queue and sch_select
  localparam int PORT_LSB = 0;
  localparam int LATENCY_LSB = 2;
  localparam int ROB_LSB = 6;
  localparam int DEST_LSB = 13;
  localparam int DEST_VALID = 20;
  localparam int SOURCE1_LSB = 21;
  localparam int SOURCE1_VALID = 28;
  localparam int SOURCE2_LSB = 29;
  localparam int SOURCE2_VALID = 36;

  // Window of twelve slots
  localparam int WINDOW = 12;

  logic [7:0]              head_q;
  logic [5:0]              broadcast_valid;
  logic [5:0][6:0]         broadcast_tag;
  logic [7:0]              tail_q;
  logic [7:0]              fetch_q;
  logic [WINDOW-1:0]       head_select_q;
  logic [3:0]              fetch_slot_q;
  logic [WINDOW-1:0]       present_q;
  logic [3:0]              fill_valid_q;
  logic [3:0][3:0]         fill_slot_q;
  logic [36:0]             slot_word [WINDOW];

  logic [3:0]              in_window;
  logic [7:0]              unfetched;
  logic [7:0]              occupancy;
  logic [3:0]              room;
  logic [2:0]              read_count;
  logic [3:0]              bypass_room;
  logic                    drained;
  logic                    caught_up;
  logic [3:0]              bypass_open;
  logic [3:0]              bypass;
  logic [2:0]              write_count;
  logic [2:0]              bypass_count;
  logic [3:0]              advance;
  logic [3:0][3:0]         bypass_slot;
  logic [3:0]              read;
  logic [3:0][3:0]         read_slot;
  logic [3:0][45:0]        read_data;
  logic [3:0]              head_present;
  logic [3:0]              may_issue;
  logic [3:0]              sources_ok;
  logic [3:0]              slot1_blocked;
  logic [3:0]              slot2_blocked;
  logic [3:0]              slot3_blocked;
  logic                    head_waiting_q;
  logic [3:0]              head_writes;
  logic [3:0][6:0]         head_dest;
  logic [3:0][1:0]         head_port;
  logic [WINDOW-1:0]       issued_slot;
  logic [WINDOW-1:0]       slot_match1;
  logic [WINDOW-1:0]       slot_match2;

  // Keep a copy of the broadcast tags on this unit's clock. It is clocked in every cycle
  // whose tags can matter here, and it takes the loop's fan-out off the scoreboard's copy.
  always_ff @(posedge shelf_clk) begin
    if (!reset_n) begin
      broadcast_valid <= '0;
    end else begin
      broadcast_valid <= {load_hit_valid, port_tag_next_valid & ~{4{flush}}};
    end
  end

  always_ff @(posedge shelf_clk) begin
    broadcast_tag <= {load_hit_tag, port_tag_next};
  end

  // Add to a window slot index, modulo twelve
  function automatic logic [3:0] add_slot(input logic [3:0] slot, input logic [3:0] amount);
    logic [4:0] sum;
    sum = {1'b0, slot} + {1'b0, amount};
    return (sum >= 5'(WINDOW)) ? 4'(sum - 5'(WINDOW)) : sum[3:0];
  endfunction

  // Find the bank row an offset past a pointer
  function automatic logic [4:0] bank_row(input logic [6:0] position, input logic [1:0] offset);
    return 5'((position + 7'(offset)) >> 2);
  endfunction

  // Measure occupancy from the pointers
  assign in_window = 4'(fetch_q - head_q);
  assign unfetched = tail_q - fetch_q;
  assign occupancy = tail_q - head_q;
  assign room = 4'(WINDOW) - in_window;

  for (genvar count = 0; count < 4; count++) begin : g_free_above
    assign free_above[count] = occupancy < 8'(128 - count);
  end

  // Read up to four positions from the banks
  always_comb begin
    read_count = 3'd4;
    if (room < 4'd4) begin
      read_count = room[2:0];
    end
    if (unfetched < 8'(read_count)) begin
      read_count = unfetched[2:0];
    end
  end

  // Write placed micro-ops to the window when the banks hold nothing newer
  assign drained = tail_q == fetch_q;
  assign caught_up = unfetched == 8'(read_count);
  assign bypass_room = room - 4'(read_count);

  for (genvar rank = 0; rank < 4; rank++) begin : g_bypass
    assign bypass_open[rank] = caught_up & (bypass_room > 4'(rank));
    assign bypass[rank] = write_valid[rank] & bypass_open[rank];
    assign bypass_slot[rank] = add_slot(fetch_slot_q, 4'(read_count) + 4'(rank));
  end

  assign write_count = write_valid[3] ? 3'd4 : write_valid[2] ? 3'd3 : write_valid[1] ? 3'd2 : write_valid[0] ? 3'd1 : 3'd0;
  assign bypass_count = bypass[3] ? 3'd4 : bypass[2] ? 3'd3 : bypass[1] ? 3'd2 : bypass[0] ? 3'd1 : 3'd0;
  assign advance = 4'(read_count) + 4'(bypass_count);

  // Store the tags in four banks, bank = position mod 4, row = position / 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] read_offset;
    logic [4:0] read_row;
    logic [1:0] write_rank;
    logic [4:0] write_row;

    assign read_offset = 2'(bank) - fetch_q[1:0];
    assign read_row = bank_row(fetch_q[6:0], read_offset);
    assign read[bank] = 3'(read_offset) < read_count;
    assign read_slot[bank] = add_slot(fetch_slot_q, 4'(read_offset));
    assign write_rank = 2'(bank) - tail_q[1:0];
    assign write_row = bank_row(tail_q[6:0], write_rank);

    // Leave the nine upper bits unwritten
    sch_ram_32x46 u_ram (
      .rclk      (shelf_clk),
      .wclk      (shelf_clk),
      .scan_en   (scan_en),
      .rdata_out (read_data[bank]),
      .raddr_in  (read_row),
      .ren_in    (read[bank]),
      .wdata_in  ({9'd0, write_word[write_rank]}),
      .waddr_in  (write_row),
      .wen_in    (write_valid[write_rank]),
      .wgate_in  (write_present[write_rank]),
      .wmask_in  ({9'd0, {37{1'b1}}})
    );
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head_q <= '0;
      tail_q <= '0;
      fetch_q <= '0;
      head_select_q <= WINDOW'(1);
      fetch_slot_q <= '0;
    end else begin
      tail_q <= tail_q + 8'(write_count);
      fetch_q <= fetch_q + 8'(advance);
      fetch_slot_q <= add_slot(fetch_slot_q, advance);
      head_q <= head_issue[3] ? head_q + 8'd4 : head_issue[2] ? head_q + 8'd3 : head_issue[1] ? head_q + 8'd2 : head_issue[0] ? head_q + 8'd1 : head_q;
      head_select_q <= head_issue[3] ? {head_select_q[WINDOW-5:0], head_select_q[WINDOW-1:WINDOW-4]} : head_issue[2] ? head_select[3] : head_issue[1] ? head_select[2] : head_issue[0] ? head_select[1] : head_select_q;
    end
  end

  // Land bank reads in the window one cycle later
  always_ff @(posedge shelf_clk) begin
    if (!reset_n || flush) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= read;
    end
  end

  always_ff @(posedge shelf_clk) begin
    fill_slot_q <= read_slot;
  end

  // Fill the window slots
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
    logic [3:0]  fill_hit;
    logic [3:0]  bypass_aim;
    logic [3:0]  bypass_hit;
    logic        written;
    logic [36:0] written_word;
    logic [3:0]  distance;
    logic        reachable;
    logic        slot_clk;
    logic [36:0] word_q;
    logic [3:0]  selected;
    logic        source1_match;
    logic        source2_match;

    for (genvar index = 0; index < 4; index++) begin : g_hit
      assign fill_hit[index] = fill_valid_q[index] & (fill_slot_q[index] == 4'(slot));
      assign bypass_aim[index] = bypass_open[index] & (bypass_slot[index] == 4'(slot));
      assign bypass_hit[index] = write_valid[index] & bypass_aim[index];
      assign fill_target[index][slot] = fill_hit[index];
      assign bypass_target[index][slot] = bypass_hit[index];
    end

    assign written = |{fill_hit, bypass_hit};

    always_comb begin
      written_word = '0;
      for (int index = 0; index < 4; index++) begin
        written_word = written_word | ({37{fill_hit[index]}} & fill_word[index]) | ({37{bypass_aim[index]}} & write_word[index]);
      end
    end

    // Load the slot for a bank read landing in it, or, while D1 holds a group, when it is
    // empty and a placement can reach it: the four slots from the fetch slot on with the
    // banks drained, else eight. The placement itself comes too late for a gate's enable,
    // and a slot is not read until it is present.
    assign distance = add_slot(4'(slot), 4'(WINDOW) - fetch_slot_q);
    assign reachable = ~present_q[slot] & (distance < (drained ? 4'd4 : 4'd8));

    sch_clock_gate u_slot_gate (
      .clk_in  (shelf_clk),
      .enable  ((|fill_hit) | (group_full & reachable) | ~reset_n),
      .scan_en (scan_en),
      .clk_out (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= written_word;
    end

    assign slot_word[slot] = word_q;

    // Compare the sources with the broadcast tags before the head select
    always_comb begin
      source1_match = 1'b0;
      source2_match = 1'b0;
      for (int tag = 0; tag < 6; tag++) begin
        source1_match = source1_match | (broadcast_valid[tag] & (broadcast_tag[tag] == word_q[SOURCE1_LSB +: 7]));
        source2_match = source2_match | (broadcast_valid[tag] & (broadcast_tag[tag] == word_q[SOURCE2_LSB +: 7]));
      end
    end

    assign slot_match1[slot] = source1_match;
    assign slot_match2[slot] = source2_match;

    always_ff @(posedge shelf_clk) begin
      if (!reset_n || flush) begin
        present_q[slot] <= 1'b0;
      end else begin
        present_q[slot] <= (present_q[slot] & ~issued_slot[slot]) | written;
      end
    end

    for (genvar head = 0; head < 4; head++) begin : g_selected
      assign selected[head] = head_select[head][slot];
    end

    assign issued_slot[slot] = |(head_issue & selected);
  end

  // Tell, per port, which latencies the result slots bar: latency 1 by slot one, latency 2
  // by slot two or a waiting older queue entry, latency 3 by such an entry while slot two
  // is taken
  assign slot1_blocked = slot1_taken;
  assign slot2_blocked = slot2_taken | queue_blocks2;
  assign slot3_blocked = queue_blocks3;

  // Check the issue conditions of each head
  for (genvar head = 0; head < 4; head++) begin : g_head
    logic [36:0] word;
    logic [1:0]  port;
    logic [1:0]  latency;
    logic [6:0]  source1;
    logic [6:0]  source2;
    logic        match1;
    logic        match2;
    logic        taken1;
    logic        taken2;
    logic        port_taken;
    logic        source1_ok;
    logic        source2_ok;
    logic        slot_open;

    // Rotate the one-hot slot of head 0 to this head
    if (head == 0) begin : g_first_select
      assign head_select[head] = head_select_q;
    end else begin : g_later_select
      assign head_select[head] = {head_select_q[WINDOW-1-head:0], head_select_q[WINDOW-1:WINDOW-head]};
    end

    always_comb begin
      word = '0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        word = word | ({37{head_select[head][slot]}} & slot_word[slot]);
      end
    end

    assign head_present[head] = |(present_q & head_select[head]);
    assign port = word[PORT_LSB +: 2];
    assign latency = word[LATENCY_LSB +: 2];
    assign source1 = word[SOURCE1_LSB +: 7];
    assign source2 = word[SOURCE2_LSB +: 7];

    assign head_word[head] = word;
    assign head_writes[head] = word[DEST_VALID];
    assign head_dest[head] = word[DEST_LSB +: 7];
    assign head_port[head] = port;
    assign head_source_tag[2*head] = source1;
    assign head_source_tag[2*head+1] = source2;

    assign match1 = |(head_select[head] & slot_match1);
    assign match2 = |(head_select[head] & slot_match2);

    // Compare sources with the destinations of earlier heads
    always_comb begin
      taken1 = 1'b0;
      taken2 = 1'b0;
      port_taken = 1'b0;
      for (int earlier = 0; earlier < head; earlier++) begin
        taken1 = taken1 | (head_writes[earlier] & (head_dest[earlier] == source1));
        taken2 = taken2 | (head_writes[earlier] & (head_dest[earlier] == source2));
        port_taken = port_taken | (head_port[earlier] == port);
      end
    end

    assign source1_ok = ~word[SOURCE1_VALID] | ((head_source_ready[2*head] | match1) & ~taken1);
    assign source2_ok = ~word[SOURCE2_VALID] | ((head_source_ready[2*head+1] | match2) & ~taken2);
    // Wait while the result slot is taken or an older queue entry holds it. Both come
    // from registers and are looked up by port and latency together, as one term.
    assign slot_open = ~((latency == 2'd1) & slot1_blocked[port]) & ~((latency == 2'd2) & slot2_blocked[port]) & ~((latency == 2'd3) & slot3_blocked[port]);
    assign sources_ok[head] = source1_ok & source2_ok;
    assign may_issue[head] = head_present[head] & sources_ok[head] & ~(word[DEST_VALID] & hazard[head]) & ~port_taken & slot_open;

    // Issue in order. The select adds the choice between queue and shelf per port.
    assign head_ready[head] = &may_issue[head:0];

    assign grant_clear_valid[head] = head_issue[head] & word[DEST_VALID];
    assign grant_clear_tag[head] = word[DEST_LSB +: 7];
  end

  assign head_rob_id = head_word[0][ROB_LSB +: 7];

  // Note a head 0 that had its sources and no hazard but was not issued. Taken from
  // the last cycle, its waiting state stays off the wakeup path of the queue's requests.
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head_waiting_q <= 1'b0;
    end else begin
      head_waiting_q <= head_present[0] & sources_ok[0] & ~(head_writes[0] & hazard[0]) & ~head_issue[0];
    end
  end

  // Hold the slots that a waiting head 0 needs next from younger queue entries
  for (genvar issue_port = 0; issue_port < 4; issue_port++) begin : g_head_blocks
    logic       on_port;
    logic [1:0] latency;

    assign on_port = head_waiting_q & (head_port[0] == 2'(issue_port));
    assign latency = head_word[0][LATENCY_LSB +: 2];
    assign head_blocks2[issue_port] = on_port & (latency == 2'd1) & slot1_taken[issue_port];
    assign head_blocks3[issue_port] = on_port & slot2_taken[issue_port] & (((latency == 2'd1) & slot1_taken[issue_port]) | (latency == 2'd2));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_fill_word
    assign fill_word[bank] = read_data[bank][36:0];
  end

  assign busy = tail_q != head_q;

endmodule
