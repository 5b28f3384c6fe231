// Reset crossing testbench
`timescale 1ns/1ps

module reset_crossings_tb;

  localparam real CORE_HIGH_NS = 0.472;
  localparam real CORE_LOW_NS = 0.471;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  // The core reset's minimum low time, 16 core_clk and 5 ring_clk cycles, whichever is longer
  localparam real CORE_RESET_NS = 50.0;
  localparam int TRIALS = 50;
  localparam real OFFSET_STEP_NS = 0.7;
  // The core acknowledges about 3 ns after the request rises, so the finer sweep from the request covers 4 ns
  localparam int REQUEST_TRIALS = 40;
  localparam real REQUEST_STEP_NS = 0.1;
  localparam int ANSWER_CYCLES = 100;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_POC = 8'h03;
  localparam logic [31:0] IDENT = 32'h4A4D5652;
  localparam logic [31:0] CONTROL_RESET = 32'h05A;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  wire         ring_in_ready;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  logic        ring_out_ready = 1'b1;
  wire  [15:0] ring_out_data;

  wire        request;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] request_data;
  wire        acknowledge;
  wire        response_error;
  wire [31:0] response_data;
  wire        reset;
  wire        ring_reset;
  wire        hold;
  wire        ring_hold;
  jird_pkg::config_t active_config;

  // Ring node and registers, wired as in the top
  reset_sync core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (reset),
    .hold    (hold)
  );

  reset_sync ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset),
    .hold    (ring_hold)
  );

  ring_node #(
    .NODE (5'd0)
  ) node (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .reset_n         (ring_rst_n),
    .core_reset_n    (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  config_regs registers (
    .clk                   (core_clk),
    .reset                 (reset),
    .reset_n               (core_rst_n),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .acknowledge           (acknowledge),
    .response_error        (response_error),
    .response_data         (response_data),
    .picture_start         (1'b0),
    .illegal_cu_beat       (1'b0),
    .illegal_wb_beat       (1'b0),
    .unknown_tag_increment (3'd0),
    .active_config         (active_config)
  );

  // Clocks
  initial begin
    forever begin
      #(CORE_LOW_NS) core_clk = 1'b1;
      #(CORE_HIGH_NS) core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2) ring_clk = 1'b0;
    end
  end

  int errors = 0;
  int level_errors = 0;
  int answer_errors = 0;

  task automatic report_error(input string message, input bit level);
    errors++;
    if (level)
      level_errors++;
    else
      answer_errors++;
    if ((level ? level_errors : answer_errors) <= 10)
      $display("reset_crossings: %0.3f ns %s", $realtime, message);
  endtask

  // Core-in-reset level of the ring node
  // Every load of the level is a ring_clk flop, so it may change only in the time step of a rising edge.
  realtime ring_rise_at = -1.0;
  realtime ring_fall_at = -1.0;
  bit watching = 1'b0;
  int level_changes = 0;

  always @(posedge ring_clk)
    ring_rise_at = $realtime;

  always @(negedge ring_clk)
    ring_fall_at = $realtime;

  always @(node.core_in_reset)
    if (watching) begin
      level_changes++;
      if (!(ring_clk === 1'b1 && (ring_rise_at == $realtime || ring_rise_at < ring_fall_at)))
        report_error($sformatf("core_in_reset changed to %b between ring_clk edges, %0.3f ns after the last rising edge",
                               node.core_in_reset, $realtime - ring_rise_at), 1'b1);
    end

  // Drive ring_in from a flit queue
  logic [15:0] outgoing [$];
  int flits_taken = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      void'(outgoing.pop_front());
      flits_taken++;
    end
    if (outgoing.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= outgoing[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Collect responses from ring_out
  logic [15:0] incoming [$];
  logic [47:0] responses [$];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      incoming.push_back(ring_out_data);
      if (incoming.size() == 3) begin
        responses.push_back({incoming[0], incoming[2], incoming[1]});
        incoming.delete();
      end
    end

  // Send one request and return the flit count at which its last flit is taken
  task automatic send(input bit write, input logic [7:0] address, input logic [31:0] data, output int last_flit);
    last_flit = flits_taken + outgoing.size() + 3;
    outgoing.push_back({1'b0, write, 1'b0, 5'd0, address});
    outgoing.push_back(data[15:0]);
    outgoing.push_back(data[31:16]);
  endtask

  // Wait for the next response, failing when the ring stops answering
  task automatic receive(input string what, output logic [15:0] header, output logic [31:0] data, output bit answered);
    answered = 1'b0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && responses.size() == 0; cycle++)
      @(posedge ring_clk);
    if (responses.size() == 0) begin
      report_error($sformatf("%s: no response in %0d ring_clk cycles (ring_in_ready %b, own_state %0d, request %b)",
                             what, ANSWER_CYCLES, ring_in_ready, node.own_state, request), 1'b0);
    end else begin
      {header, data} = responses.pop_front();
      answered = 1'b1;
    end
  endtask

  // Check one response header
  function automatic bit header_matches(input logic [15:0] header, input bit write, input logic [7:0] address);
    return header[15] === 1'b1 && header[14] === write && header[12:8] === 5'd0 && header[7:0] === address;
  endfunction

  // One access while the core is up, with its expected answer
  task automatic access_running(input string what, input bit write, input logic [7:0] address, input logic [31:0] value,
                                output bit answered);
    int last_flit;
    logic [15:0] header;
    logic [31:0] data;
    send(write, address, value, last_flit);
    receive(what, header, data, answered);
    if (answered && (!header_matches(header, write, address) || header[13] !== 1'b0 || data !== (write ? 32'h0 : value)))
      report_error($sformatf("%s: response %h %h, expected %h %h", what, header, data,
                             {1'b1, write, 1'b0, 5'd0, address}, write ? 32'h0 : value), 1'b0);
  endtask

  // Names of the ring node's states
  function automatic string state_name(input int state);
    case (state)
      0: return "IDLE";
      1: return "COLLECT";
      2: return "ISSUE";
      3: return "WAIT";
      4: return "RESPOND";
      default: return "unknown";
    endcase
  endfunction

  int met_collect = 0;
  int met_issue = 0;
  int met_wait = 0;
  int performed = 0;
  int stopped = 0;

  // One access met by a core reset at an offset after its last flit is taken, or after its request rises
  task automatic trial(input int number, input bit write, input bit from_request, input real offset_ns);
    int last_flit;
    int state;
    bit acknowledged;
    bit waiting;
    bit met;
    bit answered;
    logic [7:0] address;
    logic [31:0] value;
    logic [15:0] header;
    logic [31:0] data;
    string what;
    string origin;
    address = write ? ADDRESS_POC : ADDRESS_CONTROL;
    value = write ? 32'h0000_7100 + number : CONTROL_RESET;
    if (write)
      what = $sformatf("trial %0d, write of POC", number);
    else
      what = $sformatf("trial %0d, read of CONTROL", number);

    // Take the access and drop the core reset pin at the offset
    send(write, address, write ? value : 32'h0, last_flit);
    wait (flits_taken == last_flit);
    if (from_request)
      wait (request === 1'b1);
    #(offset_ns);
    state = node.own_state;
    acknowledged = acknowledge;
    waiting = request;
    met = state == 1 || state == 2 || (state == 3 && !acknowledged);
    if (state == 1)
      met_collect++;
    if (state == 2)
      met_issue++;
    if (state == 3 && waiting && !acknowledged)
      met_wait++;
    if (acknowledged)
      performed++;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;

    // Judge the answer: an error with zero data if the reset met the access before the core acknowledged it, else the
    // access or an error
    receive(what, header, data, answered);
    if (!answered) begin
      stopped++;
    end else begin
      origin = from_request ? "request" : "last flit";
      if (met)
        origin = {origin, ", met"};
      $display("reset_crossings: %s, reset %0.3f ns after its %s (state %s, request %b, acknowledge %b): response %h %h",
               what, offset_ns, origin, state_name(state), waiting, acknowledged, header, data);
      if (!header_matches(header, write, address))
        report_error($sformatf("%s: response header %h, expected kind %0d for address %h", what, header, 2 + write, address),
                     1'b0);
      else if (met && header[13] !== 1'b1)
        report_error($sformatf("%s: access met by the core reset in state %s answered without error (%h %h)",
                               what, state_name(state), header, data), 1'b0);
      else if (header[13] === 1'b1 && data !== 32'h0)
        report_error($sformatf("%s: error response with data %h", what, data), 1'b0);
      else if (header[13] === 1'b0 && data !== (write ? 32'h0 : value))
        report_error($sformatf("%s: response data %h, expected %h", what, data, write ? 32'h0 : value), 1'b0);

      // Check that the reset left the registers at their reset values and the ring answers again
      repeat (10) @(posedge ring_clk);
      access_running({what, ", POC read after the reset"}, 1'b0, ADDRESS_POC, 32'h0, answered);
      if (answered)
        access_running({what, ", CONTROL read after the reset"}, 1'b0, ADDRESS_CONTROL, CONTROL_RESET, answered);
      if (answered)
        access_running({what, ", POC write after the reset"}, 1'b1, ADDRESS_POC, 32'h0000_5A00 + number, answered);
      if (answered)
        access_running({what, ", POC read back"}, 1'b0, ADDRESS_POC, 32'h0000_5A00 + number, answered);
      if (!answered)
        stopped++;
    end
  endtask

  initial begin
    bit answered;
    $display("reset_crossings: core reset of %0.1f ns, %0d trials of each access in %0.1f ns steps from its last flit and %0d in %0.1f ns steps from its request",
             CORE_RESET_NS, TRIALS, OFFSET_STEP_NS, REQUEST_TRIALS, REQUEST_STEP_NS);

    // Release both resets and start watching the level
    #(80.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    watching = 1'b1;
    access_running("IDENT read before the trials", 1'b0, ADDRESS_IDENT, IDENT, answered);

    // Sweep the reset across the access, alternating a write of POC and a read of CONTROL
    for (int number = 0; number < 2 * TRIALS && stopped == 0; number++)
      trial(number, number % 2 == 0, 1'b0, 0.1 + OFFSET_STEP_NS * (number / 2));

    // Sweep it finely from the rise of the request, through the wait state
    for (int number = 0; number < 2 * REQUEST_TRIALS && stopped == 0; number++)
      trial(2 * TRIALS + number, number % 2 == 0, 1'b1, 0.05 + REQUEST_STEP_NS * (number / 2));

    // Judge the coverage of the sweep
    $display("reset_crossings: %0d changes of core_in_reset, reset met %0d accesses in COLLECT, %0d in ISSUE and %0d in WAIT with the request high, %0d after the core acknowledged",
             level_changes, met_collect, met_issue, met_wait, performed);
    if (stopped == 0 && (met_collect == 0 || met_issue == 0 || met_wait == 0 || performed == 0))
      report_error("the sweep did not reach COLLECT, ISSUE, WAIT with the request high and an acknowledged access", 1'b0);
    if (level_changes == 0)
      report_error("core_in_reset never changed", 1'b1);
    if (errors == 0)
      $display("reset_crossings: PASS");
    else
      $display("reset_crossings: FAIL, %0d errors (%0d on the core-in-reset level, %0d on the answers)", errors,
               level_errors, answer_errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    $display("reset_crossings: FAIL, run time limit");
    $finish;
  end

endmodule
