`timescale 1ns/1ps

module ebp_top_scan_tb;

  localparam int CHAINS = 24;

  logic               shift_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               idx_ready;
  logic               ahb_hreadyout;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hresp;
  logic               axi_arvalid;
  logic [39:0]        axi_araddr;
  logic [5:0]         axi_arid;
  logic [7:0]         axi_arlen;
  logic [2:0]         axi_arsize;
  logic [1:0]         axi_arburst;
  logic               axi_rready;
  logic               pool_valid;
  logic [255:0]       pool_data;
  logic               pool_last;

  // both clocks run at the shift period, from one source
  ebp_top dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .ahb_hclk     (shift_clk),
    .ahb_hresetn  (1'b1),
    .idx_valid    (1'b0),
    .idx_ready    (idx_ready),
    .idx_data     (64'd0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (32'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b0),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_rdata    (128'd0),
    .axi_rid      (6'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0),
    .pool_valid   (pool_valid),
    .pool_ready   (1'b0),
    .pool_data    (pool_data),
    .pool_last    (pool_last),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "ebp_scan_shift.svh"

endmodule
