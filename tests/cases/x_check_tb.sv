// Reset X-check testbench

`timescale 1ps / 1ps

module x_check_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic mesh_n_rx_valid, mesh_e_rx_valid, mesh_s_rx_valid, mesh_w_rx_valid;
  logic [175:0] mesh_n_rx_flit, mesh_e_rx_flit, mesh_s_rx_flit, mesh_w_rx_flit;
  logic mesh_n_rx_credit, mesh_e_rx_credit, mesh_s_rx_credit, mesh_w_rx_credit;
  logic mesh_n_tx_valid, mesh_e_tx_valid, mesh_s_tx_valid, mesh_w_tx_valid;
  logic [175:0] mesh_n_tx_flit, mesh_e_tx_flit, mesh_s_tx_flit, mesh_w_tx_flit;
  logic mesh_n_tx_credit, mesh_e_tx_credit, mesh_s_tx_credit, mesh_w_tx_credit;
  logic mesh_n_up_in, mesh_e_up_in, mesh_s_up_in, mesh_w_up_in;
  logic mesh_n_up_out, mesh_e_up_out, mesh_s_up_out, mesh_w_up_out;

  logic dev0_inj_valid, dev1_inj_valid;
  logic [175:0] dev0_inj_flit, dev1_inj_flit;
  logic dev0_inj_credit, dev1_inj_credit;
  logic dev0_rel_valid, dev1_rel_valid;
  logic dev0_rel_ready, dev1_rel_ready;
  logic [127:0] dev0_rel_data, dev1_rel_data;
  logic [6:0] dev0_rel_txnid, dev1_rel_txnid;
  logic [1:0] dev0_rel_beat, dev1_rel_beat;
  logic [2:0] dev0_rel_resp, dev1_rel_resp;
  logic [1:0] dev0_rel_resperr, dev1_rel_resperr;
  logic [1:0] dev0_rel_poison, dev1_rel_poison;
  logic [3:0] dev0_rel_opcode, dev1_rel_opcode;
  logic [6:0] dev0_rel_homenid, dev1_rel_homenid;
  logic [6:0] dev0_rel_dbid, dev1_rel_dbid;
  logic dev0_up_in, dev1_up_in;
  logic dev0_up_out, dev1_up_out;

  logic fill_in_valid;
  logic [287:0] fill_in_data;
  logic fill_out_valid;
  logic [287:0] fill_out_data;

  logic cfg_awvalid, cfg_awready;
  logic [11:0] cfg_awaddr;
  logic [2:0] cfg_awprot;
  logic cfg_wvalid, cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid, cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid, cfg_arready;
  logic [11:0] cfg_araddr;
  logic [2:0] cfg_arprot;
  logic cfg_rvalid, cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  joliet_xp dut (.*);

  // Clocks at the functional periods, rising edges aligned
  always begin
    clk = 1'b1;
    #472;
    clk = 1'b0;
    #471;
  end

  always begin
    axi_clk = 1'b1;
    #943;
    axi_clk = 1'b0;
    #943;
  end

  int cycle = 0;
  int fill_known_cycles = 0;
  int unknown_total = 0;
  int unknown_count [string];

  // Count the edges since fill_in_valid became known
  always @(posedge clk)
    fill_known_cycles = $isunknown(fill_in_valid) ? 0 : fill_known_cycles + 1;

  // Note one control output that is not 0 or 1
  task automatic control(string name, logic [15:0] value, int width);
    logic [15:0] mask;
    string bits;
    mask = (width >= 16) ? 16'hffff : ((16'd1 << width) - 16'd1);
    if ($isunknown(value & mask) || ((value & ~mask) !== '0)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        $display("x check: cycle %0d: %s is %s", cycle, name, bits);
      end
      unknown_count[name]++;
      unknown_total++;
    end
  endtask

  task automatic check_controls();
    control("mesh_n_rx_credit", mesh_n_rx_credit, 1);
    control("mesh_e_rx_credit", mesh_e_rx_credit, 1);
    control("mesh_s_rx_credit", mesh_s_rx_credit, 1);
    control("mesh_w_rx_credit", mesh_w_rx_credit, 1);
    control("mesh_n_tx_valid", mesh_n_tx_valid, 1);
    control("mesh_e_tx_valid", mesh_e_tx_valid, 1);
    control("mesh_s_tx_valid", mesh_s_tx_valid, 1);
    control("mesh_w_tx_valid", mesh_w_tx_valid, 1);
    control("mesh_n_up_out", mesh_n_up_out, 1);
    control("mesh_e_up_out", mesh_e_up_out, 1);
    control("mesh_s_up_out", mesh_s_up_out, 1);
    control("mesh_w_up_out", mesh_w_up_out, 1);
    control("dev0_inj_credit", dev0_inj_credit, 1);
    control("dev1_inj_credit", dev1_inj_credit, 1);
    control("dev0_rel_valid", dev0_rel_valid, 1);
    control("dev1_rel_valid", dev1_rel_valid, 1);
    control("dev0_rel_beat", dev0_rel_beat, 2);
    control("dev1_rel_beat", dev1_rel_beat, 2);
    control("dev0_up_out", dev0_up_out, 1);
    control("dev1_up_out", dev1_up_out, 1);
    control("cfg_awready", cfg_awready, 1);
    control("cfg_wready", cfg_wready, 1);
    control("cfg_bvalid", cfg_bvalid, 1);
    control("cfg_bresp", cfg_bresp, 2);
    control("cfg_arready", cfg_arready, 1);
    control("cfg_rvalid", cfg_rvalid, 1);
    control("cfg_rresp", cfg_rresp, 2);
    control("scan_out", scan_out, 16);
    if (fill_known_cycles >= 2)
      control("fill_out_valid", fill_out_valid, 1);
  endtask

  // Report a data output that holds X bits
  task automatic data(string name, logic [287:0] value, int width);
    int unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        unknown_bits++;
    if (unknown_bits > 0)
      $display("x check: data %s has %0d of %0d bits unknown", name, unknown_bits, width);
    else
      $display("x check: data %s known", name);
  endtask

  task automatic report_data();
    data("mesh_n_tx_flit", mesh_n_tx_flit, 176);
    data("mesh_e_tx_flit", mesh_e_tx_flit, 176);
    data("mesh_s_tx_flit", mesh_s_tx_flit, 176);
    data("mesh_w_tx_flit", mesh_w_tx_flit, 176);
    data("dev0_rel_data", dev0_rel_data, 128);
    data("dev1_rel_data", dev1_rel_data, 128);
    data("dev0_rel_txnid", dev0_rel_txnid, 7);
    data("dev1_rel_txnid", dev1_rel_txnid, 7);
    data("dev0_rel_resp", dev0_rel_resp, 3);
    data("dev1_rel_resp", dev1_rel_resp, 3);
    data("dev0_rel_resperr", dev0_rel_resperr, 2);
    data("dev1_rel_resperr", dev1_rel_resperr, 2);
    data("dev0_rel_poison", dev0_rel_poison, 2);
    data("dev1_rel_poison", dev1_rel_poison, 2);
    data("dev0_rel_opcode", dev0_rel_opcode, 4);
    data("dev1_rel_opcode", dev1_rel_opcode, 4);
    data("dev0_rel_homenid", dev0_rel_homenid, 7);
    data("dev1_rel_homenid", dev1_rel_homenid, 7);
    data("dev0_rel_dbid", dev0_rel_dbid, 7);
    data("dev1_rel_dbid", dev1_rel_dbid, 7);
    data("fill_out_data", fill_out_data, 288);
    data("cfg_rdata", cfg_rdata, 32);
  endtask

  // Write one register and read another on the AXI port
  // Address and data are known only while their valid is high. Each transfer
  // must be taken and answered with OKAY, the read with known data: a control
  // register that the reset leaves out can stop the port with every output
  // still 0 or 1.
  int write_answers = 0;
  int read_answers = 0;
  int transfers_done = 0;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  always @(posedge axi_clk) begin
    if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
      write_answers++;
      last_bresp = cfg_bresp;
    end
    if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
      read_answers++;
      last_rresp = cfg_rresp;
      last_rdata = cfg_rdata;
    end
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    int answers;
    answers = write_answers;
    @(negedge axi_clk);
    {cfg_awvalid, cfg_awaddr, cfg_awprot} = {1'b1, address, 3'b000};
    {cfg_wvalid, cfg_wdata, cfg_wstrb} = {1'b1, value, 4'hf};
    for (int wait_cycle = 0; wait_cycle < 16 && (cfg_awvalid || cfg_wvalid); wait_cycle++) begin
      @(posedge axi_clk);
      if (cfg_awready === 1'b1)
        cfg_awvalid <= 1'b0;
      if (cfg_wready === 1'b1)
        cfg_wvalid <= 1'b0;
    end
    @(negedge axi_clk);
    if (cfg_awvalid || cfg_wvalid) begin
      $display("x check: write to %h not taken in 16 cycles (address %0s, data %0s)", address,
               cfg_awvalid ? "waiting" : "taken", cfg_wvalid ? "waiting" : "taken");
      {cfg_awvalid, cfg_wvalid} = '0;
      return;
    end
    {cfg_awaddr, cfg_awprot, cfg_wdata, cfg_wstrb} = 'x;
    for (int wait_cycle = 0; wait_cycle < 16 && write_answers == answers; wait_cycle++)
      @(posedge axi_clk);
    if (write_answers == answers)
      $display("x check: write to %h not answered in 16 cycles", address);
    else if (last_bresp !== 2'b00)
      $display("x check: write to %h answered with %b", address, last_bresp);
    else begin
      transfers_done++;
      $display("x check: wrote %h to %h", value, address);
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    int answers;
    answers = read_answers;
    @(negedge axi_clk);
    {cfg_arvalid, cfg_araddr, cfg_arprot} = {1'b1, address, 3'b000};
    for (int wait_cycle = 0; wait_cycle < 16 && cfg_arvalid; wait_cycle++) begin
      @(posedge axi_clk);
      if (cfg_arready === 1'b1)
        cfg_arvalid <= 1'b0;
    end
    @(negedge axi_clk);
    if (cfg_arvalid) begin
      $display("x check: read of %h not taken in 16 cycles", address);
      cfg_arvalid = 1'b0;
      return;
    end
    {cfg_araddr, cfg_arprot} = 'x;
    for (int wait_cycle = 0; wait_cycle < 16 && read_answers == answers; wait_cycle++)
      @(posedge axi_clk);
    if (read_answers == answers)
      $display("x check: read of %h not answered in 16 cycles", address);
    else if (last_rresp !== 2'b00 || $isunknown(last_rdata))
      $display("x check: read of %h answered with %b, data %h", address, last_rresp, last_rdata);
    else begin
      transfers_done++;
      $display("x check: read %h from %h", last_rdata, address);
    end
  endtask

  // Enable the links, then read the status
  initial begin
    wait (rst_n === 1'b1);
    repeat (20) @(posedge axi_clk);
    axi_write(12'h004, 32'h0000_0001);
    repeat (20) @(posedge axi_clk);
    axi_read(12'h010);
  end

  initial begin
    // Hold every control input at a known value
    // Data inputs stay X, so any path from them into a control output shows.
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {mesh_n_rx_valid, mesh_e_rx_valid, mesh_s_rx_valid, mesh_w_rx_valid} = '0;
    {mesh_n_tx_credit, mesh_e_tx_credit, mesh_s_tx_credit, mesh_w_tx_credit} = '0;
    {mesh_n_up_in, mesh_e_up_in, mesh_s_up_in, mesh_w_up_in} = '1;
    {dev0_inj_valid, dev1_inj_valid} = '0;
    {dev0_rel_ready, dev1_rel_ready} = '1;
    {dev0_up_in, dev1_up_in} = '1;
    fill_in_valid = 1'b0;
    {cfg_awvalid, cfg_wvalid, cfg_arvalid} = '0;
    {cfg_bready, cfg_rready} = '1;
    {mesh_n_rx_flit, mesh_e_rx_flit, mesh_s_rx_flit, mesh_w_rx_flit} = 'x;
    {dev0_inj_flit, dev1_inj_flit} = 'x;
    fill_in_data = 'x;
    {cfg_awaddr, cfg_awprot, cfg_wdata, cfg_wstrb, cfg_araddr, cfg_arprot} = 'x;

    // Apply both resets
    $display("x check: resets low for %0d cycles of clk", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("x check: resets released, checking %0d cycles", RUN_CYCLES);

    // Check the controls once a cycle, with fill_in_valid random but known
    for (cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls();
      fill_in_valid = $urandom() & 1;
      if (cycle % 100 == 0)
        $display("x check: %0d cycles checked, %0d unknown samples so far", cycle, unknown_total);
    end

    foreach (unknown_count[name])
      $display("x check: control %s unknown in %0d of %0d cycles", name, unknown_count[name], RUN_CYCLES);
    report_data();
    $display("x check: %0d of 2 AXI transfers taken and answered with OKAY", transfers_done);
    $display("x check: %0d control outputs unknown after reset", unknown_count.num());
    $finish;
  end

endmodule
