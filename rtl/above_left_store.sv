// Above-left store and corner register
module above_left_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              ctu_start,
  input  logic              ctu_first_row,
  input  logic [4:0]        ctu_row,
  input  logic [9:0]        ctu_left_column,
  input  logic [9:0]        ctu_above_row,

  input  logic              write,
  input  logic signed [6:0] diagonal_low,
  input  logic signed [6:0] diagonal_high,
  input  logic signed [6:0] diagonal_corner,
  input  logic [4:0]        write_row,
  input  logic [4:0]        write_column,
  input  logic [85:0]       write_motion,

  input  logic              load_valid,
  input  logic [2:0]        load_group,
  input  logic [9:0]        load_row,
  input  logic [4:0]        load_ctu_column,
  input  logic [3:0][95:0]  load_data,

  input  logic [31:0]       left_valid,
  input  logic [31:0][9:0]  left_column_inverted,
  input  logic [31:0][85:0] left_motion_inverted,

  input  logic [5:0]        read_index,
  output logic [92:0]       b2_entry
);

  typedef struct packed {
    logic        column_coded;
    logic [5:0]  code;
    logic [85:0] motion;
  } payload_t;

  typedef struct packed {
    logic        valid;
    logic [9:0]  column;
    logic [9:0]  row;
    logic [85:0] motion;
  } corner_t;

  logic                   valid [64];
  payload_t               payload_inverted [64];
  corner_t                corner_next;
  logic [105:0]           corner_load;
  logic [3:0][3:0][85:0]  diagonal_motion;
  logic [5:0]             write_row_code;
  logic [5:0]             write_column_code;
  logic [63:0]            read_select;
  logic [5:0]             read_position;
  logic                   read_valid;
  payload_t               read_payload;

  // Controls of one quarter of the payloads
  typedef struct packed {
    logic              write;
    logic              ctu_start;
    logic              load_valid;
    logic [2:0]        load_group;
    logic signed [6:0] diagonal_low;
    logic signed [6:0] diagonal_high;
  } slice_control_t;

  slice_control_t         slice_control [4];

  // Update the entries
  // Entry d holds diagonal x - y = d of the CTU, and a write-back covers one position of each diagonal that its bottom row and right column cross.
  // Each entry's clock is gated by its own writes, so the payload needs no enable mux.
  // Every quarter of an entry's payload has its own gate with the same enable. The placer keeps each bit of all entries together, so a single gate per entry would clock flops spread over the whole store.
  // Each quarter decodes that enable from its own copy of the write controls (g_control).
  // The payload is held inverted because the flops have only an inverted output, so the read needs no inverter per bit.
  // Share one write bus per bank between the load and write-backs for the entries of the above row.
  // A write-back therefore never takes effect in a cycle in which load data lands.
  // Each quarter takes the bits of its own range from a bus selected by its own copy of the controls.
  for (genvar slice = 0; slice < 4; slice++) begin : g_bus
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign diagonal_motion[slice][bank] = slice_control[slice].load_valid ? load_data[bank][85:0] : write_motion;
    end
  end

  // Give each quarter its own copy of the write controls
  // The four gates of an entry lie with their quarters' flops, 186 to 215 um apart (half-perimeter) in run 44, so an enable
  // decoded once per entry ran as a long net to four gates and missed setup and slew at the gates. Each quarter now decodes
  // its entries' enables and payload selects from a copy of the controls of its own, which synthesis keeps apart, so each
  // decode can lie beside its gate and the controls reach the quarters as buffered buses.
  for (genvar slice = 0; slice < 4; slice++) begin : g_control
    signal_copy #(.WIDTH($bits(slice_control_t))) copy (
      .a ({write, ctu_start, load_valid, load_group, diagonal_low, diagonal_high}),
      .y (slice_control[slice])
    );
  end

  // Code a position by its row or by its column
  // A position of the bottom row keeps its row plus one and a position of the right column its column plus one, both shared by the whole write-back.
  // The read turns a column code into the row code, since x - y is the entry's own diagonal.
  assign write_row_code = {1'b0, write_row} + 6'd1;
  assign write_column_code = {1'b0, write_column} + 6'd1;

  for (genvar index = 0; index < 64; index++) begin : g_entry
    localparam logic signed [6:0] DIAGONAL = (index < 32) ? 7'(index) : 7'(index - 64);
    localparam int COLUMN = (index >= 1 && index <= 31) ? index - 1 : 0;
    localparam int ROW = (index >= 33) ? 63 - index : 0;

    // Leave out entry 32
    // No write-back covers diagonal -32 and no request reads it, so the entry would hold nothing.
    if (index == 32) begin : g_unused
      assign valid[index] = 1'b0;
      assign payload_inverted[index] = '1;
    end else begin : g_used
      logic       covered;
      logic       loading;
      logic       column_coded;

      // The entry's valid bit decodes the controls as they come
      assign covered = (DIAGONAL >= diagonal_low) & (DIAGONAL <= diagonal_high);
      assign loading = load_valid & (index >= 1) & (index <= 31) & (load_group == 3'(COLUMN / 4));

      always_ff @(posedge clk) begin
        if (reset) begin
          valid[index] <= 1'b0;
        end else if (loading) begin
          valid[index] <= (load_data[COLUMN % 4][95:86] == load_row);
        end else if (ctu_start) begin
          if (index == 0) begin
            valid[index] <= corner_next.valid & ~ctu_first_row & (corner_next.column == ctu_left_column) & (corner_next.row == ctu_above_row);
          end else if (index >= 33) begin
            valid[index] <= left_valid[ROW] & ~ctu_first_row & (left_column_inverted[ROW] == ~ctu_left_column);
          end else begin
            valid[index] <= 1'b0;
          end
        end else if (write && covered) begin
          valid[index] <= 1'b1;
        end
      end

      assign column_coded = (DIAGONAL > diagonal_corner);

      // Gate the payload by quarters
      // Each quarter decodes the entry's write and selects its next payload from its own copy of the controls.
      for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        localparam int LOW = slice * $bits(payload_t) / 4;
        localparam int HIGH = (slice + 1) * $bits(payload_t) / 4 - 1;

        slice_control_t control;
        logic           slice_covered;
        logic           slice_loading;
        logic           entry_write;
        payload_t       payload_next;
        logic           slice_clk;

        assign control = slice_control[slice];
        assign slice_covered = (DIAGONAL >= control.diagonal_low) & (DIAGONAL <= control.diagonal_high);
        assign slice_loading = control.load_valid & (index >= 1) & (index <= 31) & (control.load_group == 3'(COLUMN / 4));

        if (index >= 1 && index <= 31) begin : g_above
          assign entry_write = slice_loading | (control.write & slice_covered);

          always_comb begin
            if (slice_loading) begin
              payload_next = ~{1'b0, 6'd0, diagonal_motion[slice][COLUMN % 4]};
            end else begin
              payload_next = ~{column_coded, column_coded ? write_column_code : write_row_code, diagonal_motion[slice][COLUMN % 4]};
            end
          end
        end else begin : g_copied
          assign entry_write = control.ctu_start | (control.write & slice_covered);

          always_comb begin
            if (control.ctu_start) begin
              payload_next = ~{1'b0, (index == 0) ? 6'd0 : 6'(ROW + 1), (index == 0) ? corner_next.motion : ~left_motion_inverted[ROW]};
            end else begin
              payload_next = ~{column_coded, column_coded ? write_column_code : write_row_code, write_motion};
            end
          end
        end

        clock_gate gate (
          .clk         (clk),
          .enable      (entry_write),
          .test_enable (scan_en),
          .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
          payload_inverted[index][HIGH:LOW] <= payload_next[HIGH:LOW];
        end
      end
    end
  end

  // Save the corner for the next CTU
  always_ff @(posedge clk) begin
    if (reset) begin
      corner_next.valid <= 1'b0;
    end else if (ctu_start && ctu_row == 5'd0) begin
      corner_next.valid <= 1'b0;
    end else if (load_valid && load_group == 3'd7) begin
      corner_next.valid <= (load_data[3][95:86] == load_row);
    end
  end

  assign corner_load = {load_ctu_column, 5'd31, load_row, load_data[3][85:0]};

  // Gate the corner by quarters
  for (genvar slice = 0; slice < 4; slice++) begin : g_corner_slice
    localparam int LOW = slice * $bits(corner_load) / 4;
    localparam int HIGH = (slice + 1) * $bits(corner_load) / 4 - 1;

    logic slice_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (load_valid & (load_group == 3'd7)),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      corner_next[HIGH:LOW] <= corner_load[HIGH:LOW];
    end
  end

  // Register the read index as a one-hot select
  // The select loads in every cycle, and the output is used only in the cycle after a request issues.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      read_select[index] <= (read_index == 6'(index));
    end
    read_position <= read_index;
  end

  // Read B2
  always_comb begin
    read_valid = 1'b0;
    read_payload = '0;
    for (int index = 0; index < 64; index++) begin
      read_valid = read_valid | (read_select[index] & valid[index]);
      read_payload = read_payload | ({$bits(payload_t){read_select[index]}} & ~payload_inverted[index]);
    end
  end

  assign b2_entry = {read_valid, read_payload.column_coded ? read_payload.code - read_position : read_payload.code, read_payload.motion};

endmodule
