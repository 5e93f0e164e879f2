// index source and pooled output; the including module has the index and pool signals

int  bag_number = 0;
bit  measure_next = 0;
logic [255:0] expected_pool [$];
longint bag_sum [16][8];

task automatic send_index(input int row, input logic signed [15:0] weight, input bit last, input bit measure);
  @(posedge core_clk);
  #(DRIVE_NS);
  idx_valid = 1'b1;
  idx_data = index_word(row, weight, last);
  measure_next = measure;
  do @(posedge core_clk); while (idx_ready !== 1'b1);
  #(DRIVE_NS);
  idx_valid = 1'b0;
  measure_next = 0;
endtask

// expected result of the open bag
task automatic add_to_bag(input int row, input logic signed [15:0] weight, input bit last);
  logic [255:0] beat;
  for (int subspace = 0; subspace < 16; subspace++) begin
    for (int dimension = 0; dimension < 8; dimension++) begin
      bag_sum[subspace][dimension] += longint'(weight) * longint'(centroid_value(subspace, row_code(row, subspace), dimension));
    end
  end
  if (last) begin
    for (int subspace = 0; subspace < 16; subspace++) begin
      for (int dimension = 0; dimension < 8; dimension++) begin
        beat[32 * dimension +: 32] = 32'(bag_sum[subspace][dimension]);
        bag_sum[subspace][dimension] = 0;
      end
      expected_pool.push_back(beat);
    end
    bag_number++;
  end
endtask

task automatic send_bag(input int rows, input int gap, input bit measure);
  logic signed [15:0] weight;
  for (int row = 0; row < rows; row++) begin
    weight = 16'(3 * row - 11 + 5 * bag_number);
    send_index(row, weight, row == rows - 1, measure);
    add_to_bag(row, weight, row == rows - 1);
    repeat (gap) @(posedge core_clk);
  end
endtask

task automatic wait_for_results();
  int waited;
  waited = 0;
  while (expected_pool.size() > 0 && waited < 4000) begin
    @(posedge core_clk);
    waited++;
  end
  if (expected_pool.size() > 0) begin
    fail($sformatf("%0d pooled beats did not arrive", expected_pool.size()));
  end
endtask

// a core reset drops the open bag and numbers bags from 0 again
task automatic forget_bags();
  expected_pool.delete();
  bag_number = 0;
  for (int subspace = 0; subspace < 16; subspace++) begin
    for (int dimension = 0; dimension < 8; dimension++) begin
      bag_sum[subspace][dimension] = 0;
    end
  end
endtask

// pooled output
int beats = 0;
int wrong_beats = 0;

always @(posedge core_clk) begin
  if (core_rst_n === 1'b1 && pool_valid === 1'b1) begin
    beats++;
    if (expected_pool.size() == 0) begin
      fail("pooled beat with no bag outstanding");
      wrong_beats++;
    end else begin
      if (pool_data !== expected_pool[0] || pool_last !== (expected_pool.size() % 16 == 1)) begin
        fail($sformatf("pooled beat %0d: %h, expected %h", beats, pool_data, expected_pool[0]));
        wrong_beats++;
      end
      void'(expected_pool.pop_front());
    end
  end
end
