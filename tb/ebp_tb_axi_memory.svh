module ebp_tb_axi_memory
  import ebp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // outstanding reads
  logic [5:0]  pending_id [$];
  logic [39:0] pending_address [$];
  longint      pending_start [$];
  longint      pending_due [$];
  bit          busy_id [64] = '{default: 1'b0};

  // the read on the R channel
  logic [39:0] current_address = '0;
  logic [5:0]  current_id = '0;
  longint      current_start = 0;

  longint cycle = 0;
  int edges_after_rise = 0;
  bit address_waiting = 0;
  logic [39:0] held_address = '0;
  logic [5:0] held_id = '0;
  int reset_mark = 0;
  logic sampled_arvalid;
  logic sampled_arready;
  logic [39:0] sampled_araddr;
  logic [5:0] sampled_arid;
  logic sampled_rvalid;
  logic sampled_rready;
  bit returned;

  task automatic drop_all();
    pending_id.delete();
    pending_address.delete();
    pending_start.delete();
    pending_due.delete();
    for (int i = 0; i < 64; i++) begin
      busy_id[i] = 0;
    end
    outstanding = 0;
    rvalid = 1'b0;
  endtask

  task automatic accept_read(input logic [39:0] address, input logic [5:0] id);
    if (address[3:0] != 4'h0) begin
      bench::fail($sformatf("axi_araddr %010h is not 16-byte aligned", address));
    end
    if (busy_id[id]) begin
      bench::fail($sformatf("axi_arid %0d issued again while outstanding", id));
    end
    if (outstanding >= 64) begin
      bench::fail("more than 64 reads outstanding");
    end
    if (!requested.exists(address)) begin
      bench::fail($sformatf("read of %010h, which no index since the last base change maps to", address));
    end
    pending_id.push_back(id);
    pending_address.push_back(address);
    pending_start.push_back(cycle);
    pending_due.push_back(cycle + latency_min + bench::random_below(latency_jitter + 1));
    busy_id[id] = 1;
    outstanding++;
    if (outstanding > max_outstanding) begin
      max_outstanding = outstanding;
    end
    reads_issued++;
    last_arid = int'(id);
    arid_log.push_back(int'(id));
    id_seen[id] = 1;
    if (reads_at.exists(address)) begin
      reads_at[address] = reads_at[address] + 1;
    end else begin
      reads_at[address] = 1;
    end
  endtask

  // a read may be returned at the next edge once its latency has passed there
  task automatic present_next();
    int eligible [$];
    int pick;
    for (int i = 0; i < pending_due.size(); i++) begin
      if (pending_due[i] <= cycle + 1 && (only_return_id < 0 || pending_id[i] == only_return_id)) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) begin
      rvalid = 1'b0;
      rdata = {bench::next_random(), bench::next_random()};
      rid = 6'(bench::next_random());
      rresp = 2'(bench::next_random());
      return;
    end
    pick = return_in_order ? eligible[0] : eligible[bench::random_below(eligible.size())];
    current_id = pending_id[pick];
    current_address = pending_address[pick];
    current_start = pending_start[pick];
    pending_id.delete(pick);
    pending_address.delete(pick);
    pending_start.delete(pick);
    pending_due.delete(pick);
    rvalid = 1'b1;
    rid = current_id;
    rlast = rlast_random ? 1'(bench::next_random()) : 1'b1;
    if (error_return_id >= 0 && int'(current_id) == error_return_id) begin
      error_return_id = -1;
      rresp = 2'b10;
      rdata = 128'h0;
    end else if (row_error.exists(current_address)) begin
      rresp = row_error[current_address];
      rdata = 128'h0;
    end else begin
      rresp = 2'b00;
      rdata = bench::row_word_at(current_address);
    end
  endtask

  always @(negedge rst_n) begin
    drop_all();
  end

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b1;
    drop_all();
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n) begin
        if (edges_after_rise < 1000) edges_after_rise++;
      end else begin
        edges_after_rise = 0;
      end
      sampled_arvalid = arvalid;
      sampled_arready = arready;
      sampled_araddr = araddr;
      sampled_arid = arid;
      sampled_rvalid = rvalid;
      sampled_rready = rready;
      returned = 0;

      // the port is closed in reset and for two edges after it
      if (rst_n && edges_after_rise > 2 && core_reset_acted) begin
        if (checks_on && ($isunknown(sampled_arvalid) || $isunknown(sampled_rready))) begin
          bench::fail("axi_arvalid or axi_rready is unknown");
        end
        if (address_waiting && reset_mark == core_reset_count) begin
          if (sampled_arvalid !== 1'b1) begin
            bench::fail("axi_arvalid fell before axi_arready");
          end else if (sampled_araddr !== held_address || sampled_arid !== held_id) begin
            bench::fail("axi_araddr or axi_arid changed before axi_arready");
          end
        end
        if (sampled_arvalid === 1'b1) begin
          if (arlen !== 8'd0 || arsize !== 3'd4 || arburst !== 2'd1) begin
            bench::fail($sformatf("read with arlen %0d, arsize %0d, arburst %0d", arlen, arsize, arburst));
          end
          if ($isunknown(sampled_araddr) || $isunknown(sampled_arid)) begin
            bench::fail("axi_araddr or axi_arid is unknown");
          end
        end
        address_waiting = (sampled_arvalid === 1'b1) && !sampled_arready;
        held_address = sampled_araddr;
        held_id = sampled_arid;
        if (sampled_arvalid === 1'b1 && sampled_arready) begin
          accept_read(sampled_araddr, sampled_arid);
        end

        if (sampled_rvalid && sampled_rready === 1'b1) begin
          busy_id[current_id] = 0;
          outstanding--;
          reads_returned++;
          latency_total += cycle - current_start;
          returned = 1;
        end
      end else begin
        address_waiting = 0;
      end
      reset_mark = core_reset_count;

      #(CORE_DRIVE_NS);
      if (!rst_n || !core_reset_acted) begin
        arready = 1'b0;
        rvalid = 1'b0;
      end else begin
        arready = bench::chance(arready_percent);
        if ((!rvalid || returned) && edges_after_rise >= 2) begin
          present_next();
        end
      end
    end
  end

endmodule
