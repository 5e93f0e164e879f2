module ebp_frontend_control (
  input  logic        clk,
  input  logic        reset_n,

  // configuration pins
  input  logic [39:0] cfg_table_base,
  input  logic        cfg_run,
  input  logic        cfg_invalidate,
  input  logic        cfg_error_clear,

  // registered configuration
  output logic [35:0] table_base,
  output logic        run,
  output logic        invalidating,
  output logic        invalidating_next,
  output logic [7:0]  invalidate_set,

  // events
  input  logic        lookup_hit,
  input  logic        lookup_miss,
  input  logic        upd_end,
  input  logic        error_seen,

  // idle terms
  input  logic        head_valid,
  input  logic        all_free,
  input  logic        banks_idle,

  // status pins
  output logic        sts_idle,
  output logic        sts_invalidating,
  output logic        sts_error,
  output logic [31:0] sts_hits,
  output logic [31:0] sts_misses,
  output logic [31:0] sts_bags
);

  logic invalidate_start;
  logic error_clear;

  // pin registers
  always_ff @(posedge clk) begin
    table_base <= cfg_table_base[39:4];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      invalidate_start <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      run <= cfg_run;
      invalidate_start <= cfg_invalidate;
      error_clear <= cfg_error_clear;
    end
  end

  // tag clearing, also run once after reset
  assign invalidating_next = invalidate_start | (invalidating & (invalidate_set != 8'hff));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invalidating <= 1'b1;
      invalidate_set <= 8'd0;
    end else begin
      invalidating <= invalidating_next;
      if (invalidate_start) begin
        invalidate_set <= 8'd0;
      end else if (invalidating) begin
        invalidate_set <= invalidate_set + 8'd1;
      end
    end
  end

  // the pin register is kept apart from the internal flag, which has a large load
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_invalidating <= 1'b1;
    end else begin
      sts_invalidating <= invalidating;
    end
  end

  // sticky error, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_error <= 1'b0;
    end else if (error_seen) begin
      sts_error <= 1'b1;
    end else if (error_clear) begin
      sts_error <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_hits <= 32'd0;
      sts_misses <= 32'd0;
      sts_bags <= 32'd0;
    end else begin
      sts_hits <= sts_hits + 32'(lookup_hit);
      sts_misses <= sts_misses + 32'(lookup_miss);
      sts_bags <= sts_bags + 32'(upd_end);
    end
  end

  // indices in the lookup, reads and queued returns all keep their bank busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= ~invalidating & ~head_valid & all_free & banks_idle;
    end
  end

endmodule
