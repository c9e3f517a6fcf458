// Fill bus stage

module fill_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  logic data_clk;

  // Gate the data flops by the incoming valid
  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
