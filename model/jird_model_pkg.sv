// Jird-MVRE reference model
package jird_model_pkg;

  typedef logic [95:0] motion_t;
  typedef motion_t collocated_ctu_t [256];

  typedef struct {
    motion_t motion;
    int kind;
  } candidate_t;

  // AMVP sources of one reference of one list
  typedef struct {
    bit a_valid;
    bit b_valid;
    longint a_x;
    longint a_y;
    longint b_x;
    longint b_y;
    longint fill_x [2];
    longint fill_y [2];
  } sources_t;

  typedef struct {
    int tag;
    sources_t sources [2][4];
    int cost [8][2];
    bit amvr;
  } predictor_set_t;

  typedef struct {
    int size;
    candidate_t candidates [6];
  } slot_t;

  localparam int KIND_SPATIAL = 0;
  localparam int KIND_TEMPORAL = 1;
  localparam int KIND_HISTORY = 2;
  localparam int KIND_PAIRWISE = 3;
  localparam int KIND_ZERO = 4;

  // Field helpers
  function automatic longint sign18(logic [17:0] value);
    longint result;
    result = longint'(value);
    if (value[17])
      result = result - 262144;
    return result;
  endfunction

  function automatic longint mv_x(motion_t motion, int list);
    return list == 0 ? sign18(motion[17:0]) : sign18(motion[53:36]);
  endfunction

  function automatic longint mv_y(motion_t motion, int list);
    return list == 0 ? sign18(motion[35:18]) : sign18(motion[71:54]);
  endfunction

  function automatic int ref_index(motion_t motion, int list);
    return list == 0 ? int'(motion[75:72]) : int'(motion[79:76]);
  endfunction

  function automatic bit uses(motion_t motion, int list);
    return list == 0 ? motion[80] : motion[81];
  endfunction

  function automatic bit inter(motion_t motion);
    return motion[80] | motion[81];
  endfunction

  function automatic bit same_motion(motion_t first, motion_t second);
    return first[81:0] == second[81:0];
  endfunction

  function automatic motion_t make_motion(bit use0, bit use1, int ref0, int ref1,
                                          longint x0, longint y0, longint x1, longint y1);
    motion_t motion;
    motion = '0;
    motion[17:0] = x0[17:0];
    motion[35:18] = y0[17:0];
    motion[53:36] = x1[17:0];
    motion[71:54] = y1[17:0];
    motion[75:72] = ref0[3:0];
    motion[79:76] = ref1[3:0];
    motion[80] = use0;
    motion[81] = use1;
    return motion;
  endfunction

  function automatic longint clip3(longint low, longint high, longint value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int floor_log2(longint value);
    int result;
    result = 0;
    while (value > 1) begin
      value = value >>> 1;
      result++;
    end
    return result;
  endfunction

  // Round to the AMVR precision of shift s, halves toward zero
  function automatic longint round_mv(longint value, int shift);
    longint offset;
    longint sum;
    offset = longint'(1) << (shift - 1);
    if (value >= 0)
      offset = offset - 1;
    sum = value + offset;
    sum = sum >>> shift;
    return sum << shift;
  endfunction

  // Round a collocated MV component to the motion storage format, H.266 8.5.2.15
  // The largest positive class rounds to 131072, which is kept here as it is and clipped only by the copy at equal
  // POC distances.
  function automatic longint stored_mv(longint value);
    longint sign;
    int scale;
    longint result;
    sign = value < 0 ? -1 : 0;
    scale = floor_log2((value ^ sign) | 31) - 5;
    if (scale < 0)
      return value;
    result = ((value + ((longint'(1) << scale) >>> 1)) >>> scale) <<< scale;
    return result;
  endfunction

  // Scale a collocated MV by the POC distances
  function automatic longint scale_mv(longint mv, int td, int tb);
    longint tx;
    longint factor;
    longint product;
    longint magnitude;
    longint sign;
    if (td == tb)
      return clip3(-131072, 131071, mv);
    tx = (16384 + ((td < 0 ? -td : td) >>> 1)) / td;
    factor = clip3(-4096, 4095, (longint'(tb) * tx + 32) >>> 6);
    product = factor * mv;
    magnitude = product < 0 ? -product : product;
    sign = product > 0 ? 1 : (product < 0 ? -1 : 0);
    return clip3(-131072, 131071, sign * ((magnitude + 127) >>> 8));
  endfunction

  function automatic int poc_of(logic [31:0] register_value);
    return int'(signed'(register_value[15:0]));
  endfunction

  class jird_model;

    // Configuration
    logic [31:0] pending [32];
    logic [31:0] active [32];
    bit copied = 0;
    int unknown_tags = 0;
    int illegal_beats = 0;

    // Context costs
    int cost_table [64];
    int bin_cost [8][2];
    logic [59:0] context_first = '0;
    bit context_first_seen = 0;
    int snapshots = 0;

    // Motion state
    motion_t motion_map [int];
    motion_t history [$];
    motion_t collocated_current [256];
    // Complete buffers still to be swapped in, 256 entries each, oldest first
    motion_t collocated_buffers [$];
    motion_t collocated_partial [256];
    bit collocated_written [256];
    int collocated_count = 0;
    int unplanned_starts = 0;
    int ctu_column = 0;
    int ctu_row = 0;
    int pictures = 0;

    // Uses of the list rules, for the random runs' report
    int rounded_temporal = 0;
    int ceiling_temporal = 0;
    int small_temporal = 0;
    int history_fills = 0;
    int history_pairs = 0;
    int pairwise_hpel [3] = '{0, 0, 0};

    // Write-back parser
    bit wb_motion_next = 0;
    logic [95:0] wb_header = '0;

    // CU stream
    slot_t slots [32];
    string slot_note [32];
    predictor_set_t predictor_sets [$];

    // Expected outputs
    logic [127:0] expected_merge [$];
    logic [127:0] expected_hypothesis [$];
    logic [127:0] expected_candidate [$];
    string merge_note [$];
    string hypothesis_note [$];
    string note;
    string temporal_note;

    function new();
      for (int i = 0; i < 64; i++)
        cost_table[i] = $rtoi(-32.0 * $ln((i + 0.5) / 64.0) / $ln(2.0) + 0.5);
      reset();
    endfunction

    // Core reset
    function void reset();
      foreach (pending[i]) begin
        pending[i] = '0;
        active[i] = '0;
      end
      pending[1] = 32'h05A;
      pending[2] = 32'h0870_0F00;
      active[1] = pending[1];
      active[2] = pending[2];
      copied = 0;
      unknown_tags = 0;
      illegal_beats = 0;
      foreach (bin_cost[i, b])
        bin_cost[i][b] = 32;
      context_first = '0;
      context_first_seen = 0;
      snapshots = 0;
      motion_map.delete();
      history.delete();
      foreach (collocated_written[i]) begin
        collocated_written[i] = 0;
        collocated_current[i] = 'x;
        collocated_partial[i] = 'x;
      end
      collocated_buffers.delete();
      collocated_count = 0;
      unplanned_starts = 0;
      ctu_column = 0;
      ctu_row = 0;
      wb_motion_next = 0;
      foreach (slots[i])
        slots[i].size = 0;
      predictor_sets.delete();
      expected_merge.delete();
      expected_hypothesis.delete();
      expected_candidate.delete();
      merge_note.delete();
      hypothesis_note.delete();
    endfunction

    // Active configuration fields
    function bit amvr_enable();
      return active[1][0];
    endfunction

    function int max_merge();
      return int'(active[1][3:1]);
    endfunction

    function bit temporal_enable();
      return active[1][4];
    endfunction

    function int references(int list);
      return list == 0 ? int'(active[1][8:6]) : int'(active[1][11:9]);
    endfunction

    function bit b_picture();
      return active[1][11:9] != 0;
    endfunction

    function int width();
      return int'(active[2][12:0]);
    endfunction

    function int height();
      return int'(active[2][28:16]);
    endfunction

    function int current_poc();
      return poc_of(active[3]);
    endfunction

    function int reference_poc(int list, int index);
      return poc_of(active[(list == 0 ? 4 : 8) + (index & 3)]);
    endfunction

    function int collocated_ref_poc(int list, int index);
      return poc_of(active[(list == 0 ? 13 : 17) + (index & 3)]);
    endfunction

    // Register access from the ring, core side
    function bit register_read(int address, output logic [31:0] value);
      value = '0;
      if (address == 8'h00)
        value = 32'h4A4D_5652;
      else if (address >= 8'h01 && address <= 8'h14)
        value = pending[address];
      else if (address == 8'h20)
        value = {8'h00, illegal_beats[7:0], unknown_tags[7:0], 7'h00, copied};
      else if (address >= 8'h41 && address <= 8'h54)
        value = active[address - 8'h40];
      else
        return 1;
      return 0;
    endfunction

    function bit register_write(int address, logic [31:0] value);
      logic [31:0] mask;
      if (address < 8'h01 || address > 8'h14)
        return 1;
      mask = address == 8'h01 ? 32'h0000_0FFF : (address == 8'h02 ? 32'h1FFF_1FFF : 32'h0000_FFFF);
      pending[address] = value & mask;
      copied = 0;
      return 0;
    endfunction

    function void count_illegal();
      if (illegal_beats < 255)
        illegal_beats++;
    endfunction

    function int bin(int context_index, int value);
      return bin_cost[context_index][value];
    endfunction

    // Collocated fetch
    // Take every beat in the order the fetch will send it, not when it is accepted, because a held CTU start and a
    // request waiting for its C0 entry both read entries that arrive after them.
    function void plan_collocated(logic [127:0] data);
      int index;
      index = int'(data[103:96]);
      collocated_partial[index] = data[95:0];
      if (!collocated_written[index])
        collocated_count++;
      collocated_written[index] = 1;
      if (collocated_count < 256)
        return;

      // Close the buffer once all 256 entries are written
      foreach (collocated_partial[i])
        collocated_buffers.push_back(collocated_partial[i]);
      foreach (collocated_written[i]) begin
        collocated_written[i] = 0;
        collocated_partial[i] = 'x;
      end
      collocated_count = 0;
    endfunction

    function motion_t collocated_next_entry(int index);
      if (collocated_buffers.size() > 0)
        return collocated_buffers[index];
      return collocated_partial[index];
    endfunction

    // Write-back stream
    function void wb_beat(logic [95:0] data);
      if (wb_motion_next) begin
        wb_motion_next = 0;
        write_cu(int'(wb_header[9:0]), int'(wb_header[19:10]), int'(wb_header[24:20]) + 1,
                 int'(wb_header[29:25]) + 1, data);
        return;
      end
      case (data[95:92])
        4'd1: ctu_start(data);
        4'd2: begin
          wb_header = data;
          wb_motion_next = 1;
        end
        default: count_illegal();
      endcase
    endfunction

    function void ctu_start(logic [95:0] data);
      ctu_column = int'(data[4:0]);
      ctu_row = int'(data[9:5]);

      // Swap in the next buffer, which the block waits for
      if (collocated_buffers.size() > 0) begin
        foreach (collocated_current[i])
          collocated_current[i] = collocated_buffers.pop_front();
      end else begin
        unplanned_starts++;
        foreach (collocated_current[i])
          collocated_current[i] = 'x;
      end
      if (data[10])
        history.delete();
      if (data[11]) begin
        active = pending;
        copied = 1;
        motion_map.delete();
        pictures++;
      end
    endfunction

    function void write_cu(int x, int y, int w, int h, motion_t motion);
      int found;
      for (int j = y; j < y + h; j++)
        for (int i = x; i < x + w; i++)
          motion_map[j * 1024 + i] = motion;
      if (!inter(motion))
        return;
      found = -1;
      foreach (history[i])
        if (same_motion(history[i], motion))
          found = i;
      if (found >= 0)
        history.delete(found);
      else if (history.size() == 5)
        void'(history.pop_front());
      history.push_back(motion);
    endfunction

    // Neighbor availability
    function bit neighbor(int x, int y, int cu_y, bit below_left, output motion_t motion);
      motion = '0;
      if (x < 0 || y < 0 || x * 4 >= width() || y * 4 >= height())
        return 0;
      if (below_left && (y * 4) / 128 != (cu_y * 4) / 128)
        return 0;
      if (!motion_map.exists(y * 1024 + x))
        return 0;
      motion = motion_map[y * 1024 + x];
      return inter(motion);
    endfunction

    // Collocated entry of a picture position, from the buffer of its CTU
    function bit collocated_entry(int px, int py, output motion_t motion);
      int column;
      int row;
      int index;
      column = px / 128;
      row = py / 128;
      index = 16 * ((px % 128) / 8) + (py % 128) / 8;
      motion = '0;
      if (column == ctu_column && row == ctu_row)
        motion = collocated_current[index];
      else if ((column == ctu_column + 1 && row == ctu_row) ||
               (column == 0 && row == ctu_row + 1 && (ctu_column + 1) * 128 >= width()))
        motion = collocated_next_entry(index);
      else
        return 0;
      return inter(motion) === 1'b1;
    endfunction

    // Collocated block at C0, else C1
    function bit collocated_block(int x, int y, int w, int h, output motion_t motion);
      int px;
      int py;
      px = (x + w) * 4;
      py = (y + h) * 4;
      temporal_note = $sformatf("CTU (%0d,%0d)", ctu_column, ctu_row);
      if (px < width() && py < height() && py / 128 == (y * 4) / 128)
        if (collocated_entry(px, py, motion)) begin
          temporal_note = $sformatf("%s C0 (%0d,%0d) %s", temporal_note, px, py, describe(motion, 1));
          return 1;
        end
      if (collocated_entry(x * 4 + w * 2, y * 4 + h * 2, motion)) begin
        temporal_note = $sformatf("%s C1 (%0d,%0d) %s", temporal_note, x * 4 + w * 2, y * 4 + h * 2, describe(motion, 1));
        return 1;
      end
      temporal_note = $sformatf("%s none (C0 (%0d,%0d) C1 (%0d,%0d) %s, picture %0dx%0d)", temporal_note, px, py,
                                x * 4 + w * 2, y * 4 + h * 2, describe(motion, 1), width(), height());
      return 0;
    endfunction

    function bit no_backward_prediction();
      for (int i = 0; i < references(0); i++)
        if (reference_poc(0, i) > current_poc())
          return 0;
      for (int i = 0; i < references(1); i++)
        if (reference_poc(1, i) > current_poc())
          return 0;
      return 1;
    endfunction

    // Collocated MV of list X scaled to a target POC
    function void temporal_mv(motion_t collocated, int list, int target_poc,
                              output longint x, output longint y);
      int source;
      int td;
      int tb;
      if (uses(collocated, 0) && !uses(collocated, 1))
        source = 0;
      else if (uses(collocated, 1) && !uses(collocated, 0))
        source = 1;
      else if (no_backward_prediction())
        source = list;
      else
        source = int'(active[1][5]);
      td = int'(clip3(-128, 127, active_col_poc() - collocated_ref_poc(source, ref_index(collocated, source))));
      tb = int'(clip3(-128, 127, current_poc() - target_poc));
      x = scale_mv(stored_mv(mv_x(collocated, source)), td, tb);
      y = scale_mv(stored_mv(mv_y(collocated, source)), td, tb);
      if (stored_mv(mv_x(collocated, source)) != mv_x(collocated, source) ||
          stored_mv(mv_y(collocated, source)) != mv_y(collocated, source))
        rounded_temporal++;
      if (mv_x(collocated, source) >= 130048 || mv_y(collocated, source) >= 130048)
        ceiling_temporal++;
      temporal_note = $sformatf("%s list %0d from %0d td %0d tb %0d", temporal_note, list, source, td, tb);
    endfunction

    function int active_col_poc();
      return poc_of(active[12]);
    endfunction

    // Merge list
    function void build_merge(int x, int y, int w, int h, output candidate_t list [$], output string note);
      motion_t a0, a1, b0, b1, b2, collocated;
      bit has_a0, has_a1, has_b0, has_b1, has_b2;
      int limit;
      int spatial;
      int zero_index;
      int zero_references;
      bit temporal;
      candidate_t candidate;
      list = {};
      limit = max_merge();
      has_a0 = neighbor(x - 1, y + h, y, 1, a0);
      has_a1 = neighbor(x - 1, y + h - 1, y, 0, a1);
      has_b0 = neighbor(x + w, y - 1, y, 0, b0);
      has_b1 = neighbor(x + w - 1, y - 1, y, 0, b1);
      has_b2 = neighbor(x - 1, y - 1, y, 0, b2);
      note = $sformatf("A0%0d A1%0d B0%0d B1%0d B2%0d", has_a0, has_a1, has_b0, has_b1, has_b2);

      // Spatial candidates
      candidate.kind = KIND_SPATIAL;
      if (has_b1) begin
        candidate.motion = b1;
        list.push_back(candidate);
      end
      if (has_a1 && !(has_b1 && same_motion(a1, b1))) begin
        candidate.motion = a1;
        list.push_back(candidate);
      end
      if (has_b0 && !(has_b1 && same_motion(b0, b1))) begin
        candidate.motion = b0;
        list.push_back(candidate);
      end
      if (has_a0 && !(has_a1 && same_motion(a0, a1))) begin
        candidate.motion = a0;
        list.push_back(candidate);
      end
      if (has_b2 && list.size() < 4 && !(has_a1 && same_motion(b2, a1)) && !(has_b1 && same_motion(b2, b1))) begin
        candidate.motion = b2;
        list.push_back(candidate);
      end
      while (list.size() > limit)
        void'(list.pop_back());
      spatial = list.size();

      // Temporal candidate, none for CUs of 32 luma samples or fewer
      temporal = list.size() < limit && temporal_enable() && collocated_block(x, y, w, h, collocated);
      if (temporal && w * h <= 2)
        small_temporal++;
      if (temporal && w * h > 2) begin
        longint x0, y0, x1, y1;
        temporal_mv(collocated, 0, reference_poc(0, 0), x0, y0);
        x1 = 0;
        y1 = 0;
        if (b_picture())
          temporal_mv(collocated, 1, reference_poc(1, 0), x1, y1);
        candidate.kind = KIND_TEMPORAL;
        candidate.motion = make_motion(1, b_picture(), 0, 0, x0, y0, x1, y1);
        list.push_back(candidate);
      end

      // History candidates
      for (int i = 0; i < history.size() && list.size() < limit - 1; i++) begin
        motion_t entry;
        entry = history[history.size() - 1 - i];
        if (i < 2 && ((has_a1 && same_motion(entry, a1)) || (has_b1 && same_motion(entry, b1))))
          continue;
        candidate.kind = KIND_HISTORY;
        candidate.motion = entry;
        list.push_back(candidate);
      end

      // Pairwise average
      if (list.size() >= 2 && list.size() < limit) begin
        motion_t first, second;
        longint sum_x [2], sum_y [2];
        bit used [2];
        int refs [2];
        first = list[0].motion;
        second = list[1].motion;
        for (int l = 0; l < 2; l++) begin
          used[l] = uses(first, l) | uses(second, l);
          if (uses(first, l) && uses(second, l)) begin
            sum_x[l] = average(mv_x(first, l) + mv_x(second, l));
            sum_y[l] = average(mv_y(first, l) + mv_y(second, l));
            refs[l] = ref_index(first, l);
          end else if (uses(first, l)) begin
            sum_x[l] = mv_x(first, l);
            sum_y[l] = mv_y(first, l);
            refs[l] = ref_index(first, l);
          end else if (uses(second, l)) begin
            sum_x[l] = mv_x(second, l);
            sum_y[l] = mv_y(second, l);
            refs[l] = ref_index(second, l);
          end else begin
            sum_x[l] = 0;
            sum_y[l] = 0;
            refs[l] = 0;
          end
        end
        candidate.kind = KIND_PAIRWISE;
        candidate.motion = make_motion(used[0], used[1], refs[0], refs[1], sum_x[0], sum_y[0], sum_x[1], sum_y[1]);

        // Keep the half-sample filter index when both candidates have it, weight index 0
        candidate.motion[85] = first[85] & second[85];
        pairwise_hpel[int'(first[85]) + int'(second[85])]++;
        list.push_back(candidate);
      end

      // Zero candidates
      zero_references = b_picture() ? (references(0) < references(1) ? references(0) : references(1)) : references(0);
      zero_index = 0;
      while (list.size() < limit) begin
        int r;
        r = zero_index < zero_references ? zero_index : 0;
        candidate.kind = KIND_ZERO;
        candidate.motion = make_motion(1, b_picture(), r, b_picture() ? r : 0, 0, 0, 0, 0);
        list.push_back(candidate);
        zero_index++;
      end
      note = $sformatf("%s spatial %0d history %0d temporal [%s]", note, spatial, history.size(),
                       temporal_enable() ? temporal_note : "off");
    endfunction

    function string describe(motion_t motion, int kind);
      string text;
      text = $sformatf("k%0d", kind);
      if (uses(motion, 0))
        text = $sformatf("%s L0 r%0d (%0d,%0d)", text, ref_index(motion, 0), mv_x(motion, 0), mv_y(motion, 0));
      if (uses(motion, 1))
        text = $sformatf("%s L1 r%0d (%0d,%0d)", text, ref_index(motion, 1), mv_x(motion, 1), mv_y(motion, 1));
      if (!inter(motion))
        text = {text, " intra"};
      if (motion[85] === 1'b1)
        text = {text, " hpel"};
      if (motion[84:82] != 0)
        text = $sformatf("%s bcw %0d", text, motion[84:82]);
      return {text, ";"};
    endfunction

    function longint average(longint sum);
      longint adjust;
      adjust = sum >= 0 ? 0 : 1;
      return (sum + adjust) >>> 1;
    endfunction

    // Merge index costs
    function int merge_index_cost(int index, int size);
      int cost;
      cost = bin(0, 1);
      if (size > 1) begin
        cost += bin(1, index > 0);
        if (index > 0)
          cost += 32 * (index - 1) + (index < size - 1 ? 32 : 0);
      end
      return cost;
    endfunction

    // AMVP sources of one reference
    function void build_sources(int x, int y, int w, int h, int list, int index, output sources_t sources);
      int target;
      int other;
      motion_t motion, collocated;
      longint fill_x [$], fill_y [$];
      int first_fill;
      int ax [2], ay [2], bx [3], by [3];
      bit below_left [2];
      target = reference_poc(list, index);
      other = 1 - list;
      sources.a_valid = 0;
      sources.b_valid = 0;
      sources.a_x = 0;
      sources.a_y = 0;
      sources.b_x = 0;
      sources.b_y = 0;
      ax = '{x - 1, x - 1};
      ay = '{y + h, y + h - 1};
      below_left = '{1, 0};
      bx = '{x + w, x + w - 1, x - 1};
      by = '{y - 1, y - 1, y - 1};

      // Spatial A and B
      for (int k = 0; k < 2 && !sources.a_valid; k++)
        if (neighbor(ax[k], ay[k], y, below_left[k], motion))
          sources.a_valid = matching_mv(motion, list, target, sources.a_x, sources.a_y);
      for (int k = 0; k < 3 && !sources.b_valid; k++)
        if (neighbor(bx[k], by[k], y, 0, motion))
          sources.b_valid = matching_mv(motion, list, target, sources.b_x, sources.b_y);

      // Temporal, history and zero fill
      if (temporal_enable() && w * h > 2 && collocated_block(x, y, w, h, collocated)) begin
        longint tx, ty;
        temporal_mv(collocated, list, target, tx, ty);
        fill_x.push_back(tx);
        fill_y.push_back(ty);
      end

      // Take the four oldest history entries, oldest first, each with its target list and then its other list
      first_fill = fill_x.size();
      for (int i = 0; i < history.size() && i < 4; i++) begin
        int taken;
        taken = 0;
        for (int l = 0; l < 2 && fill_x.size() < 2; l++) begin
          int source;
          source = l == 0 ? list : 1 - list;
          if (uses(history[i], source) && reference_poc(source, ref_index(history[i], source)) == target) begin
            fill_x.push_back(mv_x(history[i], source));
            fill_y.push_back(mv_y(history[i], source));
            taken++;
          end
        end
        if (taken == 2)
          history_pairs++;
      end
      if (history.size() >= 2 && fill_x.size() > first_fill)
        history_fills++;
      while (fill_x.size() < 2) begin
        fill_x.push_back(0);
        fill_y.push_back(0);
      end
      sources.fill_x[0] = fill_x[0];
      sources.fill_x[1] = fill_x[1];
      sources.fill_y[0] = fill_y[0];
      sources.fill_y[1] = fill_y[1];
    endfunction

    function bit matching_mv(motion_t motion, int list, int target, output longint x, output longint y);
      x = 0;
      y = 0;
      if (uses(motion, list) && reference_poc(list, ref_index(motion, list)) == target) begin
        x = mv_x(motion, list);
        y = mv_y(motion, list);
        return 1;
      end
      if (uses(motion, 1 - list) && reference_poc(1 - list, ref_index(motion, 1 - list)) == target) begin
        x = mv_x(motion, 1 - list);
        y = mv_y(motion, 1 - list);
        return 1;
      end
      return 0;
    endfunction

    // MVD binarization cost of one component
    function int component_cost(longint d, int cost [8][2]);
      longint magnitude;
      int result;
      magnitude = d < 0 ? -d : d;
      if (magnitude == 0)
        return cost[2][0];
      result = cost[2][1] + 32 + cost[3][magnitude > 1];
      if (magnitude > 1)
        result += 64 * floor_log2(magnitude);
      return result;
    endfunction

    // Hypothesis rate against a predictor set
    function logic [31:0] hypothesis_result(logic [47:0] slot, predictor_set_t set);
      int shifts [4];
      longint x, y;
      int list;
      int index;
      int best_rate;
      int best_mvp;
      int best_precision;
      logic [31:0] result;
      sources_t sources;
      shifts = '{2, 3, 4, 6};
      x = sign18(slot[17:0]);
      y = sign18(slot[35:18]);
      index = int'(slot[37:36]);
      list = int'(slot[38]);
      sources = set.sources[list][index];
      best_rate = -1;
      best_mvp = 0;
      best_precision = 0;
      note = $sformatf("%s mv (%0d,%0d) A%0d (%0d,%0d) B%0d (%0d,%0d) F (%0d,%0d) (%0d,%0d):", note, x, y,
                       sources.a_valid, sources.a_x, sources.a_y, sources.b_valid, sources.b_x, sources.b_y,
                       sources.fill_x[0], sources.fill_y[0], sources.fill_x[1], sources.fill_y[1]);
      for (int p = 0; p < (set.amvr ? 4 : 1); p++) begin
        longint predictor_x [$], predictor_y [$];
        longint ax, ay, bx, by;
        int s;
        s = shifts[p];
        ax = round_mv(sources.a_x, s);
        ay = round_mv(sources.a_y, s);
        bx = round_mv(sources.b_x, s);
        by = round_mv(sources.b_y, s);
        if (sources.a_valid) begin
          predictor_x.push_back(ax);
          predictor_y.push_back(ay);
        end
        if (sources.b_valid && !(sources.a_valid && ax == bx && ay == by)) begin
          predictor_x.push_back(bx);
          predictor_y.push_back(by);
        end
        for (int f = 0; predictor_x.size() < 2; f++) begin
          predictor_x.push_back(round_mv(sources.fill_x[f], s));
          predictor_y.push_back(round_mv(sources.fill_y[f], s));
        end
        for (int m = 0; m < 2; m++) begin
          longint dx, dy;
          int rate;
          dx = (round_mv(x, s) - predictor_x[m]) >>> s;
          dy = (round_mv(y, s) - predictor_y[m]) >>> s;
          if (p > 0 && dx == 0 && dy == 0) begin
            note = $sformatf("%s p%0d m%0d (%0d,%0d) -", note, p, m, dx, dy);
            continue;
          end
          rate = set.cost[0][0] + set.cost[4][m] + component_cost(dx, set.cost) + component_cost(dy, set.cost);
          if (set.amvr && (dx != 0 || dy != 0)) begin
            rate += set.cost[5][p > 0];
            if (p > 0)
              rate += set.cost[6][p > 1];
            if (p > 1)
              rate += set.cost[7][p > 2];
          end
          if (rate > 65535)
            rate = 65535;
          note = $sformatf("%s p%0d m%0d (%0d,%0d) %0d", note, p, m, dx, dy, rate);
          if (best_rate < 0 || rate < best_rate) begin
            best_rate = rate;
            best_mvp = m;
            best_precision = p;
          end
        end
      end
      result = '0;
      result[15:0] = best_rate[15:0];
      result[16] = best_mvp[0];
      result[18:17] = best_precision[1:0];
      return result;
    endfunction

    // CU stream
    function void cu_beat(logic [63:0] data);
      int tag, x, y, w, h;
      tag = int'(data[4:0]);
      x = int'(data[14:5]);
      y = int'(data[24:15]);
      w = int'(data[29:25]) + 1;
      h = int'(data[34:30]) + 1;
      case (data[63:60])
        4'd0: begin
          context_first = data[59:0];
          context_first_seen = 1;
        end
        4'd1: snapshot(data[59:0]);
        4'd2: merge_request(tag, x, y, w, h);
        4'd3: amvp_request(tag, x, y, w, h);
        4'd4: read_request(int'(data[4:0]), data[12:5]);
        default: count_illegal();
      endcase
    endfunction

    function void snapshot(logic [59:0] second);
      logic [14:0] probability [8];
      for (int i = 0; i < 4; i++) begin
        probability[i] = context_first[15 * i +: 15];
        probability[i + 4] = second[15 * i +: 15];
      end
      for (int i = 0; i < 8; i++) begin
        int one;
        int zero;
        one = int'(probability[i]);
        zero = 32768 - one;
        bin_cost[i][1] = cost_table[(one >> 9) > 63 ? 63 : (one >> 9)];
        bin_cost[i][0] = cost_table[(zero >> 9) > 63 ? 63 : (zero >> 9)];
      end

      // Cost contexts 0 to 3 at one bit when no first beat came since the reset
      if (!context_first_seen)
        for (int i = 0; i < 4; i++) begin
          bin_cost[i][0] = 32;
          bin_cost[i][1] = 32;
        end
      snapshots++;
    endfunction

    function void merge_request(int tag, int x, int y, int w, int h);
      candidate_t list [$];
      logic [127:0] section;
      string note;
      build_merge(x, y, w, h, list, note);
      slots[tag].size = list.size();
      foreach (list[i])
        slots[tag].candidates[i] = list[i];
      section = '0;
      foreach (list[i])
        section[16 * i +: 16] = merge_index_cost(i, list.size());
      section[121:119] = list.size();
      section[126:122] = tag;
      section[127] = 1;
      expected_merge.push_back(section);
      note = $sformatf("tag %0d at (%0d,%0d) %0dx%0d: %s, list", tag, x, y, w, h, note);
      foreach (list[i])
        note = $sformatf("%s %s", note, describe(list[i].motion, list[i].kind));
      merge_note.push_back(note);
      slot_note[tag] = note;
    endfunction

    function void amvp_request(int tag, int x, int y, int w, int h);
      predictor_set_t set;
      set.tag = tag;
      set.amvr = amvr_enable();
      set.cost = bin_cost;
      for (int l = 0; l < 2; l++)
        for (int r = 0; r < 4; r++)
          build_sources(x, y, w, h, l, r, set.sources[l][r]);
      predictor_sets.push_back(set);
    endfunction

    function void read_request(int slot, logic [7:0] mask);
      int last;
      logic [127:0] beat;
      last = -1;
      for (int i = 0; i < 8; i++)
        if (mask[i] && i < slots[slot].size)
          last = i;
      for (int i = 0; i <= last; i++) begin
        if (!mask[i])
          continue;
        beat = '0;
        beat[85:0] = slots[slot].candidates[i].motion[85:0];
        beat[98:96] = i;
        beat[103:99] = slot;
        beat[106:104] = slots[slot].candidates[i].kind;
        beat[107] = i == last;
        expected_candidate.push_back(beat);
      end
    endfunction

    // Hypothesis stream
    function void hyp_beat(logic [191:0] data);
      logic [127:0] section;
      bit any;
      section = '0;
      any = 0;
      note = "";
      for (int n = 0; n < 4; n++) begin
        logic [47:0] slot;
        logic [31:0] result;
        int tag;
        int found;
        slot = data[48 * n +: 48];
        if (!slot[47])
          continue;
        any = 1;
        tag = int'(slot[43:39]);
        found = -1;
        foreach (predictor_sets[i])
          if (found < 0 && predictor_sets[i].tag == tag)
            found = i;
        if (found < 0) begin
          result = '0;
          result[30] = 1;
          if (unknown_tags < 255)
            unknown_tags++;
        end else begin
          result = hypothesis_result(slot, predictor_sets[found]);
          if (slot[44])
            predictor_sets.delete(found);
        end
        result[23:19] = tag;
        result[24] = slot[44];
        result[31] = 1;
        section[32 * n +: 32] = result;
      end
      if (any) begin
        expected_hypothesis.push_back(section);
        hypothesis_note.push_back(note);
      end
    endfunction

    function bit tag_live(int tag);
      foreach (predictor_sets[i])
        if (predictor_sets[i].tag == tag)
          return 1;
      return 0;
    endfunction

  endclass

endpackage
