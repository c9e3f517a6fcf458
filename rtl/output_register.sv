// Router output register

module output_register
  import jx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              out_valid,
  output logic [FLIT_W-1:0] out_flit
);

  logic unit_rst_n;
  logic flit_clk;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  // Load the flit on a grant only
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

endmodule
