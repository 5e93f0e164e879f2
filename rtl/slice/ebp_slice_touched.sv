module ebp_slice_touched (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         set,
  input  logic [7:0]   set_code,
  input  logic         clear,
  input  logic [7:0]   clear_code,

  output logic [255:0] touched
);

  logic         map_clock;
  logic [255:0] set_bit;
  logic [255:0] clear_bit;

  ebp_clock_gate u_map_gate (
    .clk    (clk),
    .enable (set | clear),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .gclk   (map_clock)
  );

  assign set_bit = {255'd0, set} << set_code;
  assign clear_bit = {255'd0, clear} << clear_code;

  always_ff @(posedge map_clock) begin
    if (!srst_n) begin
      touched <= '0;
    end else begin
      touched <= (touched | set_bit) & ~clear_bit;
    end
  end

endmodule
