`timescale 1ns/1ps

module ebp_latency_tb;

  import ebp_check_pkg::*;

  localparam int LIMIT_CYCLES = 7;
  localparam int BAG_ROWS = 8;
  localparam int GAP_CYCLES = 24;
  localparam int GIVE_UP_CYCLES = 60;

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
    .pool_ready   (1'b1),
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

  // count bank read ports of every subspace, by slice and subspace
  logic [3:0][3:0]      bank0_read;
  logic [3:0][3:0]      bank1_read;
  logic [3:0][3:0][6:0] bank0_address;
  logic [3:0][3:0][6:0] bank1_address;

  for (genvar s = 0; s < 4; s++) begin : g_probe
    assign bank0_read[0][s] = dut.u_slice_0.g_subspace[s].u_subspace.bank0_read;
    assign bank1_read[0][s] = dut.u_slice_0.g_subspace[s].u_subspace.bank1_read;
    assign bank0_address[0][s] = dut.u_slice_0.g_subspace[s].u_subspace.bank0_raddr;
    assign bank1_address[0][s] = dut.u_slice_0.g_subspace[s].u_subspace.bank1_raddr;
    assign bank0_read[1][s] = dut.u_slice_1.g_subspace[s].u_subspace.bank0_read;
    assign bank1_read[1][s] = dut.u_slice_1.g_subspace[s].u_subspace.bank1_read;
    assign bank0_address[1][s] = dut.u_slice_1.g_subspace[s].u_subspace.bank0_raddr;
    assign bank1_address[1][s] = dut.u_slice_1.g_subspace[s].u_subspace.bank1_raddr;
    assign bank0_read[2][s] = dut.u_slice_2.g_subspace[s].u_subspace.bank0_read;
    assign bank1_read[2][s] = dut.u_slice_2.g_subspace[s].u_subspace.bank1_read;
    assign bank0_address[2][s] = dut.u_slice_2.g_subspace[s].u_subspace.bank0_raddr;
    assign bank1_address[2][s] = dut.u_slice_2.g_subspace[s].u_subspace.bank1_raddr;
    assign bank0_read[3][s] = dut.u_slice_3.g_subspace[s].u_subspace.bank0_read;
    assign bank1_read[3][s] = dut.u_slice_3.g_subspace[s].u_subspace.bank1_read;
    assign bank0_address[3][s] = dut.u_slice_3.g_subspace[s].u_subspace.bank0_raddr;
    assign bank1_address[3][s] = dut.u_slice_3.g_subspace[s].u_subspace.bank1_raddr;
  end

  `include "ebp_check_stream.svh"

  // latency: edge of the index transfer to the edge where each subspace's bank samples the code
  int          edge_number = 0;
  int          transfer_edge = 0;
  logic [15:0] waiting = '0;
  logic [127:0] waiting_codes;
  bit          waiting_bank;
  int          slice_worst [4] = '{-1, -1, -1, -1};
  int          measured = 0;
  int          lost = 0;

  always @(posedge core_clk) begin
    logic [6:0] address;
    bit sampled;
    edge_number++;

    for (int slice = 0; slice < 4; slice++) begin
      for (int subspace = 0; subspace < 4; subspace++) begin
        if (waiting[4 * slice + subspace]) begin
          address = waiting_codes[8 * (4 * slice + subspace) + 1 +: 7];
          sampled = waiting_bank ? (bank1_read[slice][subspace] === 1'b1 && bank1_address[slice][subspace] === address)
                                 : (bank0_read[slice][subspace] === 1'b1 && bank0_address[slice][subspace] === address);
          if (sampled) begin
            waiting[4 * slice + subspace] = 1'b0;
            if (edge_number - transfer_edge > slice_worst[slice]) begin
              slice_worst[slice] = edge_number - transfer_edge;
            end
          end else if (edge_number - transfer_edge >= GIVE_UP_CYCLES) begin
            fail($sformatf("slice %0d subspace %0d: no bank read of code %0d within %0d cycles", slice, subspace,
                   waiting_codes[8 * (4 * slice + subspace) +: 8], GIVE_UP_CYCLES));
            waiting[4 * slice + subspace] = 1'b0;
            lost++;
          end
        end
      end
    end

    if (idx_valid === 1'b1 && idx_ready === 1'b1 && measure_next) begin
      if (waiting != '0) begin
        fail("a measured index was sent while the one before was still in flight");
      end
      transfer_edge = edge_number;
      waiting = '1;
      waiting_codes = row_word(int'(idx_data[31:0]));
      waiting_bank = 1'(bag_number);
      measured++;
    end
  end

  // watchdog
  initial begin
    #200us;
    $fatal(1, "watchdog: the bench is still running after 200 us");
  end

  initial begin
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int worst;

    // minimum resets
    repeat (2) @(posedge ahb_hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    repeat (16) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;

    configure(BAG_ROWS);

    // rows enter the cache
    send_bag(BAG_ROWS, 0, 0);
    wait_for_results();
    repeat (40) @(posedge core_clk);
    reg_read(REG_HITS, hits_before);

    // one measured hit at a time, a bag in each bank
    for (int bag = 0; bag < 2; bag++) begin
      send_bag(BAG_ROWS, GAP_CYCLES, 1);
      wait_for_results();
    end

    reg_read(REG_HITS, hits_after);
    if (hits_after - hits_before != 32'(2 * BAG_ROWS)) begin
      fail($sformatf("%0d of the %0d measured indices hit the cache", hits_after - hits_before, 2 * BAG_ROWS));
    end
    if (measured != 2 * BAG_ROWS || lost != 0 || wrong_beats != 0 || beats != 3 * 16) begin
      fail($sformatf("measured %0d indices, lost %0d reads, %0d pooled beats of %0d wrong", measured, lost, wrong_beats, beats));
    end

    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      $display("slice %0d: hit to count read %0d cycles", slice, slice_worst[slice]);
      if (slice_worst[slice] < 0) begin
        fail($sformatf("slice %0d: no hit was measured", slice));
      end else if (slice_worst[slice] > worst) begin
        worst = slice_worst[slice];
      end
    end
    $display("FIGURE hit_to_count_read_cycles %0d", worst);
    if (worst > LIMIT_CYCLES) begin
      fail($sformatf("hit to count read takes %0d cycles, the limit is %0d", worst, LIMIT_CYCLES));
    end
    if (worst < 0 || failures != 0) begin
      $display("LATENCY FAIL");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
