// Shifts known streams through every scan chain and checks what its outputs return.
`timescale 1ns/1ps

module kva_scan_shifter #(
  parameter int CHAINS = 16
) (
  output logic shift_clock,
  output logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD_NS = 10.0;
  localparam int WALK_BITS = 32;
  localparam int EXTRA_BITS = 64;
  localparam int SEARCH_CYCLES = 16;

  // These start with their declarations, since the bench loads the chain list at time 0.
  int length [CHAINS] = '{default: -1};   // flops of each chain from the chain list
  int errors = 0;
  int bits_checked = 0;
  int bits_captured = 0;
  logic [CHAINS-1:0] samples [];
  string flop_names [CHAINS][$];           // nearest scan_in first
  bit flop_inverts [CHAINS][$];            // 0 where a flop passes its bit on uninverted
  bit parity_before [CHAINS][$];           // inversions before each flop, and after the last

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
  end

  // CHAIN LIST
  // A chain's summary line gives its ports and flop count, and a line for each flop follows.
  // A flop whose bit reaches the next flop uninverted (a synchronizer's first stage, whose QN
  // goes through an inverter) is marked not_inverting. Lockup latches open on the low phase
  // behind the cell before them, so they add no shift cycle.
  task automatic load_chains(input string path, input int port_offset);
    int file;
    int chain;
    int port_in;
    int port_out;
    int flops;
    int port;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot read the chain list %s", path);
      errors++;
      return;
    end
    port = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] flops %d", chain, port_in, port_out, flops) != 4) begin
        string name;
        string mark;
        real x;
        real y;
        if (port >= 0 && port < CHAINS && $sscanf(line, "%s", name) == 1 && name.substr(0, 11) != "scan_lockup_") begin
          flop_names[port].push_back(name);
          flop_inverts[port].push_back(!($sscanf(line, "%s %f %f %s", name, x, y, mark) == 4 && mark == "not_inverting"));
        end
        continue;
      end
      port = port_in + port_offset;
      if (port_in != port_out || port < 0 || port >= CHAINS || flops < 1) begin
        $error("%s: chain %0d has ports %0d and %0d with %0d flops", path, chain, port_in, port_out, flops);
        errors++;
      end else if (length[port] >= 0) begin
        $error("%s: scan_in[%0d] is listed twice", path, port);
        errors++;
      end else begin
        length[port] = flops;
      end
    end
    $fclose(file);

    foreach (flop_inverts[chain]) begin
      parity_before[chain].delete();
      parity_before[chain].push_back(1'b0);
      foreach (flop_inverts[chain][flop]) begin
        parity_before[chain].push_back(parity_before[chain][flop] ^ flop_inverts[chain][flop]);
      end
    end
  endtask

  // PATTERN
  // A walking one, a walking zero, then random bits, each with a phase and seed of its own
  // chain, so that two chains crossed or swapped give different streams.
  function automatic bit pattern(input int chain, input int index, input int unsigned seed);
    int unsigned mix;
    if (index < WALK_BITS) begin
      return index == chain % WALK_BITS;
    end
    if (index < 2 * WALK_BITS) begin
      return index - WALK_BITS != chain % WALK_BITS;
    end
    mix = seed ^ (chain * 32'h9E3779B1) ^ (index * 32'h85EBCA77);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A2D39;
    mix = mix ^ (mix >> 15);
    return mix[31];
  endfunction

  // An SDFH cell has QN only, so a chain inverts once for each flop that is not marked.
  function automatic bit expected(input int chain, input int cycle, input int delay, input bit invert,
                                  input int unsigned seed);
    return pattern(chain, cycle - delay, seed) ^ invert;
  endfunction

  // Inversions on the way from scan_in to the input of a chain's flop at a position (1 nearest
  // scan_in), or to scan_out after the last flop.
  function automatic bit inversions_before(input int chain, input int position);
    int index;
    index = position - 1 < parity_before[chain].size() - 1 ? position - 1 : parity_before[chain].size() - 1;
    return index < 0 ? 1'b0 : parity_before[chain][index];
  endfunction

  // SHIFT
  // Inputs change on the falling edge, outputs are sampled 1 ns before the rising edge, so
  // the sample of cycle j holds the bit that entered at cycle j minus the chain's length.
  task automatic shift(input int unsigned seed);
    int longest;
    int total;

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    // The longest chain fills, then returns its own length of bits and more.
    total = 2 * longest + 2 * WALK_BITS + EXTRA_BITS;
    samples = new[total];

    for (int cycle = 0; cycle < total; cycle++) begin
      shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle, seed);
      end
      #(PERIOD_NS * 0.4);
      samples[cycle] = scan_out;
      #(PERIOD_NS * 0.1);
      shift_clock = 1'b1;
      #(PERIOD_NS * 0.5);
    end
    shift_clock = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, seed);
    end
  endtask

  // CHECK
  task automatic check_chain(input int chain, input int unsigned seed);
    int delay;
    bit invert;
    int mismatches;
    int unknowns;
    int first;
    logic got;
    logic first_got;
    bit first_expected;
    int found_delay;
    bit found_invert;

    delay = length[chain];
    if (delay < 0) begin
      $error("scan_in[%0d]: no chain in the chain list", chain);
      errors++;
      return;
    end
    if (flop_inverts[chain].size() != delay) begin
      $error("scan_in[%0d]: the chain list names %0d flops where its summary gives %0d", chain,
             flop_inverts[chain].size(), delay);
      errors++;
    end
    invert = inversions_before(chain, delay + 1);
    mismatches = 0;
    unknowns = 0;
    first = -1;
    for (int cycle = delay; cycle < samples.size(); cycle++) begin
      got = samples[cycle][chain];
      if (got !== expected(chain, cycle, delay, invert, seed)) begin
        mismatches++;
        if ($isunknown(got)) begin
          unknowns++;
        end
        if (first < 0) begin
          first = cycle - delay;
          first_got = got;
          first_expected = expected(chain, cycle, delay, invert, seed);
        end
      end
    end
    bits_checked += samples.size() - delay;

    if (mismatches == 0) begin
      $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0s, %0d bits returned, pass",
               chain, chain, delay, invert ? "inverting" : "not inverting", samples.size() - delay);
      return;
    end

    // Search nearby delays and both polarities for the stream that the output does follow.
    found_delay = -1;
    found_invert = 1'b0;
    for (int trial = delay - SEARCH_CYCLES; trial <= delay + SEARCH_CYCLES && found_delay < 0; trial++) begin
      for (int polarity = 0; polarity < 2 && found_delay < 0; polarity++) begin
        bit same;
        if (trial < 1) begin
          continue;
        end
        same = 1'b1;
        for (int cycle = delay + SEARCH_CYCLES; cycle < samples.size() && same; cycle++) begin
          same = samples[cycle][chain] === expected(chain, cycle, trial, polarity[0], seed);
        end
        if (same) begin
          found_delay = trial;
          found_invert = polarity[0];
        end
      end
    end

    $error("chain scan_in[%0d] to scan_out[%0d]: %0d of %0d bits wrong (%0d unknown), first at bit %0d (got %b, expected %b)",
           chain, chain, mismatches, samples.size() - delay, unknowns, first, first_got, first_expected);
    if (found_delay >= 0) begin
      $display("  the output follows the input after %0d cycles, %0s, where the chain list gives %0d flops, %0s",
               found_delay, found_invert ? "inverted" : "not inverted", delay, invert ? "inverted" : "not inverted");
    end else begin
      $display("  the output follows the input at no delay from %0d to %0d cycles in either polarity",
               delay - SEARCH_CYCLES, delay + SEARCH_CYCLES);
    end
    errors++;
  endtask

  // CAPTURE
  // A load of known bits into every chain, one rising edge with scan_en low that the bench
  // brackets, and an unload that loads the next pattern: sample j of a chain is the bit that the
  // flop j places from scan_out captured. No flop may capture an unknown.
  //
  // Load 0 puts every register at 0 and load 1 at 1, others are random. The bit that ends in
  // flop k (1 nearest scan_in) enters at cycle longest - k and is inverted by each inverting
  // flop before it.
  function automatic bit load_bit(input int chain, input int cycle, input int longest, input int load,
                                  input int unsigned seed);
    int position;
    if (load > 1) begin
      return pattern(chain, cycle, seed + load);
    end
    position = longest - cycle;
    return load[0] ^ inversions_before(chain, position);
  endfunction

  function automatic int longest_chain();
    int longest;
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    return longest;
  endfunction

  task automatic load(input int load_number, input int unsigned seed);
    int longest;
    longest = longest_chain();
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load_bit(chain, cycle, longest, load_number, seed);
      end
      #(PERIOD_NS * 0.5);
      shift_clock = 1'b1;
      #(PERIOD_NS * 0.5);
    end
    shift_clock = 1'b0;
  endtask

  task automatic pulse();
    #(PERIOD_NS * 0.5);
    shift_clock = 1'b1;
    #(PERIOD_NS * 0.5);
    shift_clock = 1'b0;
  endtask

  task automatic unload_check(input int load_number, input int next_load, input int unsigned seed);
    int longest;
    int unknown_chains;
    int unknown_bits;
    int named;
    longest = longest_chain();
    samples = new[longest];
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load_bit(chain, cycle, longest, next_load, seed);
      end
      #(PERIOD_NS * 0.4);
      samples[cycle] = scan_out;
      #(PERIOD_NS * 0.1);
      shift_clock = 1'b1;
      #(PERIOD_NS * 0.5);
    end
    shift_clock = 1'b0;

    unknown_chains = 0;
    unknown_bits = 0;
    named = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknowns;
      if (length[chain] < 1) begin
        continue;
      end
      unknowns = 0;
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        if ($isunknown(samples[cycle][chain])) begin
          int position;
          unknowns++;
          position = length[chain] - 1 - cycle;
          if (named < 12) begin
            $display("  scan_out[%0d] flop %0d of %0d captured an unknown: %s", chain, position, length[chain],
                     position < flop_names[chain].size() ? flop_names[chain][position] : "(not in the chain list)");
            named++;
          end
        end
      end
      bits_captured += length[chain];
      if (unknowns > 0) begin
        unknown_chains++;
        unknown_bits += unknowns;
      end
    end
    if (unknown_bits > 0) begin
      $error("capture after load %0d (%s): %0d flops on %0d chains captured an unknown", load_number,
             load_number == 0 ? "every register 0" : load_number == 1 ? "every register 1" : "random",
             unknown_bits, unknown_chains);
      errors++;
    end
  endtask

  // VERDICT
  task automatic report();
    int flops;
    flops = 0;
    foreach (length[chain]) begin
      flops += length[chain] > 0 ? length[chain] : 0;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d bits returned, %0d bits captured known", CHAINS, flops,
               bits_checked, bits_captured);
    end else begin
      $display("SCAN FAIL: %0d errors over %0d chains", errors, CHAINS);
    end
  endtask

endmodule
