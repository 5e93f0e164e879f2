module ebp_frontend_admit
  import ebp_pkg::*;
#(
  parameter int READ_SLOTS = 8
) (
  input  logic clk,
  input  logic reset_n,

  input  logic invalidating_next,
  input  logic bag_ok_next,
  input  logic close_next,

  input  logic head_valid,
  output logic accept,

  // credit returns
  input  logic lookup_hit,
  input  logic entry_release,
  input  logic read_release
);

  localparam int TABLE_CREDIT_BITS = $clog2(MISS_ENTRIES + 1);
  localparam int READ_CREDIT_BITS = $clog2(READ_SLOTS + 1);

  logic [TABLE_CREDIT_BITS-1:0] table_credit;
  logic [TABLE_CREDIT_BITS-1:0] table_credit_next;
  logic [READ_CREDIT_BITS-1:0]  read_credit;
  logic [READ_CREDIT_BITS-1:0]  read_credit_next;
  logic                         go;
  logic                         go_next;

  assign accept = head_valid & go;

  // an accepted index holds a miss table entry until it hits or its read returns, and a read slot until it hits or its read leaves the slots
  assign table_credit_next = table_credit - TABLE_CREDIT_BITS'(accept) + TABLE_CREDIT_BITS'(lookup_hit) + TABLE_CREDIT_BITS'(entry_release);
  assign read_credit_next = read_credit - READ_CREDIT_BITS'(accept) + READ_CREDIT_BITS'(lookup_hit) + READ_CREDIT_BITS'(read_release);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_credit <= TABLE_CREDIT_BITS'(MISS_ENTRIES);
      read_credit <= READ_CREDIT_BITS'(READ_SLOTS);
    end else begin
      table_credit <= table_credit_next;
      read_credit <= read_credit_next;
    end
  end

  // admission flag; clearing run closes only the port, so indices already taken still drain
  assign go_next = ~invalidating_next & bag_ok_next & ~close_next & (table_credit_next != '0) & (read_credit_next != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      go <= 1'b0;
    end else begin
      go <= go_next;
    end
  end

endmodule
