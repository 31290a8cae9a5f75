// Register scoreboard
module sch_scoreboard (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            flush,

  // Broadcast tags
  input  logic [5:0]      broadcast_valid,
  input  logic [5:0][6:0] broadcast_tag,

  // Destinations placed at dispatch and shelf grants
  input  logic [3:0]      queue_dest_valid,
  input  logic [3:0][6:0] queue_dest_tag,
  input  logic [3:0]      shelf_dest_valid,
  input  logic [3:0][6:0] shelf_dest_tag,
  input  logic [3:0]      grant_clear_valid,
  input  logic [3:0][6:0] grant_clear_tag,

  // Reads for dispatch
  input  logic [7:0][6:0] dispatch_source_tag,
  output logic [7:0]      dispatch_source_ready,
  input  logic [3:0][6:0] dispatch_dest_tag,
  output logic [3:0]      dispatch_dest_free,

  // Reads for the shelf heads
  input  logic [7:0][6:0] head_source_tag,
  output logic [7:0]      head_source_ready
);

  logic [127:0] ready_q;
  logic [127:0] reserved_q;
  logic [127:0] set_ready;
  logic [127:0] clear_ready;
  logic [127:0] set_reserved;

  // Decode the writes. The valid bits come last, because the grant clears arrive late.
  always_comb begin
    set_ready = '0;
    clear_ready = '0;
    set_reserved = '0;
    for (int tag = 0; tag < 6; tag++) begin
      set_ready = set_ready | ({128{broadcast_valid[tag]}} & (128'd1 << broadcast_tag[tag]));
    end
    for (int slot = 0; slot < 4; slot++) begin
      clear_ready = clear_ready | ({128{queue_dest_valid[slot]}} & (128'd1 << queue_dest_tag[slot]));
      clear_ready = clear_ready | ({128{grant_clear_valid[slot]}} & (128'd1 << grant_clear_tag[slot]));
      set_reserved = set_reserved | ({128{shelf_dest_valid[slot]}} & (128'd1 << shelf_dest_tag[slot]));
    end
  end

  // Update the bits, a clear winning over a set
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      ready_q <= '1;
      reserved_q <= '0;
    end else begin
      ready_q <= (ready_q | set_ready) & ~clear_ready;
      reserved_q <= (reserved_q | set_reserved) & ~set_ready;
    end
  end

  // Check that a set and a clear of one ready bit never meet
  always_ff @(posedge clk) begin
    if (reset_n && !flush) begin
      assert ((set_ready & clear_ready) == '0)
        else $error("scoreboard: ready bit set and cleared in one cycle");
    end
  end

  // Read for dispatch and the shelf heads
  for (genvar index = 0; index < 8; index++) begin : g_source
    assign dispatch_source_ready[index] = ready_q[dispatch_source_tag[index]] & ~reserved_q[dispatch_source_tag[index]];
    assign head_source_ready[index] = ready_q[head_source_tag[index]];
  end

  for (genvar index = 0; index < 4; index++) begin : g_dest
    assign dispatch_dest_free[index] = ready_q[dispatch_dest_tag[index]] & ~reserved_q[dispatch_dest_tag[index]];
  end

endmodule
