`timescale 1ns / 1ps

// The SRAM wrapper as it was before its port clocks were gated: both macros with clk on
// every clock pin. The bench's reference for the gated wrapper.
module pxe_ram_clock_gate_ungated (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_mask,
  input  logic [8:0]  a_address,
  input  logic [63:0] a_write_data,
  output logic [63:0] a_read_data,
  input  logic        b_enable,
  input  logic [8:0]  b_address,
  output logic [63:0] b_read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_macro_lo (
    .clk0   (clk),
    .csb0   (~a_enable),
    .web0   (~a_write),
    .wmask0 (a_mask[3:0]),
    .addr0  (a_address),
    .din0   (a_write_data[31:0]),
    .dout0  (a_read_data[31:0]),
    .clk1   (clk),
    .csb1   (~b_enable),
    .addr1  (b_address),
    .dout1  (b_read_data[31:0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_macro_hi (
    .clk0   (clk),
    .csb0   (~a_enable),
    .web0   (~a_write),
    .wmask0 (a_mask[7:4]),
    .addr0  (a_address),
    .din0   (a_write_data[63:32]),
    .dout0  (a_read_data[63:32]),
    .clk1   (clk),
    .csb1   (~b_enable),
    .addr1  (b_address),
    .dout1  (b_read_data[63:32])
  );

endmodule

// The gated SRAM wrapper (rtl/sky130/pxe_ram_512x64.sv) against the ungated one, both on the
// kit's macro model, from one random access sequence.
//
// Cycle n ends at the nth rising edge of clk. A request made in cycle n is sampled by the
// macros at the end of cycle n, and its read data stand at the wrapper's outputs in cycle
// n + 1, where they are sampled at its closing edge, as the design's registers take them.
// The kit's model drives dout to X one time unit after each rising edge of a macro clock pin
// and the word of a read 3 time units after the falling edge. So in the cycle after a read
// both wrappers give the word read; in the cycle after one with no read the ungated wrapper
// gives X, and the gated one, whose clock stood still, holds what it gave before (the word of
// its last read, or X when that port's last clocked edge had no read). A gated macro clock pin
// rises only at the end of a cycle whose port was selected, and in test mode at every edge.
module pxe_ram_clock_gate_tb;

  localparam realtime CLK_PERIOD = 10.0;

  // 32 words from 0x0F0 to 0x10F, so that address bit 8 changes too
  localparam logic [8:0] BASE = 9'h0F0;
  localparam int WORDS = 32;

  localparam int FIRST_CYCLES = 3000;
  localparam int TEST_CYCLES = 24;
  localparam int LAST_CYCLES = 1500;

  // messages kept in the log; every failure is counted
  localparam int SHOWN_FAILURES = 10;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic [7:0]  a_mask = 8'h00;
  logic [8:0]  a_address = 9'h0;
  logic [63:0] a_write_data = 64'h0;
  logic        b_enable = 1'b0;
  logic [8:0]  b_address = 9'h0;

  logic [63:0] gated_a_read_data;
  logic [63:0] gated_b_read_data;
  logic [63:0] ungated_a_read_data;
  logic [63:0] ungated_b_read_data;

  pxe_ram_512x64 u_gated (
    .clk          (clk),
    .test_enable  (test_enable),
    .a_enable     (a_enable),
    .a_write      (a_write),
    .a_mask       (a_mask),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_read_data  (gated_a_read_data),
    .b_enable     (b_enable),
    .b_address    (b_address),
    .b_read_data  (gated_b_read_data)
  );

  // the kit's model prints every access unless told not to
  defparam u_gated.u_macro_lo.VERBOSE = 0;
  defparam u_gated.u_macro_hi.VERBOSE = 0;

  pxe_ram_clock_gate_ungated u_ungated (
    .clk          (clk),
    .test_enable  (test_enable),
    .a_enable     (a_enable),
    .a_write      (a_write),
    .a_mask       (a_mask),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_read_data  (ungated_a_read_data),
    .b_enable     (b_enable),
    .b_address    (b_address),
    .b_read_data  (ungated_b_read_data)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------------------
  // failures

  // kinds: read data, gated clock pins, the bench's own sequence
  typedef enum int {DATA, CLOCK, SEQUENCE} failure_t;

  int    failures = 0;
  string first_failure = "";
  int    kind_failures[3] = '{0, 0, 0};
  string kind_first[3] = '{"", "", ""};

  function automatic void fail(input failure_t kind, input string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    if (kind_failures[kind] == 0) begin
      kind_first[kind] = reason;
    end
    if (failures < SHOWN_FAILURES) begin
      $display("ram clock gate: %s", reason);
    end
    failures++;
    kind_failures[kind]++;
  endfunction

  function automatic string word_text(input logic [63:0] word);
    if (word === 64'bx) begin
      return "X";
    end
    return $sformatf("0x%016h", word);
  endfunction

  // ---------------------------------------------------------------------------------------
  // read data, checked at every rising edge

  typedef enum logic [2:0] {
    AFTER_READ,   // both give the word read
    AFTER_WRITE,  // both clocked without a read: X
    AFTER_TEST,   // not selected, clocked in test mode: X in both
    AFTER_IDLE    // not selected: X in the ungated wrapper, the gated one holds
  } after_t;

  logic [63:0] shadow [0:511];

  int cycle = 0;

  after_t      a_after = AFTER_IDLE;
  after_t      b_after = AFTER_IDLE;
  logic [63:0] a_word = 64'bx;        // word read in the cycle before
  logic [63:0] b_word = 64'bx;
  logic [63:0] a_gated_held = 64'bx;  // what the gated wrapper gives when its clock stood still
  logic [63:0] b_gated_held = 64'bx;

  // select of each port for the edge that closes the current cycle, and the test enable
  logic a_selected_at_edge = 1'b0;
  logic b_selected_at_edge = 1'b0;
  logic test_at_edge = 1'b0;

  int after_read_checks[2] = '{0, 0};
  int after_idle_checks[2] = '{0, 0};
  int held_word_checks[2] = '{0, 0};
  int after_write_checks = 0;
  int after_test_checks[2] = '{0, 0};

  function automatic after_t after_of(input logic selected, input logic write);
    if (selected) begin
      return write ? AFTER_WRITE : AFTER_READ;
    end
    return test_enable ? AFTER_TEST : AFTER_IDLE;
  endfunction

  // the read data of one port in the cycle that ends now
  function automatic void check_port(input string port, input int index, input after_t after,
                                     input logic [63:0] word, input logic [63:0] held,
                                     input logic [63:0] ungated, input logic [63:0] gated);
    case (after)
      AFTER_READ: begin
        after_read_checks[index]++;
        if ($isunknown(word)) begin
          fail(SEQUENCE, $sformatf("cycle %0d port %s: the bench read a word that it had not written", cycle, port));
        end else if (ungated !== word) begin
          fail(DATA, $sformatf("cycle %0d port %s: expected %s, seen %s (ungated wrapper, after a read)",
                         cycle, port, word_text(word), word_text(ungated)));
        end else if (gated !== ungated) begin
          fail(DATA, $sformatf("cycle %0d port %s: expected %s, seen %s (gated wrapper, after a read)",
                         cycle, port, word_text(ungated), word_text(gated)));
        end
      end
      AFTER_WRITE, AFTER_TEST: begin
        if (after == AFTER_WRITE) begin
          after_write_checks++;
        end else begin
          after_test_checks[index]++;
        end
        if (ungated !== 64'bx) begin
          fail(DATA, $sformatf("cycle %0d port %s: expected X, seen %s (ungated wrapper, after a %s)",
                         cycle, port, word_text(ungated), after == AFTER_WRITE ? "write" : "test-mode cycle"));
        end else if (gated !== 64'bx) begin
          fail(DATA, $sformatf("cycle %0d port %s: expected X, seen %s (gated wrapper, after a %s)",
                         cycle, port, word_text(gated), after == AFTER_WRITE ? "write" : "test-mode cycle"));
        end
      end
      default: begin
        after_idle_checks[index]++;
        if (held !== 64'bx) begin
          held_word_checks[index]++;
        end
        if (ungated !== 64'bx) begin
          fail(DATA, $sformatf("cycle %0d port %s: expected X, seen %s (ungated wrapper, after no access)",
                         cycle, port, word_text(ungated)));
        end else if (gated !== held) begin
          fail(DATA, $sformatf("cycle %0d port %s: expected %s, seen %s (gated wrapper, held after no access)",
                         cycle, port, word_text(held), word_text(gated)));
        end
      end
    endcase
  endfunction

  // The stimulus changes one time unit after each rising edge, so at the edge the inputs are
  // those of the cycle that it closes.
  always @(posedge clk) begin
    cycle++;

    check_port("A", 0, a_after, a_word, a_gated_held, ungated_a_read_data, gated_a_read_data);
    check_port("B", 1, b_after, b_word, b_gated_held, ungated_b_read_data, gated_b_read_data);

    if (a_enable && a_write && b_enable && a_address == b_address) begin
      fail(SEQUENCE, $sformatf("cycle %0d: the bench reads on port B the address 0x%03h that port A writes", cycle, b_address));
    end

    // what the requests of this cycle leave at the outputs in the next
    a_selected_at_edge = a_enable;
    b_selected_at_edge = b_enable;
    test_at_edge = test_enable;

    a_after = after_of(a_enable, a_write);
    a_word = (a_enable && !a_write) ? shadow[a_address] : 64'bx;
    if (a_enable || test_enable) begin
      a_gated_held = a_word;
    end

    b_after = after_of(b_enable, 1'b0);
    b_word = b_enable ? shadow[b_address] : 64'bx;
    if (b_enable || test_enable) begin
      b_gated_held = b_word;
    end

    if (a_enable && a_write) begin
      for (int i = 0; i < 8; i++) begin
        if (a_mask[i]) begin
          shadow[a_address][8 * i +: 8] = a_write_data[8 * i +: 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // gated macro clock pins: one rising edge at the end of each cycle whose port is selected
  // or in test mode, none at the end of any other; counted from falling edge to falling edge

  int lo_a_rises = 0;
  int hi_a_rises = 0;
  int lo_b_rises = 0;
  int hi_b_rises = 0;

  always @(posedge u_gated.u_macro_lo.clk0) lo_a_rises++;
  always @(posedge u_gated.u_macro_hi.clk0) hi_a_rises++;
  always @(posedge u_gated.u_macro_lo.clk1) lo_b_rises++;
  always @(posedge u_gated.u_macro_hi.clk1) hi_b_rises++;

  int pin_checks = 0;
  int stopped_pin_checks = 0;
  int test_pin_checks = 0;

  function automatic void check_pin(input string port, input string pin, input logic runs, input int rises);
    pin_checks++;
    if (!runs) begin
      stopped_pin_checks++;
    end
    if (test_at_edge) begin
      test_pin_checks++;
    end
    if (rises != (runs ? 1 : 0)) begin
      fail(CLOCK, $sformatf("cycle %0d port %s: expected %0d rising edge%s of %s, seen %0d (%s)",
                     cycle, port, runs ? 1 : 0, runs ? "" : "s", pin, rises,
                     test_at_edge ? "test mode" : runs ? "port selected" : "port not selected"));
    end
  endfunction

  always @(negedge clk) begin
    if (cycle > 0) begin
      check_pin("A", "u_macro_lo.clk0", a_selected_at_edge || test_at_edge, lo_a_rises);
      check_pin("A", "u_macro_hi.clk0", a_selected_at_edge || test_at_edge, hi_a_rises);
      check_pin("B", "u_macro_lo.clk1", b_selected_at_edge || test_at_edge, lo_b_rises);
      check_pin("B", "u_macro_hi.clk1", b_selected_at_edge || test_at_edge, hi_b_rises);
    end
    lo_a_rises = 0;
    hi_a_rises = 0;
    lo_b_rises = 0;
    hi_b_rises = 0;
  end

  // ---------------------------------------------------------------------------------------
  // stimulus

  int reads[2] = '{0, 0};
  int writes = 0;
  int idles[2] = '{0, 0};

  function automatic logic [8:0] random_address();
    return BASE + 9'($urandom_range(WORDS - 1));
  endfunction

  // the request of the next cycle: a_kind 0 idle, 1 read, 2 write
  task automatic request(input int a_kind, input logic b_read);
    @(posedge clk);
    #1;
    a_enable = a_kind != 0;
    a_write = a_kind == 2;
    if (a_kind == 2) begin
      // masked writes, with now and then a full or an empty mask
      case ($urandom_range(7))
        0: a_mask = 8'hFF;
        1: a_mask = 8'h00;
        default: a_mask = 8'($urandom);
      endcase
      a_write_data = {$urandom, $urandom};
      writes++;
    end
    if (a_kind != 0) begin
      a_address = random_address();
    end
    reads[0] += a_kind == 1;
    idles[0] += a_kind == 0;

    b_enable = b_read;
    if (b_read) begin
      b_address = random_address();
      // never the word that port A writes in the same cycle, as in the design
      while (a_kind == 2 && b_address == a_address) begin
        b_address = random_address();
      end
    end
    reads[1] += b_read;
    idles[1] += !b_read;
  endtask

  // a stretch of random requests; percentages for port A's reads and writes and port B's reads
  task automatic stretch(input int cycles, input int a_read_pct, input int a_write_pct, input int b_read_pct);
    int draw;
    for (int i = 0; i < cycles; i++) begin
      draw = $urandom_range(99);
      request(draw < a_read_pct ? 1 : draw < a_read_pct + a_write_pct ? 2 : 0, $urandom_range(99) < b_read_pct);
    end
  endtask

  task automatic random_phase(input int cycles);
    int done;
    int length;
    done = 0;
    while (done < cycles) begin
      length = $urandom_range(16, 1);
      case ($urandom_range(9))
        0: stretch(length, 100, 0, 0);    // read burst on A
        1: stretch(length, 0, 100, 50);   // write burst on A, B reads beside it
        2: stretch(length, 0, 0, 100);    // read burst on B
        3: stretch(length, 100, 0, 100);  // both ports read in every cycle
        4: stretch(length, 0, 0, 0);      // idle
        5: stretch(length, 0, 0, 20);     // A idle
        6: stretch(length, 30, 10, 0);    // B idle
        default: stretch(length, 40, 20, 40);
      endcase
      done += length;
    end
  endtask

  initial begin
    // idle, then every word of the range written once
    repeat (4) request(0, 1'b0);
    for (int i = 0; i < WORDS; i++) begin
      @(posedge clk);
      #1;
      a_enable = 1'b1;
      a_write = 1'b1;
      a_mask = 8'hFF;
      a_address = BASE + 9'(i);
      a_write_data = {$urandom, $urandom};
      b_enable = 1'b0;
      writes++;
    end
    request(0, 1'b0);

    random_phase(FIRST_CYCLES);

    // test mode with no select: every gated pin runs
    @(posedge clk);
    #1;
    a_enable = 1'b0;
    b_enable = 1'b0;
    test_enable = 1'b1;
    repeat (TEST_CYCLES - 1) request(0, 1'b0);
    @(posedge clk);
    #1;
    test_enable = 1'b0;

    random_phase(LAST_CYCLES);
    repeat (3) request(0, 1'b0);
    @(posedge clk);

    $display("ram clock gate: %0d cycles; port A %0d reads, %0d writes, %0d idle; port B %0d reads, %0d idle",
             cycle, reads[0], writes, idles[0], reads[1], idles[1]);
    $display("ram clock gate: after a read, %0d cycles compared on port A and %0d on port B (the same known word in both)",
             after_read_checks[0], after_read_checks[1]);
    $display("ram clock gate: after no access, %0d cycles compared on port A and %0d on port B (ungated X, gated held; %0d and %0d held a word read)",
             after_idle_checks[0], after_idle_checks[1], held_word_checks[0], held_word_checks[1]);
    $display("ram clock gate: after a write %0d cycles, after test mode %0d and %0d (X in both)",
             after_write_checks, after_test_checks[0], after_test_checks[1]);
    $display("ram clock gate: %0d cycles of gated clock pins checked, %0d of them stopped, %0d in test mode",
             pin_checks, stopped_pin_checks, test_pin_checks);

    if (after_read_checks[0] == 0 || after_read_checks[1] == 0 || held_word_checks[0] == 0 || held_word_checks[1] == 0 ||
        test_pin_checks != 4 * TEST_CYCLES) begin
      fail(SEQUENCE, "the sequence left a kind of cycle unchecked");
    end

    if (failures != 0) begin
      $display("ram clock gate: %0d read data failures, first: %s", kind_failures[DATA], kind_first[DATA] == "" ? "none" : kind_first[DATA]);
      $display("ram clock gate: %0d clock pin failures, first: %s", kind_failures[CLOCK], kind_first[CLOCK] == "" ? "none" : kind_first[CLOCK]);
      $display("ram clock gate: %0d sequence failures, first: %s", kind_failures[SEQUENCE], kind_first[SEQUENCE] == "" ? "none" : kind_first[SEQUENCE]);
    end

    if (failures == 0) begin
      $display("RAM CLOCK GATE PASS");
    end else begin
      $error("%0d failures", failures);
      $display("RAM CLOCK GATE FAIL %s (%0d failures)", first_failure, failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("time-out");
    $display("RAM CLOCK GATE FAIL time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
