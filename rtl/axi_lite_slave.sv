// AXI4-Lite front end

module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        core_up,
  input  logic        scan_en,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    REQUEST,
    RESPONSE
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       unit_rst_n;
  state_t     state;
  logic       address_taken;
  logic       data_taken;
  logic       core_lost;
  logic       last_write;
  logic [1:0] response;
  logic       aw_accept;
  logic       w_accept;
  logic       ar_accept;
  logic       address_held;
  logic       data_held;
  logic       want_write;
  logic       want_read;
  logic       can_start;
  logic       awready_reg;
  logic       wready_reg;
  logic       arready_reg;
  logic       address_clk;
  logic       data_clk;
  logic       read_clk;
  logic       unused_address;

  // Register the unit reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  // Withdraw the readies with either synchronized reset
  // The ready registers clear two edges after this domain's reset and not at
  // all for a core reset, so a transfer taken in between would be lost.
  assign awready = awready_reg && core_up && rst_sync_n;
  assign wready = wready_reg && core_up && rst_sync_n;
  assign arready = arready_reg && core_up && rst_sync_n;

  // Handshakes
  assign aw_accept = awvalid && awready;
  assign w_accept = wvalid && wready;
  assign ar_accept = arvalid && arready;
  assign address_held = address_taken || aw_accept;
  assign data_held = data_taken || w_accept;

  // Take turns when a read and a write both wait
  assign want_write = (awvalid || wvalid) && !(arvalid && last_write);
  assign want_read = arvalid && !want_write;
  assign can_start = core_up && !acknowledge;

  // Sequence one request at a time
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      arready_reg <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      core_lost <= 1'b0;
      last_write <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      response <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          address_taken <= 1'b0;
          data_taken <= 1'b0;
          core_lost <= 1'b0;
          if (can_start && want_write) begin
            state <= WRITE;
            awready_reg <= 1'b1;
            wready_reg <= 1'b1;
            request_write <= 1'b1;
            last_write <= 1'b1;
          end else if (can_start && want_read) begin
            state <= READ;
            arready_reg <= 1'b1;
            request_write <= 1'b0;
            last_write <= 1'b0;
          end
        end

        // Once either half is taken the write completes, with SLVERR if the core was reset
        WRITE: begin
          address_taken <= address_held;
          data_taken <= data_held;
          awready_reg <= !address_held;
          wready_reg <= !data_held;
          core_lost <= core_lost || !core_up;
          if (address_held && data_held) begin
            if (core_up && !core_lost) begin
              state <= REQUEST;
              request <= 1'b1;
            end else begin
              state <= RESPONSE;
              bvalid <= 1'b1;
              response <= SLVERR;
            end
          end else if (!core_up && !address_held && !data_held) begin
            state <= IDLE;
            awready_reg <= 1'b0;
            wready_reg <= 1'b0;
          end
        end

        READ: begin
          // The ready carries core_up, so a read is only taken with the core up
          if (ar_accept) begin
            arready_reg <= 1'b0;
            state <= REQUEST;
            request <= 1'b1;
          end else if (!core_up) begin
            state <= IDLE;
            arready_reg <= 1'b0;
          end
        end

        REQUEST: begin
          if (!core_up || acknowledge) begin
            state <= RESPONSE;
            request <= 1'b0;
            bvalid <= request_write;
            rvalid <= !request_write;
            response <= (!core_up || response_error) ? SLVERR : OKAY;
          end
        end

        RESPONSE: begin
          if ((bvalid && bready) || (rvalid && rready)) begin
            state <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bresp = response;
  assign rresp = response;

  // Capture the address
  clock_gate u_address_gate (
    .clk(clk),
    .enable(aw_accept || ar_accept),
    .test_enable(scan_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= request_write ? awaddr[11:2] : araddr[11:2];
  end

  // Byte offsets are ignored, every access is a whole word
  assign unused_address = ^{awaddr[1:0], araddr[1:0]};

  // Capture the write data
  clock_gate u_data_gate (
    .clk(clk),
    .enable(w_accept),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= wdata;
  end

  // Capture the read data, zero if the core was reset
  clock_gate u_read_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= core_up ? response_data : '0;
  end

endmodule
