// Issue queue
module sch_queue #(
  parameter int QUEUE_DEPTH = 25
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,
  input  logic                   flush,

  // Allocation, in placement order
  input  logic [3:0]             write_valid,
  input  logic [3:0][36:0]       write_word,
  input  logic [3:0][1:0]        write_ready,
  output logic [3:0]             free_above,
  input  logic                   group_full,

  // Next broadcast tags and result slots
  input  logic [3:0]             port_tag_next_valid,
  input  logic [3:0][6:0]        port_tag_next,
  input  logic [1:0]             load_hit_valid,
  input  logic [1:0][6:0]        load_hit_tag,
  input  logic [3:0]             slot1_taken,
  input  logic [3:0]             slot2_taken,
  input  logic [3:0]             head_blocks2,
  input  logic [3:0]             head_blocks3,
  output logic [3:0]             queue_blocks2,
  output logic [3:0]             queue_blocks3,

  // Shelf window writes and heads
  input  logic [6:0]             commit_head,
  input  logic [3:0][11:0]       fill_target,
  input  logic [3:0][36:0]       fill_word,
  input  logic [3:0][11:0]       bypass_target,
  input  logic [3:0][36:0]       slot_word,
  input  logic [3:0][3:0]        queue_rank_select,
  input  logic [3:0][3:0]        shelf_rank_select,
  input  logic [3:0][11:0]       head_select,
  input  logic [6:0]             head_rob_id,
  input  logic                   head_valid,
  output logic [3:0]             hazard,

  // Candidates and grant
  output logic [3:0]             candidate_valid,
  output logic [3:0]             candidate_older,
  output logic [3:0][36:0]       candidate_word,
  output logic [3:0][2:0]        candidate_latency,
  input  logic [3:0]             queue_grant,
  output logic                   busy
);

  // Tag word layout, shared with sch_dispatch, sch_shelf and sch_select
  localparam int PORT_LSB = 0;
  localparam int LATENCY_LSB = 2;
  localparam int ROB_LSB = 6;
  localparam int DEST_LSB = 13;
  localparam int DEST_VALID = 20;
  localparam int SOURCE1_LSB = 21;
  localparam int SOURCE1_VALID = 28;
  localparam int SOURCE2_LSB = 29;
  localparam int SOURCE2_VALID = 36;

  // Shelf window slots
  localparam int WINDOW = 12;

  logic [QUEUE_DEPTH-1:0] valid_q;
  logic [5:0]             broadcast_valid;
  logic [5:0][6:0]        broadcast_tag;
  logic [QUEUE_DEPTH-1:0] ready1_q;
  logic [QUEUE_DEPTH-1:0] ready2_q;
  logic [36:0]            word [QUEUE_DEPTH];
  logic [2:0]             latency_code [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] allocate;
  logic [QUEUE_DEPTH-1:0] granted;
  logic [QUEUE_DEPTH-1:0] match1;
  logic [QUEUE_DEPTH-1:0] match2;
  logic [QUEUE_DEPTH-1:0] request;
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [QUEUE_DEPTH-1:0] ready_latency1;
  logic [QUEUE_DEPTH-1:0] ready_latency2;
  logic [QUEUE_DEPTH-1:0] port_request [4];
  logic [QUEUE_DEPTH-1:0] oldest [4];
  logic [QUEUE_DEPTH-1:0] older_than [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] older_on_port [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] older_than_head;
  logic [QUEUE_DEPTH-1:0] behind_head_q;
  logic [QUEUE_DEPTH-1:0] fill_hazard [4];
  logic [QUEUE_DEPTH-1:0] bypass_hazard [4];
  logic [WINDOW-1:0]      slot_hazard;
  logic [3:0][3:0]        write_hazard;
  logic [2:0]             free_count [QUEUE_DEPTH];
  logic [2:0]             rank [QUEUE_DEPTH];
  logic [3:0][3:0]        pair_hazard;
  logic                   age_clk;

  // Keep a copy of the broadcast tags on this unit's clock. It is clocked in every cycle
  // whose tags can matter here, and it takes the loop's fan-out off the scoreboard's copy.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_valid <= '0;
    end else begin
      broadcast_valid <= {load_hit_valid, port_tag_next_valid & ~{4{flush}}};
    end
  end

  always_ff @(posedge clk) begin
    broadcast_tag <= {load_hit_tag, port_tag_next};
  end

  // Add two free counts, saturating at four
  function automatic logic [2:0] saturate_sum(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum > 4'd4) ? 3'd4 : sum[2:0];
  endfunction

  // Count free entries below each entry, in log steps
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      free_count[entry] = {2'b00, ~valid_q[entry]};
    end
    for (int step = 1; step < QUEUE_DEPTH; step = step * 2) begin
      for (int entry = QUEUE_DEPTH - 1; entry >= step; entry--) begin
        free_count[entry] = saturate_sum(free_count[entry], free_count[entry-step]);
      end
    end
    rank[0] = 3'd0;
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      rank[entry] = free_count[entry-1];
    end
  end

  // Report free entries counted at the start of the cycle
  for (genvar count = 0; count < 4; count++) begin : g_free_above
    assign free_above[count] = free_count[QUEUE_DEPTH-1] > 3'(count);
  end

  // Tell whether a micro-op uses a destination as a valid source or destination
  function automatic logic uses_dest(input logic [36:0] user, input logic [36:0] writer);
    logic [6:0] dest;
    dest = writer[DEST_LSB +: 7];
    return writer[DEST_VALID] & ((user[SOURCE1_VALID] & (user[SOURCE1_LSB +: 7] == dest)) | (user[SOURCE2_VALID] & (user[SOURCE2_LSB +: 7] == dest)) | (user[DEST_VALID] & (user[DEST_LSB +: 7] == dest)));
  endfunction

  // Tell whether ROB ID first is older than ROB ID second, counting from the commit head
  function automatic logic older(input logic [6:0] first, input logic [6:0] second, input logic [6:0] head);
    logic first_past;
    logic second_past;
    first_past = first >= head;
    second_past = second >= head;
    return (first_past == second_past) ? (first < second) : first_past;
  endfunction

  // Compare the slots of the dispatch group with each other, an earlier slot being older
  for (genvar earlier = 0; earlier < 4; earlier++) begin : g_pair
    for (genvar later = 0; later < 4; later++) begin : g_later
      if (earlier < later) begin : g_older
        assign pair_hazard[earlier][later] = uses_dest(slot_word[earlier], slot_word[later]);
      end else begin : g_younger
        assign pair_hazard[earlier][later] = 1'b0;
      end
    end
  end

  // Pair each shelf write of this cycle with the older queue writes that use its destination
  for (genvar bypass = 0; bypass < 4; bypass++) begin : g_bypass
    logic [3:0] older_user;

    for (genvar earlier = 0; earlier < 4; earlier++) begin : g_earlier
      assign older_user[earlier] = |(shelf_rank_select[bypass] & pair_hazard[earlier]);
    end

    for (genvar write = 0; write < 4; write++) begin : g_write
      assign write_hazard[write][bypass] = |(queue_rank_select[write] & older_user);
    end
  end

  // Hold the entries
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [36:0] word_q;
    logic [1:0]  port;
    logic [1:0]  latency;
    logic [6:0]  source1;
    logic [6:0]  source2;
    logic [6:0]  rob_id;
    logic [3:0]  new_hazard;
    logic [3:0]  slot_uses;
    logic        slot_free;
    logic        ready;
    logic        held;
    logic        head_holds;
    logic        kept;
    logic        free_to_go;
    logic        first;
    logic        reachable;

    assign port = word_q[PORT_LSB +: 2];
    assign latency = word_q[LATENCY_LSB +: 2];
    assign source1 = word_q[SOURCE1_LSB +: 7];
    assign source2 = word_q[SOURCE2_LSB +: 7];

    // Take the next queue-bound micro-op of the group
    assign allocate[entry] = ~valid_q[entry] & ~rank[entry][2] & write_valid[rank[entry][1:0]];

    // Load a free entry while D1 holds a group, unless the four entries below it are free
    // too, so that it cannot be among the first four. The allocation itself waits for the
    // D1 placement, too late for a gate's enable, and a free entry's word is not read.
    if (entry < 4) begin : g_low
      assign reachable = 1'b1;
    end else begin : g_high
      assign reachable = |valid_q[entry-4 +: 4];
    end

    sch_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  ((~valid_q[entry] & reachable & group_full) | ~reset_n),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_word[rank[entry][1:0]];
    end

    assign word[entry] = word_q;

    // Compare sources with the broadcast tags
    always_comb begin
      match1[entry] = 1'b0;
      match2[entry] = 1'b0;
      for (int tag = 0; tag < 6; tag++) begin
        match1[entry] = match1[entry] | (broadcast_valid[tag] & (broadcast_tag[tag] == source1));
        match2[entry] = match2[entry] | (broadcast_valid[tag] & (broadcast_tag[tag] == source2));
      end
    end

    // Wait when ready by the ready bits alone and the result slot is taken
    assign slot_free = ~((latency == 2'd1) & slot1_taken[port]) & ~((latency == 2'd2) & slot2_taken[port]);
    assign ready = valid_q[entry] & ready1_q[entry] & ready2_q[entry];
    assign waiting[entry] = ready & ~slot_free;
    assign ready_latency1[entry] = ready & (latency == 2'd1);
    assign ready_latency2[entry] = ready & (latency == 2'd2);

    // Request when ready and the result slot is free
    assign latency_code[entry] = {latency == 2'd3, latency == 2'd2, latency == 2'd1};
    assign request[entry] = valid_q[entry] & (ready1_q[entry] | match1[entry]) & (ready2_q[entry] | match2[entry]) & slot_free;

    // Take the oldest request of the port unless an older waiting entry needs the slot
    // that it would take. A waiter holds back latency 2, and latency 3 while slot two is
    // taken. The reduction reads the older entries' ready bits by latency, and the port's
    // reservations join it last. The holds come from registers alone and join the entry's
    // own terms that do not depend on this cycle's tags, so the wakeup path meets no gate
    // of theirs.
    assign held = (latency == 2'd2) | ((latency == 2'd3) & slot2_taken[port]);
    assign head_holds = behind_head_q[entry] & (((latency == 2'd2) & head_blocks2[port]) | ((latency == 2'd3) & head_blocks3[port]));
    assign kept = head_holds | (held & ((slot1_taken[port] & |(older_on_port[entry] & ready_latency1)) | (slot2_taken[port] & |(older_on_port[entry] & ready_latency2))));
    assign free_to_go = valid_q[entry] & slot_free & ~kept;
    assign first = free_to_go & (ready1_q[entry] | match1[entry]) & (ready2_q[entry] | match2[entry]) & ~|(older_on_port[entry] & request);

    for (genvar issue_port = 0; issue_port < 4; issue_port++) begin : g_port
      assign port_request[issue_port][entry] = request[entry] & (port == 2'(issue_port));
      assign oldest[issue_port][entry] = first & (port == 2'(issue_port));
    end

    assign granted[entry] = |{oldest[3][entry] & queue_grant[3], oldest[2][entry] & queue_grant[2], oldest[1][entry] & queue_grant[1], oldest[0][entry] & queue_grant[0]};

    // Compare with head 0 and with micro-ops entering the shelf window
    assign rob_id = word_q[ROB_LSB +: 7];
    assign new_hazard = write_hazard[rank[entry][1:0]];
    assign older_than_head[entry] = older(rob_id, head_rob_id, commit_head);

    // Keep whether the entry is behind head 0 (younger, or the shelf empty) for the slot
    // holds, which read it a cycle later. The head word's mux and compare would otherwise
    // sit in front of the select. An entry placed in this cycle is younger than this
    // cycle's head 0.
    always_ff @(posedge clk) begin
      behind_head_q[entry] <= allocate[entry] | ~head_valid | ~older_than_head[entry];
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot_uses
      assign slot_uses[slot] = uses_dest(word_q, slot_word[slot]);
    end

    for (genvar index = 0; index < 4; index++) begin : g_window_write
      assign fill_hazard[index][entry] = ~allocate[entry] & older(rob_id, fill_word[index][ROB_LSB +: 7], commit_head) & uses_dest(word_q, fill_word[index]);
      assign bypass_hazard[index][entry] = allocate[entry] ? new_hazard[index] : |(shelf_rank_select[index] & slot_uses);
    end
  end

  // Update valid and ready bits
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~granted) | allocate;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_ready
    logic [1:0] new_ready;

    assign new_ready = write_ready[rank[entry][1:0]];

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        ready1_q[entry] <= new_ready[0];
        ready2_q[entry] <= new_ready[1];
      end else begin
        ready1_q[entry] <= ready1_q[entry] | match1[entry];
        ready2_q[entry] <= ready2_q[entry] | match2[entry];
      end
    end
  end

  // Keep the age matrix, one bit per pair, clocked while D1 holds a group
  sch_clock_gate u_age_gate (
    .clk_in  (clk),
    .enable  (group_full | ~reset_n),
    .scan_en (scan_en),
    .clk_out (age_clk)
  );

  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_age_row
    assign older_than[row][row] = 1'b0;

    for (genvar column = row + 1; column < QUEUE_DEPTH; column++) begin : g_age_column
      logic row_older_q;

      // Entries allocated together are in index order, so the lower one is older
      always_ff @(posedge age_clk) begin
        if (allocate[column]) begin
          row_older_q <= 1'b1;
        end else if (allocate[row]) begin
          row_older_q <= 1'b0;
        end
      end

      assign older_than[column][row] = row_older_q;
      assign older_than[row][column] = ~row_older_q;
    end
  end

  // Keep only the older entries bound to the same port, for the select and the slot hold
  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_port_row
    assign older_on_port[row][row] = 1'b0;

    for (genvar column = row + 1; column < QUEUE_DEPTH; column++) begin : g_port_column
      logic same_port;

      assign same_port = word[row][PORT_LSB +: 2] == word[column][PORT_LSB +: 2];
      assign older_on_port[row][column] = older_than[row][column] & same_port;
      assign older_on_port[column][row] = older_than[column][row] & same_port;
    end
  end

  // Report the waiting entries older than the last cycle's head 0 that hold latency two and three
  for (genvar issue_port = 0; issue_port < 4; issue_port++) begin : g_blocks
    logic [QUEUE_DEPTH-1:0] on_port;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      assign on_port[entry] = word[entry][PORT_LSB +: 2] == 2'(issue_port);
    end

    assign queue_blocks2[issue_port] = |(waiting & on_port & ~behind_head_q);
    assign queue_blocks3[issue_port] = queue_blocks2[issue_port] & slot2_taken[issue_port];
  end

  // Choose the oldest requesting entry per port, if it is not held back
  for (genvar issue_port = 0; issue_port < 4; issue_port++) begin : g_candidate
    assign candidate_valid[issue_port] = |oldest[issue_port];
    assign candidate_older[issue_port] = |(port_request[issue_port] & older_than_head);

    always_comb begin
      candidate_word[issue_port] = '0;
      candidate_latency[issue_port] = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        candidate_word[issue_port] = candidate_word[issue_port] | ({37{oldest[issue_port][entry]}} & word[entry]);
        candidate_latency[issue_port] = candidate_latency[issue_port] | ({3{oldest[issue_port][entry]}} & latency_code[entry]);
      end
    end
  end

  // Record, per window slot, the older entries that use its destination.
  // Entries allocated after the slot is written are younger, so an allocation clears its column.
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_hazard_row
    logic                   row_clk;
    logic                   written;
    logic [QUEUE_DEPTH-1:0] written_row;
    logic [QUEUE_DEPTH-1:0] row_q;
    logic [3:0]             filled;
    logic [3:0]             bypassed;

    for (genvar index = 0; index < 4; index++) begin : g_target
      assign filled[index] = fill_target[index][slot];
      assign bypassed[index] = bypass_target[index][slot];
    end

    assign written = |{filled, bypassed};

    always_comb begin
      written_row = '0;
      for (int index = 0; index < 4; index++) begin
        written_row = written_row | ({QUEUE_DEPTH{filled[index]}} & fill_hazard[index]) | ({QUEUE_DEPTH{bypassed[index]}} & bypass_hazard[index]);
      end
    end

    // Clock the row for a bank read landing in its slot, or while D1 holds a group
    sch_clock_gate u_row_gate (
      .clk_in  (clk),
      .enable  ((|filled) | group_full | ~reset_n),
      .scan_en (scan_en),
      .clk_out (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (written) begin
        row_q <= written_row;
      end else begin
        row_q <= row_q & ~allocate;
      end
    end

    assign slot_hazard[slot] = |(valid_q & row_q);
  end

  // Flag the hazard of each head
  for (genvar head = 0; head < 4; head++) begin : g_hazard
    assign hazard[head] = |(head_select[head] & slot_hazard);
  end

  assign busy = |valid_q;

endmodule
