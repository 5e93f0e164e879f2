module ebp_frontend_return #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,

  // read data channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,

  // miss table read
  output logic         read,
  output logic [5:0]   read_entry,
  input  logic [31:0]  entry_row,
  input  logic [15:0]  entry_weight,
  input  logic         entry_bag,

  // return queue occupancy
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,

  // read completed
  output logic         done,
  output logic         done_error,
  output logic [5:0]   done_entry,
  output logic [31:0]  done_row,
  output logic [15:0]  done_weight,
  output logic         done_bag,
  output logic [127:0] done_codes
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH+1) + 1;

  logic                  pin_valid;
  logic [5:0]            pin_id;
  logic [1:0]            pin_resp;
  logic [127:0]          pin_data;
  logic                  stage_valid;
  logic                  stage_error;
  logic [5:0]            stage_id;
  logic [127:0]          stage_data;
  logic [COUNT_BITS-1:0] occupancy;
  logic                  ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    pin_id <= axi_rid;
    pin_resp <= axi_rresp;
    pin_data <= axi_rdata;
  end

  // entry read
  assign read = pin_valid;
  assign read_entry = pin_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_error <= |pin_resp;
    stage_id <= pin_id;
    stage_data <= pin_data;
  end

  // entry contents registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_error <= stage_error;
    done_entry <= stage_id;
    done_row <= entry_row;
    done_weight <= entry_weight;
    done_bag <= entry_bag;
    done_codes <= stage_data;
  end

  // every beat in flight is counted against the queue, including one more on the pins
  assign occupancy = COUNT_BITS'(queue_count) + COUNT_BITS'(done) + COUNT_BITS'(stage_valid) + COUNT_BITS'(pin_valid) + COUNT_BITS'(axi_rready);
  assign ready_next = (occupancy < COUNT_BITS'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= ready_next;
    end
  end

endmodule
