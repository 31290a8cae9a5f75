// Outcrop-SCH micro-op scheduler
module outcrop_sch #(
  parameter int QUEUE_DEPTH = 25
) (
  input  logic         clk,
  input  logic         rst_n,

  // Rename
  input  logic [3:0]   disp_valid,
  input  logic [383:0] disp_uop,
  output logic         disp_ready,

  // Issue ports
  output logic [3:0]   iss_valid,
  output logic [303:0] iss_uop,

  // Load hits
  input  logic [1:0]   lhit_valid,
  input  logic [13:0]  lhit_tag,

  // Flush and commit
  input  logic         flush_valid,
  input  logic         commit_valid,
  input  logic [6:0]   commit_rob_id,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             reset_n;
  logic             flush_q;
  logic [6:0]       commit_head_q;
  logic [1:0]       load_hit_valid_q;
  logic [1:0][6:0]  load_hit_tag_q;

  logic             queue_clk;
  logic             shelf_clk;
  logic             issue_clk;
  logic             queue_gate_enable_q;
  logic             shelf_gate_enable_q;
  logic             issue_gate_enable_q;

  logic             dispatch_ready;
  logic             dispatch_busy;
  logic             group_full;
  logic             queue_busy;
  logic             shelf_busy;
  logic             select_busy;
  logic             payload_busy;

  logic [3:0]       port_tag_next_valid;
  logic [3:0][6:0]  port_tag_next;
  logic [5:0]       broadcast_valid;
  logic [5:0][6:0]  broadcast_tag;
  logic [3:0]       slot1_taken;
  logic [3:0]       slot2_taken;
  logic [3:0]       head_blocks2;
  logic [3:0]       head_blocks3;
  logic [3:0]       queue_blocks2;
  logic [3:0]       queue_blocks3;

  logic [7:0][6:0]  dispatch_source_tag;
  logic [7:0]       dispatch_source_ready;
  logic [3:0][6:0]  dispatch_dest_tag;
  logic [3:0]       dispatch_dest_free;
  logic [3:0]       queue_dest_valid;
  logic [3:0]       shelf_dest_valid;

  logic [3:0][36:0] slot_word;
  logic [3:0][3:0]  queue_rank_select;
  logic [3:0][3:0]  shelf_rank_select;
  logic [3:0]       queue_free_above;
  logic [3:0]       queue_write_valid;
  logic [3:0][36:0] queue_write_word;
  logic [3:0][1:0]  queue_write_ready;
  logic [3:0]       shelf_free_above;
  logic [3:0]       shelf_write_valid;
  logic [3:0]       shelf_write_present;
  logic [3:0][36:0] shelf_write_word;
  logic [3:0]       payload_write_present;
  logic [3:0]       payload_write_valid;
  logic [3:0][1:0]  payload_write_port;
  logic [3:0][6:0]  payload_write_rob_id;
  logic [3:0][45:0] payload_write_data;

  logic [3:0][11:0] fill_target;
  logic [3:0][36:0] fill_word;
  logic [3:0][11:0] bypass_target;
  logic [3:0][11:0] head_select;
  logic [3:0][36:0] head_word;
  logic [6:0]       head_rob_id;
  logic [7:0][6:0]  head_source_tag;
  logic [7:0]       head_source_ready;
  logic [3:0]       hazard;
  logic [3:0]       head_ready;
  logic [3:0]       head_issue;
  logic [3:0]       grant_clear_valid;
  logic [3:0][6:0]  grant_clear_tag;

  logic [3:0]       candidate_valid;
  logic [3:0]       candidate_older;
  logic [3:0][36:0] candidate_word;
  logic [3:0][2:0]  candidate_latency;
  logic [3:0]       queue_grant;
  logic [3:0]       grant;
  logic [3:0]       is2_valid;
  logic [3:0][29:0] is2_tags;
  logic [3:0]       port_valid;
  logic [3:0]       granted_1_q;
  logic [3:0]       granted_2_q;
  logic [3:0]       granted_3_q;

  // Synchronize the reset
  sch_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // Register flush, commit and load hits at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_q <= 1'b0;
      commit_head_q <= '0;
      load_hit_valid_q <= '0;
    end else begin
      flush_q <= flush_valid;
      if (commit_valid) begin
        commit_head_q <= commit_rob_id;
      end
      load_hit_valid_q <= lhit_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_hit_tag_q <= lhit_tag;
  end

  // Register the region gate enables a cycle ahead.
  // A region gate's clock pin is about 400 ps ahead of the registers below it, so its
  // enable comes straight from a flop. A region is clocked in a cycle when it was busy in
  // the cycle before, or D0 held or took a group then. The reset sets the flops, so every
  // region is clocked from the second reset edge on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_gate_enable_q <= 1'b1;
      shelf_gate_enable_q <= 1'b1;
      issue_gate_enable_q <= 1'b1;
    end else begin
      queue_gate_enable_q <= queue_busy | dispatch_busy;
      shelf_gate_enable_q <= shelf_busy | dispatch_busy;
      issue_gate_enable_q <= queue_busy | shelf_busy | select_busy | payload_busy | dispatch_busy;
    end
  end

  // Gate the region clocks
  sch_clock_gate u_queue_gate (
    .clk_in  (clk),
    .enable  (queue_gate_enable_q),
    .scan_en (scan_en),
    .clk_out (queue_clk)
  );

  sch_clock_gate u_shelf_gate (
    .clk_in  (clk),
    .enable  (shelf_gate_enable_q),
    .scan_en (scan_en),
    .clk_out (shelf_clk)
  );

  sch_clock_gate u_issue_gate (
    .clk_in  (clk),
    .enable  (issue_gate_enable_q),
    .scan_en (scan_en),
    .clk_out (issue_clk)
  );

  // Connect the units
  sch_dispatch u_dispatch (
    .clk                   (clk),
    .scan_en               (scan_en),
    .reset_n               (reset_n),
    .flush                 (flush_q),
    .disp_valid            (disp_valid),
    .disp_uop              (disp_uop),
    .ready                 (dispatch_ready),
    .busy                  (dispatch_busy),
    .group_full            (group_full),
    .broadcast_valid       (broadcast_valid),
    .broadcast_tag         (broadcast_tag),
    .source_tag            (dispatch_source_tag),
    .source_ready          (dispatch_source_ready),
    .dest_tag              (dispatch_dest_tag),
    .dest_free             (dispatch_dest_free),
    .queue_dest_valid      (queue_dest_valid),
    .shelf_dest_valid      (shelf_dest_valid),
    .slot_word             (slot_word),
    .queue_rank_select     (queue_rank_select),
    .shelf_rank_select     (shelf_rank_select),
    .queue_free_above      (queue_free_above),
    .queue_write_valid     (queue_write_valid),
    .queue_write_word      (queue_write_word),
    .queue_write_ready     (queue_write_ready),
    .shelf_free_above      (shelf_free_above),
    .shelf_write_valid     (shelf_write_valid),
    .shelf_write_word      (shelf_write_word),
    .payload_write_present (payload_write_present),
    .payload_write_valid   (payload_write_valid),
    .payload_write_port    (payload_write_port),
    .payload_write_rob_id  (payload_write_rob_id),
    .payload_write_data    (payload_write_data)
  );

  sch_scoreboard u_scoreboard (
    .clk                   (clk),
    .reset_n               (reset_n),
    .flush                 (flush_q),
    .broadcast_valid       (broadcast_valid),
    .broadcast_tag         (broadcast_tag),
    .queue_dest_valid      (queue_dest_valid),
    .queue_dest_tag        (dispatch_dest_tag),
    .shelf_dest_valid      (shelf_dest_valid),
    .shelf_dest_tag        (dispatch_dest_tag),
    .grant_clear_valid     (grant_clear_valid),
    .grant_clear_tag       (grant_clear_tag),
    .dispatch_source_tag   (dispatch_source_tag),
    .dispatch_source_ready (dispatch_source_ready),
    .dispatch_dest_tag     (dispatch_dest_tag),
    .dispatch_dest_free    (dispatch_dest_free),
    .head_source_tag       (head_source_tag),
    .head_source_ready     (head_source_ready)
  );

  sch_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk                 (queue_clk),
    .scan_en             (scan_en),
    .reset_n             (reset_n),
    .flush               (flush_q),
    .write_valid         (queue_write_valid),
    .write_word          (queue_write_word),
    .write_ready         (queue_write_ready),
    .free_above          (queue_free_above),
    .group_full          (group_full),
    .port_tag_next_valid (port_tag_next_valid),
    .port_tag_next       (port_tag_next),
    .load_hit_valid      (lhit_valid),
    .load_hit_tag        (lhit_tag),
    .slot1_taken         (slot1_taken),
    .slot2_taken         (slot2_taken),
    .head_blocks2        (head_blocks2),
    .head_blocks3        (head_blocks3),
    .queue_blocks2       (queue_blocks2),
    .queue_blocks3       (queue_blocks3),
    .commit_head         (commit_head_q),
    .fill_target         (fill_target),
    .fill_word           (fill_word),
    .bypass_target       (bypass_target),
    .slot_word           (slot_word),
    .queue_rank_select   (queue_rank_select),
    .shelf_rank_select   (shelf_rank_select),
    .head_select         (head_select),
    .head_rob_id         (head_rob_id),
    .head_valid          (shelf_busy),
    .hazard              (hazard),
    .candidate_valid     (candidate_valid),
    .candidate_older     (candidate_older),
    .candidate_word      (candidate_word),
    .candidate_latency   (candidate_latency),
    .queue_grant         (queue_grant),
    .busy                (queue_busy)
  );

  // A shelf bank's write clock runs when a micro-op of the group is steered to its rank,
  // whether or not the group is placed in this cycle
  for (genvar rank = 0; rank < 4; rank++) begin : g_shelf_present
    assign shelf_write_present[rank] = |shelf_rank_select[rank];
  end

  sch_shelf u_shelf (
    .clk                 (clk),
    .shelf_clk           (shelf_clk),
    .scan_en             (scan_en),
    .reset_n             (reset_n),
    .flush               (flush_q),
    .write_valid         (shelf_write_valid),
    .write_present       (shelf_write_present),
    .write_word          (shelf_write_word),
    .free_above          (shelf_free_above),
    .group_full          (group_full),
    .port_tag_next_valid (port_tag_next_valid),
    .port_tag_next       (port_tag_next),
    .load_hit_valid      (lhit_valid),
    .load_hit_tag        (lhit_tag),
    .slot1_taken         (slot1_taken),
    .slot2_taken         (slot2_taken),
    .queue_blocks2       (queue_blocks2),
    .queue_blocks3       (queue_blocks3),
    .head_blocks2        (head_blocks2),
    .head_blocks3        (head_blocks3),
    .fill_target         (fill_target),
    .fill_word           (fill_word),
    .bypass_target       (bypass_target),
    .head_select         (head_select),
    .head_word           (head_word),
    .head_rob_id         (head_rob_id),
    .head_source_tag     (head_source_tag),
    .head_source_ready   (head_source_ready),
    .hazard              (hazard),
    .head_ready          (head_ready),
    .head_issue          (head_issue),
    .grant_clear_valid   (grant_clear_valid),
    .grant_clear_tag     (grant_clear_tag),
    .busy                (shelf_busy)
  );

  sch_select u_select (
    .clk                 (issue_clk),
    .reset_n             (reset_n),
    .flush               (flush_q),
    .load_hit_valid      (load_hit_valid_q),
    .load_hit_tag        (load_hit_tag_q),
    .broadcast_valid     (broadcast_valid),
    .broadcast_tag       (broadcast_tag),
    .port_tag_next_valid (port_tag_next_valid),
    .port_tag_next       (port_tag_next),
    .slot1_taken         (slot1_taken),
    .slot2_taken         (slot2_taken),
    .candidate_valid     (candidate_valid),
    .candidate_older     (candidate_older),
    .candidate_word      (candidate_word),
    .candidate_latency   (candidate_latency),
    .queue_grant         (queue_grant),
    .head_ready          (head_ready),
    .head_issue          (head_issue),
    .head_word           (head_word),
    .grant               (grant),
    .is2_valid           (is2_valid),
    .is2_tags            (is2_tags),
    .busy                (select_busy)
  );

  sch_payload u_payload (
    .clk           (issue_clk),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .flush         (flush_q),
    .flush_valid   (flush_valid),
    .write_present (payload_write_present),
    .write_valid   (payload_write_valid),
    .write_port    (payload_write_port),
    .write_rob_id  (payload_write_rob_id),
    .write_data    (payload_write_data),
    .is2_valid     (is2_valid),
    .is2_tags      (is2_tags),
    .port_valid    (port_valid),
    .port_uop      (iss_uop),
    .busy          (payload_busy)
  );

  // Drop the outputs with the reset, ahead of the next edge
  assign disp_ready = dispatch_ready & reset_n;
  assign iss_valid = port_valid & {4{reset_n}};

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Check that every grant reaches its port three cycles later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_1_q <= '0;
      granted_2_q <= '0;
      granted_3_q <= '0;
    end else begin
      granted_1_q <= grant & ~{4{flush_q}};
      granted_2_q <= granted_1_q & ~{4{flush_q}};
      granted_3_q <= granted_2_q & ~{4{flush_q | flush_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (port_valid == granted_3_q)
        else $error("issue port valid does not follow the grant of three cycles before");
    end
  end

endmodule
