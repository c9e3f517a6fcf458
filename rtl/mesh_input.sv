// Router input port

module mesh_input
  import jx_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter logic [PORTS-1:0] LEGAL = LEGAL_FROM_DEV
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic [2:0]        node_x,
  input  logic [2:0]        node_y,
  input  logic [2:0]        credit_limit,
  input  logic              active,
  input  logic              forget,
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              credit,
  output logic              route_error,
  output logic [PORTS-1:0]  request,
  input  logic              grant,
  output logic [FLIT_W-1:0] read_flit
);

  localparam logic [2:0] DEPTH_COUNT = 3'(DEPTH);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  // Route compute on the pins
  logic [2:0] target_x;
  logic [2:0] target_y;
  logic [PORTS-1:0] route;
  logic legal;

  assign target_x = in_flit[TGT_X_HI:TGT_X_LO];
  assign target_y = in_flit[TGT_Y_HI:TGT_Y_LO];

  always_comb begin
    route = '0;
    route[P_N] = target_y > node_y;
    route[P_S] = target_y < node_y;
    route[P_E] = (target_y == node_y) && (target_x > node_x);
    route[P_W] = (target_y == node_y) && (target_x < node_x);
    route[P_D0] = (target_y == node_y) && (target_x == node_x) && !in_flit[TGT_DEVICE];
    route[P_D1] = (target_y == node_y) && (target_x == node_x) && in_flit[TGT_DEVICE];
  end

  assign legal = |(route & LEGAL);

  // FIFO state
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] write_select;
  logic slot_free;
  logic accept;
  logic drop;

  assign write_select = write_pointer & ~slot_valid;
  assign slot_free = |write_select;
  assign accept = in_valid && legal && slot_free;
  assign drop = in_valid && !accept;

  // Slot storage, one clock gate per slot
  logic [DEPTH-1:0][FLIT_W-1:0] read_term;
  logic [DEPTH-1:0][PORTS-1:0] request_term;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_slot
    logic slot_clk;
    logic [FLIT_W-1:0] slot_flit;
    logic [PORTS-1:0] slot_route;

    // Write every arriving flit into the free slot at the write pointer. An
    // illegal flit lands there too but the pointer does not move, which keeps
    // route compute off the clock gate enable.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & write_select[k]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_flit <= in_flit;
      slot_route <= route;
    end

    assign request_term[k] = {PORTS{slot_valid[k] & read_pointer[k]}} & slot_route;
    assign read_term[k] = {FLIT_W{read_slot[k]}} & slot_flit;
  end

  // Advance pointers and slot flags
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      slot_valid <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      read_slot <= DEPTH'(1);
    end else begin
      slot_valid <= (slot_valid & ~({DEPTH{grant}} & read_pointer)) | ({DEPTH{accept}} & write_pointer);
      if (accept) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (grant) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      read_slot <= read_pointer;
    end
  end

  // Head request to the allocator
  always_comb begin
    request = '0;
    for (int k = 0; k < DEPTH; k++) begin
      request = request | request_term[k];
    end
  end

  // Read the granted slot by its registered number
  always_comb begin
    read_flit = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_flit = read_flit | read_term[k];
    end
  end

  // Count committed slots
  logic [2:0] occupancy;
  logic [2:0] issued;
  logic [2:0] outstanding;
  logic [3:0] committed;
  logic [3:0] limit;
  logic below_limit;
  logic at_limit;
  logic above_limit_by_one;
  logic freed_by_drop;
  logic credit_next;

  always_comb begin
    occupancy = '0;
    for (int k = 0; k < DEPTH; k++) begin
      occupancy = occupancy + 3'(slot_valid[k]);
    end
  end

  assign outstanding = issued + 3'(credit);
  assign committed = 4'(occupancy) + 4'(outstanding);
  assign limit = (credit_limit > DEPTH_COUNT) ? 4'(DEPTH_COUNT) : 4'(credit_limit);
  assign below_limit = committed < limit;
  assign at_limit = committed == limit;
  assign above_limit_by_one = committed == limit + 4'd1;
  assign freed_by_drop = drop && (outstanding != 3'd0);

  // Issue a credit while committed slots, less those freed this cycle, stay
  // under the limit. The grant and drop terms are late, so they only qualify
  // comparisons made on registers.
  assign credit_next = active && (below_limit
                                  || ((grant || freed_by_drop) && at_limit)
                                  || (grant && freed_by_drop && above_limit_by_one));

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      credit <= 1'b0;
      issued <= '0;
      route_error <= 1'b0;
    end else begin
      credit <= credit_next;
      route_error <= drop;
      if (forget) begin
        issued <= '0;
      end else if (in_valid && (outstanding != 3'd0)) begin
        issued <= outstanding - 3'd1;
      end else begin
        issued <= outstanding;
      end
    end
  end

endmodule
