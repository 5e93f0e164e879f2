module ebp_ram_256x32 (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clock;

  // the macro takes most of its power at its clock pin, so it is clocked only when selected
  ebp_clock_gate u_macro_gate (
    .clk    (clk),
    .enable (enable),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .gclk   (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk    (macro_clock),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
