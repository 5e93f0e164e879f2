module ebp_top_read_slice (
  input  logic        clk,
  input  logic        srst_n,

  // from the front-end
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [35:0] in_address,
  input  logic [5:0]  in_id,

  // to the port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_address,
  output logic [5:0]  out_id
);

  logic        take;
  logic        out_free;
  logic        spare_valid;
  logic [35:0] spare_address;
  logic [5:0]  spare_id;

  // The front-end's ready is a register, so that the port's ready reaches only these
  // registers by the south edge. A read taken while the port register is held waits
  // in the spare register, and the front-end is stopped until it has moved on.
  assign take = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | take;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_address <= spare_valid ? spare_address : in_address;
      out_id <= spare_valid ? spare_id : in_id;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_address <= in_address;
      spare_id <= in_id;
    end
  end

endmodule
