`timescale 1ns/1ps

module ebp_slice_scan_tb;

  localparam int CHAINS = 4;

  logic               shift_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               res_valid;
  logic [255:0]       res_data;
  logic [1:0]         bank_free;

  ebp_slice dut (
    .core_clk   (shift_clk),
    .core_srst_n(1'b1),
    .upd_valid  (1'b0),
    .upd_bank   (1'b0),
    .upd_end    (1'b0),
    .upd_weight (16'd0),
    .upd_codes  (32'd0),
    .cbw_valid  (1'b0),
    .cbw_sub    (2'd0),
    .cbw_index  (8'd0),
    .cbw_data   (64'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .bank_free  (bank_free),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "ebp_scan_shift.svh"

endmodule
