module ebp_frontend
  import ebp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_srst_n,

  // index stream
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // configuration
  input  logic [39:0]  cfg_table_base,
  input  logic         cfg_run,
  input  logic         cfg_invalidate,
  input  logic         cfg_error_clear,

  // status
  output logic         sts_idle,
  output logic         sts_invalidating,
  output logic         sts_error,
  output logic [31:0]  sts_hits,
  output logic [31:0]  sts_misses,
  output logic [31:0]  sts_bags,

  // update broadcast
  output logic         upd_valid,
  output logic         upd_bank,
  output logic         upd_end,
  output logic [15:0]  upd_weight,
  output logic [127:0] upd_codes,
  input  logic [1:0]   bank_free,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int READ_SLOTS = 8;
  localparam int RETURN_QUEUE = 16;
  localparam int RETURN_COUNT_BITS = $clog2(RETURN_QUEUE + 1);

  logic         reset_n;

  logic         open_input;
  logic         head_valid;
  logic [48:0]  head_data;
  logic         accept;

  logic         run;
  logic         invalidating;
  logic         invalidating_next;
  logic [7:0]   invalidate_set;
  logic [35:0]  table_base;

  logic         current_bank;
  logic         bag_ok_next;
  logic         end_bank;
  logic         end_ready;
  logic         end_clear;
  logic         end_one;
  logic         end_last_seen;
  logic         end_sent;
  logic         banks_idle;

  logic         lookup_valid;
  logic         lookup_hit;
  logic         lookup_miss;
  logic [31:0]  lookup_row;
  logic [35:0]  lookup_address;
  logic [15:0]  lookup_weight;
  logic         lookup_last;
  logic         lookup_bag;
  logic [127:0] lookup_codes;

  logic [5:0]   entry;
  logic         all_free;
  logic         slot_freed;

  logic         table_read;
  logic [5:0]   table_read_entry;
  logic [31:0]  entry_row;
  logic [15:0]  entry_weight;
  logic         entry_bag;

  logic         done;
  logic         done_error;
  logic [5:0]   done_entry;
  logic [31:0]  done_row;
  logic [15:0]  done_weight;
  logic         done_bag;
  logic [127:0] done_codes;
  logic         fill;
  logic         error_seen;

  logic [RETURN_COUNT_BITS-1:0] queue_count;
  logic         return_sent;
  logic         return_bank;
  logic         close_next;

  // reset pin register
  always_ff @(posedge core_clk) begin
    reset_n <= core_srst_n;
  end

  // configuration and status
  ebp_frontend_control u_control (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .cfg_table_base   (cfg_table_base),
    .cfg_run          (cfg_run),
    .cfg_invalidate   (cfg_invalidate),
    .cfg_error_clear  (cfg_error_clear),
    .table_base       (table_base),
    .run              (run),
    .invalidating     (invalidating),
    .invalidating_next(invalidating_next),
    .invalidate_set   (invalidate_set),
    .lookup_hit       (lookup_hit),
    .lookup_miss      (lookup_miss),
    .upd_end          (upd_end),
    .error_seen       (error_seen),
    .head_valid       (head_valid),
    .all_free         (all_free),
    .banks_idle       (banks_idle),
    .sts_idle         (sts_idle),
    .sts_invalidating (sts_invalidating),
    .sts_error        (sts_error),
    .sts_hits         (sts_hits),
    .sts_misses       (sts_misses),
    .sts_bags         (sts_bags)
  );

  // index input
  assign open_input = run & ~invalidating;

  ebp_frontend_input u_input (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .idx_valid (idx_valid),
    .idx_ready (idx_ready),
    .idx_data  (idx_data[48:0]),
    .open_input(open_input),
    .accept    (accept),
    .head_valid(head_valid),
    .head_data (head_data)
  );

  ebp_frontend_admit #(
    .READ_SLOTS(READ_SLOTS)
  ) u_admit (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .invalidating_next(invalidating_next),
    .bag_ok_next      (bag_ok_next),
    .close_next       (close_next),
    .head_valid       (head_valid),
    .accept           (accept),
    .lookup_hit       (lookup_hit),
    .entry_release    (done),
    .read_release     (slot_freed)
  );

  // bag control
  ebp_frontend_bags u_bags (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .bank_free    (bank_free),
    .accept       (accept),
    .head_last    (head_data[48]),
    .current_bank (current_bank),
    .bag_ok_next  (bag_ok_next),
    .lookup_valid (lookup_valid),
    .lookup_miss  (lookup_miss),
    .lookup_last  (lookup_last),
    .lookup_bag   (lookup_bag),
    .return_sent  (return_sent),
    .return_bank  (return_bank),
    .error_seen   (error_seen),
    .error_bank   (done_bag),
    .end_sent     (end_sent),
    .end_bank     (end_bank),
    .end_ready    (end_ready),
    .end_clear    (end_clear),
    .end_one      (end_one),
    .end_last_seen(end_last_seen),
    .banks_idle   (banks_idle)
  );

  // cache lookup
  assign fill = done & ~done_error;

  ebp_frontend_lookup u_lookup (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .table_base    (table_base),
    .accept        (accept),
    .row           (head_data[31:0]),
    .weight        (head_data[47:32]),
    .last          (head_data[48]),
    .bag           (current_bank),
    .fill_valid    (fill),
    .fill_row      (done_row),
    .fill_codes    (done_codes),
    .invalidating  (invalidating),
    .invalidate_set(invalidate_set),
    .result_valid  (lookup_valid),
    .result_hit    (lookup_hit),
    .result_miss   (lookup_miss),
    .result_row    (lookup_row),
    .result_address(lookup_address),
    .result_weight (lookup_weight),
    .result_last   (lookup_last),
    .result_bag    (lookup_bag),
    .result_codes  (lookup_codes)
  );

  // miss table and reads
  ebp_frontend_table u_table (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .allocate    (lookup_miss),
    .row         (lookup_row),
    .weight      (lookup_weight),
    .bag         (lookup_bag),
    .entry       (entry),
    .read        (table_read),
    .read_entry  (table_read_entry),
    .read_row    (entry_row),
    .read_weight (entry_weight),
    .read_bag    (entry_bag),
    .retire      (done),
    .retire_entry(done_entry),
    .all_free    (all_free)
  );

  ebp_frontend_read #(
    .SLOTS(READ_SLOTS)
  ) u_read (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .allocate   (lookup_miss),
    .address    (lookup_address),
    .entry      (entry),
    .slot_freed (slot_freed),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arid   (axi_arid)
  );

  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // returns
  assign error_seen = done & done_error;

  ebp_frontend_return #(
    .QUEUE_DEPTH(RETURN_QUEUE)
  ) u_return (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .read        (table_read),
    .read_entry  (table_read_entry),
    .entry_row   (entry_row),
    .entry_weight(entry_weight),
    .entry_bag   (entry_bag),
    .queue_count (queue_count),
    .done        (done),
    .done_error  (done_error),
    .done_entry  (done_entry),
    .done_row    (done_row),
    .done_weight (done_weight),
    .done_bag    (done_bag),
    .done_codes  (done_codes)
  );

  // update merge
  ebp_frontend_merge #(
    .QUEUE_DEPTH(RETURN_QUEUE)
  ) u_merge (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .hit          (lookup_hit),
    .hit_last     (lookup_last),
    .hit_bag      (lookup_bag),
    .hit_weight   (lookup_weight),
    .hit_codes    (lookup_codes),
    .push         (fill),
    .push_bag     (done_bag),
    .push_weight  (done_weight),
    .push_codes   (done_codes),
    .queue_count  (queue_count),
    .end_bank     (end_bank),
    .end_ready    (end_ready),
    .end_clear    (end_clear),
    .end_one      (end_one),
    .end_last_seen(end_last_seen),
    .end_sent     (end_sent),
    .return_sent  (return_sent),
    .return_bank  (return_bank),
    .close_next   (close_next),
    .upd_valid    (upd_valid),
    .upd_bank     (upd_bank),
    .upd_end      (upd_end),
    .upd_weight   (upd_weight),
    .upd_codes    (upd_codes)
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

endmodule

