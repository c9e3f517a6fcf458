// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_setup::*;

  localparam int CHAINS = 16;

  logic clock = 1'b0;
  logic clk_run = 1'b1;
  logic axi_clk_run = 1'b1;
  wire clk = clock & clk_run;
  wire axi_clk = clock & axi_clk_run;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so they are X throughout the shift.
  joliet_xp dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD_NS) clock = ~clock;

  logic sent [CHAINS][SHIFT_CYCLES];
  logic [1:0] seen [CHAINS][SHIFT_CYCLES];
  int shifted [CHAINS];
  int moved [CHAINS];
  logic [CHAINS-1:0] last_out;
  logic [CHAINS-1:0] clocked = '1;

  // Send a lone one, at a different bit in each chain, then random bits
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < WALK_BITS)
      return cycle == chain;
    return $urandom() & 1;
  endfunction

  // Shift for some cycles with either clock or both
  // Each chain records its samples by the edges of its own clock. Across an
  // edge of the other clock alone, its scan_out must hold.
  task automatic shift(int cycles, bit run_clk, bit run_axi_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!clocked[chain] && scan_out[chain] !== last_out[chain])
          moved[chain]++;
        clocked[chain] = (AXI_CHAINS[chain] ? run_axi_clk : run_clk) && shifted[chain] < SHIFT_CYCLES;
        if (clocked[chain]) begin
          seen[chain][shifted[chain]] = {$isunknown(scan_out[chain]), scan_out[chain] === 1'b1};
          sent[chain][shifted[chain]] = pattern_bit(chain, shifted[chain]);
          scan_in[chain] = sent[chain][shifted[chain]];
          shifted[chain]++;
        end
      end
      clk_run = run_clk;
      axi_clk_run = run_axi_clk;
      last_out = scan_out;
    end
  endtask

  initial begin
    int found [CHAINS];
    int inverted [CHAINS];
    int dummy;
    dummy = $urandom(SEED);
    $display("scan shift: %0d cycles of %0d ns per chain, scan_en high, resets inactive",
      SHIFT_CYCLES, 2 * HALF_PERIOD_NS);

    // Fill the chains, then stop each clock in turn, then flush
    shift(SHIFT_CYCLES / 2, 1'b1, 1'b1);
    $display("scan shift: %0d cycles on both clocks", SHIFT_CYCLES / 2);
    shift(HOLD_CYCLES, 1'b1, 1'b0);
    $display("scan shift: %0d cycles on clk alone", HOLD_CYCLES);
    shift(HOLD_CYCLES, 1'b0, 1'b1);
    $display("scan shift: %0d cycles on axi_clk alone", HOLD_CYCLES);
    shift(SHIFT_CYCLES - SHIFT_CYCLES / 2 - HOLD_CYCLES, 1'b1, 1'b1);
    $display("scan shift: %0d cycles on both clocks", SHIFT_CYCLES - SHIFT_CYCLES / 2 - HOLD_CYCLES);

    // Find each chain's delay and parity
    // A delay of d matches when every bit from edge d on equals the bit sent
    // d edges earlier, inverted or not, and no earlier delay does.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = -1;
      inverted[chain] = 0;
      for (int delay = 1; delay <= shifted[chain] - MIN_COMPARED && found[chain] < 0; delay++) begin
        for (int parity = 0; parity < 2 && found[chain] < 0; parity++) begin
          bit match;
          match = 1;
          for (int cycle = delay; cycle < shifted[chain] && match; cycle++)
            if (seen[chain][cycle][1] || (seen[chain][cycle][0] != (sent[chain][cycle - delay] ^ parity)))
              match = 0;
          if (match) begin
            found[chain] = delay;
            inverted[chain] = parity;
          end
        end
      end
      if (found[chain] < 0)
        $display("scan shift: chain %0d length none, %0d edges, moved %0d", chain, shifted[chain], moved[chain]);
      else
        $display("scan shift: chain %0d length %0d %s, %0d edges, moved %0d", chain, found[chain],
          inverted[chain] ? "inverted" : "true", shifted[chain], moved[chain]);
    end
    $display("scan shift: simulation done");
    $finish;
  end

endmodule
