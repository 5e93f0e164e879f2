module ebp_slice_search (
  input  logic         clk,
  input  logic         srst_n,

  input  logic [255:0] touched_bank0,
  input  logic [255:0] touched_bank1,
  input  logic         drain_bank,

  input  logic         load,
  input  logic         advance,
  output logic         last,

  // the bin to read, registered (stage D0)
  output logic         bin_valid,
  output logic [7:0]   bin_code
);

  logic [255:0] touched;
  logic [15:0]  group_touched;
  logic [15:0]  groups_left;
  logic [15:0]  word;
  logic [3:0]   group;

  logic [15:0]  source_first;
  logic [15:0]  first_word;
  logic [3:0]   first_group;
  logic [15:0]  word_first;
  logic [15:0]  word_rest;
  logic         refill;

  // onehot to index
  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    index_of = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index_of = index_of | (onehot[i] ? 4'(i) : 4'd0);
    end
  endfunction

  assign touched = drain_bank ? touched_bank1 : touched_bank0;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_touched[g] = |touched[16*g +: 16];
    end
  end

  // the next group to take: the first one left
  assign source_first = groups_left & (~groups_left + 16'd1);
  assign first_group = index_of(source_first);

  always_comb begin
    first_word = 16'd0;
    for (int g = 0; g < 16; g++) begin
      first_word = first_word | (source_first[g] ? touched[16*g +: 16] : 16'd0);
    end
  end

  assign word_first = word & (~word + 16'd1);
  assign word_rest = word & (word - 16'd1);
  assign refill = (word == 16'd0) | (advance & (word_rest == 16'd0));

  // at most one bin left: the advance now emits the subspace's last bin, or none
  assign last = (word_rest == 16'd0) & (groups_left == 16'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word <= 16'd0;
      groups_left <= 16'd0;
      bin_valid <= 1'b0;
    end else begin
      if (load) begin
        word <= 16'd0;
        groups_left <= group_touched;
      end else if (refill) begin
        word <= first_word;
        groups_left <= groups_left & ~source_first;
      end else if (advance) begin
        word <= word_rest;
      end
      bin_valid <= advance & (word != 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      group <= first_group;
    end
    bin_code <= {group, index_of(word_first)};
  end

endmodule
