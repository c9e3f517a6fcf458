// Joliet-XP reference model

package jx_ref_pkg;

  // Inputs and outputs
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_D0 = 4;
  localparam int PORT_D1 = 5;
  localparam int PORT_I0 = 4;
  localparam int PORT_I1 = 5;
  localparam int ROUTE_DROP = -1;

  localparam int ENTRIES = 128;

  // Inject port depth and the ID register built from it
  localparam int INJECT_DEPTH = 3;
  localparam logic [31:0] ID_BASE = 32'h4A58_0200 | (32'(INJECT_DEPTH) << 4);

  // Flit as it stands on the pins
  typedef struct packed {
    logic [1:0]   poison;
    logic [1:0]   resperr;
    logic [2:0]   resp;
    logic [3:0]   opcode;
    logic [1:0]   dataid;
    logic [6:0]   dbid;
    logic [6:0]   homenid;
    logic [6:0]   txnid;
    logic [6:0]   srcid;
    logic [6:0]   tgtid;
    logic [127:0] data;
  } flit_t;

  // One beat on a release port
  typedef struct packed {
    logic [127:0] data;
    logic [6:0]   txnid;
    logic [1:0]   beat;
    logic [2:0]   resp;
    logic [1:0]   resperr;
    logic [1:0]   poison;
    logic [3:0]   opcode;
    logic [6:0]   homenid;
    logic [6:0]   dbid;
  } beat_t;

  function automatic string port_name(int port, bit output_side);
    case (port)
      PORT_N: return "N";
      PORT_E: return "E";
      PORT_S: return "S";
      PORT_W: return "W";
      PORT_D0: return output_side ? "D0" : "I0";
      PORT_D1: return output_side ? "D1" : "I1";
      default: return "drop";
    endcase
  endfunction

  function automatic logic [6:0] make_tgtid(int x, int y, int device);
    logic [6:0] tgtid;
    tgtid[6:4] = 3'(y);
    tgtid[3:1] = 3'(x);
    tgtid[0] = 1'(device);
    return tgtid;
  endfunction

  // YX route of a target seen from stop (x, y)
  function automatic int route_of(int x, int y, logic [6:0] tgtid);
    int target_y;
    int target_x;
    target_y = int'(tgtid[6:4]);
    target_x = int'(tgtid[3:1]);
    if (target_y > y) return PORT_N;
    if (target_y < y) return PORT_S;
    if (target_x > x) return PORT_E;
    if (target_x < x) return PORT_W;
    return tgtid[0] ? PORT_D1 : PORT_D0;
  endfunction

  // Paths allowed by YX: no U-turn, no turn from X back to Y
  function automatic bit path_legal(int input_port, int output_port);
    case (input_port)
      PORT_N: return output_port != PORT_N;
      PORT_S: return output_port != PORT_S;
      PORT_E: return output_port inside {PORT_W, PORT_D0, PORT_D1};
      PORT_W: return output_port inside {PORT_E, PORT_D0, PORT_D1};
      default: return 1'b1;
    endcase
  endfunction

  // Output a flit leaves at, or ROUTE_DROP for a route error
  function automatic int output_of(int x, int y, int input_port, flit_t flit);
    int output_port;
    output_port = route_of(x, y, flit.tgtid);
    if (!path_legal(input_port, output_port)) return ROUTE_DROP;
    return output_port;
  endfunction

  // Limit a receiver issues credits up to
  function automatic int credit_limit_of(int field, int depth);
    return (field < depth) ? field : depth;
  endfunction

  function automatic logic [31:0] id_value(int depth);
    return ID_BASE | 32'(depth);
  endfunction

  // CREDIT_LIMIT after rst_n
  function automatic logic [31:0] credit_limit_reset(int depth);
    return (32'(INJECT_DEPTH) * 32'h0011_0000) | (32'(depth) * 32'h1111);
  endfunction

  // Stored value of a CREDIT_LIMIT write
  function automatic logic [31:0] credit_limit_stored(logic [31:0] written, int depth);
    logic [31:0] stored;
    stored = '0;
    for (int i = 0; i < 6; i++) begin
      int field;
      int input_depth;
      field = int'(written[4 * i +: 3]);
      input_depth = (i < 4) ? depth : INJECT_DEPTH;
      stored[4 * i +: 3] = 3'(credit_limit_of(field, input_depth));
    end
    return stored;
  endfunction

  function automatic string beat_diff(beat_t expected, beat_t seen);
    string text;
    text = "";
    if (seen.data !== expected.data) text = {text, $sformatf(" data %032h/%032h", expected.data, seen.data)};
    if (seen.txnid !== expected.txnid) text = {text, $sformatf(" txnid %0h/%0h", expected.txnid, seen.txnid)};
    if (seen.beat !== expected.beat) text = {text, $sformatf(" beat %0h/%0h", expected.beat, seen.beat)};
    if (seen.resp !== expected.resp) text = {text, $sformatf(" resp %0h/%0h", expected.resp, seen.resp)};
    if (seen.resperr !== expected.resperr) text = {text, $sformatf(" resperr %0h/%0h", expected.resperr, seen.resperr)};
    if (seen.poison !== expected.poison) text = {text, $sformatf(" poison %0h/%0h", expected.poison, seen.poison)};
    if (seen.opcode !== expected.opcode) text = {text, $sformatf(" opcode %0h/%0h", expected.opcode, seen.opcode)};
    if (seen.homenid !== expected.homenid) text = {text, $sformatf(" homenid %0h/%0h", expected.homenid, seen.homenid)};
    if (seen.dbid !== expected.dbid) text = {text, $sformatf(" dbid %0h/%0h", expected.dbid, seen.dbid)};
    return {"expected/seen", text};
  endfunction

  // One line of a device port, built from its four chunks
  class line_ref;
    flit_t chunk[4];
    bit [3:0] present;
    int last_index;

    function beat_t beat(int k);
      beat_t expected;
      flit_t last;
      last = chunk[last_index];
      expected.data = chunk[k].data;
      expected.txnid = chunk[k].txnid;
      expected.beat = 2'(k);
      expected.resp = chunk[k].resp;
      expected.resperr = chunk[k].resperr;
      expected.poison = chunk[k].poison;
      expected.opcode = last.opcode;
      expected.homenid = last.homenid;
      expected.dbid = last.dbid;
      return expected;
    endfunction
  endclass

  // Arrival bitmap, drops, flush and release of one device port. A chunk for
  // a complete line counts as a drop until the line's last beat has left. The
  // store drops it only until the last read is issued, so a bench sends one
  // only while the line's reads cannot be issued.
  class store_ref;
    line_ref entry[ENTRIES];
    bit complete[ENTRIES];
    int dropped;
    int flushed;
    int lines_delivered;
    bit in_line;
    int line_txnid;
    int next_beat;
    int last_pick;

    function new();
      dropped = 0;
      flushed = 0;
      lines_delivered = 0;
      in_line = 0;
      line_txnid = 0;
      next_beat = 0;
      last_pick = -1;
      for (int i = 0; i < ENTRIES; i++) complete[i] = 0;
    endfunction

    // Chunk reaches the store; returns 1 when written
    function bit arrive(flit_t flit, bit link_active);
      int txnid;
      int k;
      txnid = int'(flit.txnid);
      k = int'(flit.dataid);
      if (!link_active || complete[txnid]) begin
        dropped++;
        return 0;
      end
      if (entry[txnid] == null) entry[txnid] = new();
      if (entry[txnid].present[k]) begin
        dropped++;
        return 0;
      end
      entry[txnid].chunk[k] = flit;
      entry[txnid].present[k] = 1'b1;
      entry[txnid].last_index = k;
      if (entry[txnid].present == 4'hF) complete[txnid] = 1'b1;
      return 1;
    endfunction

    function bit is_partial(int txnid);
      return entry[txnid] != null && entry[txnid].present != 4'h0 && !complete[txnid];
    endfunction

    function int complete_count();
      int count;
      count = 0;
      for (int i = 0; i < ENTRIES; i++) if (complete[i]) count++;
      return count;
    endfunction

    // Empty the port; count entries holding a chunk, less the lines already
    // picked (their bitmap rows were cleared at the pick)
    function int flush(int picked);
      int count;
      count = 0;
      for (int i = 0; i < ENTRIES; i++)
        if (entry[i] != null && entry[i].present != 4'h0) count++;
      if (in_line && picked == 0) picked = 1;
      count -= picked;
      if (count < 0) count = 0;
      flushed += count;
      clear_all();
      return count;
    endfunction

    // Device link drop or core reset: bitmap, pick and skid cleared
    function void clear_all();
      for (int i = 0; i < ENTRIES; i++) begin
        entry[i] = null;
        complete[i] = 0;
      end
      in_line = 0;
    endfunction

    // Check one delivered beat; returns an empty string when it is right
    function string deliver(beat_t seen);
      beat_t expected;
      int txnid;
      txnid = int'(seen.txnid);
      if (in_line) begin
        if (txnid != line_txnid || int'(seen.beat) != next_beat)
          return $sformatf("beat %0d of TxnID 0x%02h where beat %0d of TxnID 0x%02h was due",
                           seen.beat, seen.txnid, next_beat, line_txnid);
      end else begin
        if (seen.beat != 2'd0)
          return $sformatf("line of TxnID 0x%02h starts with beat %0d", seen.txnid, seen.beat);
        if (!complete[txnid])
          return $sformatf("beat of TxnID 0x%02h, which holds no complete line", seen.txnid);
        in_line = 1;
        line_txnid = txnid;
        next_beat = 0;
        last_pick = txnid;
      end
      expected = entry[txnid].beat(next_beat);
      if (seen !== expected)
        return $sformatf("TxnID 0x%02h beat %0d: %s", seen.txnid, seen.beat, beat_diff(expected, seen));
      next_beat++;
      if (next_beat == 4) begin
        in_line = 0;
        complete[txnid] = 0;
        entry[txnid] = null;
        lines_delivered++;
      end
      return "";
    endfunction

    // Next line the rotating arbiter picks among the complete ones
    function int rotation_next(int after);
      for (int i = 1; i <= ENTRIES; i++) begin
        int candidate;
        candidate = (after + i) % ENTRIES;
        if (complete[candidate]) return candidate;
      end
      return -1;
    endfunction
  endclass

  // Reset synchronizers and the front end's view of the core reset, edge by
  // edge. Each field holds its value after the last clk edge.
  class reset_ref;
    bit core_stage;
    bit core_sync;
    bit axi_stage;
    bit axi_sync;
    bit core_up;
    bit core_pin_axi;
    int core_rise_edges;
    int axi_rise_edges;
    int core_resets;
    int core_low_edges;
    int axi_low_edges;
    bit short_pulse;

    // Set by the edge that first brings each synchronized reset low (c2, A2).
    // Before it a netlist's outputs still hold their start state, so the
    // bench judges none of them.
    bit core_started;
    bit axi_started;

    // Start as if out of reset, because the synchronizers hold no known value
    // until the power-on reset has passed through them
    function new();
      core_stage = 1;
      core_sync = 1;
      axi_stage = 1;
      axi_sync = 1;
      core_up = 1;
      core_pin_axi = 0;
      core_rise_edges = 0;
      axi_rise_edges = 0;
      core_resets = 0;
      core_low_edges = 0;
      axi_low_edges = 0;
      short_pulse = 0;
      core_started = 0;
      axi_started = 0;
    endfunction

    // Pins as a clk edge samples them
    function void clk_edge(bit rst_n, bit axi_edge, bit axi_rst_n);
      bit core_sync_before;
      core_sync_before = core_sync;
      core_sync = core_stage;
      core_stage = rst_n;
      if (core_sync_before && !core_sync) core_resets++;
      if (!core_sync) core_started = 1;

      // each pin low for at least two axi_clk cycles
      if (rst_n && core_low_edges > 0 && core_low_edges < 4) short_pulse = 1;
      core_low_edges = rst_n ? 0 : core_low_edges + 1;
      if (!axi_edge) return;
      if (axi_rst_n && axi_low_edges > 0 && axi_low_edges < 2) short_pulse = 1;
      axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;

      // front end registers on axi_clk
      core_up = core_sync_before;
      axi_sync = axi_stage;
      axi_stage = axi_rst_n;
      if (!axi_sync) axi_started = 1;
      core_pin_axi = rst_n;
      core_rise_edges = !rst_n ? 0 : (core_rise_edges < 1000 ? core_rise_edges + 1 : core_rise_edges);
      axi_rise_edges = !axi_rst_n ? 0 : (axi_rise_edges < 1000 ? axi_rise_edges + 1 : axi_rise_edges);
    endfunction

    // Handshakes the next axi_clk edge may complete. The front end is in reset
    // from A2 until the fifth edge after axi_rst_n rises. A core reset stops
    // new requests from a_r until the fourth edge after rst_n rises, and a W
    // whose AW was taken before it until the third.
    function bit front_end_down();
      return !axi_sync || (axi_stage && axi_rise_edges < 4);
    endfunction

    function bit request_allowed();
      return !front_end_down() && core_up && !(core_pin_axi && core_rise_edges < 3);
    endfunction

    function bit write_data_allowed();
      return !front_end_down() && core_up;
    endfunction
  endclass

endpackage
