// Completion gather and lane merge

module cqe_gather
  import cqe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Completions from the slices
  input  logic [SLICES-1:0]                      cp_valid,
  input  logic [SLICES-1:0][COMPLETION_BITS-1:0] cp_data,
  output logic [SLICES-1:0]                      cp_credit,

  // Completion lanes
  output logic                                   cpl0_valid,
  output logic [LANE_BITS-1:0]                   cpl0_data,
  input  logic                                   cpl0_ready,
  output logic                                   cpl1_valid,
  output logic [LANE_BITS-1:0]                   cpl1_data,
  input  logic                                   cpl1_ready,

  // Completions taken on the lanes that count for notification
  output logic [1:0]                             counted_valid,
  output logic [1:0][VECTOR_BITS-1:0]            counted_vector
);

  localparam int LANES = 2;
  localparam int HALVES = 2;
  localparam int HALF_SLICES = SLICES / HALVES;
  localparam int MEMBER_BITS = $clog2(HALF_SLICES);
  localparam int GATHER_INDEX_BITS = $clog2(GATHER_DEPTH);
  localparam int GATHER_COUNT_BITS = $clog2(GATHER_DEPTH + 1);

  // A half merge register sends to its queue at the lane stage on credit. The loop
  // holds the half merge register, the queue, the return register and its copy in the
  // half, so four credits let one half feed a lane every cycle.
  localparam int LINK_CREDITS = 4;
  localparam int LINK_INDEX_BITS = $clog2(LINK_CREDITS);
  localparam int LINK_POINTER_BITS = LINK_INDEX_BITS + 1;
  localparam int LINK_CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  // Completions of one slice past its gather buffer: at most the link credits, the
  // lane register and two cycles of take reporting.
  localparam int FLIGHT_BITS = 4;

  // Active slices of one half on one lane, and of both halves
  localparam int ACTIVE_BITS = $clog2(HALF_SLICES + 1);
  localparam int TOTAL_BITS = ACTIVE_BITS + 1;

  // A slice stays active for 16 cycles after its gather buffer and its completions in
  // flight are empty, so that the counts follow the traffic and not the gaps between beats.
  localparam int LINGER_CYCLES = 16;
  localparam int LINGER_BITS = $clog2(LINGER_CYCLES + 1);

  // Block the next move for two cycles, until the counts of both halves show the last one
  localparam int SETTLE_CYCLES = 2;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  localparam int WORD_BITS = COMPLETION_BITS + SLICE_BITS;
  localparam int FLUSHED_BIT = 119;
  localparam int VECTOR_LSB = 137;

  typedef struct packed {
    logic [SLICE_BITS-1:0] owner;
    logic [WORD_BITS-1:0]  word;
  } tracked_t;

  // Insert the slice into the queue number. A flushed completion has local queue 0, so its
  // queue number is its slice.
  function automatic tracked_t track(input logic [COMPLETION_BITS-1:0] completion, input logic [SLICE_BITS-1:0] slice);
    track.owner = slice;
    track.word  = {completion[COMPLETION_BITS-1:128], slice, completion[127:0]};
  endfunction

  function automatic logic [GATHER_INDEX_BITS-1:0] advance(input logic [GATHER_INDEX_BITS-1:0] index, input logic step);
    advance = (step && index == GATHER_INDEX_BITS'(GATHER_DEPTH - 1)) ? '0 : index + GATHER_INDEX_BITS'(step);
  endfunction

  // Grant the first request at or after the pointer
  function automatic logic [HALF_SLICES-1:0] round_robin(input logic [HALF_SLICES-1:0] request, input logic [MEMBER_BITS-1:0] first);
    logic [MEMBER_BITS-1:0] member;
    round_robin = '0;
    for (int offset = HALF_SLICES - 1; offset >= 0; offset--) begin
      member = first + MEMBER_BITS'(offset);
      if (request[member]) begin
        round_robin         = '0;
        round_robin[member] = 1'b1;
      end
    end
  endfunction

  function automatic logic [ACTIVE_BITS-1:0] count_ones(input logic [HALF_SLICES-1:0] bits);
    count_ones = '0;
    for (int member = 0; member < HALF_SLICES; member++) begin
      count_ones = count_ones + ACTIVE_BITS'(bits[member]);
    end
  endfunction

  function automatic logic [MEMBER_BITS-1:0] encode(input logic [HALF_SLICES-1:0] onehot);
    encode = '0;
    for (int member = 0; member < HALF_SLICES; member++) begin
      if (onehot[member]) begin
        encode = MEMBER_BITS'(member);
      end
    end
  endfunction

  logic [COMPLETION_BITS-1:0]                    gather_head [SLICES];
  logic [SLICES-1:0]                             gather_filled;
  logic [SLICES-1:0]                             gather_pop;
  logic [SLICES-1:0]                             slice_request;

  logic [LANES-1:0][ACTIVE_BITS-1:0]             half_active [HALVES];
  logic [LANES-1:0][HALF_SLICES-1:0]             half_grant [HALVES];

  logic [LANES-1:0]                              merge_valid [HALVES];
  tracked_t                                      merge_entry [HALVES][LANES];
  logic [LANES-1:0]                              link_return [HALVES];

  logic [LANES-1:0]                              lane_ready;
  logic [LANES-1:0]                              lane_valid;
  logic [LANES-1:0][WORD_BITS-1:0]               lane_word;
  logic [LANES-1:0]                              taken;
  logic [LANES-1:0][SLICE_BITS-1:0]              taken_owner;

  // Gather buffer at each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [COMPLETION_BITS-1:0]   entries [GATHER_DEPTH];
    logic [GATHER_INDEX_BITS-1:0] write_index;
    logic [GATHER_INDEX_BITS-1:0] read_index;
    logic [GATHER_COUNT_BITS-1:0] count;

    for (genvar index = 0; index < GATHER_DEPTH; index++) begin : g_entry
      logic                       entry_clk;
      logic [COMPLETION_BITS-1:0] entry;

      cqe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (cp_valid[slice] && (write_index == GATHER_INDEX_BITS'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= cp_data[slice];
      end

      assign entries[index] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        count       <= '0;
      end else begin
        write_index <= advance(write_index, cp_valid[slice]);
        read_index  <= advance(read_index, gather_pop[slice]);
        count       <= count + GATHER_COUNT_BITS'(cp_valid[slice]) - GATHER_COUNT_BITS'(gather_pop[slice]);
      end
    end

    assign gather_head[slice]   = entries[read_index];
    assign gather_filled[slice] = count != '0;
  end

  // Return a gather place when its entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_credit <= '0;
    end else begin
      cp_credit <= gather_pop;
    end
  end

  // Merge each half onto one register per lane
  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic [LANES-1:0]                  taken_local;
    logic [LANES-1:0][SLICE_BITS-1:0]  taken_local_owner;
    logic [LANES-1:0]                  link_return_local;
    logic [HALF_SLICES-1:0]            member_active;
    logic [HALF_SLICES-1:0]            member_lane;
    logic [LANES-1:0][ACTIVE_BITS-1:0] active_count;
    logic [LANES-1:0][ACTIVE_BITS-1:0] active_delayed;
    logic [LANES-1:0][ACTIVE_BITS-1:0] other_active;
    logic [LANES-1:0][ACTIVE_BITS-1:0] west_active;
    logic [LANES-1:0][ACTIVE_BITS-1:0] east_active;
    logic [LANES-1:0][TOTAL_BITS-1:0]  total;
    logic                              crowded_lane;
    logic [TOTAL_BITS-1:0]             spread;
    logic                              crowded;
    logic                              move_here;
    logic [HALF_SLICES-1:0]            candidate;
    logic [HALF_SLICES-1:0]            mover;
    logic [SETTLE_BITS-1:0]            settle;

    // Copy the takes, the credit returns and the other half's counts into this half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_local       <= '0;
        link_return_local <= '0;
        other_active      <= '0;
      end else begin
        taken_local       <= taken;
        link_return_local <= link_return[half];
        other_active      <= half_active[HALVES-1-half];
      end
      taken_local_owner <= taken_owner;
    end

    // Count this half's active slices on each lane. The own count is delayed to
    // match the copy from the other half, so both halves see the same totals and
    // take the same decision in the same cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_count   <= '0;
        active_delayed <= '0;
      end else begin
        active_count[0] <= count_ones(member_active & ~member_lane);
        active_count[1] <= count_ones(member_active & member_lane);
        active_delayed  <= active_count;
      end
    end

    assign half_active[half] = active_count;
    assign west_active       = (half == 0) ? active_delayed : other_active;
    assign east_active       = (half == 0) ? other_active : active_delayed;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_total
      assign total[lane] = {1'b0, west_active[lane]} + {1'b0, east_active[lane]};
    end

    // Move one slice off a lane that has two or more active slices above the other.
    // The lowest-numbered active slice on it moves, in the west half if the west
    // count on that lane is not zero.
    assign crowded_lane = total[1] > total[0];
    assign spread       = total[crowded_lane] - total[!crowded_lane];
    assign crowded      = (spread >= TOTAL_BITS'(2)) && (settle == '0);
    assign move_here    = crowded && ((west_active[crowded_lane] != '0) == (half == 0));
    assign candidate    = member_active & (crowded_lane ? member_lane : ~member_lane);
    assign mover        = move_here ? (candidate & (~candidate + 1'b1)) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle <= '0;
      end else if (crowded) begin
        settle <= SETTLE_BITS'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [HALF_SLICES-1:0]      request;
      logic [HALF_SLICES-1:0]      grant;
      logic [MEMBER_BITS-1:0]      first;
      logic [LINK_CREDIT_BITS-1:0] credit;
      logic                        link_open;
      logic                        load;
      logic                        merge_clk;
      tracked_t                    selected;
      tracked_t                    held;
      logic                        held_valid;

      for (genvar member = 0; member < HALF_SLICES; member++) begin : g_request
        assign request[member] = slice_request[half * HALF_SLICES + member] && (member_lane[member] == 1'(lane));
      end

      assign link_open = (credit != '0) || link_return_local[lane];
      assign grant     = link_open ? round_robin(request, first) : '0;
      assign load      = grant != '0;

      always_comb begin
        selected = '0;
        for (int member = 0; member < HALF_SLICES; member++) begin
          if (grant[member]) begin
            selected = track(gather_head[half * HALF_SLICES + member], SLICE_BITS'(half * HALF_SLICES + member));
          end
        end
      end

      cqe_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
      );

      always_ff @(posedge merge_clk) begin
        held <= selected;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_valid <= 1'b0;
          credit     <= LINK_CREDIT_BITS'(LINK_CREDITS);
          first      <= '0;
        end else begin
          held_valid <= load;
          credit     <= credit + LINK_CREDIT_BITS'(link_return_local[lane]) - LINK_CREDIT_BITS'(load);
          first      <= load ? encode(grant) + 1'b1 : first;
        end
      end

      assign half_grant[half][lane]  = grant;
      assign merge_valid[half][lane] = held_valid;
      assign merge_entry[half][lane] = held;
    end

    // Track each slice's lane, the lane of its last grant and its completions in flight
    for (genvar member = 0; member < HALF_SLICES; member++) begin : g_member
      localparam int SLICE = half * HALF_SLICES + member;

      logic [LANES-1:0]       granted;
      logic [LANES-1:0]       returned;
      logic [FLIGHT_BITS-1:0] count;
      logic                   bound_lane;
      logic                   sent_lane;
      logic                   busy;
      logic [LINGER_BITS-1:0] linger;
      logic                   active;
      logic                   change;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_use
        assign granted[lane]  = half_grant[half][lane][member];
        assign returned[lane] = taken_local[lane] && (taken_local_owner[lane] == SLICE_BITS'(SLICE));
      end

      // Change lanes when moved, or when idle and the other lane has fewer active slices
      assign busy   = gather_filled[SLICE] || (count != '0);
      assign active = busy || (linger != '0);
      assign change = active ? mover[member] : (total[!bound_lane] < total[bound_lane]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count      <= '0;
          linger     <= '0;
          bound_lane <= 1'(SLICE % LANES);
          sent_lane  <= 1'b0;
        end else begin
          count      <= count + FLIGHT_BITS'(granted != '0) - FLIGHT_BITS'(returned[0]) - FLIGHT_BITS'(returned[1]);
          linger     <= busy ? LINGER_BITS'(LINGER_CYCLES) : linger - LINGER_BITS'(linger != '0);
          bound_lane <= bound_lane ^ change;
          sent_lane  <= (granted != '0) ? granted[1] : sent_lane;
        end
      end

      // Send only on the bound lane, and only once nothing is in flight on the other
      assign slice_request[SLICE] = gather_filled[SLICE] && ((count == '0) || (sent_lane == bound_lane));
      assign member_active[member] = active;
      assign member_lane[member]   = bound_lane;
      assign gather_pop[SLICE]     = granted != '0;
    end
  end

  // Lane stage at the east end
  assign lane_ready = {cpl1_ready, cpl0_ready};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic [HALVES-1:0] source_valid;
    tracked_t          source_entry [HALVES];
    logic [HALVES-1:0] consumed;
    logic              tie_source;
    logic              first_source;
    logic              select;
    logic              offer_valid;
    tracked_t          offer;
    logic              output_clk;
    logic              output_valid;
    tracked_t          output_entry;
    logic              ready_seen;
    logic              shown_seen;
    logic              offer_seen;
    logic              select_seen;
    logic              loaded;
    logic [SLICE_BITS-1:0]  shown_owner;
    logic                   shown_flushed;
    logic [VECTOR_BITS-1:0] shown_vector;

    // Queue each half's completions. Every arrival is written, and one that goes
    // straight to the lane register is retired from the queue a cycle later.
    for (genvar half = 0; half < HALVES; half++) begin : g_queue
      tracked_t                     entries [LINK_CREDITS];
      logic [LINK_POINTER_BITS-1:0] write_pointer;
      logic [LINK_POINTER_BITS-1:0] read_pointer;
      logic [LINK_POINTER_BITS-1:0] read_next;
      logic [LINK_POINTER_BITS-1:0] pending;
      logic                         returned;

      for (genvar index = 0; index < LINK_CREDITS; index++) begin : g_entry
        logic     entry_clk;
        tracked_t entry;

        cqe_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (merge_valid[half][lane] && (write_pointer[LINK_INDEX_BITS-1:0] == LINK_INDEX_BITS'(index))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= merge_entry[half][lane];
        end

        assign entries[index] = entry;
      end

      assign read_next = read_pointer + LINK_POINTER_BITS'(consumed[half]);
      assign pending   = write_pointer - read_next;

      assign source_valid[half] = (pending != '0) || merge_valid[half][lane];
      assign source_entry[half] = (pending != '0) ? entries[read_next[LINK_INDEX_BITS-1:0]] : merge_entry[half][lane];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          returned      <= 1'b0;
        end else begin
          write_pointer <= write_pointer + LINK_POINTER_BITS'(merge_valid[half][lane]);
          read_pointer  <= read_next;
          returned      <= consumed[half];
        end
      end

      assign link_return[half][lane] = returned;
    end

    // Alternate between the halves when both offer
    assign consumed[0]  = loaded && !select_seen;
    assign consumed[1]  = loaded && select_seen;
    assign first_source = consumed[0] || (!consumed[1] && tie_source);
    assign select       = (source_valid == 2'b11) ? first_source : source_valid[1];
    assign offer_valid  = source_valid != '0;
    assign offer        = source_entry[select];

    // The lane's ready loads its output register through the clock gate enable and
    // nothing else. Everything else learns of a transfer from the registers below.
    cqe_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (lane_ready[lane] || !output_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        output_valid <= 1'b0;
      end else begin
        output_valid <= offer_valid;
      end
      output_entry <= offer;
    end

    // Record what the lane showed and whether it was taken
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_seen <= 1'b0;
        shown_seen <= 1'b0;
        offer_seen <= 1'b0;
        tie_source <= 1'b0;
      end else begin
        ready_seen <= lane_ready[lane];
        shown_seen <= output_valid;
        offer_seen <= offer_valid;
        tie_source <= first_source;
      end
      select_seen   <= select;
      shown_owner   <= output_entry.owner;
      shown_flushed <= output_entry.word[FLUSHED_BIT];
      shown_vector  <= output_entry.word[VECTOR_LSB +: VECTOR_BITS];
    end

    assign loaded               = (ready_seen || !shown_seen) && offer_seen;
    assign taken[lane]          = ready_seen && shown_seen;
    assign taken_owner[lane]    = shown_owner;
    assign counted_valid[lane]  = taken[lane] && !shown_flushed;
    assign counted_vector[lane] = shown_vector;
    assign lane_valid[lane]     = output_valid;
    assign lane_word[lane]      = output_entry.word;
  end

  assign cpl0_valid = lane_valid[0];
  assign cpl0_data  = {(LANE_BITS - WORD_BITS)'(0), lane_word[0]};
  assign cpl1_valid = lane_valid[1];
  assign cpl1_data  = {(LANE_BITS - WORD_BITS)'(0), lane_word[1]};

endmodule
