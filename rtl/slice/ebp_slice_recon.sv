module ebp_slice_recon
  import ebp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    srst_n,

  // drained bins of the four subspaces (stage D1)
  input  logic [SUBS_PER_SLICE-1:0]               drain_valid,
  input  logic [SUBS_PER_SLICE-1:0][31:0]         drain_count,
  input  logic [SUBS_PER_SLICE-1:0][63:0]         drain_centroid,
  input  logic                                    slot_first,
  input  logic                                    slot_last,
  input  logic [1:0]                              slot_group,

  output logic                                    result_write,
  output logic [LANES/8-1:0][RESULT_BITS-1:0]     result
);

  localparam int GROUP = LANES / 8;

  logic [GROUP-1:0]       bin_valid;
  logic [GROUP-1:0][63:0] bin_centroid;
  logic [GROUP-1:0][31:0] operand_count;
  logic                   operand_first;
  logic                   operand_last;

  always_comb begin
    for (int h = 0; h < GROUP; h++) begin
      bin_valid[h] = drain_valid[2'(GROUP * slot_group + h)];
      bin_centroid[h] = drain_centroid[2'(GROUP * slot_group + h)];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      result_write <= 1'b0;
    end else begin
      operand_first <= slot_first;
      operand_last <= slot_last;
      result_write <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < GROUP; h++) begin
      operand_count[h] <= drain_count[2'(GROUP * slot_group + h)];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ebp_slice_lane u_lane (
      .clk  (clk),
      .valid(bin_valid[lane / 8]),
      .value(bin_centroid[lane / 8][8 * (lane % 8) +: 8]),
      .first(operand_first),
      .count(operand_count[lane / 8]),
      .acc  (result[lane / 8][32 * (lane % 8) +: 32])
    );
  end

endmodule
