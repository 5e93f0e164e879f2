module ebp_frontend
  import ebp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_srst_n,

  // index stream
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // configuration
  input  logic [39:0]  cfg_table_base,
  input  logic         cfg_run,
  input  logic         cfg_invalidate,
  input  logic         cfg_error_clear,

  // status
  output logic         sts_idle,
  output logic         sts_invalidating,
  output logic         sts_error,
  output logic [31:0]  sts_hits,
  output logic [31:0]  sts_misses,
  output logic [31:0]  sts_bags,

  // update broadcast
  output logic         upd_valid,
  output logic         upd_bank,
  output logic         upd_end,
  output logic [15:0]  upd_weight,
  output logic [127:0] upd_codes,
  input  logic [1:0]   bank_free,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
