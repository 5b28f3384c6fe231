// CU request intake
module cu_intake
  import jird_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        cu_valid,
  output logic        cu_ready,
  input  logic [63:0] cu_data,

  output logic        context_valid,
  output logic [63:0] context_beat,

  output logic        request_accepted,
  output logic        request_valid,
  input  logic        request_issue,
  output logic        request_issued,
  output logic        request_amvp,
  output logic        issued_amvp,
  output logic        issued_small,
  output logic [4:0]  request_tag,
  output logic [9:0]  request_x,
  output logic [9:0]  request_y,
  output logic [9:0]  request_x_right,
  output logic [10:0] request_x_after,
  output logic [10:0] request_y_below,
  output logic        request_below_in_row,
  output logic [3:0]  request_center_x,
  output logic [3:0]  request_center_y,

  output logic        read_valid,
  input  logic        read_ready,
  output logic [4:0]  read_slot,
  output logic [7:0]  read_mask,

  input  logic        amvp_valid,
  input  logic        amvp_ready,
  input  logic        amvp_first,
  output logic [3:0]      amvp_pending_valid,
  output logic [3:0][4:0] amvp_pending_tag,

  output logic        illegal_cu_beat
);

  localparam int DEPTH = 3;
  localparam int PENDING = 4;

  typedef struct packed {
    logic        snapshot;
    logic        request;
    logic        amvp;
    logic        read;
    logic        illegal;
    logic [63:0] data;
    logic [9:0]  x_right;
    logic [10:0] x_after;
    logic [10:0] y_below;
    logic        below_in_row;
    logic [3:0]  center_x;
    logic [3:0]  center_y;
  } entry_t;

  typedef struct packed {
    logic        request;
    logic        amvp;
    logic [9:0]  x;
    logic [9:0]  y;
    logic [9:0]  x_right;
    logic [10:0] x_after;
    logic [10:0] y_below;
    logic        below_in_row;
    logic [3:0]  center_x;
    logic [3:0]  center_y;
  } offer_t;

  entry_t [DEPTH-1:0] entry;
  entry_t [DEPTH-1:0] entry_next;
  entry_t             incoming;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic [1:0]         count_after_pop;
  logic               accept;
  logic               pop;
  logic [1:0]         pops;
  logic               read_second;
  logic               head_context;
  logic               first_behind;
  entry_t             read_entry;
  entry_t             head;
  logic               issued;
  entry_t             offer_source;
  logic               offer_present;
  offer_t             offer;
  logic [3:0]         accept_kind;
  logic [5:0]         width;
  logic [5:0]         height;
  logic [6:0]         center_x_sum;
  logic [6:0]         center_y_sum;

  logic               accept_amvp;
  logic               amvp_started;
  logic [1:0]         pending_write;
  logic [1:0]         pending_read;
  logic [2:0]         pending_count;
  logic [2:0]         pending_count_next;

  // Decode the accepted beat and derive its positions
  // The sums are formed at the port, so the head leaves the queue from flops.
  assign accept = cu_valid & cu_ready;
  assign accept_kind = cu_data[63:60];
  assign accept_amvp = accept & (accept_kind == CU_AMVP);
  assign request_accepted = accept & ((accept_kind == CU_MERGE) | (accept_kind == CU_AMVP));
  assign width = {1'b0, cu_data[29:25]} + 6'd1;
  assign height = {1'b0, cu_data[34:30]} + 6'd1;
  assign center_x_sum = {1'b0, cu_data[9:5], 1'b0} + {1'b0, width};
  assign center_y_sum = {1'b0, cu_data[19:15], 1'b0} + {1'b0, height};

  always_comb begin
    incoming.snapshot = (accept_kind == CU_CONTEXT_0) | (accept_kind == CU_CONTEXT_1);
    incoming.request = (accept_kind == CU_MERGE) | (accept_kind == CU_AMVP);
    incoming.amvp = (accept_kind == CU_AMVP);
    incoming.read = (accept_kind == CU_READ);
    incoming.illegal = (accept_kind > CU_READ);
    incoming.data = cu_data;
    incoming.x_right = cu_data[14:5] + {5'd0, cu_data[29:25]};
    incoming.x_after = {1'b0, cu_data[14:5]} + {5'd0, width};
    incoming.y_below = {1'b0, cu_data[24:15]} + {5'd0, height};
    incoming.below_in_row = ({1'b0, cu_data[19:15]} + height) < 6'd32;
    incoming.center_x = center_x_sum[5:2];
    incoming.center_y = center_y_sum[5:2];
  end

  // Store beats with the head in a fixed register
  // A request stays at the head for one cycle after its issue, so the queue holds a third beat to keep the stream moving.
  assign count_after_pop = count - pops;

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      entry_next[position] = entry[position];
      if (accept && count_after_pop == 2'(position)) begin
        entry_next[position] = incoming;
      end else if (pops == 2'd1 && position < DEPTH - 1) begin
        entry_next[position] = entry[(position + 1) % DEPTH];
      end else if (pops == 2'd2 && position < DEPTH - 2) begin
        entry_next[position] = entry[(position + 2) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  assign head = entry[0];

  // Dispatch the head beat by kind
  // A first snapshot beat right behind a request leaves with the request's pop, in the cycle after its issue. Its
  // costs are only held, so the table still changes no earlier than the AMVP capture for that request, and the
  // request behind the snapshot is offered one cycle sooner.
  assign head_context = (count != 2'd0) & head.snapshot;
  assign first_behind = issued & (count >= 2'd2) & entry[1].snapshot & (entry[1].data[63:60] == CU_CONTEXT_0);
  assign context_valid = head_context | first_behind;
  assign context_beat = first_behind ? entry[1].data : head.data;

  // Register the issue next to the queue
  // The other units take the issue from this register one cycle later, while the request still sits at the head.
  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
    end else begin
      issued <= request_issue;
    end
  end

  assign request_issued = issued;

  // Offer the next request from a register of its own
  // While an issued request still sits at the head, the second entry is offered, so a request can follow in the next
  // cycle. The register is loaded from the next state of the queue, so the issue decision starts at flops and the late
  // issue only selects which entry is loaded.
  assign offer_source = request_issue ? entry_next[1] : entry_next[0];
  assign offer_present = request_issue ? (count_next >= 2'd2) : (count_next != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      offer.request <= 1'b0;
    end else begin
      offer.request <= offer_present & offer_source.request;
    end
  end

  always_ff @(posedge clk) begin
    offer.amvp <= offer_source.amvp;
    offer.x <= offer_source.data[14:5];
    offer.y <= offer_source.data[24:15];
    offer.x_right <= offer_source.x_right;
    offer.x_after <= offer_source.x_after;
    offer.y_below <= offer_source.y_below;
    offer.below_in_row <= offer_source.below_in_row;
    offer.center_x <= offer_source.center_x;
    offer.center_y <= offer_source.center_y;
  end

  assign request_valid = offer.request;
  assign request_amvp = offer.amvp;
  assign request_x = offer.x;
  assign request_y = offer.y;
  assign request_x_right = offer.x_right;
  assign request_x_after = offer.x_after;
  assign request_y_below = offer.y_below;
  assign request_below_in_row = offer.below_in_row;
  assign request_center_x = offer.center_x;
  assign request_center_y = offer.center_y;

  // Name the request that the other units act on
  // In the cycle after its issue the request is still at the head.
  assign request_tag = head.data[4:0];
  assign issued_amvp = head.amvp;

  // Flag a CU of at most 32 luma samples, which has no temporal candidate
  assign issued_small = (head.data[29:26] == 4'd0) & (head.data[34:31] == 4'd0) & ~(head.data[25] & head.data[30]);

  // Send a read from behind a leaving request
  // The read then leaves in the same cycle as it would have without the late pop of the request.
  assign read_second = issued;
  assign read_entry = read_second ? entry[1] : entry[0];
  assign read_valid = read_second ? ((count >= 2'd2) & entry[1].read) : ((count != 2'd0) & head.read);
  assign read_slot = read_entry.data[4:0];
  assign read_mask = read_entry.data[12:5];

  // Pop a request in the cycle after its issue
  // The other units read its tag and kind from the head in that cycle.
  assign pop = head_context | issued | (read_valid & read_ready & ~read_second) | ((count != 2'd0) & head.illegal);
  assign pops = {1'b0, pop} + {1'b0, (read_second & read_valid & read_ready) | first_behind};

  // Count illegal beats
  always_ff @(posedge clk) begin
    if (reset) begin
      illegal_cu_beat <= 1'b0;
    end else begin
      illegal_cu_beat <= (count != 2'd0) & head.illegal;
    end
  end

  // Track AMVP requests until their first reference is sent
  assign amvp_started = amvp_valid & amvp_ready & amvp_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      amvp_pending_valid <= '0;
      pending_write <= '0;
      pending_read <= '0;
    end else begin
      if (accept_amvp) begin
        amvp_pending_valid[pending_write] <= 1'b1;
        pending_write <= pending_write + 2'd1;
      end
      if (amvp_started) begin
        amvp_pending_valid[pending_read] <= 1'b0;
        pending_read <= pending_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_amvp) begin
      amvp_pending_tag[pending_write] <= cu_data[4:0];
    end
  end

  assign pending_count_next = pending_count + {2'b0, accept_amvp} - {2'b0, amvp_started};

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count_next;
    end
  end

  // Advance the queue
  assign count_next = count + {1'b0, accept} - pops;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Register the ready
  // Ready also falls once four AMVP requests wait for their first reference, the limit of the pending list.
  always_ff @(posedge clk) begin
    if (reset) begin
      cu_ready <= 1'b0;
    end else begin
      cu_ready <= (count_next < 2'(DEPTH)) & (pending_count_next < 3'(PENDING));
    end
  end

endmodule
