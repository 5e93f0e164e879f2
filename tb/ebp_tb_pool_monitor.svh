module ebp_tb_pool_monitor
  import ebp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [255:0] data,
  input  logic         last
);

  logic [255:0] held_data = '0;
  logic held_last = 1'b0;
  bit waiting = 0;
  int reset_mark = 0;
  logic sampled_valid;
  logic [255:0] sampled_data;
  logic sampled_last;

  task automatic take_beat(input logic [255:0] beat, input logic beat_last);
    logic [255:0] expected;
    if (expected_beats.size() == 0) begin
      bench::fail($sformatf("pooled beat with no bag expected (beat %0d)", beat_index));
      return;
    end
    expected = expected_beats.pop_front();
    if (beat !== expected) begin
      for (int d = 0; d < 8; d++) begin
        if (beat[32 * d +: 32] !== expected[32 * d +: 32]) begin
          bench::fail($sformatf("bag %0d subspace %0d dimension %0d: pooled %08h, expected %08h",
                         bags_returned, beat_index, d, beat[32 * d +: 32], expected[32 * d +: 32]));
          break;
        end
      end
    end
    if (beat_last !== (beat_index == 15)) begin
      bench::fail($sformatf("bag %0d beat %0d: pool_last is %b", bags_returned, beat_index, beat_last));
    end
    beat_index = (beat_index + 1) % 16;
    if (beat_index == 0) begin
      bags_returned++;
    end
  endtask

  initial begin
    ready = 1'b0;
    forever begin
      @(posedge clk);
      sampled_valid = valid;
      sampled_data = data;
      sampled_last = last;

      // the design's start state is not judged until the ports have closed in the first reset
      if (!core_reset_acted) begin
        waiting = 0;
        reset_mark = core_reset_count;
        #(CORE_DRIVE_NS);
        ready = 1'b0;
        continue;
      end

      if (checks_on && rst_n && $isunknown(sampled_valid)) begin
        bench::fail("pool_valid is unknown");
      end
      if (waiting && rst_n && reset_mark == core_reset_count) begin
        if (sampled_valid !== 1'b1) begin
          bench::fail("pool_valid fell before its beat was taken");
        end else if (sampled_data !== held_data || sampled_last !== held_last) begin
          bench::fail("pool_data or pool_last changed before the beat was taken");
        end
      end

      waiting = 0;
      if (sampled_valid === 1'b1) begin
        if (ready) begin
          take_beat(sampled_data, sampled_last);
        end else begin
          waiting = 1;
          held_data = sampled_data;
          held_last = sampled_last;
        end
      end
      reset_mark = core_reset_count;

      #(CORE_DRIVE_NS);
      ready = !pool_stall && bench::chance(pool_ready_percent);
    end
  end

endmodule
