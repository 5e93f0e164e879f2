module ebp_slice_lane (
  input  logic        clk,

  // centroid value of the bin (stage D1)
  input  logic        valid,
  input  logic [7:0]  value,

  // count of the bin and start of a sum (stage D2)
  input  logic        first,
  input  logic [31:0] count,

  // the sum, valid the cycle after the last accumulation (stage D3)
  output logic [31:0] acc
);

  logic [15:0] acc_low;
  logic [15:0] acc_high;
  logic        acc_carry;
  logic [16:0] sum_low;
  logic [15:0] sum_high;

  logic [8:0]  triplets;
  logic [3:0]  one_next;
  logic [3:0]  two_next;
  logic [3:0]  neg_next;
  logic [3:0]  one;
  logic [3:0]  two;
  logic [3:0]  neg;
  logic [31:0] partial0;
  logic [31:0] partial1;
  logic [31:0] partial2;
  logic [31:0] partial3;
  logic [31:0] correction;
  logic [31:0] addend;

  logic [31:0] level1_sum_a;
  logic [31:0] level1_carry_a;
  logic [31:0] level1_sum_b;
  logic [31:0] level1_carry_b;
  logic [31:0] level2_sum;
  logic [31:0] level2_carry;
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;

  // digit times the count, shifted by 2i, inverted when negative (its +1 comes apart)
  function automatic logic [31:0] partial(input logic one_digit, input logic two_digit,
                                          input logic neg_digit, input logic [31:0] multiplicand,
                                          input int shift);
    logic [31:0] multiple;
    multiple = ({32{one_digit}} & multiplicand) | ({32{two_digit}} & {multiplicand[30:0], 1'b0});
    return (multiple ^ {32{neg_digit}}) << shift;
  endfunction

  // one full-adder level: three words to a sum word and a carry word {carry, sum}
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {carry, 1'b0, sum};
  endfunction

  // radix-4 Booth recoding
  assign triplets = {value, 1'b0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      one_next[i] = valid & (triplets[2*i+1] ^ triplets[2*i]);
      two_next[i] = valid & ((triplets[2*i+2] & ~triplets[2*i+1] & ~triplets[2*i])
                           | (~triplets[2*i+2] & triplets[2*i+1] & triplets[2*i]));
      neg_next[i] = valid & triplets[2*i+2];
    end
  end

  always_ff @(posedge clk) begin
    one <= one_next;
    two <= two_next;
    neg <= neg_next;
  end

  // partial products; the +1 of a negative one sits in a zero bit of the next
  assign partial0 = partial(one[0], two[0], neg[0], count, 0);
  assign partial1 = partial(one[1], two[1], neg[1], count, 2) | {31'd0, neg[0]};
  assign partial2 = partial(one[2], two[2], neg[2], count, 4) | {29'd0, neg[1], 2'd0};
  assign partial3 = partial(one[3], two[3], neg[3], count, 6) | {27'd0, neg[2], 4'd0};
  assign correction = {25'd0, neg[3], 6'd0};
  assign addend = first ? 32'd0 : {acc_high, acc_low};

  // carry-save reduction: six words to two in three levels
  assign {level1_carry_a, level1_sum_a} = carry_save(partial0, partial1, partial2);
  assign {level1_carry_b, level1_sum_b} = carry_save(partial3, correction, addend);
  assign {level2_carry, level2_sum} = carry_save(level1_sum_a, level1_carry_a, level1_sum_b);
  assign {level3_carry, level3_sum} = carry_save(level2_sum, level2_carry, level1_carry_b);

  // carry-propagate add into the accumulator, in two halves: the carry out of the low
  // half is added into the high half at the next accumulation, or at the end
  assign sum_low = {1'b0, level3_sum[15:0]} + {1'b0, level3_carry[15:0]};
  assign sum_high = level3_sum[31:16] + level3_carry[31:16] + {15'd0, acc_carry & ~first};

  always_ff @(posedge clk) begin
    acc_low <= sum_low[15:0];
    acc_high <= sum_high;
    acc_carry <= sum_low[16];
  end

  assign acc = {acc_high + {15'd0, acc_carry}, acc_low};

endmodule
