--- a/tb/pxe_reference.sv
+++ b/tb/pxe_reference.sv
@@ -18,6 +18,7 @@
 
   // registers
   logic [1:0]  control;
+  logic        crc_error = 1'b0;
   logic [5:0]  pacing;
   logic [2:0]  tx_sequence;
   logic [2:0]  rx_expected;
@@ -117,6 +118,28 @@
   bus_word_t   built [0:135];
   int          built_count;
   logic        built_unknown;
+  logic        built_crc_error = 1'b0;
+
+  // CONTROL writes not yet performed, each with the first and last cycle in which the core can perform it
+  typedef struct packed {
+    logic   armed;
+    longint first;
+    longint last;
+  } control_write_t;
+
+  control_write_t control_writes [$];
+  longint      crc_error_changed = 0;
+  longint      read_started = 0;
+  int          crc_errors_armed = 0;
+  int          crc_errors_sent = 0;
+
+  // recent changes of the bit, for reads whose cycle is known
+  typedef struct packed {
+    logic   armed;
+    longint from;
+  } crc_error_change_t;
+
+  crc_error_change_t crc_error_history [$];
 
   function automatic void complain(input string message);
     errors++;
@@ -141,6 +164,8 @@
     in_reset = 1'b1;
     edges_after_reset = 0;
     control = 2'b10;
+    crc_error_set(1'b0, now + 1);
+    control_writes.delete();
     pacing = 6'd32;
     tx_sequence = 3'd0;
     rx_expected = 3'd0;
@@ -680,6 +705,90 @@
     end
   endfunction
 
+  // crc-16 error
+  function automatic void crc_error_write(input logic armed, input longint first, input longint last);
+    control_write_t item;
+    item.armed = armed;
+    item.first = first;
+    item.last = last;
+    control_writes.push_back(item);
+  endfunction
+
+  // the ring has reported the open write performed by this cycle
+  function automatic void crc_error_performed(input longint last);
+    foreach (control_writes[i])
+      if (control_writes[i].last > last)
+        control_writes[i].last = last;
+  endfunction
+
+  function automatic void crc_error_set(input logic armed, input longint from);
+    if (armed && !crc_error)
+      crc_errors_armed++;
+    if (armed != crc_error) begin
+      crc_error_changed = from;
+      crc_error_history.push_back('{armed: armed, from: from});
+      if (crc_error_history.size() > 32)
+        void'(crc_error_history.pop_front());
+    end
+    crc_error = armed;
+  endfunction
+
+  // The bit in cycle at, once the checker has passed that cycle. Of two changes from one cycle the later
+  // call holds, since a write there wins over the clear. Unknown while an open write may fall before it.
+  function automatic logic crc_error_at(input longint at, output logic unknown);
+    logic   armed;
+    longint from = -1;
+    crc_error_advance(at);
+    unknown = (control_writes.size() > 0 && control_writes[0].first < at);
+    if (crc_error_history.size() == 0)
+      return crc_error;
+    armed = !crc_error_history[0].armed;
+    foreach (crc_error_history[i])
+      if (crc_error_history[i].from <= at && crc_error_history[i].from >= from) begin
+        armed = crc_error_history[i].armed;
+        from = crc_error_history[i].from;
+      end
+    return armed;
+  endfunction
+
+  // a write in cycle W sets the bit from cycle W + 1
+  function automatic void crc_error_advance(input longint at);
+    while (control_writes.size() > 0 && control_writes[0].last < at) begin
+      crc_error_set(control_writes[0].armed, control_writes[0].last + 1);
+      void'(control_writes.pop_front());
+    end
+  endfunction
+
+  // The header whose word 2 leaves the output register at edge at (cycle F + 2) samples the bit there and
+  // clears it. Returns 2 when an open write may fall on either side of the sample.
+  function automatic int crc_error_sample(input longint at);
+    crc_error_advance(at);
+    if (control_writes.size() > 0 && control_writes[0].first < at) begin
+      if (control_writes[0].armed != crc_error)
+        return 2;
+      if (crc_error)
+        complain("bench: a write with bit 2 set, of an unknown cycle, meets a header with the error armed");
+    end
+    if (!crc_error)
+      return 0;
+    crc_errors_sent++;
+    crc_error_set(1'b0, at + 1);
+    return 1;
+  endfunction
+
+  // the checker's answer to a sample that returned 2; the bit is clear after the header either way
+  function automatic void crc_error_seen(input logic corrupted, input longint at);
+    if (corrupted == control_writes[0].armed) begin
+      crc_error_set(control_writes[0].armed, at);
+      void'(control_writes.pop_front());
+    end else begin
+      control_writes[0].first = at;
+    end
+    if (corrupted)
+      crc_errors_sent++;
+    crc_error_set(1'b0, at + 1);
+  endfunction
+
   // register writes, applied once the core has performed them
   function automatic void write(input logic [15:0] address, input logic [31:0] data);
     if (address >= SCRIPT_BASE && address < SCRIPT_BASE + 16'h0400) begin
@@ -790,7 +899,13 @@
     end
     case (address)
       ID: return ID_VALUE;
-      CONTROL: return {30'd0, control};
+      CONTROL: begin
+        // a read whose cycle is not known exactly returns either value of a bit that changed meanwhile
+        crc_error_advance(now);
+        if (crc_error_changed > read_started || control_writes.size() > 0 && control_writes[0].first < now)
+          dont_care[2] = 1'b1;
+        return {29'd0, crc_error, control};
+      end
       PACING: return {26'd0, pacing};
       TX_SEQUENCE: return {29'd0, tx_sequence};
       RX_SEQUENCE: return {29'd0, rx_expected};
@@ -855,6 +970,8 @@
     crc = header_crc(word0[31:0], word0[63:32], word1[31:0]);
     built[0] = {8'h0F, word0[31:0], EPF, SHP, SHP, SHP};
     built[1] = {8'h00, word1[31:0], word0[63:32]};
+    if (built_crc_error)
+      crc[10] = !crc[10];
     if (packet.kind == PACKET_DATA)
       built[2] = {8'hF0, EPF, SDP, SDP, SDP, lcw, crc};
     else
--- a/tb/pxe_tb.sv
+++ b/tb/pxe_tb.sv
@@ -263,6 +263,11 @@
   logic        scramble_changing = 1'b0;
   longint      pacing_stable_from = 64'h7FFF_FFFF_FFFF_FFFF;
 
+  // the crc-16 error the model expects on the header in progress, 2 for either, and the edge of its word 2
+  int          tx_crc_error = 0;
+  longint      tx_crc_edge = 0;
+  logic        tx_corrupted = 1'b0;
+
   // packets in the order they left, with the header each reply answers
   typedef struct packed {
     longint     start;
@@ -271,6 +276,8 @@
     logic [2:0] number;
     longint     framing_edge;
     longint     header_edge;
+    longint     crc_edge;
+    logic       corrupted;
   } sent_t;
 
   sent_t       sent_log [$];
@@ -302,10 +309,12 @@
   function automatic void check_packet_fields();
     logic [15:0] lcw;
     logic [15:0] crc;
+    logic [15:0] expected;
     logic [31:0] c;
     logic [31:0] dw0;
     logic [31:0] dw1;
     logic [31:0] dw2;
+    tx_corrupted = 1'b0;
     if (tx_word_count == 1) begin
       lcw = tx_words[0].data[47:32];
       if (tx_words[0].data[63:48] != lcw)
@@ -319,9 +328,18 @@
     dw2 = tx_words[1].data[63:32];
     crc = tx_words[2].data[15:0];
     lcw = tx_words[2].data[31:16];
-    if (header_crc(dw0, dw1, dw2) != crc)
+    expected = header_crc(dw0, dw1, dw2);
+    tx_corrupted = (crc == (expected ^ 16'h0400));
+    if (tx_crc_error == 2)
+      reference.crc_error_seen(tx_corrupted, tx_crc_edge);
+    else if (tx_crc_error == 1)
+      expected[10] = !expected[10];
+    if (crc != expected && tx_crc_error == 1)
+      fail($sformatf("transmitted header %08h %08h %08h with CRC-16 %04h, expected %04h with the error armed", dw0,
+                     dw1, dw2, crc, expected));
+    else if (crc != expected && !(tx_crc_error == 2 && tx_corrupted))
       fail($sformatf("transmitted header %08h %08h %08h with CRC-16 %04h, expected %04h", dw0, dw1, dw2, crc,
-                     header_crc(dw0, dw1, dw2)));
+                     expected));
     if (crc5_field(lcw[10:0]) != lcw[15:11])
       fail($sformatf("transmitted link control word %04h with a wrong CRC-5", lcw));
     if (sequence_open && lcw[2:0] == sequence_written && lcw[2:0] != reference.tx_sequence) begin
@@ -433,9 +451,12 @@
     logic matched = 1'b0;
     logic is_header = (tx_word_count > 1);
     check_packet_fields();
+    reference.built_crc_error = tx_corrupted;
     record = '0;
     record.start = tx_start;
     record.number = is_header ? tx_words[2].data[18:16] : 3'd0;
+    record.crc_edge = is_header ? tx_crc_edge : 0;
+    record.corrupted = tx_corrupted;
     while (!matched) begin
       if (reference.replies.size() > 0 && reference.replies[0].header_edge + 11 <= tx_start) begin
         reply = reference.replies[0];
@@ -470,6 +491,7 @@
       break;
     end
     sent_log.push_back(record);
+    reference.built_crc_error = 1'b0;
     reference.reply_in_progress = 1'b0;
     if (is_header)
       reference.tx_sequence++;
@@ -560,6 +582,8 @@
 
     tx_words[tx_word_count++] = word;
     if (tx_word_count == 3) begin
+      tx_crc_edge = cycle;
+      tx_crc_error = reference.crc_error_sample(cycle);
       if (word.k == 8'hF0 && word.data[63:32] == {EPF, SDP, SDP, SDP})
         return;
       if (word.k == 8'h00 && word.data[63:32] == 32'h0) begin
@@ -678,6 +702,15 @@
     task write_register(input logic [15:0] address, input logic [31:0] data);
       int status;
       reference.write_started = cycle;
+      if (address == CONTROL) begin
+        reference.crc_error_write(data[2], cycle, 64'h7FFF_FFFF_FFFF_FFFF);
+        ring.write(address, data, 1'b1, status);
+        if (status != STATUS_ACCEPTED)
+          fail($sformatf("write of %04h ended %s", address, status_name(status)));
+        reference.crc_error_performed(cycle);
+        reference.write(address, data);
+        return;
+      end
       // the model starts the sequencer once the write is accepted, so that it expects the first packet in time
       if (address == SEQ_CONTROL && data[1:0] == 2'b01) begin
         ring.write(address, data, 1'b0, status);
@@ -714,6 +747,7 @@
 
     task read_register(input logic [15:0] address, output logic [31:0] data);
       int status;
+      reference.read_started = cycle;
       ring.read(address, data, status);
       if (status != STATUS_DONE)
         fail($sformatf("read of %04h ended %s", address, status_name(status)));
@@ -766,7 +800,7 @@
       partner.header(key[31:0], {16'h0000, key[47:32]}, dw2, 8'h00, sequence_number, bad_crc);
     endfunction
 
-    task set_control(input logic [1:0] value);
+    task set_control(input logic [2:0] value);
       scramble_changing = (value[1] != reference.control[1]);
       write_register(CONTROL, value);
       partner.scramble_on = value[1];
@@ -987,6 +1021,16 @@
     // workload
     task test_workload();
       int iterations = 0;
+      int readbacks = 0;
+      int read_armed = 0;
+      int read_slots;
+      int read_clear = 0;
+      longint frame_cycle;
+      longint write_cycle;
+      longint read_cycle;
+      int number;
+      int read_number;
+      logic [31:0] data;
       set_control(2'b11);
       load_templates(1'b1);
       set_rule(0, 48'h0000_0000_0008, 48'h0000_0000_001F, 1'b1, REPLY_LGOOD);
@@ -1014,9 +1058,34 @@
             tick();
         end
 
-        // ring: template readback while both directions stream
-        for (int entry = 0; reference.seq_running; entry = (entry + 7) % 128)
+        // ring: template readback while both directions stream, and the crc-16 error armed now and then
+        for (int entry = 0; reference.seq_running; entry = (entry + 7) % 128) begin
           check_register(TEMPLATE_BASE + 16'(2 * (T_BIG + 2 + entry) + entry % 2), "template readback");
+          if (++readbacks % 3 == 1) begin
+            if (access_delay < 0)
+              measure_access_delay();
+            aligned_write(CONTROL, 32'h7, frame_cycle, number);
+            write_cycle = frame_cycle + access_delay;
+            reference.crc_error_write(1'b1, write_cycle, write_cycle);
+
+            // Read back from the first frame position that finds the write done or up to four later, so that
+            // some reads come before the header that clears the bit and some after it. Until both values
+            // have been read, the earliest or the latest position is taken.
+            read_slots = (read_armed == 0) ? 3 : (read_clear == 0) ? 7 : 3 + (read_armed + read_clear) % 5;
+            aligned_read_taken(CONTROL, read_slots, frame_cycle, read_number);
+            read_cycle = frame_cycle + access_delay;
+            read_result(read_number, "CONTROL readback while streaming", data);
+            close_access(number, "CONTROL write");
+            reference.write(CONTROL, 32'h7);
+            check_control_at(read_cycle, data, "readback while streaming");
+            if (trace)
+              $display("TRACE control %0d %08h", read_cycle - reference.first_edge, data);
+            if (data[2])
+              read_armed++;
+            else
+              read_clear++;
+          end
+        end
       join
 
       settle();
@@ -1024,6 +1093,12 @@
       for (int i = 0; i < reference.capture_entries && i < 512; i++)
         check_capture_entry(i);
       check_counters();
+      $display("crc error: armed %0d times, %0d headers corrupted, bit 2 read back %0d times at 1 and %0d at 0",
+               reference.crc_errors_armed, reference.crc_errors_sent, read_armed, read_clear);
+      if (reference.crc_errors_sent < 4)
+        fail($sformatf("bench: the workload corrupted %0d headers, expected 4 or more", reference.crc_errors_sent));
+      if (read_armed == 0 || read_clear == 0)
+        fail("bench: the workload's readbacks of CONTROL never saw bit 2 at both values");
       $display("FIGURE payload_cycles %0d", max_payload_cycles);
       if (max_payload_cycles != 128)
         fail($sformatf("a 1,024-byte payload took %0d cycles at 32 in 32", max_payload_cycles));
@@ -2944,6 +3019,468 @@
       check_counters();
     endtask
 
+    // crc-16 error
+    // An aligned frame is performed in the core a fixed number of cycles after it starts. A read of
+    // TIMESTAMP_LOW in that position returns the counter in its access cycle, which gives the number, so the
+    // model knows the cycle of each aligned CONTROL write without looking inside the core.
+    longint access_delay = -1;
+    int     race_hits [string];
+
+    task measure_access_delay();
+      longint frame_cycle;
+      int number;
+      logic [31:0] data;
+      aligned_frame(RING_READ, TIMESTAMP_LOW, 32'h0, ALIGNED_POSITION, frame_cycle, number);
+      read_result(number, "aligned read of TIMESTAMP_LOW", data);
+      ring_steady = 1'b0;
+      access_delay = longint'(data) + reference.first_edge - frame_cycle;
+      $display("aligned frames are performed %0d cycles after they start", access_delay);
+    endtask
+
+    // The race headers are two ACKs, or two header or data packets from a script that waits for trig_in[0].
+    // The first has its word 2 formed in about cycle formed, and the second follows some 30 cycles later.
+    int     script_lead [string];
+
+    task race_prepare(input string header);
+      if (header == "header packet")
+        start_script(16);
+      else if (header == "data packet")
+        start_script(24);
+    endtask
+
+    task race_send(input string header, input longint formed);
+      longint pulse;
+      if (header == "ACK") begin
+        // at full pacing the reply's word 2 is formed 11 cycles after the header's last symbol
+        if (!partner.align_end(formed - 11, 20))
+          fail("bench: partner can't place the header");
+        send_key(KEY_ACK);
+        partner.idle(160);
+        send_key(KEY_ACK);
+        return;
+      end
+      pulse = formed - script_lead[header];
+      if (pulse <= cycle)
+        fail($sformatf("bench: trigger for a %s due at %0d, too late", header, pulse));
+      while (cycle < pulse - 1)
+        tick();
+      trig_in[0] = 1'b1;
+      tick();
+      trig_in[0] = 1'b0;
+    endtask
+
+    function logic race_header(input string header, input sent_t record);
+      if (header == "ACK")
+        return record.reply;
+      if (record.reply)
+        return 1'b0;
+      return record.packet.kind == (header == "data packet" ? PACKET_DATA : PACKET_HEADER);
+    endfunction
+
+    task race_collect(input string header, input int seen, input string what, output sent_t first,
+                      output sent_t second);
+      wait_sequencer_done();
+      settle(10);
+      if (sent_log.size() != seen + 2 || !race_header(header, sent_log[seen]) ||
+          !race_header(header, sent_log[seen + 1]))
+        fail($sformatf("bench: no two %ss in a %s", header, what));
+      first = sent_log[seen];
+      second = sent_log[seen + 1];
+    endtask
+
+    // cycles from the trigger's edge to the edge that forms the scripted packet's word 2, at full pacing
+    task measure_script_lead(input string header);
+      int seen;
+      longint pulse;
+      sent_t first;
+      sent_t second;
+      script_lead[header] = 0;
+      race_prepare(header);
+      tick(20);
+      pulse = cycle + 8;
+      seen = sent_log.size();
+      race_send(header, pulse);
+      race_collect(header, seen, "trigger measurement", first, second);
+      script_lead[header] = first.crc_edge - 2 - pulse;
+      $display("scripted %ss are formed %0d cycles after the trigger", header, script_lead[header]);
+    endtask
+
+    // an aligned CONTROL write, then two race headers, the first with its word 2 formed about offset cycles
+    // after the write's cycle
+    task crc_race(input string header, input logic [2:0] value, input int offset, output sent_t first,
+                  output sent_t second, output longint write_cycle);
+      longint frame_cycle;
+      int number;
+      int seen;
+      if (access_delay < 0)
+        measure_access_delay();
+      race_prepare(header);
+      aligned_write(CONTROL, {29'd0, value}, frame_cycle, number);
+      write_cycle = frame_cycle + access_delay;
+      reference.crc_error_write(value[2], write_cycle, write_cycle);
+      tick();
+
+      seen = sent_log.size();
+      race_send(header, write_cycle + offset);
+      close_access(number, "CONTROL write");
+      reference.write(CONTROL, {29'd0, value});
+      race_collect(header, seen, "CONTROL race", first, second);
+    endtask
+
+    function void race_hit(input string name);
+      if (race_hits.exists(name))
+        race_hits[name]++;
+      else
+        race_hits[name] = 1;
+    endfunction
+
+    // race classes of ACKs keep their plain names
+    function string race_name(input string header, input string name);
+      return (header == "ACK") ? name : {header, ": ", name};
+    endfunction
+
+    // The class of each case comes from the write's cycle W and the edge F of the first header's word 2. The
+    // header is on the bus from the cycle after its first word leaves to the cycle after its word 2 leaves.
+    task crc_race_case(input string header, input string kind, input int offset);
+      sent_t  first;
+      sent_t  second;
+      longint write_cycle;
+      longint formed;
+      logic   on_bus;
+      logic   armed = (kind != "arm");
+      logic   value = (kind != "disarm");
+      logic   expect_first;
+      logic   expect_second;
+      string  name;
+      if (armed) begin
+        set_control(3'b111);
+        check_register(CONTROL, "armed before a race");
+      end
+      crc_race(header, {value, 2'b11}, offset, first, second, write_cycle);
+      formed = first.crc_edge - 2;
+      on_bus = write_cycle > first.start && write_cycle <= first.crc_edge + 1;
+      if (write_cycle - formed < 0)
+        name = $sformatf("%s before F", kind);
+      else if (write_cycle - formed > 2)
+        name = $sformatf("%s after F + 2", kind);
+      else if (write_cycle == formed)
+        name = $sformatf("%s in F", kind);
+      else
+        name = $sformatf("%s in F + %0d", kind, write_cycle - formed);
+      race_hit(race_name(header, name));
+      if (on_bus && write_cycle <= formed + 1)
+        race_hit(race_name(header, $sformatf("%s while the header is on the bus, acting on it", kind)));
+      else if (on_bus)
+        race_hit(race_name(header, $sformatf("%s while the header is on the bus, acting on the next", kind)));
+
+      // a write in F + 1 or earlier acts on the header, later ones on the next
+      expect_first = (write_cycle <= formed + 1) ? value : armed;
+      expect_second = (write_cycle <= formed + 1) ? 1'b0 : value;
+      if (first.corrupted != expect_first || second.corrupted != expect_second)
+        fail($sformatf("%s (W - F = %0d): %s of two %ss corrupted, expected %s", race_name(header, name),
+                       write_cycle - formed, pair_name(first.corrupted, second.corrupted), header,
+                       pair_name(expect_first, expect_second)));
+      check_register(CONTROL, "after a race");
+    endtask
+
+    // A READ that starts slots frame positions from now, each position a ring edge after which the request
+    // falls where an aligned write's does, so that the core performs it access_delay cycles after
+    // frame_cycle. The ring period is held from the first position until the caller closes the access.
+    task aligned_read(input logic [15:0] address, input int slots, output longint frame_cycle, output int number);
+      repeat (slots) begin
+        ring_tick();
+        wait_request_position(ALIGNED_POSITION);
+      end
+      ring_steady = 1'b1;
+      frame_cycle = aligned_frame_cycle();
+      number = ring.send(ring.make_frame(8'd0, RING_READ, 3'd0, address, 32'h0));
+      @(posedge ring_clk);
+    endtask
+
+    // the same, sent again at the next position for as long as the node answers BUSY
+    task aligned_read_taken(input logic [15:0] address, input int slots, output longint frame_cycle,
+                            output int number);
+      int status;
+      logic reset_seen;
+      int guard = 0;
+      aligned_read(address, slots, frame_cycle, number);
+      ring.wait_status(number, status, reset_seen);
+      while (status == STATUS_BUSY) begin
+        if (++guard > 20)
+          fail("bench: an aligned read answered BUSY twenty times");
+        aligned_read(address, 1, frame_cycle, number);
+        ring.wait_status(number, status, reset_seen);
+      end
+    endtask
+
+    task read_result(input int number, input string what, output logic [31:0] data);
+      int status;
+      logic reset_seen;
+      ring.wait_status(number, status, reset_seen);
+      if (status != STATUS_PENDING)
+        fail($sformatf("%s answered %s", what, status_name(status)));
+      ring.finish(ring_cycle, status, data);
+      if (status != STATUS_DONE)
+        fail($sformatf("%s ended %s", what, status_name(status)));
+    endtask
+
+    // a CONTROL read performed in a known cycle; the model gives bit 2 exactly
+    function void check_control_at(input longint read_cycle, input logic [31:0] data, input string what);
+      logic unknown;
+      logic [31:0] expected = {29'd0, reference.crc_error_at(read_cycle, unknown), reference.control};
+      if (unknown)
+        fail($sformatf("bench: %s in cycle %0d meets a CONTROL write of unknown cycle", what, read_cycle));
+      if (data != expected)
+        fail($sformatf("%s in cycle %0d: CONTROL reads %08h, expected %08h", what, read_cycle, data, expected));
+    endfunction
+
+    // an aligned read of CONTROL with the error armed and two race headers, the first with its word 2 formed
+    // about offset cycles after the read's cycle; the bit reads 1 up to cycle F + 2
+    task crc_read_race(input string header, input int offset);
+      longint frame_cycle;
+      longint read_cycle;
+      longint formed;
+      int number;
+      int seen;
+      logic [31:0] data;
+      logic expected;
+      sent_t first;
+      sent_t second;
+      string name;
+      set_control(3'b111);
+      race_prepare(header);
+      ring_sync();
+      ring.wait_idle();
+      ring_tick(11);
+      aligned_read(CONTROL, 1, frame_cycle, number);
+      read_cycle = frame_cycle + access_delay;
+      tick();
+
+      seen = sent_log.size();
+      race_send(header, read_cycle + offset);
+      read_result(number, "aligned read of CONTROL", data);
+      ring_steady = 1'b0;
+      race_collect(header, seen, "CONTROL read race", first, second);
+      if (!first.corrupted)
+        fail($sformatf("bench: the first %s of a CONTROL read race was not corrupted", header));
+      formed = first.crc_edge - 2;
+      if (read_cycle < formed + 2)
+        name = "read before F + 2";
+      else if (read_cycle > formed + 3)
+        name = "read after F + 3";
+      else
+        name = $sformatf("read in F + %0d", read_cycle - formed);
+      race_hit(race_name(header, name));
+      expected = (read_cycle <= formed + 2);
+      if (data != {29'd0, expected, 2'b11})
+        fail($sformatf("%s: CONTROL reads %08h, expected %08h", race_name(header, name), data,
+                       {29'd0, expected, 2'b11}));
+      check_control_at(read_cycle, data, race_name(header, name));
+    endtask
+
+    function string pair_name(input logic first, input logic second);
+      if (first && second)
+        return "both";
+      if (first)
+        return "the first";
+      if (second)
+        return "the second";
+      return "neither";
+    endfunction
+
+    function int corrupted_since(input int seen);
+      int count = 0;
+      for (int i = seen; i < sent_log.size(); i++)
+        count += sent_log[i].corrupted;
+      return count;
+    endfunction
+
+    // arms the error and sends what the script from entry holds; the first header packet is corrupted
+    task crc_script(input int entry, input string what);
+      int seen = sent_log.size();
+      set_control(3'b111);
+      start_script(entry);
+      wait_sequencer_done();
+      settle();
+      check_register(CONTROL, what);
+      if (corrupted_since(seen) != 1)
+        fail($sformatf("%0d packets corrupted for one arming with %s", corrupted_since(seen), what));
+    endtask
+
+    task test_crc_error();
+      logic [2:0] values [$] = '{3'b111, 3'b011, 3'b110, 3'b100, 3'b101, 3'b010};
+      string headers [$] = '{"ACK", "header packet", "data packet"};
+      string required_races [$] = '{"arm before F", "arm in F", "arm in F + 1", "arm in F + 2", "arm after F + 2",
+                                    "arm while the header is on the bus, acting on it",
+                                    "arm while the header is on the bus, acting on the next", "disarm before F",
+                                    "disarm in F", "disarm in F + 1", "disarm in F + 2", "disarm after F + 2",
+                                    "rearm before F", "rearm in F", "rearm in F + 1", "rearm in F + 2",
+                                    "rearm after F + 2", "read in F + 2", "read in F + 3"};
+      int seen;
+      int tight = 0;
+      longint base;
+
+      phase("reset value and readback of the CRC-16 error");
+      check_register(CONTROL, "reset value");
+      foreach (values[i]) begin
+        set_control(values[i]);
+        check_register(CONTROL, "write and read");
+      end
+      set_control(3'b011);
+      load_templates(1'b0);
+      load_rules();
+      script_entry(0, send_descriptor(9'(T_LINK), PACKET_LINK));
+      script_entry(1, send_descriptor(9'(T_HEADER), PACKET_HEADER));
+      script_entry(2, descriptor(OP_STOP, 59'd0));
+      script_entry(4, send_descriptor(9'(T_SMALL), PACKET_DATA, 8'(SMALL_WORDS)));
+      script_entry(5, send_descriptor(9'(T_HEADER), PACKET_HEADER));
+      script_entry(6, descriptor(OP_STOP, 59'd0));
+      script_entry(8, send_descriptor(9'(T_HEADER), PACKET_HEADER));
+      script_entry(9, descriptor(OP_STOP, 59'd0));
+      script_entry(10, wait_descriptor(20'd0, 4'b0001, 32'd0));
+      script_entry(11, send_descriptor(9'(T_HEADER), PACKET_HEADER));
+      script_entry(12, send_descriptor(9'(T_SMALL), PACKET_DATA, 8'(SMALL_WORDS)));
+      script_entry(13, descriptor(OP_STOP, 59'd0));
+      script_entry(16, wait_descriptor(20'd0, 4'b0001, 32'd0));
+      script_entry(17, send_descriptor(9'(T_HEADER), PACKET_HEADER));
+      script_entry(18, delay_descriptor(32'd24));
+      script_entry(19, send_descriptor(9'(T_HEADER), PACKET_HEADER));
+      script_entry(20, descriptor(OP_STOP, 59'd0));
+      script_entry(24, wait_descriptor(20'd0, 4'b0001, 32'd0));
+      script_entry(25, send_descriptor(9'(T_SMALL), PACKET_DATA, 8'(SMALL_WORDS)));
+      script_entry(26, delay_descriptor(32'd24));
+      script_entry(27, send_descriptor(9'(T_SMALL), PACKET_DATA, 8'(SMALL_WORDS)));
+      script_entry(28, descriptor(OP_STOP, 59'd0));
+      ring_sync();
+
+      phase("link commands pass and the next reply header is corrupted");
+      seen = sent_log.size();
+      set_control(3'b111);
+      send_key(KEY_LGOOD);
+      settle();
+      check_register(CONTROL, "armed after an LGOOD");
+      send_key(KEY_ACK);
+      partner.idle(100);
+      send_key(KEY_ERDY);
+      settle();
+      check_register(CONTROL, "after the corrupted header");
+      if (corrupted_since(seen) != 1 || !sent_log[seen + 1].corrupted)
+        fail("the ACK after an LGOOD was not the one header corrupted");
+
+      phase("scripted packets: a link command passes, then the header packet, or the data packet's header");
+      crc_script(0, "a scripted link command and header packet");
+      crc_script(4, "a scripted data packet and header packet");
+      crc_script(8, "a scripted header packet");
+
+      phase("disarmed by a write of 0");
+      seen = sent_log.size();
+      set_control(3'b111);
+      set_control(3'b011);
+      check_register(CONTROL, "disarmed");
+      start_script(4);
+      wait_sequencer_done();
+      send_key(KEY_ACK);
+      settle();
+      if (corrupted_since(seen) != 0)
+        fail("header corrupted after the error was disarmed");
+
+      phase("scrambling off");
+      set_control(3'b001);
+      crc_script(8, "scrambling off");
+      set_control(3'b011);
+
+      phase("two scripted packets and an ACK back to back with the error armed");
+      for (int offset = 4; offset < 12; offset++) begin
+        set_control(3'b111);
+        start_script(10);
+        tick(20);
+        base = cycle + 30;
+        if (!partner.align_end(base + offset, 20))
+          fail("bench: partner can't place the header");
+        seen = sent_log.size();
+        send_key(KEY_ACK);
+        while (cycle < base - 1)
+          tick();
+        trig_in[0] = 1'b1;
+        tick();
+        trig_in[0] = 1'b0;
+        settle(10);
+        if (sent_log.size() != seen + 3)
+          fail($sformatf("bench: %0d packets after two SENDs and one ACK", sent_log.size() - seen));
+        if (!sent_log[seen].corrupted || corrupted_since(seen) != 1)
+          fail($sformatf("%0d of three header packets from %0d corrupted, expected the first alone",
+                         corrupted_since(seen), sent_log[seen].start));
+        if (sent_log[seen + 1].start - sent_log[seen].start <= 4 &&
+            sent_log[seen + 2].start - sent_log[seen + 1].start <= 7)
+          tight++;
+        if (sent_log[seen].reply)
+          race_hit("armed, the ACK first of three");
+        else
+          race_hit("armed, a scripted packet first of three");
+      end
+      if (tight == 0)
+        fail("bench: the three header packets never followed each other closely");
+
+      foreach (headers[h]) begin
+        phase($sformatf("CONTROL writes swept across the word 2 of %ss", headers[h]));
+        if (headers[h] != "ACK")
+          measure_script_lead(headers[h]);
+        for (int offset = -4; offset <= 4; offset++)
+          crc_race_case(headers[h], "arm", offset);
+        set_pacing(16);
+        tick(64);
+        for (int offset = -3; offset <= 3; offset++)
+          crc_race_case(headers[h], "arm", offset);
+        set_pacing(32);
+        tick(64);
+        for (int offset = -3; offset <= 2; offset++)
+          crc_race_case(headers[h], "disarm", offset);
+        for (int offset = -3; offset <= 1; offset++)
+          crc_race_case(headers[h], "rearm", offset);
+        for (int offset = -5; offset <= 0; offset++)
+          crc_read_race(headers[h], offset);
+      end
+
+      phase("a core reset with the error armed, and a header cut off by it");
+      for (int cut = 0; cut < 2; cut++) begin
+        set_control(3'b111);
+        check_register(CONTROL, "armed before a core reset");
+        if (cut) begin
+          start_script(10);
+          tick(20);
+          trig_in[0] = 1'b1;
+          tick();
+          trig_in[0] = 1'b0;
+          wait_packet_start();
+        end
+        ring.allow_not_ready = 1'b1;
+        core_reset_pulse(60.0);
+        ring_after_core_reset();
+        ring.allow_not_ready = 1'b0;
+        check_register(CONTROL, "after a core reset");
+
+        // matching stays off, so the script alone sends headers until CONTROL is written again
+        seen = sent_log.size();
+        start_script(4);
+        wait_sequencer_done();
+        settle();
+        if (corrupted_since(seen) != 0)
+          fail("header corrupted after a core reset cleared the error");
+        crc_script(8, "armed again after a core reset");
+        set_control(3'b011);
+        load_rules();
+      end
+
+      foreach (race_hits[name])
+        $display("crc error race: %s, %0d cases", name, race_hits[name]);
+      $display("crc error: armed %0d times, %0d headers corrupted", reference.crc_errors_armed,
+               reference.crc_errors_sent);
+      foreach (headers[h])
+        foreach (required_races[i])
+          if (!race_hits.exists(race_name(headers[h], required_races[i])))
+            fail($sformatf("bench: no case of %s", race_name(headers[h], required_races[i])));
+    endtask
+
   endclass
 
   bench_actions actions;
@@ -2965,6 +3502,7 @@
       "ring": actions.test_ring();
       "core_reset": actions.test_core_reset();
       "ring_reset": actions.test_ring_reset();
+      "crc_error": actions.test_crc_error();
       default: fail({"unknown test ", test});
     endcase
     actions.settle();
