module ebp_top_station (
  input  logic         core_clk,
  input  logic         core_srst_n,

  // from the front-end
  input  logic         in_valid,
  input  logic         in_bank,
  input  logic         in_end,
  input  logic [15:0]  in_weight,
  input  logic [127:0] in_codes,

  // to the slices
  output logic         out_valid,
  output logic         out_bank,
  output logic         out_end,
  output logic [15:0]  out_weight,
  output logic [127:0] out_codes
);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_end <= in_end;
    end
  end

  always_ff @(posedge core_clk) begin
    out_bank <= in_bank;
    out_weight <= in_weight;
    out_codes <= in_codes;
  end

endmodule
