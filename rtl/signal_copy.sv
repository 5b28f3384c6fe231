// Copy of a bus that synthesis keeps apart
// Each bit passes through a buffer cell of its own. Synthesis does not merge logic across cell instances, so two blocks
// of logic fed from two copies of one bus stay two blocks, where they would otherwise be merged into one. The placement
// flow removes these buffers like any other, and the blocks behind the copies stay apart, each placed by its own loads.
module signal_copy #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] y
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    BUFx2_ASAP7_75t_R copy (
      .A (a[bit_index]),
      .Y (y[bit_index])
    );
  end

endmodule
