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
  logic [INDEX_BITS:0] read_pointer;
  logic                pending;
  logic [INDEX_BITS:0] load_pointer;
  logic [35:0]         load_address;
  logic [5:0]          load_entry;
  logic                stay_valid;
  logic [INDEX_BITS:0] stay_pointer;
  logic [35:0]         stay_address;
  logic [5:0]          stay_entry;
  logic                stay_freed;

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

  assign pending = (write_pointer != read_pointer);

  // axi_arready must act at the edge of the handshake, so it only selects between the loaded and the held contents
  assign load_pointer = read_pointer + (INDEX_BITS+1)'(pending);
  assign load_address = slot_address[read_pointer[INDEX_BITS-1:0]];
  assign load_entry = slot_entry[read_pointer[INDEX_BITS-1:0]];
  assign stay_valid = axi_arvalid | pending;
  assign stay_pointer = axi_arvalid ? read_pointer : load_pointer;
  assign stay_address = axi_arvalid ? axi_araddr[39:4] : load_address;
  assign stay_entry = axi_arvalid ? axi_arid : load_entry;
  assign stay_freed = ~axi_arvalid & pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
      read_pointer <= '0;
      slot_freed <= 1'b0;
    end else begin
      axi_arvalid <= axi_arready ? pending : stay_valid;
      read_pointer <= axi_arready ? load_pointer : stay_pointer;
      slot_freed <= axi_arready ? pending : stay_freed;
    end
  end

  always_ff @(posedge clk) begin
    axi_araddr[39:4] <= axi_arready ? load_address : stay_address;
    axi_arid <= axi_arready ? load_entry : stay_entry;
  end

  assign axi_araddr[3:0] = 4'd0;

endmodule
