// the including module declares CHAINS, shift_clk, scan_in and scan_out, and holds
// scan_en and test_mode high

localparam real SHIFT_PERIOD_NS = 10.0;
localparam int MAX_CYCLES = 8192;
localparam int SPARE_CYCLES = 96;

int chain_length [CHAINS];
bit presented [CHAINS][MAX_CYCLES];
logic observed [CHAINS][MAX_CYCLES];
int failures = 0;

always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

function automatic bit next_bit(inout logic [31:0] state);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state[0];
endfunction

// the shift that best explains what came out, for the report
function automatic string best_fit(input int chain, input int cycles);
  int best_shift;
  int best_agree;
  bit best_inverted;
  best_shift = -1;
  best_agree = -1;
  best_inverted = 0;
  for (int shift = 1; shift + 64 < cycles; shift++) begin
    for (int inverted = 0; inverted < 2; inverted++) begin
      int agree;
      agree = 0;
      for (int cycle = shift; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] === (presented[chain][cycle - shift + 1] ^ inverted[0])) begin
          agree++;
        end
      end
      if (agree > best_agree) begin
        best_agree = agree;
        best_shift = shift;
        best_inverted = inverted[0];
      end
    end
  end
  return $sformatf("best fit %0d flops%s, %0d of %0d cycles", best_shift, best_inverted ? " inverted" : "",
                   best_agree, cycles - best_shift);
endfunction

initial begin
  int longest;
  int cycles;
  logic [31:0] state [CHAINS];

  longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (!$value$plusargs($sformatf("length_%0d=%%d", chain), chain_length[chain])) begin
      $error("no +length_%0d given", chain);
      failures++;
      chain_length[chain] = 1;
    end
    if (chain_length[chain] > longest) begin
      longest = chain_length[chain];
    end
    state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
  end
  cycles = longest + SPARE_CYCLES;
  if (cycles > MAX_CYCLES) begin
    $fatal(1, "chains of %0d flops are longer than the bench allows", longest);
  end

  // value on scan_in at edge k, and scan_out after it
  scan_in = '0;
  for (int cycle = 1; cycle < cycles; cycle++) begin
    @(negedge shift_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][cycle - 1] = scan_out[chain];
      presented[chain][cycle] = next_bit(state[chain]);
      scan_in[chain] = presented[chain][cycle];
    end
  end

  // a chain of n flops shows at edge k what went in at edge k - n + 1, not inverted
  for (int chain = 0; chain < CHAINS; chain++) begin
    int wrong;
    int unknown;
    wrong = 0;
    unknown = 0;
    for (int cycle = chain_length[chain]; cycle < cycles - 1; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end else if (observed[chain][cycle] !== presented[chain][cycle - chain_length[chain] + 1]) begin
        wrong++;
      end
    end
    if (wrong == 0 && unknown == 0) begin
      $display("chain %0d: %0d flops, %0d bits shifted through", chain, chain_length[chain], cycles - 1 - chain_length[chain]);
    end else begin
      $error("chain %0d: %0d flops expected, %0d wrong and %0d unknown bits; %s", chain, chain_length[chain],
             wrong, unknown, best_fit(chain, cycles - 1));
      failures++;
    end
  end

  $display("FIGURE scan_chains_failing %0d", failures);
  $display("%s", failures == 0 ? "SCAN PASS" : "SCAN FAIL");
  $finish;
end
