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
  logic [GROUPS-1:0] group_enable;

  assign clear = ~unit_rst_n | ~dev_up | flush;

  // Decode the entry state
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      complete[i] = &bits[i];
    end
  end

  // Look up the ejected chunk
  logic [3:0] entry_bits;

  assign entry_bits = bits[eject_txnid];
  assign chunk_present = entry_bits[eject_dataid];

  // Apply the arrival
  // The set skips the lookup, and a duplicate only sets its bit again.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        kept_bits[i][k] = bits[i][k] | (set_valid && eject_txnid == 7'(i) && eject_dataid == 2'(k));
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
      group_enable[g] = clear;
      if (set_valid && eject_txnid[6:3] == 4'(g)) begin
        group_enable[g] = 1'b1;
      end
      if (pick_valid && pick_txnid[6:3] == 4'(g)) begin
        group_enable[g] = 1'b1;
      end
    end
  end

  // Flag a change to the complete entries
  assign changed = set_valid | pick_valid | clear;

  // Store one group of eight entries per clock gate
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_clock;
    logic [GROUP_SIZE-1:0][3:0] group_bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (clear) begin
        group_bits <= '0;
      end else begin
        group_bits <= next_bits[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    assign bits[g*GROUP_SIZE +: GROUP_SIZE] = group_bits;
  end

  // Note entries opened and picked
  logic written;
  logic opens;
  logic opened;
  logic picked;

  assign written = set_valid & ~chunk_present;
  assign opens = written & (entry_bits == 4'b0000);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      opened <= 1'b0;
      picked <= 1'b0;
    end else begin
      opened <= opens;
      picked <= pick_valid;
    end
  end

  // Count the entries that hold a chunk
  // The register lags the bitmap by the registered events, so the count of the bitmap
  // as it stands adds them back.
  logic [7:0] open_count;
  logic [7:0] current_count;

  assign current_count = open_count + 8'(opened) - 8'(picked);

  always_ff @(posedge clk) begin
    if (clear) begin
      open_count <= '0;
    end else begin
      open_count <= current_count;
    end
  end

  // Report the flush one cycle later
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      flushed_count <= '0;
    end else if (flush && dev_up) begin
      flushed_count <= current_count;
    end else begin
      flushed_count <= '0;
    end
  end

endmodule
