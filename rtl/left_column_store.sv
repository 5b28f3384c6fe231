// Left column store
module left_column_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              clear,
  input  logic              write,
  input  logic [4:0]        write_first,
  input  logic [4:0]        write_last,
  input  logic [9:0]        write_column,
  input  logic [85:0]       write_motion,

  input  logic [4:0]        read_row,
  output logic [96:0]       a1_entry,
  output logic [96:0]       a0_entry,

  output logic [31:0]       row_valid,
  output logic [31:0][9:0]  row_column_inverted,
  output logic [31:0][85:0] row_motion_inverted
);

  typedef struct packed {
    logic [9:0]  column;
    logic [85:0] motion;
  } payload_t;

  logic [31:0]           valid;
  payload_t [31:0]       payload;
  payload_t              write_payload;
  logic [3:0][10:0]      write_control;
  logic [3:0][4:0]       read_row_copy;
  logic [3:0][15:0]      even_select;
  logic [3:0][15:0]      odd_select;
  logic [3:0]            odd_first;
  logic                  even_valid;
  logic                  odd_valid;

  assign write_payload = {write_column, write_motion};

  // Give each quarter its own copy of the write and read controls
  // The four gates of a row lie with their quarters' flops, and one select reaches the same bit of every quarter, so
  // controls decoded once per row ran as long nets across the store and missed the slew limit (run 44). Each quarter
  // decodes its rows' enables and registers its read selects from a copy of the controls of its own, which synthesis keeps
  // apart, so each decode and select flop can lie beside the gates and read gates that it drives.
  for (genvar slice = 0; slice < 4; slice++) begin : g_control
    signal_copy #(.WIDTH(11)) write_copy (
      .a ({write, write_first, write_last}),
      .y (write_control[slice])
    );

    signal_copy #(.WIDTH(5)) read_copy (
      .a (read_row),
      .y (read_row_copy[slice])
    );
  end

  // Update the entries
  // Each entry's clock is gated by its own write, so the payload takes the shared write bus without an enable mux.
  // Every quarter of a row's payload has its own gate with the same enable. The placer keeps each bit of all rows together, so a single gate per row would clock flops spread over the whole store.
  // The flops have only an inverted output, so the reads work on the inverted payload and the rows are passed out inverted.
  // This saves an inverter per bit.
  for (genvar row = 0; row < 32; row++) begin : g_row
    logic covered;

    assign covered = ({1'b0, write_first} <= 6'(row)) & (6'(row) <= {1'b0, write_last});

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[row] <= 1'b0;
      end else if (clear) begin
        valid[row] <= 1'b0;
      end else if (write && covered) begin
        valid[row] <= 1'b1;
      end
    end

    // Gate the payload by quarters
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      localparam int LOW = slice * $bits(payload_t) / 4;
      localparam int HIGH = (slice + 1) * $bits(payload_t) / 4 - 1;

      logic       slice_write;
      logic [4:0] slice_first;
      logic [4:0] slice_last;
      logic       slice_clk;

      // Decode the row's write from this quarter's copy of the controls
      assign {slice_write, slice_first, slice_last} = write_control[slice];

      clock_gate gate (
        .clk         (clk),
        .enable      (slice_write & ({1'b0, slice_first} <= 6'(row)) & (6'(row) <= {1'b0, slice_last})),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        payload[row][HIGH:LOW] <= write_payload[HIGH:LOW];
      end
    end

    assign row_valid[row] = valid[row];
    assign row_column_inverted[row] = ~payload[row].column;
    assign row_motion_inverted[row] = ~payload[row].motion;
  end

  // Register the read row as one-hot selects
  // A1 and A0 lie on adjacent rows, so one comes from the even rows and the other from the odd rows.
  // The selects load in every cycle, and the outputs are used only in the cycle after a request issues.
  // Each quarter registers its own selects from its copy of the read row; the valid bits are read with the first quarter's.
  for (genvar slice = 0; slice < 4; slice++) begin : g_read
    localparam int LOW = slice * $bits(payload_t) / 4;
    localparam int HIGH = (slice + 1) * $bits(payload_t) / 4 - 1;

    logic [4:0]         row;
    logic [HIGH:LOW]    even_inverted;
    logic [HIGH:LOW]    odd_inverted;

    assign row = read_row_copy[slice];

    always_ff @(posedge clk) begin
      for (int pair = 0; pair < 16; pair++) begin
        even_select[slice][pair] <= (row[4:1] + 4'(row[0]) == 4'(pair));
        odd_select[slice][pair] <= (row[4:1] == 4'(pair));
      end
      odd_first[slice] <= row[0];
    end

    // Read this quarter's bits of A1 and A0
    always_comb begin
      even_inverted = '0;
      odd_inverted = '0;
      for (int pair = 0; pair < 16; pair++) begin
        even_inverted = even_inverted | ({(HIGH - LOW + 1){even_select[slice][pair]}} & ~payload[2 * pair][HIGH:LOW]);
        odd_inverted = odd_inverted | ({(HIGH - LOW + 1){odd_select[slice][pair]}} & ~payload[2 * pair + 1][HIGH:LOW]);
      end
    end

    assign a1_entry[HIGH:LOW] = odd_first[slice] ? ~odd_inverted : ~even_inverted;
    assign a0_entry[HIGH:LOW] = odd_first[slice] ? ~even_inverted : ~odd_inverted;
  end

  // Read the valid bits of A1 and A0
  always_comb begin
    even_valid = 1'b0;
    odd_valid = 1'b0;
    for (int pair = 0; pair < 16; pair++) begin
      even_valid = even_valid | (even_select[0][pair] & valid[2 * pair]);
      odd_valid = odd_valid | (odd_select[0][pair] & valid[2 * pair + 1]);
    end
  end

  assign a1_entry[96] = odd_first[0] ? odd_valid : even_valid;
  assign a0_entry[96] = odd_first[0] ? even_valid : odd_valid;

endmodule
