diff --git a/tb/pxe_tb.sv b/tb/pxe_tb.sv
index ad061b5..568ca41 100644
--- a/tb/pxe_tb.sv
+++ b/tb/pxe_tb.sv
@@ -3174,6 +3174,77 @@ module pxe_tb;
       rst_n = 1'b1;
     endtask
 
+    // A READ of ID with FETCHes behind it, and a core reset offset after the READ's first edge. One FETCH
+    // starts at the last ring edge before the reset, returned as a count of edges after the READ. If the
+    // acknowledge reaches the node at that edge, the FETCH is answered from the word that the node takes
+    // one edge later, after the reset has fallen. The outcome is 0 with no DONE, 1 for a DONE decided
+    // before the reset and 2 for one decided after it.
+    task acknowledge_reset(input realtime offset, input realtime width, output int outcome, output int edges);
+      localparam int FETCHES_BEHIND = 2;
+      longint frame_cycle;
+      int number;
+      int fetches [$];
+      int ahead;
+      int status;
+      logic reset_seen;
+      logic [31:0] data;
+      realtime start;
+      realtime last_edge;
+      realtime moment;
+
+      aligned_frame(RING_READ, ID, 32'h0, ALIGNED_POSITION, frame_cycle, number);
+      frame_start_time(number, start);
+
+      // a quarter cycle after a core edge, and 0.7 ns or more after the last ring edge
+      moment = start + offset;
+      moment += clk_period / 4.0 - core_phase_at(moment);
+      last_edge = start;
+      edges = 0;
+      while (held_rise_after(last_edge) <= moment + 0.7) begin
+        last_edge = held_rise_after(last_edge);
+        edges++;
+      end
+      if (last_edge > moment - 0.7)
+        moment = last_edge + 0.7;
+      if (edges < 8)
+        fail("bench: a core reset planned inside the READ frame");
+
+      ahead = (edges - 8) / 8;
+      ring_tick(7 + (edges - 8) % 8);
+      for (int k = 0; k <= ahead + FETCHES_BEHIND; k++)
+        fetches.push_back(ring.send(ring.make_frame(8'd0, RING_FETCH, 3'd0, 16'h0, 32'h0)));
+      #(moment - $realtime);
+      ring.allow_not_ready = 1'b1;
+      core_reset_pulse(width);
+
+      ring.wait_status(number, status, reset_seen);
+      if (status != STATUS_PENDING)
+        fail($sformatf("READ of ID ahead of a core reset answered %s", status_name(status)));
+      if (ring.sent_edge[fetches[ahead]] != ring.sent_edge[number] + edges)
+        fail("bench: the FETCH missed the last ring edge before the core reset");
+      outcome = 0;
+      foreach (fetches[k]) begin
+        ring.wait_status(fetches[k], status, reset_seen);
+        ring.wait_returned(fetches[k]);
+        if (status != STATUS_DONE)
+          continue;
+        data = ring.answer.exists(fetches[k]) ? ring.answer[fetches[k]].data : 32'hx;
+        if (data !== ID_VALUE) begin
+          last_edge = start;
+          repeat (ring.sent_edge[fetches[k]] - ring.sent_edge[number])
+            last_edge = held_rise_after(last_edge);
+          fail($sformatf("FETCH %0d ring edges after a READ of ID answered DONE with %08h, not %08h, core reset %.2f ns after its first edge",
+                         ring.sent_edge[fetches[k]] - ring.sent_edge[number], data, ID_VALUE, moment - last_edge));
+        end
+        if (outcome != 0)
+          fail("two FETCHes answered DONE to one READ");
+        outcome = (k < ahead) ? 1 : 2;
+      end
+      ring_steady = 1'b0;
+      ring_after_core_reset();
+      ring.allow_not_ready = 1'b0;
+    endtask
+
     task test_core_reset();
       logic [15:0] registers [$] = '{ID, CONTROL, PACING, TX_SEQUENCE, RX_SEQUENCE, SEQ_START, SEQ_STATUS,
                                      CAPTURE_CONTROL, CAPTURE_STATUS, CAPTURE_OVERFLOWS, TRIGGER_SELECT,
@@ -3186,6 +3257,12 @@ module pxe_tb;
       int seen;
       int started;
       int not_started;
+      int outcome;
+      int outcomes [3];
+      int edges;
+      int missed_edge;
+      int arrival_edge;
+      int arrivals;
       scripted_t item;
 
       set_control(2'b11);
@@ -3274,6 +3351,34 @@ module pxe_tb;
       if (started == 0 || not_started == 0)
         fail("bench: the handshake resets never met one of the two outcomes");
 
+      // Cycle A of a read ends about seven core cycles after its request rises, ten ring periods after
+      // the frame starts, and the node sees the acknowledge two ring edges later. The resets step by one
+      // core cycle from before cycle A to four ring periods after it, so every ring edge there is the
+      // last one before some reset. A FETCH at the edge where the acknowledge arrives is answered DONE
+      // and one at the edge before is not, so the first DONE after a reset marks that edge.
+      phase("a core reset at each core cycle around the arrival of a read's acknowledge at the node");
+      outcomes = '{0, 0, 0};
+      missed_edge = -1;
+      arrival_edge = -1;
+      arrivals = 0;
+      steps = int'($ceil(4.0 * ring_period / clk_period)) + 4;
+      for (int step = 0; step < steps; step++) begin
+        acknowledge_reset(10.0 * ring_period + (4 + step) * clk_period, 3.0 * clk_period, outcome, edges);
+        outcomes[outcome]++;
+        if (outcome == 0 && arrival_edge < 0)
+          missed_edge = edges;
+        if (outcome == 2 && arrival_edge < 0 && missed_edge == edges - 1)
+          arrival_edge = edges;
+        if (outcome == 2 && edges == arrival_edge)
+          arrivals++;
+      end
+      $display("acknowledge resets: %0d, a DONE with the word read before the reset after %0d and after it after %0d, no DONE after %0d",
+               steps, outcomes[1], outcomes[2], outcomes[0]);
+      $display("acknowledge arrival: %0d ring edges after the READ, %0d resets in the ring cycle that follows",
+               arrival_edge, arrivals);
+      if (arrivals == 0)
+        fail("bench: no core reset fell in the ring cycle where the acknowledge reached the node");
+
       // The release comes just after an edge. The simulator lets the flops see it only after the next edge,
       // so the word sampled first carries SKP only, and the link command follows in the second.
       phase("in test_mode the reset port acts directly, and the second word after its release is taken");
