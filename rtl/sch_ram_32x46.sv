// Register file macro wrapper
module sch_ram_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        scan_en,
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wgate_in,
  input  logic [45:0] wmask_in
);

  logic read_clk;
  logic write_clk;

  // Clock the macro only when it is used. The write clock runs whenever a write to this
  // bank may come (wgate_in, from registers and a few gates, so it meets the gate's early
  // clock pin), and the macro's own write enable takes the exact write, which comes later.
  // wgate_in must be high in every cycle with wen_in high.
  sch_clock_gate u_read_gate (
    .clk_in  (rclk),
    .enable  (ren_in),
    .scan_en (scan_en),
    .clk_out (read_clk)
  );

  sch_clock_gate u_write_gate (
    .clk_in  (wclk),
    .enable  (wgate_in),
    .scan_en (scan_en),
    .clk_out (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .wdata_in  (wdata_in),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wmask_in  (wmask_in),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
