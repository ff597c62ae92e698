`timescale 1ns / 1ps

module pxe_xcheck_tb;

  localparam realtime CLK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 40.0;

  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] FETCH = 4'd3;
  localparam logic [3:0] CLEAR = 4'd4;
  localparam logic [2:0] PENDING = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] PACING = 16'h0002;
  localparam logic [31:0] ID_VALUE = 32'h5058_4501;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic [7:0]  rx_k = 8'h00;
  logic [63:0] rx_data = 64'h0;
  logic        tx_valid;
  logic [7:0]  tx_k;
  logic [63:0] tx_data;
  logic [3:0]  trig_in = 4'h0;
  logic [3:0]  trig_out;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  pxe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rx_valid       (rx_valid),
    .rx_k           (rx_k),
    .rx_data        (rx_data),
    .tx_valid       (tx_valid),
    .tx_k           (tx_k),
    .tx_data        (tx_data),
    .trig_in        (trig_in),
    .trig_out       (trig_out),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // clocks, with ring edges kept 3 ns or more away from core edges
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // unknown outputs
  int  failures = 0;
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  longint core_cycles = 0;
  longint ring_cycles = 0;

  function automatic void unknown(input string name, input string value);
    failures++;
    if (failures <= 20)
      $display("XCHECK FAIL %s is %s at %0.1f ns", name, value, $realtime);
  endfunction

  // outputs change only after a rising edge, so the middle of the cycle shows what every edge samples
  always @(negedge clk) begin
    core_cycles++;
    if (core_armed) begin
      if ($isunknown(tx_valid))
        unknown("tx_valid", $sformatf("%b", tx_valid));
      if ($isunknown(tx_k))
        unknown("tx_k", $sformatf("%b", tx_k));
      if (tx_valid === 1'b1 && $isunknown(tx_data))
        unknown("tx_data", $sformatf("%h", tx_data));
      if ($isunknown(trig_out))
        unknown("trig_out", $sformatf("%b", trig_out));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    ring_cycles++;
    if (ring_armed) begin
      if ($isunknown(ring_out_frame))
        unknown("ring_out_frame", $sformatf("%b", ring_out_frame));
      if ($isunknown(ring_out_data))
        unknown("ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // the asynchronous reset has acted once its domain sees a rising edge
  always @(posedge clk)
    if (!rst_n)
      core_armed <= 1'b1;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_armed <= 1'b1;

  // forwarded frames, symbol 0 in the top byte
  logic [63:0] received = 64'h0;
  int          received_count = 0;
  logic [63:0] frames [$];

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      received = {received[55:0], ring_out_data};
      received_count++;
      if (received_count == 8) begin
        frames.push_back(received);
        received_count = 0;
      end
    end else begin
      received_count = 0;
    end
  end

  task automatic ring_frame(input logic [7:0] hop, input logic [3:0] command, input logic [15:0] address,
                            input logic [31:0] data, output logic [2:0] status, output logic [31:0] answer);
    logic [63:0] symbols;
    symbols = {hop, 4'd0, command, address, data};
    frames.delete();
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = symbols[63 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (6)
      @(negedge ring_clk);
    if (frames.size() != 1) begin
      failures++;
      $display("XCHECK FAIL frame %h %h %h not forwarded", hop, command, address);
      status = 3'd0;
      answer = 32'h0;
    end else begin
      status = frames[0][54:52];
      answer = frames[0][31:0];
    end
  endtask

  // a read stays open until a fetch returns DONE, and is tried again after NOT_READY or BUSY
  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [2:0] status;
    logic [31:0] answer;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_frame(8'd0, READ, address, 32'h0, status, answer);
      for (int fetch = 0; fetch < 8 && status == PENDING; fetch++) begin
        repeat (4)
          @(negedge ring_clk);
        ring_frame(8'd0, FETCH, 16'h0, 32'h0, status, answer);
        if (status == DONE) begin
          data = answer;
          return;
        end
      end
      repeat (8)
        @(negedge ring_clk);
    end
    failures++;
    $display("XCHECK FAIL read of %h never done, last status %0d", address, status);
    data = 32'h0;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [2:0] status;
    logic [31:0] answer;
    ring_frame(8'd0, WRITE, address, data, status, answer);
    repeat (8)
      @(negedge ring_clk);
  endtask

  task automatic idle_words(input int count, input logic valid);
    repeat (count) begin
      @(negedge clk);
      rx_valid = valid;
      rx_k = 8'h00;
      rx_data = 64'h0;
    end
  endtask

  initial begin
    logic [2:0] status;
    logic [31:0] answer;
    logic [31:0] data;

    // both resets from a known level, then held and released in their own domains
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // idle, then idle words
    idle_words(150, 1'b0);
    idle_words(150, 1'b1);

    // ring frames: one passed on, one clear, reads and writes of this node
    ring_frame(8'd3, READ, ID, 32'h0, status, answer);
    ring_frame(8'd0, CLEAR, 16'h0, 32'h0, status, answer);
    ring_read(ID, data);
    if (data !== ID_VALUE) begin
      failures++;
      $display("XCHECK FAIL ID reads %h", data);
    end
    ring_write(PACING, 32'd25);
    ring_write(CONTROL, 32'h3);
    ring_read(PACING, data);
    if (data !== 32'd25) begin
      failures++;
      $display("XCHECK FAIL PACING reads %h after a write of 25", data);
    end
    idle_words(200, 1'b1);

    // each reset alone
    @(negedge clk);
    rst_n = 1'b0;
    idle_words(6, 1'b1);
    rst_n = 1'b1;
    idle_words(40, 1'b1);
    ring_read(ID, data);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    ring_read(ID, data);
    idle_words(100, 1'b1);

    if (!core_armed || !ring_armed)
      failures++;
    if (failures == 0) begin
      $display("XCHECK PASS after %0d core and %0d ring cycles", core_cycles, ring_cycles);
    end else begin
      $display("XCHECK FAIL %0d unknown values or lost frames", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("XCHECK FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
