// Scan shift through every chain of a gate netlist, against traced lengths and polarities
module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxBits = 1 << 15;
  localparam int MinCompared = 64;

  logic        clk_core = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ilkn_bridge dut (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b1),
    .rst_half_n (1'b1),
    .rst_port_n (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int   length [Chains];
  bit   inverted [Chains];
  bit   pattern [Chains][MaxBits];
  logic observed [Chains][MaxBits];
  int   cycles;

  // Expected chains, a line each: chain, flops, inversion
  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inversion;
    int    count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= Chains || flops < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = flops;
      inverted[chain] = inversion[0];
      count++;
    end
    if (!$feof(file) || count != Chains) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains read from %s", count, Chains, path);
    end
    $fclose(file);
  endtask

  // Patterns: alternate walking-one and walking-zero words, then pseudo-random bits
  task automatic make_patterns();
    int longest = 0;
    int walking;
    bit [31:0] state;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    walking = longest + MinCompared;
    cycles = 2 * longest + 2 * MinCompared;
    if (cycles > MaxBits) begin
      $fatal(1, "SCAN SHIFT FAIL: chains of %0d flops exceed the bench", longest);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < walking) begin
          pattern[chain][cycle] = ((cycle % 64) == ((cycle / 64 + 3 * chain) % 64)) ^ ((cycle / 64) % 2 == 1);
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain][cycle] = state[0];
        end
      end
    end
  endtask

  // scan_out is sampled just before each rising edge, so bit n of a chain of
  // length L comes back before edge n + L.
  task automatic shift();
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  function automatic bit follows(int chain, int source, int delay, bit flip);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Which scan input a broken chain follows, and after how many flops
  function automatic string diagnose(int chain);
    for (int source = 0; source < Chains; source++) begin
      for (int delay = 0; delay <= cycles - MinCompared; delay++) begin
        for (int flip = 0; flip < 2; flip++) begin
          if (follows(chain, source, delay, flip[0])) begin
            return $sformatf("scan_out follows scan_in[%0d] after %0d flops, %s", source, delay,
                             flip ? "inverted" : "true");
          end
        end
      end
    end
    return "scan_out follows no scan input at any length";
  endfunction

  initial begin
    automatic int failed = 0;
    automatic string failed_list = "";
    read_chains();
    make_patterns();
    shift();

    for (int chain = 0; chain < Chains; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %2d: %0d flops, %s, %0d bits compared, pass", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", cycles - length[chain]);
      end else begin
        $display("chain %2d: %0d flops, %s, %0d of %0d bits wrong from cycle %0d, FAIL: %s", chain,
                 length[chain], inverted[chain] ? "inverted" : "true", wrong, cycles - length[chain],
                 first_wrong, diagnose(chain));
        failed++;
        failed_list = {failed_list, $sformatf(" %0d", chain)};
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", Chains, cycles);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: chains%s", failed_list);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
