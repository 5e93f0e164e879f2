`timescale 1ns/1ps

`include "ebp_tb_pkg.svh"
`include "ebp_tb_index_source.svh"
`include "ebp_tb_pool_monitor.svh"
`include "ebp_tb_axi_memory.svh"
`include "ebp_tb_ahb_master.svh"

module ebp_tb;

  import ebp_tb_pkg::*;

  localparam logic [39:0] DEFAULT_BASE = 40'h00_4000_0000;
  localparam int HOT_TAG = 5;
  localparam int CASE_WORDS = 32768;

  // clocks
  real period_ns = 0.937;
  real core_high_ns = 0.468;
  real core_low_ns = 0.469;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    core_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    core_low_ns = real'(int'(period_ns * 1000.0)) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // the odd start keeps the two clocks from sharing edges for long
  real ahb_phase_ns = -1.0;

  initial begin
    #0.313;
    forever begin
      #(AHB_PERIOD_NS / 2.0) ahb_hclk = 1'b1;
      #(AHB_PERIOD_NS / 2.0) ahb_hclk = 1'b0;
      // a run may set the phase of the next rising edge against core_clk; the low
      // phase is only ever stretched, so no AHB cycle is shorter than its period
      if (ahb_phase_ns >= 0.0) begin
        #(AHB_PERIOD_NS / 2.0);
        @(posedge core_clk);
        #(ahb_phase_ns) ahb_hclk = 1'b1;
        ahb_phase_ns = -1.0;
        #(AHB_PERIOD_NS / 2.0) ahb_hclk = 1'b0;
      end
    end
  end

  realtime last_core_edge_ns = 0;

  always @(posedge core_clk) begin
    last_core_edge_ns = $realtime;
  end

  // ports
  logic         core_rst_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic         idx_valid;
  logic         idx_ready;
  logic [63:0]  idx_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hready_block;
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
  logic         pool_ready;
  logic [255:0] pool_data;
  logic         pool_last;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // a single slave sees its own HREADYOUT, unless another slave's wait state is modelled
  assign ahb_hready = ahb_hready_block ? 1'b0 : ahb_hreadyout;

  ebp_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_data      (idx_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .pool_valid    (pool_valid),
    .pool_ready    (pool_ready),
    .pool_data     (pool_data),
    .pool_last     (pool_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ebp_tb_index_source u_source (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (idx_valid),
    .ready (idx_ready),
    .data  (idx_data)
  );

  ebp_tb_pool_monitor u_pool (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (pool_valid),
    .ready (pool_ready),
    .data  (pool_data),
    .last  (pool_last)
  );

  ebp_tb_ahb_master u_ahb (
    .hclk         (ahb_hclk),
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hready_block (ahb_hready_block),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp)
  );

  ebp_tb_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // watchdog, counted from the start of each test of a run
  realtime watchdog_ns = 200000.0;
  realtime test_start_ns = 0;

  initial begin
    forever begin
      #1000;
      if ($realtime - test_start_ns > watchdog_ns) begin
        bench::fail($sformatf("watchdog: the test is still going %0.0f ns after its start", watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // core reset checks

  int edges_after_fall = 0;
  int edges_after_rise = 1000;
  realtime core_fall_ns = 0;

  always @(negedge core_rst_n) begin
    core_reset_count++;
    edges_after_fall = 0;
    core_fall_ns = $realtime;
    #0.001;
    if (checks_on && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) begin
      bench::fail("axi_arvalid or axi_rready still high 1 ps after core_rst_n fell");
    end
  end

  always @(posedge core_rst_n) begin
    edges_after_rise = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edges_after_fall++;
    end else if (edges_after_rise < 1000) begin
      edges_after_rise++;
    end

    // values seen here were set at the edge before, so edge 4 shows the port after edge 3
    if (!core_rst_n && edges_after_fall == 4) begin
      idx_closed_expected = 1'b1;
      pool_closed_expected = 1'b1;
      core_reset_acted = 1'b1;
    end
    if (checks_on && idx_closed_expected && idx_ready !== 1'b0) begin
      bench::fail($sformatf("idx_ready is %b while CTRL.run is clear", idx_ready));
    end
    if (checks_on && pool_closed_expected && pool_valid !== 1'b0) begin
      bench::fail($sformatf("pool_valid is %b after a core reset before any index was taken", pool_valid));
    end
    if (checks_on && core_reset_count > 0 && (!core_rst_n || edges_after_rise <= 2)) begin
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
        bench::fail($sformatf("AXI4 port open during core reset (%0d edges after release)", edges_after_rise));
      end
    end
  end

  // the layout times paths from these two as multicycle on the ground that both are constant in func
  always @(scan_en or test_mode or posedge core_clk) begin
    assert (scan_en === 1'b0 && test_mode === 1'b0)
      else bench::fail($sformatf("scan_en is %b and test_mode %b in a functional run", scan_en, test_mode));
  end

  // idx_ready and pool_valid move only at an edge of core_clk
  always @(idx_ready or pool_valid) begin
    if (checks_on && $realtime != last_core_edge_ns) begin
      bench::fail("idx_ready or pool_valid changed between core_clk edges");
    end
  end

  int idx_low_cycles = 0;

  always @(posedge core_clk) begin
    if (idx_ready === 1'b1) begin
      idx_low_cycles = 0;
    end else begin
      idx_low_cycles++;
    end
  end

  // AHB-Lite response checks
  bit ahb_checks_on = 0;
  bit ahb_data_phase = 0;
  bit ahb_error_first = 0;
  logic sampled_hreadyout;
  logic sampled_hresp;

  always @(posedge ahb_hclk) begin
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    if (!ahb_hresetn) begin
      ahb_data_phase = 0;
      ahb_error_first = 0;
    end else if (ahb_checks_on) begin
      if ($isunknown(sampled_hreadyout) || $isunknown(sampled_hresp)) begin
        bench::fail("ahb_hreadyout or ahb_hresp is unknown");
      end
      if (!ahb_data_phase) begin
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0) begin
          bench::fail("ahb_hreadyout low or ahb_hresp high with no transfer in its data phase");
        end
      end else if (ahb_error_first) begin
        if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b1) begin
          bench::fail("ERROR response not held for its second cycle");
        end
        ahb_error_first = 0;
        ahb_data_phase = 0;
      end else if (sampled_hresp === 1'b1) begin
        if (sampled_hreadyout === 1'b1) begin
          bench::fail("one-cycle ERROR response");
          ahb_data_phase = 0;
        end else begin
          ahb_error_first = 1;
        end
      end else if (sampled_hreadyout === 1'b1) begin
        ahb_data_phase = 0;
      end
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        ahb_data_phase = 1;
      end
    end
  end

  // resets

  task automatic core_reset_pulse(input int cycles);
    realtime offset;
    @(posedge core_clk);
    offset = 0.02 + real'(bench::random_below(int'(period_ns * 1000.0) - 40)) / 1000.0;
    #(offset);
    core_fall_ns = $realtime;
    core_rst_n = 1'b0;
    #(real'(cycles) * period_ns);
    core_rst_n = 1'b1;
    bench::flush_traffic();
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge ahb_hclk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b1;
  endtask

  // The end-of-test checks compare the counters with the counts since the release of the
  // test's own power-on reset, where the design's counters restart. Indices taken in the first
  // edges after core_rst_n falls are counted by the testbench but cleared in the design.
  int resets_at_start = -1;

  function automatic void restart_counts();
    indices_accepted = 0;
    bags_accepted = 0;
    reads_issued = 0;
    reads_returned = 0;
    latency_total = 0;
    bags_returned = 0;
    max_outstanding = 0;
    resets_at_start = core_reset_count;
  endfunction

  // both resets held long at power-up, the AHB side released first
  task automatic power_on_reset();
    #1;
    core_rst_n = 1'b0;
    @(posedge ahb_hclk);
    #(AHB_DRIVE_NS);
    ahb_reset_pulse(4);
    ahb_checks_on = 1;
    repeat (40) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    checks_on = 1;
    bench::flush_traffic();
    restart_counts();
  endtask

  // software

  int dut_base_hi = 0;

  // codes of subspace s are code_first[s] and the count-1 after it, spread over the code space
  task automatic set_codes_uniform(input int count);
    for (int s = 0; s < 16; s++) begin
      code_count[s] = count;
      code_first[s] = count * ((7 * s) % (256 / count));
    end
  endtask

  // each base write clears the cache, and the next write must wait for it
  task automatic write_base(input logic [39:0] base);
    if (int'(base[39:32]) != dut_base_hi) begin
      bus::write(REG_BASE_HI, {24'h0, base[39:32]});
      bus::expect_value(REG_STATUS, 32'h2, 32'h2);
      bus::wait_status_clear(1);
      dut_base_hi = int'(base[39:32]);
    end
    bus::write(REG_BASE_LO, base[31:0]);
    bus::expect_value(REG_STATUS, 32'h2, 32'h3);
    bus::wait_status_clear(1);
    // reads of the old table are faults from here on
    if (base != table_base) begin
      requested.delete();
    end
    table_base = base;
  endtask

  task automatic start_engine();
    idx_closed_expected = 1'b0;
    bus::write(REG_CTRL, 32'h1);
  endtask

  // idx_ready may lag the register by a few cycles, and must then stay low
  task automatic stop_engine();
    bus::write(REG_CTRL, 32'h0);
    repeat (4) @(posedge core_clk);
    idx_closed_expected = 1'b1;
  endtask

  task automatic software_start(input logic [39:0] base, input bit load);
    bus::wait_core_ready();
    bus::wait_status_clear(1);
    if (load) begin
      bus::load_codebooks();
    end
    write_base(base);
    start_engine();
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while (index_queue.size() != 0 || idx_valid || expected_beats.size() != 0 || outstanding != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        bench::fail($sformatf("traffic did not drain in %0d cycles: %0d indices queued, %0d beats expected, %0d reads outstanding",
                       limit, index_queue.size(), expected_beats.size(), outstanding));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int limit);
    int cycles;
    cycles = 0;
    while (index_queue.size() != 0 || idx_valid) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        bench::fail($sformatf("indices not taken in %0d cycles", limit));
        return;
      end
    end
  endtask

  // rows

  function automatic logic [31:0] codes_row(input logic [31:0] row, input logic [7:0] codes [16]);
    logic [127:0] word;
    for (int s = 0; s < subspaces; s++) begin
      word[8 * s +: 8] = codes[s];
    end
    row_override[bench::row_address(row)] = word;
    return row;
  endfunction

  // warm rows in small bags so that no fill meets a lookup
  task automatic warm_rows(input logic [31:0] rows [$]);
    int i;
    i = 0;
    while (i < rows.size()) begin
      for (int j = 0; j < 48 && i < rows.size(); j++) begin
        bench::bag_add(rows[i], bench::random_weight());
        i++;
      end
      bench::bag_end();
      wait_drained(4000);
    end
  endtask

  // keeps indices queued while traffic_on is set
  bit traffic_on = 0;
  bit register_traffic_on = 0;
  bit register_traffic_done = 0;
  int traffic_hot_rows = 128;

  initial begin
    forever begin
      @(posedge core_clk);
      if (traffic_on && core_rst_n && index_queue.size() < 64) begin
        bench::queue_random_bags(1, HOT_TAG, 5, 80, traffic_hot_rows, 85);
      end
    end
  end

  task automatic start_hot_traffic(input int rows);
    logic [31:0] hot [$];
    for (int i = 0; i < rows; i++) begin
      hot.push_back(bench::line_row(HOT_TAG, i));
    end
    warm_rows(hot);
  endtask

  // runs

  task automatic test_workload();
    int sizes [3] = '{2048, 4096, 3072};
    longint reads_before;
    longint latency_before;
    longint returned_before;
    longint accepted_before;
    longint bags_before;
    longint reads;
    int cold;
    real rate;
    watchdog_ns = 150000.0;
    latency_min = 64;
    latency_jitter = 16;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    start_hot_traffic(768);

    reads_before = reads_issued;
    latency_before = latency_total;
    returned_before = reads_returned;
    accepted_before = indices_accepted;
    bags_before = bags_accepted;
    window_indices = 0;
    window_armed = 1;
    register_traffic_on = 1;
    fork
      register_traffic();
    join_none
    foreach (sizes[b]) begin
      // a fixed count of cold rows a bag keeps the hit rate the same in every simulator
      cold = sizes[b] * 21 / 200;
      for (int k = 0; k < sizes[b]; k++) begin
        if (bench::random_below(sizes[b] - k) >= cold) begin
          bench::bag_add(bench::line_row(HOT_TAG, bench::random_below(768)), bench::random_weight());
        end else begin
          bench::bag_add(bench::fresh_row(768 + bench::random_below(256)), bench::random_weight());
          cold--;
        end
      end
      bench::bag_end();
    end
    wait_drained(40000);
    window_armed = 0;
    register_traffic_on = 0;
    wait (register_traffic_done);

    reads = reads_issued - reads_before;
    rate = real'(window_indices) / real'(window_last_cycle - window_first_cycle + 1);
    $display("FIGURE indices_per_clock %0.4f", rate);
    $display("FIGURE hit_percent %0.2f", 100.0 * real'(window_indices - reads) / real'(window_indices));
    $display("FIGURE memory_latency_cycles %0.2f",
             real'(latency_total - latency_before) / real'(reads_returned - returned_before));
    $display("FIGURE window_start_ns %0.1f", window_first_ns);
    $display("FIGURE window_end_ns %0.1f", window_last_ns);
    if (window_indices != 9216) begin
      bench::fail($sformatf("workload counted %0d indices", window_indices));
    end
    if (reads * 100 < window_indices * 5 || reads * 100 > window_indices * 15) begin
      bench::fail($sformatf("workload hit rate off its design: %0d reads for %0d indices", reads, window_indices));
    end
    bus::check_counters(indices_accepted, reads_issued, bags_accepted);
  endtask

  task automatic test_rate_1024();
    logic [31:0] rows [$];
    longint reads_before;
    real rate;
    watchdog_ns = 200000.0;
    latency_min = 64;
    latency_jitter = 16;
    set_codes_uniform(256);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    for (int i = 0; i < 1024; i++) begin
      rows.push_back(bench::line_row(HOT_TAG, i));
    end
    warm_rows(rows);

    reads_before = reads_issued;
    window_indices = 0;
    window_armed = 1;
    for (int b = 0; b < 5; b++) begin
      for (int k = 0; k < 1024; k++) begin
        bench::bag_add(bench::line_row(HOT_TAG, bench::random_below(1024)), bench::random_weight());
      end
      bench::bag_end();
    end
    wait_drained(20000);
    window_armed = 0;
    rate = real'(window_indices) / real'(window_last_cycle - window_first_cycle + 1);
    $display("FIGURE rate_1024 %0.4f", rate);
    if (reads_issued != reads_before) begin
      bench::fail($sformatf("%0d misses among rows that were all cached", reads_issued - reads_before));
    end
  endtask

  task automatic test_forward();
    logic [31:0] row_a;
    logic [31:0] row_b;
    logic [31:0] row_n;
    logic [31:0] row_a2;
    logic [31:0] hits [4];
    logic [31:0] rows [$];
    logic [31:0] patterns [4][$];
    watchdog_ns = 100000.0;
    latency_min = 24;
    latency_jitter = 40;
    pool_ready_percent = 85;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);

    // a and a2 hold code c, b code d and n code c+1, in four banks
    row_a = bench::kind_row(bench::line_row(3, 'h40), 0);
    row_b = bench::kind_row(bench::line_row(3, 'h41), 1);
    row_n = bench::kind_row(bench::line_row(3, 'h42), 2);
    row_a2 = bench::kind_row(bench::line_row(3, 'h43), 0);
    hits = '{row_a, row_b, row_n, row_a2};
    bench::add_bag('{row_a, row_b, row_n, row_a2});
    wait_drained(2000);

    // same code at gaps of 0 to 3 cycles, the gaps made by misses
    patterns[0] = '{row_a, row_a};
    patterns[1] = '{row_a, row_b, row_a};
    patterns[2] = '{row_a, row_n, row_a};
    patterns[3] = '{row_b, row_a, row_b, row_a2};
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int p = 0; p < 4; p++) begin
          rows.delete();
          for (int i = 0; i < patterns[p].size(); i++) begin
            if (i != 0) begin
              for (int g = 0; g < gap; g++) begin
                rows.push_back(bench::fresh_kind_row(bench::random_below(3)));
              end
            end
            rows.push_back(patterns[p][i]);
          end
          bench::add_bag(rows);
        end
      end
    end
    wait_drained(10000);

    // returns of one bag land among the hits of the next, in the other bank
    for (int kind = 0; kind < 3; kind++) begin
      rows.delete();
      for (int i = 0; i < 24; i++) begin
        rows.push_back(bench::fresh_kind_row(kind));
      end
      bench::add_bag(rows);
      rows.delete();
      for (int i = 0; i < 160; i++) begin
        rows.push_back(hits[bench::random_below(4)]);
      end
      bench::add_bag(rows);
    end
    wait_drained(10000);

    // one-index bags, and bags whose last update is on code c, the first drained
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        4: bench::add_bag('{bench::fresh_kind_row(0)});
        5: bench::add_bag('{bench::fresh_kind_row(1)});
        default: bench::add_bag('{hits[i % 6]});
      endcase
    end
    bench::add_bag('{row_b, row_a});
    bench::add_bag('{row_n, row_a});
    bench::add_bag('{row_b, row_n, row_a});
    bench::add_bag('{bench::fresh_kind_row(1), row_a});
    bench::add_bag('{row_a, row_a});
    bench::add_bag('{row_b, bench::fresh_kind_row(0)});
    rows.delete();
    for (int i = 0; i < 20; i++) begin
      rows.push_back(row_b);
    end
    rows.push_back(row_a);
    bench::add_bag(rows);
    bench::add_bag('{row_n, row_n, row_n, bench::fresh_kind_row(0), row_a});
    wait_drained(10000);

    // random mixture
    for (int b = 0; b < 60; b++) begin
      int length;
      rows.delete();
      length = 1 + bench::random_below(12);
      for (int i = 0; i < length; i++) begin
        if (bench::chance(35)) begin
          rows.push_back(bench::fresh_kind_row(bench::random_below(3)));
        end else begin
          rows.push_back(hits[bench::random_below(4)]);
        end
      end
      bench::add_bag(rows);
    end
    wait_drained(20000);

    foreach (hits[i]) begin
      if (bench::reads_of(hits[i]) != 1) begin
        bench::fail($sformatf("row %08h was read %0d times; the gap cases rely on it staying cached", hits[i], bench::reads_of(hits[i])));
      end
    end
  endtask

  // row i takes a code of its own in the subspaces of wide_slice and the first loaded code elsewhere
  function automatic logic [31:0] shaped_row(input logic [31:0] row, input int wide_slice, input int i);
    logic [7:0] codes [16];
    for (int s = 0; s < 16; s++) begin
      if (s / 4 == wide_slice) begin
        codes[s] = 8'(code_first[s] + (i + 37 * s) % code_count[s]);
      end else begin
        codes[s] = 8'(code_first[s]);
      end
    end
    return codes_row(row, codes);
  endfunction

  // the indices of one-index bags must be taken on consecutive clocks while the input buffer has room
  task automatic one_index_bags(input logic [31:0] rows [$], input int first_bank);
    if (int'(bags_accepted % 2) != first_bank) begin
      bench::add_bag('{rows[0]});
      wait_drained(4000);
    end
    repeat (40) @(posedge core_clk);
    taken_log.delete();
    taken_log_on = 1;
    foreach (rows[i]) begin
      bench::add_bag('{rows[i]});
    end
    wait_drained(4000);
    taken_log_on = 0;
    if (taken_log.size() != rows.size()) begin
      bench::fail($sformatf("%0d of %0d one-index bags taken", taken_log.size(), rows.size()));
    end
    for (int i = 1; i < 3 && i < taken_log.size(); i++) begin
      if (taken_log[i] != taken_log[i - 1] + 1) begin
        bench::fail($sformatf("one-index bags %0d and %0d after a drain were taken %0d clocks apart",
                       i - 1, i, taken_log[i] - taken_log[i - 1]));
      end
    end
  endtask

  task automatic test_order();
    logic [31:0] row_a;
    logic [31:0] row_b;
    logic [31:0] row_c;
    logic [31:0] row_m;
    logic [31:0] wide [2][$];
    logic [31:0] same_bank [$];
    logic [31:0] rows [$];
    logic [31:0] missed [3];
    longint accepted_before;
    longint returned_before;
    longint reads_before;
    int second_id;
    int early_bags;
    int dropped_fills;
    watchdog_ns = 150000.0;
    latency_min = 64;
    latency_jitter = 32;
    arready_percent = 70;
    pool_ready_percent = 85;

    // slice 0 sees up to 64 codes a subspace, slices 1 and 2 up to 16, and slice 3 all 256
    for (int s = 0; s < 16; s++) begin
      code_count[s] = (s < 4) ? 64 : ((s < 12) ? 16 : 256);
      code_first[s] = (s < 4) ? 64 * s : ((s < 12) ? 16 * ((7 * s) % 16) : 0);
    end
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    row_a = bench::line_row(9, 'h10);
    row_b = bench::line_row(9, 'h11);
    row_c = bench::line_row(9, 'h12);
    bench::add_bag('{row_a, row_b, row_c});
    wait_drained(2000);

    // bag N a miss then a hit, bag N+1 one hit, one-index bags behind, in both banks
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1) begin
        bench::add_bag('{row_c});
        wait_drained(2000);
      end
      accepted_before = indices_accepted;
      returned_before = reads_returned;
      bench::add_bag('{bench::fresh_row('h200 + bench::random_below('h100)), row_a});
      bench::add_bag('{row_b});
      for (int k = 0; k < 6; k++) begin
        bench::add_bag('{k % 3 == 0 ? row_a : (k % 3 == 1 ? row_b : row_c)});
      end
      // bag N+2 waits for bag N's bank, so at most the input buffer's four indices are taken meanwhile
      for (int cycles = 0; reads_returned == returned_before && cycles < 2000; cycles++) begin
        @(posedge core_clk);
        if (indices_accepted - accepted_before - 3 > 4) begin
          bench::fail($sformatf("%0d indices of the bags behind taken before bag N's miss returned",
                         indices_accepted - accepted_before - 3));
          break;
        end
      end
      wait_drained(4000);
    end
    bench::add_bag('{bench::fresh_row('h200 + bench::random_below('h100))});
    for (int k = 0; k < 6; k++) begin
      bench::add_bag('{row_a});
    end
    wait_drained(4000);

    // a lookup of a row whose read is in flight, and a second miss to one row
    missed[0] = bench::fresh_row('h210);
    missed[1] = bench::fresh_row('h211);
    missed[2] = bench::fresh_row('h212);
    bench::add_bag('{missed[0], missed[0]});
    bench::add_bag('{missed[1], row_a, row_b, missed[1]});
    bench::add_bag('{missed[2]});
    bench::add_bag('{missed[2]});
    wait_drained(4000);
    foreach (missed[i]) begin
      if (bench::reads_of(missed[i]) != 2) begin
        bench::fail($sformatf("row %08h, looked up twice while its read was in flight, was read %0d times",
                       missed[i], bench::reads_of(missed[i])));
      end
    end

    // two reads of one row returned in the opposite order
    latency_min = 10;
    latency_jitter = 0;
    only_return_id = 64;
    row_m = bench::fresh_row('h213);
    bench::add_bag('{row_m, row_m});
    for (int cycles = 0; bench::reads_of(row_m) < 2 && cycles < 500; cycles++) begin
      @(posedge core_clk);
    end
    if (bench::reads_of(row_m) != 2) begin
      bench::fail("a row looked up twice in one bag did not issue two reads");
    end else begin
      second_id = arid_log[arid_log.size() - 1];
      repeat (20) @(posedge core_clk);
      returned_before = reads_returned;
      only_return_id = second_id;
      for (int cycles = 0; reads_returned == returned_before && cycles < 200; cycles++) begin
        @(posedge core_clk);
      end
      if (reads_returned == returned_before) begin
        bench::fail("the second read of a row was not returned alone");
      end
      repeat (20) @(posedge core_clk);
    end
    only_return_id = -1;
    wait_drained(4000);
    latency_min = 64;
    latency_jitter = 32;

    // a one-index bag whose read is held: nothing is pooled before the return
    latency_min = 150;
    latency_jitter = 0;
    returned_before = reads_returned;
    bench::bag_add(bench::fresh_row('h220), 16'h1234);
    bench::bag_end();
    early_bags = 0;
    for (int cycles = 0; reads_returned == returned_before && cycles < 1000; cycles++) begin
      @(posedge core_clk);
      if (pool_valid === 1'b1) early_bags++;
    end
    if (early_bags != 0) begin
      bench::fail($sformatf("pool_valid high on %0d clocks before the read of the bag's only index returned", early_bags));
    end
    wait_drained(4000);
    latency_min = 64;
    latency_jitter = 32;

    // one-index hit bags on consecutive clocks after a drain, the first in either bank
    for (int k = 0; k < 12; k++) begin
      bench::add_bag('{k % 3 == 0 ? row_a : (k % 3 == 1 ? row_b : row_c)});
    end
    wait_drained(4000);
    one_index_bags('{row_a, row_b, row_a}, 0);
    one_index_bags('{row_c, row_a, row_c}, 1);

    // bags of 200 codes a subspace in slice 3 or 64 in slice 0 and 1 to 3 codes elsewhere, so the slices end their drains apart
    for (int i = 0; i < 256; i++) begin
      wide[0].push_back(shaped_row(bench::line_row(9, 'h100 + i), 0, i));
      wide[1].push_back(shaped_row(bench::line_row(9, 'h300 + i), 3, i));
    end
    warm_rows(wide[0]);
    warm_rows(wide[1]);
    reads_before = reads_issued;
    for (int b = 0; b < 6; b++) begin
      int start;
      rows.delete();
      start = bench::random_below(256);
      for (int i = 0; i < 200; i++) begin
        rows.push_back(wide[b % 2][(start + i) % 256]);
      end
      for (int i = 0; i < 60; i++) begin
        rows.push_back(wide[b % 2][(start + bench::random_below(200)) % 256]);
      end
      for (int i = 0; i < (b / 2) % 3; i++) begin
        rows.push_back(i == 0 ? row_a : row_b);
      end
      bench::add_bag(rows);
      bench::add_bag('{row_a});
      if (b >= 2) begin
        bench::add_bag('{row_b});
        bench::add_bag('{row_c});
      end
    end
    wait_drained(12000);
    if (reads_issued != reads_before) begin
      bench::fail($sformatf("%0d misses among the wide bags, whose rows were all cached", reads_issued - reads_before));
    end

    // a fill whose bank is looked up on every clock, after which the row may miss again
    for (int i = 0; i < 256; i++) begin
      if (i % 4 == 1) begin
        same_bank.push_back(wide[1][i]);
      end
    end
    dropped_fills = 0;
    for (int round = 0; round < 4; round++) begin
      logic [31:0] row_f;
      latency_min = 12 + 7 * round;
      latency_jitter = 0;
      row_f = bench::fresh_row('h2C1 + 4 * round);
      rows.delete();
      rows.push_back(row_f);
      for (int i = 0; i < latency_min + 50; i++) begin
        rows.push_back(i % 9 == 4 ? bench::fresh_row('h201 + 4 * bench::random_below(48)) : same_bank[bench::random_below(64)]);
      end
      bench::add_bag(rows);
      wait_drained(4000);
      bench::add_bag('{row_f});
      wait_drained(4000);
      if (bench::reads_of(row_f) == 2) dropped_fills++;
    end
    $display("bench: %0d of 4 fills met a lookup in their bank and were read again", dropped_fills);
    if (dropped_fills == 0) begin
      bench::fail("no fill met a lookup in its bank, so the case was not reached");
    end

    // a return behind a hit on every clock for longer than 64 cycles
    latency_min = 10;
    latency_jitter = 0;
    rows.delete();
    rows.push_back(bench::fresh_row('h2F1));
    for (int i = 0; i < 120; i++) begin
      rows.push_back(wide[0][bench::random_below(256)]);
    end
    bench::add_bag(rows);
    wait_drained(4000);
    latency_min = 64;
    latency_jitter = 32;

    // random order of returns, with axi_rlast ignored
    latency_jitter = 120;
    rlast_random = 1;
    for (int b = 0; b < 40; b++) begin
      int length;
      rows.delete();
      length = 1 + bench::random_below(8);
      for (int i = 0; i < length; i++) begin
        rows.push_back(bench::chance(40) ? bench::fresh_row('h200 + bench::random_below('h100)) : wide[b % 2][bench::random_below(256)]);
      end
      bench::add_bag(rows);
    end
    wait_drained(20000);
  endtask

  task automatic test_axi_error();
    logic [31:0] row_a;
    logic [31:0] row_b;
    logic [31:0] error_rows [3];
    logic [1:0] responses [3] = '{2'd2, 2'd3, 2'd1};
    logic [31:0] others [6];
    logic [31:0] rows [$];
    logic [31:0] misses_before;
    int reads_before;
    watchdog_ns = 100000.0;
    latency_min = 40;
    latency_jitter = 30;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    row_a = bench::line_row(11, 'h20);
    row_b = bench::line_row(11, 'h21);
    bench::add_bag('{row_a, row_b});
    wait_drained(2000);
    bus::expect_value(REG_STATUS, 32'h0, 32'h4);

    // SLVERR, DECERR and EXOKAY are all errors here
    for (int i = 0; i < 3; i++) begin
      error_rows[i] = bench::line_row(11, 'h30 + i);
      row_error[bench::row_address(error_rows[i])] = responses[i];
    end

    // an error reply adds nothing and sets the sticky bit
    bench::add_bag('{error_rows[0], row_a});
    wait_drained(2000);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    bus::write(REG_STATUS, 32'h0);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    bus::write(REG_STATUS, 32'h3);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    bus::write(REG_STATUS, 32'h4);
    bus::expect_value(REG_STATUS, 32'h0, 32'h4);

    // a bag of errors alone still ends, and the row was not cached
    bench::add_bag('{error_rows[0]});
    wait_drained(2000);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    if (bench::reads_of(error_rows[0]) != 2) begin
      bench::fail($sformatf("row with an error reply read %0d times in two bags", bench::reads_of(error_rows[0])));
    end
    bus::write(REG_STATUS, 32'h4);
    bench::add_bag('{error_rows[1], row_b, error_rows[2], error_rows[1]});
    wait_drained(2000);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    if (bench::reads_of(error_rows[1]) != 2 || bench::reads_of(error_rows[2]) != 1) begin
      bench::fail("rows with error replies were not read once for each lookup");
    end

    // the same row again with an OKAY reply is read again and pooled
    row_error.delete(bench::row_address(error_rows[0]));
    reads_before = bench::reads_of(error_rows[0]);
    bench::add_bag('{error_rows[0], row_a});
    wait_drained(2000);
    if (bench::reads_of(error_rows[0]) != reads_before + 1) begin
      bench::fail("row after an error reply did not miss again");
    end
    bench::add_bag('{error_rows[0]});
    wait_drained(2000);
    if (bench::reads_of(error_rows[0]) != reads_before + 1) begin
      bench::fail("row after an OKAY reply did not stay cached");
    end

    // sticky until cleared, then clear through clean traffic
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    bus::write(REG_STATUS, 32'h4);
    bench::add_bag('{row_a, row_b, error_rows[0]});
    wait_drained(2000);
    bus::expect_value(REG_STATUS, 32'h0, 32'h4);

    // a one-index bag whose read fails pools zeros, and the row misses again with an OKAY reply
    error_rows[0] = bench::fresh_row('h100 + bench::random_below('h300));
    row_error[bench::row_address(error_rows[0])] = 2'd2;
    bus::read(REG_MISSES, misses_before);
    bench::bag_add(error_rows[0], 16'h4321);
    bench::bag_end();
    wait_drained(2000);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
    bus::expect_value(REG_MISSES, misses_before + 1);
    bus::write(REG_STATUS, 32'h4);
    row_error.delete(bench::row_address(error_rows[0]));
    bench::bag_add(error_rows[0], 16'h4321);
    bench::bag_end();
    wait_drained(2000);
    bus::expect_value(REG_MISSES, misses_before + 2);
    bus::expect_value(REG_STATUS, 32'h0, 32'h4);
    if (bench::reads_of(error_rows[0]) != 2) begin
      bench::fail($sformatf("row read %0d times in two one-index bags, the first answered with an error",
                     bench::reads_of(error_rows[0])));
    end

    // an error return of one of two reads of a row, and a new miss offered in the next clock
    latency_min = 10;
    latency_jitter = 0;
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] row_e;
      longint returned_before;
      int failed_id;
      only_return_id = 64;
      row_e = bench::fresh_row('h100 + bench::random_below('h300));
      bench::bag_add(row_e, 16'h2468, variant == 0);
      bench::bag_add(row_e, 16'h2468, variant == 1);
      bench::bag_end();
      for (int cycles = 0; bench::reads_of(row_e) < 2 && cycles < 500; cycles++) begin
        @(posedge core_clk);
      end
      if (bench::reads_of(row_e) != 2) begin
        bench::fail("a row looked up twice in one bag did not issue two reads");
        only_return_id = -1;
        break;
      end
      failed_id = arid_log[arid_log.size() - 2 + variant];
      repeat (20) @(posedge core_clk);
      returned_before = reads_returned;
      error_return_id = failed_id;
      only_return_id = failed_id;
      for (int cycles = 0; reads_returned == returned_before && cycles < 200; cycles++) begin
        @(posedge core_clk);
        #(CORE_DRIVE_NS / 2.0);
      end
      only_return_id = 64;
      if (reads_returned == returned_before) begin
        bench::fail("the read chosen for an error reply was not returned");
      end
      bench::add_bag('{bench::fresh_row('h100 + bench::random_below('h300))});
      repeat (40) @(posedge core_clk);
      only_return_id = -1;
      wait_drained(2000);
      bus::expect_value(REG_STATUS, 32'h4, 32'h4);
      bus::write(REG_STATUS, 32'h4);
    end
    latency_min = 40;
    latency_jitter = 30;

    // errors mixed with hits and misses, bags back to back
    for (int i = 0; i < 6; i++) begin
      others[i] = bench::line_row(11, 'h40 + i);
      row_error[bench::row_address(others[i])] = 2'(1 + bench::random_below(3));
    end
    for (int b = 0; b < 30; b++) begin
      int length;
      rows.delete();
      length = 1 + bench::random_below(10);
      for (int i = 0; i < length; i++) begin
        case (bench::random_below(10))
          0, 1, 2: rows.push_back(others[bench::random_below(6)]);
          3, 4: rows.push_back(bench::fresh_row('h100 + bench::random_below('h300)));
          default: rows.push_back(bench::chance(50) ? row_a : row_b);
        endcase
      end
      bench::add_bag(rows);
    end
    wait_drained(10000);
    bus::expect_value(REG_STATUS, 32'h4, 32'h4);
  endtask

  // a transfer in the crossing as the core enters reset may end either way; one between two SYS reads of 0 must get ERROR
  task automatic reset_with_register_traffic(input int cycles, input real fall_delay_ns);
    bit reset_done;
    bit seen_zero;
    bit status_pending;
    int status_response;
    logic [31:0] value;
    int response;
    realtime enter_ns;
    reset_done = 0;
    seen_zero = 0;
    status_pending = 0;
    fork
      begin
        #(fall_delay_ns);
        core_reset_pulse(cycles);
        reset_done = 1;
      end
      begin
        bus::transfer(1'b0, {20'h0, REG_STATUS}, 3'd2, 32'h0, value, response);
        if (response == AHB_ABORTED) begin
          bench::fail("STATUS read across the start of a core reset did not end");
        end
        wait (!core_rst_n);
        enter_ns = core_fall_ns + 5.0 * period_ns + 3.0 * AHB_PERIOD_NS;
        for (int polls = 0; polls < 400; polls++) begin
          bus::transfer(1'b0, {20'h0, REG_SYS}, 3'd2, 32'h0, value, response);
          if (response != AHB_OKAY || ahb_response_waits != 0) begin
            bench::fail($sformatf("SYS read during core reset: %s after %0d wait states", bus::response_name(response), ahb_response_waits));
          end
          if (value[0] === 1'b0) begin
            if (status_pending && status_response != AHB_ERROR) begin
              bench::fail("core register transfer answered OKAY while SYS.core_ready read 0 before and after it");
            end
            seen_zero = 1;
          end else if (ahb_address_ns > enter_ns + AHB_PERIOD_NS && !reset_done) begin
            bench::fail($sformatf("SYS.core_ready still 1 at %0.3f ns, %0.3f ns after core_rst_n fell",
                           ahb_address_ns, ahb_address_ns - core_fall_ns));
          end
          if (value[0] === 1'b1 && reset_done) begin
            break;
          end
          status_pending = seen_zero && value[0] === 1'b0;
          if (polls % 3 == 2) begin
            bus::transfer(1'b1, {20'h0, REG_CTRL}, 3'd2, 32'h0, value, status_response);
          end else begin
            bus::transfer(1'b0, {20'h0, REG_STATUS}, 3'd2, 32'h0, value, status_response);
          end
        end
        if (!seen_zero) begin
          bench::fail("SYS.core_ready never read 0 during a core reset");
        end
      end
    join
  endtask

  task automatic test_core_reset();
    logic [31:0] rows [$];
    logic [31:0] value;
    int response;
    watchdog_ns = 200000.0;
    latency_min = 64;
    latency_jitter = 32;
    pool_ready_percent = 80;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    start_hot_traffic(128);

    // core reset alone in mid-traffic, then an index and an AHB access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      bench::queue_random_bags(6, HOT_TAG, 20, 200, 128, 80);
      repeat (200 + bench::random_below(500)) @(posedge core_clk);
      fork
        begin
          core_reset_pulse(16);
          bench::add_bag('{bench::line_row(HOT_TAG, bench::random_below(128))});
          if (round == 0) begin
            bench::add_bag('{bench::line_row(HOT_TAG, 7)});
            bench::add_bag('{bench::line_row(HOT_TAG, 7)});
          end
        end
        begin
          wait (!core_rst_n);
          @(posedge core_rst_n);
          @(posedge ahb_hclk);
          #(AHB_DRIVE_NS);
          bus::transfer(1'b0, {20'h0, REG_SYS}, 3'd2, 32'h0, value, response, 1'b1);
          if (response != AHB_OKAY || ahb_response_waits != 0) begin
            bench::fail($sformatf("SYS read in the first cycle after a core reset: %s after %0d wait states",
                           bus::response_name(response), ahb_response_waits));
          end
        end
      join
      dut_base_hi = 0;
      bus::wait_core_ready();
      if (round == 0) begin
        bus::expect_value(REG_STATUS, 32'h2, 32'h6);
        bus::wait_status_clear(1);
        bus::expect_value(REG_CTRL, 32'h0);
        bus::expect_value(REG_BASE_LO, 32'h0);
        bus::expect_value(REG_BASE_HI, 32'h0);
        bus::expect_value(REG_HITS, 32'h0);
        bus::expect_value(REG_MISSES, 32'h0);
        bus::expect_value(REG_BAGS, 32'h0);
        bus::expect_value(REG_STATUS, 32'h1);
      end
      software_start(DEFAULT_BASE, 0);
      wait_drained(10000);
      bench::queue_random_bags(4, HOT_TAG, 5, 60, 128, 80);
      wait_drained(10000);
    end

    // 64 reads outstanding, a reset, then misses that reuse every id
    latency_min = 5000;
    latency_jitter = 0;
    rows.delete();
    for (int i = 0; i < 70; i++) begin
      rows.push_back(bench::fresh_row(128 + bench::random_below(896)));
    end
    bench::add_bag(rows);
    for (int cycles = 0; outstanding < 64 && cycles < 3000; cycles++) begin
      @(posedge core_clk);
    end
    if (outstanding != 64) begin
      bench::fail($sformatf("only %0d reads outstanding before the reset", outstanding));
    end
    core_reset_pulse(16);
    dut_base_hi = 0;
    for (int i = 0; i < 64; i++) begin
      id_seen[i] = 0;
    end
    bus::wait_core_ready();
    bus::wait_status_clear(1);
    bus::expect_value(REG_STATUS, 32'h1);
    bus::write(REG_CTRL, 32'h2);
    bus::wait_status_clear(1);
    bus::expect_value(REG_STATUS, 32'h1);
    latency_min = 300;
    latency_jitter = 60;
    software_start(DEFAULT_BASE, 0);
    for (int b = 0; b < 2; b++) begin
      rows.delete();
      for (int i = 0; i < 80; i++) begin
        rows.push_back(bench::fresh_row(128 + bench::random_below(896)));
      end
      bench::add_bag(rows);
    end
    wait_drained(10000);
    for (int i = 0; i < 64; i++) begin
      if (!id_seen[i]) begin
        bench::fail($sformatf("arid %0d was not used after the reset", i));
      end
    end
    latency_min = 64;
    latency_jitter = 32;

    // reset in mid-bag, then a one-index bag in the same bank
    for (int bank = 0; bank < 2; bank++) begin
      if (bank == 1) begin
        bench::add_bag('{bench::line_row(HOT_TAG, 1)});
      end
      for (int i = 0; i < 40; i++) begin
        bench::bag_add(bench::chance(80) ? bench::line_row(HOT_TAG, bench::random_below(128)) : bench::fresh_row(128 + bench::random_below(896)), bench::random_weight());
      end
      bench::bag_send_open();
      wait_accepted(2000);
      repeat (12 + bench::random_below(40)) @(posedge core_clk);
      core_reset_pulse(16);
      dut_base_hi = 0;
      if (bank == 1) begin
        bench::add_bag('{bench::line_row(HOT_TAG, 2)});
      end
      bench::add_bag('{bench::line_row(HOT_TAG, 3)});
      software_start(DEFAULT_BASE, 0);
      wait_drained(4000);
    end

    // long resets with register transfers across both of their edges
    for (int round = 0; round < 9; round++) begin
      bench::queue_random_bags(3, HOT_TAG, 20, 120, 128, 80);
      repeat (150) @(posedge core_clk);
      reset_with_register_traffic(64, 2.0 + 3.0 * real'(round));
      dut_base_hi = 0;
      software_start(DEFAULT_BASE, 0);
      bench::queue_random_bags(2, HOT_TAG, 5, 60, 128, 80);
      wait_drained(10000);
    end
  endtask

  // phase step j puts a rising edge of ahb_hclk (2j+1)/16 of a core period after a rising edge of core_clk
  function automatic real phase_step_ns(input int step);
    return real'(int'(period_ns * 1000.0 * real'(2 * step + 1) / 16.0)) / 1000.0;
  endfunction

  // called at a rising edge of ahb_hclk
  task automatic check_ahb_phase(input real phase_ns);
    realtime seen_ns;
    seen_ns = $realtime - last_core_edge_ns;
    if (seen_ns < phase_ns - 0.0005 || seen_ns > phase_ns + 0.0005) begin
      bench::fail($sformatf("ahb_hclk edge %0.3f ns after core_clk, expected %0.3f ns", seen_ns, phase_ns));
    end
  endtask

  // an AHB reset in cycle k of a transfer, then a transfer in the first cycle after it
  task automatic ahb_reset_in_transfer(input int k, input int kind, input real phase_ns, inout logic [31:0] shadow);
    logic [31:0] value;
    logic [31:0] written;
    int response;
    written = 32'(bench::random_below(4096));
    if (phase_ns >= 0.0) begin
      @(posedge ahb_hclk);
      #(AHB_DRIVE_NS);
      ahb_phase_ns = phase_ns;
    end
    fork
      begin
        case (kind)
          0: bus::transfer(1'b1, {20'h0, REG_CB_ADDR}, 3'd2, written, value, response);
          1: bus::transfer(1'b0, {20'h0, REG_HITS}, 3'd2, 32'h0, value, response);
          default: bus::transfer(1'b1, {20'h0, REG_CTRL}, 3'd2, 32'h1, value, response);
        endcase
      end
      begin
        @(posedge ahb_hclk);
        if (phase_ns >= 0.0) begin
          check_ahb_phase(phase_ns);
        end
        repeat (k) @(posedge ahb_hclk);
        #(AHB_DRIVE_NS);
        ahb_reset_pulse(2);
      end
    join
    if (response == AHB_ERROR) begin
      bench::fail($sformatf("transfer cut by an AHB reset at cycle %0d answered ERROR", k));
    end
    bus::transfer(1'b0, {20'h0, kind == 1 ? REG_ID : REG_CB_ADDR}, 3'd2, 32'h0, value, response, 1'b1);
    if (response != AHB_OKAY) begin
      bench::fail($sformatf("transfer in the first cycle after an AHB reset: %s", bus::response_name(response)));
    end else if (kind == 1 && value !== ID_VALUE) begin
      bench::fail($sformatf("ID read %08h in the first cycle after an AHB reset", value));
    end else if (kind != 1 && value !== shadow && !(kind == 0 && value === written)) begin
      bench::fail($sformatf("CB_ADDR read %08h after a write cut by reset at cycle %0d, expected %08h or %08h",
                     value, k, shadow, written));
    end
    if (response == AHB_OKAY && kind == 1 && ahb_response_waits != 0) begin
      bench::fail($sformatf("ID read in the first cycle after an AHB reset took %0d wait states", ahb_response_waits));
    end else if (response == AHB_OKAY && kind != 1 && ahb_response_waits < 7) begin
      bench::fail($sformatf("CB_ADDR read in the first cycle after an AHB reset took %0d wait states, fewer than 7", ahb_response_waits));
    end
    if (kind != 1) begin
      shadow = value;
    end
    written = 32'(bench::random_below(4096));
    bus::write(REG_CB_ADDR, written);
    bus::expect_value(REG_CB_ADDR, written);
    shadow = written;
  endtask

  task automatic test_ahb_reset();
    logic [31:0] shadow;
    int crossing;
    longint bags_before;
    watchdog_ns = 150000.0;
    latency_min = 64;
    latency_jitter = 16;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    start_hot_traffic(128);
    traffic_on = 1;
    repeat (200) @(posedge core_clk);

    // length of a register transfer across the clocks
    bus::write(REG_CB_ADDR, 32'h123);
    crossing = ahb_response_waits;
    bus::expect_value(REG_CB_ADDR, 32'h123);
    shadow = 32'h123;
    bags_before = bags_returned;

    // reset at each cycle of a transfer, then a transfer in the first cycle after it
    for (int k = 0; k <= crossing + 2; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        ahb_reset_in_transfer(k, kind, -1.0, shadow);
      end
    end

    // the engine kept its configuration and ran throughout
    bus::expect_value(REG_SYS, 32'h1);
    bus::expect_value(REG_CTRL, 32'h1);
    bus::expect_value(REG_BASE_LO, DEFAULT_BASE[31:0]);
    if (bags_returned - bags_before < 20) begin
      bench::fail($sformatf("only %0d bags returned during the AHB resets", bags_returned - bags_before));
    end
    traffic_on = 0;
    wait_drained(10000);
  endtask

  // both resets asserted together in cycle k of a core register transfer
  task automatic both_resets_in_transfer(input int k, input int kind, input real phase_ns);
    logic [31:0] value;
    logic [31:0] written;
    int response;
    written = 32'(1 + bench::random_below(4095));
    @(posedge ahb_hclk);
    #(AHB_DRIVE_NS);
    ahb_phase_ns = phase_ns;
    fork
      begin
        if (kind == 0) begin
          bus::transfer(1'b0, {20'h0, REG_STATUS}, 3'd2, 32'h0, value, response);
        end else begin
          bus::transfer(1'b1, {20'h0, REG_CB_ADDR}, 3'd2, written, value, response);
        end
      end
      begin
        @(posedge ahb_hclk);
        check_ahb_phase(phase_ns);
        repeat (k) @(posedge ahb_hclk);
        #(AHB_DRIVE_NS);
        fork
          begin
            core_fall_ns = $realtime;
            core_rst_n = 1'b0;
            #(16.0 * period_ns);
            core_rst_n = 1'b1;
            bench::flush_traffic();
          end
          begin
            ahb_reset_pulse(2);
            bus::transfer(1'b0, {20'h0, REG_STATUS}, 3'd2, 32'h0, value, response, 1'b1);
            if (response == AHB_ABORTED) begin
              bench::fail($sformatf("STATUS read in the first cycle after both resets at cycle %0d did not end", k));
            end else if (response == AHB_OKAY && !core_rst_n) begin
              bench::fail($sformatf("STATUS read after both resets at cycle %0d answered OKAY with the core in reset", k));
            end
          end
        join
      end
    join
    dut_base_hi = 0;

    // the core reset clears CB_ADDR, and a write cut by both resets never lands after it
    bus::wait_core_ready();
    bus::expect_value(REG_CB_ADDR, 32'h0);
    bus::expect_value(REG_CTRL, 32'h0);
  endtask

  task automatic test_reset_phase();
    logic [31:0] shadow;
    int crossing;
    int last_cycle;
    longint bags_before;
    watchdog_ns = 150000.0;
    latency_min = 64;
    latency_jitter = 16;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    start_hot_traffic(128);
    traffic_on = 1;
    repeat (200) @(posedge core_clk);

    bus::write(REG_CB_ADDR, 32'h123);
    crossing = ahb_response_waits;
    bus::expect_value(REG_CB_ADDR, 32'h123);
    shadow = 32'h123;
    bags_before = bags_returned;

    // cycle 0 is the address phase, and the last is four past the end of the
    // transfer, when the request and acknowledge are back low on both sides
    last_cycle = crossing + 5;
    $display("bench: %0d wait states across the clocks, resets in cycles 0 to %0d at 8 phases", crossing, last_cycle);

    // AHB reset alone, traffic running
    for (int step = 0; step < 8; step++) begin
      for (int k = 0; k <= last_cycle; k++) begin
        for (int kind = 0; kind < 3; kind++) begin
          ahb_reset_in_transfer(k, kind, phase_step_ns(step), shadow);
        end
      end
    end
    bus::expect_value(REG_SYS, 32'h1);
    bus::expect_value(REG_CTRL, 32'h1);
    bus::expect_value(REG_BASE_LO, DEFAULT_BASE[31:0]);
    if (bags_returned - bags_before < 100) begin
      bench::fail($sformatf("only %0d bags returned during the AHB resets", bags_returned - bags_before));
    end
    traffic_on = 0;
    wait_drained(10000);

    // both resets, then a restart with traffic after each phase
    for (int step = 0; step < 8; step++) begin
      for (int k = 0; k <= last_cycle; k++) begin
        for (int kind = 0; kind < 2; kind++) begin
          both_resets_in_transfer(k, kind, phase_step_ns(step));
        end
      end
      software_start(DEFAULT_BASE, 0);
      bench::queue_random_bags(3, HOT_TAG, 5, 40, 128, 80);
      wait_drained(10000);
    end
  endtask

  task automatic test_both_resets();
    int response;
    logic [31:0] value;
    bit reader_on;
    watchdog_ns = 150000.0;
    latency_min = 64;
    latency_jitter = 32;
    pool_ready_percent = 90;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    start_hot_traffic(128);

    for (int round = 0; round < 6; round++) begin
      traffic_on = 1;
      reader_on = 1;
      fork
        begin
          repeat (150 + bench::random_below(600)) @(posedge core_clk);
          traffic_on = 0;
          reader_on = 0;
          fork
            core_reset_pulse(16);
            begin
              repeat (bench::random_below(3)) @(posedge ahb_hclk);
              #(real'(bench::random_below(2500)) / 1000.0);
              @(posedge ahb_hclk);
              #(AHB_DRIVE_NS);
              ahb_reset_pulse(2);
              bus::transfer(1'b0, {20'h0, REG_STATUS}, 3'd2, 32'h0, value, response, 1'b1);
              if (response == AHB_ABORTED) begin
                bench::fail("STATUS read in the first cycle after both resets did not end");
              end else if (response == AHB_OKAY && !core_rst_n) begin
                bench::fail("STATUS read answered OKAY with the core in reset");
              end
            end
          join
        end
        begin
          while (reader_on) begin
            bus::transfer(1'b0, {20'h0, bench::random_below(2) == 0 ? REG_HITS : REG_STATUS}, 3'd2, 32'h0, value, response);
          end
        end
      join
      dut_base_hi = 0;
      software_start(DEFAULT_BASE, 0);
      bench::queue_random_bags(5, HOT_TAG, 5, 120, 128, 80);
      wait_drained(10000);
    end
  endtask

  task automatic test_pressure();
    logic [31:0] rows [$];
    longint accepted_before;
    longint reads_before;
    longint returned_before;
    watchdog_ns = 150000.0;
    latency_min = 64;
    latency_jitter = 16;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    start_hot_traffic(128);

    // pooled output held off during drains
    pool_stall = 1;
    bench::queue_random_bags(10, HOT_TAG, 20, 150, 128, 80);
    repeat (3000) @(posedge core_clk);
    if (idx_low_cycles < 1000 || index_queue.size() == 0) begin
      bench::fail($sformatf("engine still taking indices with the pooled output held off (%0d queued, idx_ready low %0d cycles)",
                     index_queue.size(), idx_low_cycles));
    end
    accepted_before = indices_accepted;
    repeat (500) @(posedge core_clk);
    if (indices_accepted != accepted_before) begin
      bench::fail("indices taken while both banks held bags that could not drain");
    end
    pool_stall = 0;
    pool_ready_percent = 25;
    wait_drained(40000);

    // stalls that start and end anywhere in a bag's beats
    pool_ready_percent = 100;
    bench::queue_random_bags(12, HOT_TAG, 1, 100, 128, 80);
    for (int i = 0; i < 40; i++) begin
      pool_stall = ~pool_stall;
      repeat (1 + bench::random_below(150)) @(posedge core_clk);
    end
    pool_stall = 0;
    wait_drained(20000);

    // more misses than the miss table holds, with a long latency
    latency_min = 600;
    latency_jitter = 100;
    max_outstanding = 0;
    rows.delete();
    for (int i = 0; i < 200; i++) begin
      rows.push_back(bench::fresh_row(128 + bench::random_below(896)));
    end
    bench::add_bag(rows);
    bench::queue_random_bags(3, HOT_TAG, 20, 60, 128, 50);
    wait_drained(20000);
    if (max_outstanding != 64) begin
      bench::fail($sformatf("at most %0d reads outstanding with 200 misses queued", max_outstanding));
    end

    // with the miss table full, each entry freed alone must be taken by the next miss
    latency_min = 40;
    latency_jitter = 0;
    only_return_id = 64;
    rows.delete();
    for (int k = 0; k < 140; k++) begin
      rows.push_back(bench::fresh_row(128 + bench::random_below(896)));
    end
    bench::add_bag(rows);
    for (int cycles = 0; outstanding < 64 && cycles < 2000; cycles++) begin
      @(posedge core_clk);
    end
    repeat (60) @(posedge core_clk);
    for (int id = 0; id < 64; id++) begin
      reads_before = reads_issued;
      only_return_id = id;
      for (int cycles = 0; reads_issued == reads_before && cycles < 200; cycles++) begin
        @(posedge core_clk);
      end
      only_return_id = 64;
      if (reads_issued == reads_before) begin
        bench::fail($sformatf("miss entry %0d, freed alone, was not taken by a waiting miss", id));
      end else if (last_arid != id) begin
        bench::fail($sformatf("miss entry %0d was the only one free, but the next read took arid %0d", id, last_arid));
      end
    end
    only_return_id = -1;
    wait_drained(4000);

    // entries 0 to 55 held and each freed alone, so it is the only free entry of its
    // group of eight while entries 56 to 63 are free, and the next miss must take it
    only_return_id = 64;
    for (int k = 0; k < 56; k++) begin
      bench::bag_add(bench::fresh_row(128 + bench::random_below(896)), bench::random_weight());
    end
    bench::bag_send_open();
    for (int cycles = 0; outstanding < 56 && cycles < 2000; cycles++) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 56 && k < arid_log.size(); k++) begin
      if (arid_log[arid_log.size() - 56 + k] != k) begin
        bench::fail($sformatf("miss %0d into an empty miss table took arid %0d", k, arid_log[arid_log.size() - 56 + k]));
        break;
      end
    end
    for (int id = 0; id < 56; id++) begin
      returned_before = reads_returned;
      only_return_id = id;
      for (int cycles = 0; reads_returned == returned_before && cycles < 200; cycles++) begin
        @(posedge core_clk);
      end
      only_return_id = 64;
      repeat (12) @(posedge core_clk);
      reads_before = reads_issued;
      bench::bag_add(bench::fresh_row(128 + bench::random_below(896)), bench::random_weight());
      bench::bag_send_open();
      for (int cycles = 0; reads_issued == reads_before && cycles < 200; cycles++) begin
        @(posedge core_clk);
      end
      if (reads_issued == reads_before) begin
        bench::fail($sformatf("no read for a miss with entry %0d freed", id));
      end else if (last_arid != id) begin
        bench::fail($sformatf("miss entry %0d was the lowest free, but the next read took arid %0d", id, last_arid));
      end
    end
    only_return_id = -1;
    bench::bag_add(bench::line_row(HOT_TAG, 0), bench::random_weight());
    bench::bag_end();
    wait_drained(4000);

    // address channel back-pressure
    latency_min = 64;
    latency_jitter = 64;
    arready_percent = 15;
    bench::queue_random_bags(10, HOT_TAG, 10, 80, 128, 50);
    wait_drained(30000);
    arready_percent = 100;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] rows [$];
    logic [31:0] changed [$];
    logic [63:0] centroids [4];
    logic [7:0] codes [16];
    logic [39:0] other_base;
    int response;
    int expected;
    bit saw_invalidating;
    watchdog_ns = 150000.0;
    latency_min = 40;
    latency_jitter = 20;
    set_codes_uniform(16);

    // AHB side out of reset, core side still in it
    #1;
    core_rst_n = 1'b0;
    @(posedge ahb_hclk);
    #(AHB_DRIVE_NS);
    ahb_reset_pulse(4);
    ahb_checks_on = 1;
    bus::expect_value(REG_ID, ID_VALUE);
    bus::expect_value(REG_SYS, 32'h0);
    bus::read(REG_STATUS, value, AHB_ERROR);
    bus::write(REG_CTRL, 32'h1, AHB_ERROR);
    bus::read(REG_CB_ADDR, value, AHB_ERROR);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    checks_on = 1;
    bench::flush_traffic();
    restart_counts();

    // reset values, with the tags still being cleared
    bus::wait_core_ready();
    saw_invalidating = 0;
    bus::read(REG_STATUS, value);
    if (value === 32'h2) begin
      saw_invalidating = 1;
    end else begin
      bench::fail($sformatf("STATUS reads %08h just after reset, expected 00000002", value));
    end
    bus::expect_value(REG_CTRL, 32'h0);
    bus::expect_value(REG_BASE_LO, 32'h0);
    bus::expect_value(REG_BASE_HI, 32'h0);
    bus::expect_value(REG_CB_ADDR, 32'h0);
    bus::expect_value(REG_CB_DATA_LO, 32'h0);
    bus::expect_value(REG_CB_DATA_HI, 32'h0);
    bus::expect_value(REG_HITS, 32'h0);
    bus::expect_value(REG_MISSES, 32'h0);
    bus::expect_value(REG_BAGS, 32'h0);
    bus::write(REG_BASE_LO, 32'h1000, AHB_ERROR);
    bus::wait_status_clear(1);
    bus::expect_value(REG_STATUS, 32'h1);
    bus::expect_value(REG_BASE_LO, 32'h0);

    // every size at every alignment, then unmapped offsets
    for (int size = 0; size < 8; size++) begin
      for (int low = 0; low < 4; low++) begin
        bus::transfer(1'b0, 32'(low), 3'(size), 32'h0, value, response);
        expected = bus::size_served(1'b0, 3'(size), 2'(low)) ? AHB_OKAY : AHB_ERROR;
        if (response != expected || (response == AHB_OKAY && value !== ID_VALUE)) begin
          bench::fail($sformatf("read of ID at %0d with hsize %0d: %s with %08h, expected %s", low, size,
                                bus::response_name(response), value, bus::response_name(expected)));
        end
        // each write carries its own value, so that the one served is told from the refused
        bus::transfer(1'b1, 32'(REG_CB_ADDR + low), 3'(size), 32'(8 * size + low + 1), value, response);
        expected = bus::size_served(1'b1, 3'(size), 2'(low)) ? AHB_OKAY : AHB_ERROR;
        if (response != expected) begin
          bench::fail($sformatf("write of CB_ADDR at %0d with hsize %0d: %s, expected %s", low, size,
                                bus::response_name(response), bus::response_name(expected)));
        end
      end
    end
    bus::expect_value(REG_CB_ADDR, 32'd17);
    bus::write(REG_CB_ADDR, 32'h0);
    changed = '{32'h030, 32'h034, 32'h040, 32'h100, 32'h800, 32'hFFC};
    foreach (changed[i]) begin
      bus::transfer(1'b0, changed[i], 3'd2, 32'h0, value, response);
      if (response != AHB_ERROR) bench::fail($sformatf("read of unmapped %03h: %s", changed[i], bus::response_name(response)));
      bus::transfer(1'b1, changed[i], 3'd2, 32'hFFFF_FFFF, value, response);
      if (response != AHB_ERROR) bench::fail($sformatf("write of unmapped %03h: %s", changed[i], bus::response_name(response)));
    end
    bus::transfer(1'b0, 32'hABCD_E000, 3'd2, 32'h0, value, response);
    if (response != AHB_OKAY || value !== ID_VALUE) bench::fail("ID not read through high address bits");

    // read-only and write-only registers
    bus::write(REG_ID, 32'h0, AHB_ERROR);
    bus::write(REG_SYS, 32'h0, AHB_ERROR);
    bus::write(REG_HITS, 32'h5, AHB_ERROR);
    bus::write(REG_MISSES, 32'h5, AHB_ERROR);
    bus::write(REG_BAGS, 32'h5, AHB_ERROR);
    bus::expect_value(REG_ID, ID_VALUE);
    bus::expect_value(REG_SYS, 32'h1);
    bus::expect_value(REG_HITS, 32'h0);
    bus::expect_value(REG_MISSES, 32'h0);
    bus::expect_value(REG_BAGS, 32'h0);
    bus::write(REG_STATUS, 32'hFFFF_FFFB);
    bus::expect_value(REG_STATUS, 32'h1);

    // unused bits
    bus::write(REG_CTRL, 32'hFFFF_FFFC);
    bus::expect_value(REG_CTRL, 32'h0);
    bus::write(REG_CB_ADDR, 32'hFFFF_FFFF);
    bus::expect_value(REG_CB_ADDR, 32'h0000_0FFF);
    bus::write(REG_BASE_HI, 32'hFFFF_FFFF);
    bus::expect_value(REG_BASE_HI, 32'h0000_00FF);
    bus::wait_status_clear(1);
    bus::write(REG_BASE_LO, 32'hFFFF_FFFF);
    bus::expect_value(REG_BASE_LO, 32'hFFFF_FFF0);
    bus::wait_status_clear(1);
    dut_base_hi = 'hFF;

    // IDLE and BUSY get zero-wait OKAY and do nothing
    bus::write(REG_CB_ADDR, 32'h321);
    bus::run(REQUEST_IDLE_BUSY, 1'b1, {20'h0, REG_CB_ADDR}, 3'd2, 32'h777);
    bus::expect_value(REG_CB_ADDR, 32'h321);

    // an address phase held by another slave's wait state is taken once
    bus::write(REG_CB_ADDR, 32'h140);
    bus::write(REG_CB_DATA_LO, 32'h1111_2222);
    bus::run(REQUEST_HELD, 1'b1, {20'h0, REG_CB_DATA_HI}, 3'd2, 32'h3333_4444);
    if (ahb_response != AHB_OKAY) bench::fail("write with a held address phase not answered OKAY");
    centroid[1][64] = 64'h3333_4444_1111_2222;
    centroid_loaded[1][64] = 1'b1;
    bus::expect_value(REG_CB_ADDR, 32'h141);

    // pipelined transfers
    bus::run(REQUEST_PAIR, 1'b1, {20'h0, REG_CB_ADDR}, 3'd2, 32'h2AB, 1'b0, {20'h0, REG_CB_ADDR});
    if (ahb_response != AHB_OKAY || ahb_response_data !== 32'h2AB) begin
      bench::fail($sformatf("pipelined read after write: %s, %08h", bus::response_name(ahb_response), ahb_response_data));
    end

    // codebook load with auto-increment and carry
    for (int i = 0; i < 4; i++) begin
      centroids[i] = bench::random_centroid();
    end
    bus::load_codebooks();
    bus::write(REG_CB_ADDR, 32'h2FE);
    bus::write_centroid(2, 254, centroids[0]);
    bus::expect_value(REG_CB_ADDR, 32'h2FF);
    bus::write_centroid(2, 255, centroids[1]);
    bus::expect_value(REG_CB_ADDR, 32'h300);
    bus::write_centroid(3, 0, centroids[2]);
    bus::expect_value(REG_CB_ADDR, 32'h301);
    bus::write(REG_CB_ADDR, 32'hFFF);
    bus::write_centroid(15, 255, centroids[3]);
    bus::expect_value(REG_CB_ADDR, 32'h000);

    // dimensions 0 to 3 are held from CB_DATA_LO when CB_ADDR moves before CB_DATA_HI
    bus::write(REG_CB_DATA_LO, 32'hA5A5_5A5A);
    bus::write(REG_CB_ADDR, 32'h5C8);
    bus::write(REG_CB_DATA_HI, 32'h0F0F_F0F0);
    centroid[5][200] = 64'h0F0F_F0F0_A5A5_5A5A;
    centroid_loaded[5][200] = 1'b1;
    bus::expect_value(REG_CB_ADDR, 32'h5C9);

    // pool the new entries
    write_base(DEFAULT_BASE);
    start_engine();
    for (int s = 0; s < 16; s++) begin
      codes[s] = 8'(code_first[s] + 1);
    end
    codes[1] = 8'd64;
    codes[2] = 8'd254;
    codes[3] = 8'd0;
    codes[5] = 8'd200;
    codes[15] = 8'd255;
    rows.delete();
    rows.push_back(codes_row(bench::line_row(21, 'h10), codes));
    codes[2] = 8'd255;
    rows.push_back(codes_row(bench::line_row(21, 'h11), codes));
    rows.push_back(rows[0]);
    bench::add_bag(rows);
    wait_drained(2000);

    // writes refused while running
    bus::write(REG_BASE_LO, 32'h5000, AHB_ERROR);
    bus::write(REG_BASE_HI, 32'h3, AHB_ERROR);
    bus::write(REG_CB_DATA_LO, 32'h1, AHB_ERROR);
    bus::write(REG_CB_DATA_HI, 32'h1, AHB_ERROR);
    bus::write(REG_CTRL, 32'h3, AHB_ERROR);
    bus::expect_value(REG_BASE_LO, DEFAULT_BASE[31:0]);
    bus::expect_value(REG_BASE_HI, {24'h0, DEFAULT_BASE[39:32]});
    bus::expect_value(REG_CB_ADDR, 32'h5C9);
    bus::expect_value(REG_CTRL, 32'h1);
    bench::add_bag(rows);
    wait_drained(2000);

    // writes refused while stopped with a bag open
    bench::bag_add(bench::line_row(21, 'h20), bench::random_weight());
    bench::bag_add(bench::line_row(21, 'h21), bench::random_weight());
    bench::bag_send_open();
    wait_accepted(1000);
    stop_engine();
    bus::expect_value(REG_STATUS, 32'h0, 32'h3);
    bus::write(REG_BASE_LO, 32'h5000, AHB_ERROR);
    bus::write(REG_CB_DATA_HI, 32'h1, AHB_ERROR);
    bus::write(REG_CTRL, 32'h2, AHB_ERROR);
    bus::expect_value(REG_CB_ADDR, 32'h5C9);
    start_engine();
    bench::bag_add(bench::line_row(21, 'h22), bench::random_weight());
    bench::bag_end();
    wait_drained(2000);

    // and while a read is outstanding
    latency_min = 1500;
    bench::add_bag('{bench::fresh_row('h200)});
    wait_accepted(1000);
    stop_engine();
    repeat (40) @(posedge core_clk);
    bus::expect_value(REG_STATUS, 32'h0, 32'h3);
    bus::write(REG_BASE_LO, 32'h5000, AHB_ERROR);
    bus::write(REG_CB_DATA_LO, 32'h1, AHB_ERROR);
    wait_drained(3000);
    latency_min = 40;
    bus::wait_idle();

    // counters
    bus::check_counters(indices_accepted, reads_issued, bags_accepted);

    // invalidation refuses other writes while it runs, and makes cached rows miss
    start_engine();
    bench::add_bag(rows);
    wait_drained(2000);
    stop_engine();
    bus::wait_idle();
    value = bench::reads_of(rows[0]);
    bus::write(REG_CTRL, 32'h2);
    bus::write(REG_BASE_LO, 32'h5000, AHB_ERROR);
    bus::expect_value(REG_STATUS, 32'h2, 32'h3);
    bus::expect_value(REG_CTRL, 32'h0);
    bus::wait_status_clear(1);
    start_engine();
    bench::add_bag(rows);
    wait_drained(2000);
    // rows[0] is looked up twice in the bag, the second time with its read in flight
    if (bench::reads_of(rows[0]) != int'(value) + 2) begin
      bench::fail("row cached before CTRL.invalidate did not miss after it");
    end

    // a base change must not return rows of the old table
    changed.delete();
    for (int i = 0; i < 8; i++) begin
      changed.push_back(bench::line_row(22, 'h80 + i));
    end
    bench::add_bag(changed);
    wait_drained(2000);
    bench::add_bag(changed);
    wait_drained(2000);
    foreach (changed[i]) begin
      if (bench::reads_of(changed[i]) != 1) bench::fail($sformatf("row %08h not cached before the base change", changed[i]));
    end
    stop_engine();
    bus::wait_idle();
    other_base = 40'hFF_FFFF_F000;
    write_base(other_base);
    bus::expect_value(REG_BASE_HI, 32'hFF);
    bus::expect_value(REG_BASE_LO, 32'hFFFF_F000);
    start_engine();
    changed.push_back(32'hFFFF_FFFF);
    bench::add_bag(changed);
    wait_drained(2000);
    foreach (changed[i]) begin
      if (bench::reads_of(changed[i]) != 1) bench::fail($sformatf("row %08h not read from the new table", changed[i]));
    end
    if (reads_at.exists(40'h0F_FFFF_EFF0) == 0) begin
      bench::fail("row ffffffff was not read at the address that wraps modulo 2^40");
    end

    // the refused CB_DATA_LO writes left the held dimensions 0 to 3 alone
    stop_engine();
    bus::wait_idle();
    bus::write(REG_CB_ADDR, 32'h6C8);
    bus::write(REG_CB_DATA_HI, 32'h1234_5678);
    centroid[6][200] = 64'h1234_5678_A5A5_5A5A;
    centroid_loaded[6][200] = 1'b1;
    for (int s = 0; s < 16; s++) begin
      codes[s] = 8'(code_first[s] + 1);
    end
    codes[6] = 8'd200;
    start_engine();
    bench::add_bag('{codes_row(bench::line_row(21, 'h12), codes)});
    wait_drained(2000);
    bus::check_counters(indices_accepted, reads_issued, bags_accepted);

    // the narrow reads of release 1.2 run here, because the bench list holds at most twelve runs
    narrow_read_checks();
  endtask

  // narrow reads

  logic [11:0] register_offsets [12] = '{REG_ID, REG_SYS, REG_CTRL, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_CB_ADDR,
                                         REG_CB_DATA_LO, REG_CB_DATA_HI, REG_HITS, REG_MISSES, REG_BAGS};
  logic [31:0] register_words [12];

  // byte lanes 0 to 3 as hsize 0, then halfwords at 0 and 2 as hsize 1
  function automatic logic [2:0] lane_size(input int lane);
    return lane < 4 ? 3'd0 : 3'd1;
  endfunction

  function automatic logic [1:0] lane_low(input int lane);
    return lane < 4 ? 2'(lane) : 2'(2 * (lane - 4));
  endfunction

  // the slave decodes haddr[11:0] only, so the bits above are drawn at random
  function automatic logic [31:0] lane_address(input logic [11:0] offset, input int lane);
    logic [31:0] high;
    high = 32'(bench::bus_random());
    return {high[31:12], offset | 12'(lane_low(lane))};
  endfunction

  // a read from a set phase of ahb_hclk against core_clk, with the crossing at rest
  task automatic phased_read(input logic [31:0] address, input logic [2:0] size, input real phase_ns,
                             output logic [31:0] value, output int response, output int waits);
    repeat (6) @(posedge ahb_hclk);
    #(AHB_DRIVE_NS);
    ahb_phase_ns = phase_ns;
    bus::transfer(1'b0, address, size, 32'h0, value, response);
    waits = ahb_response_waits;
  endtask

  // every byte and halfword of a register against a word read from the same phase
  task automatic narrow_compare(input int index, inout int step);
    logic [11:0] offset;
    logic [31:0] address;
    logic [31:0] word;
    logic [31:0] value;
    int word_response;
    int word_waits;
    int response;
    int waits;
    offset = register_offsets[index];
    for (int lane = 0; lane < 6; lane++) begin
      address = lane_address(offset, lane);
      phased_read({address[31:2], 2'b00}, 3'd2, phase_step_ns(step % 8), word, word_response, word_waits);
      phased_read(address, lane_size(lane), phase_step_ns(step % 8), value, response, waits);
      step++;
      if (word_response != AHB_OKAY || word !== register_words[index]) begin
        bench::fail($sformatf("word read of %03h: %s with %08h, expected %08h", offset,
                              bus::response_name(word_response), word, register_words[index]));
      end
      if (response != AHB_OKAY || value !== word) begin
        bench::fail($sformatf("read of %03h with hsize %0d: %s with %08h, the word read %08h", address[11:0],
                              lane_size(lane), bus::response_name(response), value, word));
      end
      if (waits != word_waits) begin
        bench::fail($sformatf("read of %03h with hsize %0d took %0d wait states, the word read %0d", address[11:0],
                              lane_size(lane), waits, word_waits));
      end
      if (!bus::offset_core(offset) && (waits != 0 || word_waits != 0)) begin
        bench::fail($sformatf("read of %03h with hsize %0d took %0d wait states, the word read %0d, expected none",
                              address[11:0], lane_size(lane), waits, word_waits));
      end
    end
  endtask

  // one narrow read of each register, lanes taken in turn
  task automatic narrow_sweep(inout int lane);
    logic [31:0] address;
    logic [31:0] value;
    int response;
    foreach (register_offsets[i]) begin
      address = lane_address(register_offsets[i], lane % 6);
      bus::transfer(1'b0, address, lane_size(lane % 6), 32'h0, value, response);
      if (response != AHB_OKAY || value !== register_words[i]) begin
        bench::fail($sformatf("read of %03h with hsize %0d: %s with %08h, expected %08h", address[11:0],
                              lane_size(lane % 6), bus::response_name(response), value, register_words[i]));
      end
      lane++;
    end
    lane++;
  endtask

  // every size and alignment that release 1.2 refuses gets a two-cycle ERROR, leaves
  // ahb_hrdata as it was and leaves the register unchanged
  task automatic refused_transfers(input logic [11:0] offset, input logic [31:0] wdata);
    logic [31:0] kept;
    logic [31:0] value;
    logic [31:0] high;
    int response;
    bus::read(offset, kept);
    for (int write = 0; write < 2; write++) begin
      for (int size = 0; size < 8; size++) begin
        for (int low = 0; low < 4; low++) begin
          if (!bus::size_served(1'(write), 3'(size), 2'(low))) begin
            high = 32'(bench::bus_random());
            bus::transfer(1'(write), {high[31:12], offset | 12'(low)}, 3'(size), wdata, value, response);
            if (response != AHB_ERROR) begin
              bench::fail($sformatf("%s of %03h with hsize %0d: %s, expected ERROR", write ? "write" : "read",
                                    offset | 12'(low), size, bus::response_name(response)));
            end else if (value !== kept) begin
              bench::fail($sformatf("ERROR response to hsize %0d at %03h with ahb_hrdata %08h, expected %08h kept",
                                    size, offset | 12'(low), value, kept));
            end
          end
        end
      end
    end
    bus::expect_value(offset, kept);
  endtask

  // a core reset held while narrow reads go on, then a narrow read in the first cycle after it
  task automatic narrow_core_reset(input int round);
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] sys;
    int response;
    int first_response;
    int lane;
    bit seen_zero;
    @(posedge core_clk);
    #(0.02 + real'(bench::random_below(int'(period_ns * 1000.0) - 40)) / 1000.0);
    core_fall_ns = $realtime;
    core_rst_n = 1'b0;

    // SYS read as bytes and halfwords until core_ready falls
    seen_zero = 0;
    for (int polls = 0; polls < 40 && !seen_zero; polls++) begin
      address = lane_address(REG_SYS, polls % 6);
      bus::transfer(1'b0, address, lane_size(polls % 6), 32'h0, value, response);
      if (response != AHB_OKAY || ahb_response_waits != 0) begin
        bench::fail($sformatf("read of %03h with hsize %0d in a core reset: %s after %0d wait states", address[11:0],
                              lane_size(polls % 6), bus::response_name(response), ahb_response_waits));
      end
      seen_zero = value === 32'h0;
    end
    if (!seen_zero) begin
      bench::fail("SYS never read 0 during a core reset");
    end

    // core-domain registers answer ERROR, ID and SYS keep answering
    foreach (register_offsets[i]) begin
      for (int lane = 0; lane < 6; lane++) begin
        address = lane_address(register_offsets[i], lane);
        bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response);
        if (bus::offset_core(register_offsets[i])) begin
          if (response != AHB_ERROR) begin
            bench::fail($sformatf("read of %03h with hsize %0d while SYS.core_ready is 0: %s", address[11:0],
                                  lane_size(lane), bus::response_name(response)));
          end
        end else if (response != AHB_OKAY || ahb_response_waits != 0
                     || value !== (register_offsets[i] == REG_ID ? ID_VALUE : 32'h0)) begin
          bench::fail($sformatf("read of %03h with hsize %0d in a core reset: %s with %08h after %0d wait states",
                                address[11:0], lane_size(lane), bus::response_name(response), value, ahb_response_waits));
        end
      end
    end
    bus::expect_value(REG_SYS, 32'h0);

    // release, and a narrow read in the first AHB cycle after it
    @(posedge core_clk);
    #(0.02 + real'(bench::random_below(int'(period_ns * 1000.0) - 40)) / 1000.0);
    core_rst_n = 1'b1;
    bench::flush_traffic();
    dut_base_hi = 0;
    @(posedge ahb_hclk);
    #(AHB_DRIVE_NS);
    if (round == 0) begin
      lane = bench::random_below(6);
      address = lane_address(REG_SYS, lane);
      bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response, 1'b1);
      if (response != AHB_OKAY || ahb_response_waits != 0 || value[31:1] !== 31'h0) begin
        bench::fail($sformatf("read of %03h in the first cycle after a core reset: %s with %08h after %0d wait states",
                              address[11:0], bus::response_name(response), value, ahb_response_waits));
      end
      bus::transfer(1'b0, lane_address(REG_CB_ADDR, 4), 3'd1, 32'h0, value, first_response);
    end else begin
      bus::transfer(1'b0, lane_address(REG_STATUS, 1), 3'd0, 32'h0, value, first_response, 1'b1);
    end

    // the core-domain read must be refused if SYS still reads 0 after it
    if (first_response == AHB_ABORTED) begin
      bench::fail("narrow read of a core-domain register after a core reset did not end");
    end
    bus::read(REG_SYS, sys);
    if (sys[0] === 1'b0 && first_response != AHB_ERROR) begin
      bench::fail($sformatf("narrow read of a core-domain register answered %s while SYS.core_ready read 0 before and after it",
                            bus::response_name(first_response)));
    end
  endtask

  // an AHB reset alone in cycle k of a narrow read, then a narrow read in the first cycle after it
  task automatic narrow_ahb_reset(input int k, input bit core_target);
    logic [31:0] address;
    logic [31:0] value;
    int index;
    int response;
    int lane;
    index = bench::random_below(12);
    lane = bench::random_below(6);
    address = lane_address(register_offsets[index], lane);
    fork
      bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response);
      begin
        @(posedge ahb_hclk);
        repeat (k) @(posedge ahb_hclk);
        #(AHB_DRIVE_NS);
        ahb_reset_pulse(2);
      end
    join
    if (response == AHB_ERROR || (response == AHB_OKAY && value !== register_words[index])) begin
      bench::fail($sformatf("read of %03h with hsize %0d cut by an AHB reset at cycle %0d: %s with %08h", address[11:0],
                            lane_size(lane), k, bus::response_name(response), value));
    end

    index = core_target ? 6 : 0;
    lane = bench::random_below(6);
    address = lane_address(register_offsets[index], lane);
    bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response, 1'b1);
    if (response != AHB_OKAY || value !== register_words[index]) begin
      bench::fail($sformatf("read of %03h with hsize %0d in the first cycle after an AHB reset: %s with %08h, expected %08h",
                            address[11:0], lane_size(lane), bus::response_name(response), value, register_words[index]));
    end else if (core_target && ahb_response_waits < 7) begin
      bench::fail($sformatf("read of %03h in the first cycle after an AHB reset took %0d wait states, fewer than 7",
                            address[11:0], ahb_response_waits));
    end else if (!core_target && ahb_response_waits != 0) begin
      bench::fail($sformatf("read of %03h in the first cycle after an AHB reset took %0d wait states",
                            address[11:0], ahb_response_waits));
    end
  endtask

  // runs with the engine stopped and idle and the codebooks loaded
  task automatic narrow_read_checks();
    logic [31:0] value;
    logic [31:0] address;
    int response;
    int step;
    int lane;
    int crossing;
    stop_engine();
    bus::wait_idle();
    write_base(40'hA7_5E3C_91B0);
    bus::write(REG_CB_ADDR, 32'h9D6);
    crossing = ahb_response_waits;
    register_words = '{ID_VALUE, 32'h1, 32'h0, 32'h1, 32'h5E3C_91B0, 32'hA7, 32'h9D6, 32'h0, 32'h0,
                       32'(indices_accepted - reads_issued), 32'(reads_issued), 32'(bags_accepted)};

    // bytes and halfwords of every register, against the word
    step = 0;
    foreach (register_offsets[i]) begin
      narrow_compare(i, step);
    end

    // unmapped offsets answer narrow reads with ERROR too
    foreach (register_offsets[i]) begin
      address = lane_address(12'h030 + 12'(4 * bench::random_below(1012)), i % 6);
      bus::transfer(1'b0, address, lane_size(i % 6), 32'h0, value, response);
      if (response != AHB_ERROR) begin
        bench::fail($sformatf("read of unmapped %03h with hsize %0d: %s", address[11:0], lane_size(i % 6),
                              bus::response_name(response)));
      end
    end

    // refused sizes and alignments, in both domains
    refused_transfers(REG_CB_ADDR, 32'h0000_0246);
    refused_transfers(REG_CTRL, 32'h0000_0003);
    refused_transfers(REG_BASE_LO, 32'h1357_9BD0);
    refused_transfers(REG_ID, 32'h0);
    bus::expect_value(REG_STATUS, 32'h1);
    lane = 0;
    narrow_sweep(lane);

    // AHB reset alone, cutting a narrow read at each cycle
    for (int k = 0; k <= crossing + 2; k++) begin
      narrow_ahb_reset(k, k % 2 == 1);
    end
    narrow_sweep(lane);

    // core reset alone, twice, then the reset values
    for (int round = 0; round < 2; round++) begin
      narrow_core_reset(round);
      bus::wait_core_ready();
      bus::wait_status_clear(1);
    end
    register_words = '{ID_VALUE, 32'h1, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 6; i++) begin
      narrow_sweep(lane);
    end
  endtask

  task automatic test_narrow_reads();
    watchdog_ns = 100000.0;
    latency_min = 40;
    latency_jitter = 20;
    power_on_reset();
    bus::wait_core_ready();
    bus::wait_status_clear(1);
    narrow_read_checks();
  endtask

  // register values while the workload runs, counters aside
  function automatic logic [31:0] workload_word(input logic [11:0] offset, input logic [31:0] cb_addr);
    case (offset)
      REG_ID: return ID_VALUE;
      REG_SYS, REG_CTRL: return 32'h1;
      REG_BASE_LO: return DEFAULT_BASE[31:0];
      REG_BASE_HI: return 32'(DEFAULT_BASE[39:32]);
      REG_CB_ADDR: return cb_addr;
      default: return 32'h0;
    endcase
  endfunction

  // register traffic of every size beside the workload, checked against the rule of release 1.2
  task automatic register_traffic();
    logic [11:0] offset;
    logic [31:0] address;
    logic [31:0] high;
    logic [31:0] wdata;
    logic [31:0] value;
    logic [31:0] cb_addr;
    logic [31:0] counts [3];
    logic [31:0] ceiling;
    logic [2:0] size;
    logic [1:0] low;
    bit write;
    int response;
    int expected;
    int choice;
    int index;
    int transfers;
    int refused;
    int narrow;
    register_traffic_done = 0;
    bus_random_own = 1;
    cb_addr = 32'(bench::bus_below(4096));
    bus::write(REG_CB_ADDR, cb_addr);
    counts = '{default: 32'h0};
    transfers = 0;
    refused = 0;
    narrow = 0;
    while (register_traffic_on) begin
      index = bench::bus_below(12);
      offset = register_offsets[index];
      choice = bench::bus_below(100);
      write = 0;
      size = 3'd2;
      low = 2'b00;
      wdata = 32'(bench::bus_random());
      if (choice < 55 || choice >= 92) begin
        // a read of any size that is served, to a mapped or an unmapped offset
        size = 3'(bench::bus_below(3));
        low = size == 3'd0 ? 2'(bench::bus_below(4)) : (size == 3'd1 ? 2'(2 * bench::bus_below(2)) : 2'b00);
        if (choice >= 92) begin
          offset = 12'h030 + 12'(4 * bench::bus_below(1012));
        end
      end else if (choice < 65) begin
        offset = REG_CB_ADDR;
        write = 1;
        wdata = 32'(bench::bus_below(4096));
      end else begin
        // a refused size or alignment; CTRL gets 0, so that a refused write taking effect stops the engine
        do begin
          write = 1'(bench::bus_below(2));
          size = 3'(bench::bus_below(8));
          low = 2'(bench::bus_below(4));
        end while (bus::size_served(write, size, low));
        if (offset == REG_CTRL) begin
          wdata = 32'h0;
        end
      end
      high = 32'(bench::bus_random());
      address = {high[31:12], offset | 12'(low)};
      bus::transfer(write, address, size, wdata, value, response);
      transfers++;

      expected = bus::size_served(write, size, low) && bus::offset_mapped(offset)
                 && !(write && offset != REG_CB_ADDR) ? AHB_OKAY : AHB_ERROR;
      if (response != expected) begin
        bench::fail($sformatf("%s of %03h with hsize %0d during the workload: %s, expected %s", write ? "write" : "read",
                              address[11:0], size, bus::response_name(response), bus::response_name(expected)));
      end
      if (response != AHB_OKAY) begin
        refused++;
      end else if (!write) begin
        narrow += size != 3'd2;
        if (bus::offset_core(offset) && ahb_response_waits == 0) begin
          bench::fail($sformatf("read of core-domain %03h answered with no wait state", address[11:0]));
        end else if (!bus::offset_core(offset) && ahb_response_waits != 0) begin
          bench::fail($sformatf("read of %03h took %0d wait states", address[11:0], ahb_response_waits));
        end

        // counters only rise, and never pass what the bench has sent
        if (offset >= REG_HITS) begin
          index = int'(offset - REG_HITS) / 4;
          ceiling = offset == REG_BAGS ? 32'(bags_accepted) : 32'(indices_accepted);
          if (value < counts[index] || value > ceiling) begin
            bench::fail($sformatf("counter %03h reads %0d, after %0d and with %0d sent", offset, value,
                                  counts[index], ceiling));
          end
          counts[index] = value;
        end else if (value !== workload_word(offset, cb_addr)) begin
          bench::fail($sformatf("read of %03h with hsize %0d during the workload returned %08h", address[11:0], size, value));
        end
      end else begin
        cb_addr = wdata & 32'hFFF;
      end
      repeat (bench::bus_below(3)) @(posedge ahb_hclk);
    end
    bus::expect_value(REG_CB_ADDR, cb_addr);
    bus_random_own = 0;
    $display("bench: %0d register transfers beside the workload, %0d of them narrow reads and %0d refused",
             transfers, narrow, refused);
    if (transfers < 100 || narrow < 20 || refused < 20) begin
      bench::fail("too few register transfers beside the workload");
    end
    register_traffic_done = 1;
  endtask

  // model case written by the reference model's generator
  logic [31:0] case_words [CASE_WORDS];

  task automatic test_model_case();
    int position;
    int entries;
    int row_count;
    int bag_count_total;
    int length;
    int subspace;
    int code;
    logic [39:0] base;
    logic [31:0] row;
    logic [39:0] address;
    logic [255:0] beats [16];
    logic [255:0] model_beat;
    int lengths [$];
    logic [31:0] bag_rows [$];
    logic [15:0] bag_weights [$];
    watchdog_ns = 200000.0;
    latency_min = 64;
    latency_jitter = 64;
    arready_percent = 80;
    pool_ready_percent = 80;
    index_gap_percent = 20;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = 32'h0;
    end
    $readmemh("tests/cases/model_case.hex", case_words);
    if (case_words[0] !== 32'h4542_5043) begin
      bench::fail("tests/cases/model_case.hex is missing or not a model case");
      return;
    end
    entries = case_words[1];
    row_count = case_words[2];
    bag_count_total = case_words[3];
    base = {case_words[5][7:0], case_words[4]};
    for (int s = 0; s < 16; s++) begin
      code_first[s] = 0;
      code_count[s] = 0;
    end
    power_on_reset();
    bus::wait_core_ready();
    bus::wait_status_clear(1);

    // codebook entries
    position = 6;
    for (int e = 0; e < entries; e++) begin
      subspace = (case_words[position] >> 8) & 15;
      code = case_words[position] & 255;
      bus::write(REG_CB_ADDR, case_words[position] & 32'hFFF);
      bus::write_centroid(subspace, code, {case_words[position + 2], case_words[position + 1]});
      position += 3;
    end
    write_base(base);

    // rows and their read responses
    for (int r = 0; r < row_count; r++) begin
      row = case_words[position];
      address = bench::row_address(row);
      row_override[address] = {case_words[position + 5], case_words[position + 4],
                               case_words[position + 3], case_words[position + 2]};
      if (case_words[position + 1] != 0) begin
        row_error[address] = case_words[position + 1][1:0];
      end
      position += 6;
    end

    // bags
    for (int b = 0; b < bag_count_total; b++) begin
      length = case_words[position];
      lengths.push_back(length);
      position++;
      for (int i = 0; i < length; i++) begin
        bag_rows.push_back(case_words[position]);
        bag_weights.push_back(case_words[position + 1][15:0]);
        position += 2;
      end
    end

    // each bag is checked against the model, and the bench rule must agree with it
    start_engine();
    for (int b = 0; b < bag_count_total; b++) begin
      for (int i = 0; i < lengths[b]; i++) begin
        bench::bag_add(bag_rows.pop_front(), bag_weights.pop_front());
      end
      bench::bag_results(beats);
      for (int s = 0; s < 16; s++) begin
        for (int d = 0; d < 8; d++) begin
          model_beat[32 * d +: 32] = case_words[position + 8 * s + d];
        end
        if (model_beat !== beats[s]) begin
          bench::fail($sformatf("model and bench rule differ on bag %0d subspace %0d", b, s));
        end
      end
      position += 128;
      bench::bag_end();
    end
    wait_drained(40000);
    if (bags_returned != bag_count_total) begin
      bench::fail($sformatf("%0d bags of the model case returned, expected %0d", bags_returned, bag_count_total));
    end
  endtask

  // stop and restart

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // thirty bags that wait for their banks, with CTRL.run cleared 20 cycles after the first index;
  // the word on idx_data when idx_ready falls was not taken, and stays offered until the restart
  task automatic stop_with_bags_waiting(input logic [31:0] rows [$], input int length);
    longint indices_before;
    longint bags_before;
    longint returned_before;
    longint taken;
    longint bags_taken;
    longint stop_cycle;
    logic [31:0] status;
    bit open;
    bit idle_seen;

    indices_before = indices_accepted;
    bags_before = bags_accepted;
    returned_before = bags_returned;
    for (int b = 0; b < 30; b++) begin
      for (int k = 0; k < length; k++) begin
        bench::bag_add(rows[(b * length + k) % rows.size()], bench::random_weight());
      end
      bench::bag_end();
    end
    for (int cycles = 0; indices_accepted == indices_before && cycles < 2000; cycles++) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    stop_engine();
    taken = indices_accepted - indices_before;
    bags_taken = bags_accepted - bags_before;
    open = taken % length != 0;

    // every bag whose last index was taken comes back, and with no bag open the engine goes idle
    stop_cycle = core_cycle;
    idle_seen = 0;
    status = 32'h0;
    while (core_cycle - stop_cycle < 5000) begin
      bus::read(REG_STATUS, status);
      if (status[0] === 1'b1) idle_seen = 1;
      if (bags_returned - returned_before == bags_taken && (idle_seen || open)) break;
    end
    $display("bench: stop with %0d-index bags: %0d indices and %0d bags taken, %0d returned, STATUS %08h %0d cycles after the stop",
             length, taken, bags_taken, bags_returned - returned_before, status, core_cycle - stop_cycle);
    if (bags_returned - returned_before != bags_taken) begin
      bench::fail($sformatf("%0d of the %0d bags taken before CTRL.run was cleared were returned",
                     bags_returned - returned_before, bags_taken));
    end
    if (open) begin
      bus::read(REG_STATUS, status);
      if (status[0] !== 1'b0) begin
        bench::fail($sformatf("STATUS reads %08h with a bag open", status));
      end
    end else if (!idle_seen) begin
      bench::fail($sformatf("STATUS reads %08h, not idle, %0d cycles after CTRL.run was cleared",
                     status, core_cycle - stop_cycle));
    end
    if (indices_accepted - indices_before != taken) begin
      bench::fail($sformatf("%0d indices taken with CTRL.run clear", indices_accepted - indices_before - taken));
    end
    bus::check_counters(indices_accepted, reads_issued, bags_accepted);

    // the rest after a restart
    start_engine();
    wait_drained(8000);
    if (bags_returned - returned_before != 30) begin
      bench::fail($sformatf("%0d of 30 bags returned after the restart", bags_returned - returned_before));
    end
  endtask

  task automatic test_stop();
    logic [31:0] rows [$];
    watchdog_ns = 100000.0;
    latency_min = 64;
    latency_jitter = 16;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    for (int i = 0; i < 4; i++) begin
      rows.push_back(bench::line_row(HOT_TAG, i));
    end
    warm_rows(rows);

    stop_with_bags_waiting(rows, 1);
    stop_with_bags_waiting(rows, 3);
  endtask

  // runs of misses

  // each 3,840-index bag repeats N misses to new rows on lines 512 to 1,023 and 9N hits on the
  // 512 warm rows, so the warm rows are never evicted and exactly 90% of the indices hit
  task automatic miss_run(input int run_length);
    logic [31:0] warm [$];
    int misses;
    longint reads_before;
    longint latency_before;
    longint returned_before;
    longint reads;
    real rate;
    watchdog_ns = 100000.0;
    latency_min = 64;
    latency_jitter = 0;
    return_in_order = 1;
    set_codes_uniform(16);
    power_on_reset();
    software_start(DEFAULT_BASE, 1);
    for (int i = 0; i < 512; i++) begin
      warm.push_back(bench::line_row(HOT_TAG, i));
    end
    warm_rows(warm);

    reads_before = reads_issued;
    latency_before = latency_total;
    returned_before = reads_returned;
    window_indices = 0;
    window_armed = 1;
    misses = 0;
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 3840; i++) begin
        if (i % (10 * run_length) < run_length) begin
          bench::bag_add(bench::fresh_row(512 + bench::random_below(512)), bench::random_weight());
          misses++;
        end else begin
          bench::bag_add(bench::line_row(HOT_TAG, bench::random_below(512)), bench::random_weight());
        end
      end
      bench::bag_end();
    end
    wait_drained(40000);
    window_armed = 0;

    reads = reads_issued - reads_before;
    rate = real'(window_indices) / real'(window_last_cycle - window_first_cycle + 1);
    $display("FIGURE miss_runs_%0d_indices_per_clock %0.4f", run_length, rate);
    $display("FIGURE miss_runs_%0d_hit_percent %0.2f", run_length, 100.0 * real'(window_indices - reads) / real'(window_indices));
    $display("FIGURE miss_runs_%0d_memory_latency_cycles %0.2f", run_length,
             real'(latency_total - latency_before) / real'(reads_returned - returned_before));
    if (window_indices != 11520 || reads != misses) begin
      bench::fail($sformatf("miss runs counted %0d indices and %0d reads, expected 11520 and %0d",
                     window_indices, reads, misses));
    end
    if (rate < 0.95) begin
      bench::fail($sformatf("runs of %0d misses: %0.4f index a clock, below 0.95", run_length, rate));
    end
  endtask

  // +miss_run=N runs one length; without it the three lengths run in turn, each from the
  // testbench's initial settings and its own power-on reset, so each draws as it would alone
  task automatic test_miss_runs();
    int lengths [$];
    int run_length;
    if ($value$plusargs("miss_run=%d", run_length)) begin
      if (run_length < 1) begin
        bench::fail("+miss_run=N needs N at least 1");
        return;
      end
      lengths.push_back(run_length);
    end else begin
      lengths = '{32, 64, 128};
    end
    foreach (lengths[i]) begin
      if (i != 0) begin
        end_of_test_checks();
        bench_defaults();
      end
      miss_run(lengths[i]);
    end
  endtask

  // end of each test
  task automatic end_of_test_checks();
    if (expected_beats.size() != 0) begin
      bench::fail($sformatf("%0d beats never pooled", expected_beats.size()));
    end
    if (resets_at_start >= 0 && core_reset_count == resets_at_start) begin
      bus::check_counters(indices_accepted, reads_issued, bags_accepted);
    end
    $display("bench: %0d indices taken, %0d bags pooled, %0d reads, %0d at most outstanding, %0.1f ns",
             indices_accepted, bags_returned, reads_issued, max_outstanding, $realtime);
  endtask

  // settings, tables and random state as at time 0
  longint unsigned start_random_state;

  task automatic bench_defaults();
    test_start_ns = $realtime;
    random_state = start_random_state;
    bus_random_state = 64'h9E3779B97F4A7C15;
    bus_random_own = 0;
    index_gap_percent = 0;
    latency_min = 64;
    latency_jitter = 16;
    arready_percent = 100;
    return_in_order = 0;
    rlast_random = 0;
    only_return_id = -1;
    error_return_id = -1;
    last_arid = 0;
    arid_log.delete();
    pool_ready_percent = 100;
    pool_stall = 0;
    taken_log_on = 0;
    taken_log.delete();
    window_armed = 0;
    window_indices = 0;
    traffic_on = 0;
    register_traffic_on = 0;
    register_traffic_done = 0;
    traffic_hot_rows = 128;
    table_base = 40'h0;
    dut_base_hi = 0;
    fresh_tag = 'h100;
    row_override.delete();
    row_error.delete();
    requested.delete();
    reads_at.delete();
    for (int s = 0; s < 16; s++) begin
      code_first[s] = 0;
      code_count[s] = 0;
      for (int c = 0; c < 256; c++) begin
        centroid[s][c] = 64'h0;
        centroid_loaded[s][c] = 1'b0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      id_seen[i] = 0;
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "rate_1024": test_rate_1024();
      "forward": test_forward();
      "order": test_order();
      "axi_error": test_axi_error();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "both_resets": test_both_resets();
      "reset_phase": test_reset_phase();
      "pressure": test_pressure();
      "registers": test_registers();
      "narrow_reads": test_narrow_reads();
      "model_case": test_model_case();
      "stop": test_stop();
      "miss_runs": test_miss_runs();
      default: bench::fail($sformatf("no run named %s", name));
    endcase
  endtask

  // run selection: +test=A,B runs test A, then test B, each from its own power-on reset
  string test_name = "workload";
  string tests [$];
  int seed = 0;

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = bench::mix(longint'(seed) + 1);
    end
    start_random_state = random_state;
    $display("bench: run %s", test_name);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (tests[t]) begin
      if (tests.size() > 1) begin
        $display("bench: test %s", tests[t]);
      end
      bench_defaults();
      run_test(tests[t]);
      end_of_test_checks();
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
