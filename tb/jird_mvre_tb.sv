// Jird-MVRE testbench
`timescale 1ns/1ps
module jird_mvre_tb;
  import jird_model_pkg::*;
  import jird_traffic_pkg::*;

  // Lanes of the design for the rate figure. The bench cannot read the parameter, so +lanes overrides the top's default.
  int lanes = 2;

  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
    bit flexible;
    logic [31:0] allowed [$];
    realtime start;
    logic [31:0] written;
    bit probe;
  } ring_expect_t;

  // Ports
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic hyp_valid = 0;
  wire hyp_ready;
  logic [191:0] hyp_data = '0;
  logic cu_valid = 0;
  wire cu_ready;
  logic [63:0] cu_data = '0;
  wire rate_valid;
  logic rate_ready = 0;
  wire [255:0] rate_data;
  wire cand_valid;
  logic cand_ready = 0;
  wire [127:0] cand_data;
  logic wb_valid = 0;
  wire wb_ready;
  logic [95:0] wb_data = '0;
  logic col_valid = 0;
  wire col_ready;
  logic [127:0] col_data = '0;
  logic ring_in_valid = 0;
  wire ring_in_ready;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  logic ring_out_ready = 0;
  wire [15:0] ring_out_data;

  jird_mvre dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hyp_valid      (hyp_valid),
    .hyp_ready      (hyp_ready),
    .hyp_data       (hyp_data),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_data        (cu_data),
    .rate_valid     (rate_valid),
    .rate_ready     (rate_ready),
    .rate_data      (rate_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_data       (col_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  jird_model model;
  jird_traffic traffic;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  real ring_phase_ns = 3.3;

  // Bench state
  int errors = 0;
  string first_error = "";
  int cycle = 0;
  int ring_cycle = 0;
  int cu_accepted = 0;
  int hyp_accepted = 0;
  int wb_accepted = 0;
  int col_accepted = 0;
  int ring_responses = 0;
  int trigger = 0;
  int hyp_since = -1;
  int cu_since = -1;
  int wb_since = -1;
  int col_since = -1;
  int ring_since = -1;
  int last_progress = 0;
  int trace_from = 0;
  int report_limit = 30;
  int trace_to = 0;

  // Knobs of the drivers
  int hyp_gap_pct = 0;
  int cu_gap_pct = 0;
  int wb_gap_pct = 0;
  int col_gap_pct = 0;
  int ring_gap_pct = 0;
  int rate_ready_pct = 100;
  int cand_ready_pct = 100;
  int ring_out_ready_pct = 100;
  bit junk = 0;
  int cand_stall_after = -1;
  int cand_stall_cycles = 0;
  int cand_stall_count = 0;
  int cand_stall_left = 0;
  int rate_stall_pct = 0;
  int rate_stall_left = 0;
  bit rate_hold = 0;

  // Reset windows
  int core_low_edges = 0;
  int core_high_edges = 99;
  bit core_cleared = 0;
  int core_resets = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 99;
  bit ring_cleared = 0;
  int ring_resets = 0;
  realtime core_fall_time = 0;
  bit core_pin_fell = 0;
  bit ring_pin_fell = 0;
  realtime core_rise_time = 0;
  int first_accept [string];
  bit record_first_accept = 0;
  bit record_first_ring = 0;
  int ring_first_edge = -1;

  // Records for the figures and the timing cases
  int merge_accept_cycle [$];
  int merge_accept_mark [$];
  int merge_accept_index [$];
  int merge_out_cycles [$];
  int merge_out_cycle [int];
  int merge_latencies [$];
  int hyp_cycles [$];
  int hyp_slots [$];
  int cu_fire_cycle [int];
  int wb_fire_cycle [int];
  int rate_records = 0;
  int early_starts = 0;
  bit unplanned_reported = 0;
  int cand_beats = 0;
  int hyp_sections = 0;
  int merge_sections = 0;

  // Output history for the hold checks
  bit rate_waiting = 0;
  logic [255:0] rate_held = '0;
  bit cand_waiting = 0;
  logic [127:0] cand_held = '0;
  bit ring_out_waiting = 0;
  logic [15:0] ring_out_held = '0;

  // Ring bench state
  packet_t ring_packet;
  bit ring_sending = 0;
  int ring_flit = 0;
  realtime ring_packet_start = 0;
  logic [15:0] ring_out_flits [$];
  packet_t ring_pass [$];
  ring_expect_t ring_expect [$];
  int ring_errors_seen = 0;
  logic [31:0] flexible_writes [int][$];
  int ring_writes_sent = 0;
  bit ring_probe = 0;
  logic [31:0] probe_values [$];

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= report_limit)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  // Clocks
  initial begin
    real high = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      #5 ring_clk = 1;
      #5 ring_clk = 0;
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_pin_fell = 1;
  end

  always @(negedge ring_rst_n)
    ring_pin_fell = 1;

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  // Gates of a queued beat
  function automatic bit may_present(item_t beat, ref int since, input int gap_pct);
    if (cu_accepted < beat.need_cu || wb_accepted < beat.need_wb || ring_responses < beat.need_ring ||
        trigger < beat.need_trigger) begin
      since = -1;
      return 0;
    end
    if (since < 0)
      since = cycle;
    if (cycle - since < beat.delay)
      return 0;
    if (gap_pct > 0 && $urandom_range(0, 99) < gap_pct)
      return 0;
    return 1;
  endfunction

  function automatic logic [191:0] idle_data();
    if (!junk)
      return '0;
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Rate record against the model
  function automatic void check_rate(logic [255:0] record);
    bit any_slot;
    logic [127:0] expected;
    rate_records++;
    any_slot = record[31] | record[63] | record[95] | record[127];
    if (!record[255] && !any_slot)
      fail("rate record with neither a merge nor a hypothesis section");
    if (record[255]) begin
      merge_sections++;
      merge_out_cycles.push_back(cycle);
      if (model.expected_merge.size() == 0)
        fail($sformatf("unexpected merge section %h", record[255:128]));
      else begin
        expected = model.expected_merge.pop_front();
        if (record[255:128] !== expected)
          fail($sformatf("merge section %h, expected %h (%s)", record[255:128], expected, model.merge_note[0]));
        void'(model.merge_note.pop_front());
        if (merge_accept_cycle.size() > 0) begin
          if (merge_accept_mark[0] != 0)
            merge_latencies.push_back(cycle - merge_accept_cycle[0]);
          merge_out_cycle[merge_accept_index[0]] = cycle;
          void'(merge_accept_cycle.pop_front());
          void'(merge_accept_mark.pop_front());
          void'(merge_accept_index.pop_front());
        end
      end
    end
    if (any_slot) begin
      hyp_sections++;
      if (model.expected_hypothesis.size() == 0)
        fail($sformatf("unexpected hypothesis section %h", record[127:0]));
      else begin
        bit slot_error;
        expected = model.expected_hypothesis.pop_front();
        slot_error = 0;
        for (int n = 0; n < 4; n++) begin
          if (expected[32 * n + 31] && record[32 * n +: 32] !== expected[32 * n +: 32])
          begin
            fail($sformatf("hypothesis slot %0d result %h, expected %h (rate %0d/%0d mvp %0d/%0d precision %0d/%0d)", n,
                           record[32 * n +: 32], expected[32 * n +: 32], record[32 * n +: 16], expected[32 * n +: 16],
                           record[32 * n + 16], expected[32 * n + 16], record[32 * n + 17 +: 2], expected[32 * n + 17 +: 2]));
            slot_error = 1;
          end
          if (!expected[32 * n + 31] && record[32 * n + 31] !== 1'b0)
            fail($sformatf("hypothesis slot %0d valid without a hypothesis", n));
        end
        if (slot_error && errors <= report_limit)
          $display("  model:%s", model.hypothesis_note[0]);
        void'(model.hypothesis_note.pop_front());
      end
    end
  endfunction

  function automatic void check_candidate(logic [127:0] beat);
    logic [127:0] expected;
    cand_beats++;
    if (model.expected_candidate.size() == 0) begin
      fail($sformatf("unexpected candidate %h", beat));
      return;
    end
    expected = model.expected_candidate.pop_front();
    if (beat !== expected) begin
      fail($sformatf("candidate %h index %0d slot %0d: %s expected %s", beat, beat[98:96], beat[103:99],
                     model.describe(beat[95:0], int'(beat[106:104])), model.describe(expected[95:0], int'(expected[106:104]))));
      if (errors <= report_limit)
        $display("  model: %s", model.slot_note[beat[103:99]]);
    end
  endfunction

  // Bench state dropped when the core reset takes effect
  function automatic void clear_core_side();
    model.reset();
    traffic.restart();
    cu_accepted = 0;
    hyp_accepted = 0;
    wb_accepted = 0;
    col_accepted = 0;
    hyp_since = -1;
    cu_since = -1;
    wb_since = -1;
    col_since = -1;
    merge_accept_cycle.delete();
    merge_accept_mark.delete();
    merge_accept_index.delete();
    merge_out_cycle.delete();
    cu_fire_cycle.delete();
    wb_fire_cycle.delete();
    rate_waiting = 0;
    cand_waiting = 0;
    first_accept.delete();

    drop_ring_queue();
  endfunction

  // Drop queued ring packets, counting the answers that will not come
  function automatic void drop_ring_queue();
    foreach (traffic.ring_queue[i])
      if (traffic.ring_queue[i].flits[0][12:8] == 5'd0 && traffic.ring_queue[i].flits[0][15:14] < 2)
        ring_responses++;
    traffic.ring_queue.delete();
  endfunction

  function automatic void note_first(string port);
    if (record_first_accept && !first_accept.exists(port))
      first_accept[port] = core_high_edges;
  endfunction

  // Core clock: handshakes, model, checks and drivers
  always @(posedge core_clk) begin
    bit hyp_fire = 0;
    bit cu_fire = 0;
    bit wb_fire = 0;
    bit col_fire = 0;
    bit rate_fire = 0;
    bit cand_fire = 0;
    bit quiet = 0;
    cycle++;

    // Reset window
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_high_edges = 0;
      core_low_edges = 0;
      if (core_high_edges < 99)
        core_high_edges++;
    end
    quiet = (!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_cleared && core_high_edges <= 3);
    if (core_rst_n && core_high_edges > 3)
      core_cleared = 0;

    // Check the ports from the second edge after the fall of the reset pin
    // The port mask is registered at the first edge after the fall, so a beat can still move at that edge and is then
    // lost in the reset. From the second edge on the ports are low, before the domain's reset has reached any unit.
    if (!core_rst_n && core_pin_fell && core_low_edges >= 2 && core_low_edges <= 4 &&
        (hyp_ready !== 1'b0 || cu_ready !== 1'b0 || wb_ready !== 1'b0 || col_ready !== 1'b0 ||
         rate_valid !== 1'b0 || cand_valid !== 1'b0))
      fail($sformatf("core port active at edge %0d after the reset pin fell: ready hyp %b cu %b wb %b col %b, valid rate %b cand %b",
                     core_low_edges, hyp_ready, cu_ready, wb_ready, col_ready, rate_valid, cand_valid));

    hyp_fire = hyp_valid && hyp_ready === 1'b1;
    cu_fire = cu_valid && cu_ready === 1'b1;
    wb_fire = wb_valid && wb_ready === 1'b1;
    col_fire = col_valid && col_ready === 1'b1;
    rate_fire = rate_valid === 1'b1 && rate_ready;
    cand_fire = cand_valid === 1'b1 && cand_ready;

    if (quiet && core_cleared) begin
      if (hyp_ready !== 1'b0 || cu_ready !== 1'b0 || wb_ready !== 1'b0 || col_ready !== 1'b0 ||
          rate_valid !== 1'b0 || cand_valid !== 1'b0)
        fail($sformatf("core port active in reset (low edges %0d, high edges %0d): ready hyp %b cu %b wb %b col %b, valid rate %b cand %b",
                       core_low_edges, core_high_edges, hyp_ready, cu_ready, wb_ready, col_ready, rate_valid, cand_valid));
      hyp_fire = 0;
      cu_fire = 0;
      wb_fire = 0;
      col_fire = 0;
      rate_fire = 0;
      cand_fire = 0;
    end

    // Output hold rule
    if (core_rst_n && !quiet) begin
      if (rate_waiting && (rate_valid !== 1'b1 || rate_data !== rate_held))
        fail("rate record changed or withdrawn before it moved");
      if (cand_waiting && (cand_valid !== 1'b1 || cand_data !== cand_held))
        fail("candidate changed or withdrawn before it moved");
    end
    rate_waiting = rate_valid === 1'b1 && !rate_ready && core_rst_n;
    rate_held = rate_data;
    cand_waiting = cand_valid === 1'b1 && !cand_ready && core_rst_n;
    cand_held = cand_data;

    // Optional handshake trace for diagnosis
    if (cycle >= trace_from && cycle < trace_to)
      $display("TRACE %0d hyp %b%b cu %b%b k%0d t%0d wb %b%b k%0d col %b%b i%0d %s rate %b%b m%b h%b cand %b%b", cycle,
               hyp_valid, hyp_ready, cu_valid, cu_ready, cu_data[63:60], cu_data[4:0], wb_valid, wb_ready, wb_data[95:92],
               col_valid, col_ready, col_data[103:96], model.describe(col_data[95:0], 0), rate_valid, rate_ready,
               rate_data[255], rate_data[31], cand_valid, cand_ready);

    // Inputs in the order of the ordering rule
    if (wb_fire) begin
      note_first("wb");
      wb_fire_cycle[wb_accepted] = cycle;
      if (traffic.ctu_start_cols.exists(wb_accepted) && col_accepted < traffic.ctu_start_cols[wb_accepted])
        early_starts++;
      model.wb_beat(wb_data);
      if (model.unplanned_starts > 0 && !unplanned_reported) begin
        fail("CTU start with no complete collocated buffer queued behind it");
        unplanned_reported = 1;
      end
      wb_accepted++;
      void'(traffic.wb_queue.pop_front());
      wb_since = -1;
    end
    if (col_fire) begin
      note_first("col");
      col_accepted++;
      void'(traffic.col_queue.pop_front());
      col_since = -1;
    end
    if (cu_fire) begin
      note_first("cu");
      cu_fire_cycle[cu_accepted] = cycle;
      if (cu_data[63:60] == 4'd2) begin
        merge_accept_cycle.push_back(cycle);
        merge_accept_mark.push_back(traffic.cu_queue.size() > 0 ? traffic.cu_queue[0].mark : 0);
        merge_accept_index.push_back(cu_accepted);
      end
      model.cu_beat(cu_data);
      cu_accepted++;
      void'(traffic.cu_queue.pop_front());
      cu_since = -1;
    end
    if (hyp_fire) begin
      int slots = 0;
      note_first("hyp");
      slots = 0;
      for (int n = 0; n < 4; n++)
        slots += hyp_data[48 * n + 47];
      hyp_cycles.push_back(cycle);
      hyp_slots.push_back(slots);
      model.hyp_beat(hyp_data);
      hyp_accepted++;
      void'(traffic.hyp_queue.pop_front());
      hyp_since = -1;
    end

    // Outputs against the model
    if (rate_fire)
      check_rate(rate_data);
    if (cand_fire) begin
      check_candidate(cand_data);
      if (cand_stall_after >= 0) begin
        cand_stall_count++;
        if (cand_stall_count == cand_stall_after)
          cand_stall_left = cand_stall_cycles;
      end
    end
    if (hyp_fire || cu_fire || wb_fire || col_fire || rate_fire || cand_fire)
      last_progress = cycle;

    // Logic cleared by the core reset
    if (!core_rst_n && core_low_edges == 4) begin
      core_cleared = 1;
      core_resets++;
      clear_core_side();
    end

    // Input drivers
    if (!hyp_valid || hyp_fire || (!core_rst_n && core_low_edges == 4)) begin
      hyp_valid <= 0;
      hyp_data <= idle_data();
      if (traffic.hyp_queue.size() > 0 && may_present(traffic.hyp_queue[0], hyp_since, hyp_gap_pct)) begin
        hyp_valid <= 1;
        hyp_data <= traffic.hyp_queue[0].data;
      end
    end
    if (!cu_valid || cu_fire || (!core_rst_n && core_low_edges == 4)) begin
      cu_valid <= 0;
      cu_data <= idle_data();
      if (traffic.cu_queue.size() > 0 && may_present(traffic.cu_queue[0], cu_since, cu_gap_pct)) begin
        cu_valid <= 1;
        cu_data <= traffic.cu_queue[0].data[63:0];
      end
    end
    if (!wb_valid || wb_fire || (!core_rst_n && core_low_edges == 4)) begin
      wb_valid <= 0;
      wb_data <= idle_data();
      if (traffic.wb_queue.size() > 0 && may_present(traffic.wb_queue[0], wb_since, wb_gap_pct)) begin
        wb_valid <= 1;
        wb_data <= traffic.wb_queue[0].data[95:0];
      end
    end
    if (!col_valid || col_fire || (!core_rst_n && core_low_edges == 4)) begin
      col_valid <= 0;
      col_data <= idle_data();
      if (traffic.col_queue.size() > 0 && may_present(traffic.col_queue[0], col_since, col_gap_pct)) begin
        col_valid <= 1;
        col_data <= traffic.col_queue[0].data[127:0];
      end
    end

    // Output readies
    if (cand_stall_left > 0) begin
      cand_stall_left--;
      cand_ready <= 0;
    end else
      cand_ready <= $urandom_range(0, 99) < cand_ready_pct;
    if (rate_stall_left == 0 && $urandom_range(0, 99) < rate_stall_pct)
      rate_stall_left = $urandom_range(2, 16);
    if (rate_hold)
      rate_ready <= 0;
    else if (rate_stall_left > 0) begin
      rate_stall_left--;
      rate_ready <= 0;
    end else
      rate_ready <= $urandom_range(0, 99) < rate_ready_pct;
  end

  // Present another beat kind for a moment between edges: wb_ready must not follow the beat presented
  always @(negedge core_clk) begin
    logic [95:0] presented;
    logic ready_before;
    if (core_rst_n && wb_valid) begin
      presented = wb_data;
      ready_before = wb_ready;
      wb_data[95:92] = presented[95:92] == 4'd1 ? 4'd2 : 4'd1;
      #(0.001);
      if (wb_ready !== ready_before)
        fail($sformatf("wb_ready went from %b to %b when the beat kind changed", ready_before, wb_ready));
      wb_data = presented;
    end
  end

  function automatic logic [31:0] reset_value(int address);
    if (address == 8'h00)
      return 32'h4A4D_5652;
    if (address == 8'h01 || address == 8'h41)
      return 32'h05A;
    if (address == 8'h02 || address == 8'h42)
      return 32'h0870_0F00;
    return 32'h0;
  endfunction

  // Expected answer of a ring request to this node
  function automatic void ring_request(packet_t packet);
    logic [15:0] header;
    int kind;
    int address;
    ring_expect_t expectation;
    logic [31:0] value;
    bit error;
    header = packet.flits[0];
    kind = int'(header[15:14]);
    address = int'(header[7:0]);
    if (header[12:8] != 5'd0 || kind >= 2) begin
      ring_pass.push_back(packet);
      return;
    end
    expectation.header = {kind == 0 ? 2'd2 : 2'd3, 1'b0, 5'd0, header[7:0]};
    expectation.data = '0;
    expectation.flexible = 0;
    expectation.start = ring_packet_start;
    expectation.written = {packet.flits[2], packet.flits[1]};
    expectation.probe = ring_probe && kind == 0;
    error = 0;
    if (kind == 1)
      ring_writes_sent++;
    if (kind == 0)
      error = model.register_read(address, value);
    else begin
      error = address < 8'h01 || address > 8'h14;
      value = '0;
    end
    if (error) begin
      expectation.header[13] = 1;
      ring_expect.push_back(expectation);
      return;
    end
    if (!core_rst_n && ring_packet_start > core_fall_time + 100.0) begin
      expectation.header[13] = 1;
    end else if (core_rst_n && ring_packet_start > core_rise_time + 150.0 && core_rise_time >= core_fall_time) begin
      if (kind == 1)
        void'(model.register_write(address, {packet.flits[2], packet.flits[1]}));
      else begin
        expectation.data = value;

        // Allow what a core reset before the response may leave: the value read, or the reset value if served after it
        expectation.allowed.push_back(value);
        expectation.allowed.push_back(reset_value(address));
      end
    end else begin
      expectation.flexible = 1;
      if (kind == 0) begin
        expectation.allowed.push_back(value);
        expectation.allowed.push_back(reset_value(address));
        if (flexible_writes.exists(address)) begin
          logic [31:0] written [$];
          written = flexible_writes[address];
          foreach (written[i])
            expectation.allowed.push_back(written[i]);
        end
      end else begin
        expectation.allowed.push_back(32'h0);
        flexible_writes[address].push_back({packet.flits[2], packet.flits[1]});
      end
    end
    ring_expect.push_back(expectation);
  endfunction

  function automatic void check_ring_packet(logic [15:0] flits [3]);
    ring_expect_t expectation;
    bit flexible;
    logic [31:0] data;
    data = {flits[2], flits[1]};
    if (ring_pass.size() > 0 && ring_pass[0].flits[0] == flits[0] && ring_pass[0].flits[1] == flits[1] &&
        ring_pass[0].flits[2] == flits[2]) begin
      void'(ring_pass.pop_front());
      return;
    end
    if (ring_expect.size() == 0) begin
      fail($sformatf("unexpected ring packet %h %h %h", flits[0], flits[1], flits[2]));
      return;
    end
    expectation = ring_expect.pop_front();
    ring_responses++;
    if (flits[0][13])
      ring_errors_seen++;

    // Leave a probe read's value to the case that sent it
    if (expectation.probe) begin
      if (flits[0] !== expectation.header)
        fail($sformatf("ring response %h %h, expected header %h", flits[0], data, expectation.header));
      probe_values.push_back(data);
      return;
    end
    flexible = expectation.flexible || (core_fall_time > expectation.start);
    if (!flexible) begin
      if (flits[0] !== expectation.header || data !== expectation.data)
        fail($sformatf("ring response %h %h, expected %h %h", flits[0], data, expectation.header, expectation.data));
      return;
    end
    if (flits[0][15:14] !== expectation.header[15:14] || flits[0][12:0] !== expectation.header[12:0]) begin
      fail($sformatf("ring response %h %h, expected header %h", flits[0], data, expectation.header));
      return;
    end
    if (flits[0][13]) begin
      if (data !== 32'h0)
        fail($sformatf("ring error response with data %h", data));
      return;
    end
    if (expectation.header[13])
      return;

    // A write answered without error while the core stayed up took effect after the reset
    if (expectation.header[15:14] == 2'd3 && core_rst_n && core_fall_time <= expectation.start)
      void'(model.register_write(int'(expectation.header[7:0]), expectation.written));
    if (expectation.header[15:14] == 2'd2) begin
      bit found;
      found = 0;
      foreach (expectation.allowed[i])
        if (data === expectation.allowed[i])
          found = 1;
      if (!found)
        fail($sformatf("ring read %h returned %h around a reset, expected one of %p", expectation.header, data, expectation.allowed));
    end
    if (expectation.header[15:14] == 2'd3 && data !== 32'h0)
      fail($sformatf("write response with data %h", data));
  endfunction

  // Ring clock: ring_in driver, ring_out monitor
  always @(posedge ring_clk) begin
    bit in_fire = 0;
    bit out_fire = 0;
    bit quiet = 0;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0)
        ring_high_edges = 0;
      ring_low_edges = 0;
      if (ring_high_edges < 99)
        ring_high_edges++;
    end
    quiet = (!ring_rst_n && ring_low_edges >= 4) || (ring_rst_n && ring_cleared && ring_high_edges <= 3);
    if (ring_rst_n && ring_high_edges > 3)
      ring_cleared = 0;
    // Check the ring ports from the second edge after the fall of the reset pin
    if (!ring_rst_n && ring_pin_fell && ring_low_edges >= 2 && ring_low_edges <= 4 &&
        (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
      fail($sformatf("ring port active at edge %0d after the reset pin fell: ring_in_ready %b ring_out_valid %b",
                     ring_low_edges, ring_in_ready, ring_out_valid));
    in_fire = ring_in_valid && ring_in_ready === 1'b1;
    out_fire = ring_out_valid === 1'b1 && ring_out_ready;
    if (quiet && ring_cleared) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        fail($sformatf("ring port active in ring reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      in_fire = 0;
      out_fire = 0;
    end
    if (ring_rst_n && !quiet && ring_out_waiting && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_held))
      fail("ring_out flit changed or withdrawn before it moved");
    ring_out_waiting = ring_out_valid === 1'b1 && !ring_out_ready && ring_rst_n;
    ring_out_held = ring_out_data;

    if (in_fire || out_fire)
      last_progress = cycle;
    if (in_fire && record_first_ring && ring_first_edge < 0)
      ring_first_edge = ring_high_edges;
    if (in_fire) begin
      if (ring_flit == 0)
        ring_packet_start = $realtime;
      ring_flit++;
      if (ring_flit == 3) begin
        ring_request(ring_packet);
        ring_sending = 0;
        ring_flit = 0;
        ring_since = -1;
      end
    end
    if (out_fire) begin
      ring_out_flits.push_back(ring_out_data);
      if (ring_out_flits.size() == 3) begin
        logic [15:0] flits [3];
        flits[0] = ring_out_flits[0];
        flits[1] = ring_out_flits[1];
        flits[2] = ring_out_flits[2];
        ring_out_flits.delete();
        check_ring_packet(flits);
      end
    end

    // Ring logic cleared by the ring reset: packets in flight are lost
    if (!ring_rst_n && ring_low_edges == 4) begin
      ring_cleared = 1;
      ring_resets++;
      ring_responses += ring_expect.size();
      if (ring_sending && ring_packet.flits[0][12:8] == 5'd0 && ring_packet.flits[0][15:14] < 2)
        ring_responses++;
      ring_expect.delete();
      ring_pass.delete();
      ring_out_flits.delete();
      ring_sending = 0;
      ring_flit = 0;
      ring_out_waiting = 0;
    end

    // Next flit
    if (!ring_in_valid || in_fire || (!ring_rst_n && ring_low_edges == 4)) begin
      ring_in_valid <= 0;
      ring_in_data <= junk ? 16'($urandom) : 16'h0;
      if (!ring_sending && traffic.ring_queue.size() > 0) begin
        packet_t next;
        next = traffic.ring_queue[0];
        if (wb_accepted >= next.need_wb && col_accepted >= next.need_col && trigger >= next.need_trigger) begin
          if (ring_since < 0)
            ring_since = ring_cycle;
          if (ring_cycle - ring_since >= next.delay) begin
            ring_packet = traffic.ring_queue.pop_front();
            ring_sending = 1;
            ring_flit = 0;
          end
        end
      end
      if (ring_sending && !(ring_gap_pct > 0 && $urandom_range(0, 99) < ring_gap_pct)) begin
        ring_in_valid <= 1;
        ring_in_data <= ring_packet.flits[ring_flit];
      end
    end
    ring_out_ready <= $urandom_range(0, 99) < ring_out_ready_pct;
  end

  // Sequencing helpers
  function automatic bit idle();
    return traffic.cu_queue.size() == 0 && traffic.hyp_queue.size() == 0 && traffic.wb_queue.size() == 0 &&
           traffic.col_queue.size() == 0 && traffic.ring_queue.size() == 0 && !ring_sending &&
           !hyp_valid && !cu_valid && !wb_valid && !col_valid && !ring_in_valid &&
           model.expected_merge.size() == 0 && model.expected_hypothesis.size() == 0 &&
           model.expected_candidate.size() == 0 && ring_expect.size() == 0 && ring_pass.size() == 0;
  endfunction

  task automatic wait_idle(string what);
    int quiet_cycles;
    last_progress = cycle;
    quiet_cycles = 0;
    while (quiet_cycles < 20) begin
      @(posedge core_clk);
      quiet_cycles = idle() ? quiet_cycles + 1 : 0;
      if (cycle % 2000 == 0)
        report_progress(what);
      if (cycle - last_progress > 4000) begin
        fail($sformatf("watchdog: %s stalled (queues cu %0d hyp %0d wb %0d col %0d ring %0d, expected merge %0d hyp %0d cand %0d ring %0d)",
                       what, traffic.cu_queue.size(), traffic.hyp_queue.size(), traffic.wb_queue.size(),
                       traffic.col_queue.size(), traffic.ring_queue.size(), model.expected_merge.size(),
                       model.expected_hypothesis.size(), model.expected_candidate.size(), ring_expect.size()));
        verdict();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_resets();
    core_rst_n = 0;
    ring_rst_n = 0;
    #(60.0);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    #(200.0);
  endtask

  task automatic report_progress(string what);
    $display("[%0d] %s: %0d records, %0d merge sections, %0d hypothesis sections, %0d candidates, %0d mismatches",
             cycle, what, rate_records, merge_sections, hyp_sections, cand_beats, errors);
  endtask

  // Final status read and verdict
  task automatic finish_run();
    if (errors == 0) begin
      traffic.ring_read(0, 8'h20, 0);
      wait_idle("status read");
    end
    verdict();
  endtask

  function automatic void verdict();
    $display("RUN %s: %0d cycles, %0d records, %0d candidates, %0d core resets, %0d ring resets, %0d CTU starts before a full collocated buffer",
             test_name, cycle, rate_records, cand_beats, core_resets, ring_resets, early_starts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches, first: %s", errors, first_error);
    $finish;
  endfunction

  function automatic int window_figures(int first_hyp, int last_hyp, output real hyp_pct, output real merge_interval);
    int slots;
    int first_cycle;
    int last_cycle;
    int merges [$];
    slots = 0;
    first_cycle = hyp_cycles[first_hyp];
    last_cycle = hyp_cycles[last_hyp];
    for (int i = first_hyp; i <= last_hyp; i++)
      slots += hyp_slots[i];
    hyp_pct = 100.0 * slots / (lanes * (last_cycle - first_cycle + 1));
    foreach (merge_out_cycles[i])
      if (merge_out_cycles[i] >= first_cycle && merge_out_cycles[i] <= last_cycle)
        merges.push_back(merge_out_cycles[i]);
    merge_interval = merges.size() > 1 ? real'(merges[merges.size() - 1] - merges[0]) / (merges.size() - 1) : 0.0;
    return last_cycle - first_cycle + 1;
  endfunction

  // Sustained workload and the short-CU rate
  task automatic run_workload(bit short_cus);
    picture_t p;
    picture_t pictures [$];
    real hyp_pct;
    real merge_interval;
    int window;
    int latency;
    int beats;
    traffic.amvp_ahead = 1;
    traffic.merge_per_three_beats = !short_cus;
    traffic.merge_lanes = lanes;
    traffic.hyp_min = 8;
    traffic.hyp_max = 8;
    if (!short_cus)
      traffic.hyp_choices = '{48, 60};
    traffic.early_header = 1;
    traffic.early_snapshot = 1;
    traffic.intra_pct = 0;
    traffic.split_pct = '{100, 85, 60, 40, 0, 0};
    traffic.merges_min = 1;
    traffic.merges_max = 1;
    p = traffic.random_picture(1, short_cus ? 256 : 384, 256, 1);
    p.amvr = 1;
    p.max_merge = 6;
    p.temporal = 1;
    p.refs[0] = 2;
    p.refs[1] = 2;
    pictures.push_back(p);
    traffic.push_pictures(pictures);
    beats = traffic.hyp_count;
    while (traffic.hyp_queue.size() > 0) begin
      wait_cycles(1000);
      report_progress("workload");
    end
    wait_idle("workload");
    window = window_figures(beats / 5, beats * 9 / 10, hyp_pct, merge_interval);
    $display("workload window: %0d cycles, hypothesis beats %0d to %0d", window, beats / 5, beats * 9 / 10);
    if (short_cus) begin
      $display("FIGURE short_cu_hypothesis_rate_pct %0.1f", hyp_pct);
      return;
    end
    $display("FIGURE hypothesis_rate_pct %0.1f", hyp_pct);
    $display("FIGURE merge_interval_cycles %0.2f", merge_interval);

    // Isolated merge requests for the latency
    pictures.delete();
    p = traffic.random_picture(2, 128, 128, 1);
    p.max_merge = 6;
    p.temporal = 1;
    pictures.push_back(p);
    traffic.custom[0] = {};
    for (int k = 0; k < 4; k++) begin
      cu_t cu;
      cu = traffic.plain_cu((k % 2) * 16, (k / 2) * 16, 16, 16);
      cu.hypotheses = 0;
      cu.merges = 1;
      cu.delay = 60;
      cu.mark = 1;
      traffic.custom[0].push_back(cu);
    end
    traffic.hyp_choices.delete();
    traffic.push_pictures(pictures);
    traffic.custom.delete();
    wait_idle("latency");
    latency = 0;
    foreach (merge_latencies[i])
      if (merge_latencies[i] > latency)
        latency = merge_latencies[i];
    $display("merge latencies %p", merge_latencies);
    if (merge_latencies.size() == 0)
      fail("no isolated merge request measured");
    $display("FIGURE merge_latency_cycles %0d", latency);
  endtask

  // Shape traffic of mode decision, without and with a repeated merge request behind each AMVP request
  task automatic run_shapes();
    int columns;
    columns = 6;
    void'($value$plusargs("shape_ctus=%d", columns));
    traffic.early_header = 1;
    traffic.early_snapshot = 1;
    traffic.intra_pct = 0;
    for (int order = 0; order < 2; order++) begin
      picture_t p;
      real hyp_pct;
      real merge_interval;
      int window;
      int first;
      int last;
      string label;
      string behind;
      label = order == 0 ? "shapes" : "shapes_repeat";
      behind = order == 0 ? "another shape" : "its own shape";
      p = traffic.random_picture(order + 1, 128 * columns, 128, 1);
      p.amvr = 1;
      p.max_merge = 6;
      p.temporal = 1;
      p.refs[0] = 2;
      p.refs[1] = 2;
      $display("[%0d] %s: %0d CTUs, merge request of %s behind each AMVP request, %0d hypotheses a request", cycle, label,
               columns, behind, 12 * lanes);
      traffic.push_shape_row(p, 12 * lanes, order == 1);
      wait_idle(label);
      report_progress(label);

      // Measure over the CTUs between the first and the last
      if (columns < 3) begin
        fail($sformatf("%s: %0d CTUs leave none between the first and the last", label, columns));
        continue;
      end
      first = traffic.shape_ctu_beats[1];
      last = traffic.shape_ctu_beats[columns - 1] - 1;
      window = window_figures(first, last, hyp_pct, merge_interval);
      $display("%s window: %0d cycles, hypothesis beats %0d to %0d", label, window, first, last);
      $display("FIGURE %s_hypothesis_rate_pct %0.1f", label, hyp_pct);
      $display("FIGURE %s_merge_interval_cycles %0.2f", label, merge_interval);
    end
  endtask

  // Cases run one after another; each must leave the model and the design in step
  task automatic begin_case(string name, output int errors_at_start);
    errors_at_start = errors;
    $display("[%0d] CASE %s", cycle, name);
  endtask

  task automatic end_case(string name, int errors_at_start);
    $display("[%0d] CASE %s %s (%0d mismatches, %0d unknown tags, %0d illegal beats, %0d early CTU starts so far)", cycle, name,
             errors == errors_at_start ? "pass" : "FAIL", errors - errors_at_start, model.unknown_tags, model.illegal_beats, early_starts);
  endtask

  function automatic motion_t uni(longint x, longint y, int index);
    return make_motion(1, 0, index, 0, x, y, 0, 0);
  endfunction

  // Fill a rectangle with intra CUs of power-of-two sides, row by row
  function automatic void add_intra(ref cu_t cus [$], input int x, int y, int w, int h);
    int row;
    int column;
    int height;
    int width;
    row = y;
    while (row < y + h) begin
      height = 1;
      while (2 * height <= y + h - row)
        height *= 2;
      column = x;
      while (column < x + w) begin
        cu_t cu;
        width = 1;
        while (2 * width <= x + w - column)
          width *= 2;
        cu = traffic.fixed_cu(column, row, width, height, '0);
        cu.merges = 0;
        cu.hypotheses = 0;
        cus.push_back(cu);
        column += width;
      end
      row += height;
    end
  endfunction

  function automatic cu_t inter_cu(int x, int y, int w, int h, int serial);
    cu_t cu;
    cu = traffic.fixed_cu(x, y, w, h, uni(24 * serial + 4, -16 * serial - 12, serial % 2));
    cu.merges = 1;
    cu.hypotheses = 4;
    return cu;
  endfunction

  // Ten B2 reads in one CTU, each on its own diagonal
  // Row top holds an inter CU W over columns c and c+1 and an intra CU over c+2. The row below holds an intra CU over c
  // and an inter CU R over c+1 and c+2. B2 of R is then on the bottom row of W but not its corner, and R's A1 and B1 are
  // intra, so B2 enters R's merge list. With c = offset + 3j the reads fall on diagonals c - top. A transposed layout puts
  // B2 on the right column of W instead. Targets are the positions of the R CUs in the list.
  function automatic void diagonal_layout(int offset, int top, bit transpose, ref int serial, ref cu_t cus [$],
                                          ref int targets [$]);
    add_intra(cus, 0, 0, 32, top);
    add_intra(cus, 0, top, offset, 1);
    for (int j = 0; j < 10; j++) begin
      cus.push_back(inter_cu(offset + 3 * j, top, 2, 1, serial++));
      add_intra(cus, offset + 3 * j + 2, top, 1, 1);
    end
    add_intra(cus, offset + 30, top, 2 - offset, 1);
    for (int j = 0; j < 10; j++) begin
      add_intra(cus, j == 0 ? 0 : offset + 3 * j, top + 1, j == 0 ? offset + 1 : 1, 1);
      targets.push_back(cus.size());
      cus.push_back(inter_cu(offset + 3 * j + 1, top + 1, 2, 1, serial++));
    end
    add_intra(cus, offset + 30, top + 1, 2 - offset, 1);
    add_intra(cus, 0, top + 2, 32, 30 - top);
    if (transpose)
      foreach (cus[k]) begin
        int swap;
        swap = cus[k].x;
        cus[k].x = cus[k].y;
        cus[k].y = swap;
        swap = cus[k].w;
        cus[k].w = cus[k].h;
        cus[k].h = swap;
      end
  endfunction

  task automatic run_queue(picture_t p);
    picture_t pictures [$];
    pictures.push_back(p);
    traffic.push_pictures(pictures);
  endtask

  task automatic run_one(picture_t p, string what);
    picture_t pictures [$];
    pictures.push_back(p);
    traffic.push_pictures(pictures);
    wait_idle(what);
  endtask

  task automatic directed_cases();
    picture_t p;
    int baseline;
    cu_t cu;
    int base_cu;
    int base_wb;
    int mark;

    traffic.hyp_min = 4;
    traffic.hyp_max = 12;
    traffic.intra_pct = 0;

    // R1: distinct A1 and B1
    begin_case("R1 distinct A1 and B1, index 0 must be B1", baseline);
    p = traffic.random_picture(1, 128, 128, 0);
    p.max_merge = 6;
    traffic.custom[0] = {traffic.fixed_cu(0, 0, 32, 4, uni(40, -8, 0)), traffic.fixed_cu(0, 4, 4, 4, uni(-12, 20, 0)),
                         traffic.plain_cu(4, 4, 4, 4)};
    run_one(p, "R1");
    traffic.custom.delete();
    end_case("R1", baseline);

    // R2: only B2 available
    begin_case("R2 quad and multi-type-tree splits with only B2 available", baseline);
    p = traffic.random_picture(2, 256, 128, 1);
    p.max_merge = 5;
    traffic.custom[0] = {traffic.fixed_cu(0, 0, 16, 16, uni(100, 36, 0)), traffic.fixed_cu(16, 0, 16, 16, '0),
                         traffic.fixed_cu(0, 16, 16, 16, '0), traffic.plain_cu(16, 16, 16, 16)};
    traffic.custom[1] = {traffic.fixed_cu(0, 0, 16, 16, uni(-52, 12, 0)), traffic.fixed_cu(0, 16, 16, 16, '0),
                         traffic.fixed_cu(16, 0, 16, 8, '0), traffic.plain_cu(16, 8, 16, 16),
                         traffic.fixed_cu(16, 24, 16, 8, '0)};
    run_one(p, "R2");
    p = traffic.random_picture(3, 256, 256, 1);
    traffic.custom[0] = {traffic.fixed_cu(0, 0, 16, 16, '0), traffic.fixed_cu(16, 0, 16, 16, '0),
                         traffic.fixed_cu(0, 16, 16, 16, '0), traffic.fixed_cu(16, 16, 16, 16, uni(300, -76, 0))};
    traffic.custom[1] = {traffic.fixed_cu(0, 0, 16, 16, '0), traffic.fixed_cu(16, 0, 16, 16, '0),
                         traffic.fixed_cu(0, 16, 16, 16, '0), traffic.fixed_cu(16, 16, 16, 16, '0)};
    traffic.custom[2] = traffic.custom[1];
    traffic.custom[3] = {traffic.plain_cu(0, 0, 16, 16), traffic.fixed_cu(16, 0, 16, 16, '0),
                         traffic.fixed_cu(0, 16, 16, 16, '0), traffic.fixed_cu(16, 16, 16, 16, '0)};
    run_one(p, "R2 corner");
    traffic.custom.delete();
    end_case("R2", baseline);

    // R3 and the waiting hypothesis: C0 in the next CTU with a slow collocated stream
    begin_case("R3 128x64 CU at the CTU top, C0 waits for its entry; hypotheses wait behind it", baseline);
    p = traffic.random_picture(4, 256, 128, 1);
    p.temporal = 1;
    p.max_merge = 6;
    traffic.collocated_intra_pct = 0;
    traffic.collocated_delay = 6;
    cu = traffic.plain_cu(0, 0, 32, 16);
    cu.merge_first = 1;
    cu.merges = 2;
    cu.hypotheses = 16;
    traffic.custom[0] = {cu, traffic.plain_cu(0, 16, 32, 16)};
    run_one(p, "R3");
    traffic.custom.delete();

    // Same CU at the top of a CTU that is not the first of its picture
    p = traffic.random_picture(4, 384, 128, 1);
    p.temporal = 1;
    traffic.custom[1] = {cu, traffic.plain_cu(0, 16, 32, 16)};
    run_one(p, "R3 second CTU");
    traffic.custom.delete();
    traffic.collocated_delay = 0;
    traffic.collocated_intra_pct = 20;
    end_case("R3", baseline);

    // R4: A and B equal after rounding at each precision
    begin_case("R4 spatial A and B merging at each AMVR precision", baseline);
    p = traffic.random_picture(5, 256, 128, 0);
    p.amvr = 1;
    p.refs[0] = 1;
    for (int c = 0; c < 2; c++) begin
      traffic.custom[c] = {};
      for (int q = 0; q < 4; q++) begin
        int qx;
        int qy;
        int shift;
        longint half;
        longint ax;
        longint bx;
        longint ay;
        qx = (q % 2) * 16;
        qy = (q / 2) * 16;
        shift = q == 0 ? 2 : q == 1 ? 3 : q == 2 ? 4 : 6;
        half = longint'(1) << (shift - 1);
        ax = (2 * half) * ($urandom_range(0, 20) - 10) + half + $urandom_range(0, 2) - 1;
        bx = ax + $urandom_range(0, 2) - 1 + (c == 1 ? 1 : 0);
        ay = (c == 1 ? -half : half) + $urandom_range(0, 1);
        traffic.custom[c].push_back(traffic.fixed_cu(qx, qy, 8, 8, '0));
        traffic.custom[c].push_back(traffic.fixed_cu(qx + 8, qy, 8, 8, uni(bx, ay, 0)));
        traffic.custom[c].push_back(traffic.fixed_cu(qx, qy + 8, 8, 8, uni(ax, ay, 0)));
        cu = traffic.fixed_cu(qx + 8, qy + 8, 8, 8, uni(ax, ay, 0));
        cu.hypotheses = 24;
        traffic.custom[c].push_back(cu);
      end
    end
    traffic.edge_pct = 60;
    run_one(p, "R4");
    traffic.edge_pct = 10;
    traffic.custom.delete();
    end_case("R4", baseline);

    // R5: two-candidate reads at the merge rate
    begin_case("R5 two-candidate reads behind every merge request, back to back", baseline);
    p = traffic.random_picture(6, 128, 128, 1);
    p.max_merge = 6;
    traffic.merges_min = 4;
    traffic.merges_max = 6;
    run_one(p, "R5");
    traffic.merges_min = 1;
    traffic.merges_max = 2;
    $display("CASE R5 read %0d candidates in %0d records", cand_beats, rate_records);
    end_case("R5", baseline);

    // R6: write-backs one to six cycles after a request
    begin_case("R6 CU, CTU-start and illegal write-backs 1 to 6 cycles after a request", baseline);
    for (int picture_index = 0; picture_index < 3; picture_index++) begin
      int delay;
      int first_record;
      int start;
      cu_record_t last;
      picture_t pictures [$];
      p = traffic.random_picture(7 + picture_index, 256, 128, picture_index != 1);
      p.temporal = 1;
      pictures.push_back(p);
      traffic.custom[0] = {};
      for (int band = 0; band < 4; band++)
        for (int strip = 0; strip < 8; strip++) begin
          cu = traffic.plain_cu(strip * 4, band * 8, 4, 8);
          cu.hypotheses = 4;
          cu.merges = 1;
          cu.merge_first = strip % 2;
          cu.illegal_delay = strip == 3 ? band : -1;
          if (band == 3 && strip == 7)
            cu.delay = 300;
          traffic.custom[0].push_back(cu);
        end
      first_record = traffic.records.size();
      base_cu = cu_accepted;
      base_wb = wb_accepted;
      traffic.push_pictures(pictures);
      traffic.custom.delete();

      // Move each CU's motion beat behind the next CU's first request
      delay = picture_index;
      for (int k = first_record; k < first_record + 31; k++) begin
        cu_record_t record;
        cu_record_t next;
        record = traffic.records[k];
        next = traffic.records[k + 1];
        traffic.wb_queue[record.motion - base_wb].need_cu = next.first_request + 1;
        traffic.wb_queue[record.motion - base_wb].delay = delay % 6;
        delay++;
      end

      // Put the CTU start of the second CTU two to six cycles after the last request
      begin
        last = traffic.records[first_record + 31];
        start = traffic.ctu_starts[traffic.ctu_starts.size() - 1];
        traffic.wb_queue[last.header - base_wb].need_cu = last.first_request + 1;
        traffic.wb_queue[last.motion - base_wb].need_cu = last.last_request + 1;
        traffic.wb_queue[last.motion - base_wb].delay = 0;
        traffic.wb_queue[traffic.ctu_starts[traffic.ctu_starts.size() - 1] - base_wb].need_cu = last.last_request + 1;
        traffic.wb_queue[traffic.ctu_starts[traffic.ctu_starts.size() - 1] - base_wb].delay = 1 + 2 * picture_index;
      end
      wait_idle("R6");
      if (wb_fire_cycle.exists(start) && cu_fire_cycle.exists(last.last_request))
        $display("CASE R6 CTU start %0d cycles after the request", wb_fire_cycle[start] - cu_fire_cycle[last.last_request]);
      for (int k = first_record; k < first_record + 31; k++) begin
        cu_record_t record;
        cu_record_t next;
        record = traffic.records[k];
        next = traffic.records[k + 1];
        if (wb_fire_cycle.exists(record.motion) && cu_fire_cycle.exists(next.first_request) && k < first_record + 7)
          $display("CASE R6 motion beat %0d cycles after the request", wb_fire_cycle[record.motion] - cu_fire_cycle[next.first_request]);
      end
    end
    end_case("R6", baseline);

    // R7: candidate backpressure mid-read, the tag reused by the next merge request
    begin_case("R7 candidate backpressure mid-read with tag reuse", baseline);
    p = traffic.random_picture(10, 128, 128, 1);
    p.max_merge = 6;
    traffic.custom[0] = {};
    for (int k = 0; k < 4; k++) begin
      cu = traffic.plain_cu((k % 2) * 16, (k / 2) * 16, 16, 16);
      cu.tag = 5;
      cu.hypotheses = 0;
      cu.merges = 2;
      traffic.custom[0].push_back(cu);
    end
    base_cu = cu_accepted;
    run_queue(p);
    traffic.custom.delete();
    for (int i = 0; i < traffic.cu_queue.size(); i++)
      if (traffic.cu_queue[i].data[63:60] == 4'd4)
        traffic.cu_queue[i].data[12:5] = 8'h3F;
    cand_stall_after = 2;
    cand_stall_cycles = 40;
    cand_stall_count = 0;
    wait_idle("R7");
    cand_stall_after = -1;
    end_case("R7", baseline);

    // R9: next picture's settings written during the current picture
    begin_case("R9 pending set written while the current picture's requests are in flight", baseline);
    traffic.config_readback = 1;
    begin
      picture_t pictures [$];
      pictures.push_back(traffic.random_picture(11, 256, 128, 1));
      pictures.push_back(traffic.random_picture(12, 256, 128, 0));
      pictures.push_back(traffic.random_picture(13, 128, 128, 1));
      traffic.push_pictures(pictures);
      wait_idle("R9");
    end
    traffic.config_readback = 0;
    end_case("R9", baseline);

    // R10: unknown tags in mid-traffic
    begin_case("R10 hypotheses with unknown tags get error records and are counted", baseline);
    traffic.unknown_pct = 8;
    run_one(traffic.random_picture(14, 256, 128, 1), "R10");
    traffic.unknown_pct = 0;
    traffic.ring_read(0, 8'h20, 0);
    wait_idle("R10 status");
    $display("CASE R10 unknown tags counted: %0d", model.unknown_tags);
    end_case("R10", baseline);

    // POC distances beyond the clipping range, negative POCs and list settings at their limits
    begin_case("POC distances clipped to -128..127, negative POCs, one merge candidate, AMVR off", baseline);
    begin
      picture_t pictures [$];
      p = traffic.random_picture(20, 256, 128, 1);
      p.poc = -300;
      p.ref_poc[0] = '{-500, -302, -30, -900};
      p.ref_poc[1] = '{-100, -298, 200, -301};
      p.refs[0] = 4;
      p.refs[1] = 4;
      p.col_poc = -302;
      p.col_ref_poc[0] = '{-600, -304, 100, -303};
      p.col_ref_poc[1] = '{-1000, -296, 30, -301};
      p.temporal = 1;
      p.amvr = 1;
      p.max_merge = 6;
      pictures.push_back(p);
      p = traffic.random_picture(21, 256, 128, 0);
      p.max_merge = 1;
      p.amvr = 0;
      p.refs[0] = 4;
      pictures.push_back(p);
      p = traffic.random_picture(22, 128, 128, 1);
      p.max_merge = 2;
      p.refs[0] = 1;
      p.refs[1] = 4;
      pictures.push_back(p);
      traffic.push_pictures(pictures);
      wait_idle("POC limits");
    end
    end_case("POC limits", baseline);

    // Case: fewer than 256 real collocated entries
    begin_case("collocated CTUs with fewer than 256 real entries (2160-line bottom row, intra first picture)", baseline);
    begin
      picture_t pictures [$];
      p = traffic.random_picture(15, 256, 200, 0);
      p.collocated_intra = 1;
      pictures.push_back(p);
      p = traffic.random_picture(16, 256, 200, 1);
      p.temporal = 1;
      pictures.push_back(p);
      traffic.push_pictures(pictures);
      wait_idle("partial collocated");
    end
    end_case("collocated", baseline);

    // Case: C0 below a partial bottom CTU row, in the next CTU, whose entries are held back
    // CU T (64 x 8) fills the bottom-right corner of CTU (0,1) of a 256 x 200 picture, so its C0 lies below the picture
    // in CTU (1,1) and its C1 in its own CTU. A C0 outside the picture is never read, so T must not wait for that entry.
    // The entries and the CTU start of CTU (1,1) are held until T's results are out, or until the bound has passed.
    begin_case("C0 below the picture in the next CTU, whose collocated entries are held back", baseline);
    begin
      localparam int RESULT_BOUND = 100;
      int first_record;
      int starts_before;
      int next_start;
      int next_entries;
      int hyp_stop;
      int first_accept;
      bit done;
      cu_record_t target;
      base_cu = cu_accepted;
      base_wb = wb_accepted;
      first_record = traffic.records.size();
      starts_before = traffic.ctu_starts.size();
      p = traffic.random_picture(32, 256, 200, 1);
      p.temporal = 1;
      p.max_merge = 6;
      traffic.collocated_intra_pct = 0;

      // Cover CTU (0,1) in coding order, with no CU before T whose C0 lies in the next CTU
      traffic.custom[2] = {traffic.plain_cu(0, 0, 16, 16), traffic.plain_cu(16, 0, 8, 16),
                           traffic.fixed_cu(24, 0, 8, 16, '0), traffic.plain_cu(0, 16, 16, 2),
                           traffic.plain_cu(16, 16, 16, 2)};
      traffic.custom[2][2].merges = 0;
      traffic.custom[2][2].hypotheses = 0;
      traffic.custom[2][4].merges = 1;
      traffic.custom[2][4].merge_first = 1;
      traffic.custom[2][4].hypotheses = 4;
      run_queue(p);
      traffic.custom.delete();
      traffic.collocated_intra_pct = 20;

      // Find T by its merge request
      target.first_request = -1;
      for (int k = first_record; k < traffic.records.size(); k++)
        if (traffic.records[k].first_request >= 0) begin
          logic [63:0] request;
          request = traffic.cu_queue[traffic.records[k].first_request - base_cu].data[63:0];
          if (request[63:60] == 4'd2 && request[14:5] == 10'd16 && request[24:15] == 10'd48)
            target = traffic.records[k];
        end
      hyp_stop = traffic.hyp_count - traffic.hyp_queue.size();
      foreach (traffic.hyp_queue[i])
        if (traffic.hyp_queue[i].need_cu <= target.last_request + 1)
          hyp_stop = traffic.hyp_count - traffic.hyp_queue.size() + i + 1;

      // Hold the entries of CTU (1,1) behind their first one, and its CTU start
      next_start = traffic.ctu_starts[starts_before + 3];
      next_entries = traffic.ctu_start_cols[traffic.ctu_starts[starts_before + 2]];
      traffic.col_queue[next_entries - (traffic.col_count - traffic.col_queue.size())].need_trigger = trigger + 1;
      traffic.wb_queue[next_start - base_wb].need_trigger = trigger + 1;

      // Wait for T's merge request, then for its merge section, its candidates and its hypothesis results
      last_progress = cycle;
      while (target.first_request >= 0 && !cu_fire_cycle.exists(target.first_request) && cycle - last_progress <= 4000)
        @(posedge core_clk);
      if (target.first_request < 0 || !cu_fire_cycle.exists(target.first_request))
        fail("C0 below the picture: the merge request of CU T was not found or not accepted");
      else begin
        first_accept = cu_fire_cycle[target.first_request];
        done = 0;
        while (!done && cycle - first_accept < RESULT_BOUND) begin
          @(posedge core_clk);
          done = cu_accepted > target.last_request && hyp_accepted >= hyp_stop && merge_out_cycle.exists(target.first_request) &&
                 model.expected_merge.size() == 0 && model.expected_candidate.size() == 0 &&
                 model.expected_hypothesis.size() == 0;
        end
        if (col_accepted > next_entries)
          fail($sformatf("C0 below the picture: %0d entries of CTU (1,1) were taken while held", col_accepted - next_entries));
        if (done)
          $display("CASE C0 below the picture: merge section %0d cycles and last result %0d cycles after the merge request",
                   merge_out_cycle[target.first_request] - first_accept, cycle - first_accept);
        else
          fail($sformatf("C0 below the picture: CU T (16,48) 16x2 has results missing %0d cycles after its merge request",
                         RESULT_BOUND));
      end

      // Release CTU (1,1)
      trigger++;
      wait_idle("C0 below the picture");
    end
    end_case("C0 below the picture", baseline);

    // Case: merge requests around the two beats of a CU write-back
    begin_case("merge request between header and motion beat, and in the motion beat's cycle", baseline);
    p = traffic.random_picture(18, 128, 128, 1);
    p.temporal = 1;
    traffic.custom[0] = {};
    for (int k = 0; k < 8; k++) begin
      cu = traffic.plain_cu(k * 4, 0, 4, 32);
      cu.merges = 2;
      cu.merge_first = 1;
      cu.hypotheses = 4;
      traffic.custom[0].push_back(cu);
    end
    begin
      int first_record;
      int same_cycle;
      first_record = traffic.records.size();
      base_cu = cu_accepted;
      base_wb = wb_accepted;
      run_queue(p);
      traffic.custom.delete();
      for (int pair = 0; pair < 4; pair++) begin
        cu_record_t first;
        cu_record_t second;
        first = traffic.records[first_record + 2 * pair];
        second = traffic.records[first_record + 2 * pair + 1];
        traffic.wb_queue[first.motion - base_wb].need_trigger = trigger + pair + 1;
        traffic.cu_queue[second.first_request - base_cu].need_wb = first.header + 1;
        traffic.cu_queue[second.first_request + 2 - base_cu].need_trigger = trigger + pair + 1;
      end
      same_cycle = 0;
      for (int pair = 0; pair < 4; pair++) begin
        cu_record_t first;
        cu_record_t second;
        first = traffic.records[first_record + 2 * pair];
        second = traffic.records[first_record + 2 * pair + 1];
        while (cu_accepted <= second.first_request)
          @(posedge core_clk);
        wait_cycles(3);
        trigger++;
        while (wb_accepted <= first.motion)
          @(posedge core_clk);
        wait_cycles(2);
        if (cu_fire_cycle.exists(second.first_request + 2) && cu_fire_cycle[second.first_request + 2] == wb_fire_cycle[first.motion])
          same_cycle++;
        $display("CASE write-back pair %0d: header cycle %0d, merge cycle %0d, motion cycle %0d, second merge cycle %0d", pair,
                 wb_fire_cycle[first.header], cu_fire_cycle[second.first_request], wb_fire_cycle[first.motion],
                 cu_fire_cycle.exists(second.first_request + 2) ? cu_fire_cycle[second.first_request + 2] : -1);
      end
      wait_idle("write-back pairs");
      $display("CASE merge request in the motion beat's cycle: %0d of 4 pairs", same_cycle);
      if (same_cycle == 0)
        fail("no merge request was accepted in the cycle of a motion beat");
    end
    end_case("write-back beats", baseline);

    // Case: B2 on every diagonal of the above-left store, row and column coded and copied at CTU start
    begin_case("B2 on every diagonal of the above-left store", baseline);
    begin
      int serial;
      int first_record;
      int reads;
      int targets [$];
      serial = 0;
      reads = 0;
      base_cu = cu_accepted;
      first_record = traffic.records.size();

      // Bottom-row reads, on diagonals -30 to -1 in CTU row 0 and 0 to 29 in CTU row 1
      // Row 1 also reads B2 of its top-row CUs from the above row loaded at CTU start.
      p = traffic.random_picture(23, 384, 256, 1);
      p.max_merge = 6;
      p.temporal = 1;
      for (int ctu = 0; ctu < 6; ctu++) begin
        cu_t cus [$];
        int local_targets [$];
        diagonal_layout(ctu % 3, ctu < 3 ? 30 : 0, 0, serial, cus, local_targets);
        foreach (local_targets[i])
          targets.push_back(first_record + local_targets[i]);
        first_record += cus.size();
        traffic.custom[ctu] = cus;
      end
      run_queue(p);
      traffic.custom.delete();

      // Right-column reads, each CTU with the top-left layout right of a bottom-right one
      // The left CTU's last column is copied into the right CTU's store at its CTU start.
      p = traffic.random_picture(24, 768, 128, 1);
      p.max_merge = 6;
      p.temporal = 1;
      for (int ctu = 0; ctu < 6; ctu++) begin
        cu_t cus [$];
        int local_targets [$];
        diagonal_layout(ctu / 2, ctu % 2 == 0 ? 30 : 0, 1, serial, cus, local_targets);
        foreach (local_targets[i])
          targets.push_back(first_record + local_targets[i]);
        first_record += cus.size();
        traffic.custom[ctu] = cus;
      end
      run_queue(p);
      traffic.custom.delete();

      // Hold each R until the CU before it is written back, and read whole lists
      foreach (targets[i]) begin
        cu_record_t target;
        cu_record_t previous;
        target = traffic.records[targets[i]];
        previous = traffic.records[targets[i] - 1];
        traffic.cu_queue[target.first_request - base_cu].need_wb = previous.motion + 1;
      end
      for (int i = 0; i < traffic.cu_queue.size(); i++)
        if (traffic.cu_queue[i].data[63:60] == 4'd4) begin
          traffic.cu_queue[i].data[12:5] = 8'hFF;
          reads++;
        end
      wait_idle("B2 diagonals");
      $display("CASE B2 diagonals: %0d reads below or beside a CU, %0d whole-list reads", targets.size(), reads);
    end
    end_case("B2 diagonals", baseline);

    // Case: merge requests taken while rate records are held back
    begin_case("merge requests accepted with rate_ready held low", baseline);
    begin
      localparam int MERGE_BUFFER = 10;
      int held;
      int quiet;
      p = traffic.random_picture(25, 128, 128, 1);
      traffic.custom[0] = {};
      for (int k = 0; k < 4; k++) begin
        cu = traffic.plain_cu((k % 2) * 16, (k / 2) * 16, 16, 16);
        cu.merges = 4;
        cu.hypotheses = 0;
        cu.mark = 1;
        traffic.custom[0].push_back(cu);
      end
      rate_hold = 1;
      run_queue(p);
      traffic.custom.delete();
      while (wb_accepted <= traffic.ctu_starts[traffic.ctu_starts.size() - 1])
        @(posedge core_clk);
      quiet = 0;
      while (quiet < 100) begin
        int accepted;
        accepted = cu_accepted;
        @(posedge core_clk);
        quiet = cu_accepted == accepted ? quiet + 1 : 0;
      end
      held = merge_accept_cycle.size();
      $display("CASE %0d merge requests accepted with rate_ready low, exactly %0d required", held, MERGE_BUFFER);
      if (held != MERGE_BUFFER)
        fail($sformatf("%0d merge requests accepted with rate_ready low, expected %0d", held, MERGE_BUFFER));
      rate_hold = 0;
      wait_idle("merge hold");
    end
    end_case("merge hold", baseline);

    // Case: B2 next to CUs that were left out of the write-back
    // The top half of CTU row 0 is written and the bottom half is not, so every column of the line buffer holds row 15.
    // The top row of CTU row 1 is 32 CUs of 4 x 8, and the B2 of each must be unavailable.
    begin_case("B2 next to CUs that were never written back", baseline);
    begin
      int first_record;
      cu_record_t hole;
      base_wb = wb_accepted;
      first_record = traffic.records.size();
      p = traffic.random_picture(26, 128, 256, 1);
      p.max_merge = 6;
      traffic.custom[0] = {traffic.fixed_cu(0, 0, 32, 16, uni(-44, 28, 0)), traffic.fixed_cu(0, 16, 32, 16, uni(60, -20, 0))};
      traffic.custom[0][0].hypotheses = 0;
      traffic.custom[0][1].hypotheses = 0;
      traffic.custom[1] = {};
      for (int x = 0; x < 32; x++) begin
        cu = traffic.plain_cu(x, 0, 1, 2);
        cu.merges = 1;
        cu.hypotheses = 0;
        traffic.custom[1].push_back(cu);
      end
      run_queue(p);
      traffic.custom.delete();

      // Turn the bottom half's header into an illegal beat, so that both of its beats are dropped
      hole = traffic.records[first_record + 1];
      traffic.wb_queue[hole.header - base_wb].data[95:92] = 4'd0;
      for (int i = 0; i < traffic.cu_queue.size(); i++)
        if (traffic.cu_queue[i].data[63:60] == 4'd4)
          traffic.cu_queue[i].data[12:5] = 8'hFF;
      wait_idle("unwritten above row");

      // Do the same for the left column: the left half of CTU 0 is written and the right half is not
      // The left column of CTU 1 is 32 CUs of 8 x 4, whose B2 comes from the copy of CTU 0's left column store.
      base_wb = wb_accepted;
      first_record = traffic.records.size();
      p = traffic.random_picture(27, 256, 128, 1);
      p.max_merge = 6;
      traffic.custom[0] = {traffic.fixed_cu(0, 0, 16, 32, uni(36, -52, 0)), traffic.fixed_cu(16, 0, 16, 32, uni(-8, 44, 0))};
      traffic.custom[0][0].hypotheses = 0;
      traffic.custom[0][1].hypotheses = 0;
      traffic.custom[1] = {};
      for (int y = 0; y < 32; y++) begin
        cu = traffic.plain_cu(0, y, 2, 1);
        cu.merges = 1;
        cu.hypotheses = 0;
        traffic.custom[1].push_back(cu);
      end
      run_queue(p);
      traffic.custom.delete();
      hole = traffic.records[first_record + 1];
      traffic.wb_queue[hole.header - base_wb].data[95:92] = 4'd0;
      for (int i = 0; i < traffic.cu_queue.size(); i++)
        if (traffic.cu_queue[i].data[63:60] == 4'd4)
          traffic.cu_queue[i].data[12:5] = 8'hFF;
      wait_idle("unwritten left column");
    end
    end_case("unwritten neighbors", baseline);

    // Case: two CTU starts back to back, the second before any of its collocated entries
    // CTU 0 sends no request and no write-back, so CTU 1's start directly follows CTU 0's in the queue. The last entry
    // of CTU 0's buffer is held until both starts are accepted, so CTU 1's start is at the head right after CTU 0's swap.
    begin_case("CTU start right behind another whose buffer has just completed", baseline);
    begin
      int first_start;
      int starts_before;
      int last_entry;
      starts_before = traffic.ctu_starts.size();
      p = traffic.random_picture(28, 384, 128, 1);
      p.temporal = 1;
      p.max_merge = 6;
      traffic.collocated_intra_pct = 0;
      traffic.custom[0] = {};
      run_queue(p);
      traffic.custom.delete();
      traffic.collocated_intra_pct = 20;
      first_start = traffic.ctu_starts[starts_before];
      last_entry = traffic.ctu_start_cols[first_start] - 1 - (traffic.col_count - traffic.col_queue.size());
      if (last_entry < 0)
        fail("last collocated entry of CTU 0 sent before the case could hold it");
      else
        traffic.col_queue[last_entry].need_wb = first_start + 2;
      wait_idle("back-to-back CTU starts");
      if (wb_fire_cycle.exists(first_start) && wb_fire_cycle.exists(first_start + 1))
        $display("CASE CTU starts of CTU 0 and CTU 1 accepted in cycles %0d and %0d", wb_fire_cycle[first_start],
                 wb_fire_cycle[first_start + 1]);
    end
    end_case("back-to-back CTU starts", baseline);

    // Case: every context at each multiple of 512 in turn
    // With the low nine bits of a probability zero, the index of a 0 bin is 64 - (p >> 9) exactly, which random
    // snapshots reach once in 512 draws. Each of 64 CUs is served with its own snapshot, and its merge costs and
    // hypothesis rates use both bin values of contexts 0 and 1 at that probability.
    begin_case("context probabilities on every multiple of 512", baseline);
    p = traffic.random_picture(29, 128, 128, 1);
    p.max_merge = 6;
    p.amvr = 1;
    traffic.custom[0] = {};
    for (int i = 0; i < 64; i++) begin
      cu = traffic.plain_cu((i % 8) * 4, (i / 8) * 4, 4, 4);
      cu.merges = 1;
      cu.hypotheses = 4;
      cu.own_snapshot = 1;
      cu.probability = 15'(512 * i);
      traffic.custom[0].push_back(cu);
    end
    run_one(p, "probabilities on multiples of 512");
    traffic.custom.delete();
    end_case("probabilities on multiples of 512", baseline);

    // Case: a snapshot right between two requests
    // Each CU has its own snapshot, sent between the last request of the CU before and its own first request with no
    // other beat between them. The four pairs of merge and AMVP requests take turns on the two sides, and low and high
    // probabilities alternate, so a request served with its neighbor's snapshot gets other merge costs or rates. Two
    // CUs in every eight send the second beat alone, so the second of them must keep contexts 0 to 3 from two
    // snapshots back.
    begin_case("snapshot right between two requests", baseline);
    begin
      int first_record;
      int shortest;
      int merge_pairs;
      int longest;
      first_record = traffic.records.size();
      p = traffic.random_picture(30, 128, 128, 1);
      p.max_merge = 6;
      p.amvr = 1;
      traffic.custom[0] = {};
      for (int i = 0; i < 64; i++) begin
        cu = traffic.plain_cu((i % 8) * 4, (i / 8) * 4, 4, 4);
        cu.merges = 1;
        cu.hypotheses = 4;
        cu.mark = 1;
        cu.merge_first = (i % 4 == 1) || (i % 4 == 2);
        cu.own_snapshot = 1;
        cu.lone_second = (i % 8 == 6) || (i % 8 == 7);
        cu.probability = 15'(i % 2 == 0 ? 1200 + 53 * i : 31500 - 47 * i);
        traffic.custom[0].push_back(cu);
      end
      run_one(p, "snapshot right between two requests");
      traffic.custom.delete();

      // Report how closely the request behind followed the request ahead
      // Where both are merge requests, the one behind waits in the full CU queue, so its merge section must leave three
      // cycles after the one ahead, as without a snapshot between them.
      shortest = 1000;
      merge_pairs = 0;
      longest = 0;
      for (int k = first_record + 1; k < traffic.records.size(); k++) begin
        int ahead;
        int behind;
        ahead = traffic.records[k - 1].last_request;
        behind = traffic.records[k].first_request;
        if (behind != ahead + ((k - first_record) % 8 >= 6 ? 2 : 3))
          fail($sformatf("snapshot case: beats %0d to %0d are not request, snapshot, request", ahead, behind));
        else if (!cu_fire_cycle.exists(ahead) || !cu_fire_cycle.exists(behind))
          fail($sformatf("snapshot case: beat %0d or %0d was not accepted", ahead, behind));
        else begin
          if (cu_fire_cycle[behind] - cu_fire_cycle[ahead] < shortest)
            shortest = cu_fire_cycle[behind] - cu_fire_cycle[ahead];
          if ((k - first_record) % 4 == 1) begin
            if (!merge_out_cycle.exists(ahead) || !merge_out_cycle.exists(behind))
              fail($sformatf("snapshot case: no merge section for beat %0d or %0d", ahead, behind));
            else begin
              merge_pairs++;
              if (merge_out_cycle[behind] - merge_out_cycle[ahead] > longest)
                longest = merge_out_cycle[behind] - merge_out_cycle[ahead];
              if (merge_out_cycle[behind] - merge_out_cycle[ahead] > 3)
                fail($sformatf("snapshot case: merge sections of beats %0d and %0d are %0d cycles apart, more than 3",
                               ahead, behind, merge_out_cycle[behind] - merge_out_cycle[ahead]));
            end
          end
        end
      end
      $display("CASE snapshot between requests: %0d steps, request behind accepted %0d cycles after the request ahead at the least",
               traffic.records.size() - first_record - 1, shortest);
      $display("CASE snapshot between merges: %0d pairs, merge sections %0d cycles apart at the most", merge_pairs, longest);
      if (merge_pairs == 0)
        fail("snapshot case: no merge request followed a snapshot right behind another merge request");
    end
    end_case("snapshot right between two requests", baseline);
  endtask

  // Give a CU its number of merge requests and no hypotheses
  function automatic cu_t counted(cu_t cu, int merges);
    cu.merges = merges;
    cu.hypotheses = 0;
    return cu;
  endfunction

  // Neighbor store write order: above-row load, line-queue forwarding and left column copy
  task automatic store_order_cases();
    picture_t p;
    int baseline;
    int base_wb;
    int first_record;
    int mark;

    traffic.intra_pct = 0;

    // R28: the bottom row of CTU (0,0) is written twice, and the second motion beat is followed at once by the next CTU start
    // The picture is one CTU wide, so that row is the above row of CTU (0,1). The first write differs from the second, so a
    // load that reads the row before the second write lands puts the wrong motion into B2.
    begin_case("R28 CTU start right after the write-back of its above row, picture one CTU wide", baseline);
    base_wb = wb_accepted;
    first_record = traffic.records.size();
    mark = traffic.ctu_starts.size();
    p = traffic.random_picture(40, 128, 256, 1);
    p.max_merge = 6;
    traffic.custom[0] = {counted(traffic.fixed_cu(0, 16, 32, 16, uni(-36, 20, 0)), 0),
                         counted(traffic.fixed_cu(0, 16, 32, 16, uni(52, -28, 0)), 0)};
    traffic.custom[1] = {counted(traffic.plain_cu(8, 0, 1, 1), 1), counted(traffic.plain_cu(28, 0, 1, 1), 1),
                         counted(traffic.plain_cu(12, 0, 2, 2), 1)};
    run_queue(p);
    traffic.custom.delete();
    check_start_follows(traffic.records[first_record + 1], traffic.ctu_starts[mark + 1], base_wb, "R28");
    end_case("R28", baseline);

    // R33: a 64 x 64 CU at local (16,16) ends CTU (0,0), written twice, and the CTU start of (1,0) follows at once
    // Requests on the left edge of CTU (1,0) read A1 from the left column and B2 from its copy in the above-left store.
    begin_case("R33 CTU start right after a CU at local (16,16), then A1 and B2 on the left edge", baseline);
    base_wb = wb_accepted;
    first_record = traffic.records.size();
    mark = traffic.ctu_starts.size();
    p = traffic.random_picture(41, 256, 128, 1);
    p.max_merge = 6;
    traffic.custom[0] = {counted(traffic.fixed_cu(16, 16, 16, 16, uni(28, 44, 0)), 0),
                         counted(traffic.fixed_cu(16, 16, 16, 16, uni(-60, -8, 0)), 0)};
    traffic.custom[1] = {counted(traffic.plain_cu(0, 20, 1, 1), 1), counted(traffic.plain_cu(0, 30, 1, 1), 1),
                         counted(traffic.plain_cu(0, 17, 1, 2), 1)};
    run_queue(p);
    traffic.custom.delete();
    check_start_follows(traffic.records[first_record + 1], traffic.ctu_starts[mark + 1], base_wb, "R33");
    end_case("R33", baseline);
  endtask

  // Hold the second write of a row until the next collocated buffer can be full, then check that the CTU start follows it
  task automatic check_start_follows(cu_record_t last, int start, int base_wb, string what);
    traffic.wb_queue[last.header - base_wb].delay = 700;
    wait_idle(what);
    $display("CASE %s: last motion beat accepted at cycle %0d, next CTU start at cycle %0d", what, wb_fire_cycle[last.motion],
             wb_fire_cycle[start]);
    if (wb_fire_cycle[start] != wb_fire_cycle[last.motion] + 1)
      fail($sformatf("%s: the CTU start did not follow the motion beat by one cycle", what));
  endtask

  // Line queue entry freed in a request's issue cycle
  task automatic line_queue_case();
    picture_t p;
    int baseline;
    int base_cu;
    int base_wb;
    int first_record;

    traffic.intra_pct = 0;

    // R32: a request whose B1 is queued for the line buffer, then a write-back of the same row accepted after it
    // Row 2i of each step is written by W1 over columns 0 to 15, X over 16 to 23 and W2 over 24 to 31. Request R at
    // (4,2i+1) follows X's motion beat after i cycles. X keeps the other line queue entry busy, so the entry that W1
    // frees is the one W2 takes. W2's write-back is moved ahead of R's own, and its motion beat follows R at once. W1
    // starts on an idle line queue, and the spread of delays puts W1's last line write in R's issue cycle in some step.
    begin_case("R32 request issued while its B1 drains from the line queue, then a write-back of that row", baseline);
    base_cu = cu_accepted;
    base_wb = wb_accepted;
    first_record = traffic.records.size();
    p = traffic.random_picture(42, 128, 128, 1);
    p.max_merge = 6;
    traffic.custom[0] = {};
    for (int step = 0; step < 12; step++) begin
      traffic.custom[0].push_back(counted(traffic.fixed_cu(0, 2 * step, 16, 1, uni(8 + 4 * step, -20, 0)), 0));
      traffic.custom[0].push_back(counted(traffic.fixed_cu(16, 2 * step, 8, 1, uni(-4 * step, 16, 0)), 0));
      traffic.custom[0].push_back(counted(traffic.plain_cu(4, 2 * step + 1, 1, 1), 1));
      traffic.custom[0].push_back(counted(traffic.fixed_cu(24, 2 * step, 8, 1, uni(-40, 12 + 4 * step, 1)), 0));
    end
    run_queue(p);
    traffic.custom.delete();
    for (int step = 0; step < 12; step++) begin
      cu_record_t first;
      cu_record_t other;
      cu_record_t request;
      cu_record_t second;
      item_t moved [2];
      first = traffic.records[first_record + 4 * step];
      other = traffic.records[first_record + 4 * step + 1];
      request = traffic.records[first_record + 4 * step + 2];
      second = traffic.records[first_record + 4 * step + 3];
      traffic.wb_queue[first.header - base_wb].delay = 24;
      traffic.cu_queue[request.first_request - base_cu].need_wb = other.motion + 1;
      traffic.cu_queue[request.first_request - base_cu].delay = step;

      // Swap R's write-back and W2's, and send W2's motion beat in the cycle after R
      moved[0] = traffic.wb_queue[second.header - base_wb];
      moved[1] = traffic.wb_queue[second.motion - base_wb];
      moved[0].need_cu = request.first_request;
      moved[1].need_cu = request.first_request + 1;
      traffic.wb_queue[second.header - base_wb] = traffic.wb_queue[request.header - base_wb];
      traffic.wb_queue[second.motion - base_wb] = traffic.wb_queue[request.motion - base_wb];
      traffic.wb_queue[request.header - base_wb] = moved[0];
      traffic.wb_queue[request.motion - base_wb] = moved[1];
    end
    wait_idle("R32");
    begin
      int next_cycle;
      next_cycle = 0;
      for (int step = 0; step < 12; step++) begin
        cu_record_t request;
        request = traffic.records[first_record + 4 * step + 2];

        // R's write-back slot now holds W2's motion beat
        $display("CASE R32 step %0d: request accepted at cycle %0d, W2 motion beat at cycle %0d", step,
                 cu_fire_cycle[request.first_request], wb_fire_cycle[request.header + 1]);
        if (wb_fire_cycle[request.header + 1] <= cu_fire_cycle[request.first_request])
          fail($sformatf("R32 step %0d: W2 was not accepted after the request", step));
        if (wb_fire_cycle[request.header + 1] == cu_fire_cycle[request.first_request] + 1)
          next_cycle++;
      end
      $display("CASE R32: W2 followed the request by one cycle in %0d of 12 steps", next_cycle);
      if (next_cycle == 0)
        fail("R32: W2 never followed the request by one cycle");
    end
    end_case("R32", baseline);
  endtask

  // Above-row valid bits: B2 of every top-row CU below an above row written in alternate columns
  // Column c of CTU (0,0) ends at row 31 in a 4 x 64 CU of its own when c has an odd number of set bits, and otherwise
  // keeps row 15 of the 128 x 64 CU above. Two columns whose numbers differ in one bit, of the bank or of the load group,
  // then differ in whether the load of CTU (0,1) finds the above row, and a column left at row 15 still loads inter
  // motion into its entry. B1 and B2 of every top-row CU have different motion, so B2 enters the list when available.
  task automatic above_row_case();
    picture_t p;
    int baseline;
    int base_cu;
    int first_record;
    int lower_record;
    int reads;
    int matched;
    cu_record_t lower;

    traffic.intra_pct = 0;

    begin_case("B2 of every top-row CU below an above row written in alternate columns", baseline);
    first_record = traffic.records.size();
    p = traffic.random_picture(31, 128, 256, 1);
    p.max_merge = 6;

    // Write the above row of CTU (0,1)
    matched = 0;
    traffic.custom[0] = {counted(traffic.fixed_cu(0, 0, 32, 16, uni(-36, 44, 0)), 0)};
    for (int c = 0; c < 32; c++)
      if ($countones(c) % 2 == 1) begin
        traffic.custom[0].push_back(counted(traffic.fixed_cu(c, 16, 1, 16, uni(20 + 8 * c, -12 - 4 * c, 0)), 0));
        matched++;
      end
    lower_record = first_record + traffic.custom[0].size() + 2;

    // Write an 8 x 8 CU on diagonals -9 to -7 behind the first two top-row CUs
    // The second of them waits for the whole load, so the write lands after it. A write that covers only negative
    // diagonals must then leave the valid bits of the above row as the load set them. The CU lies below columns 0 and 1
    // only, whose above row no later request reads.
    traffic.custom[1] = {};
    for (int x = 0; x < 32; x++) begin
      if (x == 2)
        traffic.custom[1].push_back(counted(traffic.fixed_cu(0, 8, 2, 2, uni(72, 56, 0)), 1));
      traffic.custom[1].push_back(counted(traffic.fixed_cu(x, 0, 1, 1, uni(-16 - 8 * x, 28 + 4 * x, 0)), 1));
    end
    run_queue(p);
    traffic.custom.delete();

    // Hold the later top-row requests until the lower CU's motion beat, and read whole lists
    base_cu = traffic.cu_count - traffic.cu_queue.size();
    lower = traffic.records[lower_record];
    for (int x = 2; x < 32; x++)
      traffic.cu_queue[traffic.records[lower_record + x - 1].first_request - base_cu].need_wb = lower.motion + 1;
    reads = 0;
    for (int i = 0; i < traffic.cu_queue.size(); i++)
      if (traffic.cu_queue[i].data[63:60] == 4'd4) begin
        traffic.cu_queue[i].data[12:5] = 8'hFF;
        reads++;
      end
    wait_idle("above row in alternate columns");
    $display("CASE above row: %0d columns end at row 31 and %0d at row 15, %0d whole-list reads", matched, 32 - matched,
             reads);
    end_case("above row in alternate columns", baseline);
  endtask

  // Candidate beats and hypothesis results of the list cases
  bit list_watch = 0;
  logic [127:0] list_candidates [$];
  logic [31:0] list_results [$];
  string list_failure = "";

  always @(posedge core_clk)
    if (list_watch && core_rst_n) begin
      if (cand_valid === 1'b1 && cand_ready)
        list_candidates.push_back(cand_data);
      if (rate_valid === 1'b1 && rate_ready)
        for (int n = 0; n < 4; n++)
          if (rate_data[32 * n + 31])
            list_results.push_back(rate_data[32 * n +: 32]);
    end

  // P-picture settings of the list cases, with one list 0 reference and every POC distance 2
  function automatic picture_t list_settings(bit temporal, int width, int height);
    picture_t p;
    p.width = width;
    p.height = height;
    p.amvr = 0;
    p.max_merge = 6;
    p.temporal = temporal;
    p.collocated_from_l0 = 0;
    p.refs = '{1, 0};
    p.poc = 10;
    p.ref_poc = '{'{8, 8, 8, 8}, '{8, 8, 8, 8}};
    p.col_poc = 20;
    p.col_ref_poc = '{'{18, 18, 18, 18}, '{18, 18, 18, 18}};
    p.collocated_intra = 0;
    return p;
  endfunction

  // Core reset, then the settings, the 256 collocated entries of CTU (0,0) and its first-CTU-of-picture start
  // No snapshot follows the reset, so every bin of the case costs 32. The next CTU's entries follow the start, all
  // intra, because a request whose C0 lies in that CTU waits for its entry even with temporal candidates off.
  task automatic list_picture(picture_t p, motion_t entries [256], output int start);
    real core_min_ns;
    item_t beat;
    core_min_ns = 16 * period_ns > 50.0 ? 16 * period_ns : 50.0;
    core_reset(core_min_ns, 0.3);
    #(200.0);
    traffic.picture = p;
    traffic.write_configuration(p, 0);
    for (int i = 0; i < 256; i++) begin
      beat = traffic.item('0);
      beat.data[95:0] = entries[i];
      beat.data[103:96] = i;
      traffic.push_col(beat);
    end
    beat = picture_start_beat();
    beat.need_ring = traffic.ring_requests;
    start = traffic.push_wb(beat);
    for (int i = 0; i < 256; i++) begin
      beat = traffic.item('0);
      beat.data[103:96] = i;
      traffic.push_col(beat);
    end
    list_candidates.delete();
    list_results.delete();
    list_failure = "";
    list_watch = 1;
  endtask

  // Header and motion beat of one CU, returning the motion beat's place in the stream
  function automatic int list_write(int x, int y, int w, int h, motion_t motion, int need_cu = 0);
    item_t beat;
    beat = traffic.item('0);
    beat.need_cu = need_cu;
    beat.data[95:92] = 4'd2;
    beat.data[9:0] = x;
    beat.data[19:10] = y;
    beat.data[24:20] = w - 1;
    beat.data[29:25] = h - 1;
    void'(traffic.push_wb(beat));
    beat = traffic.item({96'b0, motion});
    beat.need_cu = need_cu;
    return traffic.push_wb(beat);
  endfunction

  function automatic int list_request(logic [63:0] data, int need_wb);
    item_t beat;
    beat = traffic.item({128'b0, data});
    beat.need_wb = need_wb;
    return traffic.push_cu(beat);
  endfunction

  function automatic void list_fail(string message);
    if (list_failure == "")
      list_failure = message;
    fail(message);
  endfunction

  function automatic bit list_candidate(int slot, int index, output logic [127:0] beat);
    beat = '0;
    foreach (list_candidates[i])
      if (list_candidates[i][103:99] == slot && list_candidates[i][98:96] == index) begin
        beat = list_candidates[i];
        return 1;
      end
    return 0;
  endfunction

  // Compare one candidate with its kind, list 0 MV and filter indices
  function automatic void expect_candidate(string name, int slot, int index, int kind, longint x, longint y, int hpel,
                                           int bcw);
    logic [127:0] beat;
    string seen;
    if (!list_candidate(slot, index, beat)) begin
      list_fail($sformatf("%s: no candidate %0d of slot %0d", name, index, slot));
      return;
    end
    seen = $sformatf("kind %0d MV (%0d,%0d) hpel %0d bcw %0d", beat[106:104], sign18(beat[17:0]), sign18(beat[35:18]),
                     beat[85], beat[84:82]);
    $display("CASE %s: slot %0d index %0d is %s", name, slot, index, seen);
    if (beat[106:104] != 3'(kind) || sign18(beat[17:0]) != x || sign18(beat[35:18]) != y || beat[85] != 1'(hpel) ||
        beat[84:82] != 3'(bcw))
      list_fail($sformatf("%s: candidate %0d of slot %0d is %s, expected kind %0d MV (%0d,%0d) hpel %0d bcw %0d", name,
                          index, slot, seen, kind, x, y, hpel, bcw));
  endfunction

  // Compare the case's one hypothesis result with its rate and predictor at quarter precision
  function automatic void expect_result(string name, int rate, int mvp);
    logic [31:0] result;
    if (list_results.size() != 1) begin
      list_fail($sformatf("%s: %0d hypothesis results, expected 1", name, list_results.size()));
      return;
    end
    result = list_results[0];
    $display("CASE %s: rate %0d, mvp %0d, precision %0d", name, result[15:0], result[16], result[18:17]);
    if (result[15:0] != 16'(rate) || result[16] != 1'(mvp) || result[18:17] != 2'd0 || result[30] != 1'b0)
      list_fail($sformatf("%s: rate %0d mvp %0d precision %0d error %0d, expected rate %0d mvp %0d precision 0", name,
                          result[15:0], result[16], result[18:17], result[30], rate, mvp));
  endfunction

  task automatic list_case_end(string name, int baseline);
    list_watch = 0;
    end_case(name, baseline);
    if (errors > baseline)
      $display("BENCH FAIL: case %s", list_failure != "" ? list_failure :
               $sformatf("%s: %0d mismatches against the model", name, errors - baseline));
  endtask

  // How often the random traffic met the list rules
  task automatic report_list_rules();
    $display("CASE list rules met: %0d collocated MVs changed by storage rounding, %0d compressed to 131072",
             model.rounded_temporal, model.ceiling_temporal);
    $display("CASE list rules met: %0d temporal candidates dropped for CUs of 32 samples or fewer", model.small_temporal);
    $display("CASE list rules met: %0d AMVP fills from two or more history entries, %0d with both lists of one entry",
             model.history_fills, model.history_pairs);
    $display("CASE list rules met: pairwise candidates with hpel on none, one and both averaged candidates: %0d %0d %0d",
             model.pairwise_hpel[0], model.pairwise_hpel[1], model.pairwise_hpel[2]);
  endtask

  // Merge list of CU (0,0), 32 x 32, whose C0 is collocated entry 68
  // Entry 64 holds another MV of the 131072 class at (32,0), which the CU must not read.
  task automatic ceiling_case(string name, picture_t p, longint collocated_x, longint collocated_y, longint x,
                              longint y);
    motion_t entries [256];
    int baseline;
    int start;
    begin_case(name, baseline);
    foreach (entries[i])
      entries[i] = '0;
    entries[68] = uni(collocated_x, collocated_y, 0);
    entries[64] = uni(131000, -300, 0);
    list_picture(p, entries, start);
    void'(list_request(traffic.cu_request(2, 1, 0, 0, 8, 8), start + 1));
    void'(list_request(traffic.read_request(1, 8'hFF), start + 1));
    wait_idle(name);
    expect_candidate(name, 1, 0, KIND_TEMPORAL, x, y, 0, 0);
    list_case_end(name, baseline);
  endtask

  // Candidate lists against H.266, one CTU each, every case after a core reset
  task automatic list_cases();
    motion_t entries [256];
    motion_t motion;
    picture_t p;
    logic [191:0] data;
    logic [127:0] control;
    item_t beat;
    int baseline;
    int start;
    int last;
    int amvp;
    int read;
    string name;

    // Collocated MV (1000,-1000) at equal POC distances, stored as (1008,-992)
    // A second CU reads (130048,-100000) at the largest exponent, where the first component rounds beyond the field.
    name = "temporal candidate from the stored collocated MV";
    begin_case(name, baseline);
    foreach (entries[i])
      entries[i] = '0;
    entries[68] = uni(1000, -1000, 0);
    entries[132] = uni(130048, -100000, 0);
    list_picture(list_settings(1, 128, 128), entries, start);
    void'(list_request(traffic.cu_request(2, 1, 0, 0, 8, 8), start + 1));
    void'(list_request(traffic.read_request(1, 8'hFF), start + 1));
    void'(list_request(traffic.cu_request(2, 7, 8, 0, 8, 8), start + 1));
    void'(list_request(traffic.read_request(7, 8'hFF), start + 1));
    wait_idle(name);
    expect_candidate(name, 1, 0, KIND_TEMPORAL, 1008, -992, 0, 0);
    expect_candidate(name, 7, 0, KIND_TEMPORAL, 131071, -100352, 0, 0);
    list_case_end(name, baseline);

    // Collocated distance 4 and current distance 2, so tx is 4096 and f is 128
    // Both components of (130048,131071) compress to 131072, and (131072 * 128 + 127) >> 8 is 65536.
    p = list_settings(1, 256, 256);
    p.col_ref_poc[0][0] = 16;
    ceiling_case("collocated 131072 scaled by 128", p, 130048, 131071, 65536, 65536);

    // Collocated distance -2 and current distance 2 give tx -8192 and f -256
    // 131071 compresses to 131072 and scales to -131072, the lowest MV. The component -1 scales to 1 and shows that
    // no other stored value is read as 131072.
    p = list_settings(1, 256, 256);
    p.col_poc = 16;
    p.col_ref_poc[0][0] = 18;
    ceiling_case("collocated 131072 scaled by -256", p, 131071, -1, -131072, 1);

    // Collocated distance -4 and current distance 2 give tx -4096 and f -128
    // 130500 compresses to 131072 and scales to -65536. The component -131072 is stored as it is and scales to 65536.
    p.col_ref_poc[0][0] = 20;
    ceiling_case("collocated 131072 scaled by -128", p, 130500, -131072, -65536, 65536);

    // Collocated distance 120 and current distance 119 give tx 137 and f 255
    // This is the largest factor that keeps 131072 in range, and it scales to 130560. 130047 lies just below the
    // class, compresses to 129024 and scales to 128520.
    p = list_settings(1, 256, 256);
    p.poc = 200;
    p.ref_poc[0][0] = 81;
    p.col_poc = 300;
    p.col_ref_poc[0][0] = 180;
    ceiling_case("collocated 131072 scaled by 255", p, 131071, 130047, 130560, 128520);

    // History entries, oldest (100,0), then (200,0) and (300,0), and no spatial source at (16,0)
    // The four oldest entries are taken oldest first, so the predictors are (100,0) and (200,0).
    name = "AMVP history sources oldest first";
    begin_case(name, baseline);
    foreach (entries[i])
      entries[i] = '0;
    list_picture(list_settings(0, 256, 256), entries, start);
    void'(list_write(0, 0, 8, 8, uni(100, 0, 0)));
    void'(list_write(8, 0, 8, 8, uni(200, 0, 0)));
    void'(list_write(0, 8, 8, 8, uni(300, 0, 0)));
    last = list_write(8, 8, 8, 8, '0);
    amvp = list_request(traffic.cu_request(3, 6, 16, 0, 16, 16), last + 1);
    data = '0;
    data[17:0] = 18'd300;
    data[43:39] = 5'd6;
    data[44] = 1'b1;
    data[47] = 1'b1;
    beat = traffic.item(data);
    beat.need_cu = amvp + 1;
    void'(traffic.push_hyp(beat));
    wait_idle(name);
    expect_result(name, 448, 1);
    list_case_end(name, baseline);

    // With every collocated entry inter, 4 x 8 and 8 x 4 CUs get no temporal candidate and an 8 x 8 CU gets one
    // A zero MV on the 4 x 8 CU's AMVP sources then costs the same with both zero predictors, so it takes predictor 0.
    name = "no temporal candidate for 4x8 and 8x4 CUs";
    begin_case(name, baseline);
    foreach (entries[i])
      entries[i] = uni(40 + 4 * i, -24 - 2 * i, 0);
    list_picture(list_settings(1, 128, 128), entries, start);
    void'(list_request(traffic.cu_request(2, 2, 0, 0, 1, 2), start + 1));
    void'(list_request(traffic.read_request(2, 8'hFF), start + 1));
    void'(list_request(traffic.cu_request(2, 3, 0, 0, 2, 1), start + 1));
    void'(list_request(traffic.read_request(3, 8'hFF), start + 1));
    void'(list_request(traffic.cu_request(2, 4, 0, 0, 2, 2), start + 1));
    void'(list_request(traffic.read_request(4, 8'hFF), start + 1));
    amvp = list_request(traffic.cu_request(3, 5, 0, 0, 1, 2), start + 1);
    data = '0;
    data[43:39] = 5'd5;
    data[44] = 1'b1;
    data[47] = 1'b1;
    beat = traffic.item(data);
    beat.need_cu = amvp + 1;
    void'(traffic.push_hyp(beat));
    wait_idle(name);
    expect_candidate(name, 2, 0, KIND_ZERO, 0, 0, 0, 0);
    expect_candidate(name, 3, 0, KIND_ZERO, 0, 0, 0, 0);
    foreach (list_candidates[i])
      if (list_candidates[i][103:99] != 5'd4 && list_candidates[i][106:104] == 3'(KIND_TEMPORAL))
        list_fail($sformatf("%s: slot %0d index %0d is a temporal candidate", name, list_candidates[i][103:99],
                            list_candidates[i][98:96]));
    if (!list_candidate(4, 0, control) || control[106:104] != 3'(KIND_TEMPORAL))
      list_fail($sformatf("%s: the 8x8 CU's index 0 is not a temporal candidate", name));
    expect_result(name, 128, 0);
    list_case_end(name, baseline);

    // Pairwise average of B1 (40,8) and A1 (-24,16), both with hpel 1, then again with hpel 1 on B1 alone
    // The second pair has weight index 2 on both, which the average must not keep.
    name = "pairwise candidate keeps a shared half-sample filter index";
    begin_case(name, baseline);
    foreach (entries[i])
      entries[i] = '0;
    list_picture(list_settings(0, 128, 128), entries, start);
    void'(list_write(0, 0, 8, 8, '0));
    motion = uni(40, 8, 0);
    motion[85] = 1'b1;
    void'(list_write(8, 0, 8, 8, motion));
    motion = uni(-24, 16, 0);
    motion[85] = 1'b1;
    last = list_write(0, 8, 8, 8, motion);
    void'(list_request(traffic.cu_request(2, 9, 8, 8, 8, 8), last + 1));
    read = list_request(traffic.read_request(9, 8'hFF), last + 1);
    void'(list_write(16, 0, 8, 8, '0, read + 1));
    motion = uni(40, 8, 0);
    motion[85:82] = 4'b1010;
    void'(list_write(24, 0, 8, 8, motion));
    motion = uni(-24, 16, 0);
    motion[85:82] = 4'b0010;
    last = list_write(16, 8, 8, 8, motion);
    void'(list_request(traffic.cu_request(2, 10, 24, 8, 8, 8), last + 1));
    void'(list_request(traffic.read_request(10, 8'hFF), last + 1));
    wait_idle(name);
    expect_candidate(name, 9, 2, KIND_PAIRWISE, 8, 12, 1, 0);
    expect_candidate(name, 10, 0, KIND_SPATIAL, 40, 8, 1, 2);
    expect_candidate(name, 10, 2, KIND_PAIRWISE, 8, 12, 0, 0);
    list_case_end(name, baseline);

    // Leave no full collocated buffer behind for the traffic that follows
    core_reset(16 * period_ns > 50.0 ? 16 * period_ns : 50.0, 0.3);
    #(200.0);
  endtask

  // R29: neighbors written before a core reset must read as unavailable after it
  // An 8 x 8 CU at (0,0) is written back, and after the reset the CUs at (2,0) and (2,2) ask for merge lists. The first
  // requests come before any CTU start, so only the reset can have cleared the left column and above-left entries.
  task automatic stale_store_case();
    picture_t p;
    int baseline;
    real core_min_ns;
    item_t beat;
    core_min_ns = 16 * period_ns > 50.0 ? 16 * period_ns : 50.0;

    begin_case("R29 merge requests next to a CU written back before a core reset", baseline);
    p = traffic.random_picture(43, 128, 128, 1);
    traffic.custom[0] = {counted(traffic.fixed_cu(0, 0, 2, 2, uni(44, 36, 0)), 0)};
    run_one(p, "R29 before the reset");
    traffic.custom.delete();
    core_reset(core_min_ns, 0.3);

    // Ask before the first CTU start
    for (int k = 0; k < 2; k++) begin
      beat = traffic.item({128'b0, traffic.cu_request(2, 20 + k, 2, 2 * k, 2, 2)});
      void'(traffic.push_cu(beat));
      beat = traffic.item({128'b0, traffic.read_request(20 + k, 8'hFF)});
      void'(traffic.push_cu(beat));
    end
    wait_idle("R29 before the first CTU start");
    rewrite_configuration();

    // Send the next settings at once, since no picture has started since the reset
    traffic.last_picture_start = -1;
    traffic.last_picture_cols = 0;

    // Refill and ask again behind the first CTU start of a picture
    p = traffic.random_picture(44, 128, 128, 1);
    p.max_merge = 6;
    traffic.custom[0] = {counted(traffic.plain_cu(2, 0, 2, 2), 1), counted(traffic.plain_cu(2, 2, 2, 2), 1)};
    run_one(p, "R29 after the first CTU start");
    traffic.custom.delete();
    end_case("R29", baseline);
  endtask

  // Lone second beat after a core reset
  // Both beats of a snapshot far from one bit go before the reset, and only a second beat after it, so contexts 0 to
  // 3 must cost one bit again in the merge costs and in the greater-0 and greater-1 bins of the hypotheses.
  task automatic reset_context_case();
    picture_t p;
    cu_t cu;
    int baseline;
    real core_min_ns;
    core_min_ns = 16 * period_ns > 50.0 ? 16 * period_ns : 50.0;

    begin_case("lone second beat after a core reset", baseline);
    p = traffic.random_picture(45, 128, 128, 1);
    p.max_merge = 6;
    cu = traffic.plain_cu(0, 0, 4, 4);
    cu.merges = 1;
    cu.hypotheses = 8;
    cu.own_snapshot = 1;
    cu.probability = 15'd900;
    traffic.custom[0] = {cu};
    run_one(p, "lone second beat, before the reset");
    traffic.custom.delete();
    core_reset(core_min_ns, 0.3);
    rewrite_configuration();

    // Send the next settings at once, since no picture has started since the reset
    traffic.last_picture_start = -1;
    traffic.last_picture_cols = 0;

    // Leave out the CTU start's own snapshot, so the lone second beat is the first after the reset
    p = traffic.random_picture(46, 128, 128, 1);
    p.max_merge = 6;
    traffic.skip_snapshot = 1;
    for (int i = 0; i < 4; i++) begin
      cu = traffic.plain_cu(4 * i, 0, 4, 4);
      cu.merges = 1;
      cu.hypotheses = 8;
      cu.own_snapshot = i == 0;
      cu.lone_second = 1;
      cu.probability = 15'd31000;
      traffic.custom[0].push_back(cu);
    end
    run_one(p, "lone second beat, after the reset");
    traffic.custom.delete();
    end_case("lone second beat after a core reset", baseline);
  endtask

  // Requests accepted ahead of a CTU start that they must not see
  task automatic ahead_cases();
    picture_t p;
    int baseline;
    cu_t cu;
    int base_cu;
    int base_wb;
    int mark;

    traffic.hyp_min = 4;
    traffic.hyp_max = 12;
    traffic.intra_pct = 0;

    // Case: AMVP request of the next row's first CU, then its row-starting CTU start one cycle later
    begin_case("AMVP request in cycle 0, row-starting CTU start in cycle 1", baseline);
    p = traffic.random_picture(17, 256, 256, 1);
    p.refs[0] = 4;
    p.refs[1] = 4;
    p.temporal = 1;
    cu = traffic.plain_cu(0, 0, 16, 16);
    cu.hypotheses = 40;
    traffic.custom[2] = {cu, traffic.plain_cu(16, 0, 16, 16), traffic.plain_cu(0, 16, 16, 16), traffic.plain_cu(16, 16, 16, 16)};
    traffic.early_amvp_ctu = 2;
    base_cu = cu_accepted;
    base_wb = wb_accepted;
    mark = traffic.ctu_starts.size();
    run_queue(p);
    traffic.early_amvp_ctu = -1;
    traffic.custom.delete();
    wait_idle("AMVP before CTU start");
    begin
      int start;
      start = traffic.ctu_starts[mark + 2];
      $display("CASE AMVP request accepted at cycle %0d, row-starting CTU start at cycle %0d",
               cu_fire_cycle.exists(traffic.early_index) ? cu_fire_cycle[traffic.early_index] : -1,
               wb_fire_cycle.exists(start) ? wb_fire_cycle[start] : -1);
      if (!cu_fire_cycle.exists(traffic.early_index) || !wb_fire_cycle.exists(start) ||
          wb_fire_cycle[start] != cu_fire_cycle[traffic.early_index] + 1)
        fail("the CTU start did not follow the AMVP request by one cycle");
    end
    end_case("AMVP then CTU start", baseline);

    // Case: AMVP request one to six cycles before a first-of-picture CTU start that turns AMVR on or off
    begin_case("AMVP request just before the next picture's first CTU start", baseline);
    begin
      picture_t pictures [$];
      int first_record;
      for (int index = 0; index < 7; index++) begin
        p = traffic.random_picture(40 + index, 128, 128, 1);
        p.amvr = index % 2 == 0;
        p.temporal = 1;
        pictures.push_back(p);
      end
      traffic.custom[0] = {};
      for (int k = 0; k < 4; k++) begin
        cu = traffic.plain_cu((k % 2) * 16, (k / 2) * 16, 16, 16);
        cu.merges = k == 3 ? 0 : 1;
        cu.hypotheses = 16;
        traffic.custom[0].push_back(cu);
      end
      first_record = traffic.records.size();
      mark = traffic.ctu_starts.size();
      base_cu = cu_accepted;
      base_wb = wb_accepted;
      traffic.push_pictures(pictures);
      traffic.custom.delete();

      // Hold the last AMVP request until the next picture's settings are written, and time the next picture's start
      // from the request. The CU's own write-back must still follow its request, so the start comes 2 to 7 cycles later.
      for (int index = 0; index < 6; index++) begin
        cu_record_t last;
        int start;
        last = traffic.records[first_record + 4 * index + 3];
        start = traffic.ctu_starts[mark + index + 1];
        traffic.wb_queue[start - base_wb].need_cu = last.amvp + 1;
        traffic.wb_queue[start - base_wb].delay = index;
        traffic.cu_queue[last.amvp - base_cu].need_ring = traffic.wb_queue[start - base_wb].need_ring;
      end
      wait_idle("AMVP before picture start");
      for (int index = 0; index < 6; index++) begin
        cu_record_t last;
        int start;
        last = traffic.records[first_record + 4 * index + 3];
        start = traffic.ctu_starts[mark + index + 1];
        if (wb_fire_cycle.exists(start) && cu_fire_cycle.exists(last.amvp))
          $display("CASE picture start %0d cycles after the AMVP request", wb_fire_cycle[start] - cu_fire_cycle[last.amvp]);
      end
    end
    end_case("AMVP before picture start", baseline);

    // Case: the same timing, with pictures that alternate between no later reference and exactly one
    // Each of the eight references in turn is the only one after the current POC, so every later-reference flag is set
    // and cleared alone across a picture start. The last CU's neighbors are intra and every collocated block is
    // bi-predicted, so its temporal AMVP source leads and takes its MV from the list that the flags select. With
    // collocated_from_l0 at 0 that choice differs between the two kinds of picture for list 1 targets only, so every
    // hypothesis is on list 1.
    // CU 0's hypotheses wait for the next picture's start. CUs 0 and 1 then hold both predictor sets, CU 2's build stops
    // at its last reference and CU 3's whole build waits in the builder until after the start, while every hypothesis
    // must keep the settings that its AMVP request was served with.
    begin_case("AMVP request just before a picture start that changes the later references", baseline);
    begin
      picture_t pictures [$];
      int first_record;
      for (int index = 0; index < 17; index++) begin
        p = traffic.random_picture(50 + index, 128, 128, 1);
        p.temporal = 1;
        p.collocated_from_l0 = 0;
        p.refs = '{4, 4};
        for (int l = 0; l < 2; l++)
          for (int r = 0; r < 4; r++)
            p.ref_poc[l][r] = index % 2 == 1 && 4 * l + r == index / 2 ? p.poc + 2 * (r + 1) : p.poc - 2 * (r + 1) - 8 * l;
        pictures.push_back(p);
      end
      traffic.custom[0] = {};
      for (int k = 0; k < 4; k++) begin
        cu = k == 3 ? traffic.plain_cu(16, 16, 16, 16) : traffic.fixed_cu((k % 2) * 16, (k / 2) * 16, 16, 16, '0);
        cu.merges = k == 3 ? 0 : 1;
        cu.hypotheses = 16;
        traffic.custom[0].push_back(cu);
      end
      traffic.collocated_bi = 1;
      traffic.collocated_intra_pct = 0;
      traffic.hyp_list = 1;
      first_record = traffic.records.size();
      mark = traffic.ctu_starts.size();
      base_cu = cu_accepted;
      base_wb = wb_accepted;
      traffic.push_pictures(pictures);
      traffic.custom.delete();
      traffic.collocated_bi = 0;
      traffic.collocated_intra_pct = 20;
      traffic.hyp_list = -1;
      for (int index = 0; index < 16; index++) begin
        cu_record_t last;
        int start;
        last = traffic.records[first_record + 4 * index + 3];
        start = traffic.ctu_starts[mark + index + 1];
        traffic.wb_queue[start - base_wb].need_cu = last.amvp + 1;
        traffic.wb_queue[start - base_wb].delay = index % 6;
        traffic.cu_queue[last.amvp - base_cu].need_ring = traffic.wb_queue[start - base_wb].need_ring;

        // Hold the hypotheses of CU 0 and all behind them until after the start
        foreach (traffic.hyp_queue[i])
          if (traffic.hyp_queue[i].need_cu == traffic.records[first_record + 4 * index].amvp + 1) begin
            traffic.hyp_queue[i].need_wb = start + 1;
            traffic.hyp_queue[i].delay = 12;
            break;
          end
      end
      wait_idle("AMVP before a change of later references");
    end
    end_case("AMVP before a change of later references", baseline);
  endtask

  // Random traffic against the model
  task automatic random_traffic(int pictures_wanted);
    picture_t pictures [$];
    for (int i = 0; i < pictures_wanted; i++) begin
      int width;
      int height;
      width = 128 * $urandom_range(1, 3);
      height = $urandom_range(0, 2) == 0 ? 8 * $urandom_range(4, 31) : 128;
      pictures.push_back(traffic.random_picture(i, width, height, $urandom_range(0, 2) != 0));
      if (i == 0)
        pictures[0].collocated_intra = $urandom_range(0, 1);
    end
    traffic.push_pictures(pictures);
  endtask

  task automatic run_random();
    hyp_gap_pct = 20;
    cu_gap_pct = 20;
    wb_gap_pct = 20;
    col_gap_pct = 10;
    rate_ready_pct = 70;
    cand_ready_pct = 60;
    ring_out_ready_pct = 70;
    rate_stall_pct = 2;
    traffic.collocated_slow_pct = 30;
    ring_gap_pct = 20;
    junk = 1;
    traffic.random_masks = 1;
    traffic.sparse_slots = 1;
    traffic.unknown_pct = 3;
    traffic.edge_pct = 25;
    traffic.hyp_min = 1;
    traffic.hyp_max = 24;
    traffic.amvp_ahead = $urandom_range(0, 1);
    traffic.config_readback = 1;
    traffic.illegal_pct = 3;
    traffic.skip_snapshot = seed % 2;
    traffic.collocated_step_pct = 30;
    traffic.small_cu_pct = 40;
    traffic.low_delay_pct = 50;
    for (int i = 0; i < 6; i++)
      traffic.ring_write(3 + i, i, $urandom, 0);
    random_traffic(3);
    wait_idle("random");
    report_list_rules();
  endtask

  // Resets in traffic
  task automatic core_reset(real low_ns, real offset_ns);
    @(posedge core_clk);
    #(period_ns - offset_ns);
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
    wait_cycles(6);
  endtask

  task automatic ring_reset(real low_ns, real offset_ns);
    @(posedge ring_clk);
    #(10.0 - offset_ns);
    ring_rst_n = 0;
    #(low_ns);
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Rewrite the whole pending set after a reset so that the model holds it exactly
  task automatic rewrite_configuration();
    picture_t p;
    #(200.0);
    p = traffic.random_picture(30, 256, 128, 1);
    traffic.write_configuration(p, 0);
    wait_idle("configuration rewrite");
  endtask

  // One beat at every input in the first cycles after a core reset
  task automatic first_cycle_access();
    item_t beat;
    logic [191:0] data;
    record_first_accept = 1;

    // A read of a slot that has held no list since the reset sends nothing
    beat = traffic.item({128'b0, traffic.read_request($urandom_range(0, 31), 8'hFF)});
    void'(traffic.push_cu(beat));

    // A merge request ahead of the first CTU start has no current collocated buffer, so its list has no temporal
    // candidate even though the buffer's SRAM still holds motion from before the reset
    beat = traffic.item({128'b0, traffic.cu_request(2, 31, 0, 0, 16, 16)});
    void'(traffic.push_cu(beat));
    beat = traffic.item({128'b0, traffic.read_request(31, 8'hFF)});
    void'(traffic.push_cu(beat));

    // Requests before the first snapshot cost every bin at one bit
    traffic.skip_snapshot = 1;
    beat = traffic.item({96'b0, 4'd7, 92'($urandom)});
    void'(traffic.push_wb(beat));
    data = '0;
    data[47:0] = traffic.hypothesis(30, '0, 1);
    void'(traffic.push_hyp(traffic.item(data)));
    data = '0;
    data[95:0] = traffic.collocated_motion();
    traffic.push_col(traffic.item(data));
  endtask

  task automatic check_first_access(string which);
    foreach (first_accept[port])
      $display("CASE %s: %s accepted its first beat at edge %0d after release", which, port, first_accept[port]);
    foreach (first_accept[port])
      if (first_accept[port] < 4 || first_accept[port] > 8)
        fail($sformatf("%s: %s first accepted at edge %0d after release", which, port, first_accept[port]));
    if (first_accept.size() < 3)
      fail($sformatf("%s: only %0d ports accepted a beat after release", which, first_accept.size()));
    record_first_accept = 0;
  endtask

  task automatic run_reset();
    int baseline;
    real core_min_ns;
    core_min_ns = 16 * period_ns > 50.0 ? 16 * period_ns : 50.0;
    hyp_gap_pct = 10;
    cu_gap_pct = 10;
    rate_ready_pct = 80;
    cand_ready_pct = 80;
    traffic.hyp_min = 4;
    traffic.hyp_max = 16;
    traffic.unknown_pct = 5;

    // Core reset alone in traffic, at several offsets baseline an edge
    for (int offset = 0; offset < 5; offset++) begin
      begin_case($sformatf("core reset at minimum length, %0d ps before an edge, in traffic", 20 + 180 * offset), baseline);
      random_traffic(1);
      wait_cycles($urandom_range(200, 900));
      fork
        core_reset(core_min_ns, 0.020 + 0.180 * offset);
        first_cycle_access_during_reset();
      join
      wait_cycles(20);
      check_first_access("after core reset");
      wait_idle("after core reset");
      rewrite_configuration();
      random_traffic(1);
      wait_idle("traffic after core reset");
      end_case("core reset", baseline);
    end

    // Ring reset alone, in ring traffic and core traffic
    begin_case("ring reset at minimum length in traffic", baseline);
    random_traffic(1);

    // Let the picture's settings land first: a write cut by the ring reset may or may not take effect
    while (ring_responses < traffic.ring_requests)
      @(posedge core_clk);
    for (int i = 0; i < 20; i++)
      traffic.ring_read(i % 3 == 0 ? 7 : 0, 8'h00 + i, 0);
    wait_cycles(150);
    fork
      ring_reset(50.0, 3.0);
      begin
        while (!ring_cleared)
          @(posedge ring_clk);
        drop_ring_queue();
        traffic.ring_read(0, 8'h00, 0);
        ring_first_edge = -1;
        record_first_ring = 1;
      end
    join
    wait_idle("after ring reset");
    record_first_ring = 0;
    $display("CASE after ring reset: ring_in accepted its first flit at edge %0d after release", ring_first_edge);
    if (ring_first_edge < 4 || ring_first_edge > 8)
      fail($sformatf("ring_in first accepted at edge %0d after the ring reset", ring_first_edge));
    rewrite_configuration();
    end_case("ring reset", baseline);

    // Both resets together from a random state
    begin_case("core and ring reset together after random traffic", baseline);
    random_traffic(1);
    for (int i = 0; i < 6; i++)
      traffic.ring_write(0, 8'h03, i, 0);
    wait_cycles($urandom_range(300, 1500));
    fork
      core_reset(60.0, 0.3);
      ring_reset(60.0, 4.0);
      first_cycle_access_during_reset();
    join
    wait_cycles(20);
    check_first_access("after both resets");
    wait_idle("after both resets");
    rewrite_configuration();
    random_traffic(1);
    wait_idle("traffic after both resets");
    end_case("both resets", baseline);

    // R8: ring access in each ring cycle of a core reset
    begin_case("R8 ring access in each cycle of a core reset", baseline);
    for (int step = 0; step < 8; step++) begin
      fork
        core_reset(core_min_ns + 10.0, 0.1);
        begin
          repeat (step) @(posedge ring_clk);
          traffic.ring_write(0, 8'h03, 16'h100 + step, 0);
          traffic.ring_read(0, 8'h03, 0);
        end
      join
      wait_idle("R8 access");
    end
    rewrite_configuration();
    end_case("R8 ring access", baseline);

    // R8: core reset in each ring cycle of a register write
    begin_case("R8 core reset in each cycle of a ring-to-core transfer", baseline);
    for (int step = 0; step < 10; step++) begin
      fork
        begin
          traffic.ring_write(0, 8'h0C, 16'h200 + step, 0);
          traffic.ring_read(0, 8'h0C, 0);
        end
        begin
          repeat (step + 1) @(posedge ring_clk);
          core_reset(core_min_ns, 0.05 + 0.09 * step);
        end
      join
      wait_idle("R8 transfer");
    end
    rewrite_configuration();
    end_case("R8 core reset", baseline);

    // Ring reset in each ring cycle of a register write
    begin_case("ring reset in each cycle of a ring-to-core transfer", baseline);
    for (int step = 0; step < 10; step++) begin
      fork
        traffic.ring_write(0, 8'h0D, 16'h300 + step, 0);
        begin
          repeat (step + 1) @(posedge ring_clk);
          ring_reset(50.0, 2.0);
        end
      join
      traffic.ring_read(0, 8'h00, 0);
      wait_idle("ring reset transfer");
    end
    rewrite_configuration();
    random_traffic(1);
    wait_idle("traffic after ring resets");
    end_case("ring reset transfer", baseline);

    // A read answered before a core reset keeps its data while the response waits for ring_out_ready
    // IDENT reads the same before and after the reset, so any response without the error flag must carry it.
    begin_case("IDENT read with its response held across a core reset", baseline);
    ring_out_ready_pct = 20;
    for (int step = 0; step < 12; step++) begin
      fork
        traffic.ring_read(0, 8'h00, 0);
        begin
          repeat (step + 6) @(posedge ring_clk);
          core_reset(core_min_ns, 0.05 + 0.07 * step);
        end
      join
      wait_idle("IDENT across core reset");
    end
    ring_out_ready_pct = 100;
    end_case("IDENT across core reset", baseline);
  endtask

  task automatic first_cycle_access_during_reset();
    while (!core_cleared)
      @(posedge core_clk);
    first_cycle_access();
  endtask

  // Register ring: registers, errors and pass-through
  task automatic run_ring();
    int baseline;
    ring_out_ready_pct = 60;
    ring_gap_pct = 30;
    begin_case("ring registers, errors and pass-through", baseline);
    for (int address = 0; address < 256; address += (address < 8'h60 ? 1 : 7))
      traffic.ring_read(0, address, 0);
    for (int address = 1; address <= 8'h14; address++)
      traffic.ring_write(0, address, address == 1 ? 32'h0000_04F9 : address == 2 ? 32'h0100_0200 : 32'h0000_8000 + address, 0);
    for (int address = 0; address <= 8'h60; address += 3)
      if (address > 8'h14)
        traffic.ring_write(0, address, 32'hFFFF_FFFF, 0);
    traffic.ring_write(0, 8'h00, 32'hFFFF_FFFF, 0);
    traffic.ring_write(0, 8'h20, 32'hFFFF_FFFF, 0);
    for (int address = 1; address <= 8'h14; address++)
      traffic.ring_read(0, address, 0);
    traffic.ring_read(0, 8'h00, 0);
    traffic.ring_read(0, 8'h20, 0);
    for (int i = 0; i < 24; i++) begin
      packet_t packet;
      packet.flits[0] = {2'(i % 4), 1'(i % 3 == 0), 5'(i % 4 == 2 ? 0 : 1 + i), 8'(i * 11)};
      packet.flits[1] = 16'($urandom);
      packet.flits[2] = 16'($urandom);
      packet.need_wb = 0;
      packet.need_col = 0;
      packet.need_trigger = 0;
      packet.delay = 0;
      if (packet.flits[0][15:14] < 2 && packet.flits[0][12:8] == 0)
        packet.flits[0][12:8] = 5'd9;
      traffic.ring_queue.push_back(packet);
      if (i % 5 == 0)
        traffic.ring_read(0, 8'h20, 0);
    end
    wait_idle("ring");

    // Copy into the active set and the status bit
    random_traffic(1);
    wait_idle("ring picture");
    for (int address = 8'h41; address <= 8'h54; address++)
      traffic.ring_read(0, address, 0);
    traffic.ring_read(0, 8'h20, 0);

    // Write both read-only registers while the copy status bit is set, which must leave it set
    traffic.ring_write(0, 8'h00, 32'h0000_0000, 0);
    traffic.ring_write(0, 8'h20, 32'h0000_0000, 0);
    traffic.ring_read(0, 8'h00, 0);
    traffic.ring_read(0, 8'h20, 0);
    traffic.ring_write(0, 8'h03, 32'h1234, 0);
    traffic.ring_read(0, 8'h20, 0);
    wait_idle("ring status");

    // Saturate the illegal beat count
    for (int i = 0; i < 270; i++) begin
      item_t beat;
      beat = traffic.item({128'b0, 4'(5 + i % 11), 60'($urandom)});
      void'(traffic.push_cu(beat));
      if (i % 9 == 0) begin
        beat = traffic.item('0);
        beat.data[95:92] = 4'(3 + i % 13);
        void'(traffic.push_wb(beat));
      end
    end
    wait_idle("illegal beats");
    traffic.ring_read(0, 8'h20, 0);
    wait_idle("status after illegal beats");
    $display("CASE illegal beats counted: %0d", model.illegal_beats);
    end_case("ring", baseline);

    // Case: a register write whose transfer meets a first-of-picture CTU start, one core cycle later in each step
    // The copy lands before the write, in its cycle or after it. Either way the active register must hold the written
    // value exactly when STATUS bit 0 is set, since the write is performed once.
    begin_case("ring write meeting a first-of-picture CTU start at each cycle of its transfer", baseline);
    ring_gap_pct = 0;
    ring_out_ready_pct = 100;
    copy_against_write();
    end_case("ring write against picture start", baseline);
  endtask

  function automatic item_t picture_start_beat();
    item_t beat;
    beat = traffic.item('0);
    beat.data[95:92] = 4'd1;
    beat.data[10] = 1'b1;
    beat.data[11] = 1'b1;
    return beat;
  endfunction

  task automatic copy_against_write();
    logic [31:0] previous;
    item_t beat;
    int after_write;
    int before_write;
    after_write = 0;
    before_write = 0;
    void'(model.register_read(8'h14, previous));
    for (int step = 0; step < 80; step++) begin
      logic [31:0] value;
      logic [31:0] active;
      logic [31:0] status;
      int writes;
      value = 32'h7100 + step;

      // Fill the next collocated buffer, so that the start takes effect a few cycles after it is accepted
      traffic.push_collocated(0, 0, traffic.picture);
      while (col_accepted < traffic.col_count)
        @(posedge core_clk);

      // Release the start step core cycles after the write's last flit
      beat = picture_start_beat();
      beat.need_trigger = trigger + 1;
      void'(traffic.push_wb(beat));
      writes = ring_writes_sent;
      traffic.ring_write(0, 8'h14, value, 0);
      while (ring_writes_sent == writes)
        @(posedge core_clk);
      repeat (step) @(posedge core_clk);
      trigger++;

      // Read the active copy and the status
      ring_probe = 1;
      traffic.ring_read(0, 8'h54, 0);
      traffic.ring_read(0, 8'h20, 0);
      wait_idle("ring write against picture start");
      ring_probe = 0;
      if (probe_values.size() != 2) begin
        fail($sformatf("step %0d: %0d probe reads answered, expected 2", step, probe_values.size()));
        probe_values.delete();
        continue;
      end
      active = probe_values.pop_front();
      status = probe_values.pop_front();
      $display("CASE step %0d: active %h, copy status bit %b", step, active, status[0]);
      if (active === value)
        after_write++;
      else if (active === previous)
        before_write++;
      else
        fail($sformatf("step %0d: active COL_REF1_POC[3] %h, expected %h or %h", step, active, previous, value));
      if (status[0] !== (active === value))
        fail($sformatf("step %0d: copy status bit %b with active COL_REF1_POC[3] %h after the write of %h",
                       step, status[0], active, value));
      previous = value;
    end
    $display("CASE copy after the write in %0d steps, before it or in its cycle in %0d", after_write, before_write);
    if (after_write == 0 || before_write == 0)
      fail("the CTU starts did not fall on both sides of the write");

    // Bring the model back in step: a write, then a start that waits for its response
    traffic.ring_write(0, 8'h14, 32'h0, 0);
    traffic.push_collocated(0, 0, traffic.picture);
    beat = picture_start_beat();
    beat.need_ring = traffic.ring_requests;
    void'(traffic.push_wb(beat));
    wait_idle("picture start after the write");
    traffic.ring_read(0, 8'h54, 0);
    traffic.ring_read(0, 8'h20, 0);
    wait_idle("active set after the write");
  endtask

  // Port handshakes against their clocks
  // The neighbor samples each valid and ready on the port's own clock, so a change between edges, as when a reset pin
  // falls, can be seen by part of its flops and missed by the rest. Every change must fall on a rising edge.
  realtime core_rise_at = -1.0;
  realtime core_fall_at = -1.0;
  realtime ring_rise_at = -1.0;
  realtime ring_fall_at = -1.0;
  bit port_edges_watched = 0;
  int core_port_moves = 0;
  int ring_port_moves = 0;

  always @(posedge core_clk)
    core_rise_at = $realtime;

  always @(negedge core_clk)
    core_fall_at = $realtime;

  always @(posedge ring_clk)
    ring_rise_at = $realtime;

  always @(negedge ring_clk)
    ring_fall_at = $realtime;

  // Accept a change in the time step of a rising edge, also before that edge has been recorded
  function automatic bit at_rising_edge(logic clock, realtime rise_at, realtime fall_at);
    return clock === 1'b1 && (rise_at == $realtime || rise_at < fall_at);
  endfunction

  // Watch from the second ring_clk edge, when both clocks have loaded the port masks
  initial begin
    repeat (2) @(posedge ring_clk);
    port_edges_watched = 1;
  end

  // Last values seen, for the report
  logic [5:0] core_ports_seen = '0;
  logic [1:0] ring_ports_seen = '0;

  always @(hyp_ready or cu_ready or wb_ready or col_ready or rate_valid or cand_valid) begin
    logic [5:0] now;
    now = {hyp_ready, cu_ready, wb_ready, col_ready, rate_valid, cand_valid};
    if (port_edges_watched) begin
      core_port_moves++;
      if (!at_rising_edge(core_clk, core_rise_at, core_fall_at))
        fail($sformatf("core port handshake changed %0.3f ns after a core_clk edge (core_rst_n %b): ready hyp cu wb col, valid rate cand from %b to %b",
                       $realtime - core_rise_at, core_rst_n, core_ports_seen, now));
    end
    core_ports_seen = now;
  end

  always @(ring_in_ready or ring_out_valid) begin
    logic [1:0] now;
    now = {ring_in_ready, ring_out_valid};
    if (port_edges_watched) begin
      ring_port_moves++;
      if (!at_rising_edge(ring_clk, ring_rise_at, ring_fall_at))
        fail($sformatf("ring port handshake changed %0.3f ns after a ring_clk edge (ring_rst_n %b): ring_in_ready, ring_out_valid from %b to %b",
                       $realtime - ring_rise_at, ring_rst_n, ring_ports_seen, now));
    end
    ring_ports_seen = now;
  end

  // Assert core_rst_n at a random phase while a rate record is moving
  task automatic core_reset_in_flight(real low_ns);
    real phase_ns;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      @(posedge core_clk);
      phase_ns = $urandom_range(1, int'(period_ns * 1000.0) - 1) / 1000.0;
      #(phase_ns);
      if (rate_valid === 1'b1 && rate_ready === 1'b1) begin
        $display("[%0d] CASE core_rst_n falls %0.3f ns after a core_clk edge with rate_valid and rate_ready high, low for %0.3f ns",
                 cycle, phase_ns, low_ns);
        core_rst_n = 0;
        #(low_ns);
        core_rst_n = 1;
        wait_cycles(6);
        return;
      end
    end
    fail("no rate record moved in 2000 cycles, core reset not applied");
  endtask

  // Assert ring_rst_n at a random phase while a flit is moving
  task automatic ring_reset_in_flight(real low_ns, output bit applied);
    real phase_ns;
    applied = 0;
    for (int attempt = 0; attempt < 500; attempt++) begin
      @(posedge ring_clk);
      phase_ns = $urandom_range(1, 9999) / 1000.0;
      #(phase_ns);
      if ((ring_out_valid === 1'b1 && ring_out_ready === 1'b1) || (ring_in_valid === 1'b1 && ring_in_ready === 1'b1)) begin
        $display("[%0d] CASE ring_rst_n falls %0.3f ns after a ring_clk edge with ring_in %b%b and ring_out %b%b, low for %0.3f ns",
                 cycle, phase_ns, ring_in_valid, ring_in_ready, ring_out_valid, ring_out_ready, low_ns);
        ring_rst_n = 0;
        #(low_ns);
        ring_rst_n = 1;
        repeat (5) @(posedge ring_clk);
        applied = 1;
        return;
      end
    end
    fail("no ring flit moved in 500 ring cycles, ring reset not applied");
  endtask

  // Each reset alone at random phases in traffic
  task automatic reset_phase_cases();
    int baseline;
    real core_min_ns;
    core_min_ns = 16 * period_ns > 50.0 ? 16 * period_ns : 50.0;

    // Core reset alone, with ring reads in flight
    begin_case("core reset alone at random phases, handshakes in flight", baseline);
    for (int trial = 0; trial < 3; trial++) begin
      random_traffic(1);
      for (int i = 0; i < 6; i++)
        traffic.ring_read(i % 3 == 0 ? 7 : 0, 8'h00 + i, 0);
      wait_cycles($urandom_range(200, 700));
      core_reset_in_flight(core_min_ns + $urandom_range(0, 2000) / 1000.0);
      wait_cycles(20);
      wait_idle("after core reset at a random phase");
      rewrite_configuration();
    end
    end_case("core reset at random phases", baseline);

    // Ring reset alone, with core traffic in flight
    begin_case("ring reset alone at random phases, handshakes in flight", baseline);
    for (int trial = 0; trial < 3; trial++) begin
      bit applied;
      bit given_up;
      given_up = 0;
      random_traffic(1);

      // Let the picture's settings land first, because a write cut by the ring reset may or may not take effect
      while (ring_responses < traffic.ring_requests)
        @(posedge core_clk);
      for (int i = 0; i < 12; i++)
        traffic.ring_read(i % 3 == 0 ? 7 : 0, 8'h00 + i, 0);
      wait_cycles($urandom_range(20, 120));
      fork
        begin
          ring_reset_in_flight(50.0 + $urandom_range(0, 10000) / 1000.0, applied);
          given_up = !applied;
        end
        begin
          while (!ring_cleared && !given_up)
            @(posedge ring_clk);
          if (!given_up) begin
            drop_ring_queue();
            traffic.ring_read(0, 8'h00, 0);
          end
        end
      join
      wait_idle("after ring reset at a random phase");
    end
    rewrite_configuration();
    end_case("ring reset at random phases", baseline);
    $display("[%0d] CASE port handshakes so far: %0d changes on core_clk ports, %0d on ring_clk ports", cycle,
             core_port_moves, ring_port_moves);
  endtask

  // Watchdog of the whole run
  initial begin
    #(2_000_000.0);
    fail("run time limit");
    verdict();
  end

  initial begin
    model = new();
    traffic = new(model);
    void'($value$plusargs("temporal_pct=%d", traffic.temporal_pct));
    void'($value$plusargs("junk=%d", junk));
    void'($value$plusargs("col_gap_pct=%d", col_gap_pct));
    start_resets();
    $display("[%0d] test %s, seed %0d, core clock %0.3f ns, ring phase %0.1f ns", cycle, test_name, seed, period_ns, ring_phase_ns);
    case (test_name)
      "workload": run_workload(0);
      "short_cu": run_workload(1);
      "shapes": run_shapes();
      "directed": begin
        directed_cases();
        store_order_cases();
        line_queue_case();
        above_row_case();
        list_cases();
      end
      "ahead": ahead_cases();
      "random": run_random();
      "reset": begin
        run_reset();
        reset_phase_cases();
        stale_store_case();
        reset_context_case();
      end
      "ring": run_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
