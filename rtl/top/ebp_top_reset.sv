module ebp_top_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,

  // port gates
  output logic       axi_open,
  output logic       port_open,
  output logic       port_open_east,

  // partition and top resets, all at the same depth
  output logic       frontend_srst_n,
  output logic [3:0] slice_srst_n,
  output logic       register_srst_n,
  output logic       datapath_srst_n
);

  logic released_sync;
  logic released;
  logic released_delayed;
  logic port_open_next;

  // AXI gate, closed asynchronously
  ebp_reset_sync u_axi_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .srst_n   (axi_open)
  );

  // both edges synchronized for the port gate and the partitions
  ebp_sync_bit u_release_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (released_sync)
  );

  assign released = released_sync | test_mode;

  always_ff @(posedge core_clk) begin
    released_delayed <= released;
  end

  // the gate closes one edge ahead of the resets and reopens with them
  // one copy for the west ports and one for the pooled output in the east strip,
  // since a single register cannot reach both edges of the die in a cycle
  assign port_open_next = released & released_delayed;

  always_ff @(posedge core_clk) begin
    port_open <= port_open_next;
    port_open_east <= port_open_next;
  end

  // reset pipeline
  always_ff @(posedge core_clk) begin
    frontend_srst_n <= released_delayed;
    slice_srst_n <= {4{released_delayed}};
    register_srst_n <= released_delayed;
    datapath_srst_n <= released_delayed;
  end

endmodule
