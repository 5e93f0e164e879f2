module ebp_top_bank_join (
  input  logic            core_clk,
  input  logic            core_srst_n,

  input  logic [3:0][1:0] slice_bank_free,
  output logic [1:0]      bank_free
);

  logic [1:0][3:0] drained;
  logic [1:0]      all_drained;

  // one flag per slice and bank
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      drained <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slice = 0; slice < 4; slice++) begin
          drained[bank][slice] <= (drained[bank][slice] & ~all_drained[bank]) | slice_bank_free[slice][bank];
        end
      end
    end
  end

  assign all_drained[0] = &drained[0];
  assign all_drained[1] = &drained[1];

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      bank_free <= 2'd0;
    end else begin
      bank_free <= all_drained;
    end
  end

endmodule
