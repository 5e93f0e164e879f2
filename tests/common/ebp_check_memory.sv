module ebp_check_memory
  import ebp_check_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [5:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  longint       cycle = 0;
  logic [5:0]   pending_id [$];
  logic [127:0] pending_data [$];
  longint       pending_due [$];

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = 2'd0;
    rlast = 1'b1;
  end

  // reads return in order after a fixed latency; a core reset drops them
  always @(posedge clk) begin
    longint row;
    cycle++;
    if (rst_n !== 1'b1) begin
      pending_id.delete();
      pending_data.delete();
      pending_due.delete();
      #(DRIVE_NS);
      arready = 1'b0;
      rvalid = 1'b0;
    end else begin
      if (arvalid === 1'b1 && arready === 1'b1) begin
        row = longint'(araddr - TABLE_BASE) >>> 4;
        if (araddr[3:0] != 4'd0 || row < 0 || row >= ROWS) begin
          fail($sformatf("memory: read of %010h, outside the rows of the bench", araddr));
        end
        pending_id.push_back(arid);
        pending_data.push_back(row_word(int'(row)));
        pending_due.push_back(cycle + MEMORY_LATENCY);
      end
      if (rvalid === 1'b1 && rready === 1'b1) begin
        void'(pending_id.pop_front());
        void'(pending_data.pop_front());
        void'(pending_due.pop_front());
      end
      #(DRIVE_NS);
      arready = 1'b1;
      if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        rvalid = 1'b1;
        rid = pending_id[0];
        rdata = pending_data[0];
      end else begin
        rvalid = 1'b0;
      end
    end
  end

endmodule
