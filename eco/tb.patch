diff -ruN a/tb/ebp_tb.sv b/tb/ebp_tb.sv
--- a/tb/ebp_tb.sv
+++ b/tb/ebp_tb.sv
@@ -467,6 +467,8 @@
 
   // keeps indices queued while traffic_on is set
   bit traffic_on = 0;
+  bit register_traffic_on = 0;
+  bit register_traffic_done = 0;
   int traffic_hot_rows = 128;
 
   initial begin
@@ -513,6 +515,10 @@
     bags_before = bags_accepted;
     window_indices = 0;
     window_armed = 1;
+    register_traffic_on = 1;
+    fork
+      register_traffic();
+    join_none
     foreach (sizes[b]) begin
       // a fixed count of cold rows a bag keeps the hit rate the same in every simulator
       cold = sizes[b] * 21 / 200;
@@ -528,6 +534,8 @@
     end
     wait_drained(40000);
     window_armed = 0;
+    register_traffic_on = 0;
+    wait (register_traffic_done);
 
     reads = reads_issued - reads_before;
     rate = real'(window_indices) / real'(window_last_cycle - window_first_cycle + 1);
@@ -1707,6 +1715,7 @@
     logic [7:0] codes [16];
     logic [39:0] other_base;
     int response;
+    int expected;
     bit saw_invalidating;
     watchdog_ns = 150000.0;
     latency_min = 40;
@@ -1754,24 +1763,26 @@
     bus::expect_value(REG_STATUS, 32'h1);
     bus::expect_value(REG_BASE_LO, 32'h0);
 
-    // size, alignment and unmapped offsets
+    // every size at every alignment, then unmapped offsets
     for (int size = 0; size < 8; size++) begin
-      if (size != 2) begin
-        bus::transfer(1'b0, 32'h0, 3'(size), 32'h0, value, response);
-        if (response != AHB_ERROR) bench::fail($sformatf("read of ID with hsize %0d: %s", size, bus::response_name(response)));
-        bus::transfer(1'b1, {20'h0, REG_CB_ADDR}, 3'(size), 32'h55, value, response);
-        if (response != AHB_ERROR) bench::fail($sformatf("write with hsize %0d: %s", size, bus::response_name(response)));
+      for (int low = 0; low < 4; low++) begin
+        bus::transfer(1'b0, 32'(low), 3'(size), 32'h0, value, response);
+        expected = bus::size_served(1'b0, 3'(size), 2'(low)) ? AHB_OKAY : AHB_ERROR;
+        if (response != expected || (response == AHB_OKAY && value !== ID_VALUE)) begin
+          bench::fail($sformatf("read of ID at %0d with hsize %0d: %s with %08h, expected %s", low, size,
+                                bus::response_name(response), value, bus::response_name(expected)));
+        end
+        // each write carries its own value, so that the one served is told from the refused
+        bus::transfer(1'b1, 32'(REG_CB_ADDR + low), 3'(size), 32'(8 * size + low + 1), value, response);
+        expected = bus::size_served(1'b1, 3'(size), 2'(low)) ? AHB_OKAY : AHB_ERROR;
+        if (response != expected) begin
+          bench::fail($sformatf("write of CB_ADDR at %0d with hsize %0d: %s, expected %s", low, size,
+                                bus::response_name(response), bus::response_name(expected)));
+        end
       end
     end
-    for (int low = 1; low < 4; low++) begin
-      bus::transfer(1'b0, 32'(low), 3'd2, 32'h0, value, response);
-      if (response != AHB_ERROR) bench::fail($sformatf("read at offset %0d: %s", low, bus::response_name(response)));
-      bus::transfer(1'b1, 32'(REG_CB_ADDR + low), 3'd2, 32'h66, value, response);
-      if (response != AHB_ERROR) bench::fail($sformatf("write at offset %03h: %s", REG_CB_ADDR + low, bus::response_name(response)));
-    end
-    bus::transfer(1'b0, 32'h0, 3'd1, 32'h0, value, response);
-    if (response != AHB_ERROR) bench::fail("aligned halfword read answered OKAY");
-    bus::expect_value(REG_CB_ADDR, 32'h0);
+    bus::expect_value(REG_CB_ADDR, 32'd17);
+    bus::write(REG_CB_ADDR, 32'h0);
     changed = '{32'h030, 32'h034, 32'h040, 32'h100, 32'h800, 32'hFFC};
     foreach (changed[i]) begin
       bus::transfer(1'b0, changed[i], 3'd2, 32'h0, value, response);
@@ -1981,6 +1992,428 @@
     bench::add_bag('{codes_row(bench::line_row(21, 'h12), codes)});
     wait_drained(2000);
     bus::check_counters(indices_accepted, reads_issued, bags_accepted);
+
+    // the narrow reads of release 1.2 run here, because the bench list holds at most twelve runs
+    narrow_read_checks();
+  endtask
+
+  // narrow reads
+
+  logic [11:0] register_offsets [12] = '{REG_ID, REG_SYS, REG_CTRL, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_CB_ADDR,
+                                         REG_CB_DATA_LO, REG_CB_DATA_HI, REG_HITS, REG_MISSES, REG_BAGS};
+  logic [31:0] register_words [12];
+
+  // byte lanes 0 to 3 as hsize 0, then halfwords at 0 and 2 as hsize 1
+  function automatic logic [2:0] lane_size(input int lane);
+    return lane < 4 ? 3'd0 : 3'd1;
+  endfunction
+
+  function automatic logic [1:0] lane_low(input int lane);
+    return lane < 4 ? 2'(lane) : 2'(2 * (lane - 4));
+  endfunction
+
+  // the slave decodes haddr[11:0] only, so the bits above are drawn at random
+  function automatic logic [31:0] lane_address(input logic [11:0] offset, input int lane);
+    logic [31:0] high;
+    high = 32'(bench::bus_random());
+    return {high[31:12], offset | 12'(lane_low(lane))};
+  endfunction
+
+  // a read from a set phase of ahb_hclk against core_clk, with the crossing at rest
+  task automatic phased_read(input logic [31:0] address, input logic [2:0] size, input real phase_ns,
+                             output logic [31:0] value, output int response, output int waits);
+    repeat (6) @(posedge ahb_hclk);
+    #(AHB_DRIVE_NS);
+    ahb_phase_ns = phase_ns;
+    bus::transfer(1'b0, address, size, 32'h0, value, response);
+    waits = ahb_response_waits;
+  endtask
+
+  // every byte and halfword of a register against a word read from the same phase
+  task automatic narrow_compare(input int index, inout int step);
+    logic [11:0] offset;
+    logic [31:0] address;
+    logic [31:0] word;
+    logic [31:0] value;
+    int word_response;
+    int word_waits;
+    int response;
+    int waits;
+    offset = register_offsets[index];
+    for (int lane = 0; lane < 6; lane++) begin
+      address = lane_address(offset, lane);
+      phased_read({address[31:2], 2'b00}, 3'd2, phase_step_ns(step % 8), word, word_response, word_waits);
+      phased_read(address, lane_size(lane), phase_step_ns(step % 8), value, response, waits);
+      step++;
+      if (word_response != AHB_OKAY || word !== register_words[index]) begin
+        bench::fail($sformatf("word read of %03h: %s with %08h, expected %08h", offset,
+                              bus::response_name(word_response), word, register_words[index]));
+      end
+      if (response != AHB_OKAY || value !== word) begin
+        bench::fail($sformatf("read of %03h with hsize %0d: %s with %08h, the word read %08h", address[11:0],
+                              lane_size(lane), bus::response_name(response), value, word));
+      end
+      if (waits != word_waits) begin
+        bench::fail($sformatf("read of %03h with hsize %0d took %0d wait states, the word read %0d", address[11:0],
+                              lane_size(lane), waits, word_waits));
+      end
+      if (!bus::offset_core(offset) && (waits != 0 || word_waits != 0)) begin
+        bench::fail($sformatf("read of %03h with hsize %0d took %0d wait states, the word read %0d, expected none",
+                              address[11:0], lane_size(lane), waits, word_waits));
+      end
+    end
+  endtask
+
+  // one narrow read of each register, lanes taken in turn
+  task automatic narrow_sweep(inout int lane);
+    logic [31:0] address;
+    logic [31:0] value;
+    int response;
+    foreach (register_offsets[i]) begin
+      address = lane_address(register_offsets[i], lane % 6);
+      bus::transfer(1'b0, address, lane_size(lane % 6), 32'h0, value, response);
+      if (response != AHB_OKAY || value !== register_words[i]) begin
+        bench::fail($sformatf("read of %03h with hsize %0d: %s with %08h, expected %08h", address[11:0],
+                              lane_size(lane % 6), bus::response_name(response), value, register_words[i]));
+      end
+      lane++;
+    end
+    lane++;
+  endtask
+
+  // every size and alignment that release 1.2 refuses gets a two-cycle ERROR, leaves
+  // ahb_hrdata as it was and leaves the register unchanged
+  task automatic refused_transfers(input logic [11:0] offset, input logic [31:0] wdata);
+    logic [31:0] kept;
+    logic [31:0] value;
+    logic [31:0] high;
+    int response;
+    bus::read(offset, kept);
+    for (int write = 0; write < 2; write++) begin
+      for (int size = 0; size < 8; size++) begin
+        for (int low = 0; low < 4; low++) begin
+          if (!bus::size_served(1'(write), 3'(size), 2'(low))) begin
+            high = 32'(bench::bus_random());
+            bus::transfer(1'(write), {high[31:12], offset | 12'(low)}, 3'(size), wdata, value, response);
+            if (response != AHB_ERROR) begin
+              bench::fail($sformatf("%s of %03h with hsize %0d: %s, expected ERROR", write ? "write" : "read",
+                                    offset | 12'(low), size, bus::response_name(response)));
+            end else if (value !== kept) begin
+              bench::fail($sformatf("ERROR response to hsize %0d at %03h with ahb_hrdata %08h, expected %08h kept",
+                                    size, offset | 12'(low), value, kept));
+            end
+          end
+        end
+      end
+    end
+    bus::expect_value(offset, kept);
+  endtask
+
+  // a core reset held while narrow reads go on, then a narrow read in the first cycle after it
+  task automatic narrow_core_reset(input int round);
+    logic [31:0] address;
+    logic [31:0] value;
+    logic [31:0] sys;
+    int response;
+    int first_response;
+    int lane;
+    bit seen_zero;
+    @(posedge core_clk);
+    #(0.02 + real'(bench::random_below(int'(period_ns * 1000.0) - 40)) / 1000.0);
+    core_fall_ns = $realtime;
+    core_rst_n = 1'b0;
+
+    // SYS read as bytes and halfwords until core_ready falls
+    seen_zero = 0;
+    for (int polls = 0; polls < 40 && !seen_zero; polls++) begin
+      address = lane_address(REG_SYS, polls % 6);
+      bus::transfer(1'b0, address, lane_size(polls % 6), 32'h0, value, response);
+      if (response != AHB_OKAY || ahb_response_waits != 0) begin
+        bench::fail($sformatf("read of %03h with hsize %0d in a core reset: %s after %0d wait states", address[11:0],
+                              lane_size(polls % 6), bus::response_name(response), ahb_response_waits));
+      end
+      seen_zero = value === 32'h0;
+    end
+    if (!seen_zero) begin
+      bench::fail("SYS never read 0 during a core reset");
+    end
+
+    // core-domain registers answer ERROR, ID and SYS keep answering
+    foreach (register_offsets[i]) begin
+      for (int lane = 0; lane < 6; lane++) begin
+        address = lane_address(register_offsets[i], lane);
+        bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response);
+        if (bus::offset_core(register_offsets[i])) begin
+          if (response != AHB_ERROR) begin
+            bench::fail($sformatf("read of %03h with hsize %0d while SYS.core_ready is 0: %s", address[11:0],
+                                  lane_size(lane), bus::response_name(response)));
+          end
+        end else if (response != AHB_OKAY || ahb_response_waits != 0
+                     || value !== (register_offsets[i] == REG_ID ? ID_VALUE : 32'h0)) begin
+          bench::fail($sformatf("read of %03h with hsize %0d in a core reset: %s with %08h after %0d wait states",
+                                address[11:0], lane_size(lane), bus::response_name(response), value, ahb_response_waits));
+        end
+      end
+    end
+    bus::expect_value(REG_SYS, 32'h0);
+
+    // release, and a narrow read in the first AHB cycle after it
+    @(posedge core_clk);
+    #(0.02 + real'(bench::random_below(int'(period_ns * 1000.0) - 40)) / 1000.0);
+    core_rst_n = 1'b1;
+    bench::flush_traffic();
+    dut_base_hi = 0;
+    @(posedge ahb_hclk);
+    #(AHB_DRIVE_NS);
+    if (round == 0) begin
+      lane = bench::random_below(6);
+      address = lane_address(REG_SYS, lane);
+      bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response, 1'b1);
+      if (response != AHB_OKAY || ahb_response_waits != 0 || value[31:1] !== 31'h0) begin
+        bench::fail($sformatf("read of %03h in the first cycle after a core reset: %s with %08h after %0d wait states",
+                              address[11:0], bus::response_name(response), value, ahb_response_waits));
+      end
+      bus::transfer(1'b0, lane_address(REG_CB_ADDR, 4), 3'd1, 32'h0, value, first_response);
+    end else begin
+      bus::transfer(1'b0, lane_address(REG_STATUS, 1), 3'd0, 32'h0, value, first_response, 1'b1);
+    end
+
+    // the core-domain read must be refused if SYS still reads 0 after it
+    if (first_response == AHB_ABORTED) begin
+      bench::fail("narrow read of a core-domain register after a core reset did not end");
+    end
+    bus::read(REG_SYS, sys);
+    if (sys[0] === 1'b0 && first_response != AHB_ERROR) begin
+      bench::fail($sformatf("narrow read of a core-domain register answered %s while SYS.core_ready read 0 before and after it",
+                            bus::response_name(first_response)));
+    end
+  endtask
+
+  // an AHB reset alone in cycle k of a narrow read, then a narrow read in the first cycle after it
+  task automatic narrow_ahb_reset(input int k, input bit core_target);
+    logic [31:0] address;
+    logic [31:0] value;
+    int index;
+    int response;
+    int lane;
+    index = bench::random_below(12);
+    lane = bench::random_below(6);
+    address = lane_address(register_offsets[index], lane);
+    fork
+      bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response);
+      begin
+        @(posedge ahb_hclk);
+        repeat (k) @(posedge ahb_hclk);
+        #(AHB_DRIVE_NS);
+        ahb_reset_pulse(2);
+      end
+    join
+    if (response == AHB_ERROR || (response == AHB_OKAY && value !== register_words[index])) begin
+      bench::fail($sformatf("read of %03h with hsize %0d cut by an AHB reset at cycle %0d: %s with %08h", address[11:0],
+                            lane_size(lane), k, bus::response_name(response), value));
+    end
+
+    index = core_target ? 6 : 0;
+    lane = bench::random_below(6);
+    address = lane_address(register_offsets[index], lane);
+    bus::transfer(1'b0, address, lane_size(lane), 32'h0, value, response, 1'b1);
+    if (response != AHB_OKAY || value !== register_words[index]) begin
+      bench::fail($sformatf("read of %03h with hsize %0d in the first cycle after an AHB reset: %s with %08h, expected %08h",
+                            address[11:0], lane_size(lane), bus::response_name(response), value, register_words[index]));
+    end else if (core_target && ahb_response_waits < 7) begin
+      bench::fail($sformatf("read of %03h in the first cycle after an AHB reset took %0d wait states, fewer than 7",
+                            address[11:0], ahb_response_waits));
+    end else if (!core_target && ahb_response_waits != 0) begin
+      bench::fail($sformatf("read of %03h in the first cycle after an AHB reset took %0d wait states",
+                            address[11:0], ahb_response_waits));
+    end
+  endtask
+
+  // runs with the engine stopped and idle and the codebooks loaded
+  task automatic narrow_read_checks();
+    logic [31:0] value;
+    logic [31:0] address;
+    int response;
+    int step;
+    int lane;
+    int crossing;
+    stop_engine();
+    bus::wait_idle();
+    write_base(40'hA7_5E3C_91B0);
+    bus::write(REG_CB_ADDR, 32'h9D6);
+    crossing = ahb_response_waits;
+    register_words = '{ID_VALUE, 32'h1, 32'h0, 32'h1, 32'h5E3C_91B0, 32'hA7, 32'h9D6, 32'h0, 32'h0,
+                       32'(indices_accepted - reads_issued), 32'(reads_issued), 32'(bags_accepted)};
+
+    // bytes and halfwords of every register, against the word
+    step = 0;
+    foreach (register_offsets[i]) begin
+      narrow_compare(i, step);
+    end
+
+    // unmapped offsets answer narrow reads with ERROR too
+    foreach (register_offsets[i]) begin
+      address = lane_address(12'h030 + 12'(4 * bench::random_below(1012)), i % 6);
+      bus::transfer(1'b0, address, lane_size(i % 6), 32'h0, value, response);
+      if (response != AHB_ERROR) begin
+        bench::fail($sformatf("read of unmapped %03h with hsize %0d: %s", address[11:0], lane_size(i % 6),
+                              bus::response_name(response)));
+      end
+    end
+
+    // refused sizes and alignments, in both domains
+    refused_transfers(REG_CB_ADDR, 32'h0000_0246);
+    refused_transfers(REG_CTRL, 32'h0000_0003);
+    refused_transfers(REG_BASE_LO, 32'h1357_9BD0);
+    refused_transfers(REG_ID, 32'h0);
+    bus::expect_value(REG_STATUS, 32'h1);
+    lane = 0;
+    narrow_sweep(lane);
+
+    // AHB reset alone, cutting a narrow read at each cycle
+    for (int k = 0; k <= crossing + 2; k++) begin
+      narrow_ahb_reset(k, k % 2 == 1);
+    end
+    narrow_sweep(lane);
+
+    // core reset alone, twice, then the reset values
+    for (int round = 0; round < 2; round++) begin
+      narrow_core_reset(round);
+      bus::wait_core_ready();
+      bus::wait_status_clear(1);
+    end
+    register_words = '{ID_VALUE, 32'h1, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    for (int i = 0; i < 6; i++) begin
+      narrow_sweep(lane);
+    end
+  endtask
+
+  task automatic test_narrow_reads();
+    watchdog_ns = 100000.0;
+    latency_min = 40;
+    latency_jitter = 20;
+    power_on_reset();
+    bus::wait_core_ready();
+    bus::wait_status_clear(1);
+    narrow_read_checks();
+  endtask
+
+  // register values while the workload runs, counters aside
+  function automatic logic [31:0] workload_word(input logic [11:0] offset, input logic [31:0] cb_addr);
+    case (offset)
+      REG_ID: return ID_VALUE;
+      REG_SYS, REG_CTRL: return 32'h1;
+      REG_BASE_LO: return DEFAULT_BASE[31:0];
+      REG_BASE_HI: return 32'(DEFAULT_BASE[39:32]);
+      REG_CB_ADDR: return cb_addr;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  // register traffic of every size beside the workload, checked against the rule of release 1.2
+  task automatic register_traffic();
+    logic [11:0] offset;
+    logic [31:0] address;
+    logic [31:0] high;
+    logic [31:0] wdata;
+    logic [31:0] value;
+    logic [31:0] cb_addr;
+    logic [31:0] counts [3];
+    logic [31:0] ceiling;
+    logic [2:0] size;
+    logic [1:0] low;
+    bit write;
+    int response;
+    int expected;
+    int choice;
+    int index;
+    int transfers;
+    int refused;
+    int narrow;
+    register_traffic_done = 0;
+    bus_random_own = 1;
+    cb_addr = 32'(bench::bus_below(4096));
+    bus::write(REG_CB_ADDR, cb_addr);
+    counts = '{default: 32'h0};
+    transfers = 0;
+    refused = 0;
+    narrow = 0;
+    while (register_traffic_on) begin
+      index = bench::bus_below(12);
+      offset = register_offsets[index];
+      choice = bench::bus_below(100);
+      write = 0;
+      size = 3'd2;
+      low = 2'b00;
+      wdata = 32'(bench::bus_random());
+      if (choice < 55 || choice >= 92) begin
+        // a read of any size that is served, to a mapped or an unmapped offset
+        size = 3'(bench::bus_below(3));
+        low = size == 3'd0 ? 2'(bench::bus_below(4)) : (size == 3'd1 ? 2'(2 * bench::bus_below(2)) : 2'b00);
+        if (choice >= 92) begin
+          offset = 12'h030 + 12'(4 * bench::bus_below(1012));
+        end
+      end else if (choice < 65) begin
+        offset = REG_CB_ADDR;
+        write = 1;
+        wdata = 32'(bench::bus_below(4096));
+      end else begin
+        // a refused size or alignment; CTRL gets 0, so that a refused write taking effect stops the engine
+        do begin
+          write = 1'(bench::bus_below(2));
+          size = 3'(bench::bus_below(8));
+          low = 2'(bench::bus_below(4));
+        end while (bus::size_served(write, size, low));
+        if (offset == REG_CTRL) begin
+          wdata = 32'h0;
+        end
+      end
+      high = 32'(bench::bus_random());
+      address = {high[31:12], offset | 12'(low)};
+      bus::transfer(write, address, size, wdata, value, response);
+      transfers++;
+
+      expected = bus::size_served(write, size, low) && bus::offset_mapped(offset)
+                 && !(write && offset != REG_CB_ADDR) ? AHB_OKAY : AHB_ERROR;
+      if (response != expected) begin
+        bench::fail($sformatf("%s of %03h with hsize %0d during the workload: %s, expected %s", write ? "write" : "read",
+                              address[11:0], size, bus::response_name(response), bus::response_name(expected)));
+      end
+      if (response != AHB_OKAY) begin
+        refused++;
+      end else if (!write) begin
+        narrow += size != 3'd2;
+        if (bus::offset_core(offset) && ahb_response_waits == 0) begin
+          bench::fail($sformatf("read of core-domain %03h answered with no wait state", address[11:0]));
+        end else if (!bus::offset_core(offset) && ahb_response_waits != 0) begin
+          bench::fail($sformatf("read of %03h took %0d wait states", address[11:0], ahb_response_waits));
+        end
+
+        // counters only rise, and never pass what the bench has sent
+        if (offset >= REG_HITS) begin
+          index = int'(offset - REG_HITS) / 4;
+          ceiling = offset == REG_BAGS ? 32'(bags_accepted) : 32'(indices_accepted);
+          if (value < counts[index] || value > ceiling) begin
+            bench::fail($sformatf("counter %03h reads %0d, after %0d and with %0d sent", offset, value,
+                                  counts[index], ceiling));
+          end
+          counts[index] = value;
+        end else if (value !== workload_word(offset, cb_addr)) begin
+          bench::fail($sformatf("read of %03h with hsize %0d during the workload returned %08h", address[11:0], size, value));
+        end
+      end else begin
+        cb_addr = wdata & 32'hFFF;
+      end
+      repeat (bench::bus_below(3)) @(posedge ahb_hclk);
+    end
+    bus::expect_value(REG_CB_ADDR, cb_addr);
+    bus_random_own = 0;
+    $display("bench: %0d register transfers beside the workload, %0d of them narrow reads and %0d refused",
+             transfers, narrow, refused);
+    if (transfers < 100 || narrow < 20 || refused < 20) begin
+      bench::fail("too few register transfers beside the workload");
+    end
+    register_traffic_done = 1;
   endtask
 
   // model case written by the reference model's generator
@@ -2111,6 +2544,7 @@
       "reset_phase": test_reset_phase();
       "pressure": test_pressure();
       "registers": test_registers();
+      "narrow_reads": test_narrow_reads();
       "model_case": test_model_case();
       default: bench::fail($sformatf("no run named %s", test_name));
     endcase
diff -ruN a/tb/ebp_tb_ahb_master.svh b/tb/ebp_tb_ahb_master.svh
--- a/tb/ebp_tb_ahb_master.svh
+++ b/tb/ebp_tb_ahb_master.svh
@@ -27,8 +27,8 @@
     htrans = 2'b10;
     hwrite = write;
     hsize = size;
-    hburst = 3'(bench::next_random());
-    hprot = 4'(bench::next_random());
+    hburst = 3'(bench::bus_random());
+    hprot = 4'(bench::bus_random());
   endtask
 
   task automatic drive_idle();
@@ -83,7 +83,7 @@
     address_edge();
     #(AHB_DRIVE_NS);
     drive_idle();
-    hwdata = ahb_request_write ? ahb_request_wdata : 32'(bench::next_random());
+    hwdata = ahb_request_write ? ahb_request_wdata : 32'(bench::bus_random());
     data_phase();
   endtask
 
diff -ruN a/tb/ebp_tb_pkg.svh b/tb/ebp_tb_pkg.svh
--- a/tb/ebp_tb_pkg.svh
+++ b/tb/ebp_tb_pkg.svh
@@ -55,6 +55,10 @@
   // random numbers, the same sequence in every simulator
   longint unsigned random_state = 64'h2545F4914F6CDD1D;
 
+  // register traffic beside other work draws from its own sequence, so the draws of that work stay as they were
+  longint unsigned bus_random_state = 64'h9E3779B97F4A7C15;
+  bit bus_random_own = 0;
+
   // table in memory
   logic [39:0] table_base = 40'h0;
   longint unsigned table_salt = 64'h6A09E667F3BCC908;
@@ -141,6 +145,19 @@
       return int'(next_random() % longint'(limit));
     endfunction
 
+    static function longint unsigned bus_random();
+      if (!bus_random_own) return next_random();
+      bus_random_state = bus_random_state ^ (bus_random_state << 13);
+      bus_random_state = bus_random_state ^ (bus_random_state >> 7);
+      bus_random_state = bus_random_state ^ (bus_random_state << 17);
+      return bus_random_state;
+    endfunction
+
+    static function int bus_below(input int limit);
+      if (limit <= 1) return 0;
+      return int'(bus_random() % longint'(limit));
+    endfunction
+
     static function bit chance(input int percent);
       return random_below(100) < percent;
     endfunction
@@ -336,6 +353,28 @@
       endcase
     endfunction
 
+    // release 1.2: aligned words, byte reads at any address and halfword reads at even addresses
+    static function bit size_served(input bit write, input logic [2:0] size, input logic [1:0] low);
+      case (size)
+        3'd0: return !write;
+        3'd1: return !write && !low[0];
+        3'd2: return low == 2'b00;
+        default: return 0;
+      endcase
+    endfunction
+
+    static function bit offset_mapped(input logic [11:0] offset);
+      return offset < 12'h030;
+    endfunction
+
+    static function bit offset_read_only(input logic [11:0] offset);
+      return offset == REG_ID || offset == REG_SYS || offset == REG_HITS || offset == REG_MISSES || offset == REG_BAGS;
+    endfunction
+
+    static function bit offset_core(input logic [11:0] offset);
+      return offset_mapped(offset) && offset[11:2] > 10'd1;
+    endfunction
+
     // with immediate set, the caller stands just after an edge and the address goes out in this cycle
     static task run(input int kind, input bit write, input logic [31:0] address, input logic [2:0] size,
                     input logic [31:0] wdata, input bit immediate = 0, input logic [31:0] second = 32'h0);
