// AHB-Lite master; the including module declares the ahb_* signals

task automatic ahb_transfer(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
  @(posedge ahb_hclk);
  #(DRIVE_NS);
  ahb_hsel = 1'b1;
  ahb_haddr = {20'd0, offset};
  ahb_htrans = 2'b10;
  ahb_hwrite = write;
  ahb_hsize = 3'd2;
  do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
  #(DRIVE_NS);
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwdata = wdata;
  do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
  rdata = ahb_hrdata;
  error = ahb_hresp;
endtask

task automatic reg_write(input logic [11:0] offset, input logic [31:0] value);
  logic [31:0] unused;
  bit error;
  ahb_transfer(1'b1, offset, value, unused, error);
  if (error) begin
    fail($sformatf("AHB write of %08h to %03h answered ERROR", value, offset));
  end
endtask

task automatic reg_read(input logic [11:0] offset, output logic [31:0] value);
  bit error;
  ahb_transfer(1'b0, offset, 32'd0, value, error);
  if (error) begin
    fail($sformatf("AHB read of %03h answered ERROR", offset));
  end
endtask

// polls a register until the masked bits read as expected
task automatic reg_wait(input logic [11:0] offset, input logic [31:0] mask, input logic [31:0] expected);
  logic [31:0] value;
  bit error;
  do begin
    ahb_transfer(1'b0, offset, 32'd0, value, error);
  end while (error || (value & mask) !== expected);
endtask

// stopped and idle, then table base, centroids of the bench's rows and run
task automatic configure(input int rows);
  reg_wait(REG_SYS, 32'h1, 32'h1);
  reg_wait(REG_STATUS, 32'h3, 32'h1);
  reg_write(REG_BASE_LO, TABLE_BASE[31:0]);
  reg_wait(REG_STATUS, 32'h3, 32'h1);
  reg_write(REG_BASE_HI, {24'd0, TABLE_BASE[39:32]});
  reg_wait(REG_STATUS, 32'h3, 32'h1);
  for (int subspace = 0; subspace < 16; subspace++) begin
    reg_write(REG_CB_ADDR, {20'd0, 4'(subspace), row_code(0, subspace)});
    for (int row = 0; row < rows; row++) begin
      logic [63:0] word;
      word = centroid_word(subspace, row_code(row, subspace));
      reg_write(REG_CB_DATA_LO, word[31:0]);
      reg_write(REG_CB_DATA_HI, word[63:32]);
    end
  end
  reg_write(REG_CTRL, 32'h1);
endtask
