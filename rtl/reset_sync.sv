// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  // Sample the pin on both edges of the reset
  // Neither flop clears asynchronously, so the synchronized reset and the
  // handshake outputs masked by it change only at clock edges. A neighbour
  // on the same clock then never samples a handshake output that falls
  // between its edges.
  always_ff @(posedge clk) begin
    stage <= rst_n;
    rst_sync_n <= stage;
  end

endmodule
