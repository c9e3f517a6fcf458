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

  logic [6:0] pointer;
  logic [ENTRIES-1:0] upper;
  logic recompute;
  logic stage_clock;

  logic [GROUPS-1:0] next_upper_any;
  logic [GROUPS-1:0][2:0] next_upper_index;
  logic [GROUPS-1:0] next_any;
  logic [GROUPS-1:0][2:0] next_index;

  logic [GROUPS-1:0] upper_any;
  logic [GROUPS-1:0][2:0] upper_index;
  logic [GROUPS-1:0] any;
  logic [GROUPS-1:0][2:0] index;

  // Mark entries at or after the pointer
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      upper[i] = 7'(i) >= pointer;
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

  // Recompute after any change to the requests
  // A pointer change always comes with a request change, because a pick clears its own entry.
  always_ff @(posedge clk) begin
    recompute <= requests_changed;
  end

  // Register the group winners
  // The results are one cycle old and still show the last pick as complete in the cycle
  // after it. This is safe because the next pick waits for that line's last read, at
  // least four cycles later.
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

  // Pick the lowest group, masked groups first
  logic use_upper;
  logic [GROUPS-1:0] candidates;
  logic [GROUPS-1:0] first;

  assign use_upper = |upper_any;
  assign candidates = use_upper ? upper_any : any;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first[g] = candidates[g];
      for (int h = 0; h < g; h++) begin
        if (candidates[h]) begin
          first[g] = 1'b0;
        end
      end
    end
  end

  // Encode the one-hot group and its entry
  always_comb begin
    winner = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (first[g]) begin
        winner = winner | {4'(g), use_upper ? upper_index[g] : index[g]};
      end
    end
    winner_valid = |any;
  end

  // Rotate priority past the pick
  always_ff @(posedge clk) begin
    if (clear) begin
      pointer <= '0;
    end else if (take) begin
      pointer <= winner + 7'd1;
    end
  end

endmodule
