// Joliet-XP mesh crosspoint

module joliet_xp
  import jx_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         mesh_n_rx_valid,
  input  logic [175:0] mesh_n_rx_flit,
  output logic         mesh_n_rx_credit,
  output logic         mesh_n_tx_valid,
  output logic [175:0] mesh_n_tx_flit,
  input  logic         mesh_n_tx_credit,
  input  logic         mesh_n_up_in,
  output logic         mesh_n_up_out,

  input  logic         mesh_e_rx_valid,
  input  logic [175:0] mesh_e_rx_flit,
  output logic         mesh_e_rx_credit,
  output logic         mesh_e_tx_valid,
  output logic [175:0] mesh_e_tx_flit,
  input  logic         mesh_e_tx_credit,
  input  logic         mesh_e_up_in,
  output logic         mesh_e_up_out,

  input  logic         mesh_s_rx_valid,
  input  logic [175:0] mesh_s_rx_flit,
  output logic         mesh_s_rx_credit,
  output logic         mesh_s_tx_valid,
  output logic [175:0] mesh_s_tx_flit,
  input  logic         mesh_s_tx_credit,
  input  logic         mesh_s_up_in,
  output logic         mesh_s_up_out,

  input  logic         mesh_w_rx_valid,
  input  logic [175:0] mesh_w_rx_flit,
  output logic         mesh_w_rx_credit,
  output logic         mesh_w_tx_valid,
  output logic [175:0] mesh_w_tx_flit,
  input  logic         mesh_w_tx_credit,
  input  logic         mesh_w_up_in,
  output logic         mesh_w_up_out,

  input  logic         dev0_inj_valid,
  input  logic [175:0] dev0_inj_flit,
  output logic         dev0_inj_credit,
  output logic         dev0_rel_valid,
  input  logic         dev0_rel_ready,
  output logic [127:0] dev0_rel_data,
  output logic [6:0]   dev0_rel_txnid,
  output logic [1:0]   dev0_rel_beat,
  output logic [2:0]   dev0_rel_resp,
  output logic [1:0]   dev0_rel_resperr,
  output logic [1:0]   dev0_rel_poison,
  output logic [3:0]   dev0_rel_opcode,
  output logic [6:0]   dev0_rel_homenid,
  output logic [6:0]   dev0_rel_dbid,
  input  logic         dev0_up_in,
  output logic         dev0_up_out,

  input  logic         dev1_inj_valid,
  input  logic [175:0] dev1_inj_flit,
  output logic         dev1_inj_credit,
  output logic         dev1_rel_valid,
  input  logic         dev1_rel_ready,
  output logic [127:0] dev1_rel_data,
  output logic [6:0]   dev1_rel_txnid,
  output logic [1:0]   dev1_rel_beat,
  output logic [2:0]   dev1_rel_resp,
  output logic [1:0]   dev1_rel_resperr,
  output logic [1:0]   dev1_rel_poison,
  output logic [3:0]   dev1_rel_opcode,
  output logic [6:0]   dev1_rel_homenid,
  output logic [6:0]   dev1_rel_dbid,
  input  logic         dev1_up_in,
  output logic         dev1_up_out,

  input  logic         fill_in_valid,
  input  logic [287:0] fill_in_data,
  output logic         fill_out_valid,
  output logic [287:0] fill_out_data,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic [2:0]   cfg_awprot,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  input  logic [2:0]   cfg_arprot,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp
);

  // Inputs that may reach each output
  function automatic logic [PORTS-1:0][PORTS-1:0] legal_inputs();
    logic [PORTS-1:0] from [PORTS];
    logic [PORTS-1:0][PORTS-1:0] inputs;
    from[P_N] = LEGAL_FROM_N;
    from[P_E] = LEGAL_FROM_E;
    from[P_S] = LEGAL_FROM_S;
    from[P_W] = LEGAL_FROM_W;
    from[P_D0] = LEGAL_FROM_DEV;
    from[P_D1] = LEGAL_FROM_DEV;
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        inputs[o][i] = from[i][o];
      end
    end
    return inputs;
  endfunction

  localparam logic [PORTS-1:0][PORTS-1:0] LEGAL_INPUTS = legal_inputs();

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_sync_n;
  logic axi_rst_sync_n;

  reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_rst_axi (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  // Configuration
  logic enable;
  logic [2:0] node_x;
  logic [2:0] node_y;
  logic [17:0] credit_limit;
  logic flush_dev0;
  logic flush_dev1;
  logic [PORTS-1:0] link_active;
  logic [PORTS-1:0] route_error;
  logic [1:0] chunk_dropped;
  logic [7:0] flushed_dev0;
  logic [7:0] flushed_dev1;
  logic cfg_awready_raw;
  logic cfg_wready_raw;
  logic cfg_bvalid_raw;
  logic cfg_arready_raw;
  logic cfg_rvalid_raw;

  config_unit #(
    .DEPTH (DEPTH)
  ) u_cfg (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_sync_n     (rst_sync_n),
    .axi_rst_sync_n (axi_rst_sync_n),
    .scan_en        (scan_en),
    .awvalid        (cfg_awvalid),
    .awready        (cfg_awready_raw),
    .awaddr         (cfg_awaddr),
    .awprot         (cfg_awprot),
    .wvalid         (cfg_wvalid),
    .wready         (cfg_wready_raw),
    .wdata          (cfg_wdata),
    .wstrb          (cfg_wstrb),
    .bvalid         (cfg_bvalid_raw),
    .bready         (cfg_bready),
    .bresp          (cfg_bresp),
    .arvalid        (cfg_arvalid),
    .arready        (cfg_arready_raw),
    .araddr         (cfg_araddr),
    .arprot         (cfg_arprot),
    .rvalid         (cfg_rvalid_raw),
    .rready         (cfg_rready),
    .rdata          (cfg_rdata),
    .rresp          (cfg_rresp),
    .enable         (enable),
    .node_x         (node_x),
    .node_y         (node_y),
    .credit_limit   (credit_limit),
    .flush_dev0     (flush_dev0),
    .flush_dev1     (flush_dev1),
    .link_active    (link_active),
    .route_error    (route_error),
    .chunk_dropped  (chunk_dropped),
    .flushed_dev0   (flushed_dev0),
    .flushed_dev1   (flushed_dev1)
  );

  assign cfg_awready = cfg_awready_raw & axi_rst_sync_n;
  assign cfg_wready = cfg_wready_raw & axi_rst_sync_n;
  assign cfg_bvalid = cfg_bvalid_raw & axi_rst_sync_n;
  assign cfg_arready = cfg_arready_raw & axi_rst_sync_n;
  assign cfg_rvalid = cfg_rvalid_raw & axi_rst_sync_n;

  // Gather port signals by port number
  logic [PORTS-1:0] up_in;
  logic [PORTS-1:0] up_out;
  logic [PORTS-1:0] partner_up;
  logic [PORTS-1:0] forget;
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0][FLIT_W-1:0] in_flit;
  logic [PORTS-1:0] in_credit;
  logic [P_W:P_N] tx_credit;

  assign up_in = {dev1_up_in, dev0_up_in, mesh_w_up_in, mesh_s_up_in, mesh_e_up_in, mesh_n_up_in};
  assign in_valid = {dev1_inj_valid, dev0_inj_valid, mesh_w_rx_valid, mesh_s_rx_valid, mesh_e_rx_valid, mesh_n_rx_valid};
  assign in_flit = {dev1_inj_flit, dev0_inj_flit, mesh_w_rx_flit, mesh_s_rx_flit, mesh_e_rx_flit, mesh_n_rx_flit};
  assign tx_credit = {mesh_w_tx_credit, mesh_s_tx_credit, mesh_e_tx_credit, mesh_n_tx_credit};

  // Link bring-up
  link_control u_link_n (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (enable),
    .up_in      (up_in[P_N]),
    .up_out     (up_out[P_N]),
    .partner_up (partner_up[P_N]),
    .active     (link_active[P_N]),
    .forget     (forget[P_N])
  );

  link_control u_link_e (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (enable),
    .up_in      (up_in[P_E]),
    .up_out     (up_out[P_E]),
    .partner_up (partner_up[P_E]),
    .active     (link_active[P_E]),
    .forget     (forget[P_E])
  );

  link_control u_link_s (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (enable),
    .up_in      (up_in[P_S]),
    .up_out     (up_out[P_S]),
    .partner_up (partner_up[P_S]),
    .active     (link_active[P_S]),
    .forget     (forget[P_S])
  );

  link_control u_link_w (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (enable),
    .up_in      (up_in[P_W]),
    .up_out     (up_out[P_W]),
    .partner_up (partner_up[P_W]),
    .active     (link_active[P_W]),
    .forget     (forget[P_W])
  );

  link_control u_link_dev0 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (enable),
    .up_in      (up_in[P_D0]),
    .up_out     (up_out[P_D0]),
    .partner_up (partner_up[P_D0]),
    .active     (link_active[P_D0]),
    .forget     (forget[P_D0])
  );

  link_control u_link_dev1 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (enable),
    .up_in      (up_in[P_D1]),
    .up_out     (up_out[P_D1]),
    .partner_up (partner_up[P_D1]),
    .active     (link_active[P_D1]),
    .forget     (forget[P_D1])
  );

  // Input ports
  logic [PORTS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0] input_grant;
  logic [PORTS-1:0][FLIT_W-1:0] read_flit;

  mesh_input #(
    .DEPTH (DEPTH),
    .LEGAL (LEGAL_FROM_N)
  ) u_in_n (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .credit_limit (credit_limit[2:0]),
    .active       (link_active[P_N]),
    .forget       (forget[P_N]),
    .in_valid     (in_valid[P_N]),
    .in_flit      (in_flit[P_N]),
    .credit       (in_credit[P_N]),
    .route_error  (route_error[P_N]),
    .request      (request[P_N]),
    .grant        (input_grant[P_N]),
    .read_flit    (read_flit[P_N])
  );

  mesh_input #(
    .DEPTH (DEPTH),
    .LEGAL (LEGAL_FROM_E)
  ) u_in_e (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .credit_limit (credit_limit[5:3]),
    .active       (link_active[P_E]),
    .forget       (forget[P_E]),
    .in_valid     (in_valid[P_E]),
    .in_flit      (in_flit[P_E]),
    .credit       (in_credit[P_E]),
    .route_error  (route_error[P_E]),
    .request      (request[P_E]),
    .grant        (input_grant[P_E]),
    .read_flit    (read_flit[P_E])
  );

  mesh_input #(
    .DEPTH (DEPTH),
    .LEGAL (LEGAL_FROM_S)
  ) u_in_s (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .credit_limit (credit_limit[8:6]),
    .active       (link_active[P_S]),
    .forget       (forget[P_S]),
    .in_valid     (in_valid[P_S]),
    .in_flit      (in_flit[P_S]),
    .credit       (in_credit[P_S]),
    .route_error  (route_error[P_S]),
    .request      (request[P_S]),
    .grant        (input_grant[P_S]),
    .read_flit    (read_flit[P_S])
  );

  mesh_input #(
    .DEPTH (DEPTH),
    .LEGAL (LEGAL_FROM_W)
  ) u_in_w (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .credit_limit (credit_limit[11:9]),
    .active       (link_active[P_W]),
    .forget       (forget[P_W]),
    .in_valid     (in_valid[P_W]),
    .in_flit      (in_flit[P_W]),
    .credit       (in_credit[P_W]),
    .route_error  (route_error[P_W]),
    .request      (request[P_W]),
    .grant        (input_grant[P_W]),
    .read_flit    (read_flit[P_W])
  );

  mesh_input #(
    .DEPTH (INJECT_DEPTH),
    .LEGAL (LEGAL_FROM_DEV)
  ) u_inj0 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .credit_limit (credit_limit[14:12]),
    .active       (link_active[P_D0]),
    .forget       (forget[P_D0]),
    .in_valid     (in_valid[P_D0]),
    .in_flit      (in_flit[P_D0]),
    .credit       (in_credit[P_D0]),
    .route_error  (route_error[P_D0]),
    .request      (request[P_D0]),
    .grant        (input_grant[P_D0]),
    .read_flit    (read_flit[P_D0])
  );

  mesh_input #(
    .DEPTH (INJECT_DEPTH),
    .LEGAL (LEGAL_FROM_DEV)
  ) u_inj1 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .node_x       (node_x),
    .node_y       (node_y),
    .credit_limit (credit_limit[17:15]),
    .active       (link_active[P_D1]),
    .forget       (forget[P_D1]),
    .in_valid     (in_valid[P_D1]),
    .in_flit      (in_flit[P_D1]),
    .credit       (in_credit[P_D1]),
    .route_error  (route_error[P_D1]),
    .request      (request[P_D1]),
    .grant        (input_grant[P_D1]),
    .read_flit    (read_flit[P_D1])
  );

  // Switch allocation, one arbiter per output
  logic [PORTS-1:0][PORTS-1:0] request_to;
  logic [PORTS-1:0][PORTS-1:0] grant_held;
  logic [PORTS-1:0][PORTS-1:0] grant_on_credit;
  logic [PORTS-1:0][PORTS-1:0] select;
  logic [PORTS-1:0] out_load;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        request_to[o][i] = request[i][o];
      end
    end
  end

  // Combine each input's grants with the late credit pins last
  logic [PORTS-1:0] grant_on_pin;
  logic [PORTS-1:0] grant_before_pin;

  always_comb begin
    grant_before_pin = '0;
    for (int o = 0; o < PORTS; o++) begin
      grant_before_pin = grant_before_pin | grant_held[o];
    end
    grant_on_pin = '0;
    for (int o = P_N; o <= P_W; o++) begin
      grant_on_pin = grant_on_pin | (grant_on_credit[o] & {PORTS{tx_credit[o]}});
    end
  end

  assign input_grant = grant_before_pin | grant_on_pin;

  output_arbiter #(
    .LEGAL    (LEGAL_INPUTS[P_N]),
    .CREDITED (1'b1)
  ) u_alloc_n (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request         (request_to[P_N]),
    .active          (link_active[P_N]),
    .tx_credit       (tx_credit[P_N]),
    .grant_held      (grant_held[P_N]),
    .grant_on_credit (grant_on_credit[P_N]),
    .select          (select[P_N]),
    .valid           (out_load[P_N])
  );

  output_arbiter #(
    .LEGAL    (LEGAL_INPUTS[P_E]),
    .CREDITED (1'b1)
  ) u_alloc_e (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request         (request_to[P_E]),
    .active          (link_active[P_E]),
    .tx_credit       (tx_credit[P_E]),
    .grant_held      (grant_held[P_E]),
    .grant_on_credit (grant_on_credit[P_E]),
    .select          (select[P_E]),
    .valid           (out_load[P_E])
  );

  output_arbiter #(
    .LEGAL    (LEGAL_INPUTS[P_S]),
    .CREDITED (1'b1)
  ) u_alloc_s (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request         (request_to[P_S]),
    .active          (link_active[P_S]),
    .tx_credit       (tx_credit[P_S]),
    .grant_held      (grant_held[P_S]),
    .grant_on_credit (grant_on_credit[P_S]),
    .select          (select[P_S]),
    .valid           (out_load[P_S])
  );

  output_arbiter #(
    .LEGAL    (LEGAL_INPUTS[P_W]),
    .CREDITED (1'b1)
  ) u_alloc_w (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request         (request_to[P_W]),
    .active          (link_active[P_W]),
    .tx_credit       (tx_credit[P_W]),
    .grant_held      (grant_held[P_W]),
    .grant_on_credit (grant_on_credit[P_W]),
    .select          (select[P_W]),
    .valid           (out_load[P_W])
  );

  // Device outputs take no credit
  output_arbiter #(
    .LEGAL    (LEGAL_INPUTS[P_D0]),
    .CREDITED (1'b0)
  ) u_alloc_d0 (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request         (request_to[P_D0]),
    .active          (1'b1),
    .tx_credit       (1'b0),
    .grant_held      (grant_held[P_D0]),
    .grant_on_credit (grant_on_credit[P_D0]),
    .select          (select[P_D0]),
    .valid           (out_load[P_D0])
  );

  output_arbiter #(
    .LEGAL    (LEGAL_INPUTS[P_D1]),
    .CREDITED (1'b0)
  ) u_alloc_d1 (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request         (request_to[P_D1]),
    .active          (1'b1),
    .tx_credit       (1'b0),
    .grant_held      (grant_held[P_D1]),
    .grant_on_credit (grant_on_credit[P_D1]),
    .select          (select[P_D1]),
    .valid           (out_load[P_D1])
  );

  // Crossbar traversal
  logic [PORTS-1:0][FLIT_W-1:0] out_flit;

  crossbar #(
    .LEGAL_INPUTS (LEGAL_INPUTS)
  ) u_xbar (
    .in_flit  (read_flit),
    .select   (select),
    .out_flit (out_flit)
  );

  // Output registers
  logic [P_W:P_N] tx_valid;
  logic eject_valid0;
  logic eject_valid1;
  logic [FLIT_W-1:0] eject_flit0;
  logic [FLIT_W-1:0] eject_flit1;

  output_register u_out_n (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .load       (out_load[P_N]),
    .in_flit    (out_flit[P_N]),
    .out_valid  (tx_valid[P_N]),
    .out_flit   (mesh_n_tx_flit)
  );

  output_register u_out_e (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .load       (out_load[P_E]),
    .in_flit    (out_flit[P_E]),
    .out_valid  (tx_valid[P_E]),
    .out_flit   (mesh_e_tx_flit)
  );

  output_register u_out_s (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .load       (out_load[P_S]),
    .in_flit    (out_flit[P_S]),
    .out_valid  (tx_valid[P_S]),
    .out_flit   (mesh_s_tx_flit)
  );

  output_register u_out_w (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .load       (out_load[P_W]),
    .in_flit    (out_flit[P_W]),
    .out_valid  (tx_valid[P_W]),
    .out_flit   (mesh_w_tx_flit)
  );

  output_register u_eject0 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .load       (out_load[P_D0]),
    .in_flit    (out_flit[P_D0]),
    .out_valid  (eject_valid0),
    .out_flit   (eject_flit0)
  );

  output_register u_eject1 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .load       (out_load[P_D1]),
    .in_flit    (out_flit[P_D1]),
    .out_valid  (eject_valid1),
    .out_flit   (eject_flit1)
  );

  // Staging stores
  logic dev0_rel_valid_raw;
  logic dev1_rel_valid_raw;

  dev_store u_store0 (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .dev_up        (partner_up[P_D0]),
    .eject_valid   (eject_valid0),
    .eject_flit    (eject_flit0),
    .flush         (flush_dev0),
    .rel_valid     (dev0_rel_valid_raw),
    .rel_ready     (dev0_rel_ready),
    .rel_data      (dev0_rel_data),
    .rel_txnid     (dev0_rel_txnid),
    .rel_beat      (dev0_rel_beat),
    .rel_resp      (dev0_rel_resp),
    .rel_resperr   (dev0_rel_resperr),
    .rel_poison    (dev0_rel_poison),
    .rel_opcode    (dev0_rel_opcode),
    .rel_homenid   (dev0_rel_homenid),
    .rel_dbid      (dev0_rel_dbid),
    .chunk_dropped (chunk_dropped[0]),
    .flushed_count (flushed_dev0)
  );

  dev_store u_store1 (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .dev_up        (partner_up[P_D1]),
    .eject_valid   (eject_valid1),
    .eject_flit    (eject_flit1),
    .flush         (flush_dev1),
    .rel_valid     (dev1_rel_valid_raw),
    .rel_ready     (dev1_rel_ready),
    .rel_data      (dev1_rel_data),
    .rel_txnid     (dev1_rel_txnid),
    .rel_beat      (dev1_rel_beat),
    .rel_resp      (dev1_rel_resp),
    .rel_resperr   (dev1_rel_resperr),
    .rel_poison    (dev1_rel_poison),
    .rel_opcode    (dev1_rel_opcode),
    .rel_homenid   (dev1_rel_homenid),
    .rel_dbid      (dev1_rel_dbid),
    .chunk_dropped (chunk_dropped[1]),
    .flushed_count (flushed_dev1)
  );

  // Fill bus stages
  logic fill_mid_valid;
  logic [287:0] fill_mid_data;

  fill_stage u_fill1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (fill_in_valid),
    .in_data   (fill_in_data),
    .out_valid (fill_mid_valid),
    .out_data  (fill_mid_data)
  );

  fill_stage u_fill2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (fill_mid_valid),
    .in_data   (fill_mid_data),
    .out_valid (fill_out_valid),
    .out_data  (fill_out_data)
  );

  // Hold handshake outputs low while the synchronized reset is low
  assign mesh_n_rx_credit = in_credit[P_N] & rst_sync_n;
  assign mesh_e_rx_credit = in_credit[P_E] & rst_sync_n;
  assign mesh_s_rx_credit = in_credit[P_S] & rst_sync_n;
  assign mesh_w_rx_credit = in_credit[P_W] & rst_sync_n;
  assign dev0_inj_credit = in_credit[P_D0] & rst_sync_n;
  assign dev1_inj_credit = in_credit[P_D1] & rst_sync_n;

  assign mesh_n_tx_valid = tx_valid[P_N] & rst_sync_n;
  assign mesh_e_tx_valid = tx_valid[P_E] & rst_sync_n;
  assign mesh_s_tx_valid = tx_valid[P_S] & rst_sync_n;
  assign mesh_w_tx_valid = tx_valid[P_W] & rst_sync_n;

  assign mesh_n_up_out = up_out[P_N] & rst_sync_n;
  assign mesh_e_up_out = up_out[P_E] & rst_sync_n;
  assign mesh_s_up_out = up_out[P_S] & rst_sync_n;
  assign mesh_w_up_out = up_out[P_W] & rst_sync_n;
  assign dev0_up_out = up_out[P_D0] & rst_sync_n;
  assign dev1_up_out = up_out[P_D1] & rst_sync_n;

  assign dev0_rel_valid = dev0_rel_valid_raw & rst_sync_n;
  assign dev1_rel_valid = dev1_rel_valid_raw & rst_sync_n;

endmodule
