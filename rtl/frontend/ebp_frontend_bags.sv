module ebp_frontend_bags
  import ebp_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] bank_free,

  // index accepted
  input  logic       accept,
  input  logic       head_last,
  output logic       current_bank,
  output logic       bag_ok_next,

  // lookup result
  input  logic       lookup_valid,
  input  logic       lookup_miss,
  input  logic       lookup_last,
  input  logic       lookup_bag,

  // reads retired
  input  logic       return_sent,
  input  logic       return_bank,
  input  logic       error_seen,
  input  logic       error_bank,

  // oldest open bag
  input  logic       end_sent,
  output logic       end_bank,
  output logic       end_ready,
  output logic       end_clear,
  output logic       end_one,
  output logic       end_last_seen,
  output logic       banks_idle
);

  localparam int OUTSTANDING_BITS = $clog2(MISS_ENTRIES + 1);

  logic [1:0]                  free_pulse;
  logic [1:0]                  busy;
  logic [1:0]                  busy_next;
  logic [1:0]                  opening;
  logic [1:0]                  ending;
  logic [1:0]                  last_seen;
  logic [OUTSTANDING_BITS-1:0] outstanding [2];
  logic                        receiving;
  logic                        receiving_next;
  logic                        current_next;

  // pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pulse <= 2'b00;
    end else begin
      free_pulse <= bank_free;
    end
  end

  // bag receiving indices
  assign receiving_next = accept ? ~head_last : receiving;
  assign current_next = current_bank ^ (accept & head_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      current_bank <= 1'b0;
    end else begin
      receiving <= receiving_next;
      current_bank <= current_next;
    end
  end

  // per bank state
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic counted;
    logic returned;
    logic failed;

    assign opening[bank] = accept & ~receiving & (current_bank == 1'(bank));
    assign ending[bank] = end_sent & (end_bank == 1'(bank));
    assign busy_next[bank] = (busy[bank] | opening[bank]) & ~free_pulse[bank];

    assign counted = lookup_miss & (lookup_bag == 1'(bank));
    assign returned = return_sent & (return_bank == 1'(bank));
    assign failed = error_seen & (error_bank == 1'(bank));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy[bank] <= 1'b0;
        last_seen[bank] <= 1'b0;
        outstanding[bank] <= '0;
      end else begin
        busy[bank] <= busy_next[bank];
        if (ending[bank]) begin
          last_seen[bank] <= 1'b0;
        end else if (lookup_valid & lookup_last & (lookup_bag == 1'(bank))) begin
          last_seen[bank] <= 1'b1;
        end
        outstanding[bank] <= outstanding[bank] + OUTSTANDING_BITS'(counted) - OUTSTANDING_BITS'(returned) - OUTSTANDING_BITS'(failed);
      end
    end
  end

  // the next index may open a bag only on a free bank
  assign bag_ok_next = receiving_next | ~busy_next[current_next];

  // bags end in the order they arrived
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_bank <= 1'b0;
    end else if (end_sent) begin
      end_bank <= ~end_bank;
    end
  end

  assign end_clear = (outstanding[end_bank] == '0);
  assign end_one = (outstanding[end_bank] == OUTSTANDING_BITS'(1));
  assign end_last_seen = last_seen[end_bank];
  assign end_ready = end_last_seen & end_clear;

  assign banks_idle = ~|busy;

endmodule
