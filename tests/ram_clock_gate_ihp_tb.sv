`timescale 1ns / 1ps

// the IHP wrapper with its macro on clk alone
module pxe_ram_clock_gate_ihp_ungated (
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

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_address;
  logic [63:0] bit_mask;
  logic [63:0] read_data;

  assign macro_enable = a_enable | b_enable;
  assign macro_write = a_enable & a_write;
  assign macro_read = a_enable ? ~a_write : b_enable;
  assign macro_address = a_enable ? a_address : b_address;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{a_mask[i]}};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  assign a_read_data = read_data;
  assign b_read_data = read_data;

endmodule

module pxe_ram_clock_gate_ihp_tb;

  localparam realtime CLK_PERIOD = 10.0;

  // 0x0F0 to 0x10F, so that address bit 8 changes too
  localparam logic [8:0] BASE = 9'h0F0;
  localparam int WORDS = 32;

  localparam int FIRST_CYCLES = 3000;
  localparam int TEST_CYCLES = 24;
  localparam int LAST_CYCLES = 1500;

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

  pxe_ram_clock_gate_ihp_ungated u_ungated (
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

  // failures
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
      $display("ihp ram clock gate: %s", reason);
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

  // what a cycle did at the macro
  typedef enum int {IDLE, A_READ, A_WRITE, B_READ, TEST} access_t;

  function automatic string access_text(input access_t access);
    case (access)
      A_READ: return "a port A read";
      A_WRITE: return "a port A write";
      B_READ: return "a port B read";
      TEST: return "a test-mode cycle";
      default: return "no access";
    endcase
  endfunction

  function automatic access_t access_of();
    if (a_enable) begin
      return a_write ? A_WRITE : A_READ;
    end
    if (b_enable) begin
      return B_READ;
    end
    return test_enable ? TEST : IDLE;
  endfunction

  // read data, checked at every rising edge
  // the kit's model changes its output only on a read and holds it through writes and idle
  // cycles, in the ungated wrapper too, and both wrapper ports show that one word
  logic [63:0] shadow [0:511];

  int cycle = 0;

  access_t     previous = IDLE;
  access_t     before_previous = IDLE;
  logic [63:0] expected = 64'bx;
  logic        selected_at_edge = 1'b0;
  logic        test_at_edge = 1'b0;
  access_t     access_at_edge = IDLE;

  int read_checks[2] = '{0, 0};
  int held_checks[2] = '{0, 0};
  int held_word_checks[2] = '{0, 0};
  int idle_held_word_checks = 0;

  // one port's read data in the cycle that ends now, after the access of the cycle before
  function automatic void check_port(input string port, input int index, input logic reader,
                                     input logic [63:0] ungated, input logic [63:0] gated);
    string after;
    after = reader ? "after a read" : $sformatf("held after %s", access_text(previous));
    if (reader) begin
      read_checks[index]++;
    end else begin
      held_checks[index]++;
      if (expected !== 64'bx) begin
        held_word_checks[index]++;
      end
    end
    if (reader && $isunknown(expected)) begin
      fail(SEQUENCE, $sformatf("cycle %0d port %s: the bench read a word that it had not written", cycle, port));
    end else if (ungated !== expected) begin
      fail(DATA, $sformatf("cycle %0d port %s: expected %s, seen %s (ungated wrapper, %s)",
                           cycle, port, word_text(expected), word_text(ungated), after));
    end else if (gated !== ungated) begin
      fail(DATA, $sformatf("cycle %0d port %s: expected %s, seen %s (gated wrapper, %s)",
                           cycle, port, word_text(ungated), word_text(gated), after));
    end
  endfunction

  // the stimulus changes one time unit after each rising edge, so at the edge the inputs are
  // those of the cycle that it closes
  always @(posedge clk) begin
    cycle++;

    // the port that read is checked first
    if (previous == B_READ) begin
      check_port("B", 1, 1'b1, ungated_b_read_data, gated_b_read_data);
      check_port("A", 0, 1'b0, ungated_a_read_data, gated_a_read_data);
    end else begin
      check_port("A", 0, previous == A_READ, ungated_a_read_data, gated_a_read_data);
      check_port("B", 1, 1'b0, ungated_b_read_data, gated_b_read_data);
    end
    if ((previous == IDLE || previous == TEST) && expected !== 64'bx) begin
      idle_held_word_checks++;
    end

    if (a_enable && b_enable) begin
      fail(SEQUENCE, $sformatf("cycle %0d: the bench selects both ports", cycle));
    end

    // what the requests of this cycle leave at the outputs in the next
    selected_at_edge = a_enable || b_enable;
    test_at_edge = test_enable;
    access_at_edge = access_of();
    before_previous = previous;
    previous = access_at_edge;

    if (a_enable && !a_write) begin
      expected = shadow[a_address];
    end else if (!a_enable && b_enable) begin
      expected = shadow[b_address];
    end

    if (a_enable && a_write) begin
      for (int i = 0; i < 8; i++) begin
        if (a_mask[i]) begin
          shadow[a_address][8 * i +: 8] = a_write_data[8 * i +: 8];
        end
      end
    end

    count_cycle();
  end

  // the gated macro clock pin: one rising edge at the end of each cycle with a select or in
  // test mode, none at the end of any other, counted from falling edge to falling edge
  int macro_rises = 0;

  always @(posedge u_gated.u_macro.A_CLK) macro_rises++;

  int pin_checks = 0;
  int stopped_pin_checks = 0;
  int test_pin_checks = 0;
  int b_pin_checks = 0;

  always @(negedge clk) begin
    logic  runs;
    string reason;
    if (cycle > 0) begin
      runs = selected_at_edge || test_at_edge;
      pin_checks++;
      stopped_pin_checks += !runs;
      test_pin_checks += test_at_edge;
      b_pin_checks += access_at_edge == B_READ && !test_at_edge;
      case (access_at_edge)
        A_READ, A_WRITE: reason = "port A selected";
        B_READ: reason = "port B selected";
        default: reason = "no port selected";
      endcase
      if (test_at_edge) begin
        reason = {"test mode, ", reason};
      end
      if (macro_rises != (runs ? 1 : 0)) begin
        fail(CLOCK, $sformatf("cycle %0d: expected %0d rising edge%s of u_macro.A_CLK, seen %0d (%s)",
                              cycle, runs ? 1 : 0, runs ? "" : "s", macro_rises, reason));
      end
    end
    macro_rises = 0;
  end

  // cycle counts
  int a_reads = 0;
  int a_writes = 0;
  int a_masked_writes = 0;
  int b_reads = 0;
  int b_reads_after_a_read = 0;
  int b_reads_after_a_write = 0;
  int idle_cycles = 0;
  int test_idle_cycles = 0;
  int test_access_cycles = 0;

  function automatic void count_cycle();
    case (access_at_edge)
      A_READ: a_reads++;
      A_WRITE: begin
        a_writes++;
        a_masked_writes += a_mask != 8'hFF;
      end
      B_READ: begin
        b_reads++;
        b_reads_after_a_read += before_previous == A_READ && !test_enable;
        b_reads_after_a_write += before_previous == A_WRITE && !test_enable;
      end
      TEST: test_idle_cycles++;
      default: idle_cycles++;
    endcase
    test_access_cycles += test_enable && (a_enable || b_enable);
  endfunction

  // stimulus
  function automatic logic [8:0] random_address();
    return BASE + 9'($urandom_range(WORDS - 1));
  endfunction

  // the request of the next cycle: 0 none, 1 port A read, 2 port A write, 3 port B read
  task automatic request(input int kind, input logic test);
    @(posedge clk);
    #1;
    test_enable = test;
    a_enable = kind == 1 || kind == 2;
    a_write = kind == 2;
    b_enable = kind == 3;
    if (kind == 2) begin
      case ($urandom_range(7))
        0: a_mask = 8'hFF;
        1: a_mask = 8'h00;
        default: a_mask = 8'($urandom);
      endcase
      a_write_data = {$urandom, $urandom};
    end
    if (a_enable) begin
      a_address = random_address();
    end
    if (b_enable) begin
      b_address = random_address();
    end
  endtask

  // a stretch of random requests, with percentages of port A reads, port A writes and port B
  // reads, the rest idle
  task automatic stretch(input int cycles, input int a_read_pct, input int a_write_pct, input int b_read_pct,
                         input logic test);
    int draw;
    for (int i = 0; i < cycles; i++) begin
      draw = $urandom_range(99);
      request(draw < a_read_pct ? 1 : draw < a_read_pct + a_write_pct ? 2 :
              draw < a_read_pct + a_write_pct + b_read_pct ? 3 : 0, test);
    end
  endtask

  // port A and port B in turn, as a readback between the owner's accesses
  task automatic alternate(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      request(i % 2 == 1 ? 3 : $urandom_range(2, 1), 1'b0);
    end
  endtask

  task automatic random_phase(input int cycles);
    int done;
    int length;
    done = 0;
    while (done < cycles) begin
      length = $urandom_range(16, 1);
      case ($urandom_range(9))
        0: stretch(length, 100, 0, 0, 1'b0);
        1: stretch(length, 0, 100, 0, 1'b0);
        2: stretch(length, 0, 0, 100, 1'b0);
        3: alternate(length);
        4: stretch(length, 0, 0, 0, 1'b0);
        5: stretch(length, 0, 0, 30, 1'b0);
        6: stretch(length, 30, 10, 0, 1'b0);
        7: stretch(length, 20, 10, 20, 1'b1);
        default: stretch(length, 30, 20, 30, 1'b0);
      endcase
      done += length;
    end
  endtask

  initial begin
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
    end
    request(0, 1'b0);

    random_phase(FIRST_CYCLES);

    // test mode with no select
    repeat (TEST_CYCLES) request(0, 1'b1);
    request(0, 1'b0);

    random_phase(LAST_CYCLES);
    repeat (3) request(0, 1'b0);
    @(posedge clk);

    $display("ihp ram clock gate: %0d cycles; port A %0d reads, %0d writes (%0d masked); port B %0d reads, %0d of them out of test mode after a port A read and %0d after a port A write",
             cycle, a_reads, a_writes, a_masked_writes, b_reads, b_reads_after_a_read, b_reads_after_a_write);
    $display("ihp ram clock gate: %0d idle cycles, %0d test-mode cycles with no select and %0d with one",
             idle_cycles, test_idle_cycles, test_access_cycles);
    $display("ihp ram clock gate: after a read, %0d cycles compared on port A and %0d on port B (the same known word in both)",
             read_checks[0], read_checks[1]);
    $display("ihp ram clock gate: held, %0d cycles compared on port A and %0d on port B (%0d and %0d held a known word, %0d after an idle or test-mode cycle)",
             held_checks[0], held_checks[1], held_word_checks[0], held_word_checks[1], idle_held_word_checks);
    $display("ihp ram clock gate: %0d cycles of the gated macro clock pin checked, %0d of them stopped, %0d in test mode, %0d with port B alone selected",
             pin_checks, stopped_pin_checks, test_pin_checks, b_pin_checks);

    if (read_checks[0] == 0 || read_checks[1] == 0 || a_masked_writes == 0 || b_reads_after_a_read == 0 ||
        b_reads_after_a_write == 0 || idle_held_word_checks == 0 || test_idle_cycles < TEST_CYCLES ||
        test_access_cycles == 0) begin
      fail(SEQUENCE, "the sequence left a kind of cycle unchecked");
    end

    if (failures != 0) begin
      $display("ihp ram clock gate: %0d read data failures, first: %s", kind_failures[DATA], kind_first[DATA] == "" ? "none" : kind_first[DATA]);
      $display("ihp ram clock gate: %0d clock pin failures, first: %s", kind_failures[CLOCK], kind_first[CLOCK] == "" ? "none" : kind_first[CLOCK]);
      $display("ihp ram clock gate: %0d sequence failures, first: %s", kind_failures[SEQUENCE], kind_first[SEQUENCE] == "" ? "none" : kind_first[SEQUENCE]);
    end

    if (failures == 0) begin
      $display("IHP RAM CLOCK GATE PASS");
    end else begin
      $error("%0d failures", failures);
      $display("IHP RAM CLOCK GATE FAIL %s (%0d failures)", first_failure, failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("time-out");
    $display("IHP RAM CLOCK GATE FAIL time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
