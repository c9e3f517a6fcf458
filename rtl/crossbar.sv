// Crossbar output multiplexers

module crossbar
  import jx_pkg::*;
#(
  parameter logic [PORTS-1:0][PORTS-1:0] LEGAL_INPUTS = '1
) (
  input  logic [PORTS-1:0][FLIT_W-1:0] in_flit,
  input  logic [PORTS-1:0][PORTS-1:0]  select,
  output logic [PORTS-1:0][FLIT_W-1:0] out_flit
);

  // Select one-hot, AND-OR over the legal inputs
  for (genvar o = 0; o < PORTS; o++) begin : gen_output
    always_comb begin
      out_flit[o] = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (LEGAL_INPUTS[o][i]) begin
          out_flit[o] = out_flit[o] | ({FLIT_W{select[o][i]}} & in_flit[i]);
        end
      end
    end
  end

endmodule
