module ebp_frontend_table
  import ebp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // allocation on a miss
  input  logic        allocate,
  input  logic [31:0] row,
  input  logic [15:0] weight,
  input  logic        bag,
  output logic [5:0]  entry,

  // entry read on a return
  input  logic        read,
  input  logic [5:0]  read_entry,
  output logic [31:0] read_row,
  output logic [15:0] read_weight,
  output logic        read_bag,

  // entry freed
  input  logic        retire,
  input  logic [5:0]  retire_entry,
  output logic        all_free
);

  logic [MISS_ENTRIES-1:0] free_entries;
  logic [MISS_ENTRIES-1:0] taken;
  logic [MISS_ENTRIES-1:0] retired;
  logic [MISS_ENTRIES-1:0] candidates;
  logic [7:0]              group_any;
  logic [2:0]              group_first [8];
  logic [2:0]              first_group;
  logic [5:0]              entry_next;
  logic [63:0]             table_rdata;

  // free entries
  always_comb begin
    taken = '0;
    taken[entry] = allocate;
  end

  always_comb begin
    retired = '0;
    retired[retire_entry] = retire;
  end

  assign candidates = free_entries & ~taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_entries <= '1;
    end else begin
      free_entries <= candidates | retired;
    end
  end

  assign all_free = &free_entries;

  // lowest free entry, found in groups of eight, so an entry freed in this cycle is seen in the next
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |candidates[8*group +: 8];
      group_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (candidates[8*group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end
  end

  always_comb begin
    first_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = 3'(group);
      end
    end
  end

  assign entry_next = {first_group, group_first[first_group]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry <= 6'd0;
    end else begin
      entry <= entry_next;
    end
  end

  // entry contents
  ebp_regfile_64x64 u_table (
    .clk    (clk),
    .srst_n (reset_n),
    .scan_en(scan_en),
    .read   (read),
    .raddr  (read_entry),
    .rdata  (table_rdata),
    .write  (allocate),
    .waddr  (entry),
    .wdata  ({15'd0, bag, weight, row}),
    .wmask  ({15'd0, {49{1'b1}}})
  );

  assign read_row = table_rdata[31:0];
  assign read_weight = table_rdata[47:32];
  assign read_bag = table_rdata[48];

endmodule
