// Configuration unit

module config_unit #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_sync_n,
  input  logic        axi_rst_sync_n,
  input  logic        scan_en,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic [2:0]  awprot,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  input  logic [2:0]  arprot,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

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

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        unused_inputs;

  // Protection and strobes are ignored
  assign unused_inputs = ^{awprot, arprot, wstrb};

  // Show the core reset to the front end
  // The clocks are synchronous, so the synchronized core reset crosses as a
  // timed path. The front end then sees every core reset, however short,
  // from the first axi_clk edge after the core domain enters it.
  logic core_up;

  always_ff @(posedge axi_clk) begin
    core_up <= rst_sync_n;
  end

  // Front end on axi_clk
  axi_lite_slave u_axi (
    .clk(axi_clk),
    .rst_sync_n(axi_rst_sync_n),
    .core_up(core_up),
    .scan_en(scan_en),
    .awvalid(awvalid),
    .awready(awready),
    .awaddr(awaddr),
    .wvalid(wvalid),
    .wready(wready),
    .wdata(wdata),
    .bvalid(bvalid),
    .bready(bready),
    .bresp(bresp),
    .arvalid(arvalid),
    .arready(arready),
    .araddr(araddr),
    .rvalid(rvalid),
    .rready(rready),
    .rdata(rdata),
    .rresp(rresp),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Registers and counters on clk
  config_registers #(.DEPTH(DEPTH)) u_registers (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .enable(enable),
    .node_x(node_x),
    .node_y(node_y),
    .credit_limit(credit_limit),
    .flush_dev0(flush_dev0),
    .flush_dev1(flush_dev1),
    .link_active(link_active),
    .route_error(route_error),
    .chunk_dropped(chunk_dropped),
    .flushed_dev0(flushed_dev0),
    .flushed_dev1(flushed_dev1)
  );

endmodule
