`timescale 1ns/1ps

module ebp_reset_x_tb;

  import ebp_check_pkg::*;

  localparam int BAG_ROWS = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 2;

  // clocks
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [63:0]  idx_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         pool_valid;
  logic         pool_ready = 1'b1;
  logic [255:0] pool_data;
  logic         pool_last;
  logic [23:0]  scan_out;

  ebp_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ahb_hclk     (ahb_hclk),
    .ahb_hresetn  (ahb_hresetn),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .pool_valid   (pool_valid),
    .pool_ready   (pool_ready),
    .pool_data    (pool_data),
    .pool_last    (pool_last),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  ebp_check_memory u_memory (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr (axi_araddr),
    .arid   (axi_arid),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rdata  (axi_rdata),
    .rid    (axi_rid),
    .rresp  (axi_rresp),
    .rlast  (axi_rlast)
  );

  `include "ebp_check_ahb.svh"
  `include "ebp_check_stream.svh"

  // control outputs of the top and of each partition, with their names for the report
  localparam int CONTROLS = 32;

  string       control_name [CONTROLS];
  logic [31:0] control_value [CONTROLS];
  bit          control_core [CONTROLS];

  always_comb begin
    control_value[0] = idx_ready;
    control_value[1] = axi_arvalid;
    control_value[2] = axi_rready;
    control_value[3] = pool_valid;
    control_value[4] = pool_last;
    control_value[5] = ahb_hreadyout;
    control_value[6] = ahb_hresp;
    control_value[7] = scan_out;
    control_value[8] = dut.u_frontend.idx_ready;
    control_value[9] = dut.u_frontend.axi_arvalid;
    control_value[10] = dut.u_frontend.axi_rready;
    control_value[11] = dut.u_frontend.upd_valid;
    control_value[12] = dut.u_frontend.upd_bank;
    control_value[13] = dut.u_frontend.upd_end;
    control_value[14] = dut.u_frontend.sts_idle;
    control_value[15] = dut.u_frontend.sts_invalidating;
    control_value[16] = dut.u_frontend.sts_error;
    control_value[17] = dut.u_frontend.sts_hits;
    control_value[18] = dut.u_frontend.sts_misses;
    control_value[19] = dut.u_frontend.sts_bags;
    control_value[20] = dut.u_frontend.scan_out;
    control_value[21] = dut.u_slice_0.res_valid;
    control_value[22] = dut.u_slice_0.bank_free;
    control_value[23] = dut.u_slice_0.scan_out;
    control_value[24] = dut.u_slice_1.res_valid;
    control_value[25] = dut.u_slice_1.bank_free;
    control_value[26] = dut.u_slice_1.scan_out;
    control_value[27] = dut.u_slice_2.res_valid;
    control_value[28] = dut.u_slice_2.bank_free;
    control_value[29] = dut.u_slice_2.scan_out;
    control_value[30] = dut.u_slice_3.res_valid;
    control_value[31] = {dut.u_slice_3.scan_out, dut.u_slice_3.bank_free};
  end

  initial begin
    control_name = '{"idx_ready", "axi_arvalid", "axi_rready", "pool_valid", "pool_last", "ahb_hreadyout", "ahb_hresp",
                     "scan_out", "u_frontend.idx_ready", "u_frontend.axi_arvalid", "u_frontend.axi_rready",
                     "u_frontend.upd_valid", "u_frontend.upd_bank", "u_frontend.upd_end", "u_frontend.sts_idle",
                     "u_frontend.sts_invalidating", "u_frontend.sts_error", "u_frontend.sts_hits",
                     "u_frontend.sts_misses", "u_frontend.sts_bags", "u_frontend.scan_out", "u_slice_0.res_valid",
                     "u_slice_0.bank_free", "u_slice_0.scan_out", "u_slice_1.res_valid", "u_slice_1.bank_free",
                     "u_slice_1.scan_out", "u_slice_2.res_valid", "u_slice_2.bank_free", "u_slice_2.scan_out",
                     "u_slice_3.res_valid", "u_slice_3.scan_out and bank_free"};
    for (int index = 0; index < CONTROLS; index++) begin
      control_core[index] = (index != 5) && (index != 6);
    end
  end

  // each domain is checked at both clock edges from the first edge after its reset is released
  bit   core_checked = 0;
  bit   ahb_checked = 0;
  int   unknown_samples [CONTROLS];
  int   core_samples = 0;
  int   ahb_samples = 0;

  task automatic check_controls(input bit core_domain);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_core[index] == core_domain && $isunknown(control_value[index])) begin
        if (unknown_samples[index] == 0) begin
          fail($sformatf("%s is unknown at %0.3f ns", control_name[index], $realtime));
        end
        unknown_samples[index]++;
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    if (core_checked) begin
      check_controls(1);
      core_samples++;
    end
  end

  always @(posedge ahb_hclk or negedge ahb_hclk) begin
    if (ahb_checked) begin
      check_controls(0);
      ahb_samples++;
    end
  end

  // core reset of the minimum length, asserted between clock edges
  task automatic core_reset();
    #(0.3);
    if (u_memory.pending_id.size() == 0) begin
      fail("no read outstanding when the core reset is asserted");
    end
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #100us;
    $fatal(1, "watchdog: the bench is still running after 100 us");
  end

  initial begin
    int unknown_total;

    // both resets from the unknown start, each at its minimum length
    fork
      begin
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #(DRIVE_NS);
        ahb_hresetn = 1'b1;
        @(posedge ahb_hclk);
        ahb_checked = 1;
      end
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_checked = 1;
      end
    join

    configure(BAG_ROWS);

    // two whole bags, one in each bank
    send_bag(BAG_ROWS, 0, 0);
    send_bag(BAG_ROWS, 3, 0);
    wait_for_results();

    // a bag in bank 0 cut by a core reset while its reads are outstanding
    send_index(2, 16'sd7, 0, 0);
    send_index(3, -16'sd5, 0, 0);
    send_index(BAG_ROWS, 16'sd9, 0, 0);
    repeat (10) @(posedge core_clk);
    core_reset();
    forget_bags();

    // after the reset a one-index bag, again in bank 0
    reg_wait(REG_SYS, 32'h1, 32'h1);
    reg_wait(REG_STATUS, 32'h3, 32'h1);
    reg_write(REG_BASE_LO, TABLE_BASE[31:0]);
    reg_wait(REG_STATUS, 32'h3, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    send_index(1, 16'sd13, 1, 0);
    add_to_bag(1, 16'sd13, 1);
    wait_for_results();

    // stopped, with the output held back for a while and then released
    reg_write(REG_CTRL, 32'h0);
    repeat (200) @(posedge core_clk);

    unknown_total = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("%s unknown in %0d samples", control_name[index], unknown_samples[index]);
        unknown_total += unknown_samples[index];
      end
    end
    if (beats != 3 * 16) begin
      fail($sformatf("%0d pooled beats, expected %0d", beats, 3 * 16));
    end
    $display("checked %0d core and %0d AHB samples of %0d control outputs", core_samples, ahb_samples, CONTROLS);
    $display("FIGURE unknown_control_samples %0d", unknown_total);
    if (failures != 0 || core_samples < 1000) begin
      $display("RESET_X FAIL");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
