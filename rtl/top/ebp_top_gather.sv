module ebp_top_gather (
  input  logic              core_clk,
  input  logic              core_srst_n,
  input  logic              scan_en,
  input  logic              port_open_next,

  // slice results
  input  logic [3:0]        res_valid,
  output logic [3:0]        res_ready,
  input  logic [3:0][255:0] res_data,

  // pooled output
  output logic              pool_valid,
  input  logic              pool_ready,
  output logic [255:0]      pool_data,
  output logic              pool_last
);

  logic [3:0]   slice_select;
  logic [3:0]   slice_select_next;
  logic [1:0]   beat;
  logic [255:0] selected_data;
  logic         accept;
  logic         advance;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [256:0] spare_data;
  logic [256:0] in_data;
  logic         centre_valid;
  logic         centre_ready;
  logic [256:0] centre_data;
  logic         centre_clk;

  // four beats from each slice in turn
  assign accept = |(res_valid & res_ready);
  assign slice_select_next = (accept && beat == 2'd3) ? {slice_select[2:0], slice_select[3]} : slice_select;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      slice_select <= 4'b0001;
      beat <= 2'd0;
    end else begin
      slice_select <= slice_select_next;
      beat <= beat + {1'b0, accept};
    end
  end

  always_comb begin
    selected_data = 256'd0;
    for (int slice = 0; slice < 4; slice++) begin
      selected_data = selected_data | (res_data[slice] & {256{slice_select[slice]}});
    end
  end

  assign in_data = {slice_select[3] & (beat == 2'd3), selected_data};

  // first stage at the centre of the slices, with a spare entry because
  // res_ready is registered
  assign advance = ~centre_valid | centre_ready;
  assign spare_valid_next = ~advance & (spare_valid | accept);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      centre_valid <= 1'b0;
      spare_valid <= 1'b0;
      res_ready <= 4'd0;
    end else begin
      centre_valid <= ~advance | spare_valid | accept;
      spare_valid <= spare_valid_next;
      res_ready <= slice_select_next & {4{~spare_valid_next}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  ebp_clock_gate u_centre_gate (
    .clk    (core_clk),
    .enable (advance),
    .srst_n (core_srst_n),
    .scan_en(scan_en),
    .gclk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_data <= spare_valid ? spare_data : in_data;
  end

  // output stage at the east edge
  ebp_top_pool_output u_output (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .scan_en       (scan_en),
    .port_open_next(port_open_next),
    .in_valid      (centre_valid),
    .in_ready      (centre_ready),
    .in_data       (centre_data),
    .pool_valid    (pool_valid),
    .pool_ready    (pool_ready),
    .pool_data     (pool_data),
    .pool_last     (pool_last)
  );

endmodule
