// Link bring-up

module link_control (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic enable,
  input  logic up_in,
  output logic up_out,
  output logic partner_up,
  output logic active,
  output logic forget
);

  logic unit_rst_n;
  logic [1:0] low_cycles;
  logic [1:0] inactive_cycles;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  assign active = up_out && partner_up;

  // Forget issued credits in the fourth inactive cycle, after the last flit
  // the partner granted before it saw the link drop has arrived.
  assign forget = !active && (inactive_cycles == 2'd3);

  // Hold up_out low for at least four cycles, also after reset
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      up_out <= 1'b0;
      low_cycles <= '0;
      partner_up <= 1'b0;
      inactive_cycles <= '0;
    end else begin
      up_out <= enable && (up_out || (low_cycles == 2'd3));
      if (up_out) begin
        low_cycles <= '0;
      end else if (low_cycles != 2'd3) begin
        low_cycles <= low_cycles + 2'd1;
      end

      partner_up <= up_in;

      if (active) begin
        inactive_cycles <= '0;
      end else if (inactive_cycles != 2'd3) begin
        inactive_cycles <= inactive_cycles + 2'd1;
      end
    end
  end

endmodule
