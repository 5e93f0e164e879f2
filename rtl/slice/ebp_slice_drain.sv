module ebp_slice_drain
  import ebp_pkg::*;
(
  input  logic                      clk,
  input  logic                      srst_n,

  // end bit, from the input register (E5)
  input  logic                      upd_end,
  input  logic                      upd_bank,

  // searches
  output logic                      drain_bank,
  output logic                      search_load,
  output logic [SUBS_PER_SLICE-1:0] search_advance,
  input  logic [SUBS_PER_SLICE-1:0] search_last,

  // result buffer: one entry taken
  input  logic                      result_pop,

  // slot of the lanes, aligned with the banks' read data (stage D1)
  output logic                      slot_first,
  output logic                      slot_last,
  output logic [1:0]                slot_group,

  output logic [1:0]                bank_free
);

  // subspaces drained at once, and groups of them in a bag
  localparam int GROUP = LANES / 8;
  localparam int GROUPS = SUBS_PER_SLICE / GROUP;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);
  localparam logic [2:0] BUFFER_ENTRIES = 3'd4;

  // end bit pipeline
  logic       end_read;
  logic       end_read_bank;
  logic       end_sum;
  logic       end_sum_bank;

  // drain state
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic       busy;
  logic       start;
  logic       start_bank;
  logic       search_fill;
  logic [1:0] group;
  logic       group_first;
  logic [2:0] free;

  logic       group_last;
  logic       room;
  logic       advance;
  logic       reserve;

  // slot at D0
  logic       slot_first_d0;
  logic       slot_last_d0;
  logic       bag_last_d0;
  logic [1:0] slot_group_d0;

  // end bit

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      end_read <= 1'b0;
      end_sum <= 1'b0;
    end else begin
      end_read <= upd_end;
      end_sum <= end_read;
    end
  end

  always_ff @(posedge clk) begin
    end_read_bank <= upd_bank;
    end_sum_bank <= end_read_bank;
  end

  // a bag waiting for its drain keeps its bank's bit; bags alternate banks, so the
  // bank that waited longest is the one pending before this cycle's end arrived
  assign pending_next = pending | {end_sum & end_sum_bank, end_sum & ~end_sum_bank};
  assign start = ~busy & (pending_next != 2'd0);
  assign start_bank = (pending != 2'd0) ? pending[1] : end_sum_bank;

  // groups

  always_comb begin
    group_last = 1'b1;
    for (int s = 0; s < SUBS_PER_SLICE; s++) begin
      if (2'(s / GROUP) == group) begin
        group_last = group_last & search_last[s];
      end
    end
  end

  assign room = free >= 3'(GROUP);
  assign advance = busy & ~search_load & ~search_fill & (~group_last | room);
  assign reserve = advance & group_last;

  always_comb begin
    for (int s = 0; s < SUBS_PER_SLICE; s++) begin
      search_advance[s] = advance & (2'(s / GROUP) == group);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending <= 2'd0;
      busy <= 1'b0;
      search_load <= 1'b0;
      search_fill <= 1'b0;
      free <= BUFFER_ENTRIES;
      slot_first_d0 <= 1'b0;
      slot_last_d0 <= 1'b0;
      bag_last_d0 <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      bank_free <= 2'd0;
    end else begin
      pending <= pending_next & ~{start & start_bank, start & ~start_bank};
      search_load <= start;
      search_fill <= search_load;
      if (start) begin
        busy <= 1'b1;
      end else if (reserve & (group == LAST_GROUP)) begin
        busy <= 1'b0;
      end
      free <= free - (reserve ? 3'(GROUP) : 3'd0) + {2'd0, result_pop};
      slot_first_d0 <= advance & group_first;
      slot_last_d0 <= reserve;
      bag_last_d0 <= reserve & (group == LAST_GROUP);
      slot_first <= slot_first_d0;
      slot_last <= slot_last_d0;
      bank_free <= {bag_last_d0 & drain_bank, bag_last_d0 & ~drain_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_bank <= start_bank;
      group <= 2'd0;
      group_first <= 1'b1;
    end else if (advance) begin
      if (group_last) begin
        group <= group + 2'd1;
      end
      group_first <= group_last;
    end
    slot_group_d0 <= group;
    slot_group <= slot_group_d0;
  end

endmodule
