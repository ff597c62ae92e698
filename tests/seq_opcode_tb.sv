`timescale 1ns / 1ps

module pxe_seq_opcode_tb;

  localparam realtime CLK_PERIOD = 10.0;

  localparam logic [3:0] OPCODE_STOP  = 4'd0;
  localparam logic [3:0] OPCODE_SEND  = 4'd1;
  localparam logic [3:0] OPCODE_WAIT  = 4'd2;
  localparam logic [3:0] OPCODE_DELAY = 4'd3;
  localparam logic [3:0] OPCODE_LOOP  = 4'd4;

  localparam logic [1:0] END_TIMEOUT = 2'd3;

  // cycles that send_valid stays high before the bench accepts the packet
  localparam int ACCEPT_CYCLES = 4;

  // stopped cycles checked after each stop
  localparam int HOLD_CYCLES = 6;

  localparam int RUN_CYCLES = 400;

  // messages kept in the log; every failure is counted
  localparam int SHOWN_FAILURES = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [8:0]  start_address = 9'h0;
  logic        send_accept = 1'b0;
  logic        write_request = 1'b0;
  logic [8:0]  write_address = 9'h0;
  logic [63:0] write_data = 64'h0;
  logic        readback_request = 1'b0;
  logic [8:0]  readback_address = 9'h0;

  // a hit on an unmasked rule and unmasked trigger lines in every cycle, which no WAIT may take
  logic        result_valid = 1'b1;
  logic        result_hit = 1'b1;
  logic [4:0]  result_rule = 5'd4;
  logic [3:0]  trig_in = 4'b0101;

  logic        send_valid;
  logic [8:0]  send_template;
  logic [1:0]  send_kind;
  logic [7:0]  send_words;
  logic        mark;
  logic [31:0] status;
  logic        write_done;
  logic        readback_done;
  logic        readback_valid;
  logic [63:0] readback_data;
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_mask;
  logic [8:0]  a_address;
  logic [63:0] a_write_data;
  logic [63:0] a_read_data = 64'bx;
  logic        b_enable;
  logic [8:0]  b_address;
  logic [63:0] b_read_data = 64'bx;

  pxe_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start            (start),
    .start_address    (start_address),
    .stop             (1'b0),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_rule      (result_rule),
    .trig_in          (trig_in),
    .send_valid       (send_valid),
    .send_template    (send_template),
    .send_kind        (send_kind),
    .send_words       (send_words),
    .send_accept      (send_accept),
    .mark             (mark),
    .status           (status),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_done       (write_done),
    .readback_request (readback_request),
    .readback_address (readback_address),
    .readback_done    (readback_done),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .a_enable         (a_enable),
    .a_write          (a_write),
    .a_mask           (a_mask),
    .a_address        (a_address),
    .a_write_data     (a_write_data),
    .a_read_data      (a_read_data),
    .b_enable         (b_enable),
    .b_address        (b_address),
    .b_read_data      (b_read_data)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // script memory
  // A port drives X from the edge that samples its access and the word of a read 3 ns after
  // the falling edge, as the kit's macro does. A port without an access holds its output,
  // because the wrapper stops that port's clock.
  logic [63:0] script [0:511];
  logic        a_read_pending = 1'b0;
  logic        b_read_pending = 1'b0;
  logic [63:0] a_read_word;
  logic [63:0] b_read_word;

  always @(posedge clk) begin
    a_read_pending = 1'b0;
    if (a_enable) begin
      a_read_data <= 64'bx;
      if (a_write) begin
        for (int i = 0; i < 8; i++) begin
          if (a_mask[i]) begin
            script[a_address][8 * i +: 8] = a_write_data[8 * i +: 8];
          end
        end
      end else begin
        a_read_word = script[a_address];
        a_read_pending = 1'b1;
      end
    end

    b_read_pending = 1'b0;
    if (b_enable) begin
      b_read_data <= 64'bx;
      b_read_word = script[b_address];
      b_read_pending = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (a_read_pending) begin
      a_read_data <= #3 a_read_word;
    end
    if (b_read_pending) begin
      b_read_data <= #3 b_read_word;
    end
  end

  // failures
  typedef enum int {LOAD, KNOWN, UNKNOWN} failure_t;

  int       failures = 0;
  string    first_failure = "";
  int       kind_failures[3] = '{0, 0, 0};
  string    kind_first[3] = '{"", "", ""};
  failure_t run_kind = LOAD;

  function automatic void fail(input string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    if (kind_failures[run_kind] == 0) begin
      kind_first[run_kind] = reason;
    end
    if (failures < SHOWN_FAILURES) begin
      $display("seq opcode: %s", reason);
    end
    failures++;
    kind_failures[run_kind]++;
  endfunction

  // descriptors
  function automatic logic [63:0] stop_descriptor();
    return {OPCODE_STOP, 60'h0};
  endfunction

  function automatic logic [63:0] send_descriptor(input logic [8:0] template_address, input logic [1:0] kind,
                                                  input logic [7:0] words);
    return {OPCODE_SEND, 41'h0, words, kind, template_address};
  endfunction

  function automatic logic [63:0] wait_descriptor(input logic [19:0] rules, input logic [3:0] triggers,
                                                  input logic [31:0] timeout);
    return {OPCODE_WAIT, 4'h0, timeout, triggers, rules};
  endfunction

  function automatic logic [63:0] delay_descriptor(input logic [31:0] cycles);
    return {OPCODE_DELAY, 28'h0, cycles};
  endfunction

  function automatic logic [63:0] loop_descriptor(input logic [8:0] target, input logic [15:0] count);
    return {OPCODE_LOOP, 28'h0, count, 7'h0, target};
  endfunction

  // script loading through the ring write port, checked by readback
  logic [63:0] image [0:511];

  task automatic write_word(input logic [8:0] address, input logic [63:0] word);
    @(posedge clk);
    #1;
    write_request = 1'b1;
    write_address = address;
    write_data = word;
    @(negedge clk);
    while (!write_done) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    write_request = 1'b0;
    image[address] = word;
  endtask

  task automatic check_word(input logic [8:0] address);
    @(posedge clk);
    #1;
    readback_request = 1'b1;
    readback_address = address;
    @(negedge clk);
    while (!readback_done) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    readback_request = 1'b0;
    @(negedge clk);
    while (!readback_valid) begin
      @(negedge clk);
    end
    if (readback_data !== image[address]) begin
      fail($sformatf("script word 0x%03h read back as 0x%016h, written 0x%016h", address, readback_data, image[address]));
    end
  endtask

  task automatic load(input logic [8:0] address, input logic [63:0] words[$]);
    run_kind = LOAD;
    foreach (words[i]) begin
      write_word(address + 9'(i), words[i]);
    end
    foreach (words[i]) begin
      check_word(address + 9'(i));
    end
  endtask

  // packet acceptance
  int send_held = 0;
  int sends = 0;

  always @(posedge clk) begin
    #1;
    send_accept = 1'b0;
    if (send_valid) begin
      if (send_held == ACCEPT_CYCLES) begin
        send_accept = 1'b1;
        send_held = 0;
        sends++;
      end else begin
        send_held++;
      end
    end else begin
      send_held = 0;
    end
  end

  // runs
  // Each run gives the descriptor addresses that the sequencer must pass through, in order,
  // and for each the cycles that it must wait on top of the cycles of a descriptor that does
  // not wait (-1 where the descriptor stops). Those are taken once, from a DELAY of 0.
  int         expected_address[$];
  int         expected_wait[$];
  int         step_cycles = -1;
  int         runs = 0;
  int         checked_cycles = 0;
  int         unknown_stops = 0;

  function automatic string descriptor_text(input logic [8:0] address);
    return $sformatf("opcode %0d at 0x%03h", image[address][63:60], address);
  endfunction

  // the descriptor at address has been left with the status now shown
  function automatic void check_visit(input int visit, input logic [8:0] address, input int cycles);
    logic [63:0] descriptor;

    descriptor = image[address];
    if (expected_wait[visit] >= 0) begin
      if (step_cycles < 0 && expected_wait[visit] == 0 && descriptor[63:60] == OPCODE_DELAY) begin
        step_cycles = cycles;
      end else if (step_cycles < 0) begin
        fail("the first run has no DELAY of 0 to give the cycles of a descriptor");
      end else if (cycles != step_cycles + expected_wait[visit]) begin
        fail($sformatf("%s: left after %0d cycles, expected %0d", descriptor_text(address), cycles,
                       step_cycles + expected_wait[visit]));
      end
    end
    if (descriptor[63:60] == OPCODE_WAIT && (status[12:11] !== END_TIMEOUT || status[17:13] !== 5'd0)) begin
      fail($sformatf("%s: ended with WAIT end %0d and rule %0d, expected %0d and 0", descriptor_text(address),
                     status[12:11], status[17:13], END_TIMEOUT));
    end
  endfunction

  // the sequencer started at the first expected address, checked in every cycle until it has
  // been stopped for HOLD_CYCLES
  task automatic run(input string name, input logic error_expected);
    logic [8:0] address;
    logic [8:0] last_address;
    int         visit;
    int         cycles;
    int         stopped;
    logic [63:0] descriptor;

    runs++;
    last_address = 9'(expected_address[expected_address.size() - 1]);

    @(posedge clk);
    #1;
    start = 1'b1;
    start_address = 9'(expected_address[0]);
    @(posedge clk);
    #1;
    start = 1'b0;

    // first cycle after the start
    @(negedge clk);
    checked_cycles++;
    if (status[9] !== 1'b1 || status[10] !== 1'b0 || status[8:0] !== start_address) begin
      fail($sformatf("%s: after the start, running %b, error %b, descriptor 0x%03h, expected 1, 0 and 0x%03h",
                     name, status[9], status[10], status[8:0], start_address));
    end

    address = start_address;
    visit = 0;
    cycles = 1;
    stopped = 0;
    while (stopped < HOLD_CYCLES && cycles <= RUN_CYCLES) begin
      @(negedge clk);
      checked_cycles++;

      if (status[9] === 1'b1 && stopped == 0) begin
        if (status[10] !== 1'b0) begin
          fail($sformatf("%s: error bit %b while running %s", name, status[10], descriptor_text(address)));
        end
        if (status[8:0] !== address) begin
          check_visit(visit, address, cycles);
          visit++;
          address = status[8:0];
          cycles = 0;
          if (visit >= expected_address.size() || address !== 9'(expected_address[visit])) begin
            fail($sformatf("%s: went to descriptor 0x%03h after %0d descriptors", name, address, visit));
            break;
          end
        end
        cycles++;
      end else begin
        if (stopped == 0 && (visit != expected_address.size() - 1 || address !== last_address)) begin
          fail($sformatf("%s: stopped at %s after %0d descriptors, expected 0x%03h after %0d", name,
                         descriptor_text(address), visit, last_address, expected_address.size() - 1));
          break;
        end
        if (status[9] !== 1'b0 || status[10] !== error_expected || status[8:0] !== last_address) begin
          fail($sformatf("%s: in stopped cycle %0d at %s, running %b, error bit %b and descriptor 0x%03h, expected 0, %b and 0x%03h",
                         name, stopped + 1, descriptor_text(last_address), status[9], status[10], status[8:0],
                         error_expected, last_address));
          break;
        end
        stopped++;
      end

      // send_valid only while a SEND waits, with its fields
      descriptor = image[address];
      if (send_valid !== (status[9] === 1'b1 && stopped == 0 && descriptor[63:60] == OPCODE_SEND && cycles > step_cycles)) begin
        if (step_cycles >= 0) begin
          fail($sformatf("%s: send_valid %b in cycle %0d of %s", name, send_valid, cycles, descriptor_text(address)));
        end
      end else if (send_valid && {send_words, send_kind, send_template} !== descriptor[18:0]) begin
        fail($sformatf("%s: SEND at 0x%03h gives template 0x%03h, kind %0d, %0d words, expected 0x%03h, %0d, %0d",
                       name, address, send_template, send_kind, send_words, descriptor[8:0], descriptor[10:9],
                       descriptor[18:11]));
      end
    end

    if (cycles > RUN_CYCLES) begin
      fail($sformatf("%s: still at %s after %0d cycles", name, descriptor_text(address), RUN_CYCLES));
    end
    if (stopped == HOLD_CYCLES) begin
      $display("seq opcode: %s ran %0d descriptor%s and stopped at 0x%03h with the error bit %b", name, visit + 1,
               visit == 0 ? "" : "s", address, status[10]);
    end
  endtask

  // scripts of the known opcodes
  localparam logic [8:0] KNOWN_SCRIPT = 9'h010;
  localparam logic [8:0] STOP_SCRIPT = 9'h1F0;
  localparam logic [8:0] WAIT_SCRIPT = 9'h0C8;

  task automatic run_known_script();
    run_kind = KNOWN;
    expected_address = '{'h010, 'h011, 'h012, 'h013, 'h014, 'h015, 'h014, 'h015, 'h014, 'h015, 'h016, 'h017};
    expected_wait = '{0, ACCEPT_CYCLES + 1, 7, 5, 1, 0, 1, 0, 1, 0, ACCEPT_CYCLES + 1, -1};
    run("known opcodes", 1'b0);
  endtask

  task automatic run_stop_script();
    run_kind = KNOWN;
    expected_address = '{'h1F0};
    expected_wait = '{-1};
    run("STOP first", 1'b0);
  endtask

  task automatic run_wait_script();
    run_kind = KNOWN;
    expected_address = '{'h0C8, 'h0C9, 'h0CA};
    expected_wait = '{0, 300, -1};
    run("long WAIT", 1'b0);
  endtask

  // unknown opcodes, alone (odd) or after a DELAY of 0 (even)
  function automatic logic [8:0] unknown_address(input int opcode);
    return 9'h040 + 9'(8 * opcode);
  endfunction

  function automatic logic [63:0] unknown_descriptor(input int opcode);
    return {4'(opcode), 60'hA5A_5A5A_0F0F_F0F0} ^ {4'h0, 60'(opcode) * 60'h111_1111_1111};
  endfunction

  task automatic run_unknown(input int opcode);
    logic [8:0] address;

    run_kind = UNKNOWN;
    address = unknown_address(opcode);
    if (opcode % 2 == 1) begin
      expected_address = '{int'(address)};
      expected_wait = '{-1};
    end else begin
      expected_address = '{int'(address), int'(address) + 1};
      expected_wait = '{0, -1};
    end
    run($sformatf("opcode %0d", opcode), 1'b1);
    unknown_stops++;
  endtask

  initial begin
    // reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (status !== 32'h0) begin
      fail($sformatf("status 0x%08h after the reset, expected 0", status));
    end

    // scripts
    load(KNOWN_SCRIPT, '{delay_descriptor(0),
                         send_descriptor(9'h1A5, 2'd1, 8'd16),
                         wait_descriptor(20'h00008, 4'b0010, 32'd7),
                         delay_descriptor(5),
                         delay_descriptor(1),
                         loop_descriptor(9'h014, 16'd2),
                         send_descriptor(9'h0F0, 2'd2, 8'd0),
                         stop_descriptor()});
    load(STOP_SCRIPT, '{stop_descriptor()});
    load(WAIT_SCRIPT, '{delay_descriptor(0), wait_descriptor(20'hF7FEF, 4'b1010, 32'd300), stop_descriptor()});
    for (int opcode = 5; opcode < 16; opcode++) begin
      if (opcode % 2 == 1) begin
        load(unknown_address(opcode), '{unknown_descriptor(opcode)});
      end else begin
        load(unknown_address(opcode), '{delay_descriptor(0), unknown_descriptor(opcode)});
      end
    end

    // known opcodes, then each unknown one followed by a known script, whose start must
    // clear the error bit
    run_known_script();
    run_stop_script();
    run_wait_script();
    for (int opcode = 5; opcode < 16; opcode++) begin
      run_unknown(opcode);
      case (opcode % 3)
        0: run_known_script();
        1: run_stop_script();
        default: run_wait_script();
      endcase
    end

    $display("seq opcode: %0d runs, %0d cycles checked, %0d packets accepted, %0d cycles a descriptor",
             runs, checked_cycles, sends, step_cycles);
    if (unknown_stops != 11) begin
      fail($sformatf("%0d unknown opcodes run, expected 11", unknown_stops));
    end
    if (failures != 0) begin
      $display("seq opcode: %0d failures loading scripts, first: %s", kind_failures[LOAD], kind_first[LOAD] == "" ? "none" : kind_first[LOAD]);
      $display("seq opcode: %0d failures on known opcodes, first: %s", kind_failures[KNOWN], kind_first[KNOWN] == "" ? "none" : kind_first[KNOWN]);
      $display("seq opcode: %0d failures on unknown opcodes, first: %s", kind_failures[UNKNOWN], kind_first[UNKNOWN] == "" ? "none" : kind_first[UNKNOWN]);
    end

    if (failures == 0) begin
      $display("SEQ OPCODE PASS");
    end else begin
      $display("SEQ OPCODE FAIL %s (%0d failures)", first_failure, failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("SEQ OPCODE FAIL time-out after %0d runs", runs);
    $error("time-out");
    $finish;
  end

endmodule
