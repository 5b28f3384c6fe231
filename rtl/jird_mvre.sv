// Jird-MVRE top
module jird_mvre
  import jird_pkg::*;
#(
  parameter int LANES = 2,
  parameter logic [4:0] NODE = 5'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         hyp_valid,
  output logic         hyp_ready,
  input  logic [191:0] hyp_data,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [63:0]  cu_data,

  output logic         rate_valid,
  input  logic         rate_ready,
  output logic [255:0] rate_data,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [127:0] cand_data,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [95:0]  wb_data,

  input  logic         col_valid,
  output logic         col_ready,
  input  logic [127:0] col_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data
);

  // Tie off the scan outputs
  // Scan flops and chains are inserted in the layout flow, which drives these ports.
  assign scan_out = '0;

  // Time the resets
  logic reset;
  logic ring_reset;
  logic hold;
  logic ring_hold;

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

  // Hold the handshakes at the ports during reset
  // No beat is offered or taken while a domain is held, whatever state its flops started in (*Jird-MVRE interface*,
  // *Resets*). This is the only reset mask at the ports. It is taken from register copies of the reset stages, never
  // from the reset tree, so it changes only at a clock edge.
  logic hyp_ready_unit;
  logic cu_ready_unit;
  logic rate_valid_unit;
  logic cand_valid_unit;
  logic wb_ready_unit;
  logic col_ready_unit;
  logic ring_in_ready_unit;
  logic ring_out_valid_unit;

  assign hyp_ready      = hyp_ready_unit & ~hold;
  assign cu_ready       = cu_ready_unit & ~hold;
  assign rate_valid     = rate_valid_unit & ~hold;
  assign cand_valid     = cand_valid_unit & ~hold;
  assign wb_ready       = wb_ready_unit & ~hold;
  assign col_ready      = col_ready_unit & ~hold;
  assign ring_in_ready  = ring_in_ready_unit & ~ring_hold;
  assign ring_out_valid = ring_out_valid_unit & ~ring_hold;

  // Shared state
  config_t     active_config;
  cost_table_t cost_table;
  logic        picture_start;
  logic        illegal_cu_beat;
  logic        illegal_wb_beat;

  // CU stream
  logic        context_valid;
  logic [63:0] context_beat;
  logic        request_accepted;
  logic        request_valid;
  logic        request_issue;
  logic        request_issued;
  logic        request_amvp;
  logic        issued_amvp;
  logic        issued_small;
  logic [4:0]  request_tag;
  logic [9:0]  request_x;
  logic [9:0]  request_y;
  logic [9:0]  request_x_right;
  logic [10:0] request_x_after;
  logic [10:0] request_y_below;
  logic        request_below_in_row;
  logic [3:0]  request_center_x;
  logic [3:0]  request_center_y;
  logic        read_valid;
  logic        read_ready;
  logic [4:0]  read_slot;
  logic [7:0]  read_mask;
  logic [3:0]      amvp_pending_valid;
  logic [3:0][4:0] amvp_pending_tag;

  // AMVP sources to the predictor table
  logic        amvp_valid;
  logic        amvp_ready;
  logic        amvp_amvr_enable;
  logic [4:0]  amvp_tag;
  logic        amvp_first;
  logic        amvp_last;
  logic        amvp_list;
  logic [1:0]  amvp_ref;
  cost_table_t amvp_costs;
  logic [35:0] amvp_source_a;
  logic        amvp_source_a_valid;
  logic [35:0] amvp_source_b;
  logic        amvp_source_b_valid;
  logic [35:0] amvp_fill_0;
  logic [35:0] amvp_fill_1;

  // CU intake
  cu_intake cu_intake (
    .clk                  (core_clk),
    .reset                (reset),
    .cu_valid             (cu_valid),
    .cu_ready             (cu_ready_unit),
    .cu_data              (cu_data),
    .context_valid        (context_valid),
    .context_beat         (context_beat),
    .request_accepted     (request_accepted),
    .request_valid        (request_valid),
    .request_issue        (request_issue),
    .request_issued       (request_issued),
    .request_amvp         (request_amvp),
    .issued_amvp          (issued_amvp),
    .issued_small         (issued_small),
    .request_tag          (request_tag),
    .request_x            (request_x),
    .request_y            (request_y),
    .request_x_right      (request_x_right),
    .request_x_after      (request_x_after),
    .request_y_below      (request_y_below),
    .request_below_in_row (request_below_in_row),
    .request_center_x     (request_center_x),
    .request_center_y     (request_center_y),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_slot            (read_slot),
    .read_mask            (read_mask),
    .amvp_valid           (amvp_valid),
    .amvp_ready           (amvp_ready),
    .amvp_first           (amvp_first),
    .amvp_pending_valid   (amvp_pending_valid),
    .amvp_pending_tag     (amvp_pending_tag),
    .illegal_cu_beat      (illegal_cu_beat)
  );

  // Neighbor motion
  logic        merge_accept;
  logic        amvp_accept;
  logic        record_accept;
  logic        build_accept;
  logic        collocated_swap;
  logic        next_complete;
  logic [15:0] next_landed;
  logic        lookup_valid;
  logic        lookup_read;
  logic        lookup_entry;
  logic        lookup_c0_valid;
  logic        lookup_c0_next;
  logic [7:0]  lookup_c0_index;
  logic        lookup_c1_valid;
  logic        lookup_c1_next;
  logic [7:0]  lookup_c1_index;
  logic        history_write_valid;
  logic        history_write_clear;
  logic [85:0] history_write_motion;
  logic                       neighbor_valid;
  logic                       neighbor_amvp;
  logic [NEIGHBORS-1:0]       neighbor_available;
  logic [NEIGHBORS-1:0][85:0] neighbor_motion;

  neighbor_store neighbor_store (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .wb_valid             (wb_valid),
    .wb_ready             (wb_ready_unit),
    .wb_data              (wb_data),
    .active_config        (active_config),
    .picture_start        (picture_start),
    .illegal_wb_beat      (illegal_wb_beat),
    .request_accepted     (request_accepted),
    .request_valid        (request_valid),
    .request_issue        (request_issue),
    .request_amvp         (request_amvp),
    .request_x            (request_x),
    .request_y            (request_y),
    .request_x_right      (request_x_right),
    .request_x_after      (request_x_after),
    .request_y_below      (request_y_below),
    .request_below_in_row (request_below_in_row),
    .request_center_x     (request_center_x),
    .request_center_y     (request_center_y),
    .merge_accept         (merge_accept),
    .amvp_accept          (amvp_accept),
    .record_accept        (record_accept),
    .build_accept         (build_accept),
    .collocated_swap      (collocated_swap),
    .next_complete        (next_complete),
    .next_landed          (next_landed),
    .lookup_valid         (lookup_valid),
    .lookup_read          (lookup_read),
    .lookup_entry         (lookup_entry),
    .lookup_c0_valid      (lookup_c0_valid),
    .lookup_c0_next       (lookup_c0_next),
    .lookup_c0_index      (lookup_c0_index),
    .lookup_c1_valid      (lookup_c1_valid),
    .lookup_c1_next       (lookup_c1_next),
    .lookup_c1_index      (lookup_c1_index),
    .history_write_valid  (history_write_valid),
    .history_write_clear  (history_write_clear),
    .history_write_motion (history_write_motion),
    .neighbor_valid       (neighbor_valid),
    .neighbor_amvp        (neighbor_amvp),
    .neighbor_available   (neighbor_available),
    .neighbor_motion      (neighbor_motion)
  );

  // Collocated motion
  logic        collocated_available;
  logic [85:0] collocated_motion;

  collocated_store collocated_store (
    .clk                  (core_clk),
    .reset                (reset),
    .col_valid            (col_valid),
    .col_ready            (col_ready_unit),
    .col_data             (col_data),
    .collocated_swap      (collocated_swap),
    .next_complete        (next_complete),
    .next_landed          (next_landed),
    .lookup_valid         (lookup_valid),
    .lookup_read          (lookup_read),
    .lookup_entry         (lookup_entry),
    .lookup_small         (issued_small),
    .lookup_c0_valid      (lookup_c0_valid),
    .lookup_c0_next       (lookup_c0_next),
    .lookup_c0_index      (lookup_c0_index),
    .lookup_c1_valid      (lookup_c1_valid),
    .lookup_c1_next       (lookup_c1_next),
    .lookup_c1_index      (lookup_c1_index),
    .collocated_available (collocated_available),
    .collocated_motion    (collocated_motion)
  );

  // Merge list
  logic [4:0][85:0] history_motion;
  logic [2:0]       history_count;
  logic             build_valid;
  logic [1:0]       build_pair;
  logic             build_even_write;
  logic             build_odd_write;
  logic [127:0]     build_even_word;
  logic [127:0]     build_odd_word;
  logic             build_last;
  logic [2:0]       build_size;

  merge_builder merge_builder (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .active_config        (active_config),
    .picture_start        (picture_start),
    .merge_accept         (merge_accept),
    .neighbor_valid       (neighbor_valid),
    .neighbor_amvp        (neighbor_amvp),
    .neighbor_available   (neighbor_available),
    .neighbor_motion      (neighbor_motion),
    .collocated_available (collocated_available),
    .collocated_motion    (collocated_motion),
    .history_write_valid  (history_write_valid),
    .history_write_clear  (history_write_clear),
    .history_write_motion (history_write_motion),
    .history_motion       (history_motion),
    .history_count        (history_count),
    .build_valid          (build_valid),
    .build_pair           (build_pair),
    .build_even_write     (build_even_write),
    .build_odd_write      (build_odd_write),
    .build_even_word      (build_even_word),
    .build_odd_word       (build_odd_word),
    .build_last           (build_last),
    .build_size           (build_size)
  );

  // Candidate store and port
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_space;

  candidate_store candidate_store (
    .clk               (core_clk),
    .reset             (reset),
    .request_issued    (request_issued),
    .request_amvp      (issued_amvp),
    .request_tag       (request_tag),
    .build_valid       (build_valid),
    .build_pair        (build_pair),
    .build_even_write  (build_even_write),
    .build_odd_write   (build_odd_write),
    .build_even_word   (build_even_word),
    .build_odd_word    (build_odd_word),
    .build_last        (build_last),
    .build_size        (build_size),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_slot         (read_slot),
    .read_mask         (read_mask),
    .build_accept      (build_accept),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_space        (beat_space)
  );

  candidate_output candidate_output (
    .clk        (core_clk),
    .reset      (reset),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_space (beat_space),
    .cand_valid (cand_valid_unit),
    .cand_ready (cand_ready),
    .cand_data  (cand_data)
  );

  // Merge cost
  logic         merge_record_valid;
  logic         merge_record_ready;
  logic [127:0] merge_record;

  merge_cost merge_cost (
    .clk                (core_clk),
    .reset              (reset),
    .active_config      (active_config),
    .cost_table         (cost_table),
    .request_issued     (request_issued),
    .request_amvp       (issued_amvp),
    .request_tag        (request_tag),
    .record_accept      (record_accept),
    .merge_record_valid (merge_record_valid),
    .merge_record_ready (merge_record_ready),
    .merge_record       (merge_record)
  );

  // AMVP sources
  amvp_builder amvp_builder (
    .clk                  (core_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .active_config        (active_config),
    .picture_start        (picture_start),
    .cost_table           (cost_table),
    .request_issued       (request_issued),
    .request_amvp         (issued_amvp),
    .request_tag          (request_tag),
    .amvp_accept          (amvp_accept),
    .neighbor_valid       (neighbor_valid),
    .neighbor_amvp        (neighbor_amvp),
    .neighbor_available   (neighbor_available),
    .neighbor_motion      (neighbor_motion),
    .collocated_available (collocated_available),
    .collocated_motion    (collocated_motion),
    .history_motion       (history_motion),
    .history_count        (history_count),
    .amvp_valid           (amvp_valid),
    .amvp_ready           (amvp_ready),
    .amvp_amvr_enable     (amvp_amvr_enable),
    .amvp_tag             (amvp_tag),
    .amvp_first           (amvp_first),
    .amvp_last            (amvp_last),
    .amvp_list            (amvp_list),
    .amvp_ref             (amvp_ref),
    .amvp_costs           (amvp_costs),
    .amvp_source_a        (amvp_source_a),
    .amvp_source_a_valid  (amvp_source_a_valid),
    .amvp_source_b        (amvp_source_b),
    .amvp_source_b_valid  (amvp_source_b_valid),
    .amvp_fill_0          (amvp_fill_0),
    .amvp_fill_1          (amvp_fill_1)
  );

  // Context costs
  context_cost context_cost (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .context_valid (context_valid),
    .context_beat  (context_beat),
    .cost_table    (cost_table)
  );

  // Predictor sets
  logic [1:0]                    release_sets;
  logic [1:0]                    set_building;
  logic [1:0]                    set_complete;
  logic [1:0][4:0]               set_tag;
  logic                          older_set;
  predictor_sources_t [1:0][7:0] sources;
  lane_costs_t [1:0]             costs;

  predictor_table predictor_table (
    .clk                 (core_clk),
    .reset               (reset),
    .amvr_enable         (amvp_amvr_enable),
    .amvp_valid          (amvp_valid),
    .amvp_ready          (amvp_ready),
    .amvp_tag            (amvp_tag),
    .amvp_first          (amvp_first),
    .amvp_last           (amvp_last),
    .amvp_list           (amvp_list),
    .amvp_ref            (amvp_ref),
    .amvp_costs          (amvp_costs),
    .amvp_source_a       (amvp_source_a),
    .amvp_source_a_valid (amvp_source_a_valid),
    .amvp_source_b       (amvp_source_b),
    .amvp_source_b_valid (amvp_source_b_valid),
    .amvp_fill_0         (amvp_fill_0),
    .amvp_fill_1         (amvp_fill_1),
    .release_sets        (release_sets),
    .set_building        (set_building),
    .set_complete        (set_complete),
    .set_tag             (set_tag),
    .older_set           (older_set),
    .sources             (sources),
    .costs               (costs)
  );

  // Hypothesis intake
  logic                   lane_hold;
  logic [2:0]             unknown_tag_increment;
  logic [LANES-1:0]       issue_token;
  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0]       issue_error;
  logic [LANES-1:0]       issue_set;
  logic [LANES-1:0][2:0]  issue_reference;
  logic [LANES-1:0][35:0] issue_mv;
  logic [LANES-1:0][4:0]  issue_tag;
  logic [LANES-1:0]       issue_last;

  hyp_intake #(
    .LANES (LANES)
  ) hyp_intake (
    .clk                   (core_clk),
    .reset                 (reset),
    .hyp_valid             (hyp_valid),
    .hyp_ready             (hyp_ready_unit),
    .hyp_data              (hyp_data),
    .set_building          (set_building),
    .set_complete          (set_complete),
    .set_tag               (set_tag),
    .older_set             (older_set),
    .amvp_pending_valid    (amvp_pending_valid),
    .amvp_pending_tag      (amvp_pending_tag),
    .lane_hold             (lane_hold),
    .issue_token           (issue_token),
    .issue_valid           (issue_valid),
    .issue_error           (issue_error),
    .issue_set             (issue_set),
    .issue_reference       (issue_reference),
    .issue_mv              (issue_mv),
    .issue_tag             (issue_tag),
    .issue_last            (issue_last),
    .release_sets          (release_sets),
    .unknown_tag_increment (unknown_tag_increment)
  );

  // Cost lanes
  logic [LANES-1:0]       result_token;
  logic [LANES-1:0][31:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cost_lane cost_lane (
      .clk             (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .hold            (lane_hold),
      .issue_token     (issue_token[lane]),
      .issue_valid     (issue_valid[lane]),
      .issue_error     (issue_error[lane]),
      .issue_set       (issue_set[lane]),
      .issue_reference (issue_reference[lane]),
      .issue_mv        (issue_mv[lane]),
      .issue_tag       (issue_tag[lane]),
      .issue_last      (issue_last[lane]),
      .sources         (sources),
      .costs           (costs),
      .result_token    (result_token[lane]),
      .result          (result[lane])
    );
  end

  // Rate records
  rate_output #(
    .LANES (LANES)
  ) rate_output (
    .clk                (core_clk),
    .reset              (reset),
    .result_token       (result_token),
    .result             (result),
    .lane_hold          (lane_hold),
    .merge_record_valid (merge_record_valid),
    .merge_record_ready (merge_record_ready),
    .merge_record       (merge_record),
    .rate_valid         (rate_valid_unit),
    .rate_ready         (rate_ready),
    .rate_data          (rate_data)
  );

  // Register ring
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  ring_node #(
    .NODE (NODE)
  ) ring_node (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .reset_n         (ring_rst_n),
    .core_reset_n    (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready_unit),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid_unit),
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

  config_regs config_regs (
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
    .picture_start         (picture_start),
    .illegal_cu_beat       (illegal_cu_beat),
    .illegal_wb_beat       (illegal_wb_beat),
    .unknown_tag_increment (unknown_tag_increment),
    .active_config         (active_config)
  );

endmodule
