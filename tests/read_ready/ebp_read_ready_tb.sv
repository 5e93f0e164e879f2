`timescale 1ns/1ps

module ebp_read_ready_tb;

  import ebp_check_pkg::*;

  // the base sets address bits 39 to 32, so that the rows near 2^32 wrap modulo 2^40
  localparam logic [39:0] READ_BASE = 40'hF8_1234_5670;
  localparam logic [11:0] REG_MISSES = 12'h028;
  localparam int STREAM_LIMIT_CYCLES = 6000;
  localparam int READS_IN_FLIGHT = 64;

  // clocks
  real period_ns = CORE_PERIOD_NS;
  real core_high_ns = 0.416;
  real core_low_ns = 0.417;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CORE_PERIOD_NS;
    end
    core_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    core_low_ns = real'(int'(period_ns * 1000.0)) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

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
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [5:0]   axi_rid = '0;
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
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b1),
    .pool_valid   (pool_valid),
    .pool_ready   (1'b1),
    .pool_data    (pool_data),
    .pool_last    (pool_last),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  `include "ebp_check_ahb.svh"
  `include "ebp_check_stream.svh"

  // read address ready, raised only while axi_arvalid is high
  int ar_delay = 0;
  int ar_spread = 0;
  int ar_waited = 0;
  int ar_wait_for = 0;
  int unsigned spread_state = 32'h1234_5678;
  bit ar_allow = 1'b0;

  assign axi_arready = axi_arvalid & ar_allow;

  function automatic int next_delay();
    if (ar_spread == 0) begin
      return ar_delay;
    end
    spread_state = spread_state * 32'd1103515245 + 32'd12345;
    return ar_delay + int'((spread_state >> 16) % (ar_spread + 1));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      ar_waited = 0;
      ar_wait_for = next_delay();
    end else if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      ar_waited = 0;
      ar_wait_for = next_delay();
    end else if (axi_arvalid === 1'b1) begin
      ar_waited++;
    end
    #(DRIVE_NS);
    ar_allow = core_rst_n === 1'b1 && ar_waited >= ar_wait_for;
  end

  // expected reads by address, one count for each miss caused
  int expected_reads [logic [39:0]];
  int misses_sent = 0;
  int reads_taken = 0;

  function automatic logic [39:0] row_address(input logic [31:0] row);
    return READ_BASE + {4'd0, row, 4'd0};
  endfunction

  // read address channel at the ports
  int edge_number = 0;
  bit checking = 1'b0;
  bit ar_waiting = 1'b0;
  logic [39:0] held_address;
  logic [5:0] held_id;
  bit id_busy [64] = '{default: 1'b0};
  int in_flight = 0;
  int returned_rows [$];
  logic [5:0] return_id [$];
  int return_due [$];

  always @(posedge core_clk) begin
    logic [39:0] offset;
    edge_number++;

    if (checking) begin
      if ($isunknown({axi_arvalid, axi_rready})) begin
        fail($sformatf("axi_arvalid or axi_rready unknown at edge %0d", edge_number));
      end
      if (ar_waiting) begin
        if (axi_arvalid !== 1'b1) begin
          fail($sformatf("axi_arvalid fell at edge %0d before axi_arready", edge_number));
        end else if (axi_araddr !== held_address || axi_arid !== held_id) begin
          fail($sformatf("read %010h id %0d changed to %010h id %0d at edge %0d while waiting", held_address,
                         held_id, axi_araddr, axi_arid, edge_number));
        end
      end
    end

    if (core_rst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      reads_taken++;
      if (axi_arlen !== 8'd0 || axi_arsize !== 3'd4 || axi_arburst !== 2'd1) begin
        fail($sformatf("read %010h with arlen %0d, arsize %0d, arburst %0d", axi_araddr, axi_arlen, axi_arsize,
                       axi_arburst));
      end
      if (!expected_reads.exists(axi_araddr) || expected_reads[axi_araddr] == 0) begin
        fail($sformatf("read of %010h at edge %0d, which no outstanding miss asks for", axi_araddr, edge_number));
      end else begin
        expected_reads[axi_araddr]--;
      end
      if (id_busy[axi_arid]) begin
        fail($sformatf("read id %0d issued again while its read is outstanding", axi_arid));
      end
      id_busy[axi_arid] = 1'b1;
      in_flight++;
      if (in_flight > READS_IN_FLIGHT) begin
        fail($sformatf("%0d reads outstanding", in_flight));
      end
      offset = axi_araddr - READ_BASE;
      returned_rows.push_back(int'(offset[7:4]));
      return_id.push_back(axi_arid);
      return_due.push_back(edge_number + MEMORY_LATENCY);
    end

    ar_waiting = core_rst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    held_address = axi_araddr;
    held_id = axi_arid;

    // returns in order after a fixed latency
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      id_busy[return_id[0]] = 1'b0;
      in_flight--;
      void'(returned_rows.pop_front());
      void'(return_id.pop_front());
      void'(return_due.pop_front());
    end
    #(DRIVE_NS);
    if (return_due.size() > 0 && return_due[0] <= edge_number) begin
      axi_rvalid = 1'b1;
      axi_rid = return_id[0];
      axi_rdata = row_word(returned_rows[0]);
    end else begin
      axi_rvalid = 1'b0;
    end
  end

  // index stream, held valid while words are queued
  logic [63:0] stream_words [$];

  always @(posedge core_clk) begin
    if (idx_valid === 1'b1 && idx_ready === 1'b1) begin
      void'(stream_words.pop_front());
    end
    #(DRIVE_NS);
    if (stream_words.size() > 0) begin
      idx_valid = 1'b1;
      idx_data = stream_words[0];
    end else begin
      idx_valid = 1'b0;
    end
  end

  // every row is new to the cache, so every index misses
  task automatic queue_miss(input logic [31:0] row, input logic signed [15:0] weight, input bit last);
    stream_words.push_back(index_word(int'(row), weight, last));
    add_to_bag(int'(row[3:0]), weight, last);
    if (expected_reads.exists(row_address(row))) begin
      expected_reads[row_address(row)]++;
    end else begin
      expected_reads[row_address(row)] = 1;
    end
    misses_sent++;
  endtask

  logic [31:0] next_row = 32'h0000_0400;

  task automatic queue_miss_bag(input int length, input int first_weight);
    for (int i = 0; i < length; i++) begin
      queue_miss(next_row, 16'(first_weight + 97 * i - 61 * (i % 5)), i == length - 1);
      next_row = next_row + 32'd1029;
    end
  endtask

  task automatic wait_for_stream();
    int waited;
    waited = 0;
    while (stream_words.size() > 0 && waited < STREAM_LIMIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (stream_words.size() > 0) begin
      fail($sformatf("%0d indices not taken after %0d cycles, with %0d of %0d reads taken", stream_words.size(),
                     STREAM_LIMIT_CYCLES, reads_taken, misses_sent));
    end
  endtask

  // stopped and idle, then the bench's table base, the centroids of codes 16s to 16s + 15, and run
  task automatic configure_table();
    reg_wait(REG_SYS, 32'h1, 32'h1);
    reg_wait(REG_STATUS, 32'h3, 32'h1);
    reg_write(REG_BASE_LO, READ_BASE[31:0]);
    reg_wait(REG_STATUS, 32'h3, 32'h1);
    reg_write(REG_BASE_HI, {24'd0, READ_BASE[39:32]});
    reg_wait(REG_STATUS, 32'h3, 32'h1);
    for (int subspace = 0; subspace < 16; subspace++) begin
      reg_write(REG_CB_ADDR, {20'd0, 4'(subspace), row_code(0, subspace)});
      for (int row = 0; row < ROWS; row++) begin
        logic [63:0] word;
        word = centroid_word(subspace, row_code(row, subspace));
        reg_write(REG_CB_DATA_LO, word[31:0]);
        reg_write(REG_CB_DATA_HI, word[63:32]);
      end
    end
    reg_write(REG_CTRL, 32'h1);
  endtask

  // watchdog
  initial begin
    #150us;
    fail("watchdog: the run is still going after 150 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int missing;
    logic [31:0] misses;
    logic [31:0] hits;

    void'($value$plusargs("ar_delay=%d", ar_delay));
    void'($value$plusargs("ar_spread=%d", ar_spread));
    $display("bench: axi_arready %0d to %0d cycles after axi_arvalid", ar_delay, ar_delay + ar_spread);

    // minimum resets
    repeat (2) @(posedge ahb_hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    repeat (16) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    configure_table();

    // single misses, each meeting an empty register slice
    for (int i = 0; i < 4; i++) begin
      queue_miss_bag(1, 300 * i - 500);
      wait_for_stream();
      wait_for_results();
      repeat (3 * i) @(posedge core_clk);
    end

    // back-to-back misses, more than the miss table holds
    queue_miss_bag(40, -2000);
    queue_miss_bag(100, 1234);
    wait_for_stream();
    wait_for_results();

    // rows whose addresses wrap modulo 2^40
    for (int i = 0; i < 16; i++) begin
      queue_miss(32'hFFFF_FFF0 + 32'(i), i == 3 ? -16'sd32768 : 16'(32767 - 4099 * i), i == 15);
    end
    queue_miss_bag(20, 77);
    wait_for_stream();
    wait_for_results();
    repeat (2 * MEMORY_LATENCY) @(posedge core_clk);

    // every miss read once, and nothing else read
    missing = 0;
    foreach (expected_reads[address]) begin
      if (expected_reads[address] != 0) begin
        missing += expected_reads[address];
        fail($sformatf("read of %010h not taken", address));
      end
    end
    if (reads_taken != misses_sent || missing != 0) begin
      fail($sformatf("%0d reads taken for %0d misses, %0d not taken", reads_taken, misses_sent, missing));
    end
    if (in_flight != 0) begin
      fail($sformatf("%0d reads not returned", in_flight));
    end
    reg_read(REG_MISSES, misses);
    reg_read(REG_HITS, hits);
    if (misses != 32'(misses_sent) || hits != 32'd0) begin
      fail($sformatf("MISSES %0d and HITS %0d, expected %0d and 0", misses, hits, misses_sent));
    end
    if (beats != 16 * bag_number || wrong_beats != 0) begin
      fail($sformatf("%0d pooled beats of %0d bags, %0d wrong", beats, bag_number, wrong_beats));
    end
    $display("bench: %0d reads for %0d misses, %0d bags", reads_taken, misses_sent, bag_number);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
