module ebp_frontend_input (
  input  logic        clk,
  input  logic        reset_n,

  // index port
  input  logic        idx_valid,
  output logic        idx_ready,
  input  logic [48:0] idx_data,

  // head of the input
  input  logic        open_input,
  input  logic        accept,
  output logic        head_valid,
  output logic [48:0] head_data
);

  localparam int DEPTH = 4;

  logic        pin_valid;
  logic [48:0] pin_data;
  logic [48:0] skid [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        skid_empty;
  logic        push;
  logic        pop;
  logic        ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= idx_valid & idx_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= idx_data;
  end

  // the pin register is the head while the skid buffer is empty
  assign skid_empty = (count == 3'd0);
  assign head_valid = pin_valid | ~skid_empty;
  assign head_data = skid_empty ? pin_data : skid[read_pointer];

  // skid buffer
  assign pop = accept & ~skid_empty;
  assign push = pin_valid & ~(accept & skid_empty);
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      skid[write_pointer] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      read_pointer <= read_pointer + 2'(pop);
      write_pointer <= write_pointer + 2'(push);
      count <= count_next;
    end
  end

  // ready is one cycle late, so one place stays free for the index that arrives meanwhile
  assign ready_next = open_input & ((count_next + 3'(idx_ready)) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= ready_next;
    end
  end

endmodule
