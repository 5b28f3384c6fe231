// AMVP predictor source builder
module amvp_builder
  import jird_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  config_t      active_config,
  input  logic         picture_start,
  input  cost_table_t  cost_table,

  input  logic         request_issued,
  input  logic         request_amvp,
  input  logic [4:0]   request_tag,
  output logic         amvp_accept,

  input  logic                       neighbor_valid,
  input  logic                       neighbor_amvp,
  input  logic [NEIGHBORS-1:0]       neighbor_available,
  input  logic [NEIGHBORS-1:0][85:0] neighbor_motion,

  input  logic         collocated_available,
  input  logic [85:0]  collocated_motion,

  input  logic [4:0][85:0] history_motion,
  input  logic [2:0]   history_count,

  output logic         amvp_valid,
  input  logic         amvp_ready,
  output logic         amvp_amvr_enable,
  output logic [4:0]   amvp_tag,
  output logic         amvp_first,
  output logic         amvp_last,
  output logic         amvp_list,
  output logic [1:0]   amvp_ref,
  output cost_table_t  amvp_costs,
  output logic [35:0]  amvp_source_a,
  output logic         amvp_source_a_valid,
  output logic [35:0]  amvp_source_b,
  output logic         amvp_source_b_valid,
  output logic [35:0]  amvp_fill_0,
  output logic [35:0]  amvp_fill_1
);

  localparam int SETTLE_CYCLES = 4;
  localparam int STAGES = 7;

  // Motion without weight and filter index, references cut to two bits
  typedef struct packed {
    logic        use1;
    logic        use0;
    logic [1:0]  ref1;
    logic [1:0]  ref0;
    logic [35:0] mv1;
    logic [35:0] mv0;
  } compact_t;

  typedef struct packed {
    logic [4:0]             tag;
    cost_table_t            costs;
    logic [NEIGHBORS-1:0]   spatial_available;
    compact_t [NEIGHBORS-1:0] spatial;
    logic                   collocated_available;
    compact_t               collocated;
    logic [2:0]             history_count;
    compact_t [4:0]         history;
  } request_t;

  function automatic compact_t compact(input logic [85:0] motion);
    compact_t result;
    result.mv0 = motion[35:0];
    result.mv1 = motion[71:36];
    result.ref0 = motion[73:72];
    result.ref1 = motion[77:76];
    result.use0 = motion[80];
    result.use1 = motion[81];
    return result;
  endfunction

  function automatic logic signed [7:0] clip_distance(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic signed [16:0] difference;
    difference = $signed({minuend[15], minuend}) - $signed({subtrahend[15], subtrahend});
    if (difference > 17'sd127) begin
      return 8'sd127;
    end else if (difference < -17'sd128) begin
      return -8'sd128;
    end
    return difference[7:0];
  endfunction

  // Derive the picture constants
  // Index t = {list, reference} names a reference picture of the current picture, index n one of the collocated picture.
  // The constants follow the active set only while no request is held, so every request keeps its picture's values.
  logic [7:0][15:0] reference_poc;
  logic [7:0][15:0] collocated_reference_poc;
  logic [7:0][7:0]  target_distance;
  logic [7:0][7:0]  collocated_distance;
  logic [7:0][7:0]  same_picture;
  logic [7:0][7:0]  same_upper;
  logic             no_backward;
  logic [7:0]       later_reference;
  logic             collocated_from_l0;
  logic             temporal_enable;
  logic             constants_follow;
  logic [1:0]       allocated;
  config_t          picture;

  // Copy the active set next to the builder
  // The copy lags by one cycle, and requests wait at least four cycles after a picture start, so the constants still see the new set.
  always_ff @(posedge clk) begin
    picture <= active_config;
  end

  assign reference_poc = {picture.ref_poc_l1, picture.ref_poc_l0};
  assign collocated_reference_poc = {picture.col_ref_poc_l1, picture.col_ref_poc_l0};

  for (genvar target = 0; target < 8; target++) begin : g_target
    logic later;

    assign later = ($signed(reference_poc[target]) > $signed(picture.poc)) & (3'(target % 4) < ((target < 4) ? picture.refs_l0 : picture.refs_l1));

    always_ff @(posedge clk) begin
      if (constants_follow) begin
        target_distance[target] <= clip_distance(picture.poc, reference_poc[target]);
        collocated_distance[target] <= clip_distance(picture.col_poc, collocated_reference_poc[target]);
        for (int other = 0; other < 8; other++) begin
          if (other > target) begin
            same_upper[target][other] <= (reference_poc[target] == reference_poc[other]);
          end
        end
        later_reference[target] <= later;
      end
    end
  end

  assign constants_follow = (allocated == 2'b00);

  always_ff @(posedge clk) begin
    if (constants_follow) begin
      collocated_from_l0 <= picture.collocated_from_l0;
      temporal_enable <= picture.temporal_enable;
      amvp_amvr_enable <= picture.amvr_enable;
    end
  end

  // Mirror the equality matrix, which is symmetric
  for (genvar target = 0; target < 8; target++) begin : g_mirror
    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other > target) begin : g_upper
        assign same_picture[target][other] = same_upper[target][other];
      end else if (other < target) begin : g_lower
        assign same_picture[target][other] = same_upper[other][target];
      end else begin : g_diagonal
        assign same_picture[target][other] = 1'b1;
      end
    end
  end

  assign no_backward = ~(|later_reference);

  // Allocate one of two request buffers as the request is issued
  request_t [1:0]    buffer;
  logic [1:0]        filled;
  logic              picture_pending;
  logic [4:0]        issued_tag;
  logic              allocate_pointer;
  logic              build_pointer;
  logic              issue_request;
  logic [5:1]        intake_valid;
  logic [5:1]        intake_buffer;
  logic [2:0]        settle;
  logic              release_buffer;
  logic              release_index;
  logic              stall;
  logic              issue;
  logic [2:0]        reference_index;
  logic              pipe_clk;
  logic [STAGES-1:1] stage_valid;

  // Take the request in the cycle after its issue, while the intake still holds it
  assign issue_request = request_issued & request_amvp;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= '0;
      settle <= 3'(SETTLE_CYCLES);
      picture_pending <= 1'b0;
    end else begin
      intake_valid <= {intake_valid[4:1], issue_request};
      if (picture_start) begin
        settle <= 3'(SETTLE_CYCLES);
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (picture_start) begin
        picture_pending <= 1'b1;
      end else if (constants_follow) begin
        picture_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    intake_buffer <= {intake_buffer[4:1], allocate_pointer};
  end

  assign amvp_accept = (allocated != 2'b11) & (settle == 3'd0) & ~picture_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      filled <= '0;
      allocate_pointer <= 1'b0;
    end else begin
      if (issue_request) begin
        allocated[allocate_pointer] <= 1'b1;
        allocate_pointer <= ~allocate_pointer;
      end
      if (intake_valid[5]) begin
        filled[intake_buffer[5]] <= 1'b1;
      end
      if (issue && reference_index == 3'd7) begin
        filled[build_pointer] <= 1'b0;
      end
      if (release_buffer) begin
        allocated[release_index] <= 1'b0;
      end
    end
  end

  // Fill the buffer as the request moves through the neighbor fetch
  compact_t [NEIGHBORS-1:0] spatial_compact;
  compact_t [4:0]           history_compact;

  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_spatial
    assign spatial_compact[neighbor] = compact(neighbor_motion[neighbor]);
  end

  for (genvar entry = 0; entry < 5; entry++) begin : g_history
    assign history_compact[entry] = compact(history_motion[entry]);
  end

  // Take the tag with the request and the costs one cycle later
  // A snapshot right behind the request can change the cost table at the edge of this capture, which still takes the
  // old costs, so the capture must not move later. Taking the costs a cycle after the tag keeps the wide enables off
  // the request flop.
  always_ff @(posedge clk) begin
    if (issue_request) begin
      issued_tag <= request_tag;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (intake_valid[1] && intake_buffer[1] == 1'(index)) begin
        buffer[index].tag <= issued_tag;
        buffer[index].costs <= cost_table;
      end
      if (intake_valid[2] && intake_buffer[2] == 1'(index)) begin
        buffer[index].spatial_available <= neighbor_available;
        buffer[index].spatial <= spatial_compact;
      end
      if (intake_valid[3] && intake_buffer[3] == 1'(index)) begin
        buffer[index].collocated_available <= collocated_available;
        buffer[index].collocated <= compact(collocated_motion);
      end
      if (intake_valid[5] && intake_buffer[5] == 1'(index)) begin
        buffer[index].history_count <= history_count;
        buffer[index].history <= history_compact;
      end
    end
  end

  // Issue one reference a cycle

  assign stall = amvp_valid & ~amvp_ready;
  assign issue = filled[build_pointer] & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      reference_index <= '0;
      build_pointer <= 1'b0;
    end else if (issue) begin
      reference_index <= reference_index + 3'd1;
      if (reference_index == 3'd7) begin
        build_pointer <= ~build_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[STAGES-2:1], issue};
    end
  end

  // Gate the pipeline clock
  // The clock stops while the predictor table holds the output, which freezes every stage.
  clock_gate gate (
    .clk         (clk),
    .enable      (~stall & (issue | (|stage_valid))),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  typedef struct packed {
    logic        buffer;
    logic [2:0]  reference_index;
    logic        temporal;
    logic        same;
    logic [35:0] vector;
  } stage_t;

  stage_t [STAGES-1:1]     stage;
  request_t                issued;
  logic                    target_list;
  logic                    collocated_list;
  logic [2:0]              collocated_index;
  logic [7:0][7:0]         issued_target_distance;
  logic [7:0][7:0]         issued_collocated_distance;
  logic signed [7:0]       distance_target;
  logic signed [7:0]       distance_collocated;
  logic signed [7:0]       p2_distance_target;
  logic signed [7:0]       p1_distance_target;
  logic signed [7:0]       p1_distance_collocated;
  logic signed [15:0]      reciprocal;
  logic signed [15:0]      p2_reciprocal;
  logic signed [19:0]      p3_low;
  logic signed [19:0]      p3_high;
  logic signed [23:0]      p4_product;
  logic signed [23:0]      rounded;
  logic signed [12:0]      p5_factor;
  logic [1:0][19:0]        p6_low;
  logic [1:0][19:0]        p6_middle;
  logic [1:0][18:0]        p6_high;
  logic [1:0]              p6_negative;

  // Select the collocated vector for the target list
  assign issued = build_pointer ? buffer[1] : buffer[0];
  assign issued_target_distance = target_distance;
  assign issued_collocated_distance = collocated_distance;
  assign target_list = reference_index[2];

  always_comb begin
    if (issued.collocated.use0 && !issued.collocated.use1) begin
      collocated_list = 1'b0;
    end else if (issued.collocated.use1 && !issued.collocated.use0) begin
      collocated_list = 1'b1;
    end else if (no_backward) begin
      collocated_list = target_list;
    end else begin
      collocated_list = collocated_from_l0;
    end
    collocated_index = {collocated_list, collocated_list ? issued.collocated.ref1 : issued.collocated.ref0};
    distance_target = issued_target_distance[reference_index];
    distance_collocated = issued_collocated_distance[collocated_index];
  end

  always_ff @(posedge pipe_clk) begin
    stage[1].buffer <= build_pointer;
    stage[1].reference_index <= reference_index;
    stage[1].temporal <= temporal_enable & issued.collocated_available;
    stage[1].same <= 1'b0;
    stage[1].vector <= collocated_list ? issued.collocated.mv1 : issued.collocated.mv0;
    p1_distance_target <= distance_target;
    p1_distance_collocated <= distance_collocated;
  end

  // Scale by the POC distances
  reciprocal_table scale_reciprocal (
    .distance   (p1_distance_collocated),
    .reciprocal (reciprocal)
  );

  assign rounded = (p4_product + 24'sd32) >>> 6;

  // Compare the two distances from their registers as the reference enters stage 2
  always_ff @(posedge pipe_clk) begin
    stage[STAGES-1:2] <= stage[STAGES-2:1];
    stage[2].same <= (p1_distance_target == p1_distance_collocated);
    p2_reciprocal <= reciprocal;
    p2_distance_target <= p1_distance_target;
    p3_low <= 20'($signed({1'b0, p2_distance_target[3:0]}) * p2_reciprocal);
    p3_high <= 20'($signed(p2_distance_target[7:4]) * p2_reciprocal);
    p4_product <= ($signed(24'(p3_high)) <<< 4) + 24'(p3_low);
    p5_factor <= (rounded > 24'sd4095) ? 13'sd4095 : (rounded < -24'sd4096) ? -13'sd4096 : rounded[12:0];
  end

  for (genvar component = 0; component < 2; component++) begin : g_product
    logic ceiling;

    // Scale a stored 131071 as 131072
    // The store clips a compressed 131072 to 131071, which no other compressed value can be, so the product is the
    // factor times 32 in the high part alone. The equal-distance copy keeps 131071.
    assign ceiling = (stage[5].vector[18*component +: 18] == 18'h1ffff);

    always_ff @(posedge pipe_clk) begin
      p6_low[component] <= ceiling ? 20'sd0 : 20'(p5_factor * $signed({1'b0, stage[5].vector[18*component +: 6]}));
      p6_middle[component] <= ceiling ? 20'sd0 : 20'(p5_factor * $signed({1'b0, stage[5].vector[18*component + 6 +: 6]}));
      p6_high[component] <= ceiling ? 19'($signed({p5_factor, 5'd0})) : 19'(p5_factor * $signed(stage[5].vector[18*component + 12 +: 6]));
      p6_negative[component] <= p5_factor[12] ^ stage[5].vector[18*component + 17];
    end
  end

  // Choose the sources of the reference
  request_t         final_request;
  logic [2:0]       final_reference;
  logic [35:0]      scaled;
  logic [35:0]      source_a;
  logic             source_a_valid;
  logic [35:0]      source_b;
  logic             source_b_valid;
  logic [35:0]      history_first;
  logic [35:0]      history_second;
  logic [35:0]      fill_0;
  logic [35:0]      fill_1;

  assign final_request = stage[6].buffer ? buffer[1] : buffer[0];
  assign final_reference = stage[6].reference_index;

  for (genvar component = 0; component < 2; component++) begin : g_round
    logic signed [31:0] product;
    logic signed [23:0] shifted;

    assign product = ($signed(32'($signed(p6_high[component]))) <<< 12) + ($signed(32'($signed(p6_middle[component]))) <<< 6) + 32'($signed(p6_low[component])) + 32'sd127 + 32'(p6_negative[component]);
    assign shifted = 24'(product >>> 8);
    assign scaled[18*component +: 18] = stage[6].same ? stage[6].vector[18*component +: 18]
                                      : (shifted > 24'sd131071) ? 18'h1ffff
                                      : (shifted < -24'sd131072) ? 18'h20000
                                      : shifted[17:0];
  end

  // A neighbor qualifies through its target list first, then the other list.
  function automatic logic [36:0] qualify(input compact_t motion, input logic present, input logic list, input logic [7:0] same);
    logic [2:0] own;
    logic [2:0] other;
    own = list ? {1'b1, motion.ref1} : {1'b0, motion.ref0};
    other = list ? {1'b0, motion.ref0} : {1'b1, motion.ref1};
    if (present && (list ? motion.use1 : motion.use0) && same[own]) begin
      return {1'b1, list ? motion.mv1 : motion.mv0};
    end
    if (present && (list ? motion.use0 : motion.use1) && same[other]) begin
      return {1'b1, list ? motion.mv0 : motion.mv1};
    end
    return '0;
  endfunction

  // Qualify the neighbors one stage ahead
  // The list bit selects between the two vectors of five sources, so it is taken from stage 5 and the results are registered.
  request_t                   early_request;
  logic [7:0]                 same;
  logic [NEIGHBORS-1:0][36:0] neighbor;

  assign early_request = stage[5].buffer ? buffer[1] : buffer[0];
  assign same = same_picture[stage[5].reference_index];

  always_ff @(posedge pipe_clk) begin
    for (int index = 0; index < NEIGHBORS; index++) begin
      neighbor[index] <= qualify(early_request.spatial[index], early_request.spatial_available[index], stage[5].reference_index[2], same);
    end
  end

  // Pick the first two history vectors one stage ahead
  // The table is taken from its oldest entry, at most four entries, and each entry gives its target-list vector and
  // then its other-list vector where it refers to the target picture. Entry 0 is the newest, so a full table leaves it
  // out. Only the one-hot picks are registered, and the vectors are read from the request buffer in the next stage.
  logic [4:0]      history_considered;
  logic [4:0][1:0] history_match;
  logic [9:0]      history_order;
  logic [9:0]      order_first;
  logic [9:0]      order_rest;
  logic [9:0]      order_second;
  logic [4:0][1:0] history_first_pick;
  logic [4:0][1:0] history_second_pick;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      history_considered[index] = (3'(index) < early_request.history_count) & ((index != 0) | (early_request.history_count != 3'd5));
      history_match[index][0] = history_considered[index] & early_request.history[index].use0 & same[{1'b0, early_request.history[index].ref0}];
      history_match[index][1] = history_considered[index] & early_request.history[index].use1 & same[{1'b1, early_request.history[index].ref1}];
      history_order[2*(4 - index)] = history_match[index][stage[5].reference_index[2]];
      history_order[2*(4 - index) + 1] = history_match[index][~stage[5].reference_index[2]];
    end
  end

  assign order_first = history_order & (~history_order + 10'd1);
  assign order_rest = history_order & ~order_first;
  assign order_second = order_rest & (~order_rest + 10'd1);

  always_ff @(posedge pipe_clk) begin
    for (int index = 0; index < 5; index++) begin
      for (int list = 0; list < 2; list++) begin
        if (1'(list) == stage[5].reference_index[2]) begin
          history_first_pick[index][list] <= order_first[2*(4 - index)];
          history_second_pick[index][list] <= order_second[2*(4 - index)];
        end else begin
          history_first_pick[index][list] <= order_first[2*(4 - index) + 1];
          history_second_pick[index][list] <= order_second[2*(4 - index) + 1];
        end
      end
    end
  end

  always_comb begin
    source_a_valid = neighbor[NEIGHBOR_A0][36] | neighbor[NEIGHBOR_A1][36];
    source_a = neighbor[NEIGHBOR_A0][36] ? neighbor[NEIGHBOR_A0][35:0] : neighbor[NEIGHBOR_A1][35:0];
    source_b_valid = neighbor[NEIGHBOR_B0][36] | neighbor[NEIGHBOR_B1][36] | neighbor[NEIGHBOR_B2][36];
    source_b = neighbor[NEIGHBOR_B0][36] ? neighbor[NEIGHBOR_B0][35:0] : neighbor[NEIGHBOR_B1][36] ? neighbor[NEIGHBOR_B1][35:0] : neighbor[NEIGHBOR_B2][35:0];
    history_first = '0;
    history_second = '0;
    for (int index = 0; index < 5; index++) begin
      history_first = history_first | ({36{history_first_pick[index][0]}} & final_request.history[index].mv0) | ({36{history_first_pick[index][1]}} & final_request.history[index].mv1);
      history_second = history_second | ({36{history_second_pick[index][0]}} & final_request.history[index].mv0) | ({36{history_second_pick[index][1]}} & final_request.history[index].mv1);
    end
    if (stage[6].temporal) begin
      fill_0 = scaled;
      fill_1 = history_first;
    end else begin
      fill_0 = history_first;
      fill_1 = history_second;
    end
  end

  // Register the reference for the predictor table
  always_ff @(posedge clk) begin
    if (reset) begin
      amvp_valid <= 1'b0;
    end else if (!stall) begin
      amvp_valid <= stage_valid[6];
    end
  end

  always_ff @(posedge pipe_clk) begin
    amvp_tag <= final_request.tag;
    amvp_first <= (final_reference == 3'd0);
    amvp_last <= (final_reference == 3'd7);
    amvp_list <= final_reference[2];
    amvp_ref <= final_reference[1:0];
    amvp_costs <= final_request.costs;
    amvp_source_a <= source_a;
    amvp_source_a_valid <= source_a_valid;
    amvp_source_b <= source_b;
    amvp_source_b_valid <= source_b_valid;
    amvp_fill_0 <= fill_0;
    amvp_fill_1 <= fill_1;
    release_index <= stage[6].buffer;
  end

  // Free the buffer once its last reference is taken
  assign release_buffer = amvp_valid & amvp_ready & amvp_last;

endmodule
