// Configuration registers and counters

module config_registers
  import jx_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        enable,
  output logic [2:0]  node_x,
  output logic [2:0]  node_y,
  output logic [17:0] credit_limit,
  output logic        flush_dev0,
  output logic        flush_dev1,
  input  logic [5:0]  link_active,
  input  logic [5:0]  route_error,
  input  logic [1:0]  chunk_dropped,
  input  logic [7:0]  flushed_dev0,
  input  logic [7:0]  flushed_dev1
);

  // Word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_NODE = 10'h002;
  localparam logic [9:0] WORD_CREDIT_LIMIT = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_ROUTE_ERROR = 10'h008;
  localparam logic [9:0] WORD_DROP = 10'h010;
  localparam logic [9:0] WORD_FLUSH = 10'h012;

  localparam int COUNTERS = 10;
  localparam logic [2:0] MESH_DEPTH = 3'(DEPTH);
  localparam logic [2:0] INJECT_LIMIT = 3'(INJECT_DEPTH);
  localparam logic [31:0] ID_VALUE = {16'h4A58, 8'h02, 4'(INJECT_DEPTH), 4'(DEPTH)};

  logic        unit_rst_n;
  logic        act;
  logic        write;
  logic [5:0]  route_error_q;
  logic [1:0]  chunk_dropped_q;
  logic [7:0]  flushed_dev0_q;
  logic [7:0]  flushed_dev1_q;
  logic [5:0]  link_active_q;
  logic [15:0] count [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic        mapped;
  logic [31:0] read_data;
  logic [17:0] credit_limit_next;
  logic        response_clk;
  logic        ctrl_clk;
  logic        node_clk;
  logic        credit_clk;

  // Register the unit reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  // Act on the rising request only
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  assign act = request && !acknowledge;
  assign write = act && request_write;

  // Register events and status on entry
  always_ff @(posedge clk) begin
    route_error_q <= route_error;
    chunk_dropped_q <= chunk_dropped;
    flushed_dev0_q <= flushed_dev0;
    flushed_dev1_q <= flushed_dev1;
    link_active_q <= link_active;
  end

  // Decode and read mux
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (request_address)
      WORD_ID: read_data = ID_VALUE;
      WORD_CTRL: read_data[0] = enable;
      WORD_NODE: read_data = {25'b0, node_y, 1'b0, node_x};
      WORD_CREDIT_LIMIT: begin
        for (int i = 0; i < 6; i++) begin
          read_data[4*i +: 3] = credit_limit[3*i +: 3];
        end
      end
      WORD_STATUS: read_data[5:0] = link_active_q;
      WORD_ROUTE_ERROR, WORD_ROUTE_ERROR + 10'd1, WORD_ROUTE_ERROR + 10'd2,
      WORD_ROUTE_ERROR + 10'd3, WORD_ROUTE_ERROR + 10'd4, WORD_ROUTE_ERROR + 10'd5:
        read_data[15:0] = count[4'(request_address[2:0])];
      WORD_DROP, WORD_DROP + 10'd1, WORD_FLUSH, WORD_FLUSH + 10'd1:
        read_data[15:0] = count[6 + int'(request_address[1:0])];
      default: mapped = 1'b0;
    endcase
  end

  // Capture the response
  clock_gate u_response_gate (
    .clk(clk),
    .enable(act),
    .test_enable(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
    response_error <= !mapped;
  end

  // Write CTRL
  clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(!unit_rst_n || (write && request_address == WORD_CTRL)),
    .test_enable(scan_en),
    .gclk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!unit_rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request_data[0];
    end
  end

  // Pulse the flushes
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      flush_dev0 <= 1'b0;
      flush_dev1 <= 1'b0;
    end else begin
      flush_dev0 <= write && request_address == WORD_CTRL && request_data[8];
      flush_dev1 <= write && request_address == WORD_CTRL && request_data[9];
    end
  end

  // Write NODE
  clock_gate u_node_gate (
    .clk(clk),
    .enable(!unit_rst_n || (write && request_address == WORD_NODE)),
    .test_enable(scan_en),
    .gclk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (!unit_rst_n) begin
      node_x <= '0;
      node_y <= '0;
    end else begin
      node_x <= request_data[2:0];
      node_y <= request_data[6:4];
    end
  end

  // Limit each field to its input's depth
  function automatic logic [2:0] limited(input logic [2:0] value, input logic [2:0] depth);
    return (value > depth) ? depth : value;
  endfunction

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      credit_limit_next[3*i +: 3] = limited(request_data[4*i +: 3], (i < 4) ? MESH_DEPTH : INJECT_LIMIT);
    end
  end

  // Write CREDIT_LIMIT
  clock_gate u_credit_gate (
    .clk(clk),
    .enable(!unit_rst_n || (write && request_address == WORD_CREDIT_LIMIT)),
    .test_enable(scan_en),
    .gclk(credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!unit_rst_n) begin
      credit_limit <= {INJECT_LIMIT, INJECT_LIMIT, MESH_DEPTH, MESH_DEPTH, MESH_DEPTH, MESH_DEPTH};
    end else begin
      credit_limit <= credit_limit_next;
    end
  end

  // Clear counters on write
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      clear[i] = write && request_address == WORD_ROUTE_ERROR + 10'(i);
    end
    for (int i = 0; i < 4; i++) begin
      clear[6 + i] = write && request_address == WORD_DROP + 10'(i);
    end
  end

  // Route error counters
  for (genvar i = 0; i < 6; i++) begin : g_route
    error_counter #(.STEP_WIDTH(1)) u_counter (
      .clk(clk),
      .unit_rst_n(unit_rst_n),
      .scan_en(scan_en),
      .clear(clear[i]),
      .step(route_error_q[i]),
      .count(count[i])
    );
  end

  // Dropped chunk counters
  for (genvar i = 0; i < 2; i++) begin : g_drop
    error_counter #(.STEP_WIDTH(1)) u_counter (
      .clk(clk),
      .unit_rst_n(unit_rst_n),
      .scan_en(scan_en),
      .clear(clear[6 + i]),
      .step(chunk_dropped_q[i]),
      .count(count[6 + i])
    );
  end

  // Flushed entry counters
  error_counter #(.STEP_WIDTH(8)) u_flush0 (
    .clk(clk),
    .unit_rst_n(unit_rst_n),
    .scan_en(scan_en),
    .clear(clear[8]),
    .step(flushed_dev0_q),
    .count(count[8])
  );

  error_counter #(.STEP_WIDTH(8)) u_flush1 (
    .clk(clk),
    .unit_rst_n(unit_rst_n),
    .scan_en(scan_en),
    .clear(clear[9]),
    .step(flushed_dev1_q),
    .count(count[9])
  );

endmodule
