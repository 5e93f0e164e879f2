package ebp_check_pkg;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam real AHB_PERIOD_NS = 2.5;
  localparam real DRIVE_NS = 0.1;

  localparam logic [39:0] TABLE_BASE = 40'h00_1000_0000;
  localparam int MEMORY_LATENCY = 24;

  // register offsets
  localparam logic [11:0] REG_SYS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_CB_ADDR = 12'h018;
  localparam logic [11:0] REG_CB_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_CB_DATA_HI = 12'h020;
  localparam logic [11:0] REG_HITS = 12'h024;

  // rows 0 to 15 hold code 16s + row in subspace s, so each subspace uses a run of codes
  localparam int ROWS = 16;

  function automatic logic [7:0] row_code(input int row, input int subspace);
    return 8'(16 * subspace + row);
  endfunction

  function automatic logic [127:0] row_word(input int row);
    logic [127:0] word;
    for (int subspace = 0; subspace < 16; subspace++) begin
      word[8 * subspace +: 8] = row_code(row, subspace);
    end
    return word;
  endfunction

  function automatic logic signed [7:0] centroid_value(input int subspace, input int code, input int dimension);
    return 8'(code * 3 + dimension * 29 + subspace * 7 - 100);
  endfunction

  function automatic logic [63:0] centroid_word(input int subspace, input int code);
    logic [63:0] word;
    for (int dimension = 0; dimension < 8; dimension++) begin
      word[8 * dimension +: 8] = centroid_value(subspace, code, dimension);
    end
    return word;
  endfunction

  // every failure is counted, so that the verdict line can't pass after one
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  function automatic logic [63:0] index_word(input int row, input logic signed [15:0] weight, input bit last);
    return {15'd0, last, weight, 32'(row)};
  endfunction

endpackage
