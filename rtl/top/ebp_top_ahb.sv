module ebp_top_ahb (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // register crossing, AHB side
  output logic        request,
  output logic [3:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4542_5031;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_SYS = 4'd1;
  localparam logic [3:0] WORD_CTRL = 4'd2;
  localparam logic [3:0] WORD_HITS = 4'd9;
  localparam logic [3:0] WORD_MISSES = 4'd10;
  localparam logic [3:0] WORD_BAGS = 4'd11;

  // wait after a reset for a request that the reset cut short
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    BUSY,
    ERROR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [2:0]  settle;
  logic        at_rest;

  logic        transfer;
  logic [3:0]  word;
  logic        mapped;
  logic        read_only;
  logic        word_size;
  logic        narrow_read;
  logic        refused;
  logic        core_word;

  logic        launch;
  logic        launch_from_bus;
  logic        capture;
  logic        finish;
  logic        readyout_next;
  logic        resp_next;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic [3:0]  pending_word;
  logic        pending_write;

  // synchronizers from the core domain
  ebp_sync_bit u_acknowledge_sync (
    .clk(ahb_hclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  ebp_sync_bit u_core_ready_sync (
    .clk(ahb_hclk),
    .d  (core_ready),
    .q  (core_ready_sync)
  );

  // A reset may drop the request just after the core domain sampled it, and the
  // late acknowledge must be seen and gone before the next request is raised.
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign at_rest = ~acknowledge_sync & (settle == 3'd0);

  // address decode
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign word = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == 6'd0) & (word <= WORD_BAGS);
  assign read_only = (word == WORD_ID) | (word == WORD_SYS) | (word == WORD_HITS) | (word == WORD_MISSES) | (word == WORD_BAGS);
  // Aligned words are served, and from release 1.2 also byte reads at any address and halfword
  // reads at an even address, which return the whole word. Writes stay 32-bit only.
  assign word_size = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign narrow_read = ~ahb_hwrite & ((ahb_hsize == 3'd0) | ((ahb_hsize == 3'd1) & ~ahb_haddr[0]));
  assign refused = ~(word_size | narrow_read) | ~mapped | (ahb_hwrite & read_only);
  assign core_word = word >= WORD_CTRL;

  always_comb begin
    state_next = state;
    launch = 1'b0;
    launch_from_bus = 1'b0;
    capture = 1'b0;
    finish = 1'b0;
    readyout_next = 1'b1;
    resp_next = 1'b0;
    rdata_load = 1'b0;
    rdata_next = response_data;
    case (state)
      IDLE: begin
        if (transfer) begin
          if (refused || (core_word && !core_ready_sync)) begin
            state_next = ERROR;
            readyout_next = 1'b0;
            resp_next = 1'b1;
          end else if (!core_word) begin
            rdata_load = 1'b1;
            rdata_next = (word == WORD_ID) ? ID_VALUE : {31'd0, core_ready_sync};
          end else if (!ahb_hwrite && at_rest) begin
            state_next = BUSY;
            launch = 1'b1;
            launch_from_bus = 1'b1;
            readyout_next = 1'b0;
          end else begin
            state_next = WAIT;
            capture = 1'b1;
            readyout_next = 1'b0;
          end
        end
      end
      WAIT: begin
        readyout_next = 1'b0;
        if (!core_ready_sync) begin
          state_next = ERROR;
          resp_next = 1'b1;
        end else if (at_rest) begin
          state_next = BUSY;
          launch = 1'b1;
        end
      end
      BUSY: begin
        readyout_next = 1'b0;
        if (acknowledge_sync) begin
          finish = 1'b1;
          if (response_error) begin
            state_next = ERROR;
            resp_next = 1'b1;
          end else begin
            state_next = IDLE;
            readyout_next = 1'b1;
            rdata_load = 1'b1;
          end
        end else if (!core_ready_sync) begin
          finish = 1'b1;
          state_next = ERROR;
          resp_next = 1'b1;
        end
      end
      ERROR: begin
        state_next = IDLE;
        resp_next = 1'b1;
      end
    endcase
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      request <= launch | (request & ~finish);
      ahb_hreadyout <= readyout_next;
      ahb_hresp <= resp_next;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (rdata_load) begin
      ahb_hrdata <= rdata_next;
    end
  end

  // transfer held through the wait states
  always_ff @(posedge ahb_hclk) begin
    if (capture) begin
      pending_word <= word;
      pending_write <= ahb_hwrite;
    end
  end

  // Payload changes only as the request rises and has no reset, so that it
  // stays stable for a request that a reset leaves in flight.
  always_ff @(posedge ahb_hclk) begin
    if (launch) begin
      request_word <= launch_from_bus ? word : pending_word;
      request_write <= launch_from_bus ? 1'b0 : pending_write;
      request_wdata <= ahb_hwdata;
    end
  end

endmodule
