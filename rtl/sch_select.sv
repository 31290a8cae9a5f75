// Select, broadcast tags and issue stage two
module sch_select (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             flush,

  // Load-hit tags from the input registers
  input  logic [1:0]       load_hit_valid,
  input  logic [1:0][6:0]  load_hit_tag,

  // Broadcast tags, their next values for the copies in the queue and the shelf, and result slots
  output logic [5:0]       broadcast_valid,
  output logic [5:0][6:0]  broadcast_tag,
  output logic [3:0]       port_tag_next_valid,
  output logic [3:0][6:0]  port_tag_next,
  output logic [3:0]       slot1_taken,
  output logic [3:0]       slot2_taken,

  // Queue candidates
  input  logic [3:0]       candidate_valid,
  input  logic [3:0]       candidate_older,
  input  logic [3:0][36:0] candidate_word,
  input  logic [3:0][2:0]  candidate_latency,
  output logic [3:0]       queue_grant,

  // Shelf heads
  input  logic [3:0]       head_ready,
  input  logic [3:0][36:0] head_word,
  output logic [3:0]       head_issue,

  // Issue stage two
  output logic [3:0]       grant,
  output logic [3:0]       is2_valid,
  output logic [3:0][29:0] is2_tags,
  output logic             busy
);

  // Tag word layout, shared with sch_dispatch, sch_queue and sch_shelf
  localparam int PORT_LSB = 0;
  localparam int LATENCY_LSB = 2;
  localparam int CLASS_LSB = 4;
  localparam int ROB_LSB = 6;
  localparam int DEST_LSB = 13;
  localparam int DEST_VALID = 20;
  localparam int SOURCE1_LSB = 21;
  localparam int SOURCE2_LSB = 29;

  logic [3:0]       shelf_grant;
  logic [3:0][2:0]  head_code;
  logic [3:0][3:0]  head_port;
  logic [3:0]       stage0_valid_q;
  logic [3:0][6:0]  stage0_tag_q;
  logic [3:0]       stage1_taken_q;
  logic [3:0]       stage1_valid_q;
  logic [3:0][6:0]  stage1_tag_q;
  logic [3:0]       stage2_taken_q;
  logic [3:0]       stage2_valid_q;
  logic [3:0][6:0]  stage2_tag_q;

  // Decode the latency and the port of each head
  for (genvar head = 0; head < 4; head++) begin : g_head_code
    logic [1:0] head_delay;
    logic [3:0] ports_so_far;

    assign head_delay = head_word[head][LATENCY_LSB +: 2];
    assign head_code[head] = {head_delay == 2'd3, head_delay == 2'd2, head_delay == 2'd1};
    assign head_port[head] = 4'd1 << head_word[head][PORT_LSB +: 2];

    // Issue a ready head when the ports of heads 0 to this one all go to the shelf
    always_comb begin
      ports_so_far = '0;
      for (int earlier = 0; earlier <= head; earlier++) begin
        ports_so_far = ports_so_far | head_port[earlier];
      end
    end

    assign head_issue[head] = head_ready[head] & ~|(ports_so_far & candidate_older);
  end

  for (genvar issue_port = 0; issue_port < 4; issue_port++) begin : g_port
    logic [3:0]  head_on_port;
    logic [36:0] head_choice;
    logic [36:0] granted_word;
    logic [2:0]  head_latency;
    logic [2:0]  latency;
    logic [6:0]  dest;
    logic        dest_valid;
    logic [29:0] tags_q;

    // Pick the issuing head bound to this port
    for (genvar head = 0; head < 4; head++) begin : g_head
      assign head_on_port[head] = head_issue[head] & head_port[head][issue_port];
    end

    always_comb begin
      head_choice = '0;
      head_latency = '0;
      for (int head = 0; head < 4; head++) begin
        head_choice = head_choice | ({37{head_on_port[head]}} & head_word[head]);
        head_latency = head_latency | ({3{head_on_port[head]}} & head_code[head]);
      end
    end

    // Grant the shelf head, else the queue candidate
    assign shelf_grant[issue_port] = |head_on_port;
    assign queue_grant[issue_port] = candidate_valid[issue_port] & ~shelf_grant[issue_port];
    assign grant[issue_port] = shelf_grant[issue_port] | candidate_valid[issue_port];
    assign granted_word = shelf_grant[issue_port] ? head_choice : candidate_word[issue_port];

    // Decode the latency before the grant, one bit per delay stage
    assign latency = shelf_grant[issue_port] ? head_latency : ({3{candidate_valid[issue_port]}} & candidate_latency[issue_port]);
    assign dest = granted_word[DEST_LSB +: 7];
    assign dest_valid = granted_word[DEST_VALID];

    // Delay the destination tag by the latency
    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        stage0_valid_q[issue_port] <= 1'b0;
        stage1_taken_q[issue_port] <= 1'b0;
        stage1_valid_q[issue_port] <= 1'b0;
        stage2_taken_q[issue_port] <= 1'b0;
        stage2_valid_q[issue_port] <= 1'b0;
      end else begin
        stage0_valid_q[issue_port] <= port_tag_next_valid[issue_port];
        stage1_taken_q[issue_port] <= latency[1] | stage2_taken_q[issue_port];
        stage1_valid_q[issue_port] <= latency[1] ? dest_valid : stage2_valid_q[issue_port];
        stage2_taken_q[issue_port] <= latency[2];
        stage2_valid_q[issue_port] <= latency[2] & dest_valid;
      end
    end

    assign port_tag_next_valid[issue_port] = latency[0] ? dest_valid : stage1_valid_q[issue_port];
    assign port_tag_next[issue_port] = latency[0] ? dest : stage1_tag_q[issue_port];

    always_ff @(posedge clk) begin
      stage0_tag_q[issue_port] <= port_tag_next[issue_port];
      stage1_tag_q[issue_port] <= latency[1] ? dest : stage2_tag_q[issue_port];
      stage2_tag_q[issue_port] <= dest;
    end

    // Register the grant for issue stage two
    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        is2_valid[issue_port] <= 1'b0;
      end else begin
        is2_valid[issue_port] <= grant[issue_port];
      end
    end

    // Hold the granted tags until the next grant. The grant ends the wakeup-select loop,
    // too late for a gate's enable, so these registers load under the issue region clock.
    always_ff @(posedge clk) begin
      if (grant[issue_port]) begin
        tags_q <= {granted_word[CLASS_LSB +: 2], granted_word[SOURCE2_LSB +: 7], granted_word[SOURCE1_LSB +: 7], dest, granted_word[ROB_LSB +: 7]};
      end
    end

    assign is2_tags[issue_port] = tags_q;
  end

  // Report the result slots one and two cycles ahead
  assign slot1_taken = stage1_taken_q;
  assign slot2_taken = stage2_taken_q;

  // Broadcast the port tags and the load-hit tags
  assign broadcast_valid = {load_hit_valid, stage0_valid_q};
  assign broadcast_tag = {load_hit_tag, stage0_tag_q};

  assign busy = |{is2_valid, stage0_valid_q, stage1_taken_q, stage2_taken_q};

endmodule
