module ebp_regfile_128x64 (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clock;
  logic write_clock;

  // each port is clocked only when selected, since the macro takes most of its power at its clock pins
  ebp_clock_gate u_read_gate (
    .clk    (clk),
    .enable (read),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  ebp_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .ren_in   (read),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clock),
    .wen_in   (write),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
