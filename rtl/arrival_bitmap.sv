// Arrival bitmap

module arrival_bitmap (
  input  logic         clk,
  input  logic         unit_rst_n,
  input  logic         scan_en,
  input  logic         dev_up,
  input  logic [6:0]   eject_txnid,
  input  logic [1:0]   eject_dataid,
  input  logic         set_valid,
  input  logic         pick_valid,
  input  logic [6:0]   pick_txnid,
  input  logic         flush,
  output logic         chunk_present,
  output logic [127:0] complete,
  output logic         changed,
  output logic [7:0]   flushed_count
);

  localparam int ENTRIES = 128;
  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 8;

  logic clear;
  logic [ENTRIES-1:0][3:0] bits;
  logic [ENTRIES-1:0][3:0] kept_bits;
  logic [ENTRIES-1:0][3:0] next_bits;
  logic [ENTRIES-1:0] incomplete;
  logic [GROUPS-1:0] group_enable;

  assign clear = ~unit_rst_n | ~dev_up;

  // Decode the entry state
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      complete[i] = &bits[i];
      incomplete[i] = |bits[i] & ~complete[i];
    end
  end

  // Look up the ejected chunk
  assign chunk_present = bits[eject_txnid][eject_dataid];

  // Apply flush and arrival
  // The set skips the lookup, and a duplicate only sets its bit again. An entry cleared
  // by the flush keeps just a newly set bit, because a duplicate was never written.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        logic arrival;
        arrival = set_valid && eject_txnid == 7'(i) && eject_dataid == 2'(k);
        if (flush && incomplete[i]) begin
          kept_bits[i][k] = arrival & ~bits[i][k];
        end else begin
          kept_bits[i][k] = arrival | bits[i][k];
        end
      end
    end
  end

  // Clear the picked entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick_valid && pick_txnid == 7'(i)) begin
        next_bits[i] = '0;
      end else begin
        next_bits[i] = kept_bits[i];
      end
    end
  end

  // Enable only the groups that change
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = clear | flush;
      if (set_valid && eject_txnid[6:3] == 4'(g)) begin
        group_enable[g] = 1'b1;
      end
      if (pick_valid && pick_txnid[6:3] == 4'(g)) begin
        group_enable[g] = 1'b1;
      end
    end
  end

  assign changed = |group_enable;

  // Count incomplete entries of each group ahead of the flush
  // The count is taken before the pick because a picked entry goes from complete to
  // empty, and neither state counts.
  logic [GROUPS-1:0][3:0] next_group_count;
  logic [GROUPS-1:0][3:0] group_count;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      next_group_count[g] = '0;
      for (int e = 0; e < GROUP_SIZE; e++) begin
        logic [3:0] entry_bits;
        entry_bits = kept_bits[g*GROUP_SIZE+e];
        next_group_count[g] = next_group_count[g] + 4'(|entry_bits & ~&entry_bits);
      end
    end
  end

  // Store one group of eight entries per clock gate
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_clock;
    logic [GROUP_SIZE-1:0][3:0] group_bits;
    logic [3:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (clear) begin
        group_bits <= '0;
        count <= '0;
      end else begin
        group_bits <= next_bits[g*GROUP_SIZE +: GROUP_SIZE];
        count <= next_group_count[g];
      end
    end

    assign bits[g*GROUP_SIZE +: GROUP_SIZE] = group_bits;
    assign group_count[g] = count;
  end

  // Add the group counts as a tree
  logic [7:0][4:0] pair_count;
  logic [3:0][5:0] quad_count;
  logic [1:0][6:0] half_count;
  logic [7:0] total_count;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_count[p] = 5'(group_count[2*p]) + 5'(group_count[2*p+1]);
    end
    for (int q = 0; q < 4; q++) begin
      quad_count[q] = 6'(pair_count[2*q]) + 6'(pair_count[2*q+1]);
    end
    for (int h = 0; h < 2; h++) begin
      half_count[h] = 7'(quad_count[2*h]) + 7'(quad_count[2*h+1]);
    end
    total_count = 8'(half_count[0]) + 8'(half_count[1]);
  end

  // Report the flush one cycle later
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      flushed_count <= '0;
    end else if (flush) begin
      flushed_count <= total_count;
    end else begin
      flushed_count <= '0;
    end
  end

endmodule
