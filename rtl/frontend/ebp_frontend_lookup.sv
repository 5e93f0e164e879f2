module ebp_frontend_lookup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [35:0]  table_base,

  // accepted index
  input  logic         accept,
  input  logic [31:0]  row,
  input  logic [15:0]  weight,
  input  logic         last,
  input  logic         bag,

  // line fill
  input  logic         fill_valid,
  input  logic [31:0]  fill_row,
  input  logic [127:0] fill_codes,

  // tag clearing
  input  logic         invalidating,
  input  logic [7:0]   invalidate_set,

  // lookup result
  output logic         result_valid,
  output logic         result_hit,
  output logic         result_miss,
  output logic [31:0]  result_row,
  output logic [35:0]  result_address,
  output logic [15:0]  result_weight,
  output logic         result_last,
  output logic         result_bag,
  output logic [127:0] result_codes
);

  logic [3:0]   lookup_bank;
  logic [3:0]   fill_bank;
  logic [3:0]   tag_enable;
  logic [3:0]   tag_write;
  logic [7:0]   tag_address [4];
  logic [31:0]  tag_wdata;
  logic [31:0]  tag_rdata [4];
  logic [3:0]   data_enable;
  logic [7:0]   data_address [4];
  logic [127:0] data_rdata [4];
  logic [7:0]   tag_fill_set;

  logic         stage_valid;
  logic [31:0]  stage_row;
  logic [1:0]   stage_select;
  logic [15:0]  stage_weight;
  logic         stage_last;
  logic         stage_bag;
  logic [31:0]  tag_word;
  logic         tag_hit;

  // bank access
  assign tag_fill_set = invalidating ? invalidate_set : fill_row[9:2];
  assign tag_wdata = {9'd0, ~invalidating, fill_row[31:10]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    // a fill that meets a lookup on its bank is dropped, and the row misses again later
    assign lookup_bank[bank] = accept & (row[1:0] == 2'(bank));
    assign fill_bank[bank] = fill_valid & ~invalidating & ~lookup_bank[bank] & (fill_row[1:0] == 2'(bank));

    assign tag_enable[bank] = lookup_bank[bank] | fill_bank[bank] | invalidating;
    assign tag_write[bank] = fill_bank[bank] | invalidating;
    assign tag_address[bank] = lookup_bank[bank] ? row[9:2] : tag_fill_set;

    assign data_enable[bank] = lookup_bank[bank] | fill_bank[bank];
    assign data_address[bank] = lookup_bank[bank] ? row[9:2] : fill_row[9:2];

    ebp_ram_256x32 u_tag (
      .clk    (clk),
      .srst_n (reset_n),
      .scan_en(scan_en),
      .enable (tag_enable[bank]),
      .write  (tag_write[bank]),
      .addr   (tag_address[bank]),
      .wdata  (tag_wdata),
      .rdata  (tag_rdata[bank])
    );

    ebp_ram_256x128 u_data (
      .clk    (clk),
      .srst_n (reset_n),
      .scan_en(scan_en),
      .enable (data_enable[bank]),
      .write  (fill_bank[bank]),
      .addr   (data_address[bank]),
      .wdata  (fill_codes),
      .rdata  (data_rdata[bank])
    );
  end

  // E1: banks read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  // The bank select has a register of its own, because its 160 selects would otherwise
  // load the low row bits that start the read address add.
  always_ff @(posedge clk) begin
    stage_row <= row;
    stage_select <= row[1:0];
    stage_weight <= weight;
    stage_last <= last;
    stage_bag <= bag;
  end

  // E2: tag compare
  assign tag_word = tag_rdata[stage_select];
  assign tag_hit = tag_word[22] & (tag_word[21:0] == stage_row[31:10]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_miss <= 1'b0;
    end else begin
      result_valid <= stage_valid;
      result_hit <= stage_valid & tag_hit;
      result_miss <= stage_valid & ~tag_hit;
    end
  end

  // read address of the row, in units of 16 bytes, ready in case of a miss
  always_ff @(posedge clk) begin
    result_address <= table_base + {4'd0, stage_row};
  end

  always_ff @(posedge clk) begin
    result_row <= stage_row;
    result_weight <= stage_weight;
    result_last <= stage_last;
    result_bag <= stage_bag;
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      result_codes <= data_rdata[stage_select];
    end
  end

endmodule
