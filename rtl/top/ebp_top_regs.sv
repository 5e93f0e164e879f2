module ebp_top_regs (
  input  logic        core_clk,
  input  logic        core_srst_n,

  // register crossing, core side
  input  logic        request,
  input  logic [3:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        core_ready,

  // front-end configuration and status
  output logic [39:0] cfg_table_base,
  output logic        cfg_run,
  output logic        cfg_invalidate,
  output logic        cfg_error_clear,
  input  logic        sts_idle,
  input  logic        sts_invalidating,
  input  logic        sts_error,
  input  logic [31:0] sts_hits,
  input  logic [31:0] sts_misses,
  input  logic [31:0] sts_bags,

  // codebook write to the slices
  output logic [3:0]  cbw_valid,
  output logic [1:0]  cbw_sub,
  output logic [7:0]  cbw_index,
  output logic [63:0] cbw_data
);

  localparam logic [3:0] WORD_CTRL = 4'd2;
  localparam logic [3:0] WORD_STATUS = 4'd3;
  localparam logic [3:0] WORD_BASE_LO = 4'd4;
  localparam logic [3:0] WORD_BASE_HI = 4'd5;
  localparam logic [3:0] WORD_CB_ADDR = 4'd6;
  localparam logic [3:0] WORD_CB_DATA_LO = 4'd7;
  localparam logic [3:0] WORD_CB_DATA_HI = 4'd8;
  localparam logic [3:0] WORD_HITS = 4'd9;
  localparam logic [3:0] WORD_MISSES = 4'd10;
  localparam logic [3:0] WORD_BAGS = 4'd11;

  logic        request_sync;
  logic        armed;
  logic        start;
  logic        access;
  logic        needs_idle;
  logic        write_refused;
  logic        write_done;
  logic        status_idle;
  logic [31:0] read_data;
  logic [35:0] table_base;
  logic [11:0] codebook_address;
  logic [31:0] codebook_low;
  logic        write_ctrl;
  logic        write_status;
  logic        write_base_low;
  logic        write_base_high;
  logic        write_codebook_address;
  logic        write_codebook_low;
  logic        write_codebook_high;

  ebp_sync_bit u_request_sync (
    .clk(core_clk),
    .d  (request),
    .q  (request_sync)
  );

  // A request already high when the core leaves reset may be dropped with an
  // error on the AHB side, so it is taken only after the request was seen low.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // taken at one edge, done and acknowledged at the next
  assign start = armed & request_sync & ~acknowledge & ~access;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      access <= 1'b0;
    end else begin
      access <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // writes that need the engine stopped and idle
  assign status_idle = sts_idle & ~cfg_run;
  assign needs_idle = (request_word == WORD_BASE_LO) | (request_word == WORD_BASE_HI) | (request_word == WORD_CB_DATA_LO) | (request_word == WORD_CB_DATA_HI) | ((request_word == WORD_CTRL) & request_wdata[1]);
  assign write_refused = request_write & needs_idle & ~status_idle;
  assign write_done = start & request_write & ~write_refused;

  // read mux
  always_comb begin
    case (request_word)
      WORD_CTRL: read_data = {31'd0, cfg_run};
      WORD_STATUS: read_data = {29'd0, sts_error, sts_invalidating, status_idle};
      WORD_BASE_LO: read_data = {table_base[27:0], 4'd0};
      WORD_BASE_HI: read_data = {24'd0, table_base[35:28]};
      WORD_CB_ADDR: read_data = {20'd0, codebook_address};
      WORD_HITS: read_data = sts_hits;
      WORD_MISSES: read_data = sts_misses;
      WORD_BAGS: read_data = sts_bags;
      default: read_data = 32'd0;
    endcase
  end

  // Response has no reset, so that it stays stable for an acknowledge that a
  // core reset overtakes.
  always_ff @(posedge core_clk) begin
    if (start) begin
      response_data <= request_write ? 32'd0 : read_data;
      response_error <= write_refused;
    end
  end

  // write strobes, so that the refusal logic drives a few registers only
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      write_ctrl <= 1'b0;
      write_status <= 1'b0;
      write_base_low <= 1'b0;
      write_base_high <= 1'b0;
      write_codebook_address <= 1'b0;
      write_codebook_low <= 1'b0;
      write_codebook_high <= 1'b0;
    end else begin
      write_ctrl <= write_done & (request_word == WORD_CTRL);
      write_status <= write_done & (request_word == WORD_STATUS);
      write_base_low <= write_done & (request_word == WORD_BASE_LO);
      write_base_high <= write_done & (request_word == WORD_BASE_HI);
      write_codebook_address <= write_done & (request_word == WORD_CB_ADDR);
      write_codebook_low <= write_done & (request_word == WORD_CB_DATA_LO);
      write_codebook_high <= write_done & (request_word == WORD_CB_DATA_HI);
    end
  end

  // configuration
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      cfg_run <= 1'b0;
    end else if (write_ctrl) begin
      cfg_run <= request_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      table_base <= 36'd0;
    end else if (write_base_low) begin
      table_base[27:0] <= request_wdata[31:4];
    end else if (write_base_high) begin
      table_base[35:28] <= request_wdata[7:0];
    end
  end

  assign cfg_table_base = {table_base, 4'd0};

  // a new table base clears the cache as well
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      cfg_invalidate <= 1'b0;
      cfg_error_clear <= 1'b0;
    end else begin
      cfg_invalidate <= (write_ctrl & request_wdata[1]) | write_base_low | write_base_high;
      cfg_error_clear <= write_status & request_wdata[2];
    end
  end

  // codebook address and low half
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      codebook_address <= 12'd0;
    end else if (write_codebook_address) begin
      codebook_address <= request_wdata[11:0];
    end else if (write_codebook_high) begin
      codebook_address <= codebook_address + 12'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      codebook_low <= 32'd0;
    end else if (write_codebook_low) begin
      codebook_low <= request_wdata;
    end
  end

  // codebook write, sent with the high half
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      cbw_valid <= 4'd0;
    end else begin
      cbw_valid <= {4{write_codebook_high}} & (4'd1 << codebook_address[11:10]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_codebook_high) begin
      cbw_sub <= codebook_address[9:8];
      cbw_index <= codebook_address[7:0];
      cbw_data <= {request_wdata, codebook_low};
    end
  end

endmodule
