// Device port staging store

module dev_store
  import jx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         dev_up,
  input  logic         eject_valid,
  // TgtID and SrcID are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [175:0] eject_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         flush,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_data,
  output logic [6:0]   rel_txnid,
  output logic [1:0]   rel_beat,
  output logic [2:0]   rel_resp,
  output logic [1:0]   rel_resperr,
  output logic [1:0]   rel_poison,
  output logic [3:0]   rel_opcode,
  output logic [6:0]   rel_homenid,
  output logic [6:0]   rel_dbid,
  output logic         chunk_dropped,
  output logic [7:0]   flushed_count
);

  logic unit_rst_n;
  logic link_up;
  logic clear;

  // Register the unit reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_sync_n;
  end

  // A flush empties the whole port for one cycle, as a link drop does, so that no
  // complete line of an abandoned TxnID survives recovery.
  assign link_up = unit_rst_n & dev_up & ~flush;
  assign clear = ~link_up;

  // Split out the eject fields
  logic [6:0] eject_txnid;
  logic [1:0] eject_dataid;
  logic [META_CHUNK_W-1:0] eject_chunk_meta;
  logic [3:0] eject_opcode;
  logic [6:0] eject_homenid;
  logic [6:0] eject_dbid;

  assign eject_txnid = eject_flit[TXNID_HI:TXNID_LO];
  assign eject_dataid = eject_flit[DATAID_HI:DATAID_LO];
  assign eject_chunk_meta = {eject_flit[POISON_HI:POISON_LO],
                             eject_flit[RESPERR_HI:RESPERR_LO],
                             eject_flit[RESP_HI:RESP_LO]};
  assign eject_opcode = eject_flit[OPCODE_HI:OPCODE_LO];
  assign eject_homenid = eject_flit[HOMENID_HI:HOMENID_LO];
  assign eject_dbid = eject_flit[DBID_HI:DBID_LO];

  // Declare the read state
  logic read_busy;
  logic [6:0] read_txnid;
  logic [6:0] busy_txnid;
  logic [1:0] read_beat;
  logic slot_free;
  logic issue;
  logic last_issue;
  logic take;
  logic winner_valid;
  logic [6:0] winner;

  // Accept or drop the ejected chunk
  logic chunk_present;
  logic busy_hit;
  logic arrival;
  logic accept;

  assign busy_hit = read_busy & (eject_txnid == busy_txnid);
  assign arrival = eject_valid & link_up & ~busy_hit;
  assign accept = arrival & ~chunk_present;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      chunk_dropped <= 1'b0;
    end else begin
      chunk_dropped <= eject_valid & ~accept;
    end
  end

  // Register the macro write for the next cycle
  // The write pins come straight from these flops. A chunk lands one edge after its
  // bitmap bit is set, and the pick makes the first read of a line sample at least four
  // edges after the bit of its last chunk.
  logic write_clock;
  logic [3:0] write_bank;
  logic write_meta;
  logic [6:0] write_txnid;
  logic [127:0] write_data;
  logic [META_CHUNK_W-1:0] write_chunk_meta;
  logic [3:0] write_opcode;
  logic [6:0] write_homenid;
  logic [6:0] write_dbid;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_bank <= '0;
      write_meta <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_bank[k] <= accept & (eject_dataid == 2'(k));
      end
      write_meta <= accept;
    end
  end

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_txnid <= eject_txnid;
    write_data <= eject_flit[127:0];
    write_chunk_meta <= eject_chunk_meta;
    write_opcode <= eject_opcode;
    write_homenid <= eject_homenid;
    write_dbid <= eject_dbid;
  end

  // Lay out the meta word
  // The bank enables double as the chunk field mask, since exactly one is set with the
  // meta enable.
  logic [63:0] meta_wdata;
  logic [63:0] meta_wmask;

  always_comb begin
    meta_wdata = '0;
    meta_wmask = '0;
    for (int k = 0; k < 4; k++) begin
      meta_wdata[k*META_CHUNK_W +: META_CHUNK_W] = write_chunk_meta;
      meta_wmask[k*META_CHUNK_W +: META_CHUNK_W] = {META_CHUNK_W{write_bank[k]}};
    end
    meta_wdata[META_OPCODE_LO +: 4] = write_opcode;
    meta_wdata[META_HOMENID_LO +: 7] = write_homenid;
    meta_wdata[META_DBID_LO +: 7] = write_dbid;
    meta_wmask[META_USED-1:META_OPCODE_LO] = '1;
  end

  // Track arrivals
  logic [127:0] complete;
  logic bitmap_changed;

  arrival_bitmap u_bitmap (
    .clk           (clk),
    .unit_rst_n    (unit_rst_n),
    .scan_en       (scan_en),
    .dev_up        (dev_up),
    .eject_txnid   (eject_txnid),
    .eject_dataid  (eject_dataid),
    .set_valid     (arrival),
    .pick_valid    (take),
    .pick_txnid    (winner),
    .flush         (flush),
    .chunk_present (chunk_present),
    .complete      (complete),
    .changed       (bitmap_changed),
    .flushed_count (flushed_count)
  );

  // Pick complete lines
  release_arbiter u_arbiter (
    .clk              (clk),
    .clear            (clear),
    .scan_en          (scan_en),
    .requests         (complete),
    .requests_changed (bitmap_changed),
    .take             (take),
    .winner_valid     (winner_valid),
    .winner           (winner)
  );

  // Issue one beat per cycle into a free skid slot
  assign issue = read_busy & slot_free;
  assign last_issue = issue & (read_beat == 2'd3);
  assign take = winner_valid & link_up & (~read_busy | last_issue);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_busy <= 1'b0;
      read_beat <= '0;
    end else begin
      read_busy <= take | (read_busy & ~last_issue);
      read_beat <= read_beat + 2'(issue);
    end
  end

  // Hold the pick on the read address of all nine macros
  logic pick_clock;

  clock_gate u_gate_pick (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (pick_clock)
  );

  // Keep a copy of the pick for the drop compare, away from the macro address load
  always_ff @(posedge pick_clock) begin
    read_txnid <= winner;
    busy_txnid <= winner;
  end

  logic [3:0] bank_ren;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_ren[k] = issue & (read_beat == 2'(k));
    end
  end

  // Place the staging macros
  logic [3:0][63:0] rdata_lo;
  logic [3:0][63:0] rdata_hi;
  logic [63:0] rdata_meta;

  staging_ram u_ram_b0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[0]),
    .waddr   (write_txnid),
    .wdata   (write_data[63:0]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[0]),
    .raddr   (read_txnid),
    .rdata   (rdata_lo[0])
  );

  staging_ram u_ram_b0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[0]),
    .waddr   (write_txnid),
    .wdata   (write_data[127:64]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[0]),
    .raddr   (read_txnid),
    .rdata   (rdata_hi[0])
  );

  staging_ram u_ram_b1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[1]),
    .waddr   (write_txnid),
    .wdata   (write_data[63:0]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[1]),
    .raddr   (read_txnid),
    .rdata   (rdata_lo[1])
  );

  staging_ram u_ram_b1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[1]),
    .waddr   (write_txnid),
    .wdata   (write_data[127:64]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[1]),
    .raddr   (read_txnid),
    .rdata   (rdata_hi[1])
  );

  staging_ram u_ram_b2_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[2]),
    .waddr   (write_txnid),
    .wdata   (write_data[63:0]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[2]),
    .raddr   (read_txnid),
    .rdata   (rdata_lo[2])
  );

  staging_ram u_ram_b2_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[2]),
    .waddr   (write_txnid),
    .wdata   (write_data[127:64]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[2]),
    .raddr   (read_txnid),
    .rdata   (rdata_hi[2])
  );

  staging_ram u_ram_b3_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[3]),
    .waddr   (write_txnid),
    .wdata   (write_data[63:0]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[3]),
    .raddr   (read_txnid),
    .rdata   (rdata_lo[3])
  );

  staging_ram u_ram_b3_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_bank[3]),
    .waddr   (write_txnid),
    .wdata   (write_data[127:64]),
    .wmask   ({64{1'b1}}),
    .ren     (bank_ren[3]),
    .raddr   (read_txnid),
    .rdata   (rdata_hi[3])
  );

  staging_ram u_ram_meta (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_meta),
    .waddr   (write_txnid),
    .wdata   (meta_wdata),
    .wmask   (meta_wmask),
    .ren     (issue),
    .raddr   (read_txnid),
    .rdata   (rdata_meta)
  );

  // Track the beat whose data arrives next cycle
  logic capture_valid;
  logic [1:0] capture_beat;
  logic [6:0] capture_txnid;

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid <= 1'b0;
      capture_beat <= '0;
      capture_txnid <= '0;
    end else begin
      capture_valid <= issue;
      if (issue) begin
        capture_beat <= read_beat;
        capture_txnid <= read_txnid;
      end
    end
  end

  // Select the bank and meta field of the captured beat
  logic [127:0] capture_data;
  logic [META_CHUNK_W-1:0] capture_chunk_meta;
  logic [BEAT_W-1:0] push_data;

  always_comb begin
    capture_data = '0;
    capture_chunk_meta = '0;
    for (int k = 0; k < 4; k++) begin
      if (capture_beat == 2'(k)) begin
        capture_data = {rdata_hi[k], rdata_lo[k]};
        capture_chunk_meta = rdata_meta[k*META_CHUNK_W +: META_CHUNK_W];
      end
    end
  end

  assign push_data = {rdata_meta[META_USED-1:META_OPCODE_LO],
                      capture_chunk_meta,
                      capture_beat,
                      capture_txnid,
                      capture_data};

  // Buffer beats in front of the port
  logic skid_valid;
  logic [BEAT_W-1:0] skid_data;

  release_skid u_skid (
    .clk       (clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .reserve   (issue),
    .push      (capture_valid),
    .push_data (push_data),
    .slot_free (slot_free),
    .out_valid (skid_valid),
    .out_ready (rel_ready),
    .out_data  (skid_data)
  );

  // Drive the release port
  assign rel_valid = skid_valid & dev_up;
  assign rel_data = skid_data[127:0];
  assign rel_txnid = skid_data[134:128];
  assign rel_beat = skid_data[136:135];
  assign {rel_poison, rel_resperr, rel_resp} = skid_data[143:137];
  assign rel_opcode = skid_data[147:144];
  assign rel_homenid = skid_data[154:148];
  assign rel_dbid = skid_data[161:155];

endmodule
