module ebp_frontend_read #(
  // a power of two, for the pointers to wrap
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        reset_n,

  // miss
  input  logic        allocate,
  input  logic [35:0] address,
  input  logic [5:0]  entry,
  output logic        slot_freed,

  // read address channel
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [39:0] axi_araddr,
  output logic [5:0]  axi_arid
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  logic [35:0]         slot_address [SLOTS];
  logic [5:0]          slot_entry [SLOTS];
  logic [INDEX_BITS:0] write_pointer;
  logic [SLOTS-1:0]    read_select;
  logic                read_lap;
  logic                pending;
  logic                pins_open;
  logic                load;
  logic [35:0]         head_address;
  logic [5:0]          head_entry;

  // waiting reads
  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_address[write_pointer[INDEX_BITS-1:0]] <= address;
      slot_entry[write_pointer[INDEX_BITS-1:0]] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS+1)'(allocate);
    end
  end

  // the read pointer is a one-hot ring with a lap bit, so that moving it is a shift
  assign pending = ~(read_select[write_pointer[INDEX_BITS-1:0]] & (read_lap == write_pointer[INDEX_BITS]));

  always_comb begin
    head_address = '0;
    head_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_address = head_address | ({36{read_select[slot]}} & slot_address[slot]);
      head_entry = head_entry | ({6{read_select[slot]}} & slot_entry[slot]);
    end
  end

  // The head moves to the pins when they are empty or their read is taken. axi_arready
  // arrives late in the cycle, so it meets only these two terms and the pointer's shift.
  assign pins_open = axi_arready | ~axi_arvalid;
  assign load = pending & pins_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
      read_select <= SLOTS'(1);
      read_lap <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      axi_arvalid <= pending | (axi_arvalid & ~axi_arready);
      slot_freed <= load;
      if (load) begin
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
        read_lap <= read_lap ^ read_select[SLOTS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pins_open) begin
      axi_araddr[39:4] <= head_address;
      axi_arid <= head_entry;
    end
  end

  assign axi_araddr[3:0] = 4'd0;

endmodule
