`timescale 1ns/1ps

module ebp_merge_age_tb;

  import ebp_check_pkg::*;

  // bound on a close: 64 cycles of waiting, the AXI and idx_ready pin registers and the three
  // front-end stages from the index register to the update register, and a margin
  localparam int AGE_LIMIT = 64;
  localparam int PIPELINE_CYCLES = 5;
  localparam int MARGIN_CYCLES = 4;
  localparam int LIMIT_CYCLES = AGE_LIMIT + PIPELINE_CYCLES + MARGIN_CYCLES;

  // cycles from the R beat of a waiting return to the cycle in which idx_ready is low; this is
  // measured on the design, not given by the specification, so a change of the merge pipeline
  // must renew it
  localparam int CLOSE_CYCLES = 70;

  localparam int WARM_ROWS = 8;
  localparam int MISS_SPACING = 150;
  localparam int BAG_LENGTH = 300;
  localparam logic [11:0] REG_MISSES = 12'h028;

  localparam int UNMEASURED = 0;
  localparam int WITHIN_BAG = 1;
  localparam int LAST_OF_BAG = 2;
  localparam int ERROR_BEFORE_END = 3;
  localparam string CASE_NAMES [4] = '{"unmeasured", "within a bag", "last of its bag", "error before the end"};

  // clocks
  real period_ns = CORE_PERIOD_NS;
  real core_high_ns = 0.468;
  real core_low_ns = 0.469;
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
  logic         memory_arvalid;
  logic         memory_arready;
  logic [1:0]   memory_rresp;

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
    .arvalid(memory_arvalid),
    .arready(memory_arready),
    .araddr (axi_araddr),
    .arid   (axi_arid),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rdata  (axi_rdata),
    .rid    (axi_rid),
    .rresp  (memory_rresp),
    .rlast  (axi_rlast)
  );

  `include "ebp_check_ahb.svh"
  `include "ebp_check_stream.svh"

  // extra memory latency, by holding the read address back
  int ar_delay = 0;
  int ar_waited = 0;
  bit ar_open = 1'b1;

  assign memory_arvalid = axi_arvalid & ar_open;
  assign axi_arready = memory_arready & ar_open;

  always @(posedge core_clk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      ar_waited = 0;
    end else if (axi_arvalid === 1'b1) begin
      ar_waited++;
    end
    #(DRIVE_NS);
    ar_open = ar_waited >= ar_delay;
  end

  // rows whose reads are answered with an error
  int row_of_id [64];
  logic [ROWS-1:0] error_row = '0;

  assign axi_rresp = error_row[row_of_id[axi_rid]] ? 2'b10 : memory_rresp;

  always @(posedge core_clk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      row_of_id[axi_arid] = int'((axi_araddr - TABLE_BASE) >> 4);
    end
  end

  // index stream, held valid while words are queued
  logic [63:0] stream_words [$];
  int hit_row = 0;

  task automatic queue_index(input int row, input bit last, input bit error);
    logic signed [15:0] weight;
    weight = 16'(7 * row - 3 * (stream_words.size() % 11) + 5);
    stream_words.push_back(index_word(row, weight, last));
    if (!error) begin
      add_to_bag(row, weight, last);
    end
  endtask

  task automatic queue_hits(input int count, input bit last);
    for (int i = 0; i < count; i++) begin
      queue_index(hit_row, last && i == count - 1, 1'b0);
      hit_row = (hit_row + 1) % WARM_ROWS;
    end
  endtask

  // port events: a measured return, then the cycle in which idx_ready is low
  int edge_number = 0;
  int row_case [ROWS];
  int open_row = -1;
  int open_edge = 0;
  bit measuring = 0;
  bit was_low = 0;
  int close_cycles [$];
  int end_cycles [$];

  always @(posedge core_clk) begin
    int row;
    int cycles;
    edge_number++;

    if (idx_valid === 1'b1 && idx_ready !== 1'b1) begin
      if (was_low && measuring) begin
        fail($sformatf("idx_ready low for more than one cycle at edge %0d", edge_number));
      end
      if (open_row >= 0) begin
        cycles = edge_number - open_edge;
        $display("bench: row %0d (%s), idx_ready low %0d cycles after its return", open_row,
                 CASE_NAMES[row_case[open_row]], cycles);
        if (row_case[open_row] == ERROR_BEFORE_END) begin
          end_cycles.push_back(cycles);
        end else begin
          close_cycles.push_back(cycles);
        end
        open_row = -1;
      end else if (measuring) begin
        fail($sformatf("idx_ready low at edge %0d with no return or end waiting", edge_number));
      end
      was_low = 1;
    end else begin
      was_low = 0;
    end

    if (open_row >= 0 && edge_number - open_edge > LIMIT_CYCLES) begin
      fail($sformatf("row %0d (%s): idx_ready not low within %0d cycles of its return", open_row,
                     CASE_NAMES[row_case[open_row]], LIMIT_CYCLES));
      open_row = -1;
    end

    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      row = row_of_id[axi_rid];
      if (row_case[row] != UNMEASURED) begin
        if (open_row >= 0) begin
          fail($sformatf("return of row %0d while row %0d still waits", row, open_row));
        end
        open_row = row;
        open_edge = edge_number;
      end
    end

    if (idx_valid === 1'b1 && idx_ready === 1'b1) begin
      if (row_case[int'(idx_data[3:0])] != UNMEASURED) begin
        measuring = 1;
      end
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

  // watchdog
  initial begin
    #100us;
    fail("watchdog: the run is still going after 100 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int cold_row;
    logic [31:0] misses;
    logic [31:0] status;

    void'($value$plusargs("ar_delay=%d", ar_delay));
    $display("bench: reads held %0d cycles before the memory takes them", ar_delay);

    // minimum resets
    repeat (2) @(posedge ahb_hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    repeat (16) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;

    configure(ROWS);

    // warm rows
    for (int row = 0; row < WARM_ROWS; row++) begin
      queue_index(row, row == WARM_ROWS - 1, 1'b0);
    end
    wait_for_results();
    repeat (40) @(posedge core_clk);

    // a close shows at idx_ready only while the input buffer is full, so two short bags make the
    // long one wait for a bank; with idx_valid held high the buffer then stays full
    queue_hits(WARM_ROWS, 1'b1);
    queue_hits(WARM_ROWS, 1'b1);

    // returns within a long bag
    cold_row = WARM_ROWS;
    for (int miss = 0; miss < 3; miss++) begin
      queue_hits(MISS_SPACING, 1'b0);
      row_case[cold_row] = WITHIN_BAG;
      queue_index(cold_row, 1'b0, 1'b0);
      cold_row++;
    end
    queue_hits(MISS_SPACING, 1'b1);

    // returns of the last index of a bag
    for (int bag = 0; bag < 3; bag++) begin
      queue_hits(BAG_LENGTH - 1, 1'b0);
      row_case[cold_row] = LAST_OF_BAG;
      queue_index(cold_row, 1'b1, 1'b0);
      cold_row++;
    end

    // an error return updates no bin, so the end of its bag waits for a slot of its own
    for (int bag = 0; bag < 2; bag++) begin
      queue_hits(BAG_LENGTH - 10, 1'b0);
      row_case[cold_row] = ERROR_BEFORE_END;
      error_row[cold_row] = 1'b1;
      queue_index(cold_row, 1'b0, 1'b1);
      cold_row++;
      queue_hits(9, 1'b1);
    end

    queue_hits(BAG_LENGTH, 1'b1);
    wait (stream_words.size() == 0);
    wait_for_results();

    // each warm and cold row missed once, and the rest of the stream hit
    reg_read(REG_MISSES, misses);
    if (misses != 32'(cold_row)) begin
      fail($sformatf("%0d misses, expected %0d", misses, cold_row));
    end
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail("STATUS.axi_error is clear after the error returns");
    end
    if (beats != 16 * bag_number || wrong_beats != 0) begin
      fail($sformatf("%0d pooled beats of %0d bags, %0d wrong", beats, bag_number, wrong_beats));
    end

    // returns
    if (close_cycles.size() != 6) begin
      fail($sformatf("%0d of 6 waiting returns were seen to close the input", close_cycles.size()));
    end else begin
      $display("FIGURE merge_age_close_cycles %0d", close_cycles[0]);
      foreach (close_cycles[i]) begin
        if (close_cycles[i] != close_cycles[0]) begin
          fail($sformatf("return %0d closes the input after %0d cycles, the first after %0d", i, close_cycles[i],
                         close_cycles[0]));
        end
      end
      if (close_cycles[0] != CLOSE_CYCLES) begin
        fail($sformatf("a waiting return closes the input after %0d cycles, expected %0d", close_cycles[0], CLOSE_CYCLES));
      end
    end

    // ends
    if (end_cycles.size() != 2) begin
      fail($sformatf("%0d of 2 waiting ends were seen to close the input", end_cycles.size()));
    end else begin
      $display("FIGURE merge_age_end_cycles %0d", end_cycles[0]);
      if (end_cycles[1] != end_cycles[0]) begin
        fail($sformatf("the two ends close the input after %0d and %0d cycles", end_cycles[0], end_cycles[1]));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
