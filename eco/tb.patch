--- a/tb/fayette_lin_tb.sv
+++ b/tb/fayette_lin_tb.sv
@@ -13,7 +13,7 @@
   // ==========================================================================
 
   localparam int MAX_LINES        = 16384;
-  localparam int EXPECT_LINES     = 14;
+  localparam int EXPECT_LINES     = 15;
   localparam int LATENCY          = 17;
   localparam int LATENCY_LIMIT    = 20;
   localparam int MIN_LINE_CYCLES  = 2048;
@@ -22,6 +22,7 @@
   localparam int QUIET_CYCLES     = 20;
   localparam int CORE_RESET_MIN   = 4;
   localparam int CFG_RESET_MIN    = 2;
+  localparam int ROW_COUNT_MAX    = 15;
 
   localparam longint PERIOD_MIN = 64'd1 << 19;
   localparam longint PERIOD_MAX = (64'd1 << 24) - 1;
@@ -32,7 +33,8 @@
   localparam logic [11:0] PIX_LENGTH_ADDRESS   = 12'h00C;
   localparam logic [11:0] TAG_MISMATCH_ADDRESS = 12'h010;
   localparam logic [11:0] BAD_SLOT_ADDRESS     = 12'h014;
-  localparam logic [31:0] ID_VALUE             = 32'h464C_0100;
+  localparam logic [11:0] TIMEOUT_ADDRESS      = 12'h018;
+  localparam logic [31:0] ID_VALUE             = 32'h464C_0101;
 
   // head registers, in address order
   localparam int REG_BLACK       = 0;
@@ -50,7 +52,7 @@
     32'h0000_0000, 32'h0008_0000, 32'h0000_0000};
   localparam logic [31:0] HEAD_MASK [HEAD_RW] = '{
     32'h0FFF_0FFF, 32'hFFFF_FFFF, 32'h0000_0FFF, 32'h0000_FFFF,
-    32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_0001};
+    32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_0F01};
 
   // ==========================================================================
   // Ports and design
@@ -221,6 +223,8 @@
   logic [142:0] out_queue   [$];   // {tlast, tuser, tdata}
   logic [18:0]  galvo_queue [$];   // {head, position}
   int           galvo_gate  [$];
+  bit           galvo_early [$];
+  longint       galvo_from  [$];   // earliest edge of acceptance
 
   int     pix_accepted   = 0;
   int     cal_accepted   = 0;
@@ -315,8 +319,14 @@
   // Galvo samples
   // ==========================================================================
 
+  // An early sample goes with the handshake of the beat that opens its gate,
+  // so it is accepted one edge after that beat instead of two.
   always @(posedge core_clk) begin : galvo_source
-    if (galvo_sent < galvo_queue.size() && pix_accepted >= galvo_gate[galvo_sent]) begin
+    int with_beat;
+    with_beat = 0;
+    if (galvo_sent < galvo_queue.size() && galvo_early[galvo_sent]) with_beat = int'(pix_tvalid && pix_tready);
+    if (galvo_sent < galvo_queue.size() && pix_accepted + with_beat >= galvo_gate[galvo_sent] &&
+        edge_count + 1 >= galvo_from[galvo_sent]) begin
       galvo_valid <= 1'b1;
       {galvo_head, galvo_position} <= galvo_queue[galvo_sent];
       galvo_sent <= galvo_sent + 1;
@@ -374,6 +384,11 @@
   longint trigger_commit     [HEADS];
   longint trigger_unknown_until = 0;
 
+  // timeout fields, as committed by the last write and the one before
+  logic [3:0] timeout_value      [HEADS];
+  logic [3:0] timeout_prev_value [HEADS];
+  longint     timeout_commit     [HEADS];
+
   // galvo positions and loop state
   logic [15:0] galvo_model_position [HEADS];
   bit          galvo_model_valid    [HEADS];
@@ -386,6 +401,18 @@
   int          loop_clamps          [HEADS];
   int          loop_errors          [HEADS][64];
 
+  // row counts, timeouts and the changes of each valid bit
+  int          rows_since_sample [HEADS];
+  longint      sample_edge       [HEADS];
+  longint      row_count_due [$];
+  logic [13:0] row_count_tag [$];
+  longint      valid_edges   [$];
+  int          valid_heads   [$];
+  bit          valid_values  [$];
+  bit          timeout_status_model = 1'b0;
+  int          timeout_count_model  = 0;
+  int          timeout_events       = 0;
+
   function automatic logic [11:0] head_address(int head, int index);
     return 12'h100 + 12'(32 * head) + 12'(4 * index);
   endfunction
@@ -404,6 +431,10 @@
     return trigger_commit[head] <= at_edge - 1 ? trigger_value[head] : trigger_prev_value[head];
   endfunction
 
+  function automatic logic [3:0] timeout_before(int head, longint at_edge);
+    return timeout_commit[head] <= at_edge - 1 ? timeout_value[head] : timeout_prev_value[head];
+  endfunction
+
   // period(h) as it stands before an edge, with the correction held at
   // zero while the trigger enable is low
   function automatic longint period_before(int head, longint at_edge);
@@ -426,6 +457,9 @@
       trigger_prev_value[h] = trigger_value[h];
       trigger_value[h]      = 1'b0;
       trigger_commit[h]     = edge_count;
+      timeout_prev_value[h] = timeout_value[h];
+      timeout_value[h]      = 4'h0;
+      timeout_commit[h]     = edge_count;
       clear_loop_model(h);
     end
   endtask
@@ -434,6 +468,10 @@
   task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input longint commit);
     int head;
     int index;
+    if (address == STATUS_ADDRESS && strobe[0] && data[4]) begin
+      timeout_status_model = 1'b0;
+      timeout_count_model  = 0;
+    end
     if (address < 12'h100 || address >= 12'h200 || address[1:0] != 2'b00) return;
     head  = int'(address[7:5]);
     index = int'(address[4:2]);
@@ -446,12 +484,48 @@
       trigger_commit[head]     = commit;
       if (!data[0]) clear_loop_model(head);
     end
+    if (index == REG_TRIGGER && strobe[1]) begin
+      timeout_prev_value[head] = timeout_before(head, commit + 1);
+      timeout_value[head]      = data[11:8];
+      timeout_commit[head]     = commit;
+    end
   endtask
 
   function automatic logic [31:0] line_status_model(int head, longint at_edge);
     return {galvo_model_valid[head], 7'd0, 24'(period_before(head, at_edge))};
   endfunction
 
+  task automatic set_galvo_valid(input int head, input bit value);
+    if (galvo_model_valid[head] == value) return;
+    galvo_model_valid[head] = value;
+    valid_edges.push_back(edge_count);
+    valid_heads.push_back(head);
+    valid_values.push_back(value);
+  endtask
+
+  // the valid bit as LINE_STATUS returns it to a read accepted at an edge
+  function automatic bit galvo_valid_before(int head, longint at_edge);
+    for (int i = valid_edges.size() - 1; i >= 0; i--)
+      if (valid_heads[i] == head && valid_edges[i] <= at_edge - 1) return valid_values[i];
+    return 1'b0;
+  endfunction
+
+  // A 256-beat row that ended at edge m is counted at m + 2, unless a
+  // sample of its head was accepted at m + 1.
+  task automatic count_row(input int head);
+    logic [3:0] limit;
+    if (sample_edge[head] == edge_count - 1) return;
+    if (rows_since_sample[head] < ROW_COUNT_MAX) rows_since_sample[head]++;
+    limit = timeout_before(head, edge_count);
+    if (limit == 0 || rows_since_sample[head] < int'(limit)) return;
+    if (galvo_model_valid[head]) begin
+      timeout_status_model = 1'b1;
+      if (timeout_count_model < 32'hFFFF) timeout_count_model++;
+      timeout_events++;
+    end
+    set_galvo_valid(head, 1'b0);
+  endtask
+
   // loop update of a 256-beat row ending at edge m
   task automatic loop_row_end(input logic [13:0] tag, input longint m);
     int          head;
@@ -663,21 +737,41 @@
         pix_row_beat++;
         if (pix_tlast || pix_row_beat == BEATS) begin
           pix_row_end_edge.push_back(edge_count);
-          if (pix_row_beat == BEATS && pix_tlast) loop_row_end(pix_row_tag, edge_count);
+          if (pix_row_beat == BEATS) begin
+            row_count_due.push_back(edge_count + 2);
+            row_count_tag.push_back(pix_row_tag);
+          end
           pix_row_beat = 0;
         end
       end
     end
 
-    // galvo positions
+    // galvo positions and row counts, then the loop update, which reads
+    // both as they stand after edge m + 2
     if (!core_rst_n) begin
       for (int h = 0; h < HEADS; h++) begin
-        galvo_model_valid[h] = 1'b0;
+        set_galvo_valid(h, 1'b0);
+        rows_since_sample[h] = 0;
         clear_loop_model(h);
       end
-    end else if (galvo_valid) begin
-      galvo_model_position[galvo_head] = galvo_position;
-      galvo_model_valid[galvo_head]    = 1'b1;
+      row_count_due.delete();
+      row_count_tag.delete();
+      timeout_status_model = 1'b0;
+      timeout_count_model  = 0;
+    end else begin
+      if (row_count_due.size() != 0 && row_count_due[0] == edge_count)
+        count_row(int'(row_count_tag[0][13:11]));
+      if (galvo_valid) begin
+        galvo_model_position[galvo_head] = galvo_position;
+        set_galvo_valid(int'(galvo_head), 1'b1);
+        rows_since_sample[galvo_head] = 0;
+        sample_edge[galvo_head] = edge_count;
+      end
+      if (row_count_due.size() != 0 && row_count_due[0] == edge_count) begin
+        loop_row_end(row_count_tag[0], edge_count - 2);
+        void'(row_count_due.pop_front());
+        void'(row_count_tag.pop_front());
+      end
     end
 
     // line triggers
@@ -785,7 +879,7 @@
   // ==========================================================================
 
   longint last_commit_edge = 0;
-
+  longint last_read_edge   = 0;
 
   function automatic int csr_delay();
     if (!csr_random) return 0;
@@ -851,6 +945,7 @@
     csr_arvalid <= #(drive_ns) 1'b1;
     csr_araddr  <= #(drive_ns) address;
     do @(posedge cfg_clk); while (!csr_arready);
+    last_read_edge = edge_count;
     csr_arvalid <= #(drive_ns) 1'b0;
     if (pin_filler) csr_araddr <= #(drive_ns) 12'(random_word(RNG_FILLER));
     repeat (response_delay) @(posedge cfg_clk);
@@ -866,6 +961,65 @@
     if (data !== expected) fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
   endtask
 
+  // A write with address and data together, committed at a planned cfg edge
+  task automatic csr_write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                              input longint commit);
+    if (edge_count > commit - 2 || commit % 2 != 0) fail("write planned too late or off a cfg edge");
+    while (edge_count != commit - 2) @(posedge core_clk);
+    csr_awvalid <= #(drive_ns) 1'b1;
+    csr_awaddr  <= #(drive_ns) address;
+    csr_wvalid  <= #(drive_ns) 1'b1;
+    csr_wdata   <= #(drive_ns) data;
+    csr_wstrb   <= #(drive_ns) strobe;
+    @(posedge cfg_clk);
+    if (!(csr_awready && csr_wready) || edge_count != commit) fail("write not taken at its planned edge");
+    last_commit_edge = commit;
+    note_write(address, data, strobe, commit);
+    csr_awvalid <= #(drive_ns) 1'b0;
+    csr_wvalid  <= #(drive_ns) 1'b0;
+    csr_bready  <= #(drive_ns) 1'b1;
+    do @(posedge cfg_clk); while (!csr_bvalid);
+    csr_bready <= #(drive_ns) 1'b0;
+  endtask
+
+  // A read accepted at a planned cfg edge
+  task automatic csr_read_at(input logic [11:0] address, input longint accept, output logic [31:0] data);
+    if (edge_count > accept - 2 || accept % 2 != 0) fail("read planned too late or off a cfg edge");
+    while (edge_count != accept - 2) @(posedge core_clk);
+    csr_arvalid <= #(drive_ns) 1'b1;
+    csr_araddr  <= #(drive_ns) address;
+    @(posedge cfg_clk);
+    if (!csr_arready || edge_count != accept) fail("read not taken at its planned edge");
+    last_read_edge = accept;
+    csr_arvalid <= #(drive_ns) 1'b0;
+    csr_rready  <= #(drive_ns) 1'b1;
+    do @(posedge cfg_clk); while (!csr_rvalid);
+    data = csr_rdata;
+    csr_rready <= #(drive_ns) 1'b0;
+  endtask
+
+  // LINE_STATUS against the models at the edge of the read. The period is
+  // the one of the edge before, as the register loads it.
+  function automatic logic [31:0] line_status_read(int head, longint accept);
+    return {galvo_valid_before(head, accept), 7'd0, 24'(period_before(head, accept - 1))};
+  endfunction
+
+  task automatic expect_line_status(input int head, input string what);
+    logic [31:0] data;
+    csr_read(head_address(head, REG_LINE_STATUS), data);
+    if (data !== line_status_read(head, last_read_edge))
+      fail($sformatf("%s: LINE_STATUS of head %0d reads 0x%08h at edge %0d, expected 0x%08h",
+                     what, head, data, last_read_edge, line_status_read(head, last_read_edge)));
+  endtask
+
+  task automatic expect_line_status_at(input int head, input longint accept, input string what);
+    logic [31:0] data;
+    csr_read_at(head_address(head, REG_LINE_STATUS), accept, data);
+    if (data !== line_status_read(head, accept))
+      fail($sformatf("%s: LINE_STATUS of head %0d reads 0x%08h at edge %0d, expected 0x%08h",
+                     what, head, data, accept, line_status_read(head, accept)));
+  endtask
+
   task automatic expect_head_registers(input string what);
     for (int h = 0; h < HEADS; h++)
       for (int i = 0; i < HEAD_RW; i++)
@@ -955,6 +1109,15 @@
     end
   end
 
+  // gate counts pixel beats, from_edge is the earliest edge of acceptance
+  task automatic push_sample(input int head, input logic [15:0] position, input int gate,
+                             input bit early = 1'b0, input longint from_edge = 0);
+    galvo_queue.push_back({3'(head), position});
+    galvo_gate.push_back(gate);
+    galvo_early.push_back(early);
+    galvo_from.push_back(from_edge);
+  endtask
+
   task automatic push_row(input int head, input int row, input int galvo_beat = -1, input logic [15:0] galvo_at = '0);
     logic [13:0]  tag;
     logic [255:0] records;
@@ -977,10 +1140,7 @@
       pix_gate.push_back(0);
       out_queue.push_back({beat == BEATS - 1, tag, results});
     end
-    if (galvo_beat >= 0) begin
-      galvo_queue.push_back({3'(head), galvo_at});
-      galvo_gate.push_back(first + galvo_beat);
-    end
+    if (galvo_beat >= 0) push_sample(head, galvo_at, first + galvo_beat);
   endtask
 
   // A one-beat calibration row and a one-beat pixel row: cal_length on the
@@ -1027,7 +1187,7 @@
   bit  case_reset_flag;
 
   function automatic string case_path(string name, string file);
-    return {"tests/cases/", name, "/", file};
+    return {"build/eco1/src/tests/cases/", name, "/", file};
   endfunction
 
   task automatic require_file(input string path);
@@ -1091,14 +1251,14 @@
       $readmemh(path, case_out, 0, n_out - 1);
       for (int i = 0; i < n_out; i++) if (case_out[i][143]) fail({"out.hex is short or malformed: ", path});
     end
-    // The gate sits at bits 47:32, above 13 zero bits.
+    // The gate sits at bits 47:32, above 12 zero bits and the early flag.
     if (n_galvo > 0) begin
       path = case_path(name, "galvo.hex");
       require_file(path);
       for (int i = 0; i < n_galvo; i++) case_galvo[i] = 48'h1 << 31;
       $readmemh(path, case_galvo, 0, n_galvo - 1);
       for (int i = 0; i < n_galvo; i++)
-        if (case_galvo[i][31:19] != 0 || int'(case_galvo[i][47:32]) > n_pix)
+        if (case_galvo[i][31:20] != 0 || int'(case_galvo[i][47:32]) > n_pix)
           fail({"galvo.hex is short or malformed: ", path});
     end
     if (case_reset_flag) begin
@@ -1136,6 +1296,7 @@
       address[6 + h] = head_address(h, REG_LINE_STATUS);
       label[6 + h]   = $sformatf("LINE_STATUS of head %0d", h);
     end
+    address[14] = TIMEOUT_ADDRESS;     label[14] = "GALVO_TIMEOUT_COUNT";
     for (int i = 0; i < EXPECT_LINES; i++) csr_expect(address[i], case_expect[i], {"case ", name, ": ", label[i]});
   endtask
 
@@ -1151,15 +1312,13 @@
 
     pix_base = pix_queue.size();
     cal_base = cal_queue.size();
-    paired_checks = !case_reset_flag && case_expect[0] == 0;
+    paired_checks = !case_reset_flag && case_expect[0][3:0] == 0;
     if (case_reset_flag) begin
       pix_pause_at = pix_base + int'(case_reset[0][31:16]);
       cal_pause_at = cal_base + int'(case_reset[0][15:0]);
     end
-    for (int i = 0; i < n_galvo; i++) begin
-      galvo_queue.push_back(case_galvo[i][18:0]);
-      galvo_gate.push_back(pix_base + int'(case_galvo[i][47:32]));
-    end
+    for (int i = 0; i < n_galvo; i++)
+      push_sample(int'(case_galvo[i][18:16]), case_galvo[i][15:0], pix_base + int'(case_galvo[i][47:32]), case_galvo[i][19]);
     for (int i = 0; i < n_out; i++) out_queue.push_back(case_out[i][142:0]);
     for (int i = 0; i < n_cal; i++) begin
       cal_queue.push_back(case_cal[i][270:0]);
@@ -1386,19 +1545,19 @@
   endtask
 
   task automatic test_unmapped_and_read_only();
-    logic [11:0] unmapped [16] = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC,
+    logic [11:0] unmapped [16] = '{12'h03C, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC,
                                    12'h200, 12'h204, 12'h218, 12'h21C, 12'h300, 12'h400,
                                    12'h800, 12'h904, 12'hC08, 12'hFFC};
-    logic [11:0] read_only [5] = '{ID_ADDRESS, CAL_LENGTH_ADDRESS, PIX_LENGTH_ADDRESS,
-                                   TAG_MISMATCH_ADDRESS, BAD_SLOT_ADDRESS};
-    logic [31:0] previous [5];
+    logic [11:0] read_only [6] = '{ID_ADDRESS, CAL_LENGTH_ADDRESS, PIX_LENGTH_ADDRESS,
+                                   TAG_MISMATCH_ADDRESS, BAD_SLOT_ADDRESS, TIMEOUT_ADDRESS};
+    logic [31:0] previous [6];
     for (int i = 0; i < 16; i++) csr_expect(unmapped[i], 32'h0, "unmapped address");
     for (int i = 0; i < 16; i++) csr_write(unmapped[i], random_word(RNG_SEQUENCE));
     for (int i = 0; i < 16; i++) csr_expect(unmapped[i], 32'h0, "unmapped address after a write");
-    for (int i = 0; i < 5; i++) csr_read(read_only[i], previous[i]);
-    for (int i = 0; i < 5; i++) csr_write(read_only[i], 32'hFFFF_FFFF);
+    for (int i = 0; i < 6; i++) csr_read(read_only[i], previous[i]);
+    for (int i = 0; i < 6; i++) csr_write(read_only[i], 32'hFFFF_FFFF);
     for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_LINE_STATUS), 32'hFFFF_FFFF);
-    for (int i = 0; i < 5; i++) csr_expect(read_only[i], previous[i], "read-only register after a write");
+    for (int i = 0; i < 6; i++) csr_expect(read_only[i], previous[i], "read-only register after a write");
     for (int h = 0; h < HEADS; h++)
       csr_expect(head_address(h, REG_LINE_STATUS), line_status_model(h, edge_count), "LINE_STATUS after a write");
     expect_all_registers("after unmapped and read-only writes");
@@ -1526,12 +1685,20 @@
     csr_read(BAD_SLOT_ADDRESS, values[4]);
   endtask
 
+  // STATUS bit 4 and GALVO_TIMEOUT_COUNT are taken from the model.
   task automatic expect_status(input logic [31:0] expected [5], input string what);
     logic [31:0] values [5];
+    logic [31:0] wanted;
+    logic [31:0] count;
     read_status(values);
-    for (int i = 0; i < 5; i++)
-      if (values[i] != expected[i])
-        fail($sformatf("%s: status register %0d reads 0x%08h, expected 0x%08h", what, i, values[i], expected[i]));
+    for (int i = 0; i < 5; i++) begin
+      wanted = i == 0 ? {expected[0][31:5], timeout_status_model, expected[0][3:0]} : expected[i];
+      if (values[i] != wanted)
+        fail($sformatf("%s: status register %0d reads 0x%08h, expected 0x%08h", what, i, values[i], wanted));
+    end
+    csr_read(TIMEOUT_ADDRESS, count);
+    if (count != 32'(timeout_count_model))
+      fail($sformatf("%s: GALVO_TIMEOUT_COUNT reads %0d, expected %0d", what, count, timeout_count_model));
   endtask
 
   task automatic test_status_clear();
@@ -1579,21 +1746,8 @@
   endtask
 
   // A STATUS write with the planned commit edge, address and data together.
-  task automatic clear_status_at(input logic [3:0] bits, input longint commit);
-    if (edge_count > commit - 2 || commit % 2 != 0) fail("STATUS clear planned too late or off a cfg edge");
-    while (edge_count != commit - 2) @(posedge core_clk);
-    csr_awvalid <= #(drive_ns) 1'b1;
-    csr_awaddr  <= #(drive_ns) STATUS_ADDRESS;
-    csr_wvalid  <= #(drive_ns) 1'b1;
-    csr_wdata   <= #(drive_ns) 32'(bits);
-    csr_wstrb   <= #(drive_ns) 4'h1;
-    @(posedge cfg_clk);
-    if (!(csr_awready && csr_wready) || edge_count != commit) fail("STATUS clear not taken at its planned edge");
-    csr_awvalid <= #(drive_ns) 1'b0;
-    csr_wvalid  <= #(drive_ns) 1'b0;
-    csr_bready  <= #(drive_ns) 1'b1;
-    do @(posedge cfg_clk); while (!csr_bvalid);
-    csr_bready <= #(drive_ns) 1'b0;
+  task automatic clear_status_at(input logic [4:0] bits, input longint commit);
+    csr_write_at(STATUS_ADDRESS, 32'(bits), 4'h1, commit);
   endtask
 
   // The clear of cal_length meets the event at edge offsets around its
@@ -1739,6 +1893,7 @@
     for (int event_bit = 0; event_bit < 4; event_bit++)
       for (int offset = -2; offset <= 2; offset++)
         clear_meets_event(event_bit, offset);
+    test_timeout_status();
   endtask
 
   // ------------------------------------------------------------------ resets
@@ -1882,6 +2037,10 @@
     cal_pause_at = cal_queue.size();
     push_row(4, 9);
     source_pace = PACE_STEADY;
+
+    // A quiet spell left from the random pace would hold an offer back.
+    pix_quiet_until = 0;
+    cal_quiet_until = 0;
     core_reset_with_offers();
     source_pace = PACE_RANDOM;
     wait_traffic();
@@ -1890,6 +2049,8 @@
 
     test_clear_against_cfg_reset();
     test_clear_against_core_reset();
+    test_timeout_core_reset();
+    test_timeout_cfg_reset();
   endtask
 
   // ------------------------------------------------------------------ alignment
@@ -2007,6 +2168,486 @@
     set_random_timing();
     run_case(case_name == "" ? "alignment" : case_name);
     test_closed_loop();
+    test_timeout_case();
+    test_timeout_orders();
+    test_timeout_random();
+  endtask
+
+  // ------------------------------------------------------------------ galvo timeout
+
+  localparam int          TIMEOUT_KP          = 200;
+  localparam int          TIMEOUT_KI          = 12;
+  localparam logic [31:0] TIMEOUT_NOMINAL     = 32'h000A_0000;
+  localparam int          HOLD_LEAD           = 16;
+  localparam int          TIMEOUT_RANDOM_ROWS = 64;
+
+  int timeout_row_number [HEADS];
+
+  // Loop settings, trigger enable and timeout of one head, with the loop
+  // model on
+  task automatic timeout_head(input int head, input logic [3:0] timeout, input bit enable = 1'b1);
+    csr_write(head_address(head, REG_KP), TIMEOUT_KP + 16 * head);
+    csr_write(head_address(head, REG_KI), TIMEOUT_KI + head);
+    csr_write(head_address(head, REG_LINE_PERIOD), TIMEOUT_NOMINAL + 32'h1000 * 32'(head));
+    write_timeout(head, timeout, enable);
+    loop_model_on[head] = 1'b1;
+  endtask
+
+  task automatic write_timeout(input int head, input logic [3:0] timeout, input bit enable = 1'b1);
+    csr_write(head_address(head, REG_TRIGGER), {20'h0, timeout, 7'h0, enable});
+  endtask
+
+  // A galvo position a few steps off the head's current row, never on it
+  function automatic logic [15:0] galvo_near(int head);
+    int error;
+    error = random_range(RNG_SEQUENCE, 4, 60);
+    if (random_word(RNG_SEQUENCE) % 2 == 0) error = -error;
+    return 16'(32 * timeout_row_number[head] + error);
+  endfunction
+
+  function automatic int next_row(int head);
+    timeout_row_number[head] = (timeout_row_number[head] + 1) % 2048;
+    return timeout_row_number[head];
+  endfunction
+
+  // A full row of the head, with a sample in the middle if asked
+  task automatic push_timeout_row(input int head, input bit sample = 1'b0);
+    int row;
+    row = next_row(head);
+    push_row(head, row, sample ? 128 : -1, galvo_near(head));
+  endtask
+
+  task automatic timeout_row(input int head, input bit sample = 1'b0);
+    push_timeout_row(head, sample);
+    wait_traffic();
+  endtask
+
+  // A full row whose last beat waits for end_row_at
+  task automatic hold_row(input int head, input bit sample = 1'b0);
+    push_timeout_row(head, sample);
+    pix_pause_at = pix_queue.size() - 1;
+    while (pix_accepted != pix_pause_at) @(posedge core_clk);
+  endtask
+
+  function automatic longint edge_ahead(int parity);
+    longint ahead;
+    ahead = edge_count + HOLD_LEAD;
+    if (ahead % 2 != parity) ahead++;
+    return ahead;
+  endfunction
+
+  // The held beat is accepted at edge m, and the pause and hold are set
+  // together.
+  task automatic end_row_at(input longint m);
+    if (pix_accepted != pix_pause_at || edge_count > m - 2) fail("row end planned too late");
+    pix_hold_until = m - 1;
+    pix_pause_at   = 32'h7FFF_FFFF;
+    while (pix_accepted != pix_queue.size()) @(posedge core_clk);
+    if (pix_accept_edge[pix_accepted - 1] != m)
+      fail($sformatf("last beat accepted at edge %0d, planned for %0d", pix_accept_edge[pix_accepted - 1], m));
+    pix_hold_until = 0;
+  endtask
+
+  task automatic sample_at(input int head, input longint planned);
+    push_sample(head, galvo_near(head), 0, 1'b0, planned);
+  endtask
+
+  task automatic expect_sample_edge(input int head, input longint planned);
+    if (sample_edge[head] != planned)
+      fail($sformatf("sample of head %0d accepted at edge %0d, planned for %0d", head, sample_edge[head], planned));
+  endtask
+
+  // Status, counter and LINE_STATUS of some heads against the models, once
+  // the last update has been written
+  task automatic timeout_check(input int first, input int last, input string what);
+    logic [31:0] none [5];
+    none = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    wait_cycles(12);
+    expect_status(none, what);
+    for (int h = first; h <= last; h++) expect_line_status(h, what);
+  endtask
+
+  task automatic expect_timeout_status(input string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    csr_read(STATUS_ADDRESS, status);
+    csr_read(TIMEOUT_ADDRESS, count);
+    if (status[4] != timeout_status_model || count != 32'(timeout_count_model))
+      fail($sformatf("%s: STATUS bit 4 %b and GALVO_TIMEOUT_COUNT %0d, expected %b and %0d",
+                     what, status[4], count, timeout_status_model, timeout_count_model));
+  endtask
+
+  // The model's own outcome against the rule of the order
+  task automatic expect_outcome(input int events, input int head, input bit valid, input int updates,
+                                input string what);
+    if (timeout_events != events || galvo_model_valid[head] != valid || loop_updates[head] != updates)
+      fail($sformatf("%s: the model gives %0d timeouts, valid bit %b and %0d updates, the rule %0d, %b and %0d",
+                     what, timeout_events, galvo_model_valid[head], loop_updates[head], events, valid, updates));
+  endtask
+
+  task automatic timeout_start();
+    source_pace   = PACE_STEADY;
+    sink_mode     = SINK_READY;
+    pin_filler    = 1'b1;
+    latency_track = 1'b0;
+    latency_exact = 1'b0;
+    wait_traffic();
+    pulse_both_resets();
+    wait_cycles(8);
+    timeout_events = 0;
+    for (int h = 0; h < HEADS; h++) begin
+      loop_model_on[h] = 1'b0;
+      loop_updates[h]  = 0;
+      loop_clamps[h]   = 0;
+    end
+  endtask
+
+  // The reference model's case, under random timing, and the bench's own
+  // model against its outcome
+  task automatic test_timeout_case();
+    timeout_start();
+    set_random_timing();
+    run_case("timeout");
+    if (timeout_count_model != int'(case_expect[14]) || timeout_status_model != case_expect[0][4])
+      fail($sformatf("bench model gives %0d timeouts, the case %0d", timeout_count_model, case_expect[14]));
+    for (int h = 0; h < HEADS; h++)
+      if (galvo_model_valid[h] != case_expect[6 + h][31])
+        fail($sformatf("bench model gives valid bit %b for head %0d, the case %b", galvo_model_valid[h], h, case_expect[6 + h][31]));
+  endtask
+
+  // Each order of a sample, a timeout write and a counted row
+  task automatic test_timeout_orders();
+    longint m;
+    timeout_start();
+
+    // samples around the row end, head 0 at T = 2, head 1 at T = 0
+    timeout_head(0, 4'd2);
+    timeout_head(1, 4'd0);
+    timeout_row(0, 1'b1);
+    timeout_check(0, 1, "row with a sample");
+    expect_outcome(0, 0, 1'b1, 1, "row with a sample");
+
+    // sample at m + 1 wins: count 0, no timeout, used by the update
+    hold_row(0);
+    m = edge_ahead(0);
+    sample_at(0, m + 1);
+    end_row_at(m);
+    timeout_check(0, 1, "sample at m + 1");
+    expect_sample_edge(0, m + 1);
+    expect_outcome(0, 0, 1'b1, 2, "sample at m + 1");
+
+    timeout_row(0);
+    timeout_check(0, 1, "first row after a sample at m + 1");
+    expect_outcome(0, 0, 1'b1, 3, "first row after a sample at m + 1");
+
+    // T-th row: the bit is cleared at m + 2, and a read at edge m + 2 still sees it
+    hold_row(0);
+    m = edge_ahead(0);
+    fork
+      end_row_at(m);
+      expect_line_status_at(0, m + 2, "read at edge m + 2 of a timeout");
+    join
+    timeout_check(0, 1, "timeout at T = 2");
+    expect_outcome(1, 0, 1'b0, 3, "timeout at T = 2");
+
+    // sample at m + 2 of a timed-out head: counted without an event, then the bit is set
+    hold_row(0);
+    m = edge_ahead(1);
+    sample_at(0, m + 2);
+    end_row_at(m);
+    timeout_check(0, 1, "sample at m + 2 of a timed-out head");
+    expect_sample_edge(0, m + 2);
+    expect_outcome(1, 0, 1'b1, 4, "sample at m + 2 of a timed-out head");
+
+    timeout_row(0);
+    expect_outcome(1, 0, 1'b1, 5, "first row after a sample at m + 2");
+
+    // sample at m + 2 on the T-th row: timeout and event, the bit set again
+    hold_row(0);
+    m = edge_ahead(1);
+    sample_at(0, m + 2);
+    fork
+      end_row_at(m);
+      expect_line_status_at(0, m + 3, "read at edge m + 3 after a sample at m + 2");
+    join
+    timeout_check(0, 1, "sample at m + 2 on the T-th row");
+    expect_outcome(2, 0, 1'b1, 6, "sample at m + 2 on the T-th row");
+
+    timeout_row(0);
+    expect_outcome(2, 0, 1'b1, 7, "first row after a timeout and a sample at m + 2");
+
+    // samples of head 1 at m + 1 and m + 2 do not keep head 0 valid
+    hold_row(0);
+    m = edge_ahead(0);
+    sample_at(1, m + 1);
+    sample_at(1, m + 2);
+    fork
+      end_row_at(m);
+      expect_line_status_at(0, m + 4, "read at edge m + 4 of a timeout");
+    join
+    timeout_check(0, 1, "samples of another head");
+    expect_sample_edge(1, m + 2);
+    expect_outcome(3, 0, 1'b0, 7, "samples of another head");
+    if (!galvo_model_valid[1]) fail("model: head 1 lost its samples");
+
+    // an odd row end, read at m + 3
+    timeout_row(0, 1'b1);
+    hold_row(0);
+    m = edge_ahead(1);
+    fork
+      end_row_at(m);
+      expect_line_status_at(0, m + 3, "read at edge m + 3 of a timeout");
+    join
+    timeout_check(0, 1, "odd row end");
+    expect_outcome(4, 0, 1'b0, 8, "odd row end");
+
+    // writes of T at or below the count, heads 2 to 5 at count 2
+    for (int h = 2; h <= 5; h++) timeout_head(h, 4'd0);
+    for (int h = 2; h <= 5; h++) push_timeout_row(h, 1'b1);
+    for (int h = 2; h <= 5; h++) push_timeout_row(h);
+    wait_traffic();
+    for (int h = 2; h <= 5; h++) write_timeout(h, 4'(h - 1));
+    timeout_check(2, 5, "count 2 of heads 2 to 5");
+    for (int h = 2; h <= 5; h++) push_timeout_row(h);
+    wait_traffic();
+    timeout_check(2, 5, "T below, at, one and two above the count");
+    for (int h = 2; h <= 4; h++) expect_outcome(7, h, 1'b0, 2, $sformatf("T = %0d at count 2", h - 1));
+    expect_outcome(7, 5, 1'b1, 3, "T = 4 at count 2");
+    timeout_row(5);
+    timeout_check(5, 5, "T = 4 at count 2, second row");
+    expect_outcome(8, 5, 1'b0, 3, "T = 4 at count 2, second row");
+
+    // T = 0 after a timeout, head 2: the bit stays clear until a sample
+    write_timeout(2, 4'd0);
+    timeout_row(2);
+    timeout_row(2);
+    write_timeout(2, 4'd3);
+    timeout_row(2);
+    timeout_check(2, 2, "T = 0 and T = 3 after a timeout");
+    expect_outcome(8, 2, 1'b0, 2, "T = 0 and T = 3 after a timeout");
+    write_timeout(2, 4'd0);
+    timeout_row(2, 1'b1);
+    timeout_check(2, 2, "sample after T = 0");
+    expect_outcome(8, 2, 1'b1, 3, "sample after T = 0");
+
+    // the count saturates: a sample, then 17 rows without one, then T = 15
+    timeout_head(6, 4'd0);
+    push_timeout_row(6, 1'b1);
+    for (int r = 0; r < 17; r++) push_timeout_row(6);
+    wait_traffic();
+    write_timeout(6, 4'd15);
+    timeout_row(6);
+    timeout_check(6, 6, "T = 15 after 18 counted rows");
+    expect_outcome(9, 6, 1'b0, 18, "T = 15 after 18 counted rows");
+
+    // a write of T that meets a counted row, head 7 at count 1
+    timeout_head(7, 4'd0);
+    timeout_row(7, 1'b1);
+    hold_row(7);
+    m = edge_ahead(1);
+    fork
+      end_row_at(m);
+      csr_write_at(head_address(7, REG_TRIGGER), 32'h0000_0201, 4'hF, m + 1);
+      expect_line_status_at(7, m + 1, "read at edge m + 1 of a timeout");
+    join
+    timeout_check(7, 7, "T written at edge m + 1");
+    expect_outcome(10, 7, 1'b0, 1, "T written at edge m + 1");
+
+    write_timeout(7, 4'd0);
+    timeout_row(7, 1'b1);
+    hold_row(7);
+    m = edge_ahead(0);
+    fork
+      end_row_at(m);
+      csr_write_at(head_address(7, REG_TRIGGER), 32'h0000_0201, 4'hF, m + 2);
+    join
+    timeout_check(7, 7, "T written at edge m + 2");
+    expect_outcome(10, 7, 1'b1, 3, "T written at edge m + 2");
+    timeout_row(7);
+    timeout_check(7, 7, "row after T written at edge m + 2");
+    expect_outcome(11, 7, 1'b0, 3, "row after T written at edge m + 2");
+
+    // trigger enable low, head 1: counted and timed out, I and C at zero
+    write_timeout(1, 4'd2, 1'b0);
+    timeout_row(1);
+    timeout_row(1);
+    timeout_check(1, 1, "timeout with the trigger enable low");
+    expect_outcome(12, 1, 1'b0, 0, "timeout with the trigger enable low");
+    write_timeout(1, 4'd2);
+    timeout_row(1);
+    timeout_check(1, 1, "enable high, bit clear");
+    expect_outcome(12, 1, 1'b0, 0, "enable high, bit clear");
+    timeout_row(1, 1'b1);
+    timeout_check(0, 7, "enable high and a sample");
+    expect_outcome(12, 1, 1'b1, 1, "enable high and a sample");
+  endtask
+
+  // Rows of heads 0 to 2, most without a sample, some with one in the row
+  // or at an edge from m - 1 to m + 3, with timeout writes and LINE_STATUS
+  // reads at random edges around the row end
+  task automatic test_timeout_random();
+    longint     m;
+    longint     own_edge;
+    longint     other_edge;
+    longint     commit;
+    longint     accept;
+    int         head;
+    int         draw;
+    int         kind;
+    int         other;
+    int         write_head;
+    logic [3:0] timeout;
+    timeout_start();
+    for (int h = 0; h < 3; h++) timeout_head(h, 4'(random_range(RNG_SEQUENCE, 1, 3)));
+
+    for (int n = 0; n < TIMEOUT_RANDOM_ROWS; n++) begin
+      // own sample: 0 none, 1 in the row, 2 to 6 at m - 1 to m + 3, 7 in the row and at m + 2
+      head = random_range(RNG_SEQUENCE, 0, 2);
+      draw = random_range(RNG_SEQUENCE, 0, 15);
+      kind = draw < 7 ? 0 : draw < 9 ? 1 : draw < 14 ? draw - 7 : 7;
+      hold_row(head, kind == 1 || kind == 7);
+      m = edge_ahead(random_range(RNG_SEQUENCE, 0, 1));
+      own_edge   = kind >= 2 && kind <= 6 ? m + kind - 3 : kind == 7 ? m + 2 : -1;
+      other      = (head + random_range(RNG_SEQUENCE, 1, 2)) % 3;
+      other_edge = random_range(RNG_SEQUENCE, 0, 2) == 0 ? m + random_range(RNG_SEQUENCE, 1, 2) : -1;
+      if (other_edge == own_edge) other_edge = -1;
+      if (own_edge >= 0 && (other_edge < 0 || own_edge < other_edge)) sample_at(head, own_edge);
+      if (other_edge >= 0) sample_at(other, other_edge);
+      if (own_edge >= 0 && other_edge >= 0 && own_edge > other_edge) sample_at(head, own_edge);
+
+      write_head = random_range(RNG_SEQUENCE, 0, 2) == 0 ? -1 : random_range(RNG_SEQUENCE, 0, 2);
+      draw       = random_range(RNG_SEQUENCE, 0, 7);
+      timeout    = draw == 0 ? 4'd0 : draw == 1 ? 4'd15 : 4'(random_range(RNG_SEQUENCE, 1, 3));
+      commit     = m - 2 + 2 * random_range(RNG_SEQUENCE, 0, 2) + (m % 2);
+      accept     = random_range(RNG_SEQUENCE, 0, 3) == 0 ? -1 : m - 2 + 2 * random_range(RNG_SEQUENCE, 0, 4) + (m % 2);
+      fork
+        end_row_at(m);
+        if (write_head >= 0)
+          csr_write_at(head_address(write_head, REG_TRIGGER), {20'h0, timeout, 8'h01}, 4'hF, commit);
+        if (accept >= 0) expect_line_status_at(head, accept, $sformatf("random row %0d", n));
+      join
+      wait_cycles(4);
+      expect_timeout_status($sformatf("random row %0d", n));
+      if (random_range(RNG_SEQUENCE, 0, 7) == 0) csr_write(STATUS_ADDRESS, 32'h10);
+    end
+    timeout_check(0, 2, "after the random rows");
+    $display("timeout random: %0d rows, %0d timeouts, updates %0d %0d %0d", TIMEOUT_RANDOM_ROWS,
+             timeout_events, loop_updates[0], loop_updates[1], loop_updates[2]);
+  endtask
+
+  // core_rst_n sampled at its pin from edge m + 1 to m + 5, around a
+  // timeout at m + 2 and its event at m + 3
+  task automatic test_timeout_core_reset();
+    longint m;
+    timeout_start();
+    timeout_head(0, 4'd1);
+    timeout_head(1, 4'd0);
+    for (int offset = -1; offset <= 3; offset++) begin
+      timeout_row(0, 1'b1);
+      timeout_row(1, 1'b1);
+      hold_row(0, 1'b1);
+      m = edge_ahead(offset & 1);
+      fork
+        end_row_at(m);
+        begin
+          while (edge_count != m + 1 + offset) @(posedge core_clk);
+          core_rst_n <= #(drive_ns) 1'b0;
+          repeat (CORE_RESET_MIN) @(posedge core_clk);
+          core_rst_n <= #(drive_ns) 1'b1;
+        end
+      join
+
+      // results of the row that the reset caught are lost
+      wait_cycles(QUIET_CYCLES);
+      while (out_queue.size() > out_received) void'(out_queue.pop_back());
+      timeout_check(0, 1, $sformatf("core_rst_n %0d edges after a timeout", offset));
+      if (timeout_count_model != 0 || galvo_model_valid[0] || galvo_model_valid[1])
+        fail("model: core_rst_n left a timeout count or a valid bit");
+    end
+
+    // the bits stay clear with no sample
+    timeout_row(0);
+    timeout_check(0, 1, "row after core_rst_n");
+    if (timeout_count_model != 0) fail("model: timeout of a head with no sample since core_rst_n");
+  endtask
+
+  // cfg_rst_n in a row: every T reads zero, counts, bits and status run on
+  task automatic test_timeout_cfg_reset();
+    timeout_start();
+    timeout_head(0, 4'd1);
+    timeout_head(1, 4'd2);
+    timeout_row(0, 1'b1);
+    timeout_row(1, 1'b1);
+    expect_outcome(1, 0, 1'b0, 0, "head 0 before cfg_rst_n");
+    expect_outcome(1, 1, 1'b1, 1, "head 1 before cfg_rst_n");
+
+    push_timeout_row(2);
+    while (pix_accepted < pix_queue.size() - 128) @(posedge core_clk);
+    pulse_cfg_reset();
+    wait_traffic();
+    expect_all_registers("after cfg_rst_n with timeouts");
+    timeout_check(0, 2, "after cfg_rst_n with timeouts");
+
+    // T is zero at the next row, and the count ran on through the reset
+    timeout_row(1);
+    timeout_check(1, 1, "count 2 at T = 0 after cfg_rst_n");
+    expect_outcome(1, 1, 1'b1, 1, "count 2 at T = 0 after cfg_rst_n");
+    write_timeout(1, 4'd3, 1'b0);
+    timeout_row(1);
+    timeout_check(1, 1, "count 3 at T = 3 after cfg_rst_n");
+    expect_outcome(2, 1, 1'b0, 1, "count 3 at T = 3 after cfg_rst_n");
+
+    // head 0 stays clear whatever T, until a sample
+    write_timeout(0, 4'd0, 1'b0);
+    timeout_row(0);
+    write_timeout(0, 4'd1, 1'b0);
+    timeout_row(0);
+    timeout_check(0, 0, "cleared bit after cfg_rst_n");
+    expect_outcome(2, 0, 1'b0, 0, "cleared bit after cfg_rst_n");
+    sample_at(0, edge_count + 8);
+    wait_cycles(12);
+    timeout_check(0, 1, "sample after cfg_rst_n");
+    expect_outcome(2, 0, 1'b1, 0, "sample after cfg_rst_n");
+  endtask
+
+  // A STATUS clear of bit 4 lands `offset` edges before the event, which is
+  // counted at m + 3. The clear acts at the edge after its commit.
+  task automatic clear_meets_timeout(input int offset);
+    longint      commit;
+    longint      m;
+    logic [31:0] count;
+    logic [31:0] status;
+    timeout_row(0, 1'b1);
+    hold_row(0, 1'b1);
+    commit = edge_ahead(0) + 8;
+    m = commit + offset - 2;
+    fork
+      end_row_at(m);
+      clear_status_at(5'h10, commit);
+    join
+    wait_cycles(8);
+    csr_read(TIMEOUT_ADDRESS, count);
+    csr_read(STATUS_ADDRESS, status);
+    if (count != 32'(offset >= 0) || status != 32'(offset >= 0) << 4)
+      fail($sformatf("STATUS clear %0d edges before a timeout left count %0d and STATUS 0x%02h", offset, count, status));
+    timeout_status_model = offset >= 0;
+    timeout_count_model  = offset >= 0 ? 1 : 0;
+  endtask
+
+  task automatic test_timeout_status();
+    logic [31:0] none [5];
+    none = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    timeout_start();
+    timeout_head(0, 4'd1);
+    timeout_row(0, 1'b1);
+    timeout_row(0, 1'b1);
+    csr_write(STATUS_ADDRESS, 32'h10, 4'hE);
+    expect_status(none, "two timeouts, STATUS written without byte 0");
+    if (timeout_count_model != 2) fail("model: two timeouts expected");
+    csr_write(STATUS_ADDRESS, 32'h0F);
+    expect_status(none, "two timeouts, other STATUS bits cleared");
+    for (int offset = -2; offset <= 2; offset++) clear_meets_timeout(offset);
+    timeout_check(0, 0, "after the clears against timeouts");
   endtask
 
   // ==========================================================================
@@ -2034,6 +2675,11 @@
       loop_clamps[h]          = 0;
       galvo_model_valid[h]    = 1'b0;
       galvo_model_position[h] = '0;
+      timeout_value[h]        = 4'h0;
+      timeout_prev_value[h]   = 4'h0;
+      timeout_commit[h]       = 0;
+      rows_since_sample[h]    = 0;
+      sample_edge[h]          = -8;
       for (int i = 0; i < HEAD_RW; i++) head_model[h][i] = HEAD_RESET[i];
     end
     $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
--- /dev/null
+++ b/tests/status_counters_tb.sv
@@ -0,0 +1,177 @@
+// ============================================================================
+// status_counters_tb.sv    saturation and clear order of the status counters
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module status_counters_tb;
+
+  localparam int  EVENTS       = 5;
+  localparam int  COUNT_MAX    = 16'hFFFF;
+  localparam int  SPREAD_EDGES = 20000;
+  localparam int  MIX_EDGES    = 60000;
+  localparam real PERIOD_NS    = 0.678;
+  localparam real DRIVE_NS     = PERIOD_NS / 8.0;
+
+  logic               core_clk     = 1'b0;
+  logic               rst_n        = 1'b0;
+  logic [EVENTS-1:0]  events       = '0;
+  logic [EVENTS-1:0]  status_clear = '0;
+  logic [EVENTS-1:0]  status;
+  logic [15:0]        count [EVENTS];
+
+  status_counters dut (
+    .core_clk            (core_clk),
+    .rst_n               (rst_n),
+    .ev_cal_length       (events[0]),
+    .ev_pix_length       (events[1]),
+    .ev_tag_mismatch     (events[2]),
+    .ev_bad_slot         (events[3]),
+    .ev_galvo_timeout    (events[4]),
+    .status_clear        (status_clear),
+    .status              (status),
+    .count_cal_length    (count[0]),
+    .count_pix_length    (count[1]),
+    .count_tag_mismatch  (count[2]),
+    .count_bad_slot      (count[3]),
+    .count_galvo_timeout (count[4])
+  );
+
+  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
+
+  // ==========================================================================
+  // Model
+  // ==========================================================================
+
+  // The clear strobe comes from cfg_clk and is high for two core cycles.
+  // Only its first edge acts, and an event at that edge wins.
+  bit      model_status [EVENTS];
+  int      model_count  [EVENTS];
+  int      saturated    [EVENTS];
+  int      event_wins   [EVENTS];
+  longint  edges        = 0;
+  logic [EVENTS-1:0] clear_before = '0;
+
+  task automatic fail(input string reason);
+    $display("status_counters_tb: FAIL %s (edge %0d)", reason, edges);
+    $fatal(1, "%s", reason);
+  endtask
+
+  always @(posedge core_clk) begin : model
+    logic [EVENTS-1:0] clear_first;
+    edges++;
+    clear_first  = status_clear & ~clear_before;
+    clear_before <= status_clear;
+    for (int i = 0; i < EVENTS; i++) begin
+      if (!rst_n) begin
+        model_status[i] = 1'b0;
+        model_count[i]  = 0;
+      end else if (events[i]) begin
+        model_status[i] = 1'b1;
+        if (clear_first[i]) begin
+          model_count[i] = 1;
+          event_wins[i]++;
+        end else if (model_count[i] == COUNT_MAX) begin
+          saturated[i]++;
+        end else begin
+          model_count[i]++;
+        end
+      end else if (clear_first[i]) begin
+        model_status[i] = 1'b0;
+        model_count[i]  = 0;
+      end
+    end
+  end
+
+  // The outputs after each edge against the model
+  always @(negedge core_clk) begin : check
+    for (int i = 0; i < EVENTS; i++) begin
+      if (status[i] !== model_status[i] || count[i] !== 16'(model_count[i]))
+        fail($sformatf("counter %0d: status %b count %0d, expected %b and %0d",
+                       i, status[i], count[i], model_status[i], model_count[i]));
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+
+  int unsigned rng = 32'h2545_F491;
+
+  function automatic int unsigned random_word();
+    rng ^= rng << 13;
+    rng ^= rng >> 17;
+    rng ^= rng << 5;
+    return rng;
+  endfunction
+
+  task automatic drive(input logic [EVENTS-1:0] next_events, input logic [EVENTS-1:0] next_clear);
+    events       <= #(DRIVE_NS) next_events;
+    status_clear <= #(DRIVE_NS) next_clear;
+    @(posedge core_clk);
+  endtask
+
+  // A clear pulse of two cycles whose first edge lands `offset` edges
+  // before the event of each counter, from a count of three
+  task automatic clear_against_event(input int offset);
+    for (int k = 0; k < 3; k++) drive('1, '0);
+    drive('0, '0);
+    for (int t = -4; t <= 4; t++) begin
+      logic [EVENTS-1:0] clear_now;
+      clear_now = (t == 0 || t == 1) ? '1 : '0;
+      drive(t == offset ? '1 : '0, clear_now);
+    end
+    drive('0, '0);
+  endtask
+
+  initial begin : run_sequence
+    repeat (4) @(posedge core_clk);
+    rst_n <= #(DRIVE_NS) 1'b1;
+    @(posedge core_clk);
+
+    // every counter to its limit and a few events beyond, counter i at
+    // first with one event in 2^i edges
+    for (int n = 0; n < SPREAD_EDGES; n++) begin
+      logic [EVENTS-1:0] next_events;
+      for (int i = 0; i < EVENTS; i++) next_events[i] = (n % (1 << i)) == 0;
+      drive(next_events, '0);
+    end
+    while (saturated[EVENTS - 1] < 3) drive('1, '0);
+    drive('0, '0);
+    for (int i = 0; i < EVENTS; i++)
+      if (model_count[i] != COUNT_MAX || saturated[i] == 0) fail($sformatf("counter %0d did not reach its limit", i));
+
+    // a clear at the limit, with and without an event at its edge
+    drive(5'b10101, '1);
+    drive('0, '1);
+    drive('0, '0);
+    drive('0, '1);
+    drive('0, '1);
+    drive('0, '0);
+
+    // clear against event at each offset
+    for (int offset = -3; offset <= 3; offset++) clear_against_event(offset);
+
+    // events and clears at random, the clears in cfg_clk pairs of cycles
+    for (int n = 0; n < MIX_EDGES; n += 2) begin
+      logic [EVENTS-1:0] pulse;
+      pulse = random_word() % 6 == 0 ? EVENTS'(random_word()) : '0;
+      drive(EVENTS'(random_word() & random_word()), pulse);
+      drive(EVENTS'(random_word() & random_word()), pulse);
+    end
+
+    // core reset with events and a clear offered
+    rst_n <= #(DRIVE_NS) 1'b0;
+    drive('1, '1);
+    drive('1, '1);
+    rst_n <= #(DRIVE_NS) 1'b1;
+    drive('0, '0);
+    drive('0, '0);
+
+    for (int i = 0; i < EVENTS; i++)
+      if (event_wins[i] == 0) fail($sformatf("counter %0d never met a clear at its event", i));
+    $display("status_counters_tb: PASS, %0d edges, every counter saturated and met a clear at its event", edges);
+    $finish;
+  end
+
+endmodule
