module ebp_top_gather (
  input  logic              core_clk,
  input  logic              core_srst_n,
  input  logic              scan_en,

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

  localparam int DEPTH = 4;

  logic [3:0]   slice_select;
  logic [3:0]   slice_select_next;
  logic [2:0]   taken;
  logic [2:0]   taken_next;
  logic [2:0]   taken_wrapped;
  logic         granted;
  logic         grant_next;
  logic         res_ready_any;
  logic         accept;
  logic         accept_south;
  logic         accept_north;
  logic         south_valid;
  logic [255:0] south_data;
  logic         north_valid;
  logic         north_last;
  logic [255:0] north_data;
  logic         push;
  logic [256:0] push_data;
  logic         pop;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clk;
  logic [256:0] head_data;
  logic         cross_valid;
  logic         cross_ready;
  logic         cross_load;
  logic         cross_clk;
  logic [256:0] cross_data;

  // grants
  // res_ready is registered again inside the slice, so a grant given in one cycle
  // takes the beat that is valid in the next, and a grant that meets no valid beat
  // lapses. Grants are limited to the beats left in the slice's group and to the
  // free entries, counting the beats in the arm registers and the grant in flight.
  assign res_ready_any = |res_ready;
  assign accept = granted & |(res_valid & slice_select);
  assign accept_south = accept & (slice_select[0] | slice_select[1]);
  assign accept_north = accept & (slice_select[2] | slice_select[3]);
  assign taken_next = taken + {2'd0, accept};
  assign slice_select_next = (taken_next == 3'd4) ? {slice_select[2:0], slice_select[3]} : slice_select;
  assign taken_wrapped = (taken_next == 3'd4) ? 3'd0 : taken_next;
  assign grant_next = (taken_wrapped + {2'd0, res_ready_any} < 3'd4)
                    & (count_next + {2'd0, accept} + {2'd0, res_ready_any} < 3'd4);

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

  // arm registers beside the result pins
  // the two southern slices share one register and the two northern slices the
  // other, so only two result words run along the arms to the centre
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= accept_south;
      north_valid <= accept_north;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_south) begin
      south_data <= slice_select[0] ? res_data[0] : res_data[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_north) begin
      north_data <= slice_select[2] ? res_data[2] : res_data[3];
      north_last <= slice_select[3] & (taken == 3'd3);
    end
  end

  // queue at the centre of the cross
  assign push = south_valid | north_valid;
  assign push_data = north_valid ? {north_last, north_data} : {1'b0, south_data};
  assign pop = (count != 3'd0) & (~cross_valid | cross_ready);
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [256:0] word;

    assign load[index] = push & (write_pointer == index);

    ebp_clock_gate u_entry_gate (
      .clk    (core_clk),
      .enable (load[index]),
      .srst_n (core_srst_n),
      .scan_en(scan_en),
      .gclk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      word <= push_data;
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0: head_data = g_entry[0].word;
      2'd1: head_data = g_entry[1].word;
      2'd2: head_data = g_entry[2].word;
      default: head_data = g_entry[3].word;
    endcase
  end

  // register at the cross, so that the run to the east strip starts from a flop
  assign cross_load = pop;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= pop | (cross_valid & ~cross_ready);
    end
  end

  ebp_clock_gate u_cross_gate (
    .clk    (core_clk),
    .enable (cross_load),
    .srst_n (core_srst_n),
    .scan_en(scan_en),
    .gclk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_data <= head_data;
  end

  // output stage at the east edge
  ebp_top_pool_output u_output (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .scan_en       (scan_en),
    .in_valid      (cross_valid),
    .in_ready      (cross_ready),
    .in_data       (cross_data),
    .pool_valid    (pool_valid),
    .pool_ready    (pool_ready),
    .pool_data     (pool_data),
    .pool_last     (pool_last)
  );

endmodule
