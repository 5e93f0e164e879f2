module ebp_tb_index_source
  import ebp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  longint cycle = 0;
  bit taken = 0;

  initial begin
    valid = 1'b0;
    data = 64'h0;
    forever begin
      @(posedge clk);
      cycle++;
      taken = valid && (ready === 1'b1) && core_reset_acted;
      if (checks_on && rst_n && $isunknown(ready)) begin
        bench::fail("idx_ready is unknown");
      end

      if (taken) begin
        indices_accepted++;
        if (taken_log_on) begin
          taken_log.push_back(cycle);
        end
        pool_closed_expected = 1'b0;
        if (data[48]) begin
          bags_accepted++;
        end
        if (window_armed) begin
          if (window_indices == 0) begin
            window_first_cycle = cycle;
            window_first_ns = $realtime;
          end
          window_indices++;
          window_last_cycle = cycle;
          window_last_ns = $realtime;
        end
      end

      #(CORE_DRIVE_NS);
      if (!rst_n || !core_reset_acted) begin
        valid = 1'b0;
      end else if (!valid || taken) begin
        if (index_queue.size() != 0 && !bench::chance(index_gap_percent)) begin
          data = index_queue.pop_front();
          valid = 1'b1;
        end else begin
          valid = 1'b0;
        end
      end
    end
  end

endmodule
