// Merge list builder
module merge_builder
  import jird_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  config_t      active_config,
  input  logic         picture_start,

  output logic         merge_accept,

  input  logic                       neighbor_valid,
  input  logic                       neighbor_amvp,
  input  logic [NEIGHBORS-1:0]       neighbor_available,
  input  logic [NEIGHBORS-1:0][85:0] neighbor_motion,

  input  logic         collocated_available,
  input  logic [85:0]  collocated_motion,

  input  logic         history_write_valid,
  input  logic         history_write_clear,
  input  logic [85:0]  history_write_motion,
  output logic [4:0][85:0] history_motion,
  output logic [2:0]   history_count,

  output logic         build_valid,
  output logic [1:0]   build_pair,
  output logic         build_even_write,
  output logic         build_odd_write,
  output logic [127:0] build_even_word,
  output logic [127:0] build_odd_word,
  output logic         build_last,
  output logic [2:0]   build_size
);

  // The history table is read four cycles after the neighbors arrive, so write-backs reach it through the same delay.
  localparam int HISTORY_DELAY = 4;
  localparam int REFRESH_CYCLES = 24;

  localparam logic [2:0] KIND_SPATIAL = 3'd0;
  localparam logic [2:0] KIND_TEMPORAL = 3'd1;
  localparam logic [2:0] KIND_HISTORY = 3'd2;
  localparam logic [2:0] KIND_PAIRWISE = 3'd3;
  localparam logic [2:0] KIND_ZERO = 3'd4;

  function automatic logic same_motion(input logic [85:0] first, input logic [85:0] second);
    return first[81:0] == second[81:0];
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

  function automatic logic [17:0] halve(input logic [18:0] sum);
    return 18'($signed(sum) >>> 1) + {17'd0, sum[18] & sum[0]};
  endfunction

  logic merge_clk;
  logic merge_in;
  logic m1_valid;
  logic m2_valid;
  logic m3_valid;
  logic [1:0] phase;
  logic streaming;

  // Gate the datapath clock
  clock_gate gate (
    .clk         (clk),
    .enable      (merge_in | m1_valid | m2_valid | m3_valid | streaming),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  assign merge_in = neighbor_valid & ~neighbor_amvp;

  // Hold merges while the scale factors are computed again
  // The neighbor store spaces merges three cycles apart, so every stage holds its merge for three cycles, which the list stream below relies on.
  logic [4:0] refresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh <= 5'(REFRESH_CYCLES);
    end else begin
      if (picture_start) begin
        refresh <= 5'(REFRESH_CYCLES);
      end else if (refresh != 5'd0) begin
        refresh <= refresh - 5'd1;
      end
    end
  end

  assign merge_accept = (refresh == 5'd0);

  // Clamp the picture constants
  logic [2:0] list_size;
  logic [2:0] references_l0;
  logic [2:0] references_l1;
  logic       b_picture;
  logic [2:0] zero_references;

  always_comb begin
    list_size = active_config.max_merge;
    if (list_size == 3'd0) begin
      list_size = 3'd1;
    end else if (list_size == 3'd7) begin
      list_size = 3'd6;
    end
    references_l0 = (active_config.refs_l0 > 3'd4) ? 3'd4 : active_config.refs_l0;
    references_l1 = (active_config.refs_l1 > 3'd4) ? 3'd4 : active_config.refs_l1;
    b_picture = (active_config.refs_l1 != 3'd0);
    zero_references = references_l0;
    if (b_picture && references_l1 < references_l0) begin
      zero_references = references_l1;
    end
  end

  // Compute the sixteen merge scale factors
  // One factor a cycle, for target list X, collocated list Y and collocated reference i, refreshed without end.
  logic [3:0]               factor_counter;
  logic [3:0]               factor_index_1;
  logic [3:0]               factor_index_2;
  logic [3:0]               factor_index_3;
  logic signed [7:0]        distance_col_1;
  logic signed [7:0]        distance_current_1;
  logic signed [7:0]        distance_current_2;
  logic                     same_distance_2;
  logic                     same_distance_3;
  logic signed [15:0]       reciprocal_1;
  logic signed [15:0]       reciprocal_2;
  logic signed [19:0]       product_low_3;
  logic signed [19:0]       product_high_3;
  logic [3:0]               factor_index_4;
  logic                     same_distance_4;
  logic signed [23:0]       product_4;
  logic signed [23:0]       rounded_4;
  logic [15:0][12:0]        factor;
  logic [15:0]              same_distance;
  logic                     no_backward;

  logic [7:0][15:0] reference_poc;
  logic [7:0][15:0] collocated_reference_poc;

  assign reference_poc = {active_config.ref_poc_l1, active_config.ref_poc_l0};
  assign collocated_reference_poc = {active_config.col_ref_poc_l1, active_config.col_ref_poc_l0};

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_counter <= '0;
    end else begin
      factor_counter <= factor_counter + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    factor_index_1 <= factor_counter;
    distance_col_1 <= clip_distance(active_config.col_poc, collocated_reference_poc[factor_counter[2:0]]);
    distance_current_1 <= clip_distance(active_config.poc, reference_poc[{factor_counter[3], 2'd0}]);

    factor_index_2 <= factor_index_1;
    reciprocal_2 <= reciprocal_1;
    distance_current_2 <= distance_current_1;
    same_distance_2 <= (distance_col_1 == distance_current_1);

    factor_index_3 <= factor_index_2;
    product_low_3 <= 20'($signed({1'b0, distance_current_2[3:0]}) * reciprocal_2);
    product_high_3 <= 20'($signed(distance_current_2[7:4]) * reciprocal_2);
    same_distance_3 <= same_distance_2;

    factor_index_4 <= factor_index_3;
    product_4 <= ($signed(24'(product_high_3)) <<< 4) + 24'(product_low_3);
    same_distance_4 <= same_distance_3;

    factor[factor_index_4] <= (rounded_4 > 24'sd4095) ? 13'd4095 : (rounded_4 < -24'sd4096) ? 13'h1000 : rounded_4[12:0];
    same_distance[factor_index_4] <= same_distance_4;
  end

  reciprocal_table factor_reciprocal (
    .distance   (distance_col_1),
    .reciprocal (reciprocal_1)
  );

  assign rounded_4 = (product_4 + 24'sd32) >>> 6;

  // Check for references after the current picture
  always_ff @(posedge clk) begin
    no_backward <= 1'b1;
    for (int target = 0; target < 8; target++) begin
      if (3'(target % 4) < ((target < 4) ? references_l0 : references_l1) && $signed(reference_poc[target]) > $signed(active_config.poc)) begin
        no_backward <= 1'b0;
      end
    end
  end

  // Prune the spatial candidates
  // The order is B1, A1, B0, A0, B2, and B2 joins only while fewer than four are kept.
  logic [4:0]        spatial_keep;
  logic [2:0]        spatial_kept_before_b2;
  logic [4:0][85:0]  ordered;
  logic [4:0][85:0]  m1_ordered;
  logic [4:0]        m1_keep;
  logic [3:0][85:0]  m1_spatial;
  logic [2:0]        m1_count;

  always_comb begin
    spatial_keep[0] = neighbor_available[NEIGHBOR_B1];
    spatial_keep[1] = neighbor_available[NEIGHBOR_A1] & ~(neighbor_available[NEIGHBOR_B1] & same_motion(neighbor_motion[NEIGHBOR_A1], neighbor_motion[NEIGHBOR_B1]));
    spatial_keep[2] = neighbor_available[NEIGHBOR_B0] & ~(neighbor_available[NEIGHBOR_B1] & same_motion(neighbor_motion[NEIGHBOR_B0], neighbor_motion[NEIGHBOR_B1]));
    spatial_keep[3] = neighbor_available[NEIGHBOR_A0] & ~(neighbor_available[NEIGHBOR_A1] & same_motion(neighbor_motion[NEIGHBOR_A0], neighbor_motion[NEIGHBOR_A1]));
    spatial_kept_before_b2 = {2'b0, spatial_keep[0]} + {2'b0, spatial_keep[1]} + {2'b0, spatial_keep[2]} + {2'b0, spatial_keep[3]};
    spatial_keep[4] = neighbor_available[NEIGHBOR_B2]
                    & ~(neighbor_available[NEIGHBOR_A1] & same_motion(neighbor_motion[NEIGHBOR_B2], neighbor_motion[NEIGHBOR_A1]))
                    & ~(neighbor_available[NEIGHBOR_B1] & same_motion(neighbor_motion[NEIGHBOR_B2], neighbor_motion[NEIGHBOR_B1]))
                    & (spatial_kept_before_b2 != 3'd4);
    ordered[0] = neighbor_motion[NEIGHBOR_B1];
    ordered[1] = neighbor_motion[NEIGHBOR_A1];
    ordered[2] = neighbor_motion[NEIGHBOR_B0];
    ordered[3] = neighbor_motion[NEIGHBOR_A0];
    ordered[4] = neighbor_motion[NEIGHBOR_B2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= merge_in;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (merge_in) begin
      m1_ordered <= ordered;
      m1_keep <= spatial_keep;
      m1_count <= spatial_kept_before_b2 + {2'b0, spatial_keep[4]};
    end
  end

  // Pack the kept spatial candidates
  // The registers hold the neighbors in pruning order, and the packed list is formed from them for the later stages,
  // which read it while the merge stays in place for three cycles.
  always_comb begin
    logic [2:0] slot;
    m1_spatial = '0;
    slot = '0;
    for (int source = 0; source < 5; source++) begin
      if (m1_keep[source] && slot < 3'd4) begin
        m1_spatial[slot[1:0]] = m1_ordered[source];
        slot = slot + 3'd1;
      end
    end
  end

  // Pick the collocated motion and its scale factors
  logic [85:0]        collocated;
  logic [1:0]         collocated_list;
  logic [1:0][17:0]   collocated_x;
  logic [1:0][17:0]   collocated_y;
  logic [1:0][3:0]    collocated_factor_index;
  logic               m2_temporal;
  logic               m2_b_picture;
  logic [1:0][12:0]   m2_factor;
  logic [1:0]         m2_same;
  logic [1:0][17:0]   m2_x;
  logic [1:0][17:0]   m2_y;

  always_comb begin
    collocated = collocated_motion;
    for (int target = 0; target < 2; target++) begin
      if (collocated[80] && !collocated[81]) begin
        collocated_list[target] = 1'b0;
      end else if (collocated[81] && !collocated[80]) begin
        collocated_list[target] = 1'b1;
      end else if (no_backward) begin
        collocated_list[target] = 1'(target);
      end else begin
        collocated_list[target] = active_config.collocated_from_l0;
      end
      collocated_x[target] = collocated_list[target] ? collocated[53:36] : collocated[17:0];
      collocated_y[target] = collocated_list[target] ? collocated[71:54] : collocated[35:18];
      collocated_factor_index[target] = {1'(target), collocated_list[target], collocated_list[target] ? collocated[77:76] : collocated[73:72]};
    end
  end

  always_ff @(posedge merge_clk) begin
    if (m1_valid) begin
      m2_temporal <= active_config.temporal_enable & collocated_available;
      m2_b_picture <= b_picture;
    end
  end

  // Multiply in three parts, then round and clip
  // Each product is split at bits 6 and 12 of the vector to keep a stage within the cycle.
  logic [1:0][1:0][17:0] scaled;
  logic                  m3_temporal;
  logic                  m3_b_picture;

  always_ff @(posedge merge_clk) begin
    if (m2_valid) begin
      m3_temporal <= m2_temporal;
      m3_b_picture <= m2_b_picture;
    end
  end

  for (genvar target = 0; target < 2; target++) begin : g_target
    always_ff @(posedge merge_clk) begin
      if (m1_valid) begin
        m2_factor[target] <= factor[collocated_factor_index[target]];
        m2_same[target] <= same_distance[collocated_factor_index[target]];
        m2_x[target] <= collocated_x[target];
        m2_y[target] <= collocated_y[target];
      end
    end

    for (genvar component = 0; component < 2; component++) begin : g_component
      logic [17:0]        vector;
      logic               ceiling;
      logic signed [19:0] low;
      logic signed [19:0] middle;
      logic signed [18:0] high;
      logic               negative;
      logic [17:0]        held_vector;
      logic               same;
      logic signed [31:0] product;
      logic signed [23:0] shifted;

      assign vector = (component == 0) ? m2_x[target] : m2_y[target];

      // Scale a stored 131071 as 131072
      // A compressed component of 64 or more is even, so 131071 only comes from the store's clip of 131072. The
      // product is then the factor times 32 in the high part alone, and the equal-distance copy keeps 131071.
      assign ceiling = (vector == 18'h1ffff);

      always_ff @(posedge merge_clk) begin
        if (m2_valid) begin
          low <= ceiling ? 20'sd0 : 20'($signed(m2_factor[target]) * $signed({1'b0, vector[5:0]}));
          middle <= ceiling ? 20'sd0 : 20'($signed(m2_factor[target]) * $signed({1'b0, vector[11:6]}));
          high <= ceiling ? 19'($signed({m2_factor[target], 5'd0})) : 19'($signed(m2_factor[target]) * $signed(vector[17:12]));
          negative <= m2_factor[target][12] ^ vector[17];
          held_vector <= vector;
          same <= m2_same[target];
        end
      end

      assign product = ($signed(32'(high)) <<< 12) + ($signed(32'(middle)) <<< 6) + 32'(low) + 32'sd127 + 32'(negative);
      assign shifted = 24'(product >>> 8);
      assign scaled[target][component] = same ? held_vector
                                       : (shifted > 24'sd131071) ? 18'h1ffff
                                       : (shifted < -24'sd131072) ? 18'h20000
                                       : shifted[17:0];
    end
  end

  // Read the history table and lay out the list
  logic [85:0]       temporal_motion;
  logic [4:0]        history_keep;
  logic [2:0]        limit_spatial;
  logic              take_temporal;
  logic [2:0]        before_history;
  logic [2:0]        history_room;
  logic [4:0]        history_take;
  logic [4:0][2:0]   history_position;
  logic [2:0]        after_history;
  logic              take_pairwise;
  logic [2:0]        before_zero;
  logic [4:0][2:0]   kept_before;
  logic [2:0]        kept_total;

  // Prune the history and count the kept entries ahead of each entry
  // Each count is formed on its own instead of through a chain, to keep the list layout within the cycle.
  always_comb begin
    for (int entry = 0; entry < 5; entry++) begin
      history_keep[entry] = (3'(entry) < history_count);
      if (entry < 2) begin
        if (m1_keep[0] && same_motion(history_motion[entry], m1_ordered[0])) begin
          history_keep[entry] = 1'b0;
        end
        if (m1_keep[1] && same_motion(history_motion[entry], m1_ordered[1])) begin
          history_keep[entry] = 1'b0;
        end
      end
    end
    for (int entry = 0; entry < 5; entry++) begin
      kept_before[entry] = '0;
      for (int earlier = 0; earlier < entry; earlier++) begin
        kept_before[entry] = kept_before[entry] + {2'b0, history_keep[earlier]};
      end
    end
    kept_total = kept_before[4] + {2'b0, history_keep[4]};
  end

  always_comb begin
    temporal_motion = '0;
    temporal_motion[17:0] = scaled[0][0];
    temporal_motion[35:18] = scaled[0][1];
    temporal_motion[80] = 1'b1;
    if (m3_b_picture) begin
      temporal_motion[53:36] = scaled[1][0];
      temporal_motion[71:54] = scaled[1][1];
      temporal_motion[81] = 1'b1;
    end
  end

  always_comb begin
    logic [2:0] taken;
    limit_spatial = (m1_count < list_size) ? m1_count : list_size;
    take_temporal = m3_temporal & (limit_spatial < list_size);
    before_history = limit_spatial + {2'b0, take_temporal};
    history_room = (before_history < list_size - 3'd1) ? (list_size - 3'd1 - before_history) : 3'd0;
    for (int entry = 0; entry < 5; entry++) begin
      history_position[entry] = before_history + kept_before[entry];
      history_take[entry] = history_keep[entry] & (kept_before[entry] < history_room);
    end
    taken = (kept_total < history_room) ? kept_total : history_room;
    after_history = before_history + taken;
    take_pairwise = (after_history >= 3'd2) & (after_history < list_size);
    before_zero = after_history + {2'b0, take_pairwise};
  end

  // Decide where candidates 0 and 1 come from
  // One-hot: spatial, temporal, first taken history entry, second taken history entry.
  logic [1:0][3:0] leading_select;

  always_comb begin
    if (limit_spatial != 3'd0) begin
      leading_select[0] = 4'b0001;
    end else if (take_temporal) begin
      leading_select[0] = 4'b0010;
    end else begin
      leading_select[0] = 4'b0100;
    end
    if (limit_spatial > 3'd1) begin
      leading_select[1] = 4'b0001;
    end else if (take_temporal && limit_spatial == 3'd1) begin
      leading_select[1] = 4'b0010;
    end else if (take_temporal || limit_spatial == 3'd1) begin
      leading_select[1] = 4'b0100;
    end else begin
      leading_select[1] = 4'b1000;
    end
  end

  logic [3:0][85:0]  source_spatial;
  logic [85:0]       source_temporal;
  logic [4:0][85:0]  source_history;
  logic [2:0]        source_spatial_count;
  logic              source_take_temporal;
  logic [1:0][3:0]   source_leading;
  logic [4:0]        source_history_take;
  logic [4:0][2:0]   source_history_position;
  logic              source_take_pairwise;
  logic [2:0]        source_pairwise_position;
  logic [2:0]        source_zero_position;
  logic [2:0]        source_size;
  logic [2:0]        source_zero_references;
  logic              source_b_picture;
  logic [85:0]       pairwise;
  logic [85:0]       pairwise_held;
  logic [1:0]        pairwise_both;
  logic [1:0][1:0][18:0] pairwise_sum;

  always_ff @(posedge merge_clk) begin
    if (m3_valid) begin
      source_spatial <= m1_spatial;
      source_temporal <= temporal_motion;
      source_history <= history_motion;
      source_spatial_count <= limit_spatial;
      source_take_temporal <= take_temporal;
      source_leading <= leading_select;
      source_history_take <= history_take;
      source_history_position <= history_position;
      source_take_pairwise <= take_pairwise;
      source_pairwise_position <= after_history;
      source_zero_position <= before_zero;
      source_size <= list_size;
      source_zero_references <= zero_references;
      source_b_picture <= m3_b_picture;
    end
  end

  // Stream the list two candidates a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
      phase <= '0;
    end else if (m3_valid) begin
      streaming <= 1'b1;
      phase <= '0;
    end else if (streaming) begin
      phase <= phase + 2'd1;
      if (phase == 2'd2) begin
        streaming <= 1'b0;
      end
    end
  end

  logic [1:0][85:0] candidate;
  logic [1:0][2:0]  candidate_kind;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [2:0]  position;
    logic [2:0]  zero_index;
    logic [1:0]  zero_reference;
    logic [85:0] zero_motion;
    logic [85:0] history_pick;

    assign position = {phase, 1'b0} + 3'(half);
    assign zero_index = position - source_zero_position;
    assign zero_reference = (zero_index < source_zero_references) ? zero_index[1:0] : 2'd0;

    always_comb begin
      zero_motion = '0;
      zero_motion[73:72] = zero_reference;
      zero_motion[80] = 1'b1;
      if (source_b_picture) begin
        zero_motion[77:76] = zero_reference;
        zero_motion[81] = 1'b1;
      end
      history_pick = '0;
      for (int entry = 0; entry < 5; entry++) begin
        if (source_history_take[entry] && source_history_position[entry] == position) begin
          history_pick = source_history[entry];
        end
      end
    end

    always_comb begin
      if (position < source_spatial_count) begin
        candidate[half] = source_spatial[position[1:0]];
        candidate_kind[half] = KIND_SPATIAL;
      end else if (source_take_temporal && position == source_spatial_count) begin
        candidate[half] = source_temporal;
        candidate_kind[half] = KIND_TEMPORAL;
      end else if (source_take_pairwise && position == source_pairwise_position) begin
        candidate[half] = pairwise;
        candidate_kind[half] = KIND_PAIRWISE;
      end else if (position >= source_zero_position) begin
        candidate[half] = zero_motion;
        candidate_kind[half] = KIND_ZERO;
      end else begin
        candidate[half] = history_pick;
        candidate_kind[half] = KIND_HISTORY;
      end
    end
  end

  // Pick candidates 0 and 1 for the average
  // Their positions are fixed, so they come from the first two taken history entries at most, and the pairwise candidate is never among them.
  logic [1:0][85:0] leading;
  logic [4:0]       history_first;
  logic [4:0]       history_second;
  logic [85:0]      history_first_motion;
  logic [85:0]      history_second_motion;

  assign history_first = source_history_take & (~source_history_take + 5'd1);
  assign history_second = (source_history_take & ~history_first) & (~(source_history_take & ~history_first) + 5'd1);

  always_comb begin
    history_first_motion = '0;
    history_second_motion = '0;
    for (int entry = 0; entry < 5; entry++) begin
      history_first_motion = history_first_motion | ({86{history_first[entry]}} & source_history[entry]);
      history_second_motion = history_second_motion | ({86{history_second[entry]}} & source_history[entry]);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_leading
    assign leading[half] = ({86{source_leading[half][0]}} & source_spatial[half])
                         | ({86{source_leading[half][1]}} & source_temporal)
                         | ({86{source_leading[half][2]}} & history_first_motion)
                         | ({86{source_leading[half][3]}} & history_second_motion);
  end

  // Average the first two candidates
  // Candidates 0 and 1 leave in the first stream cycle and the average is needed from the second, so the sums are registered
  // in the first cycle and halved in the second.
  for (genvar list = 0; list < 2; list++) begin : g_pairwise
    logic first_used;
    logic second_used;

    assign first_used = leading[0][80 + list];
    assign second_used = leading[1][80 + list];

    always_ff @(posedge merge_clk) begin
      if (streaming && phase == 2'd0) begin
        pairwise_both[list] <= first_used & second_used;
        for (int component = 0; component < 2; component++) begin
          pairwise_sum[list][component] <= 19'($signed(leading[0][36*list + 18*component +: 18])) + 19'($signed(leading[1][36*list + 18*component +: 18]));
        end
        if (first_used) begin
          pairwise_held[36*list +: 36] <= leading[0][36*list +: 36];
          pairwise_held[72 + 4*list +: 4] <= leading[0][72 + 4*list +: 4];
        end else if (second_used) begin
          pairwise_held[36*list +: 36] <= leading[1][36*list +: 36];
          pairwise_held[72 + 4*list +: 4] <= leading[1][72 + 4*list +: 4];
        end else begin
          pairwise_held[36*list +: 36] <= '0;
          pairwise_held[72 + 4*list +: 4] <= '0;
        end
        pairwise_held[80 + list] <= first_used | second_used;
      end
    end
  end

  // Keep the filter index only where both candidates have it, and clear the weight
  always_ff @(posedge merge_clk) begin
    if (streaming && phase == 2'd0) begin
      pairwise_held[85] <= leading[0][85] & leading[1][85];
      pairwise_held[84:82] <= '0;
    end
  end

  always_comb begin
    pairwise = pairwise_held;
    for (int list = 0; list < 2; list++) begin
      if (pairwise_both[list]) begin
        pairwise[36*list +: 18] = halve(pairwise_sum[list][0]);
        pairwise[36*list + 18 +: 18] = halve(pairwise_sum[list][1]);
      end
    end
  end

  // Register the pair for the candidate store
  // The candidate store's write port lies at the far corner, so the pair leaves from flops one cycle after it is picked.
  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= streaming;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (streaming) begin
      build_pair <= phase;
      build_even_write <= ({phase, 1'b0} < source_size);
      build_odd_write <= ({phase, 1'b1} < source_size);
      build_last <= (phase == 2'd2);
      build_size <= source_size;
      build_even_word <= '0;
      build_even_word[85:0] <= candidate[0];
      build_even_word[106:104] <= candidate_kind[0];
      build_odd_word <= '0;
      build_odd_word[85:0] <= candidate[1];
      build_odd_word[106:104] <= candidate_kind[1];
    end
  end

  // Delay history updates to the stage that reads the table
  logic [HISTORY_DELAY-1:0]        delay_valid;
  logic [HISTORY_DELAY-1:0]        delay_clear;
  logic [HISTORY_DELAY-1:0][85:0]  delay_motion;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[HISTORY_DELAY-2:0], history_write_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_clear <= {delay_clear[HISTORY_DELAY-2:0], history_write_clear};
    delay_motion <= {delay_motion[HISTORY_DELAY-2:0], history_write_motion};
  end

  // Update the history table in one cycle
  // Drop an equal entry, or the oldest when full, and put the new motion first.
  logic [85:0] update_motion;
  logic        update_inter;
  logic [4:0]  update_match;
  logic        update_found;
  logic [4:0]  update_shift;

  assign update_motion = delay_motion[HISTORY_DELAY-1];
  assign update_inter = update_motion[80] | update_motion[81];

  always_comb begin
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < 5; entry++) begin
      update_match[entry] = (3'(entry) < history_count) & same_motion(history_motion[entry], update_motion);
    end
    for (int entry = 0; entry < 5; entry++) begin
      update_shift[entry] = ~found;
      found = found | update_match[entry];
    end
    update_found = found;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_count <= '0;
    end else if (delay_valid[HISTORY_DELAY-1]) begin
      if (delay_clear[HISTORY_DELAY-1]) begin
        history_count <= '0;
      end else if (update_inter && !update_found && history_count != 3'd5) begin
        history_count <= history_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[HISTORY_DELAY-1] && !delay_clear[HISTORY_DELAY-1] && update_inter) begin
      history_motion[0] <= update_motion;
      for (int entry = 1; entry < 5; entry++) begin
        if (update_shift[entry]) begin
          history_motion[entry] <= history_motion[entry - 1];
        end
      end
    end
  end

endmodule
