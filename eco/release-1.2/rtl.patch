--- a/rtl/pxe.sv
+++ b/rtl/pxe.sv
@@ -85,6 +85,8 @@
   // register outputs
   logic        match_enable;
   logic        scramble_enable;
+  logic        crc_error;
+  logic        crc_error_sent;
   logic [5:0]  pacing;
   logic        tx_sequence_write;
   logic [2:0]  tx_sequence_data;
@@ -312,6 +314,8 @@
     .clk                   (clk),
     .rst_n                 (core_rst_n),
     .scramble_enable       (scramble_enable),
+    .crc_error             (crc_error),
+    .crc_error_sent        (crc_error_sent),
     .pacing                (pacing),
     .sequence_write        (tx_sequence_write),
     .sequence_write_data   (tx_sequence_data),
@@ -413,6 +417,8 @@
     .reset_seen            (reset_seen),
     .match_enable          (match_enable),
     .scramble_enable       (scramble_enable),
+    .crc_error             (crc_error),
+    .crc_error_sent        (crc_error_sent),
     .pacing                (pacing),
     .tx_sequence_write     (tx_sequence_write),
     .tx_sequence_data      (tx_sequence_data),
--- a/rtl/pxe_regs.sv
+++ b/rtl/pxe_regs.sv
@@ -16,6 +16,8 @@
 
   output logic         match_enable,
   output logic         scramble_enable,
+  output logic         crc_error,
+  input  logic         crc_error_sent,
   output logic [5:0]   pacing,
   output logic         tx_sequence_write,
   output logic [2:0]   tx_sequence_data,
@@ -509,7 +511,7 @@
     if (!rst_n) begin
       response_data <= 32'h0;
     end else begin
-      response_data <= response_next;
+      response_data <= response_next | {29'd0, selected[SELECT_CONTROL] & crc_error, 2'd0};
     end
   end
 
@@ -564,6 +566,17 @@
     end
   end
 
+  // one-shot crc-16 error, cleared as the corrupted word goes onto the bus; a write wins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      crc_error <= 1'b0;
+    end else if (write_control) begin
+      crc_error <= access_data[2];
+    end else if (crc_error_sent) begin
+      crc_error <= 1'b0;
+    end
+  end
+
   // the pulses' fields stay in the access register until the next access
   assign tx_sequence_data = access_data[2:0];
   assign rule_commit_index = access_data[4:0];
--- a/rtl/pxe_tx.sv
+++ b/rtl/pxe_tx.sv
@@ -2,6 +2,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scramble_enable,
+  input  logic        crc_error,
+  output logic        crc_error_sent,
   input  logic [5:0]  pacing,
   input  logic        sequence_write,
   input  logic [2:0]  sequence_write_data,
@@ -518,7 +520,25 @@
     end
   end
 
+  // crc-16 word of a header in the formed and scrambled stages
+  logic crc_word_formed;
+  logic crc_word_scrambled;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      crc_word_formed <= 1'b0;
+      crc_word_scrambled <= 1'b0;
+    end else begin
+      crc_word_formed <= (word_type == WORD_HEADER2);
+      crc_word_scrambled <= crc_word_formed;
+    end
+  end
+
+  assign crc_error_sent = crc_word_scrambled;
+
   // output register
+  // the error bit is inverted here, after the scrambler, which adds its keystream bit by bit,
+  // so the bus carries the word of a crc-16 whose bit was inverted before scrambling
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_valid <= 1'b0;
@@ -527,7 +547,7 @@
     end else begin
       tx_valid <= scrambled_valid;
       tx_k <= scrambled_k;
-      tx_data <= scrambled_data;
+      tx_data <= scrambled_data ^ {53'd0, crc_error & crc_word_scrambled, 10'd0};
     end
   end
 
