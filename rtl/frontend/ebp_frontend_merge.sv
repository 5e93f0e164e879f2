module ebp_frontend_merge #(
  // a power of two, for the pointers to wrap
  parameter int QUEUE_DEPTH = 8,
  parameter int AGE_LIMIT = 64
) (
  input  logic         clk,
  input  logic         reset_n,

  // lookup result
  input  logic         hit,
  input  logic         hit_last,
  input  logic         hit_bag,
  input  logic [15:0]  hit_weight,
  input  logic [127:0] hit_codes,

  // returned rows
  input  logic         push,
  input  logic         push_bag,
  input  logic [15:0]  push_weight,
  input  logic [127:0] push_codes,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,

  // oldest open bag
  input  logic         end_bank,
  input  logic         end_ready,
  input  logic         end_clear,
  input  logic         end_one,
  input  logic         end_last_seen,
  output logic         end_sent,
  output logic         return_sent,
  output logic         return_bank,

  // slot request to the input
  output logic         close_next,

  // update broadcast
  output logic         upd_valid,
  output logic         upd_bank,
  output logic         upd_end,
  output logic [15:0]  upd_weight,
  output logic [127:0] upd_codes
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH+1);
  localparam int AGE_BITS = $clog2(AGE_LIMIT+1);

  logic [127:0]           queue_codes [QUEUE_DEPTH];
  logic [15:0]            queue_weight [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_bag;
  logic [INDEX_BITS-1:0]  read_pointer;
  logic [INDEX_BITS-1:0]  write_pointer;
  logic                   queue_valid;
  logic                   end_alone;
  logic                   end_with_hit;
  logic                   end_with_return;
  logic                   update;
  logic                   waiting;
  logic [AGE_BITS-1:0]    age;
  logic [1:0]             holdoff;

  // return queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue_codes[write_pointer] <= push_codes;
      queue_weight[write_pointer] <= push_weight;
      queue_bag[write_pointer] <= push_bag;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      read_pointer <= read_pointer + INDEX_BITS'(return_sent);
      write_pointer <= write_pointer + INDEX_BITS'(push);
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(return_sent);
    end
  end

  assign queue_valid = (queue_count != '0);

  // slot order: hit, ready end, oldest return
  assign end_alone = ~hit & end_ready;
  assign return_sent = ~hit & ~end_ready & queue_valid;
  assign return_bank = queue_bag[read_pointer];

  // an end may ride with its own bag's last update
  assign end_with_hit = hit & hit_last & (hit_bag == end_bank) & end_clear;
  assign end_with_return = return_sent & (return_bank == end_bank) & end_last_seen & end_one;
  assign end_sent = end_alone | end_with_hit | end_with_return;

  assign update = hit | return_sent;

  // update register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid <= 1'b0;
      upd_bank <= 1'b0;
      upd_end <= 1'b0;
    end else begin
      upd_valid <= update;
      upd_bank <= hit ? hit_bag : (return_sent ? return_bank : end_bank);
      upd_end <= end_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      upd_weight <= hit ? hit_weight : queue_weight[read_pointer];
      upd_codes <= hit ? hit_codes : queue_codes[read_pointer];
    end
  end

  // A return or end left waiting too long closes the input for one cycle. A full queue does so
  // only once the oldest bag's last index is in. Otherwise further returns wait in the memory
  // behind axi_rready for the slots that later misses leave free, because closing for each of
  // them costs a run of misses as long as the memory latency one index a miss.
  assign waiting = queue_valid | end_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= '0;
    end else if (~waiting | ~hit) begin
      age <= '0;
    end else if (age != AGE_BITS'(AGE_LIMIT)) begin
      age <= age + AGE_BITS'(1);
    end
  end

  assign close_next = (holdoff == 2'd0) & ((age == AGE_BITS'(AGE_LIMIT)) | (end_last_seen & (queue_count == COUNT_BITS'(QUEUE_DEPTH))));

  // the closed cycle reaches the update register three cycles later, so no second request is made meanwhile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holdoff <= 2'd0;
    end else if (close_next) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

endmodule
