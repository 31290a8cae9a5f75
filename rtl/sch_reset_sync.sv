// Reset synchronizer
module sch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic stage_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      reset_n <= stage_q;
    end
  end

endmodule
