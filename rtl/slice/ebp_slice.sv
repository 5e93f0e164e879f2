module ebp_slice
  import ebp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_srst_n,

  // update broadcast
  input  logic         upd_valid,
  input  logic         upd_bank,
  input  logic         upd_end,
  input  logic [15:0]  upd_weight,
  input  logic [31:0]  upd_codes,

  // codebook write
  input  logic         cbw_valid,
  input  logic [1:0]   cbw_sub,
  input  logic [7:0]   cbw_index,
  input  logic [63:0]  cbw_data,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [1:0]   bank_free,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // synchronous reset
  logic                                srst_n;

  // input registers
  logic                                upd_valid_q;
  logic                                upd_bank_q;
  logic                                upd_end_q;
  logic [WEIGHT_BITS-1:0]              upd_weight_q;
  logic [SUBS_PER_SLICE*CODE_BITS-1:0] upd_codes_q;
  logic                                cbw_valid_q;
  logic [1:0]                          cbw_sub_q;
  logic [CODE_BITS-1:0]                cbw_index_q;
  logic [63:0]                         cbw_data_q;
  logic                                res_ready_q;

  // drain
  logic                                drain_bank;
  logic                                search_load;
  logic [SUBS_PER_SLICE-1:0]           search_advance;
  logic [SUBS_PER_SLICE-1:0]           search_last;
  logic [SUBS_PER_SLICE-1:0]           drain_valid;
  logic [SUBS_PER_SLICE-1:0][31:0]     drain_count;
  logic [SUBS_PER_SLICE-1:0][63:0]     drain_centroid;
  logic                                slot_first;
  logic                                slot_last;
  logic [1:0]                          slot_group;

  // results
  logic                                result_write;
  logic [LANES/8-1:0][RESULT_BITS-1:0] result;
  logic                                result_pop;

  // scan chains are stitched in the layout
  logic                                unused_scan;

  // input registers, next to the pins

  always_ff @(posedge core_clk) begin
    srst_n <= core_srst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      upd_valid_q <= 1'b0;
      upd_end_q <= 1'b0;
      cbw_valid_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      upd_end_q <= upd_end;
      cbw_valid_q <= cbw_valid;
      res_ready_q <= res_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    upd_bank_q <= upd_bank;
    upd_weight_q <= upd_weight;
    upd_codes_q <= upd_codes;
    cbw_sub_q <= cbw_sub;
    cbw_index_q <= cbw_index;
    cbw_data_q <= cbw_data;
  end

  // subspaces

  for (genvar s = 0; s < SUBS_PER_SLICE; s++) begin : g_subspace
    ebp_slice_subspace u_subspace (
      .clk           (core_clk),
      .srst_n        (srst_n),
      .scan_en       (scan_en),
      .upd_valid     (upd_valid_q),
      .upd_bank      (upd_bank_q),
      .upd_weight    (upd_weight_q),
      .upd_code      (upd_codes_q[CODE_BITS*s +: CODE_BITS]),
      .cbw_valid     (cbw_valid_q & (cbw_sub_q == 2'(s))),
      .cbw_index     (cbw_index_q),
      .cbw_data      (cbw_data_q),
      .drain_bank    (drain_bank),
      .search_load   (search_load),
      .search_advance(search_advance[s]),
      .search_last   (search_last[s]),
      .drain_valid   (drain_valid[s]),
      .drain_count   (drain_count[s]),
      .drain_centroid(drain_centroid[s])
    );
  end

  // drain control

  ebp_slice_drain u_drain (
    .clk           (core_clk),
    .srst_n        (srst_n),
    .upd_end       (upd_end_q),
    .upd_bank      (upd_bank_q),
    .drain_bank    (drain_bank),
    .search_load   (search_load),
    .search_advance(search_advance),
    .search_last   (search_last),
    .result_pop    (result_pop),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_group    (slot_group),
    .bank_free     (bank_free)
  );

  // lanes and result buffer

  ebp_slice_recon u_recon (
    .clk           (core_clk),
    .srst_n        (srst_n),
    .drain_valid   (drain_valid),
    .drain_count   (drain_count),
    .drain_centroid(drain_centroid),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_group    (slot_group),
    .result_write  (result_write),
    .result        (result)
  );

  ebp_slice_result u_result (
    .clk      (core_clk),
    .srst_n   (srst_n),
    .scan_en  (scan_en),
    .write    (result_write),
    .result   (result),
    .ready    (res_ready_q),
    .pop      (result_pop),
    .res_valid(res_valid),
    .res_data (res_data)
  );

  // scan

  assign unused_scan = test_mode ^ (^scan_in);
  assign scan_out = '0;

endmodule
