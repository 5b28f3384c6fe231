// Jird-MVRE encoder traffic
package jird_traffic_pkg;
  import jird_model_pkg::*;

  // One beat waiting at an input port
  typedef struct {
    logic [191:0] data;
    int need_cu;
    int need_wb;
    int need_ring;
    int need_trigger;
    int delay;
    int mark;
  } item_t;

  // One ring packet waiting at ring_in
  typedef struct {
    logic [15:0] flits [3];
    int need_wb;
    int need_col;
    int need_trigger;
    int delay;
  } packet_t;

  typedef struct {
    int x;
    int y;
    int w;
    int h;
    bit fixed_motion;
    motion_t motion;
    int hypotheses;
    int merges;
    int delay;
    int mark;
    int tag;
    bit merge_first;
    int illegal_delay;
    bit own_snapshot;
    bit lone_second;
    logic [14:0] probability;
  } cu_t;

  // Stream positions of the beats of one CU
  typedef struct {
    int tag;
    int amvp;
    int first_request;
    int last_request;
    int header;
    int motion;
    motion_t written;
  } cu_record_t;

  // Picture settings, written over the ring before the picture starts
  typedef struct {
    int width;
    int height;
    bit amvr;
    int max_merge;
    bit temporal;
    bit collocated_from_l0;
    int refs [2];
    int poc;
    int ref_poc [2][4];
    int col_poc;
    int col_ref_poc [2][4];
    bit collocated_intra;
  } picture_t;

  class jird_traffic;
    item_t cu_queue [$];
    item_t hyp_queue [$];
    item_t wb_queue [$];
    item_t col_queue [$];
    packet_t ring_queue [$];
    int cu_count = 0;
    int hyp_count = 0;
    int wb_count = 0;
    int col_count = 0;
    int ring_requests = 0;
    jird_model model;

    // Knobs
    int hyp_min = 8;
    int hyp_max = 32;
    int merges_min = 1;
    int merges_max = 2;
    bit amvp_ahead = 0;
    bit random_masks = 0;
    bit sparse_slots = 0;
    int intra_pct = 15;
    int copy_pct = 35;
    int edge_pct = 10;
    int split_pct [6] = '{100, 100, 75, 50, 30, 0};
    int collocated_delay = 0;
    int collocated_slow_pct = 0;
    int collocated_intra_pct = 20;
    bit collocated_bi = 0;
    int collocated_step_pct = 0;
    int small_cu_pct = 0;
    // Share of low-delay B pictures in percent, where -1 keeps the one-in-four draw of the other runs
    int low_delay_pct = -1;
    int tag_limit = 28;
    int wb_lag = 0;
    int unknown_pct = 0;
    bit merge_per_three_beats = 0;
    int merge_lanes = 4;
    bit config_readback = 0;
    int illegal_pct = 0;
    int temporal_pct = 80;
    int hyp_list = -1;
    bit early_header = 0;
    bit early_snapshot = 0;
    bit skip_snapshot = 0;
    int hyp_choices [$];
    int early_index = -1;
    cu_t custom [int][$];
    int early_amvp_ctu = -1;
    int early_amvp_delay = 300;
    cu_record_t records [$];
    int ctu_starts [$];
    int ctu_start_cols [int];

    // State of the generation
    picture_t picture;
    motion_t written [int];
    motion_t recent [$];
    int next_tag = 0;
    int last_picture_start = 0;
    int last_picture_cols = 0;
    int ctu_start_index = 0;
    bit have_collocated_next = 0;

    function new(jird_model model);
      this.model = model;
      restart();
    endfunction

    // Drop everything queued, as after a core reset
    function void restart();
      cu_queue.delete();
      hyp_queue.delete();
      wb_queue.delete();
      col_queue.delete();
      cu_count = 0;
      hyp_count = 0;
      wb_count = 0;
      col_count = 0;
      next_tag = 0;
      last_picture_start = 0;
      last_picture_cols = 0;
      have_collocated_next = 0;
      ctu_start_cols.delete();
      written.delete();
      recent.delete();
    endfunction

    function item_t item(logic [191:0] data);
      item_t result;
      result.data = data;
      result.need_cu = 0;
      result.need_wb = 0;
      result.need_ring = 0;
      result.need_trigger = 0;
      result.delay = 0;
      result.mark = 0;
      return result;
    endfunction

    function int push_cu(item_t beat);
      cu_queue.push_back(beat);
      return cu_count++;
    endfunction

    function int push_wb(item_t beat);
      wb_queue.push_back(beat);
      return wb_count++;
    endfunction

    function int push_hyp(item_t beat);
      hyp_queue.push_back(beat);
      return hyp_count++;
    endfunction

    // Ring packets
    function void ring_write(int node, int address, logic [31:0] value, int need_wb, int need_col = 0);
      packet_t packet;
      packet.flits[0] = {2'd1, 1'b0, node[4:0], address[7:0]};
      packet.flits[1] = value[15:0];
      packet.flits[2] = value[31:16];
      packet.need_wb = need_wb;
      packet.need_col = need_col;
      packet.need_trigger = 0;
      packet.delay = 0;
      ring_queue.push_back(packet);
      if (node == 0)
        ring_requests++;
    endfunction

    function void ring_read(int node, int address, int need_wb, int need_col = 0);
      packet_t packet;
      packet.flits[0] = {2'd0, 1'b0, node[4:0], address[7:0]};
      packet.flits[1] = 16'h0000;
      packet.flits[2] = 16'h0000;
      packet.need_wb = need_wb;
      packet.need_col = need_col;
      packet.need_trigger = 0;
      packet.delay = 0;
      ring_queue.push_back(packet);
      if (node == 0)
        ring_requests++;
    endfunction

    function logic [31:0] control_value(picture_t p);
      logic [31:0] value;
      value = '0;
      value[0] = p.amvr;
      value[3:1] = p.max_merge;
      value[4] = p.temporal;
      value[5] = p.collocated_from_l0;
      value[8:6] = p.refs[0];
      value[11:9] = p.refs[1];
      return value;
    endfunction

    function void write_configuration(picture_t p, int need_wb, int need_col = 0);
      ring_write(0, 8'h01, control_value(p), need_wb, need_col);
      ring_write(0, 8'h02, {3'b000, p.height[12:0], 3'b000, p.width[12:0]}, need_wb, need_col);
      ring_write(0, 8'h03, {16'h0000, p.poc[15:0]}, need_wb, need_col);
      for (int l = 0; l < 2; l++)
        for (int r = 0; r < 4; r++)
          ring_write(0, 8'h04 + 4 * l + r, {16'h0000, p.ref_poc[l][r][15:0]}, need_wb, need_col);
      ring_write(0, 8'h0C, {16'h0000, p.col_poc[15:0]}, need_wb, need_col);
      for (int l = 0; l < 2; l++)
        for (int r = 0; r < 4; r++)
          ring_write(0, 8'h0D + 4 * l + r, {16'h0000, p.col_ref_poc[l][r][15:0]}, need_wb, need_col);
    endfunction

    // Picture settings of a typical GOP position
    function picture_t random_picture(int index, int width, int height, bit b_picture);
      picture_t p;
      int step;
      bit low_delay;
      low_delay = $urandom_range(0, 3) == 0;
      if (low_delay_pct >= 0)
        low_delay = $urandom_range(0, 99) < low_delay_pct;
      p.width = width;
      p.height = height;
      p.amvr = $urandom_range(0, 3) != 0;
      p.max_merge = $urandom_range(1, 6);
      p.temporal = $urandom_range(0, 99) < temporal_pct;
      p.collocated_from_l0 = $urandom_range(0, 1);
      p.refs[0] = $urandom_range(1, 4);
      p.refs[1] = b_picture ? $urandom_range(1, 4) : 0;
      step = $urandom_range(0, 5) == 0 ? 100 : 2;
      p.poc = 64 + index * step;
      for (int r = 0; r < 4; r++) begin
        p.ref_poc[0][r] = p.poc - step * (r + 1) + (r == 3 && b_picture && !low_delay ? 2 * step * 5 : 0);
        p.ref_poc[1][r] = b_picture ? p.poc + step * (r + 1) - (r == 3 ? 2 * step * 5 : 0) : p.ref_poc[0][0];
        if (b_picture && low_delay)
          p.ref_poc[1][r] = p.poc - step * (r + 1);
      end
      for (int r = p.refs[0]; r < 4; r++)
        p.ref_poc[0][r] = p.ref_poc[0][0];
      for (int r = p.refs[1]; r < 4; r++)
        p.ref_poc[1][r] = p.refs[1] > 0 ? p.ref_poc[1][0] : p.ref_poc[0][0];
      p.col_poc = b_picture ? p.ref_poc[1][0] : p.ref_poc[0][0];
      for (int r = 0; r < 4; r++) begin
        p.col_ref_poc[0][r] = p.col_poc - step * (r + 1) * ($urandom_range(0, 3) == 0 ? 40 : 1);
        p.col_ref_poc[1][r] = p.col_poc + step * (r + 2);
      end
      p.collocated_intra = 0;
      return p;
    endfunction

    // Motion values
    function longint random_mv();
      int choice;
      int base;
      int offset;
      choice = $urandom_range(0, 99);
      offset = $urandom_range(0, 4);
      if (choice < edge_pct) begin
        case ($urandom_range(0, 3))
          0: return 131071 - offset * 9;
          1: return -131072 + offset * 9;
          2: begin
            base = $urandom_range(0, 200);
            return 64 * (base - 100) + 32 * (offset & 1) + offset - 2;
          end
          default: begin
            base = $urandom_range(0, 200);
            return 16 * (base - 100) + 8 * (offset & 1) + offset - 2;
          end
        endcase
      end
      base = $urandom_range(0, 8192);
      if (choice < 70)
        return base / 16 - 256;
      return base - 4096;
    endfunction

    // Collocated MV within one of a rounding boundary of the motion storage
    // Scale 11 with mantissa 64 gives 130048, the first value that rounds beyond the 18-bit field.
    function longint storage_step_mv();
      int scale;
      longint step;
      longint value;
      scale = $urandom_range(1, 11);
      step = longint'(1) << scale;
      value = longint'($urandom_range(32, 64)) * step - step / 2 + $urandom_range(0, 2) - 1;
      if ($urandom_range(0, 1) == 1)
        value = -value;
      return clip3(-131072, 131071, value);
    endfunction

    function longint collocated_mv();
      if (collocated_step_pct > 0)
        if ($urandom_range(0, 99) < collocated_step_pct)
          return storage_step_mv();
      return random_mv();
    endfunction

    function motion_t random_motion(bit allow_intra);
      bit used [2];
      int refs [2];
      longint x [2], y [2];
      motion_t motion;
      if (allow_intra && $urandom_range(0, 99) < intra_pct)
        return '0;
      used[0] = 1;
      used[1] = 0;
      if (picture.refs[1] > 0)
        case ($urandom_range(0, 2))
          0: used = '{1, 0};
          1: used = '{0, 1};
          default: used = '{1, 1};
        endcase
      for (int l = 0; l < 2; l++) begin
        refs[l] = used[l] ? $urandom_range(0, picture.refs[l] - 1) : 0;
        x[l] = used[l] ? random_mv() : 0;
        y[l] = used[l] ? random_mv() : 0;
      end
      motion = make_motion(used[0], used[1], refs[0], refs[1], x[0], y[0], x[1], y[1]);
      motion[84:82] = $urandom_range(0, 4);
      motion[85] = $urandom_range(0, 1);
      return motion;
    endfunction

    // Motion of a new CU: often equal to a neighbor or a recent CU, so that pruning acts
    function motion_t cu_motion(int x, int y, int w, int h);
      int keys [$];
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < copy_pct) begin
        keys = '{(y + h - 1) * 1024 + x - 1, (y - 1) * 1024 + x + w - 1, (y - 1) * 1024 + x + w,
                 (y + h) * 1024 + x - 1, (y - 1) * 1024 + x - 1};
        keys.shuffle();
        // Check that a key exists before reading it, outside the same && expression: Verilator evaluated both operands
        // and added the missing key with the run's start value, all ones in the mutant runs
        foreach (keys[i])
          if (x > 0 && y > 0 && written.exists(keys[i]))
            if (inter(written[keys[i]]))
              return written[keys[i]];
        if (recent.size() > 0)
          return recent[$urandom_range(0, recent.size() - 1)];
      end
      return random_motion(1);
    endfunction

    // Collocated entries of one CTU
    function void push_collocated(int column, int row, picture_t p);
      collocated_ctu_t entries;
      int order [$];
      int delay;
      delay = $urandom_range(0, 99) < collocated_slow_pct ? $urandom_range(4, 10) : collocated_delay;
      for (int i = 0; i < 256; i++) begin
        int px;
        int py;
        px = column * 128 + (i / 16) * 8;
        py = row * 128 + (i % 16) * 8;
        if (p.collocated_intra || px >= p.width || py >= p.height || $urandom_range(0, 99) < collocated_intra_pct)
          entries[i] = '0;
        else
          entries[i] = collocated_motion();
      end
      for (int i = 16; i < 256; i++)
        order.push_back(i);
      order.shuffle();
      for (int i = 15; i >= 0; i--)
        order.push_front(i);
      foreach (order[k]) begin
        item_t beat;
        beat = item('0);
        beat.data[95:0] = entries[order[k]];
        beat.data[103:96] = order[k];
        beat.delay = delay;
        push_col(beat);
      end
    endfunction

    function void push_col(item_t beat);
      model.plan_collocated(beat.data[127:0]);
      col_queue.push_back(beat);
      col_count++;
    endfunction

    function motion_t collocated_motion();
      bit used [2];
      int refs [2];
      longint x [2], y [2];
      case ($urandom_range(0, 2))
        0: used = '{1, 0};
        1: used = '{0, 1};
        default: used = '{1, 1};
      endcase
      if (collocated_bi)
        used = '{1, 1};
      for (int l = 0; l < 2; l++) begin
        refs[l] = used[l] ? $urandom_range(0, 3) : 0;
        x[l] = used[l] ? collocated_mv() : 0;
        y[l] = used[l] ? collocated_mv() : 0;
      end
      return make_motion(used[0], used[1], refs[0], refs[1], x[0], y[0], x[1], y[1]);
    endfunction

    // Quad, binary and ternary splits of a CTU in z-order
    function void partition(int x, int y, int w, int h, int depth, ref cu_t cus [$]);
      bit outside_x;
      bit outside_y;
      int size;
      int choice;
      if (x * 4 >= picture.width || y * 4 >= picture.height)
        return;
      outside_x = (x + w) * 4 > picture.width;
      outside_y = (y + h) * 4 > picture.height;
      size = w > h ? w : h;
      if (outside_x && outside_y && w == h && w > 2) begin
        split_quad(x, y, w, h, depth, cus);
        return;
      end
      if (outside_x && w > 2) begin
        partition(x, y, w / 2, h, depth + 1, cus);
        partition(x + w / 2, y, w / 2, h, depth + 1, cus);
        return;
      end
      if (outside_y && h > 2) begin
        partition(x, y, w, h / 2, depth + 1, cus);
        partition(x, y + h / 2, w, h / 2, depth + 1, cus);
        return;
      end
      if ($urandom_range(0, 99) >= split_pct[size == 32 ? 0 : size == 16 ? 1 : size == 8 ? 2 : size == 4 ? 3 : 5] || (w <= 2 && h <= 2)) begin
        if (w == 2 && h == 2 && small_cu_pct > 0)
          if ($urandom_range(0, 99) < small_cu_pct) begin
            split_small(x, y, cus);
            return;
          end
        cus.push_back(plain_cu(x, y, w, h));
        return;
      end
      choice = $urandom_range(0, 9);
      if (w == h && depth < 3 && choice < 5 && w >= 4)
        split_quad(x, y, w, h, depth, cus);
      else if (choice < 7 && w >= 4) begin
        partition(x, y, w / 2, h, depth + 1, cus);
        partition(x + w / 2, y, w / 2, h, depth + 1, cus);
      end else if (choice < 9 && h >= 4) begin
        partition(x, y, w, h / 2, depth + 1, cus);
        partition(x, y + h / 2, w, h / 2, depth + 1, cus);
      end else if (w >= 8 && w < 32 && choice == 9) begin
        partition(x, y, w / 4, h, depth + 1, cus);
        partition(x + w / 4, y, w / 2, h, depth + 1, cus);
        partition(x + 3 * w / 4, y, w / 4, h, depth + 1, cus);
      end else if (h >= 8 && h < 32) begin
        partition(x, y, w, h / 4, depth + 1, cus);
        partition(x, y + h / 4, w, h / 2, depth + 1, cus);
        partition(x, y + 3 * h / 4, w, h / 4, depth + 1, cus);
      end else if (w >= 4) begin
        partition(x, y, w / 2, h, depth + 1, cus);
        partition(x + w / 2, y, w / 2, h, depth + 1, cus);
      end else begin
        partition(x, y, w, h / 2, depth + 1, cus);
        partition(x, y + h / 2, w, h / 2, depth + 1, cus);
      end
    endfunction

    // Split an 8 x 8 leaf into two 4 x 8 or two 8 x 4 CUs
    function void split_small(int x, int y, ref cu_t cus [$]);
      if ($urandom_range(0, 1) == 1) begin
        cus.push_back(plain_cu(x, y, 1, 2));
        cus.push_back(plain_cu(x + 1, y, 1, 2));
      end else begin
        cus.push_back(plain_cu(x, y, 2, 1));
        cus.push_back(plain_cu(x, y + 1, 2, 1));
      end
    endfunction

    function void split_quad(int x, int y, int w, int h, int depth, ref cu_t cus [$]);
      partition(x, y, w / 2, h / 2, depth + 1, cus);
      partition(x + w / 2, y, w / 2, h / 2, depth + 1, cus);
      partition(x, y + h / 2, w / 2, h / 2, depth + 1, cus);
      partition(x + w / 2, y + h / 2, w / 2, h / 2, depth + 1, cus);
    endfunction

    function cu_t plain_cu(int x, int y, int w, int h);
      cu_t cu;
      cu.x = x;
      cu.y = y;
      cu.w = w;
      cu.h = h;
      cu.fixed_motion = 0;
      cu.motion = '0;
      cu.hypotheses = -1;
      cu.merges = -1;
      cu.delay = 0;
      cu.mark = 0;
      cu.tag = -1;
      cu.merge_first = 0;
      cu.illegal_delay = -1;
      cu.own_snapshot = 0;
      cu.lone_second = 0;
      cu.probability = '0;
      return cu;
    endfunction

    function cu_t fixed_cu(int x, int y, int w, int h, motion_t motion);
      cu_t cu;
      cu = plain_cu(x, y, w, h);
      cu.fixed_motion = 1;
      cu.motion = motion;
      return cu;
    endfunction

    function logic [63:0] cu_request(int kind, int tag, int x, int y, int w, int h);
      logic [63:0] data;
      data = '0;
      data[63:60] = kind;
      data[4:0] = tag;
      data[14:5] = x;
      data[24:15] = y;
      data[29:25] = w - 1;
      data[34:30] = h - 1;
      return data;
    endfunction

    function logic [63:0] read_request(int slot, logic [7:0] mask);
      logic [63:0] data;
      data = '0;
      data[63:60] = 4'd4;
      data[4:0] = slot;
      data[12:5] = mask;
      return data;
    endfunction

    function logic [7:0] read_mask(int size);
      logic [7:0] mask;
      int first;
      int second;
      if (random_masks)
        return $urandom_range(0, 255);
      mask = '0;
      first = $urandom_range(0, size - 1);
      second = $urandom_range(0, size - 1);
      mask[first] = 1;
      mask[second] = 1;
      if (first == second && size > 1)
        mask[(first + 1) % size] = 1;
      return mask;
    endfunction

    // Context snapshot, two beats
    function void push_snapshot(int need_wb);
      logic [63:0] first;
      logic [63:0] second;
      item_t beat;
      first = '0;
      second = '0;
      for (int i = 0; i < 4; i++) begin
        first[15 * i +: 15] = random_probability();
        second[15 * i +: 15] = random_probability();
      end
      second[63:60] = 4'd1;
      beat = item({128'b0, first});
      beat.need_wb = need_wb;
      void'(push_cu(beat));
      beat = item({128'b0, second});
      beat.need_wb = need_wb;
      void'(push_cu(beat));
    endfunction

    // A lone second beat keeps contexts 0 to 3 of the snapshot before it
    function void push_snapshot_of(int need_wb, logic [14:0] probability, bit lone_second);
      item_t beat;
      if (!lone_second) begin
        beat = item({128'b0, 4'd0, {4{probability}}});
        beat.need_wb = need_wb;
        void'(push_cu(beat));
      end
      beat = item({128'b0, 4'd1, {4{probability}}});
      beat.need_wb = need_wb;
      void'(push_cu(beat));
    endfunction

    function logic [14:0] random_probability();
      case ($urandom_range(0, 4))
        0: return $urandom_range(0, 600);
        1: return 15'h7fff - $urandom_range(0, 600);
        default: return $urandom_range(0, 32767);
      endcase
    endfunction

    // Hypothesis slot
    function logic [47:0] hypothesis(int tag, motion_t nearby, bit last);
      logic [47:0] slot;
      int list;
      longint x, y;
      list = picture.refs[1] > 0 ? $urandom_range(0, 1) : 0;
      if (hyp_list >= 0 && picture.refs[1] > 0)
        list = hyp_list;
      slot = '0;
      if ($urandom_range(0, 2) == 0 || !inter(nearby)) begin
        x = random_mv();
        y = random_mv();
      end else begin
        int l;
        l = uses(nearby, 0) ? 0 : 1;
        x = $urandom_range(0, 40);
        y = $urandom_range(0, 40);
        x = clip3(-131072, 131071, mv_x(nearby, l) + x - 20);
        y = clip3(-131072, 131071, mv_y(nearby, l) + y - 20);
      end
      slot[17:0] = x[17:0];
      slot[35:18] = y[17:0];
      slot[37:36] = $urandom_range(0, picture.refs[list] - 1);
      slot[38] = list;
      slot[43:39] = tag;
      slot[44] = last;
      slot[47] = 1;
      return slot;
    endfunction

    // Hypothesis beats of one CU, four slots a beat
    function void push_hypotheses(int tag, int count, motion_t nearby, int need_cu);
      logic [191:0] data;
      int slot;
      item_t beat;
      data = '0;
      slot = 0;
      for (int i = 0; i < count; i++) begin
        if (sparse_slots)
          while (slot < 3 && $urandom_range(0, 5) == 0)
            slot++;
        data[48 * slot +: 48] = hypothesis(tag, nearby, i == count - 1);
        slot++;
        if (slot == 4 || i == count - 1) begin
          beat = item(data);
          beat.need_cu = need_cu;
          void'(push_hyp(beat));
          data = '0;
          slot = 0;
          if ($urandom_range(0, 99) < unknown_pct)
            push_unknown(need_cu);
        end
      end
    endfunction

    // A beat whose tags match no predictor set
    function void push_unknown(int need_cu);
      logic [191:0] data;
      item_t beat;
      data = '0;
      for (int n = 0; n < 4; n++)
        if ($urandom_range(0, 1) == 1 || n == 0) begin
          data[48 * n +: 48] = hypothesis(tag_limit + $urandom_range(0, 31 - tag_limit), '0, $urandom_range(0, 1));
        end
      beat = item(data);
      beat.need_cu = need_cu;
      void'(push_hyp(beat));
    endfunction

    function int new_tag();
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % tag_limit;
      return tag;
    endfunction

    // Requests, hypotheses and write-back of the CUs of one CTU
    function void push_cus(cu_t cus [$], int need_wb, int early_amvp);
      int tags [$];
      int amvp_index [$];
      foreach (cus[k])
        tags.push_back(cus[k].tag >= 0 ? cus[k].tag : new_tag());
      foreach (cus[k]) begin
        item_t beat;
        int merges;
        int hypotheses;
        motion_t motion;
        cu_t cu;
        cu_record_t record;
        cu = cus[k];
        motion = cu.fixed_motion ? cu.motion : cu_motion(cu.x, cu.y, cu.w, cu.h);
        merges = cu.merges >= 0 ? cu.merges : $urandom_range(merges_min, merges_max);
        hypotheses = cu.hypotheses >= 0 ? cu.hypotheses : $urandom_range(hyp_min, hyp_max);
        if (cu.hypotheses < 0 && hyp_choices.size() > 0)
          hypotheses = hyp_choices[$urandom_range(0, hyp_choices.size() - 1)];
        if (!sparse_slots && cu.hypotheses < 0)
          hypotheses = (hypotheses + 3) / 4 * 4;
        if (illegal_pct > 0 && cu.illegal_delay < 0 && $urandom_range(0, 99) < illegal_pct)
          cu.illegal_delay = $urandom_range(0, 5);
        if (merge_per_three_beats && cu.merges < 0)
          merges = (hypotheses + merge_lanes - 1) / merge_lanes / 3;
        record.tag = tags[k];
        record.first_request = -1;
        record.last_request = -1;
        record.written = motion;

        // Snapshot of the CU's own, every context at one probability
        if (cu.own_snapshot)
          push_snapshot_of(need_wb, cu.probability, cu.lone_second);

        // Merge and read requests
        if (cu.merge_first)
          push_merges(cu, tags[k], merges, need_wb, record);

        // AMVP requests, one CU ahead when asked
        if (k == 0 && early_amvp >= 0)
          amvp_index.push_back(early_amvp);
        if (amvp_index.size() == k) begin
          if (hypotheses > 0) begin
            beat = item({128'b0, cu_request(3, tags[k], cu.x, cu.y, cu.w, cu.h)});
            beat.need_wb = need_wb;
            beat.delay = record.first_request < 0 ? cu.delay : 0;
            amvp_index.push_back(push_cu(beat));
          end else
            amvp_index.push_back(-1);
        end
        record.amvp = amvp_index[k];
        if (amvp_index[k] >= 0 && (k > 0 || early_amvp < 0)) begin
          if (record.first_request < 0)
            record.first_request = amvp_index[k];
          record.last_request = amvp_index[k];
        end
        if (amvp_ahead && k + 1 < cus.size() && cus[k + 1].hypotheses != 0) begin
          beat = item({128'b0, cu_request(3, tags[k + 1], cus[k + 1].x, cus[k + 1].y, cus[k + 1].w, cus[k + 1].h)});
          beat.need_wb = need_wb;
          amvp_index.push_back(push_cu(beat));
        end
        if (!cu.merge_first)
          push_merges(cu, tags[k], merges, need_wb, record);

        // Hypotheses after the AMVP request
        if (hypotheses > 0)
          push_hypotheses(tags[k], hypotheses, motion, amvp_index[k] + 1);

        // Illegal write-back beat, timed against the first request
        if (cu.illegal_delay >= 0) begin
          beat = item('0);
          beat.data[95:92] = 4'd3 + 4'($urandom_range(0, 12));
          if (beat.data[95:92] == 4'd1 || beat.data[95:92] == 4'd2)
            beat.data[95:92] = 4'd0;
          beat.data[31:0] = $urandom;
          beat.need_cu = record.first_request + 1;
          beat.delay = cu.illegal_delay;
          void'(push_wb(beat));
        end

        // Write-back after the requests
        beat = item('0);
        beat.data[95:92] = 4'd2;
        beat.data[9:0] = cu.x;
        beat.data[19:10] = cu.y;
        beat.data[24:20] = cu.w - 1;
        beat.data[29:25] = cu.h - 1;
        beat.need_cu = early_header ? record.first_request + 1 : record.last_request + 1;
        beat.delay = wb_lag;
        record.header = push_wb(beat);
        beat = item({96'b0, motion});
        beat.need_cu = record.last_request + 1;
        record.motion = push_wb(beat);
        records.push_back(record);
        for (int j = cu.y; j < cu.y + cu.h; j++)
          for (int i = cu.x; i < cu.x + cu.w; i++)
            written[j * 1024 + i] = motion;
        if (inter(motion)) begin
          recent.push_back(motion);
          if (recent.size() > 6)
            void'(recent.pop_front());
        end
      end
    endfunction

    function void push_merges(cu_t cu, int tag, int merges, int need_wb, ref cu_record_t record);
      item_t beat;
      int index;
      for (int m = 0; m < merges; m++) begin
        beat = item({128'b0, cu_request(2, tag, cu.x, cu.y, cu.w, cu.h)});
        beat.need_wb = need_wb;
        beat.mark = cu.mark;
        if (record.first_request < 0)
          beat.delay = cu.delay;
        index = push_cu(beat);
        if (illegal_pct > 0 && $urandom_range(0, 99) < illegal_pct) begin
          item_t illegal;
          illegal = item({128'b0, 4'd5 + 4'($urandom_range(0, 10)), 60'($urandom)});
          illegal.need_wb = need_wb;
          void'(push_cu(illegal));
        end
        if (record.first_request < 0)
          record.first_request = index;
        record.last_request = index;
        if (cu.mark == 0) begin
          beat = item({128'b0, read_request(tag, read_mask(picture.max_merge))});
          beat.need_wb = need_wb;
          record.last_request = push_cu(beat);
        end
      end
    endfunction

    // CTU start, snapshot and the next CTU's collocated entries
    function int push_ctu_start(int column, int row, bit first_picture, picture_t following, bit has_following,
                                int following_column, int following_row, int need_cu);
      item_t beat;
      beat = item('0);
      beat.data[95:92] = 4'd1;
      beat.data[4:0] = column;
      beat.data[9:5] = row;
      beat.data[10] = column == 0;
      beat.data[11] = first_picture;
      beat.need_ring = ring_requests;
      beat.need_cu = need_cu;
      ctu_start_index = push_wb(beat);
      ctu_starts.push_back(ctu_start_index);
      ctu_start_cols[ctu_start_index] = col_count;
      if (first_picture) begin
        last_picture_start = ctu_start_index;
        last_picture_cols = col_count;
      end
      if (has_following)
        push_collocated(following_column, following_row, following);
      if (skip_snapshot)
        skip_snapshot = 0;
      else
        push_snapshot(early_snapshot ? 0 : ctu_start_index + 1);
      return ctu_start_index;
    endfunction

    // A sequence of pictures, CTUs in raster order
    function void push_pictures(picture_t pictures [$]);
      for (int p = 0; p < pictures.size(); p++) begin
        int columns;
        int rows;
        columns = (pictures[p].width + 127) / 128;
        rows = (pictures[p].height + 127) / 128;
        picture = pictures[p];
        if (temporal_pct == 0)
          picture.temporal = 0;
        // Send the settings once the previous first-of-picture CTU start can have taken effect. A held start copies the
        // pending set only when its collocated buffer is complete, so earlier writes would reach the wrong picture.
        if (cu_count == 0 && wb_count == 0)
          write_configuration(picture, 0);
        else
          write_configuration(picture, last_picture_start + 1, last_picture_cols);
        if (config_readback && !(cu_count == 0 && wb_count == 0)) begin
          ring_read(0, 8'h03, last_picture_start + 1, last_picture_cols);
          ring_read(0, 8'h43, last_picture_start + 1, last_picture_cols);
          ring_read(0, 8'h01, last_picture_start + 1, last_picture_cols);
          ring_read(0, 8'h41, last_picture_start + 1, last_picture_cols);
        end
        if (!have_collocated_next) begin
          push_collocated(0, 0, picture);
          have_collocated_next = 1;
        end
        written.delete();
        recent.delete();
        for (int r = 0; r < rows; r++)
          for (int c = 0; c < columns; c++) begin
            cu_t cus [$];
            int start;
            int early;
            bit last;
            last = r == rows - 1 && c == columns - 1;
            early = -1;

            // AMVP request of the CTU's first CU ahead of its CTU start
            if (early_amvp_ctu == r * columns + c && custom.exists(r * columns + c)) begin
              item_t beat;
              cu_t first;
              first = custom[r * columns + c][0];
              beat = item({128'b0, cu_request(3, next_tag, first.x + c * 32, first.y + r * 32, first.w, first.h)});
              beat.need_wb = wb_count;
              beat.delay = early_amvp_delay;
              early = push_cu(beat);
              early_index = early;
              custom[r * columns + c][0].tag = new_tag();
            end
            if (last)
              start = push_ctu_start(c, r, c == 0 && r == 0, p + 1 < pictures.size() ? pictures[p + 1] : picture,
                                     p + 1 < pictures.size(), 0, 0, early + 1);
            else
              start = push_ctu_start(c, r, c == 0 && r == 0, picture, 1, c == columns - 1 ? 0 : c + 1,
                                     c == columns - 1 ? r + 1 : r, early + 1);
            if (last && p + 1 == pictures.size())
              have_collocated_next = 0;
            if (custom.exists(r * columns + c)) begin
              cus = custom[r * columns + c];
              foreach (cus[k]) begin
                cus[k].x += c * 32;
                cus[k].y += r * 32;
              end
            end else
              partition(c * 32, r * 32, 32, 32, 0, cus);
            push_cus(cus, start + 1, early);
          end
      end
    endfunction

    // Shape traffic of mode decision
    int shape_ctu_beats [$];

    // Merge and read requests of one shape
    function void push_shape_merge(int tag, int x, int y, int w, int h, int need_wb, ref cu_record_t record);
      item_t beat;
      int index;
      beat = item({128'b0, cu_request(2, tag, x, y, w, h)});
      beat.need_wb = need_wb;
      index = push_cu(beat);
      if (record.first_request < 0)
        record.first_request = index;
      beat = item({128'b0, read_request(tag, read_mask(picture.max_merge))});
      beat.need_wb = need_wb;
      record.last_request = push_cu(beat);
    endfunction

    // One 32 x 32 CU with the shapes evaluated inside it
    // Shapes: 0 is 32 x 32, 1 and 2 the 32 x 16 halves, 3 and 4 the 16 x 32 halves, 5 to 8 the 16 x 16 quarters. Shapes 0
    // to 2 also get AMVP requests, each sent right after a merge request of its shape and followed by a second one of it,
    // either right behind the AMVP request or after two other shapes.
    function void push_shape_cu(int x, int y, int hypotheses, bit repeat_behind, int need_wb);
      int shape_x [9];
      int shape_y [9];
      int shape_w [9];
      int shape_h [9];
      int tags [9];
      int others [3][2];
      int amvp_index [3];
      motion_t motion;
      item_t beat;
      cu_record_t record;
      shape_x = '{x, x, x, x, x + 4, x, x + 4, x, x + 4};
      shape_y = '{y, y, y + 4, y, y, y, y, y + 4, y + 4};
      shape_w = '{8, 8, 8, 4, 4, 4, 4, 4, 4};
      shape_h = '{8, 4, 4, 8, 8, 4, 4, 4, 4};
      others = '{'{3, 4}, '{5, 6}, '{7, 8}};
      foreach (tags[s])
        tags[s] = new_tag();
      motion = cu_motion(x, y, 8, 8);
      record.tag = tags[0];
      record.first_request = -1;
      record.last_request = -1;
      record.written = motion;

      // Four merge requests and one AMVP request for each AMVP shape
      for (int a = 0; a < 3; a++) begin
        push_shape_merge(tags[a], shape_x[a], shape_y[a], shape_w[a], shape_h[a], need_wb, record);
        beat = item({128'b0, cu_request(3, tags[a], shape_x[a], shape_y[a], shape_w[a], shape_h[a])});
        beat.need_wb = need_wb;
        amvp_index[a] = push_cu(beat);
        if (repeat_behind)
          push_shape_merge(tags[a], shape_x[a], shape_y[a], shape_w[a], shape_h[a], need_wb, record);
        foreach (others[a][k])
          push_shape_merge(tags[others[a][k]], shape_x[others[a][k]], shape_y[others[a][k]], shape_w[others[a][k]],
                           shape_h[others[a][k]], need_wb, record);
        if (!repeat_behind)
          push_shape_merge(tags[a], shape_x[a], shape_y[a], shape_w[a], shape_h[a], need_wb, record);
      end

      // Hypotheses of the AMVP shapes, each after its request
      for (int a = 0; a < 3; a++)
        push_hypotheses(tags[a], hypotheses, motion, amvp_index[a] + 1);
      record.amvp = amvp_index[0];

      // Write-back of the 32 x 32 CU
      beat = item('0);
      beat.data[95:92] = 4'd2;
      beat.data[9:0] = x;
      beat.data[19:10] = y;
      beat.data[24:20] = 5'd7;
      beat.data[29:25] = 5'd7;
      beat.need_cu = record.first_request + 1;
      record.header = push_wb(beat);
      beat = item({96'b0, motion});
      beat.need_cu = record.last_request + 1;
      record.motion = push_wb(beat);
      records.push_back(record);
      for (int j = y; j < y + 8; j++)
        for (int i = x; i < x + 8; i++)
          written[j * 1024 + i] = motion;
      recent.push_back(motion);
      if (recent.size() > 6)
        void'(recent.pop_front());
    endfunction

    // One picture of one CTU row, each CTU coded as sixteen 32 x 32 CUs in z-order
    function void push_shape_row(picture_t p, int hypotheses, bit repeat_behind);
      int columns;
      columns = (p.width + 127) / 128;
      picture = p;
      if (cu_count == 0 && wb_count == 0)
        write_configuration(picture, 0);
      else
        write_configuration(picture, last_picture_start + 1, last_picture_cols);
      if (!have_collocated_next)
        push_collocated(0, 0, picture);
      written.delete();
      recent.delete();
      shape_ctu_beats.delete();
      for (int c = 0; c < columns; c++) begin
        int start;
        start = push_ctu_start(c, 0, c == 0, picture, c + 1 < columns, c + 1, 0, 0);
        shape_ctu_beats.push_back(hyp_count);
        for (int n = 0; n < 16; n++)
          push_shape_cu(c * 32 + 8 * ((n & 1) | ((n >> 1) & 2)), 8 * (((n >> 1) & 1) | ((n >> 2) & 2)), hypotheses,
                        repeat_behind, start + 1);
      end
      shape_ctu_beats.push_back(hyp_count);
      have_collocated_next = 0;
    endfunction

  endclass

endpackage
