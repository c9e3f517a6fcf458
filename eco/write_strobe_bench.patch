Refuse AXI4-Lite writes without all four strobes (release 1.4, bench and reference model)

Every write that the bench drives now carries cfg_wstrb 4'b1111 unless a test
asks for other strobes, where the bench of release 1.3 drove random strobes, so
the stimulus of every write in every run changes. The random value that 1.3
drew for the strobes is still drawn and dropped, so every other draw of a run
stays as in 1.3, and while W is not valid the strobes show the inverse of the
write's. The reference model predicts SLVERR for a write whose strobes are not
all four, at every address. The bench then leaves its mirror of the registers
and counters as it was, checks that cfg_bvalid rises at the edge that takes
the last of AW and W, and reads the word back. Five tests follow config in its
run entry: strobe_words, strobe_then_full, strobe_orders, strobe_flush_byte
and strobe_after_reset. Apply with patch -p1 to a copy of the tree, after
write_strobe_rtl.patch.

--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=back_to_back",
       "+test=release_ready",
       "+test=errors",
-      "+test=config",
+      "+test=config,strobe_words,strobe_then_full,strobe_orders,strobe_flush_byte,strobe_after_reset",
       "+test=fill"
     ]
   },
diff -ruN a/model/jx_ref_pkg.sv b/model/jx_ref_pkg.sv
--- a/model/jx_ref_pkg.sv
+++ b/model/jx_ref_pkg.sv
@@ -127,6 +127,20 @@
     return stored;
   endfunction
 
+  // Write strobes
+  localparam logic [3:0] STROBES_ALL = 4'b1111;
+
+  // A write without all four strobes is refused at every address: SLVERR,
+  // and no register or counter changes
+  function automatic bit write_refused(logic [3:0] strobe);
+    return strobe !== STROBES_ALL;
+  endfunction
+
+  // Response of a write, from the one it gets with all four strobes
+  function automatic logic [1:0] write_response(logic [1:0] full_response, logic [3:0] strobe);
+    return write_refused(strobe) ? 2'b10 : full_response;
+  endfunction
+
   function automatic string beat_diff(beat_t expected, beat_t seen);
     string text;
     text = "";
diff -ruN a/tb/jx_bench.sv b/tb/jx_bench.sv
--- a/tb/jx_bench.sv
+++ b/tb/jx_bench.sv
@@ -154,6 +154,9 @@
   logic [33:0] axi_r_prev;
   longint axi_write_taken;
   longint axi_read_taken;
+  longint axi_aw_taken;
+  longint axi_w_taken;
+  bit axi_refused;
   int c2_flits;
   int c2_beats;
   bit axi_hold_in_reset;
@@ -802,7 +805,8 @@
                      channel, risen, taken + 2, taken));
   endtask
 
-  task axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
+  task axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
+                 input logic [3:0] strobe = STROBES_ALL);
     int aw_wait;
     int w_wait;
     int b_wait;
@@ -820,6 +824,9 @@
     w_done = 0;
     axi_aborted = 0;
     axi_write_taken = 0;
+    axi_aw_taken = 0;
+    axi_w_taken = 0;
+    axi_refused = 0;
     axi_core_lost = 0;
     response = 2'bxx;
     timeout = 0;
@@ -842,7 +849,10 @@
         else begin
           pins.cfg_wvalid = 1'b1;
           pins.cfg_wdata = data;
-          pins.cfg_wstrb = 4'($urandom);
+          // Draw the strobes that release 1.3 drove and drop them, so that
+          // every other draw of a run stays as it was
+          void'($urandom);
+          pins.cfg_wstrb = strobe;
         end
       end
       pins.cfg_bready = (b_wait == 0) ? 1'b1 : 1'($urandom);
@@ -858,6 +868,13 @@
         axi_resets_taken = resets.core_resets;
         axi_core_lost = !resets.core_sync || axi_resets_taken != axi_resets_first;
       end
+      if (aw_shake) axi_aw_taken = cycle + 1;
+
+      // judge the strobes of the beat taken on W
+      if (w_shake) begin
+        axi_w_taken = cycle + 1;
+        axi_refused = write_refused(pins.cfg_wstrb);
+      end
       axi_cycle();
       if (!pins.axi_rst_n && !axi_hold_in_reset) begin
         axi_abort();
@@ -872,6 +889,7 @@
         w_done = 1;
         pins.cfg_wvalid = 1'b0;
         pins.cfg_wdata = $urandom;
+        pins.cfg_wstrb = ~strobe;
       end
       timeout++;
       if (timeout > 400) begin
@@ -880,7 +898,7 @@
         return;
       end
     end
-    if (!axi_core_lost) write_taken(address, data);
+    if (!axi_core_lost && !axi_refused) write_taken(address, data);
     axi_expect_b = 1;
     timeout = 0;
     b_shake = 0;
@@ -909,6 +927,11 @@
       end
     end
     check_response_rise("b", axi_write_taken, b_risen, response);
+
+    // Check that a refused write is answered at the edge that takes it
+    if (axi_refused && b_risen != axi_write_taken)
+      fail($sformatf("cfg_bvalid of a write with strobes %04b rose in cycle %0d, expected %0d (last of AW and W taken in cycle %0d)",
+                     strobe, b_risen, axi_write_taken, axi_write_taken));
     axi_expect_b = 0;
     pins.cfg_bready = 1'b0;
   endtask
@@ -1048,26 +1071,28 @@
   endtask
 
   // Register access with the expected response
-  task write_reg(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
+  task write_reg(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
+                 logic [3:0] strobe = STROBES_ALL);
     logic [1:0] response;
-    if (address == A_CTRL) begin
+    if (address == A_CTRL && !write_refused(strobe)) begin
       ctrl_write_pending = 1;
       flush_pending[0] = data[8];
       flush_pending[1] = data[9];
     end
-    axi_write(address, data, response);
+    axi_write(address, data, response, strobe);
     ctrl_write_pending = 0;
     flush_pending[0] = 0;
     flush_pending[1] = 0;
-    if (tracing) $display("TRACE %0d write 0x%03h 0x%08h response %b", cycle, address, data, response);
+    if (tracing) $display("TRACE %0d write 0x%03h 0x%08h strobes %04b response %b", cycle, address, data, strobe, response);
     if (axi_aborted) return;
     if (axi_core_lost) expected = SLVERR;
+    expected = write_response(expected, strobe);
     if (response !== expected)
-      fail($sformatf("write 0x%08h to 0x%03h taken in cycle %0d answered %b, expected %b", data, address,
-                     axi_write_taken, response, expected));
+      fail($sformatf("write 0x%08h with strobes %04b to 0x%03h taken in cycle %0d answered %b, expected %b", data,
+                     strobe, address, axi_write_taken, response, expected));
 
     // a core reset from the cycle the write acted clears it again
-    if (response === OKAY && resets.core_resets == axi_resets_taken) note_write(address, data);
+    if (response === OKAY && !axi_refused && resets.core_resets == axi_resets_taken) note_write(address, data);
   endtask
 
   task read_reg(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
@@ -3039,6 +3064,308 @@
     check_counters();
   endtask
 
+  // Registers and counters as the reference holds them
+  function bit word_mapped(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word inside {A_ID, A_CTRL, A_NODE, A_CREDIT_LIMIT, A_STATUS} ||
+           (word >= A_ROUTE_ERR && word < A_ROUTE_ERR + 12'h018) ||
+           (word >= A_DROP_DEV && word < A_FLUSH_DEV + 12'h008);
+  endfunction
+
+  function logic [31:0] word_expected(logic [11:0] address);
+    logic [11:0] word;
+    logic [31:0] status;
+    int count;
+    word = {address[11:2], 2'b00};
+    count = 0;
+    if (word >= A_ROUTE_ERR && word < A_ROUTE_ERR + 12'h018) count = board.route_errors[(word - A_ROUTE_ERR) / 4];
+    else if (word >= A_DROP_DEV && word < A_FLUSH_DEV) count = store[(word - A_DROP_DEV) / 4].dropped;
+    else if (word >= A_FLUSH_DEV && word < A_FLUSH_DEV + 12'h008) count = store[(word - A_FLUSH_DEV) / 4].flushed;
+    status = '0;
+    for (int i = 0; i < 6; i++) status[i] = dut_active[i];
+    case (word)
+      A_ID: return id_value(depth);
+      A_CTRL: return 32'(enable_reg);
+      A_NODE: return 32'((node_y << 4) | node_x);
+      A_CREDIT_LIMIT: return credit_limit_reg;
+      A_STATUS: return status;
+      default: return (count > 65535) ? 32'hFFFF : 32'(count);
+    endcase
+  endfunction
+
+  // Write without all four strobes: SLVERR, and the word reads as before
+  task refuse_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    logic [31:0] value;
+    bit mapped;
+    mapped = word_mapped(address);
+    value = word_expected(address);
+    write_reg(address, data, mapped ? OKAY : SLVERR, strobe);
+    if (mapped)
+      expect_reg(address, value, $sformatf("0x%03h after a write of 0x%08h with strobes %04b", address, data, strobe));
+    else
+      read_reg(address, value, SLVERR);
+  endtask
+
+  // Check which half of the last write the front end took first
+  task check_channel_order(int order);
+    string taken;
+    taken = $sformatf("AW taken in cycle %0d, W in cycle %0d", axi_aw_taken, axi_w_taken);
+    if (order == 0 && !(axi_aw_taken < axi_w_taken)) fail($sformatf("AW should come first: %s", taken));
+    if (order == 1 && !(axi_w_taken < axi_aw_taken)) fail($sformatf("W should come first: %s", taken));
+    if (order == 2 && axi_aw_taken != axi_w_taken) fail($sformatf("AW and W should be taken together: %s", taken));
+  endtask
+
+  // Give ROUTE_ERR_E, DROP_DEV1 and FLUSH_DEV0 a count
+  task count_one_of_each();
+    flit_t chunk [4];
+    $display("route errors at the east input, dev1 drops and a dev0 flush");
+    for (int n = 0; n < 3; n++) queue_flit(PORT_E, transit_flit(PORT_N));
+    far_up_next[5] = 0;
+    wait_cycles(6);
+    make_line(1, 77);
+    chunk = made;
+    for (int k = 0; k < 3; k++) queue_flit(PORT_N, chunk[k]);
+    wait_cycles(16);
+    far_up_next[5] = 1;
+    wait_cycles(12);
+    make_line(0, 9);
+    chunk = made;
+    queue_flit(PORT_E, chunk[1]);
+    make_line(0, 20);
+    chunk = made;
+    queue_flit(PORT_W, chunk[0]);
+    queue_flit(PORT_S, chunk[2]);
+    drain();
+    write_reg(A_CTRL, 32'h101);
+    check_counters(0);
+    if (board.route_errors[PORT_E] == 0 || store[1].dropped == 0 || store[0].flushed == 0)
+      fail("a counter to write is still 0");
+    $display("  ROUTE_ERR_E %0d, DROP_DEV1 %0d, FLUSH_DEV0 %0d", board.route_errors[PORT_E], store[1].dropped,
+             store[0].flushed);
+  endtask
+
+  // Every strobe pattern but all four at RW registers, counters, read-only
+  // registers, a byte offset and an unmapped word, then strobes 0000 at every
+  // word of the map, each write's data the inverse of the word
+  task test_strobe_words();
+    logic [11:0] targets [$];
+    logic [11:0] address;
+    power_on(3, 4);
+    quiet_far_ends();
+    count_one_of_each();
+
+    $display("fifteen strobe patterns at RW registers, counters, read-only registers, a byte offset and no register");
+    targets = '{A_CTRL, A_NODE, A_CREDIT_LIMIT, A_ROUTE_ERR + 12'h004, A_DROP_DEV + 12'h004, A_FLUSH_DEV, A_ID,
+                A_STATUS, A_NODE | 12'h003, 12'h014};
+    foreach (targets[t]) begin
+      for (int strobe = 0; strobe < 15; strobe++)
+        refuse_write(targets[t], ~word_expected(targets[t]), 4'(strobe));
+      $display("  0x%03h: strobes 0000 to 1110 written", targets[t]);
+    end
+
+    $display("strobes 0000 at every word from 0x000 to 0x04C");
+    for (int word = 0; word < 20; word++) begin
+      address = 12'(4 * word);
+      refuse_write(address, ~word_expected(address), 4'b0000);
+    end
+    expect_reg(A_STATUS, 32'h3F, "STATUS after refused writes");
+    check_counters();
+  endtask
+
+  // A write with all four strobes right after a refused one to the same word
+  // is taken as usual and acts in the core logic
+  task test_strobe_then_full();
+    power_on(3, 4);
+    quiet_far_ends();
+    count_one_of_each();
+
+    $display("NODE and CREDIT_LIMIT written after refused writes, then traffic");
+    refuse_write(A_NODE, 32'h25, 4'b0111);
+    write_reg(A_NODE, 32'h25);
+    expect_reg(A_NODE, 32'h25, "NODE written after a refused write");
+    refuse_write(A_CREDIT_LIMIT, 32'h0012_3123, 4'b1101);
+    write_reg(A_CREDIT_LIMIT, 32'h0012_3123);
+    expect_reg(A_CREDIT_LIMIT, credit_limit_reg, "CREDIT_LIMIT written after a refused write");
+    gen_pct = 60;
+    line_pct = 20;
+    max_lines = 8;
+    traffic_mode = 2;
+    wait_cycles(300);
+    drain();
+    write_reg(A_CREDIT_LIMIT, credit_limit_reset(depth));
+
+    $display("counters cleared after refused clears");
+    refuse_write(A_ROUTE_ERR + 12'h004, 32'h0, 4'b1011);
+    refuse_write(A_DROP_DEV + 12'h004, 32'h0, 4'b0100);
+    refuse_write(A_FLUSH_DEV, 32'h0, 4'b1000);
+    check_counters(1);
+    check_counters(0);
+
+    $display("CTRL.enable cleared and set after refused writes");
+    refuse_write(A_CTRL, 32'h0, 4'b1110);
+    write_reg(A_CTRL, 32'h0);
+    wait_cycles(4);
+    expect_reg(A_STATUS, 32'h0, "STATUS after CTRL.enable was cleared");
+    refuse_write(A_CTRL, 32'h1, 4'b0001);
+    wait_cycles(20);
+    expect_reg(A_STATUS, 32'h0, "STATUS after a refused write of CTRL.enable");
+    bring_up(3, 4);
+    expect_reg(A_STATUS, 32'h3F, "STATUS after CTRL.enable was set");
+    traffic_mode = 2;
+    wait_cycles(200);
+    drain();
+    check_counters();
+  endtask
+
+  // Partial strobes with AW before W, W before AW and both together. The
+  // response follows the edge that takes the last half.
+  task test_strobe_orders();
+    logic [3:0] patterns [$];
+    string orders [3];
+    logic [31:0] value;
+    power_on(3, 4);
+    quiet_far_ends();
+    patterns = '{4'b0000, 4'b0001, 4'b0111, 4'b1110};
+    orders = '{"AW before W", "W before AW", "AW and W together"};
+    for (int order = 0; order < 3; order++) begin
+      $display("%s, with partial strobes", orders[order]);
+      axi_aw_delay = (order == 1) ? 3 : 0;
+      axi_w_delay = (order == 0) ? 3 : 0;
+      foreach (patterns[p]) begin
+        refuse_write(A_NODE, 32'h52, patterns[p]);
+        check_channel_order(order);
+        refuse_write(A_CTRL, 32'h0000_0300, patterns[p]);
+        check_channel_order(order);
+      end
+      value = (order == 0) ? 32'h16 : ((order == 1) ? 32'h61 : 32'h07);
+      write_reg(A_NODE, value);
+      check_channel_order(order);
+      expect_reg(A_NODE, value, "NODE written with all four strobes");
+    end
+    axi_aw_delay = 0;
+    axi_w_delay = 0;
+    write_reg(A_NODE, 32'h43);
+    expect_reg(A_STATUS, 32'h3F, "STATUS after refused writes of CTRL");
+  endtask
+
+  // A master's byte write of the flush bits, lane 0 zero, in mid-traffic with
+  // lines waiting at both device ports. Every up_out stays high and no entry
+  // is flushed.
+  task test_strobe_flush_byte();
+    int low_cycles;
+    int lost_before;
+    bit writing;
+    power_on(3, 4);
+    quiet_far_ends();
+    lost_before = board.lost;
+    gen_pct = 60;
+    line_pct = 20;
+    max_lines = 16;
+    for (int d = 0; d < 2; d++) begin
+      ready_mode[d] = 1;
+      ready_pct[d] = 50;
+    end
+    traffic_mode = 2;
+    wait_cycles(300);
+    for (int n = 0; n < 3; n++) begin
+      $display("byte write of the CTRL flush byte in mid-traffic, %0d lines delivered so far", lines_seen[0] + lines_seen[1]);
+      writing = 1;
+      low_cycles = 0;
+      fork
+        begin
+          write_reg(A_CTRL, 32'h0000_0300, OKAY, 4'b0010);
+          wait_cycles(8);
+          writing = 0;
+        end
+        while (writing) begin
+          wait_cycles(1);
+          for (int i = 0; i < 6; i++) if (!up_out_now[i]) low_cycles++;
+        end
+      join
+      if (low_cycles != 0)
+        fail($sformatf("up_out low in %0d link cycles around a refused byte write of the flush bits", low_cycles));
+      expect_reg(A_STATUS, 32'h3F, "STATUS after a refused byte write of the flush bits");
+      expect_reg(A_FLUSH_DEV, 32'h0, "FLUSH_DEV0 after a refused byte write of the flush bits");
+      expect_reg(A_FLUSH_DEV + 12'h004, 32'h0, "FLUSH_DEV1 after a refused byte write of the flush bits");
+      wait_cycles(100);
+    end
+    expect_reg(A_CTRL, 32'h1, "CTRL after refused byte writes");
+    for (int d = 0; d < 2; d++) ready_mode[d] = 0;
+    drain();
+    check_counters();
+    if (board.lost != lost_before) fail($sformatf("%0d flits lost around refused writes", board.lost - lost_before));
+  endtask
+
+  // A write without all four strobes, raised in the first cycle after rst_n
+  // or axi_rst_n rises, is taken at the edge a full write would be and
+  // answered with SLVERR two cycles later, and changes nothing
+  task test_strobe_after_reset();
+    longint rise;
+    longint taken;
+    int high_cycles;
+    power_on(3, 4);
+    quiet_far_ends();
+    gen_pct = 50;
+    line_pct = 10;
+    max_lines = 8;
+    traffic_mode = 2;
+    wait_cycles(200);
+
+    for (int round = 0; round < 2; round++) begin
+      logic [3:0] strobe;
+      strobe = round ? 4'b0000 : 4'b0001;
+      $display("write of CTRL.enable with strobes %04b in the first cycle after rst_n", strobe);
+      set_core_reset(0);
+      wait_cycles(8);
+      fork
+        raise_after_axi_edge(1, rise);
+        write_reg(A_CTRL, 32'h1, OKAY, strobe);
+      join
+      taken = axi_write_taken;
+      if (taken != rise + 8)
+        fail($sformatf("write raised as rst_n rose taken in cycle %0d, expected %0d (fourth axi_clk edge after it rose)",
+                       taken, rise + 8));
+      high_cycles = 0;
+      for (int n = 0; n < 30; n++) begin
+        wait_cycles(1);
+        for (int i = 0; i < 6; i++) if (up_out_now[i]) high_cycles++;
+      end
+      if (high_cycles != 0) fail($sformatf("up_out high in %0d link cycles after a refused write of CTRL.enable", high_cycles));
+      expect_reg(A_CTRL, 32'h0, "CTRL after a refused write in the first cycle after rst_n");
+      expect_reg(A_STATUS, 32'h0, "STATUS after a refused write in the first cycle after rst_n");
+      $display("  rst_n rose in cycle %0d, write taken in rise+%0d", rise, taken - rise);
+      bring_up(3, 4);
+      traffic_mode = 2;
+      wait_cycles(100);
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      logic [3:0] strobe;
+      strobe = round ? 4'b0000 : 4'b1110;
+      $display("write of NODE with strobes %04b in the first cycle after axi_rst_n", strobe);
+      set_axi_reset(0);
+      wait_cycles(8);
+      fork
+        raise_after_axi_edge(0, rise);
+        write_reg(A_NODE, 32'h25, OKAY, strobe);
+      join
+      taken = axi_write_taken;
+      if (taken != rise + 10)
+        fail($sformatf("write raised as axi_rst_n rose taken in cycle %0d, expected %0d (fifth axi_clk edge after it rose)",
+                       taken, rise + 10));
+      expect_reg(A_NODE, 32'h43, "NODE after a refused write in the first cycle after axi_rst_n");
+      expect_reg(A_CTRL, 32'h1, "CTRL after axi_rst_n");
+      expect_reg(A_STATUS, 32'h3F, "STATUS after axi_rst_n");
+      write_reg(A_NODE, 32'h43);
+      $display("  axi_rst_n rose in cycle %0d, write taken in rise+%0d, the next write in rise+%0d", rise, taken - rise,
+               axi_write_taken - rise);
+      wait_cycles(100);
+    end
+    drain();
+    check_counters();
+  endtask
+
   // Response rules on axi_clk: held until taken or until A2, none unasked
   task axi_monitor();
     forever begin
@@ -3232,6 +3559,9 @@
     axi_r_prev = 0;
     axi_write_taken = 0;
     axi_read_taken = 0;
+    axi_aw_taken = 0;
+    axi_w_taken = 0;
+    axi_refused = 0;
     axi_hold_in_reset = 0;
     axi_core_lost = 0;
     c2_flits = 0;
@@ -3362,6 +3692,11 @@
         "reset_release": test_reset_release();
         "flush_count": test_flush_count();
         "pick_timing": test_pick_timing();
+        "strobe_words": test_strobe_words();
+        "strobe_then_full": test_strobe_then_full();
+        "strobe_orders": test_strobe_orders();
+        "strobe_flush_byte": test_strobe_flush_byte();
+        "strobe_after_reset": test_strobe_after_reset();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,5 +8,5 @@
 +test=back_to_back        first grants after reset in input order, back-to-back flits from one input to different outputs in exactly three cycles, beat 0 nine cycles after the last chunk, a head waiting for a blocked output, rotating priority, also with the receiver stalling so that cycles without a grant fall between grants
 +test=release_ready       rel_ready patterns with order and no gaps, one line per four cycles with rel_ready high, rotating release order over every group of TxnIDs
 +test=errors              illegal turns, flits into full mesh and three-slot inject buffers, duplicate and late chunks, counter clear and read meeting an increment at the exact cycle, saturation
-+test=config              reset values (ID version 2 with the inject depth), read back with inject limits saturating at 3, SLVERR addresses, writes to ID and STATUS, byte offsets, reads beside writes, AXI channel orders, STATUS per link, credit limits changed in mid-traffic
++test=config,strobe_words,strobe_then_full,strobe_orders,strobe_flush_byte,strobe_after_reset  reset values (ID version 2 with the inject depth), read back with inject limits saturating at 3, SLVERR addresses, writes to ID and STATUS, byte offsets, reads beside writes, AXI channel orders, STATUS per link, credit limits changed in mid-traffic; strobe_words: ROUTE_ERR_E, DROP_DEV1 and FLUSH_DEV0 given counts, then writes with each of strobes 0000 to 1110 to CTRL, NODE, CREDIT_LIMIT, those three counters, ID, STATUS, NODE at byte offset 3 and the unmapped 0x014, and strobes 0000 at every word from 0x000 to 0x04C, each with the word's inverse as data: SLVERR, cfg_bvalid rising at the axi_clk edge after the one that takes the last of AW and W, and the word reading as before; strobe_then_full: a write with all four strobes right after a refused one to the same word, to NODE, CREDIT_LIMIT, each of the three counters and CTRL (enable cleared, then set after a refused set), taken with OKAY and acting: read back, traffic routed by the new NODE and credited by the new limits, counters cleared, up_out and the first credits in their cycles; strobe_orders: AW before W, W before AW and both together, each with strobes 0000, 0001, 0111 and 1110 to NODE and CTRL, the order of the handshakes checked, each refused and unchanged, then a write with all four strobes in the same order taken; strobe_flush_byte: three writes of 0x0000_0300 with strobes 0010 to CTRL (the flush byte, lane 0 zero) in mid-traffic with lines waiting at both device ports: SLVERR, every up_out high in every cycle, STATUS 0x3F, CTRL 0x1, FLUSH_DEV0 and FLUSH_DEV1 0, every flit and line delivered; strobe_after_reset: a write of CTRL.enable with strobes 0001, then 0000, raised in the first cycle after rst_n rises, taken at the fourth axi_clk edge after it with SLVERR, CTRL 0 and every up_out low for 30 cycles; a write of NODE with strobes 1110, then 0000, raised in the first cycle after axi_rst_n rises, taken at the fifth axi_clk edge after it with SLVERR, NODE, CTRL and STATUS unchanged, and the next write taken as usual
 +test=fill                fill_out against fill_in two cycles earlier through traffic and resets of both domains
