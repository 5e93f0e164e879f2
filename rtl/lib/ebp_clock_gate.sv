module ebp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic srst_n,
  input  logic scan_en,
  output logic gclk
);

  // enable forced on in reset so that gated registers take their reset
  logic enable_or_reset;

  assign enable_or_reset = enable | ~srst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable_or_reset),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
