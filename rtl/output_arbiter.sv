// Output arbiter and credit counter

module output_arbiter
  import jx_pkg::*;
#(
  parameter logic [PORTS-1:0] LEGAL = '1,
  parameter bit CREDITED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic [PORTS-1:0] request,
  // Device outputs leave the link inputs unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             active,
  input  logic             tx_credit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORTS-1:0] grant,
  output logic [PORTS-1:0] select,
  output logic             valid
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  // Rotating priority, inputs above the last grant first
  logic [PORTS-1:0] candidates;
  logic [PORTS-1:0] last_grant;
  logic [PORTS-1:0] above_last;
  logic [PORTS-1:0] preferred;
  logic [PORTS-1:0] pool;
  logic [PORTS-1:0] winner;
  logic credit_ok;

  assign candidates = request & LEGAL;

  always_comb begin
    above_last = '0;
    for (int i = 1; i < PORTS; i++) begin
      above_last[i] = above_last[i-1] | last_grant[i-1];
    end
  end

  assign preferred = candidates & above_last;
  assign pool = (preferred != '0) ? preferred : candidates;
  assign winner = pool & (~pool + PORTS'(1));

  // Gate the winner with the credit
  if (CREDITED) begin : gen_credit
    logic [2:0] count;
    logic nonzero;
    logic credit_in;

    // Register the credit pin, so the 515 ps port budget meets no logic.
    // The credit loop grows to five cycles, which DEPTH 5 covers.
    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        credit_in <= 1'b0;
      end else begin
        credit_in <= tx_credit;
      end
    end

    assign nonzero = count != 3'd0;
    assign credit_ok = active && (nonzero || credit_in);

    always_ff @(posedge clk) begin
      if (!unit_rst_n || !active) begin
        count <= '0;
      end else begin
        count <= count + 3'(credit_in) - 3'(grant != '0);
      end
    end
  end else begin : gen_free
    assign credit_ok = 1'b1;
  end

  assign grant = winner & {PORTS{credit_ok}};

  // Register the grant for the crossbar, on legal inputs only
  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    if (LEGAL[i]) begin : gen_legal
      always_ff @(posedge clk) begin
        if (!unit_rst_n) begin
          select[i] <= 1'b0;
          last_grant[i] <= 1'b0;
        end else begin
          select[i] <= grant[i];
          if (grant != '0) begin
            last_grant[i] <= grant[i];
          end
        end
      end
    end else begin : gen_illegal
      assign select[i] = 1'b0;
      assign last_grant[i] = 1'b0;
    end
  end

  assign valid = select != '0;

endmodule
