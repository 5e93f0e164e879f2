package ebp_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_SYS        = 12'h004;
  localparam logic [11:0] REG_CTRL       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_BASE_LO    = 12'h010;
  localparam logic [11:0] REG_BASE_HI    = 12'h014;
  localparam logic [11:0] REG_CB_ADDR    = 12'h018;
  localparam logic [11:0] REG_CB_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_CB_DATA_HI = 12'h020;
  localparam logic [11:0] REG_HITS       = 12'h024;
  localparam logic [11:0] REG_MISSES     = 12'h028;
  localparam logic [11:0] REG_BAGS       = 12'h02C;
  localparam logic [31:0] ID_VALUE       = 32'h45425031;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  localparam real CORE_DRIVE_NS = 0.1;
  localparam real AHB_DRIVE_NS  = 0.3;
  localparam real AHB_PERIOD_NS = 2.5;

  // loop bounds held in variables, so that the simulator keeps the loops rolled
  int subspaces = 16;
  int codes = 256;
  int dimensions = 8;

  // AHB-Lite requests, served one at a time by the master
  localparam int REQUEST_SINGLE = 0;
  localparam int REQUEST_IDLE_BUSY = 1;
  localparam int REQUEST_HELD = 2;
  localparam int REQUEST_PAIR = 3;
  bit ahb_busy = 0;
  bit ahb_request = 0;
  int ahb_request_kind = 0;
  bit ahb_request_write = 0;
  logic [31:0] ahb_request_address = '0;
  logic [31:0] ahb_request_second = '0;
  logic [2:0] ahb_request_size = 3'd2;
  logic [31:0] ahb_request_wdata = '0;
  bit ahb_request_immediate = 0;
  int ahb_response = 0;
  logic [31:0] ahb_response_data = '0;
  int ahb_response_waits = 0;
  realtime ahb_address_ns = 0;

  // run status
  int failures = 0;
  int failure_limit = 20;
  bit checks_on = 0;

  // random numbers, the same sequence in every simulator
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  // register traffic beside other work draws from its own sequence, so the draws of that work stay as they were
  longint unsigned bus_random_state = 64'h9E3779B97F4A7C15;
  bit bus_random_own = 0;

  // table in memory
  logic [39:0] table_base = 40'h0;
  longint unsigned table_salt = 64'h6A09E667F3BCC908;
  int code_first [16] = '{default: 0};
  int code_count [16] = '{default: 0};
  logic [127:0] row_override [logic [39:0]];
  logic [1:0] row_error [logic [39:0]];
  bit requested [logic [39:0]];
  int fresh_tag = 'h100;

  // codebook as loaded
  logic [63:0] centroid [16][256] = '{default: '{default: 64'h0}};
  bit centroid_loaded [16][256] = '{default: '{default: 1'b0}};

  // bags and expected results
  logic [31:0] bag_count [16][256] = '{default: '{default: 32'h0}};
  logic [63:0] staged [$];
  logic [255:0] expected_beats [$];
  logic [63:0] index_queue [$];

  // index source
  int index_gap_percent = 0;
  longint indices_accepted = 0;
  longint bags_accepted = 0;
  bit taken_log_on = 0;
  longint taken_log [$];
  bit window_armed = 0;
  longint window_indices = 0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  realtime window_first_ns = 0;
  realtime window_last_ns = 0;

  // memory
  int latency_min = 64;
  int latency_jitter = 16;
  int arready_percent = 100;
  bit return_in_order = 0;
  bit rlast_random = 0;
  int only_return_id = -1;
  int error_return_id = -1;
  int last_arid = 0;
  int arid_log [$];
  longint reads_issued = 0;
  longint reads_returned = 0;
  longint latency_total = 0;
  int outstanding = 0;
  int max_outstanding = 0;
  int reads_at [logic [39:0]];
  bit id_seen [64] = '{default: 1'b0};

  // pooled output
  int pool_ready_percent = 100;
  bit pool_stall = 0;
  int beat_index = 0;
  longint bags_returned = 0;

  // reset state
  int core_reset_count = 0;
  bit core_reset_acted = 0;
  bit idx_closed_expected = 0;
  bit pool_closed_expected = 0;

  // methods of a class are compiled once, where the simulator would copy a function into every caller
  class bench;

    static function void fail(input string message);
      failures++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (failures >= failure_limit) begin
        $display("BENCH FAIL: stopped after %0d failures", failures);
        $finish;
      end
    endfunction

    static function longint unsigned next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    static function int random_below(input int limit);
      if (limit <= 1) return 0;
      return int'(next_random() % longint'(limit));
    endfunction

    static function longint unsigned bus_random();
      if (!bus_random_own) return next_random();
      bus_random_state = bus_random_state ^ (bus_random_state << 13);
      bus_random_state = bus_random_state ^ (bus_random_state >> 7);
      bus_random_state = bus_random_state ^ (bus_random_state << 17);
      return bus_random_state;
    endfunction

    static function int bus_below(input int limit);
      if (limit <= 1) return 0;
      return int'(bus_random() % longint'(limit));
    endfunction

    static function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    static function logic [15:0] random_weight();
      int pick;
      pick = random_below(16);
      if (pick == 0) return 16'h8000;
      if (pick == 1) return 16'h7FFF;
      return 16'(next_random());
    endfunction

    static function logic [63:0] random_centroid();
      if (random_below(8) == 0) return 64'h807F_8001_7F80_FF7F;
      return next_random();
    endfunction

    static function longint unsigned mix(input longint unsigned value);
      value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      return value ^ (value >> 31);
    endfunction

    static function logic [39:0] row_address(input logic [31:0] row);
      return table_base + {4'b0, row, 4'b0};
    endfunction

    static function logic [127:0] row_word_at(input logic [39:0] address);
      longint unsigned low;
      longint unsigned high;
      logic [127:0] word;
      int value;
      if (row_override.exists(address)) return row_override[address];
      low = mix({24'b0, address} ^ table_salt);
      high = mix(low ^ 64'h9E3779B97F4A7C15);
      for (int s = 0; s < subspaces; s++) begin
        value = (s < 8) ? int'((low >> (8 * s)) & 64'hFF) : int'((high >> (8 * (s - 8))) & 64'hFF);
        word[8 * s +: 8] = 8'((code_first[s] + (code_count[s] > 0 ? value % code_count[s] : 0)) % 256);
      end
      return word;
    endfunction

    static function int reads_of(input logic [31:0] row);
      logic [39:0] address;
      address = row_address(row);
      return reads_at.exists(address) ? reads_at[address] : 0;
    endfunction

    // rows: bank row[1:0], set row[9:2], tag row[31:10]
    static function logic [31:0] line_row(input int tag, input int line);
      return 32'((tag << 10) | (line & 1023));
    endfunction

    static function logic [31:0] fresh_row(input int line);
      fresh_tag++;
      return line_row(fresh_tag, line);
    endfunction

    // kind 0 takes code c, kind 1 code d and kind 2 code c+1, which shares c's count word
    static function logic [31:0] kind_row(input logic [31:0] row, input int kind);
      logic [127:0] word;
      for (int s = 0; s < subspaces; s++) begin
        word[8 * s +: 8] = 8'(code_first[s] + (kind == 0 ? 2 : (kind == 1 ? 9 : 3)));
      end
      row_override[row_address(row)] = word;
      return row;
    endfunction

    static function logic [31:0] fresh_kind_row(input int kind);
      return kind_row(fresh_row('h100 + random_below('h300)), kind);
    endfunction

    static function void bag_clear();
      for (int s = 0; s < subspaces; s++) begin
        for (int c = 0; c < codes; c++) begin
          bag_count[s][c] = 32'h0;
        end
      end
      staged.delete();
    endfunction

    // with error_reply set, the index's own read is expected to get an error response
    static function void bag_add(input logic [31:0] row, input logic [15:0] weight, input bit error_reply = 0);
      logic [39:0] address;
      logic [127:0] word;
      logic [7:0] code;
      address = row_address(row);
      requested[address] = 1'b1;
      if (!row_error.exists(address) && !error_reply) begin
        word = row_word_at(address);
        for (int s = 0; s < subspaces; s++) begin
          code = word[8 * s +: 8];
          if (!centroid_loaded[s][code]) begin
            fail($sformatf("bench: row %08h uses code %0d of subspace %0d, which was never loaded", row, code, s));
          end
          bag_count[s][code] = bag_count[s][code] + {{16{weight[15]}}, weight};
        end
      end
      staged.push_back({15'b0, 1'b0, weight, row});
    endfunction

    static function void bag_results(output logic [255:0] beats [16]);
      logic [31:0] sums [8];
      logic [7:0] value;
      for (int s = 0; s < subspaces; s++) begin
        for (int d = 0; d < dimensions; d++) begin
          sums[d] = 32'h0;
        end
        for (int c = 0; c < codes; c++) begin
          if (bag_count[s][c] != 32'h0) begin
            for (int d = 0; d < dimensions; d++) begin
              value = centroid[s][c][8 * d +: 8];
              sums[d] = sums[d] + bag_count[s][c] * {{24{value[7]}}, value};
            end
          end
        end
        for (int d = 0; d < dimensions; d++) begin
          beats[s][32 * d +: 32] = sums[d];
        end
      end
    endfunction

    // the last staged index closes the bag, and the bag is queued with its results
    static function void bag_end();
      logic [255:0] beats [16];
      logic [63:0] last_index;
      if (staged.size() == 0) begin
        fail("bench: empty bag");
        return;
      end
      last_index = staged.pop_back();
      last_index[48] = 1'b1;
      staged.push_back(last_index);
      bag_results(beats);
      for (int s = 0; s < subspaces; s++) begin
        expected_beats.push_back(beats[s]);
      end
      foreach (staged[i]) begin
        index_queue.push_back(staged[i]);
      end
      bag_clear();
    endfunction

    // sends the staged indices without closing the bag
    static function void bag_send_open();
      foreach (staged[i]) begin
        index_queue.push_back(staged[i]);
      end
      staged.delete();
    endfunction

    static function void add_bag(input logic [31:0] rows [$]);
      foreach (rows[i]) begin
        bag_add(rows[i], random_weight());
      end
      bag_end();
    endfunction

    static function void queue_random_bags(input int bags, input int min_length, input int max_length,
                                           input int hot_tag, input int hot_rows, input int hot_percent);
      int length;
      for (int b = 0; b < bags; b++) begin
        length = min_length + random_below(max_length - min_length + 1);
        for (int k = 0; k < length; k++) begin
          if (chance(hot_percent)) begin
            bag_add(line_row(hot_tag, random_below(hot_rows)), random_weight());
          end else begin
            bag_add(fresh_row(hot_rows + random_below(1024 - hot_rows)), random_weight());
          end
        end
        bag_end();
      end
    endfunction

    // everything queued or open is lost in a core reset
    static function void flush_traffic();
      index_queue.delete();
      expected_beats.delete();
      bag_clear();
      beat_index = 0;
    endfunction

  endclass

  // register access through the AHB-Lite master
  class bus;

    static function string response_name(input int response);
      case (response)
        AHB_OKAY: return "OKAY";
        AHB_ERROR: return "ERROR";
        default: return "aborted by reset";
      endcase
    endfunction

    // release 1.2: aligned words, byte reads at any address and halfword reads at even addresses
    static function bit size_served(input bit write, input logic [2:0] size, input logic [1:0] low);
      case (size)
        3'd0: return !write;
        3'd1: return !write && !low[0];
        3'd2: return low == 2'b00;
        default: return 0;
      endcase
    endfunction

    static function bit offset_mapped(input logic [11:0] offset);
      return offset < 12'h030;
    endfunction

    static function bit offset_read_only(input logic [11:0] offset);
      return offset == REG_ID || offset == REG_SYS || offset == REG_HITS || offset == REG_MISSES || offset == REG_BAGS;
    endfunction

    static function bit offset_core(input logic [11:0] offset);
      return offset_mapped(offset) && offset[11:2] > 10'd1;
    endfunction

    // with immediate set, the caller stands just after an edge and the address goes out in this cycle
    static task run(input int kind, input bit write, input logic [31:0] address, input logic [2:0] size,
                    input logic [31:0] wdata, input bit immediate = 0, input logic [31:0] second = 32'h0);
      wait (!ahb_busy);
      ahb_busy = 1;
      ahb_request_kind = kind;
      ahb_request_write = write;
      ahb_request_address = address;
      ahb_request_second = second;
      ahb_request_size = size;
      ahb_request_wdata = wdata;
      ahb_request_immediate = immediate;
      ahb_request = 1;
      wait (!ahb_request);
      ahb_busy = 0;
    endtask

    static task transfer(input bit write, input logic [31:0] address, input logic [2:0] size,
                         input logic [31:0] wdata, output logic [31:0] rdata, output int response,
                         input bit immediate = 0);
      run(REQUEST_SINGLE, write, address, size, wdata, immediate);
      rdata = ahb_response_data;
      response = ahb_response;
    endtask

    static task write(input logic [11:0] offset, input logic [31:0] value, input int expected = AHB_OKAY);
      run(REQUEST_SINGLE, 1'b1, {20'h0, offset}, 3'd2, value);
      if (ahb_response != expected) begin
        bench::fail($sformatf("write of %08h to %03h: %s, expected %s", value, offset,
                              response_name(ahb_response), response_name(expected)));
      end
    endtask

    static task read(input logic [11:0] offset, output logic [31:0] value, input int expected = AHB_OKAY);
      run(REQUEST_SINGLE, 1'b0, {20'h0, offset}, 3'd2, 32'h0);
      value = ahb_response_data;
      if (ahb_response != expected) begin
        bench::fail($sformatf("read of %03h: %s, expected %s", offset, response_name(ahb_response),
                              response_name(expected)));
      end
    endtask

    static task expect_value(input logic [11:0] offset, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      read(offset, value);
      if ((value & mask) !== (expected & mask)) begin
        bench::fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", offset, value, expected, mask));
      end
    endtask

    static task wait_core_ready();
      logic [31:0] value;
      for (int polls = 0; polls < 400; polls++) begin
        read(REG_SYS, value);
        if (value[0] === 1'b1) return;
      end
      bench::fail("SYS.core_ready never rose");
    endtask

    static task wait_status_clear(input int bit_index);
      logic [31:0] value;
      for (int polls = 0; polls < 2000; polls++) begin
        read(REG_STATUS, value);
        if (value[bit_index] === 1'b0) return;
      end
      bench::fail($sformatf("STATUS bit %0d never cleared", bit_index));
    endtask

    static task wait_idle();
      logic [31:0] value;
      for (int polls = 0; polls < 4000; polls++) begin
        read(REG_STATUS, value);
        if (value[0] === 1'b1) return;
      end
      bench::fail("STATUS.idle never rose");
    endtask

    static task write_centroid(input int subspace, input int code, input logic [63:0] value);
      write(REG_CB_DATA_LO, value[31:0]);
      write(REG_CB_DATA_HI, value[63:32]);
      centroid[subspace][code] = value;
      centroid_loaded[subspace][code] = 1'b1;
    endtask

    static task load_codebooks();
      for (int s = 0; s < subspaces; s++) begin
        if (code_count[s] > 0) begin
          write(REG_CB_ADDR, 32'((s << 8) | code_first[s]));
          for (int j = 0; j < code_count[s]; j++) begin
            write_centroid(s, code_first[s] + j, bench::random_centroid());
          end
        end
      end
    endtask

    static task check_counters(input longint indices, input longint reads, input longint bags);
      expect_value(REG_MISSES, 32'(reads));
      expect_value(REG_HITS, 32'(indices - reads));
      expect_value(REG_BAGS, 32'(bags));
    endtask

  endclass

endpackage
