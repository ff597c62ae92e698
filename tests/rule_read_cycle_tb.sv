`timescale 1ns / 1ps

module pxe_rule_read_cycle_tb;

  localparam int RULES = 20;
  localparam realtime CLK_PERIOD = 10.0;

  // a request raised between edges is acknowledged at the seventh edge after it, with
  // response_data loaded at that same edge
  localparam longint ACCESS_EDGES = 7;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] TX_SEQUENCE = 16'h0003;
  localparam logic [15:0] STAGING = 16'h0040;
  localparam logic [15:0] RULE_COMMIT = 16'h0045;
  localparam logic [15:0] FIRST_RULE = 16'h0080;
  localparam logic [31:0] ID_VALUE = 32'h5058_4501;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          request = 1'b0;
  logic          request_write = 1'b0;
  logic [15:0]   request_address = 16'h0;
  logic [31:0]   request_data = 32'h0;
  logic          reset_seen = 1'b0;
  logic          acknowledge;
  logic [31:0]   response_data;
  logic          core_reset_flag;

  logic          match_enable;
  logic          stage_write;
  logic [2:0]    stage_word;
  logic [31:0]   stage_data;
  logic          rule_commit;
  logic [4:0]    rule_commit_index;
  logic [8:0]    rule_read_address;
  logic [31:0]   rule_read_data;

  pxe_regs #(
    .RULES (RULES)
  ) u_regs (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (1'b0),
    .request                   (request),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_data              (request_data),
    .acknowledge               (acknowledge),
    .response_data             (response_data),
    .core_reset_flag           (core_reset_flag),
    .reset_seen                (reset_seen),
    .match_enable              (match_enable),
    .scramble_enable           (),
    .crc_error                 (),
    .crc_error_sent            (1'b0),
    .pacing                    (),
    .tx_sequence_write         (),
    .tx_sequence_data          (),
    .tx_sequence               (3'd5),
    .rx_expected_sequence      (3'd0),
    .stage_write               (stage_write),
    .stage_word                (stage_word),
    .stage_data                (stage_data),
    .rule_commit               (rule_commit),
    .rule_commit_index         (rule_commit_index),
    .rule_read_address         (rule_read_address),
    .rule_read_data            (rule_read_data),
    .seq_start                 (),
    .seq_start_address         (),
    .seq_stop                  (),
    .seq_status                (32'h0),
    .capture_control           (),
    .capture_control_write     (),
    .capture_status            (13'h0),
    .timestamp                 (48'h0),
    .trigger_select            (),
    .event_header_good         (1'b0),
    .event_link_command        (1'b0),
    .event_crc5_error          (1'b0),
    .event_crc16_error         (1'b0),
    .event_crc32_error         (1'b0),
    .event_framing_errors      (3'd0),
    .event_sequence_error      (1'b0),
    .event_reply_overflow      (1'b0),
    .event_reply_sent          (1'b0),
    .event_packet_sent         (1'b0),
    .event_capture_overflow    (1'b0),
    .script_write_request      (),
    .script_write_done         (1'b0),
    .template_write_request    (),
    .template_write_done       (1'b0),
    .memory_write_address      (),
    .memory_write_data         (),
    .script_readback_request   (),
    .script_readback_done      (1'b0),
    .template_readback_request (),
    .template_readback_done    (1'b0),
    .capture_readback_request  (),
    .capture_readback_done     (1'b0),
    .readback_address          (),
    .script_readback_valid     (1'b0),
    .script_readback_data      (64'h0),
    .template_readback_valid   (1'b0),
    .template_readback_data    (64'h0),
    .capture_readback_valid    (1'b0),
    .capture_readback_data     (128'h0)
  );

  pxe_match #(
    .RULES (RULES)
  ) u_match (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .match_enable      (match_enable),
    .header_valid      (1'b0),
    .header_good       (1'b0),
    .header_key        (48'h0),
    .header_sequence   (3'd0),
    .stage_write       (stage_write),
    .stage_word        (stage_word),
    .stage_data        (stage_data),
    .rule_commit       (rule_commit),
    .rule_commit_index (rule_commit_index),
    .rule_read_address (rule_read_address),
    .rule_read_data    (rule_read_data),
    .result_valid      (),
    .result_hit        (),
    .result_rule       (),
    .result_kind       (),
    .result_template   (),
    .result_sequence   (),
    .busy              ()
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // rule words, distinct in every rule and word
  function automatic logic [47:0] rule_value(input int rule);
    return {16'(16'hA500 + rule), 32'h1357_0000 + 32'(rule) * 32'h0001_0203};
  endfunction

  function automatic logic [47:0] rule_mask(input int rule);
    return {16'(16'h5C00 + 3 * rule), 32'hFEDC_0000 - 32'(rule) * 32'h0003_0105};
  endfunction

  function automatic logic [31:0] rule_action(input int rule);
    return {19'd0, 9'(9'h0A0 + 7 * rule), 1'b0, 2'(rule % 3), 1'(rule % 2 == 0)};
  endfunction

  function automatic logic [31:0] word_of(input logic [47:0] value, input logic [47:0] mask,
                                         input logic [31:0] action, input int word);
    case (word)
      0: return value[31:0];
      1: return {16'd0, value[47:32]};
      2: return mask[31:0];
      3: return {16'd0, mask[47:32]};
      default: return action;
    endcase
  endfunction

  // one access, raised at the falling edge where the last one closed; the answer must come
  // at edge ACCESS_EDGES, with response_data held until that edge
  int          failures = 0;
  int          accesses = 0;
  logic [31:0] last_response = 32'h0;

  task automatic access(input string name, input logic write, input logic [15:0] address,
                        input logic [31:0] data, input logic [31:0] expected);
    longint start;
    longint cycles;
    logic   early;

    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    start = edges;
    early = 1'b0;
    @(negedge clk);
    while (!acknowledge) begin
      if (response_data !== last_response) begin
        early = 1'b1;
      end
      @(negedge clk);
    end
    cycles = edges - start;
    accesses++;

    if (cycles != ACCESS_EDGES) begin
      failures++;
      $error("%s at 0x%04h: acknowledged at edge %0d after the request, expected %0d", name, address, cycles, ACCESS_EDGES);
    end
    if (early) begin
      failures++;
      $error("%s at 0x%04h: response_data changed before the acknowledge edge", name, address);
    end
    if (!write && response_data !== expected) begin
      failures++;
      $error("%s at 0x%04h: read 0x%08h at the acknowledge edge, expected 0x%08h", name, address, response_data, expected);
    end
    last_response = response_data;

    request = 1'b0;
    @(negedge clk);
    while (acknowledge) begin
      @(negedge clk);
    end
  endtask

  task automatic stage_rule(input logic [47:0] value, input logic [47:0] mask, input logic [31:0] action);
    access("staging write", 1'b1, STAGING + 16'd0, value[31:0], 32'h0);
    access("staging write", 1'b1, STAGING + 16'd1, {16'd0, value[47:32]}, 32'h0);
    access("staging write", 1'b1, STAGING + 16'd2, mask[31:0], 32'h0);
    access("staging write", 1'b1, STAGING + 16'd3, {16'd0, mask[47:32]}, 32'h0);
    access("staging write", 1'b1, STAGING + 16'd4, {action[31:4], 1'b0, action[2:0]}, 32'h0);
  endtask

  logic [47:0] staged_value;
  logic [47:0] staged_mask;
  logic [31:0] staged_action;

  initial begin
    // reset, then the node's reset-seen pulse that arms the request
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    reset_seen = 1'b1;
    repeat (4) @(negedge clk);
    reset_seen = 1'b0;
    repeat (4) @(negedge clk);

    // non-rule reads set the count
    access("ID read", 1'b0, ID, 32'h0, ID_VALUE);
    access("TX_SEQUENCE read", 1'b0, TX_SEQUENCE, 32'h0, 32'd5);
    access("CONTROL write", 1'b1, CONTROL, 32'h1, 32'h0);
    access("CONTROL read", 1'b0, CONTROL, 32'h0, 32'h1);

    // rules through the staging words, each read back right after its commit
    for (int rule = 0; rule < RULES; rule++) begin
      stage_rule(rule_value(rule), rule_mask(rule), rule_action(rule));
      access("RULE_COMMIT write", 1'b1, RULE_COMMIT, 32'(rule), 32'h0);
      access("rule read after commit", 1'b0, FIRST_RULE + 16'(8 * rule + 4), 32'h0, rule_action(rule));
    end

    // every word of every rule, each read between reads of other sources
    for (int word = 0; word < 5; word++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        access("rule read", 1'b0, FIRST_RULE + 16'(8 * rule + word), 32'h0,
               word_of(rule_value(rule), rule_mask(rule), rule_action(rule), word));
        access("ID read", 1'b0, ID, 32'h0, ID_VALUE);
        access("rule read", 1'b0, FIRST_RULE + 16'(8 * (RULES - 1 - rule) + word), 32'h0,
               word_of(rule_value(RULES - 1 - rule), rule_mask(RULES - 1 - rule), rule_action(RULES - 1 - rule), word));
      end
    end

    // staging words, read back to back
    staged_value = 48'h0F1E_2D3C_4B5A;
    staged_mask = 48'h8877_6655_4433;
    staged_action = {19'd0, 9'h155, 1'b0, 2'd2, 1'b1};
    stage_rule(staged_value, staged_mask, staged_action);
    for (int word = 0; word < 5; word++) begin
      access("staging read", 1'b0, STAGING + 16'(word), 32'h0, word_of(staged_value, staged_mask, staged_action, word));
      access("TX_SEQUENCE read", 1'b0, TX_SEQUENCE, 32'h0, 32'd5);
    end

    // unused words of a rule and rules beyond the count read 0
    access("unused rule word", 1'b0, FIRST_RULE + 16'd5, 32'h0, 32'h0);
    access("rule beyond the count", 1'b0, FIRST_RULE + 16'(8 * RULES), 32'h0, 32'h0);

    if (failures == 0) begin
      $display("RULE READ PASS: %0d accesses, each acknowledged at edge %0d", accesses, ACCESS_EDGES);
    end else begin
      $display("RULE READ FAIL: %0d failures in %0d accesses", failures, accesses);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("time-out");
    $finish;
  end

endmodule
