`timescale 1ns/1ps

module ebp_gate_tb;

  import ebp_check_pkg::*;

  localparam int BAG_ROWS = 8;
  localparam int SLICE_GATES = 20;
  localparam int FRONTEND_GATE = 4 * SLICE_GATES;
  localparam int GATES = FRONTEND_GATE + 10;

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
  logic         scan_en = 1'b0;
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
    .scan_en      (scan_en),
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

  // every gated macro clock with the select, reset and scan enable of its wrapper
  logic [GATES-1:0] gate_select;
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_srst_n;
  logic [GATES-1:0] gate_scan_en;
  logic [GATES-1:0] gate_request;
  string            gate_name [GATES];

  `define EBP_PROBE(gate, wrapper, select_pin, clock_pin, request) \
    assign gate_select[gate] = wrapper.select_pin; \
    assign gate_request[gate] = request; \
    assign gate_clock[gate] = wrapper.u_macro.clock_pin; \
    assign gate_srst_n[gate] = wrapper.srst_n; \
    assign gate_scan_en[gate] = wrapper.scan_en;

  `define EBP_PROBE_SUBSPACE(slice, subspace) \
    `EBP_PROBE(SLICE_GATES * slice + 5 * s, subspace.u_bank0, read, rclk, \
               subspace.bank0_drain | (subspace.upd_valid & ~subspace.upd_bank)) \
    `EBP_PROBE(SLICE_GATES * slice + 5 * s + 1, subspace.u_bank0, write, wclk, subspace.u_bank0.write) \
    `EBP_PROBE(SLICE_GATES * slice + 5 * s + 2, subspace.u_bank1, read, rclk, \
               subspace.bank1_drain | (subspace.upd_valid & subspace.upd_bank)) \
    `EBP_PROBE(SLICE_GATES * slice + 5 * s + 3, subspace.u_bank1, write, wclk, subspace.u_bank1.write) \
    `EBP_PROBE(SLICE_GATES * slice + 5 * s + 4, subspace.u_codebook, enable, clk, subspace.u_codebook.enable)

  for (genvar s = 0; s < 4; s++) begin : g_slice_probe
    `EBP_PROBE_SUBSPACE(0, dut.u_slice_0.g_subspace[s].u_subspace)
    `EBP_PROBE_SUBSPACE(1, dut.u_slice_1.g_subspace[s].u_subspace)
    `EBP_PROBE_SUBSPACE(2, dut.u_slice_2.g_subspace[s].u_subspace)
    `EBP_PROBE_SUBSPACE(3, dut.u_slice_3.g_subspace[s].u_subspace)
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_frontend_probe
    `EBP_PROBE(FRONTEND_GATE + bank, dut.u_frontend.u_lookup.g_bank[bank].u_tag, enable, clk,
               dut.u_frontend.u_lookup.g_bank[bank].u_tag.enable)
    `EBP_PROBE(FRONTEND_GATE + 4 + bank, dut.u_frontend.u_lookup.g_bank[bank].u_data, enable, clk,
               dut.u_frontend.u_lookup.g_bank[bank].u_data.enable)
  end

  `EBP_PROBE(FRONTEND_GATE + 8, dut.u_frontend.u_table.u_table, read, rclk, dut.u_frontend.u_table.u_table.read)
  `EBP_PROBE(FRONTEND_GATE + 9, dut.u_frontend.u_table.u_table, write, wclk, dut.u_frontend.u_table.u_table.write)

  `undef EBP_PROBE_SUBSPACE
  `undef EBP_PROBE

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int subspace = 0; subspace < 4; subspace++) begin
        string path;
        path = $sformatf("u_slice_%0d.g_subspace[%0d].u_subspace", slice, subspace);
        gate_name[SLICE_GATES * slice + 5 * subspace] = {path, ".u_bank0 rclk"};
        gate_name[SLICE_GATES * slice + 5 * subspace + 1] = {path, ".u_bank0 wclk"};
        gate_name[SLICE_GATES * slice + 5 * subspace + 2] = {path, ".u_bank1 rclk"};
        gate_name[SLICE_GATES * slice + 5 * subspace + 3] = {path, ".u_bank1 wclk"};
        gate_name[SLICE_GATES * slice + 5 * subspace + 4] = {path, ".u_codebook clk"};
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      gate_name[FRONTEND_GATE + bank] = $sformatf("u_frontend.u_lookup.g_bank[%0d].u_tag clk", bank);
      gate_name[FRONTEND_GATE + 4 + bank] = $sformatf("u_frontend.u_lookup.g_bank[%0d].u_data clk", bank);
    end
    gate_name[FRONTEND_GATE + 8] = "u_frontend.u_table.u_table rclk";
    gate_name[FRONTEND_GATE + 9] = "u_frontend.u_table.u_table wclk";
  end

  // macro clock edges since the last falling edge of core_clk
  int edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_edge
    always @(posedge gate_clock[gate]) begin
      edges[gate]++;
    end
  end

  // the gate latches its enable while core_clk is low, so select, reset and scan enable
  // are taken at the rising edge before the registers update, and the edges of that
  // cycle are judged at the falling edge
  logic [GATES-1:0] sampled_select;
  logic [GATES-1:0] sampled_srst_n;
  logic [GATES-1:0] sampled_scan_en;
  logic [GATES-1:0] sampled_request;

  always @(posedge core_clk) begin
    sampled_select = gate_select;
    sampled_request = gate_request;
    sampled_srst_n = gate_srst_n;
    sampled_scan_en = gate_scan_en;
  end

  int selected_cycles [GATES];
  int counted_edges [GATES];
  int extra_edges [GATES];
  int missed_edges [GATES];
  int unknown_selects [GATES];
  int unrequested_selects [GATES];

  always @(negedge core_clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (sampled_srst_n[gate] === 1'b1 && sampled_scan_en[gate] === 1'b0) begin
        counted_edges[gate] += edges[gate];
        if (sampled_select[gate] === 1'b1) begin
          selected_cycles[gate]++;
          if (sampled_request[gate] !== 1'b1) begin
            if (unrequested_selects[gate] == 0) begin
              fail($sformatf("%s: selected with no drain of it and no update to it at %0.3f ns", gate_name[gate], $realtime));
            end
            unrequested_selects[gate]++;
          end
          if (edges[gate] == 0) begin
            if (missed_edges[gate] == 0) begin
              fail($sformatf("%s: no edge in a selected cycle at %0.3f ns", gate_name[gate], $realtime));
            end
            missed_edges[gate]++;
          end else if (edges[gate] > 1) begin
            extra_edges[gate] += edges[gate] - 1;
          end
        end else if (sampled_select[gate] === 1'b0) begin
          if (edges[gate] != 0 && extra_edges[gate] == 0) begin
            fail($sformatf("%s: edge while not selected at %0.3f ns", gate_name[gate], $realtime));
          end
          extra_edges[gate] += edges[gate];
        end else begin
          if (unknown_selects[gate] == 0) begin
            fail($sformatf("%s: select unknown at %0.3f ns", gate_name[gate], $realtime));
          end
          unknown_selects[gate]++;
        end
      end
      edges[gate] = 0;
    end
  end

  // per-gate counts, the figures and the verdict
  task automatic report();
    int failing;
    int total_selected;
    int total_edges;
    int total_extra;
    int total_missed;
    int total_unrequested;

    failing = 0;
    total_unrequested = 0;
    total_selected = 0;
    total_edges = 0;
    total_extra = 0;
    total_missed = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s: %0d selected cycles, %0d edges, %0d extra, %0d missed, %0d unknown selects, %0d unrequested selects",
               gate_name[gate], selected_cycles[gate], counted_edges[gate], extra_edges[gate], missed_edges[gate],
               unknown_selects[gate], unrequested_selects[gate]);
      if (selected_cycles[gate] == 0) begin
        fail($sformatf("%s: never selected", gate_name[gate]));
      end
      if (selected_cycles[gate] == 0 || extra_edges[gate] != 0 || missed_edges[gate] != 0 || unknown_selects[gate] != 0
          || unrequested_selects[gate] != 0) begin
        failing++;
      end
      total_selected += selected_cycles[gate];
      total_edges += counted_edges[gate];
      total_extra += extra_edges[gate];
      total_missed += missed_edges[gate];
      total_unrequested += unrequested_selects[gate];
    end
    if (beats != 2 * 16 || wrong_beats != 0) begin
      fail($sformatf("%0d pooled beats, %0d of them wrong, expected %0d", beats, wrong_beats, 2 * 16));
    end

    $display("FIGURE gated_clocks %0d", GATES);
    $display("FIGURE selected_cycles %0d", total_selected);
    $display("FIGURE macro_clock_edges %0d", total_edges);
    $display("FIGURE extra_edges %0d", total_extra);
    $display("FIGURE missed_edges %0d", total_missed);
    $display("FIGURE unrequested_selects %0d", total_unrequested);
    $display("FIGURE failing_clock_gates %0d", failing);
    if (failures != 0) begin
      $display("CLOCK_GATES FAIL");
    end else begin
      $display("CLOCK_GATES PASS");
    end
  endtask

  // a hung run still reports its counts, and fails
  initial begin
    #100us;
    fail("watchdog: the bench is still running after 100 us");
    report();
    $finish;
  end

  initial begin
    // minimum resets
    repeat (2) @(posedge ahb_hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    repeat (16) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;

    // codebook writes, then a cold bag in bank 0 and a warm one in bank 1
    configure(BAG_ROWS);
    send_bag(BAG_ROWS, 0, 0);
    wait_for_results();
    send_bag(BAG_ROWS, 2, 0);
    wait_for_results();

    // idle, where every gate must stay shut
    reg_write(REG_CTRL, 32'h0);
    repeat (200) @(posedge core_clk);

    report();
    $finish;
  end

endmodule
