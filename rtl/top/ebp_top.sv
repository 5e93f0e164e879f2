module ebp_top
  import ebp_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,

  // index stream
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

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

  // pooled output
  output logic         pool_valid,
  input  logic         pool_ready,
  output logic [255:0] pool_data,
  output logic         pool_last,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // resets and port gates
  logic         axi_open;
  logic [39:0]  frontend_araddr;
  logic         port_open;
  logic         port_open_east;
  logic         gather_pool_valid;
  logic         frontend_srst_n;
  logic [3:0]   slice_srst_n;
  logic         register_srst_n;
  logic         datapath_srst_n;

  // front-end side of the gated ports
  logic         frontend_idx_valid;
  logic         frontend_idx_ready;
  logic         frontend_arvalid;
  logic         frontend_arready;
  logic [5:0]   frontend_arid;
  logic         read_valid;
  logic         read_ready;
  logic         frontend_rvalid;
  logic         frontend_rready;

  // register crossing
  logic         request;
  logic [3:0]   request_word;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;
  logic         core_ready;

  // configuration and status
  logic [39:0]  cfg_table_base;
  logic         cfg_run;
  logic         cfg_invalidate;
  logic         cfg_error_clear;
  logic         sts_idle;
  logic         sts_invalidating;
  logic         sts_error;
  logic [31:0]  sts_hits;
  logic [31:0]  sts_misses;
  logic [31:0]  sts_bags;

  // codebook write
  logic [3:0]   cbw_valid;
  logic [1:0]   cbw_sub;
  logic [7:0]   cbw_index;
  logic [63:0]  cbw_data;

  // update broadcast, before and after the station
  logic         frontend_upd_valid;
  logic         frontend_upd_bank;
  logic         frontend_upd_end;
  logic [15:0]  frontend_upd_weight;
  logic [127:0] frontend_upd_codes;
  logic         upd_valid;
  logic         upd_bank;
  logic         upd_end;
  logic [15:0]  upd_weight;
  logic [127:0] upd_codes;

  // bank release
  logic [3:0][1:0]   slice_bank_free;
  logic [1:0]        bank_free;

  // results
  logic [3:0]        res_valid;
  logic [3:0]        res_ready;
  logic [3:0][255:0] res_data;
  logic              gather_ready;

  logic unused_inputs;

  ebp_top_reset u_reset (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .axi_open       (axi_open),
    .port_open      (port_open),
    .port_open_east (port_open_east),
    .frontend_srst_n(frontend_srst_n),
    .slice_srst_n   (slice_srst_n),
    .register_srst_n(register_srst_n),
    .datapath_srst_n(datapath_srst_n)
  );

  // ports closed during a core reset
  assign frontend_idx_valid = idx_valid & port_open;
  assign idx_ready = frontend_idx_ready & port_open;
  assign axi_arvalid = read_valid & axi_open;
  assign frontend_arready = read_ready & axi_open;
  assign frontend_rvalid = axi_rvalid & axi_open;
  assign axi_rready = frontend_rready & axi_open;
  assign gather_ready = pool_ready & port_open_east;
  assign pool_valid = gather_pool_valid & port_open_east;

  ebp_top_ahb u_ahb (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .request_word  (request_word),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .response_error(response_error),
    .core_ready    (core_ready)
  );

  ebp_top_regs u_regs (
    .core_clk        (core_clk),
    .core_srst_n     (register_srst_n),
    .request         (request),
    .request_word    (request_word),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_ready      (core_ready),
    .cfg_table_base  (cfg_table_base),
    .cfg_run         (cfg_run),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_error_clear (cfg_error_clear),
    .sts_idle        (sts_idle),
    .sts_invalidating(sts_invalidating),
    .sts_error       (sts_error),
    .sts_hits        (sts_hits),
    .sts_misses      (sts_misses),
    .sts_bags        (sts_bags),
    .cbw_valid       (cbw_valid),
    .cbw_sub         (cbw_sub),
    .cbw_index       (cbw_index),
    .cbw_data        (cbw_data)
  );

  // read address register slice by the AXI4 pins
  ebp_top_read_slice u_read_slice (
    .clk        (core_clk),
    .srst_n     (datapath_srst_n),
    .in_valid   (frontend_arvalid),
    .in_ready   (read_ready),
    .in_address (frontend_araddr[39:4]),
    .in_id      (frontend_arid),
    .out_valid  (read_valid),
    .out_ready  (axi_arready),
    .out_address(axi_araddr[39:4]),
    .out_id     (axi_arid)
  );

  // fixed read attributes
  // driven here rather than through the front-end, whose timing view has no arc
  // to its constant pins, so that these ports stay constants with no path
  assign axi_araddr[3:0] = 4'd0;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  ebp_frontend u_frontend (
    .core_clk        (core_clk),
    .core_srst_n     (frontend_srst_n),
    .idx_valid       (frontend_idx_valid),
    .idx_ready       (frontend_idx_ready),
    .idx_data        (idx_data),
    .axi_arvalid     (frontend_arvalid),
    .axi_arready     (frontend_arready),
    .axi_araddr      (frontend_araddr),
    .axi_arid        (frontend_arid),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_rvalid      (frontend_rvalid),
    .axi_rready      (frontend_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .cfg_table_base  (cfg_table_base),
    .cfg_run         (cfg_run),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_error_clear (cfg_error_clear),
    .sts_idle        (sts_idle),
    .sts_invalidating(sts_invalidating),
    .sts_error       (sts_error),
    .sts_hits        (sts_hits),
    .sts_misses      (sts_misses),
    .sts_bags        (sts_bags),
    .upd_valid       (frontend_upd_valid),
    .upd_bank        (frontend_upd_bank),
    .upd_end         (frontend_upd_end),
    .upd_weight      (frontend_upd_weight),
    .upd_codes       (frontend_upd_codes),
    .bank_free       (bank_free),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  // station at the centre of the slices
  ebp_top_station u_station (
    .core_clk   (core_clk),
    .core_srst_n(datapath_srst_n),
    .in_valid   (frontend_upd_valid),
    .in_bank    (frontend_upd_bank),
    .in_end     (frontend_upd_end),
    .in_weight  (frontend_upd_weight),
    .in_codes   (frontend_upd_codes),
    .out_valid  (upd_valid),
    .out_bank   (upd_bank),
    .out_end    (upd_end),
    .out_weight (upd_weight),
    .out_codes  (upd_codes)
  );

  ebp_slice u_slice_0 (
    .core_clk   (core_clk),
    .core_srst_n(slice_srst_n[0]),
    .upd_valid  (upd_valid),
    .upd_bank   (upd_bank),
    .upd_end    (upd_end),
    .upd_weight (upd_weight),
    .upd_codes  (upd_codes[31:0]),
    .cbw_valid  (cbw_valid[0]),
    .cbw_sub    (cbw_sub),
    .cbw_index  (cbw_index),
    .cbw_data   (cbw_data),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .bank_free  (slice_bank_free[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  ebp_slice u_slice_1 (
    .core_clk   (core_clk),
    .core_srst_n(slice_srst_n[1]),
    .upd_valid  (upd_valid),
    .upd_bank   (upd_bank),
    .upd_end    (upd_end),
    .upd_weight (upd_weight),
    .upd_codes  (upd_codes[63:32]),
    .cbw_valid  (cbw_valid[1]),
    .cbw_sub    (cbw_sub),
    .cbw_index  (cbw_index),
    .cbw_data   (cbw_data),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .bank_free  (slice_bank_free[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  ebp_slice u_slice_2 (
    .core_clk   (core_clk),
    .core_srst_n(slice_srst_n[2]),
    .upd_valid  (upd_valid),
    .upd_bank   (upd_bank),
    .upd_end    (upd_end),
    .upd_weight (upd_weight),
    .upd_codes  (upd_codes[95:64]),
    .cbw_valid  (cbw_valid[2]),
    .cbw_sub    (cbw_sub),
    .cbw_index  (cbw_index),
    .cbw_data   (cbw_data),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .bank_free  (slice_bank_free[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  ebp_slice u_slice_3 (
    .core_clk   (core_clk),
    .core_srst_n(slice_srst_n[3]),
    .upd_valid  (upd_valid),
    .upd_bank   (upd_bank),
    .upd_end    (upd_end),
    .upd_weight (upd_weight),
    .upd_codes  (upd_codes[127:96]),
    .cbw_valid  (cbw_valid[3]),
    .cbw_sub    (cbw_sub),
    .cbw_index  (cbw_index),
    .cbw_data   (cbw_data),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .bank_free  (slice_bank_free[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  // bank is free once every slice has drained it
  ebp_top_bank_join u_bank_join (
    .core_clk       (core_clk),
    .core_srst_n    (datapath_srst_n),
    .slice_bank_free(slice_bank_free),
    .bank_free      (bank_free)
  );

  ebp_top_gather u_gather (
    .core_clk      (core_clk),
    .core_srst_n   (datapath_srst_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pool_valid    (gather_pool_valid),
    .pool_ready    (gather_ready),
    .pool_data     (pool_data),
    .pool_last     (pool_last)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[23:20] = 4'd0;

  // inputs that the slave ignores
  assign unused_inputs = ^{ahb_haddr[31:12], ahb_hburst, ahb_hprot, scan_in[23:20]};

endmodule
