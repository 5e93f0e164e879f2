module ebp_slice_subspace (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,

  // update, from the input register (E5)
  input  logic        upd_valid,
  input  logic        upd_bank,
  input  logic [15:0] upd_weight,
  input  logic [7:0]  upd_code,

  // codebook write, from the input register
  input  logic        cbw_valid,
  input  logic [7:0]  cbw_index,
  input  logic [63:0] cbw_data,

  // drain control
  input  logic        drain_bank,
  input  logic        search_load,
  input  logic        search_advance,
  output logic        search_last,

  // drained bin (stage D1 outputs, registered by the lanes at D2)
  output logic        drain_valid,
  output logic [31:0] drain_count,
  output logic [63:0] drain_centroid
);

  // touched maps
  logic [255:0] touched_bank0;
  logic [255:0] touched_bank1;
  logic         touched_bit;

  // drain search
  logic         bin_valid;
  logic [7:0]   bin_code;

  // read stage (E6)
  logic         read_valid;
  logic         read_bank;
  logic [7:0]   read_code;
  logic [15:0]  read_weight;
  logic         take_sum;
  logic         take_written;
  logic         take_bank0_low;
  logic         take_bank0_high;
  logic         take_bank1_low;
  logic         take_bank1_high;

  // sum stage (E7) and written stage (E8)
  logic         sum_valid;
  logic         sum_bank;
  logic [7:0]   sum_code;
  logic [31:0]  sum_value;
  logic [31:0]  written_value;

  // bank ports
  logic         bank0_read;
  logic         bank1_read;
  logic         bank0_drain;
  logic         bank1_drain;
  logic [6:0]   bank0_raddr;
  logic [6:0]   bank1_raddr;
  logic [63:0]  bank0_rdata;
  logic [63:0]  bank1_rdata;
  logic         bank0_write;
  logic         bank1_write;
  logic [63:0]  write_mask;

  // count pipeline signals
  logic         from_sum;
  logic         from_written;
  logic         from_bank;
  logic [31:0]  operand;
  logic [16:0]  sum_low;
  logic [15:0]  sum_high;

  // drain read stage (D1)
  logic         drain_read_bank;
  logic         drain_read_high;

  // codebook port
  logic         codebook_enable;
  logic [7:0]   codebook_addr;

  // touched maps

  ebp_slice_touched u_touched_bank0 (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .set       (upd_valid & ~upd_bank),
    .set_code  (upd_code),
    .clear     (bank0_drain),
    .clear_code(bin_code),
    .touched   (touched_bank0)
  );

  ebp_slice_touched u_touched_bank1 (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .set       (upd_valid & upd_bank),
    .set_code  (upd_code),
    .clear     (bank1_drain),
    .clear_code(bin_code),
    .touched   (touched_bank1)
  );

  assign touched_bit = upd_bank ? touched_bank1[upd_code] : touched_bank0[upd_code];

  // count pipeline

  // forwarding compares against the updates that will be in the sum register and in
  // the written register when this update's word arrives from the bank
  assign from_sum = read_valid & (upd_bank == read_bank) & (upd_code == read_code);
  assign from_written = sum_valid & (upd_bank == sum_bank) & (upd_code == sum_code);
  assign from_bank = ~from_sum & ~from_written & touched_bit;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= upd_valid;
      sum_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= upd_bank;
    read_code <= upd_code;
    read_weight <= upd_weight;
    take_sum <= from_sum;
    take_written <= ~from_sum & from_written;
    take_bank0_low <= from_bank & ~upd_bank & ~upd_code[0];
    take_bank0_high <= from_bank & ~upd_bank & upd_code[0];
    take_bank1_low <= from_bank & upd_bank & ~upd_code[0];
    take_bank1_high <= from_bank & upd_bank & upd_code[0];
  end

  // newest value of the bin; zero when none is selected (bin not touched)
  assign operand = ({32{take_sum}} & sum_value)
                 | ({32{take_written}} & written_value)
                 | ({32{take_bank0_low}} & bank0_rdata[31:0])
                 | ({32{take_bank0_high}} & bank0_rdata[63:32])
                 | ({32{take_bank1_low}} & bank1_rdata[31:0])
                 | ({32{take_bank1_high}} & bank1_rdata[63:32]);

  // the weight has 16 bits, so the upper half of the sum is the operand's, or one more
  // (carry, weight positive), or one less (no carry, weight negative): the increment and
  // decrement are formed beside the lower add and selected by its carry
  assign sum_low = {1'b0, operand[15:0]} + {1'b0, read_weight};

  always_comb begin
    case ({sum_low[16], read_weight[15]})
      2'b10: sum_high = operand[31:16] + 16'd1;
      2'b01: sum_high = operand[31:16] - 16'd1;
      default: sum_high = operand[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    sum_bank <= read_bank;
    sum_code <= read_code;
    sum_value <= {sum_high, sum_low[15:0]};
    written_value <= sum_value;
  end

  // bin banks: the drain reads the bank of the bag it drains, updates read the other

  assign bank0_drain = bin_valid & ~drain_bank;
  assign bank1_drain = bin_valid & drain_bank;
  assign bank0_read = bank0_drain | (upd_valid & ~upd_bank);
  assign bank1_read = bank1_drain | (upd_valid & upd_bank);
  assign bank0_raddr = bank0_drain ? bin_code[7:1] : upd_code[7:1];
  assign bank1_raddr = bank1_drain ? bin_code[7:1] : upd_code[7:1];
  assign bank0_write = sum_valid & ~sum_bank;
  assign bank1_write = sum_valid & sum_bank;
  assign write_mask = sum_code[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ebp_regfile_128x64 u_bank0 (
    .clk    (clk),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .read   (bank0_read),
    .raddr  (bank0_raddr),
    .rdata  (bank0_rdata),
    .write  (bank0_write),
    .waddr  (sum_code[7:1]),
    .wdata  ({sum_value, sum_value}),
    .wmask  (write_mask)
  );

  ebp_regfile_128x64 u_bank1 (
    .clk    (clk),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .read   (bank1_read),
    .raddr  (bank1_raddr),
    .rdata  (bank1_rdata),
    .write  (bank1_write),
    .waddr  (sum_code[7:1]),
    .wdata  ({sum_value, sum_value}),
    .wmask  (write_mask)
  );

  // drain

  ebp_slice_search u_search (
    .clk          (clk),
    .srst_n       (srst_n),
    .touched_bank0(touched_bank0),
    .touched_bank1(touched_bank1),
    .drain_bank   (drain_bank),
    .load         (search_load),
    .advance      (search_advance),
    .last         (search_last),
    .bin_valid    (bin_valid),
    .bin_code     (bin_code)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_read_bank <= drain_bank;
    drain_read_high <= bin_code[0];
  end

  always_comb begin
    case ({drain_read_bank, drain_read_high})
      2'b00: drain_count = bank0_rdata[31:0];
      2'b01: drain_count = bank0_rdata[63:32];
      2'b10: drain_count = bank1_rdata[31:0];
      default: drain_count = bank1_rdata[63:32];
    endcase
  end

  // codebook: a write from the register port takes the port before the drain

  assign codebook_enable = cbw_valid | bin_valid;
  assign codebook_addr = cbw_valid ? cbw_index : bin_code;

  ebp_ram_256x64 u_codebook (
    .clk    (clk),
    .srst_n (srst_n),
    .scan_en(scan_en),
    .enable (codebook_enable),
    .write  (cbw_valid),
    .addr   (codebook_addr),
    .wdata  (cbw_data),
    .rdata  (drain_centroid)
  );

endmodule
