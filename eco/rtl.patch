diff -ru a/rtl/csr_axi.sv b/rtl/csr_axi.sv
--- a/rtl/csr_axi.sv
+++ b/rtl/csr_axi.sv
@@ -37,7 +37,8 @@
   output logic [CSR_ADDR_W-1:2] write_address,
   output logic [CSR_DATA_W-1:0] write_data,
   output logic [3:0]            write_strobe,
-  input  logic [CSR_DATA_W-1:0] read_data
+  input  logic [CSR_DATA_W-1:0] read_data,
+  input  logic [CSR_DATA_W-1:0] read_data_added
 );
 
   logic                  address_held_q;
@@ -137,7 +138,7 @@
   );
 
   always_ff @(posedge rdata_clk) begin
-    csr_rdata <= read_data;
+    csr_rdata <= read_data | read_data_added;
   end
 
   // ---------------------------------------------------------------- responses
diff -ru a/rtl/csr_regs.sv b/rtl/csr_regs.sv
--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -41,19 +41,21 @@
   output logic [HEADS-1:0][15:0] head_ki,
   output logic [HEADS-1:0][23:0] head_line_period,
   output logic [HEADS-1:0]       head_trigger_enable,
+  output logic [HEADS-1:0][3:0]  head_timeout,
 
   // ---------------------------------------------------------------- status, core_clk side
-  output logic [3:0]             status_clear,
-  input  logic [3:0]             status,
+  output logic [4:0]             status_clear,
+  input  logic [4:0]             status,
   input  logic [15:0]            count_cal_length,
   input  logic [15:0]            count_pix_length,
   input  logic [15:0]            count_tag_mismatch,
   input  logic [15:0]            count_bad_slot,
+  input  logic [15:0]            count_galvo_timeout,
   input  logic [HEADS-1:0][24:0] line_status
 );
 
   // ---------------------------------------------------------------- register map
-  localparam logic [31:0] ID_VALUE = 32'h464C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h464C_0101;
 
   localparam logic [2:0] REG_BLACK       = 3'd0;
   localparam logic [2:0] REG_GAIN        = 3'd1;
@@ -70,12 +72,14 @@
   localparam logic [2:0] REG_PIX_COUNT   = 3'd3;
   localparam logic [2:0] REG_TAG_COUNT   = 3'd4;
   localparam logic [2:0] REG_SLOT_COUNT  = 3'd5;
+  localparam logic [2:0] REG_TIMEOUT_COUNT = 3'd6;
 
   logic                  write_commit;
   logic [CSR_ADDR_W-1:2] write_address;
   logic [CSR_DATA_W-1:0] write_data;
   logic [3:0]            write_strobe;
   logic [CSR_DATA_W-1:0] read_data;
+  logic [CSR_DATA_W-1:0] read_data_added;
 
   logic                  write_global;
   logic                  write_head_block;
@@ -90,6 +94,7 @@
   logic [CSR_DATA_W-1:0] line_period_image  [HEADS];
   logic [CSR_DATA_W-1:0] trigger_image      [HEADS];
   logic [CSR_DATA_W-1:0] line_status_image  [HEADS];
+  logic [3:0]            timeout_image      [HEADS];
 
   // ---------------------------------------------------------------- bus channels
   csr_axi u_axi (
@@ -116,7 +121,8 @@
     .write_address (write_address),
     .write_data    (write_data),
     .write_strobe  (write_strobe),
-    .read_data     (read_data)
+    .read_data       (read_data),
+    .read_data_added (read_data_added)
   );
 
   // ---------------------------------------------------------------- write decode
@@ -138,7 +144,7 @@
     if (!rst_n) begin
       status_clear <= '0;
     end else if (write_global && write_register[REG_STATUS] && write_strobe[0]) begin
-      status_clear <= write_data[3:0];
+      status_clear <= write_data[4:0];
     end else begin
       status_clear <= '0;
     end
@@ -156,6 +162,7 @@
     logic [15:0] ki_q;
     logic [23:0] line_period_q;
     logic        trigger_q;
+    logic [3:0]  timeout_q;
 
     logic [6:0]  load;
     logic [6:0]  register_clk;
@@ -168,6 +175,7 @@
     assign ki_image[h]          = {16'h0, ki_q};
     assign line_period_image[h] = {8'h0, line_period_q};
     assign trigger_image[h]     = {31'h0, trigger_q};
+    assign timeout_image[h]     = timeout_q;
     assign line_status_image[h] = {line_status[h][24], 7'h00, line_status[h][23:0]};
 
     // byte merge of each register's write
@@ -178,7 +186,7 @@
       merged[REG_KP]          = kp_image[h];
       merged[REG_KI]          = ki_image[h];
       merged[REG_LINE_PERIOD] = line_period_image[h];
-      merged[REG_TRIGGER]     = trigger_image[h];
+      merged[REG_TRIGGER]     = {20'h0, timeout_q, 7'h00, trigger_q};
       for (int r = 0; r < 7; r++) begin
         for (int b = 0; b < 4; b++) begin
           if (write_strobe[b]) begin
@@ -260,6 +268,25 @@
       end
     end
 
+    // The timeout field has a gate of its own on the TRIGGER load, so that
+    // the gate of the enable keeps the single flop it had in release 1.0.
+    logic timeout_clk;
+
+    clock_gate u_timeout_gate (
+      .clk       (cfg_clk),
+      .enable    (load[REG_TRIGGER]),
+      .scan_en   (scan_en),
+      .gated_clk (timeout_clk)
+    );
+
+    always_ff @(posedge timeout_clk) begin
+      if (!rst_n) begin
+        timeout_q <= 4'h0;
+      end else begin
+        timeout_q <= merged[REG_TRIGGER][11:8];
+      end
+    end
+
     assign head_black_hg[h]       = black_hg_q;
     assign head_black_lg[h]       = black_lg_q;
     assign head_gain_hg[h]        = gain_hg_q;
@@ -269,6 +296,7 @@
     assign head_ki[h]             = ki_q;
     assign head_line_period[h]    = line_period_q;
     assign head_trigger_enable[h] = trigger_q;
+    assign head_timeout[h]        = timeout_q;
 
   end
 
@@ -294,7 +322,7 @@
     end else if (csr_araddr[11:5] == 7'h00) begin
       case (csr_araddr[4:2])
         REG_ID:         read_data = ID_VALUE;
-        REG_STATUS:     read_data = {28'h0, status};
+        REG_STATUS:     read_data = {28'h0, status[3:0]};
         REG_CAL_COUNT:  read_data = {16'h0, count_cal_length};
         REG_PIX_COUNT:  read_data = {16'h0, count_pix_length};
         REG_TAG_COUNT:  read_data = {16'h0, count_tag_mismatch};
@@ -303,5 +331,24 @@
       endcase
     end
   end
+
+  // ---------------------------------------------------------------- fields added in release 1.1
+  // The multiplexer above returns zero for these fields, so they are ORed
+  // into the read data register beside it, which leaves it as release 1.0
+  // built it.
+  always_comb begin
+    logic [2:0] head;
+    head = csr_araddr[7:5];
+    read_data_added = '0;
+    if (csr_araddr[11:8] == 4'h1 && csr_araddr[4:2] == REG_TRIGGER) begin
+      read_data_added[11:8] = timeout_image[head];
+    end else if (csr_araddr[11:5] == 7'h00) begin
+      case (csr_araddr[4:2])
+        REG_STATUS:        read_data_added[4]    = status[4];
+        REG_TIMEOUT_COUNT: read_data_added[15:0] = count_galvo_timeout;
+        default:           read_data_added       = '0;
+      endcase
+    end
+  end
 
 endmodule
diff -ru a/rtl/fayette_lin.sv b/rtl/fayette_lin.sv
--- a/rtl/fayette_lin.sv
+++ b/rtl/fayette_lin.sv
@@ -102,6 +102,7 @@
   logic                          ev_pix_length;
   logic                          ev_tag_mismatch;
   logic                          ev_bad_slot;
+  logic                          ev_galvo_timeout;
   logic                          row_done;
   logic [TUSER_W-1:0]            row_done_tag;
 
@@ -126,12 +127,14 @@
   logic [HEADS-1:0][15:0]        head_ki;
   logic [HEADS-1:0][23:0]        head_line_period;
   logic [HEADS-1:0]              head_trigger_enable;
-  logic [3:0]                    status_clear;
-  logic [3:0]                    status;
+  logic [4:0]                    status_clear;
+  logic [4:0]                    status;
   logic [15:0]                   count_cal_length;
   logic [15:0]                   count_pix_length;
   logic [15:0]                   count_tag_mismatch;
   logic [15:0]                   count_bad_slot;
+  logic [15:0]                   count_galvo_timeout;
+  logic [HEADS-1:0][3:0]         head_timeout;
   logic [HEADS-1:0][24:0]        line_status;
 
   // ---------------------------------------------------------------- reset trees
@@ -305,12 +308,14 @@
     .head_ki             (head_ki),
     .head_line_period    (head_line_period),
     .head_trigger_enable (head_trigger_enable),
+    .head_timeout        (head_timeout),
     .status_clear        (status_clear),
     .status              (status),
     .count_cal_length    (count_cal_length),
     .count_pix_length    (count_pix_length),
     .count_tag_mismatch  (count_tag_mismatch),
     .count_bad_slot      (count_bad_slot),
+    .count_galvo_timeout (count_galvo_timeout),
     .line_status         (line_status)
   );
 
@@ -321,12 +326,14 @@
     .ev_pix_length      (ev_pix_length),
     .ev_tag_mismatch    (ev_tag_mismatch),
     .ev_bad_slot        (ev_bad_slot),
+    .ev_galvo_timeout   (ev_galvo_timeout),
     .status_clear       (status_clear),
     .status             (status),
     .count_cal_length   (count_cal_length),
     .count_pix_length   (count_pix_length),
     .count_tag_mismatch (count_tag_mismatch),
-    .count_bad_slot     (count_bad_slot)
+    .count_bad_slot     (count_bad_slot),
+    .count_galvo_timeout (count_galvo_timeout)
   );
 
   row_param_read u_row_param_read (
@@ -357,8 +364,10 @@
     .head_ki             (head_ki),
     .head_line_period    (head_line_period),
     .head_trigger_enable (head_trigger_enable),
+    .head_timeout        (head_timeout),
     .line_trigger        (line_trigger),
-    .line_status         (line_status)
+    .line_status         (line_status),
+    .galvo_timeout       (ev_galvo_timeout)
   );
 
   // ---------------------------------------------------------------- checks
diff -ru a/rtl/sheet_align.sv b/rtl/sheet_align.sv
--- a/rtl/sheet_align.sv
+++ b/rtl/sheet_align.sv
@@ -23,10 +23,12 @@
   input  logic [HEADS-1:0][15:0] head_ki,
   input  logic [HEADS-1:0][23:0] head_line_period,
   input  logic [HEADS-1:0]       head_trigger_enable,
+  input  logic [HEADS-1:0][3:0]  head_timeout,
 
   // ---------------------------------------------------------------- outputs
   output logic [HEADS-1:0]       line_trigger,
-  output logic [HEADS-1:0][24:0] line_status
+  output logic [HEADS-1:0][24:0] line_status,
+  output logic                   galvo_timeout
 );
 
   localparam logic signed [25:0] PERIOD_MIN   = 26'sd524288;
@@ -49,6 +51,9 @@
 
   logic [HEADS-1:0]       enable_seen_q;
 
+  logic [HEADS-1:0]       row_hit;
+  logic [HEADS-1:0]       stale;
+
   // ---------------------------------------------------------------- galvo pin register
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -75,14 +80,53 @@
     sample_hit[sample_head_q] = sample_valid_q;
   end
 
+  // ---------------------------------------------------------------- rows since the last sample
+  // A row is counted at edge m+2, with row_done, and a sample clears the
+  // count at the edge that writes it. A sample of the same edge wins.
+  always_comb begin
+    row_hit = '0;
+    row_hit[row_done_tag[13:11]] = row_done;
+  end
+
+  for (genvar h = 0; h < HEADS; h++) begin : g_count
+    logic [3:0] count_q;
+    logic [3:0] count_next;
+    logic       count_load;
+    logic       count_clk;
+
+    assign count_next = (count_q == 4'hF) ? 4'hF : count_q + 4'd1;
+    assign stale[h]   = row_hit[h] & ~sample_hit[h] & (head_timeout[h] != 4'h0) &
+                        (count_next >= head_timeout[h]);
+
+    assign count_load = ~rst_n | row_hit[h] | sample_hit[h];
+
+    clock_gate u_count_gate (
+      .clk       (core_clk),
+      .enable    (count_load),
+      .scan_en   (scan_en),
+      .gated_clk (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      if (!rst_n || sample_hit[h]) begin
+        count_q <= 4'h0;
+      end else begin
+        count_q <= count_next;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------- held positions
   // A sample counts as held from the edge of its pin register, one edge
-  // before it is written here.
+  // before it is written here. A timed-out row clears the bit at edge m+2,
+  // and the event is registered there for the status bit at edge m+3.
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       position_valid_q <= '0;
+      galvo_timeout    <= 1'b0;
     end else begin
-      position_valid_q <= position_valid_q | sample_hit;
+      position_valid_q <= (position_valid_q & ~stale) | sample_hit;
+      galvo_timeout    <= |(position_valid_q & stale);
     end
   end
 
diff -ru a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -11,22 +11,26 @@
   input  logic        ev_pix_length,
   input  logic        ev_tag_mismatch,
   input  logic        ev_bad_slot,
+  input  logic        ev_galvo_timeout,
 
   // ---------------------------------------------------------------- register file
-  input  logic [3:0]  status_clear,
-  output logic [3:0]  status,
+  input  logic [4:0]  status_clear,
+  output logic [4:0]  status,
   output logic [15:0] count_cal_length,
   output logic [15:0] count_pix_length,
   output logic [15:0] count_tag_mismatch,
-  output logic [15:0] count_bad_slot
+  output logic [15:0] count_bad_slot,
+  output logic [15:0] count_galvo_timeout
 );
 
-  logic [3:0]  event_bits;
-  logic [3:0]  clear_seen_q;
-  logic [3:0]  clear;
-  logic [15:0] count_q [4];
+  localparam int EVENTS = 5;
 
-  assign event_bits = {ev_bad_slot, ev_tag_mismatch, ev_pix_length, ev_cal_length};
+  logic [EVENTS-1:0] event_bits;
+  logic [EVENTS-1:0] clear_seen_q;
+  logic [EVENTS-1:0] clear;
+  logic [15:0]       count_q [EVENTS];
+
+  assign event_bits = {ev_galvo_timeout, ev_bad_slot, ev_tag_mismatch, ev_pix_length, ev_cal_length};
 
   // ---------------------------------------------------------------- clear strobe
   // The strobe from cfg_clk lasts two core cycles, so only its first acts.
@@ -42,11 +46,11 @@
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       status <= '0;
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < EVENTS; i++) begin
         count_q[i] <= '0;
       end
     end else begin
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < EVENTS; i++) begin
         if (event_bits[i]) begin
           status[i] <= 1'b1;
           if (clear[i]) begin
@@ -66,5 +70,6 @@
   assign count_pix_length   = count_q[1];
   assign count_tag_mismatch = count_q[2];
   assign count_bad_slot     = count_q[3];
+  assign count_galvo_timeout = count_q[4];
 
 endmodule
