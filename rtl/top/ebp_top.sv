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

endmodule
