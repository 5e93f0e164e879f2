module ebp_top_pool_output (
  input  logic         core_clk,
  input  logic         core_srst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [256:0] in_data,

  output logic         pool_valid,
  input  logic         pool_ready,
  output logic [255:0] pool_data,
  output logic         pool_last
);

  logic         spare_valid;
  logic         spare_select;
  logic [256:0] spare_data;
  logic         advance;
  logic         accept;
  logic         output_clk;

  assign in_ready = ~spare_valid;
  assign advance = ~pool_valid | pool_ready;
  assign accept = in_valid & ~spare_valid;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      pool_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      pool_valid <= ~advance | spare_valid | accept;
      spare_valid <= ~advance & (spare_valid | accept);
    end
  end

  // Copy of spare_valid for the 514 loads of the data word, which keeps the
  // handshake logic on a light net.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      spare_select <= 1'b0;
    end else begin
      spare_select <= ~advance & (spare_valid | accept);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!spare_select) begin
      spare_data <= in_data;
    end
  end

  // Output word on a gated clock, so that pool_ready drives one gate enable
  // instead of a hold mux on every bit.
  ebp_clock_gate u_output_gate (
    .clk    (core_clk),
    .enable (advance),
    .srst_n (core_srst_n),
    .scan_en(scan_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {pool_last, pool_data} <= spare_select ? spare_data : in_data;
  end

endmodule
