module ebp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic srst_n
);

  // asserted at once, released after two edges
  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // test_mode holds the output inactive so that scan controls every register
  assign srst_n = second | test_mode;

endmodule
