module ebp_slice_result
  import ebp_pkg::*;
(
  input  logic                                clk,
  input  logic                                srst_n,
  input  logic                                scan_en,

  input  logic                                write,
  input  logic [LANES/8-1:0][RESULT_BITS-1:0] result,

  input  logic                                ready,
  output logic                                pop,
  output logic                                res_valid,
  output logic [RESULT_BITS-1:0]              res_data
);

  localparam int GROUP = LANES / 8;
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]                  occupied;
  logic [ENTRIES-1:0]                  kept;
  logic [ENTRIES-1:0]                  move;
  logic [ENTRIES-1:0]                  free_first;
  logic [ENTRIES-1:0]                  write_first;
  logic [ENTRIES-1:0]                  write_second;
  logic [ENTRIES-1:0]                  load;
  logic [ENTRIES-1:0]                  entry_clock;
  logic [ENTRIES-1:0][RESULT_BITS-1:0] entry;
  logic [ENTRIES-1:0][RESULT_BITS-1:0] entry_next;

  // occupied is a thermometer: entries 0 to n-1 hold results
  assign pop = occupied[0] & ready;
  assign kept = pop ? {1'b0, occupied[ENTRIES-1:1]} : occupied;
  assign move = pop ? occupied >> 1 : '0;

  // the first free entry after the move; a second result goes to the entry above it
  assign free_first = ~kept & {kept[ENTRIES-2:0], 1'b1};
  assign write_first = write ? free_first : '0;
  assign write_second = (write & (GROUP == 2)) ? free_first << 1 : '0;
  assign load = move | write_first | write_second;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (move[i]) begin
        entry_next[i] = entry[(i + 1) % ENTRIES];
      end else if (write_first[i]) begin
        entry_next[i] = result[0];
      end else begin
        entry_next[i] = result[GROUP - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      occupied <= '0;
    end else begin
      occupied <= kept | write_first | write_second;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    ebp_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (load[i]),
      .srst_n (srst_n),
      .scan_en(scan_en),
      .gclk   (entry_clock[i])
    );

    logic [RESULT_BITS-1:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= entry_next[i];
    end

    assign entry[i] = value;
  end

  assign res_valid = occupied[0];
  assign res_data = entry[0];

endmodule
