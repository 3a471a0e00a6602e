// Scan shift test of a dirslice netlist, one clock domain at a time.
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS     = 16;
  localparam int RING_CHAIN = 15;
  localparam int PATTERN    = 512;  // random bits after the marker
  localparam int LIMIT      = 2048; // longest chain the test allows
  localparam int MAX_CYCLES = 2 * (LIMIT + 8) + PATTERN + 1;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  // Functional inputs stay open, since every flop takes SI while scan_en is 1.
  dirslice dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int    expected [CHAINS];
  int    measured [CHAINS];
  int    errors;
  int    flops;
  logic  stimulus [CHAINS][MAX_CYCLES];
  logic  response [CHAINS][MAX_CYCLES];

  // CHAIN LIST
  task automatic read_chain_list(input string path);
    int    file;
    int    chain;
    int    length;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read the chain list %s", path);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %d", chain, length) == 2) begin
        if (chain < 0 || chain >= CHAINS || length <= 0) begin
          $display("SCAN FAIL: chain list line '%s' is out of range", line);
          $finish;
        end
        expected[chain] = length;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (expected[index] == 0) begin
        $display("SCAN FAIL: the chain list has no chain %0d", index);
        $finish;
      end
    end
  endtask

  // SHIFT
  // scan_in changes after the falling edge, and scan_out is sampled just before the rising one.
  task automatic shift(input logic [15:0] chains, input bit core, input bit ring, input int cycles);
    logic [31:0] state [CHAINS];
    int          flush;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    flush = (cycles - PATTERN - 1) / 2;

    // zeros, one marker bit, random bits, zeros
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        if (cycle < flush || cycle > flush + PATTERN) begin
          bit_in = 1'b0;
        end else if (cycle == flush) begin
          bit_in = 1'b1;
        end else begin
          bit_in = state[chain][0];
        end
        stimulus[chain][cycle] = bit_in;
        if (chains[chain]) begin
          scan_in[chain] = bit_in;
        end
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #1;
      core_clk = core;
      ring_clk = ring;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // CHECKS
  // A flop's QN feeds the next SI, so a chain of odd length returns the pattern inverted.
  task automatic check(input logic [15:0] chains, input int cycles);
    int flush;
    flush = (cycles - PATTERN - 1) / 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic steady;
      int   length;
      int   mismatches;
      if (!chains[chain]) begin
        for (int cycle = 1; cycle < cycles; cycle++) begin
          if (response[chain][cycle] !== response[chain][0]) begin
            $display("SCAN FAIL: scan_out[%0d] moved while its clock was stopped (cycle %0d)", chain, cycle);
            errors++;
            break;
          end
        end
        continue;
      end

      steady = response[chain][flush];
      if (steady !== 1'b0 && steady !== 1'b1) begin
        $display("SCAN FAIL: scan_out[%0d] is %b after %0d flush cycles", chain, steady, flush);
        errors++;
        continue;
      end
      length = 0;
      for (int cycle = flush + 1; cycle < cycles; cycle++) begin
        if (response[chain][cycle] !== steady) begin
          length = cycle - flush;
          break;
        end
      end
      measured[chain] = length;
      if (length == 0 || flush + length + PATTERN >= cycles) begin
        $display("SCAN FAIL: scan_out[%0d] shows no marker within %0d cycles", chain, cycles - flush);
        errors++;
        continue;
      end
      if (steady !== 1'(length % 2)) begin
        $display("SCAN FAIL: scan_out[%0d] flushes to %b at length %0d", chain, steady, length);
        errors++;
      end
      mismatches = 0;
      for (int offset = 0; offset <= PATTERN; offset++) begin
        if (response[chain][flush + length + offset] !== (stimulus[chain][flush + offset] ^ 1'(length % 2))) begin
          mismatches++;
        end
      end
      if (mismatches) begin
        $display("SCAN FAIL: scan_out[%0d] differs from the pattern in %0d of %0d bits", chain, mismatches, PATTERN + 1);
        errors++;
      end
      if (expected[chain] && length != expected[chain]) begin
        $display("SCAN FAIL: chain %0d is %0d flops long, the chain list gives %0d", chain, length, expected[chain]);
        errors++;
      end
      $display("chain %2d  %-8s  length %5d  %s", chain, chain == RING_CHAIN ? "ring_clk" : "core_clk", length,
               length % 2 ? "inverted" : "true");
    end
  endtask

  function automatic int domain_cycles(input logic [15:0] chains);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chains[chain] && expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    if (longest == 0) begin
      longest = LIMIT;
    end
    if (longest > LIMIT) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the test allows (%0d)", longest, LIMIT);
      $finish;
    end
    return 2 * (longest + 8) + PATTERN + 1;
  endfunction

  // TEST
  initial begin
    string       path;
    logic [15:0] core_chains;
    logic [15:0] ring_chains;
    int          cycles;
    int          total;

    errors = 0;
    foreach (expected[chain]) begin
      expected[chain] = 0;
      measured[chain] = 0;
    end
    if ($value$plusargs("chains=%s", path)) begin
      read_chain_list(path);
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      flops = 0;
    end
    ring_chains = 16'b1 << RING_CHAIN;
    core_chains = ~ring_chains;

    // core_clk alone, then ring_clk alone
    cycles = domain_cycles(core_chains);
    shift(core_chains, 1'b1, 1'b0, cycles);
    check(core_chains, cycles);
    cycles = domain_cycles(ring_chains);
    shift(ring_chains, 1'b0, 1'b1, cycles);
    check(ring_chains, cycles);

    total = 0;
    foreach (measured[chain]) begin
      total += measured[chain];
    end
    $display("flops on the chains: %0d", total);
    if (flops && total != flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      errors++;
    end
    $display("shifted %0d cycles at 10 ns", domain_cycles(core_chains) + domain_cycles(ring_chains));
    if (errors) begin
      $display("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
