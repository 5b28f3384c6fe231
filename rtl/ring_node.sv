// Register ring node
module ring_node #(
  parameter logic [4:0] NODE = 5'd0
) (
  input  logic clk,
  input  logic reset,
  input  logic reset_n,
  input  logic core_reset_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    OWN_IDLE,
    OWN_COLLECT,
    OWN_ISSUE,
    OWN_WAIT,
    OWN_RESPOND
  } own_state_t;

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_PASS,
    OUT_RESPOND
  } out_state_t;

  // Synchronize the acknowledge and the core reset
  logic acknowledge_sync;
  logic core_running;

  sync_cell acknowledge_synchronizer (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  sync_cell core_reset_synchronizer (
    .clk     (clk),
    .clear_n (core_reset_n),
    .d       (1'b1),
    .q       (core_running)
  );

  // Buffer two input flits
  logic        ready_q;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [15:0] head;
  logic        spare_valid;
  logic [15:0] spare;

  // Leave the reset mask of the port to the top
  // The top holds ring_in_ready and ring_out_valid from a register of its own, which keeps the reset buffer tree off
  // the output paths.
  assign ring_in_ready = ready_q;
  assign push = ring_in_valid & ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      if (pop) begin
        head_valid <= spare_valid | push;
        spare_valid <= spare_valid & push;
        ready_q <= 1'b1;
      end else if (head_valid) begin
        spare_valid <= spare_valid | push;
        ready_q <= ~(spare_valid | push);
      end else begin
        head_valid <= push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & spare_valid) begin
      head <= spare;
    end else if (pop | ~head_valid) begin
      head <= ring_in_data;
    end
    if (push & (spare_valid | (head_valid & ~pop))) begin
      spare <= ring_in_data;
    end
  end

  // Classify the input packet
  own_state_t  own_state;
  out_state_t  out_state;
  logic [1:0]  in_position;
  logic        in_own;
  logic        head_own;
  logic        take_own;
  logic        take_pass;
  logic        out_load;
  logic        out_valid_q;
  logic [1:0]  out_position;

  assign head_own = (head[15] == 1'b0) & (head[12:8] == NODE);
  assign out_load = ~out_valid_q | ring_out_ready;

  always_comb begin
    take_own = 1'b0;
    take_pass = 1'b0;
    if (head_valid) begin
      if (in_position == 2'd0) begin
        take_own = head_own & (own_state == OWN_IDLE);
        take_pass = ~head_own & (out_state == OUT_IDLE) & (own_state != OWN_RESPOND) & out_load;
      end else begin
        take_own = in_own;
        take_pass = ~in_own & (out_state == OUT_PASS) & out_load;
      end
    end
  end

  assign pop = take_own | take_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_position <= 2'd0;
      in_own <= 1'b0;
    end else if (pop) begin
      in_position <= (in_position == 2'd2) ? 2'd0 : in_position + 2'd1;
      if (in_position == 2'd0) begin
        in_own <= head_own;
      end
    end
  end

  // Serve own requests
  // A new request waits for the acknowledge of the previous one to fall, which also covers a ring reset in mid-handshake.
  logic        core_in_reset;
  logic        answer_error;
  logic [31:0] answer_data;

  // Retime the core-in-reset level
  // core_reset_n clears the synchronizer output at once, between ring_clk edges. Two plain stages pass the level on at
  // an edge, so the state, the request and the answer registers all see it change at the same edge.
  logic [1:0] core_running_stage;

  always_ff @(posedge clk) begin
    core_running_stage <= {core_running_stage[0], core_running};
  end

  assign core_in_reset = ~core_running_stage[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      own_state <= OWN_IDLE;
      request <= 1'b0;
    end else begin
      case (own_state)
        OWN_IDLE: begin
          if (take_own) begin
            own_state <= OWN_COLLECT;
          end
        end
        OWN_COLLECT: begin
          if (take_own & (in_position == 2'd2)) begin
            own_state <= OWN_ISSUE;
          end
        end
        OWN_ISSUE: begin
          if (core_in_reset) begin
            own_state <= OWN_RESPOND;
          end else if (!acknowledge_sync) begin
            own_state <= OWN_WAIT;
            request <= 1'b1;
          end
        end
        OWN_WAIT: begin
          if (core_in_reset | acknowledge_sync) begin
            own_state <= OWN_RESPOND;
            request <= 1'b0;
          end
        end
        OWN_RESPOND: begin
          if (out_state == OUT_RESPOND & out_load & out_position == 2'd2) begin
            own_state <= OWN_IDLE;
          end
        end
        default: begin
          own_state <= OWN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_own) begin
      case (in_position)
        2'd0: begin
          request_write <= head[14];
          request_address <= head[7:0];
        end
        2'd1: request_data[15:0] <= head;
        default: request_data[31:16] <= head;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (own_state == OWN_ISSUE & core_in_reset) begin
      answer_error <= 1'b1;
      answer_data <= '0;
    end else if (own_state == OWN_WAIT) begin
      if (core_in_reset) begin
        answer_error <= 1'b1;
        answer_data <= '0;
      end else if (acknowledge_sync) begin
        answer_error <= response_error;
        answer_data <= response_data;
      end
    end
  end

  // Drive the output
  // A response goes out only between packets that pass through, and ahead of any that has not started.
  assign ring_out_valid = out_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_state <= OUT_IDLE;
      out_valid_q <= 1'b0;
      out_position <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid_q <= 1'b0;
      end
      case (out_state)
        OUT_IDLE: begin
          if (own_state == OWN_RESPOND & out_load) begin
            out_state <= OUT_RESPOND;
            out_valid_q <= 1'b1;
            out_position <= 2'd1;
          end else if (take_pass) begin
            out_state <= OUT_PASS;
            out_valid_q <= 1'b1;
            out_position <= 2'd1;
          end
        end
        OUT_PASS: begin
          if (take_pass) begin
            out_valid_q <= 1'b1;
            out_position <= (out_position == 2'd2) ? 2'd0 : out_position + 2'd1;
            if (out_position == 2'd2) begin
              out_state <= OUT_IDLE;
            end
          end
        end
        OUT_RESPOND: begin
          if (out_load) begin
            out_valid_q <= 1'b1;
            out_position <= (out_position == 2'd2) ? 2'd0 : out_position + 2'd1;
            if (out_position == 2'd2) begin
              out_state <= OUT_IDLE;
            end
          end
        end
        default: begin
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_pass) begin
      ring_out_data <= head;
    end else if (out_load & (own_state == OWN_RESPOND)) begin
      if (out_state == OUT_IDLE) begin
        ring_out_data <= {1'b1, request_write, answer_error, NODE, request_address};
      end else if (out_state == OUT_RESPOND) begin
        ring_out_data <= (out_position == 2'd1) ? answer_data[15:0] : answer_data[31:16];
      end
    end
  end

endmodule
