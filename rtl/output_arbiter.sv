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
  output logic [PORTS-1:0] grant_held,
  output logic [PORTS-1:0] grant_on_credit,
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
  logic [PORTS-1:0] grant;

  if (CREDITED) begin : gen_credit
    logic [2:0] count;
    logic offered;
    logic held;

    // The credit pin is spent in its own cycle, so that a link of three
    // credits carries three flits in four cycles. It arrives late at the
    // 515 ps budget of the ECO, so every use of it is a final AND or mux
    // on terms computed from registers.
    assign grant_on_credit = winner & {PORTS{active}};
    assign grant_held = grant_on_credit & {PORTS{count != 3'd0}};
    assign grant = grant_held | (grant_on_credit & {PORTS{tx_credit}});

    assign offered = grant_on_credit != '0;
    assign held = grant_held != '0;

    always_ff @(posedge clk) begin
      if (!unit_rst_n || !active) begin
        count <= '0;
      end else if (tx_credit) begin
        count <= offered ? count : count + 3'd1;
      end else begin
        count <= held ? count - 3'd1 : count;
      end
    end
  end else begin : gen_free
    assign grant_on_credit = winner;
    assign grant_held = winner;
    assign grant = winner;
  end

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
