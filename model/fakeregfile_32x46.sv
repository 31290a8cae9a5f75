// Register file macro model, 32 x 46
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, holding the output between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Keep the checks out of Yosys, which elaborates this model for the reset simulation
`ifndef SYNTHESIS
  logic [31:0] written = '0;
  real         period_ns;
  real         judged_from_ns = -1.0;

  // Judge reads from the fifth cycle of a testbench run, which passes its period. Reads before
  // that come from the random start of a gate-level run, ahead of the reset.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      judged_from_ns = 4.0 * period_ns;
  end

  // Mark each row once written
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      written[waddr_in] <= 1'b1;
  end

  // Report a read of a row that was never written. Its content is undefined, and a payload
  // or tag bank row is read only for a micro-op written to it before.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && judged_from_ns >= 0.0 && $realtime > judged_from_ns)
      assert (written[raddr_in] === 1'b1)
        else $error("%m: row %0d read before its first write", raddr_in);
  end
`endif

endmodule
