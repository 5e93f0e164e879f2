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

endmodule
