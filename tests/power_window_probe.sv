`timescale 1ns / 1ps

// rising edges of one clock gate's output, over the whole run and in_window the window
module pxe_gate_probe (
  input logic GCLK
);

  realtime from_ns = -1.0;
  realtime to_ns = -1.0;
  longint  whole_run = 0;
  longint  in_window = 0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  always @(posedge GCLK) begin
    whole_run++;
    if ($realtime >= from_ns && $realtime < to_ns)
      in_window++;
  end

  final
    $display("GATE %m %0d %0d", whole_run, in_window);

endmodule

bind sky130_fd_sc_hd__sdlclkp_1 pxe_gate_probe u_gate_probe (.GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_2 pxe_gate_probe u_gate_probe (.GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_4 pxe_gate_probe u_gate_probe (.GCLK(GCLK));

// traffic of the workload's stream window, counted at the core edges in_window it
module pxe_window_probe;

  import pxe_bench_pkg::*;

  realtime from_ns = -1.0;
  realtime to_ns = -1.0;
  longint  edges = 0;
  longint  rx_valid_edges = 0;
  longint  rx_stream_edges = 0;
  longint  tx_valid_edges = 0;
  longint  first_cycle = -1;
  longint  last_cycle = -1;
  int      frames_from = -1;
  int      frames_to = -1;
  int      entries_from = -1;
  int      entries_to = -1;

  initial
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "window probe: no window in +window_from_ns and +window_to_ns");

  // the partner's queue at an edge holds the word that the next edge samples
  always @(posedge pxe_tb.clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges++;
      if (pxe_tb.rx_valid === 1'b1)
        rx_valid_edges++;
      if (pxe_tb.partner.pending() > 0)
        rx_stream_edges++;
      if (pxe_tb.tx_valid === 1'b1)
        tx_valid_edges++;
    end
  end

  // the bench's cycle count and its ring and capture totals are read between edges
  always @(negedge pxe_tb.clk) begin
    if ($realtime >= from_ns && first_cycle < 0) begin
      first_cycle = pxe_tb.cycle;
      frames_from = pxe_tb.ring.frames_sent;
      entries_from = pxe_tb.reference.capture_entries;
    end
    if ($realtime >= to_ns && last_cycle < 0) begin
      last_cycle = pxe_tb.cycle;
      frames_to = pxe_tb.ring.frames_sent;
      entries_to = pxe_tb.reference.capture_entries;
    end
  end

  final begin
    int replies = 0;
    int link_replies = 0;
    int scripted = 0;
    longint tx_words = 0;
    int frames [string];
    logic [3:0] command;

    if (first_cycle < 0 || last_cycle < 0)
      $display("WINDOW unfinished");
    else begin
      foreach (pxe_tb.sent_log[i])
        if (pxe_tb.sent_log[i].start >= first_cycle && pxe_tb.sent_log[i].start < last_cycle) begin
          if (pxe_tb.sent_log[i].reply)
            replies++;
          else
            scripted++;
          case (pxe_tb.sent_log[i].packet.kind)
            2'd0: tx_words += 3;
            2'd1: tx_words += 4 + ((pxe_tb.sent_log[i].packet.payload_words == 8'd0) ? 128 : pxe_tb.sent_log[i].packet.payload_words);
            default: begin
              tx_words += 1;
              if (pxe_tb.sent_log[i].reply)
                link_replies++;
            end
          endcase
        end
      for (int number = frames_from; number < frames_to; number++) begin
        command = pxe_tb.ring.sent[number].control[3:0];
        frames[$sformatf("%s %s", (command == RING_WRITE) ? "WRITE" : (command == RING_READ) ? "READ" :
                         (command == RING_FETCH) ? "FETCH" : "OTHER", status_name(pxe_tb.ring.answer_status[number]))]++;
      end
      $display("WINDOW from_ns %.3f", from_ns);
      $display("WINDOW to_ns %.3f", to_ns);
      $display("WINDOW cycles %0d", edges);
      $display("WINDOW rx_valid_cycles %0d", rx_valid_edges);
      $display("WINDOW rx_stream_cycles %0d", rx_stream_edges);
      $display("WINDOW tx_valid_cycles %0d", tx_valid_edges);
      $display("WINDOW tx_packet_words %0d", tx_words);
      $display("WINDOW replies %0d", replies);
      $display("WINDOW link_command_replies %0d", link_replies);
      $display("WINDOW scripted_packets %0d", scripted);
      $display("WINDOW capture_entries %0d", entries_to - entries_from);
      foreach (frames[name])
        $display("WINDOW ring %s %0d", name, frames[name]);
    end
  end

endmodule
