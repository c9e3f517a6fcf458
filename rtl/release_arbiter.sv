// Release arbiter, two stages

module release_arbiter (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,
  input  logic [127:0] requests,
  input  logic         requests_changed,
  input  logic         take,
  output logic         winner_valid,
  output logic [6:0]   winner
);

  localparam int ENTRIES = 128;
  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 8;

  logic [GROUPS-1:0] later_group;
  logic [GROUPS-1:0] picked_group;
  logic [GROUP_SIZE-1:0] later_entry;
  logic [ENTRIES-1:0] upper;
  logic recompute;
  logic refresh;
  logic stage_clock;
  logic winner_clock;

  logic [GROUPS-1:0] next_upper_any;
  logic [GROUPS-1:0][2:0] next_upper_index;
  logic [GROUPS-1:0] next_any;
  logic [GROUPS-1:0][2:0] next_index;

  logic [GROUPS-1:0] upper_any;
  logic [GROUPS-1:0][2:0] upper_index;
  logic [GROUPS-1:0] any;
  logic [GROUPS-1:0][2:0] index;

  // Mark entries after the last pick
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int e = 0; e < GROUP_SIZE; e++) begin
        upper[g*GROUP_SIZE+e] = later_group[g] | (picked_group[g] & later_entry[e]);
      end
    end
  end

  // Find the lowest request in each group, with and without the mask
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      next_upper_any[g] = 1'b0;
      next_upper_index[g] = '0;
      next_any[g] = 1'b0;
      next_index[g] = '0;
      for (int e = GROUP_SIZE - 1; e >= 0; e--) begin
        if (requests[g*GROUP_SIZE+e]) begin
          next_any[g] = 1'b1;
          next_index[g] = 3'(e);
        end
        if (requests[g*GROUP_SIZE+e] && upper[g*GROUP_SIZE+e]) begin
          next_upper_any[g] = 1'b1;
          next_upper_index[g] = 3'(e);
        end
      end
    end
  end

  // Recompute after any change to the requests, then refresh the winner
  // A mask change always comes with a request change, because a pick clears its own entry.
  always_ff @(posedge clk) begin
    if (clear) begin
      recompute <= 1'b0;
      refresh <= 1'b0;
    end else begin
      recompute <= requests_changed;
      refresh <= recompute;
    end
  end

  // Register the group winners
  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (recompute | clear),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (clear) begin
      upper_any <= '0;
      upper_index <= '0;
      any <= '0;
      index <= '0;
    end else begin
      upper_any <= next_upper_any;
      upper_index <= next_upper_index;
      any <= next_any;
      index <= next_index;
    end
  end

  // Find the lowest group of each kind
  logic [GROUPS-1:0] upper_first;
  logic [GROUPS-1:0] any_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      upper_first[g] = upper_any[g];
      any_first[g] = any[g];
      for (int h = 0; h < g; h++) begin
        if (upper_any[h]) begin
          upper_first[g] = 1'b0;
        end
        if (any[h]) begin
          any_first[g] = 1'b0;
        end
      end
    end
  end

  // Encode both, then prefer the masked search
  logic [6:0] upper_winner;
  logic [6:0] any_winner;
  logic [6:0] next_winner;

  always_comb begin
    upper_winner = '0;
    any_winner = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (upper_first[g]) begin
        upper_winner = upper_winner | {4'(g), upper_index[g]};
      end
      if (any_first[g]) begin
        any_winner = any_winner | {4'(g), index[g]};
      end
    end
    next_winner = |upper_any ? upper_winner : any_winner;
  end

  // Register the winner
  // The winner shows a bitmap change three cycles after the edge that made it, so it
  // still names the last pick in the two cycles after the pick. No pick can use it then,
  // because the next pick waits for that line's fourth read, at least four cycles later.
  clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (refresh | clear),
    .test_enable (scan_en),
    .gclk        (winner_clock)
  );

  always_ff @(posedge winner_clock) begin
    if (clear) begin
      winner_valid <= 1'b0;
      winner <= '0;
    end else begin
      winner_valid <= |any;
      winner <= next_winner;
    end
  end

  // Rotate priority past the pick
  // The pick is kept decoded by group and entry, so the mask above is one gate deep. The
  // reset value marks every entry, which searches from entry 0 as a pick of 127 would.
  always_ff @(posedge clk) begin
    if (clear) begin
      later_group <= '1;
      picked_group <= '0;
      later_entry <= '0;
    end else if (take) begin
      for (int g = 0; g < GROUPS; g++) begin
        later_group[g] <= 4'(g) > winner[6:3];
        picked_group[g] <= 4'(g) == winner[6:3];
      end
      for (int e = 0; e < GROUP_SIZE; e++) begin
        later_entry[e] <= 3'(e) > winner[2:0];
      end
    end
  end

endmodule
