// Collocated motion buffers
module collocated_store (
  input  logic         clk,
  input  logic         reset,

  input  logic         col_valid,
  output logic         col_ready,
  input  logic [127:0] col_data,

  input  logic         collocated_swap,
  output logic         next_complete,
  output logic [15:0]  next_landed,

  input  logic         lookup_valid,
  input  logic         lookup_read,
  input  logic         lookup_entry,
  input  logic         lookup_small,
  input  logic         lookup_c0_valid,
  input  logic         lookup_c0_next,
  input  logic [7:0]   lookup_c0_index,
  input  logic         lookup_c1_valid,
  input  logic         lookup_c1_next,
  input  logic [7:0]   lookup_c1_index,

  output logic         collocated_available,
  output logic [85:0]  collocated_motion
);

  localparam int DEPTH = 3;

  // Round one MV component to a 6-bit mantissa and a 4-bit exponent
  // Values from 130048 to 131071 round to 131072, which the 18-bit field cannot hold. It is stored as 131071, a value
  // that no other component compresses to, and the scalers read it back as 131072.
  function automatic logic [17:0] compress_component(input logic [17:0] value);
    logic [16:0] magnitude;
    logic [17:0] clear;
    logic [17:0] half;
    logic [17:0] sum;
    magnitude = value[16:0] ^ {17{value[17]}};
    clear = '0;
    for (int position = 0; position < 11; position++) begin
      clear[position] = |(magnitude >> (position + 6));
    end
    half = clear & ~(clear >> 1);
    sum = value + half;
    if (!value[17] && sum[17]) begin
      return 18'h1ffff;
    end
    return sum & ~clear;
  endfunction

  function automatic logic [95:0] compress_motion(input logic [95:0] motion);
    logic [95:0] result;
    result = motion;
    for (int component = 0; component < 4; component++) begin
      result[18*component +: 18] = compress_component(motion[18*component +: 18]);
    end
    return result;
  endfunction

  logic [DEPTH-1:0][103:0] pending;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0]        newest;
  logic [95:0]             newest_motion;
  logic [95:0]             rounded;
  logic                    head_fresh;
  logic                    accept;
  logic                    drain;
  logic [103:0]            head;

  logic [255:0]            accepted;
  logic [8:0]              accepted_count;
  logic [8:0]              accepted_count_next;
  logic                    index_valid;
  logic                    clear_written;
  logic [7:0]              accepted_index;
  logic                    current;
  logic                    current_valid;

  logic                    c0_read;
  logic                    c0_buffer;
  logic                    c1_pending;
  logic                    c1_buffer;
  logic [7:0]              c1_index;
  logic                    c0_returning;
  logic                    c1_returning;
  logic                    c0_lookup_done;
  logic                    c1_lookup_done;
  logic                    c0_return_buffer;
  logic                    c1_return_buffer;
  logic                    return_buffer;
  logic [95:0]             return_data;
  logic                    c0_entry;
  logic                    c1_entry;
  logic                    result_entry;
  logic                    c0_small;
  logic                    c1_small;
  logic                    result_small;
  logic [1:0]              result_available;
  logic [1:0][77:0]        result_motion;
  logic [77:0]             return_motion;
  logic [77:0]             held_motion;

  logic [1:0]              enable;
  logic [1:0]              write;
  logic [1:0][7:0]         address;
  logic [1:0][95:0]        read_data;

  // Count distinct entries of the next buffer
  // The written bits are checked one cycle after acceptance, from a register of the entry index.
  assign accept = col_valid & col_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_index <= col_data[103:96];
  end

  // Clear the written bits one cycle after the swap
  // No entry is taken in the swap cycle, because the next buffer was complete, so the late clear loses nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_written <= 1'b0;
    end else begin
      clear_written <= collocated_swap;
    end
  end

  always_comb begin
    accepted_count_next = accepted_count;
    if (clear_written) begin
      accepted_count_next = '0;
    end else if (index_valid && !accepted[accepted_index]) begin
      accepted_count_next = accepted_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
      accepted_count <= '0;
    end else begin
      accepted_count <= accepted_count_next;
      if (clear_written) begin
        accepted <= '0;
      end else if (index_valid) begin
        accepted[accepted_index] <= 1'b1;
      end
    end
  end

  // Queue fetched entries and round the newest in place
  // Entries are stored as the compressed motion buffer of H.266 holds them, so every reader gets rounded vectors. An
  // entry is rounded in the cycle after it arrives, off the input and memory write paths, and is not written to memory
  // before then. The one-hot selects keep the head one AND-OR level from the memory write data.
  always_comb begin
    head = '0;
    newest_motion = '0;
    for (int position = 0; position < DEPTH; position++) begin
      head = head | ({104{read_select[position]}} & pending[position]);
      newest_motion = newest_motion | ({96{newest[position]}} & pending[position][95:0]);
    end
  end

  assign rounded = compress_motion(newest_motion);
  assign head_fresh = index_valid & (count == 2'd1);

  always_ff @(posedge clk) begin
    if (accept) begin
      newest <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (accept && write_select[position]) begin
        pending[position] <= col_data[103:0];
      end else if (index_valid && newest[position]) begin
        pending[position][95:0] <= rounded;
      end
    end
  end

  // Schedule the two reads of a request
  // C1 is read one cycle after C0, from the buffer chosen at lookup.
  assign c0_read = lookup_valid & lookup_read & lookup_c0_valid & (current_valid | lookup_c0_next);
  assign c0_buffer = lookup_c0_next ? ~current : current;

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_pending <= 1'b0;
    end else begin
      c1_pending <= lookup_valid & lookup_read & lookup_c1_valid & (current_valid | lookup_c1_next);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      c1_buffer <= lookup_c1_next ? ~current : current;
      c1_index <= lookup_c1_index;
    end
  end

  // Write the next buffer when no read needs it
  assign drain = (count != 2'd0) & ~head_fresh & ~(c0_read & (c0_buffer == ~current)) & ~(c1_pending & (c1_buffer == ~current));

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      enable[buffer] = 1'b0;
      write[buffer] = 1'b0;
      address[buffer] = head[103:96];
      if (c0_read && c0_buffer == 1'(buffer)) begin
        enable[buffer] = 1'b1;
        address[buffer] = lookup_c0_index;
      end else if (c1_pending && c1_buffer == 1'(buffer)) begin
        enable[buffer] = 1'b1;
        address[buffer] = c1_index;
      end else if (drain && ~current == 1'(buffer)) begin
        enable[buffer] = 1'b1;
        write[buffer] = 1'b1;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    sram_256x96 memory (
      .clk        (clk),
      .enable     (enable[buffer]),
      .write      (write[buffer]),
      .address    (address[buffer]),
      .write_data (head[95:0]),
      .read_data  (read_data[buffer])
    );
  end

  // Mark the left column as it lands
  // A request whose C0 lies in the next CTU checks these bits before it is issued.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_landed <= '0;
    end else if (collocated_swap) begin
      next_landed <= '0;
    end else if (drain && head[103:100] == 4'd0) begin
      next_landed[head[99:96]] <= 1'b1;
    end
  end

  // Swap the buffers
  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
      current_valid <= 1'b0;
    end else if (collocated_swap) begin
      current <= ~current;
      current_valid <= 1'b1;
    end
  end

  // Advance the queue
  assign count_next = count + {1'b0, accept} - {1'b0, drain};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      count <= count_next;
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (drain) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Register the ready
  // A beat accepted now is counted as a new entry until its index has been checked, so ready can fall for one cycle early.
  always_ff @(posedge clk) begin
    if (reset) begin
      col_ready <= 1'b0;
    end else begin
      col_ready <= (count_next < 2'(DEPTH)) & ((accepted_count_next + 9'(accept)) < 9'd256);
    end
  end

  // Capture the collocated motion of a read into its result entry
  // C0 is captured first, and C1 replaces it only when C0 is not available. Two results are held, so a request that
  // repeats a held lookup takes its result without a read, and a read that follows fills the other entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      c0_returning <= 1'b0;
      c1_returning <= 1'b0;
      c0_lookup_done <= 1'b0;
      c1_lookup_done <= 1'b0;
    end else begin
      c0_returning <= c0_read;
      c1_returning <= c1_pending;
      c0_lookup_done <= lookup_valid & lookup_read;
      c1_lookup_done <= c0_lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    c0_return_buffer <= c0_buffer;
    c1_return_buffer <= c1_buffer;
    c0_entry <= lookup_entry;
    c1_entry <= c0_entry;
    result_entry <= c1_entry;
    c0_small <= lookup_small;
    c1_small <= c0_small;
    result_small <= c1_small;
  end

  assign return_buffer = c1_returning ? c1_return_buffer : c0_return_buffer;
  assign return_data = read_data[return_buffer];

  // Keep only the fields that the builders read
  // A temporal candidate takes the MVs, the lists used and reference indices below 4, so the weight, the filter index
  // and the upper reference index bits are not held and are returned as zero.
  assign return_motion = {return_data[81:80], return_data[77:76], return_data[73:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      result_available <= '0;
    end else begin
      if (c0_lookup_done) begin
        result_available[c0_entry] <= c0_returning & (return_data[80] | return_data[81]);
      end
      if (c1_lookup_done && !result_available[c1_entry]) begin
        result_available[c1_entry] <= c1_returning & (return_data[80] | return_data[81]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c0_returning) begin
      result_motion[c0_entry] <= return_motion;
    end
    if (c1_returning && !result_available[c1_entry]) begin
      result_motion[c1_entry] <= return_motion;
    end
  end

  // Present the result of the request in its builder stage
  // A CU of at most 32 luma samples sees its result as unavailable. The result itself is still held for the requests
  // that share its lookup.
  assign collocated_available = result_available[result_entry] & ~result_small;
  assign held_motion = result_motion[result_entry];
  assign collocated_motion = {4'd0, held_motion[77:76], 2'd0, held_motion[75:74], 2'd0, held_motion[73:0]};

  // Register the buffer-complete flag from the next state
  // It equals the flag formed from this cycle's state, without the logic in front of the sequencer. The written bits are
  // cleared one cycle after the swap, so the flag stays high for that cycle, and the neighbor store ignores it then.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_complete <= 1'b0;
    end else begin
      next_complete <= (accepted_count_next == 9'd256) & (count_next == 2'd0);
    end
  end

endmodule
