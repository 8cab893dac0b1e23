// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 4;
  localparam int MaxCycles = 1 << 15;
  localparam int MinWindow = 64;
  localparam int MaxFlops = MaxCycles / 2;
  // Keep the reads within the extra bits, so that every chain is full at the first
  localparam int Reads = MinWindow;
  localparam int ShownMisses = 4;
  localparam realtime Period = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = 'x;
  wire  [Chains-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  scan_flop_state #(
    .Width (MaxFlops)
  ) u_flop_state ();

  int chain_count;
  int extra;
  int pattern_seed;
  string module_name;
  int length [Chains];
  int inverted [Chains];
  logic driven [Chains][MaxCycles];
  logic observed [Chains][MaxCycles];
  int cycles;
  string flop_list;
  string flop_name [Chains][$];
  bit flop_polarity [Chains][$];
  logic [Reads-1:0] flop_reads [Chains][MaxFlops];
  int first_read;

  // Read the expectations
  function automatic void read_expectations();
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != Chains) begin
      $fatal(1, "FAIL setup: +chain_count=%0d, expected %0d", chain_count, Chains);
    end
    if (!$value$plusargs("extra=%d", extra) || extra < MinWindow) begin
      $fatal(1, "FAIL setup: +extra must be at least %0d", MinWindow);
    end
    if (!$value$plusargs("pattern_seed=%d", pattern_seed)) begin
      pattern_seed = 1;
    end
    if (!$value$plusargs("module=%s", module_name)) begin
      module_name = "design";
    end
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string length_arg;
      string inverted_arg;
      length_arg = $sformatf("length%0d=%%d", chain);
      inverted_arg = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(length_arg, length[chain]) || length[chain] < 1) begin
        $fatal(1, "FAIL setup: no length for chain %0d", chain);
      end
      if (!$value$plusargs(inverted_arg, inverted[chain]) || inverted[chain] > 1) begin
        $fatal(1, "FAIL setup: no inversion for chain %0d", chain);
      end
      if (2 * length[chain] + extra > cycles) begin
        cycles = 2 * length[chain] + extra;
      end
    end
    if (cycles > MaxCycles) begin
      $fatal(1, "FAIL setup: %0d cycles exceed the bench's %0d", cycles, MaxCycles);
    end
    first_read = cycles - Reads;
  endfunction

  // Read the flops of every chain in report order, each with the parity of
  // the inversions from scan_in up to its QN
  function automatic void read_flop_list();
    int file;
    int chain;
    int stage;
    int polarity;
    string name;
    if (!$value$plusargs("flop_list=%s", flop_list)) begin
      $fatal(1, "FAIL setup: no +flop_list");
    end
    file = $fopen(flop_list, "r");
    if (file == 0) begin
      $fatal(1, "FAIL setup: cannot read %s", flop_list);
    end
    while ($fscanf(file, "%d %d %d %s", chain, stage, polarity, name) == 4) begin
      if (chain < 0 || chain >= Chains || stage != flop_name[chain].size() || polarity > 1) begin
        $fatal(1, "FAIL setup: %s: bad entry %0d %0d %0d %s", flop_list, chain, stage, polarity, name);
      end
      flop_name[chain].push_back(name);
      flop_polarity[chain].push_back(polarity[0]);
    end
    $fclose(file);
    for (int index = 0; index < Chains; index++) begin
      if (flop_name[index].size() != length[index]) begin
        $fatal(1, "FAIL setup: %s lists %0d flops for chain %0d, expected %0d", flop_list,
               flop_name[index].size(), index, length[index]);
      end
    end
  endfunction

  // Compare each flop's reads with the driven bits at its stage. A swap of two
  // flops in the report shows unless their stages saw the same bits at every
  // read, or the complement, so count such stages too.
  function automatic void check_order(int chain, output int misses, output int alike, output string detail);
    bit windows [logic [Reads-1:0]];
    misses = 0;
    alike = 0;
    detail = "";
    for (int stage = 0; stage < length[chain]; stage++) begin
      logic [Reads-1:0] window;
      logic [Reads-1:0] expected;
      for (int read = 0; read < Reads; read++) begin
        window[read] = driven[chain][first_read + read - 1 - stage];
      end
      expected = window ^ {Reads{flop_polarity[chain][stage]}};
      if (window[Reads-1]) begin
        window = ~window;
      end
      if (windows.exists(window)) begin
        alike++;
      end
      windows[window] = 1'b1;
      if (flop_reads[chain][stage] !== expected) begin
        misses++;
        if (misses <= ShownMisses) begin
          int read;
          read = 0;
          while (flop_reads[chain][stage][read] === expected[read]) begin
            read++;
          end
          detail = {detail, misses > 1 ? "; " : "", $sformatf("%s (stage %0d) expected %b, saw %b at read %0d",
                    flop_name[chain][stage], stage, expected[read], flop_reads[chain][stage][read], read)};
        end
      end
    end
  endfunction

  // Step a 32-bit xorshift, one per chain, so that the chains carry different bits
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Find the shortest delay and polarity under which the bits seen match the
  // bits driven over at least MinWindow cycles, for the failure report
  function automatic void find_delay(int chain, output int delay, output int polarity);
    delay = -1;
    polarity = 0;
    for (int candidate = 0; candidate <= cycles - MinWindow && delay < 0; candidate++) begin
      for (int flip = 0; flip < 2 && delay < 0; flip++) begin
        bit aligned = 1'b1;
        for (int bit_index = 0; bit_index + candidate < cycles && aligned; bit_index++) begin
          aligned = observed[chain][bit_index + candidate] === (driven[chain][bit_index] ^ flip[0]);
        end
        if (aligned) begin
          delay = candidate;
          polarity = flip;
        end
      end
    end
  endfunction

  initial begin
    logic [31:0] state [Chains];
    int passed;
    int failed;

    $timeformat(-9, 0, " ns", 0);
    read_expectations();
    read_flop_list();
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1)) ^ (pattern_seed << 8);
      if (state[chain] == '0) begin
        state[chain] = 32'h1;
      end
      $display("chain %0d: expect %0d flops, %s, over %0d cycles", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted", cycles);
    end

    // Shift with scan_en high and rst_n released, sampling scan_out on each
    // falling edge before the next bit is driven. Over the last Reads cycles,
    // with every chain full, also read each flop's QN there. The reads take no
    // time, so the chains hold still while they are read.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= first_read) begin
        u_flop_state.sample();
        for (int chain = 0; chain < Chains; chain++) begin
          for (int stage = 0; stage < length[chain]; stage++) begin
            flop_reads[chain][stage][cycle - first_read] = u_flop_state.state[chain][stage];
          end
        end
      end
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        driven[chain][cycle] = state[chain][0];
      end
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = driven[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("shift: cycle %0d of %0d at %t", cycle, cycles, $realtime);
      end
    end

    // Compare every bit that has come out with the bit driven that many cycles before
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int first_mismatch;
      int mismatches;
      int unknowns;
      int first_unknown;
      int delay;
      int polarity;
      int order_misses;
      int alike;
      string order_detail;
      string message;
      first_mismatch = -1;
      first_unknown = -1;
      mismatches = 0;
      unknowns = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = driven[chain][cycle - length[chain]] ^ inverted[chain][0];
        if ($isunknown(observed[chain][cycle])) begin
          unknowns++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
          end
        end
        if (observed[chain][cycle] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      // Check every flop against the report's order
      check_order(chain, order_misses, alike, order_detail);
      if (order_misses == 0) begin
        $display("order: chain %0d: %0d flops in report order, each read at %0d stops%s", chain, length[chain],
                 Reads, alike == 0 ? "" : $sformatf(", %0d stages not told apart from an earlier one", alike));
      end
      else begin
        $display("order: chain %0d: %0d of %0d flops differ from the report order, first %s", chain,
                 order_misses, length[chain], order_detail);
      end

      if (mismatches == 0 && order_misses == 0) begin
        passed++;
        $display("PASS chain %0d: scan_in[%0d] -> scan_out[%0d], %0d bits through %0d flops, %s",
                 chain, chain, chain, cycles - length[chain], length[chain],
                 inverted[chain] ? "inverted" : "not inverted");
      end
      else if (mismatches == 0) begin
        failed++;
        message = $sformatf("FAIL chain %0d: the stream matches %0d flops, %s, ", chain, length[chain],
                            inverted[chain] ? "inverted" : "not inverted");
        message = {message, $sformatf("but %0d of %0d flops differ from the report order, first %s", order_misses,
                                      length[chain], order_detail)};
        $display("%s", message);
        $error("scan chain %0d is out of report order", chain);
      end
      else begin
        failed++;
        find_delay(chain, delay, polarity);
        message = $sformatf("FAIL chain %0d: expected %0d flops, %s; observed %s; ", chain, length[chain],
                            inverted[chain] ? "inverted" : "not inverted",
                            delay < 0 ? "no delay that matches" :
                              $sformatf("%0d flops, %s", delay, polarity ? "inverted" : "not inverted"));
        message = {message, $sformatf("first mismatch at bit %0d (cycle %0d): expected %b, saw %b; ",
                                      first_mismatch - length[chain], first_mismatch,
                                      driven[chain][first_mismatch - length[chain]] ^ inverted[chain][0],
                                      observed[chain][first_mismatch])};
        message = {message, $sformatf("%0d of %0d bits wrong, %0d unknown after the fill", mismatches,
                                      cycles - length[chain], unknowns)};
        if (first_unknown >= 0) begin
          message = {message, $sformatf(", first at cycle %0d", first_unknown)};
        end
        $display("%s", message);
        $error("scan chain %0d does not shift", chain);
      end
    end

    $display("scan shift: %s %0d of %0d chains pass", module_name, passed, Chains);
    $finish;
  end

endmodule
