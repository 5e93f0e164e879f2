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

  localparam int DEPTH = 3;

  logic [3:0]            slice_select;
  logic [3:0]            slice_select_next;
  logic [2:0]            taken;
  logic [2:0]            taken_next;
  logic [2:0]            taken_wrapped;
  logic                  res_ready_any;
  logic                  granted;
  logic                  grant_next;
  logic [255:0]          selected_data;
  logic                  accept;
  logic [256:0]          in_data;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic                  pop;
  logic [DEPTH-1:0]      load;
  logic [DEPTH-1:0]      entry_clk;
  logic                  centre_valid;
  logic                  centre_ready;
  logic [256:0]          centre_data;

  // grants
  // res_ready is registered again inside the slice, so a grant given in one cycle
  // takes the beat that is valid in the next, and a grant that meets no valid beat
  // lapses. Grants are limited to the beats left in the slice's group and to the
  // free entries, counting the grant still in flight.
  assign res_ready_any = |res_ready;
  assign accept = granted & |(res_valid & slice_select);
  assign taken_next = taken + {2'd0, accept};
  assign slice_select_next = (taken_next == 3'd4) ? {slice_select[2:0], slice_select[3]} : slice_select;
  assign taken_wrapped = (taken_next == 3'd4) ? 3'd0 : taken_next;
  assign grant_next = (taken_wrapped + {2'd0, res_ready_any} < 3'd4)
                    & ({1'b0, count_next} + {2'd0, res_ready_any} < 3'd3);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      slice_select <= 4'b0001;
      taken <= 3'd0;
      granted <= 1'b0;
      res_ready <= 4'd0;
    end else begin
      slice_select <= slice_select_next;
      taken <= taken_wrapped;
      granted <= res_ready_any;
      res_ready <= slice_select_next & {4{grant_next}};
    end
  end

  always_comb begin
    selected_data = 256'd0;
    for (int slice = 0; slice < 4; slice++) begin
      selected_data = selected_data | (res_data[slice] & {256{slice_select[slice]}});
    end
  end

  assign in_data = {slice_select[3] & (taken == 3'd3), selected_data};

  // first stage at the centre of the slices
  assign pop = centre_valid & centre_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign centre_valid = (count != 2'd0);
  always_comb begin
    case (read_pointer)
      2'd0: centre_data = g_entry[0].word;
      2'd1: centre_data = g_entry[1].word;
      default: centre_data = g_entry[2].word;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [256:0] word;

    assign load[index] = accept & (write_pointer == index);

    ebp_clock_gate u_entry_gate (
      .clk    (core_clk),
      .enable (load[index]),
      .srst_n (core_srst_n),
      .scan_en(scan_en),
      .gclk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      word <= in_data;
    end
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
