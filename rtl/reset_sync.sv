// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic hold
);

  logic       released;
  logic [1:0] stage;

  // Release in the clock domain
  sync_cell synchronizer (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (1'b1),
    .q       (released)
  );

  // Time the reset through two plain stages
  // These stages have no asynchronous clear, so every flop of the domain sees the reset rise and fall on the same edge.
  (* keep *)
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~released};
  end

  assign reset = stage[1];

  // Copy the first and last stages for the ports
  // The copies drive only the port mask, so the mask does not pass through the buffer tree of the domain's reset.
  // Every register here carries keep, because synthesis would otherwise merge the copies with the stages.
  logic hold_first;
  logic hold_last;

  (* keep *)
  always_ff @(posedge clk) begin
    hold_first <= ~released;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    hold_last <= stage[0];
  end

  // Hold the ports while the domain is in reset
  // The mask is taken from registers alone, so the handshakes change only at an edge of the domain's clock, also when
  // reset_n falls between edges. It rises at the first edge after reset_n falls, one edge before the domain's reset, and
  // falls with it. From power-up the copies start at any value until that first edge.
  assign hold = hold_first | hold_last;

endmodule
