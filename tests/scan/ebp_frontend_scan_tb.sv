`timescale 1ns/1ps

module ebp_frontend_scan_tb;

  localparam int CHAINS = 4;

  logic               shift_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               idx_ready;
  logic               axi_arvalid;
  logic [39:0]        axi_araddr;
  logic [5:0]         axi_arid;
  logic [7:0]         axi_arlen;
  logic [2:0]         axi_arsize;
  logic [1:0]         axi_arburst;
  logic               axi_rready;
  logic               sts_idle;
  logic               sts_invalidating;
  logic               sts_error;
  logic [31:0]        sts_hits;
  logic [31:0]        sts_misses;
  logic [31:0]        sts_bags;
  logic               upd_valid;
  logic               upd_bank;
  logic               upd_end;
  logic [15:0]        upd_weight;
  logic [127:0]       upd_codes;

  ebp_frontend dut (
    .core_clk        (shift_clk),
    .core_srst_n     (1'b1),
    .idx_valid       (1'b0),
    .idx_ready       (idx_ready),
    .idx_data        (64'd0),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b0),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       (128'd0),
    .axi_rid         (6'd0),
    .axi_rresp       (2'd0),
    .axi_rlast       (1'b0),
    .cfg_table_base  (40'd0),
    .cfg_run         (1'b0),
    .cfg_invalidate  (1'b0),
    .cfg_error_clear (1'b0),
    .sts_idle        (sts_idle),
    .sts_invalidating(sts_invalidating),
    .sts_error       (sts_error),
    .sts_hits        (sts_hits),
    .sts_misses      (sts_misses),
    .sts_bags        (sts_bags),
    .upd_valid       (upd_valid),
    .upd_bank        (upd_bank),
    .upd_end         (upd_end),
    .upd_weight      (upd_weight),
    .upd_codes       (upd_codes),
    .bank_free       (2'd0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "ebp_scan_shift.svh"

endmodule
