// Saturating error counter

module error_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  unit_rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic        count_clk;
  logic [16:0] sum;
  logic [15:0] count_next;

  // Clock only on reset, clear or a step
  clock_gate u_gate (
    .clk(clk),
    .enable(!unit_rst_n || clear || (step != '0)),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  // Add and saturate, a clear keeps this cycle's step
  assign sum = {1'b0, count} + 17'(step);
  assign count_next = clear ? 16'(step) : (sum[16] ? 16'hFFFF : sum[15:0]);

  always_ff @(posedge count_clk) begin
    if (!unit_rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
