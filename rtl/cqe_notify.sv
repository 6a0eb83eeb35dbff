// Notification coalescing

module cqe_notify
  import cqe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Completions taken on the lanes
  input  logic [1:0]                    counted_valid,
  input  logic [1:0][VECTOR_BITS-1:0]   counted_vector,

  // Vector configuration
  input  logic [VECTORS-1:0]            vector_enable,
  input  logic [VECTORS-1:0][7:0]       vector_threshold,
  input  logic [VECTORS-1:0][9:0]       vector_timeout,

  // Notification stream
  output logic                          ntf_valid,
  output logic [VECTOR_BITS-1:0]        ntf_vector,
  output logic [7:0]                    ntf_count,
  input  logic                          ntf_ready
);

  // Cycles since the count left zero, compared with the timeout in units of 64
  localparam int TIMER_BITS = 16;

  // A count holds one completion for each context of the engine (8,192), which bounds the completions
  // waiting on one vector while a command identifier is reused only after its completion is handled.
  // A notification carries at most 255 of them.
  localparam int COUNT_BITS = $clog2(SLICES * (1 << CID_BITS) + 1);
  localparam int ANNOUNCE_MAX = 255;

  // The arbiter searches two copies of the vectors, the upper ones first
  localparam int SEARCH_BITS = 2 * VECTORS;
  localparam int SEARCH_STAGES = $clog2(SEARCH_BITS);

  // One credit for each place of the output stage
  localparam int STAGE_CREDITS = 2;
  localparam int CREDIT_BITS = $clog2(STAGE_CREDITS + 1);

  logic [1:0]                  counted_valid_seen;
  logic [1:0][VECTOR_BITS-1:0] counted_vector_seen;

  logic [VECTORS-1:0][1:0]     increment;
  logic [VECTORS-1:0][7:0]     count;
  logic [VECTORS-1:0]          due;
  logic [VECTORS-1:0]          due_seen;
  logic [VECTORS-1:0]          reload;

  logic [VECTORS-1:0]          chosen;
  logic [VECTORS-1:0]          eligible;
  logic [VECTORS-1:0]          after_last;
  logic [SEARCH_BITS-1:0]      search;
  logic [SEARCH_BITS-1:0]      search_below [SEARCH_STAGES+1];
  logic [SEARCH_BITS-1:0]      grant;
  logic [VECTOR_BITS-1:0]      winner;
  logic                        winner_valid;

  logic                        choice_clk;
  logic                        choice_valid;
  logic [VECTOR_BITS-1:0]      choice_vector;
  logic [VECTOR_BITS-1:0]      last_vector;
  logic                        offer_valid;
  logic [7:0]                  offer_count;
  logic [1:0]                  choice_increment;

  logic [CREDIT_BITS-1:0]      credits;
  logic                        credit_return;
  logic                        credit_open;
  logic                        handover;
  logic [VECTORS-1:0]          handover_vectors;
  logic [1:0]                  offer_increment_seen;
  logic                        offer_full_seen;

  logic                        output_clk;
  logic                        queue_clk;
  logic                        queued_valid;
  logic [VECTOR_BITS-1:0]      queued_vector;
  logic [7:0]                  queued_count;
  logic                        taken;

  // Register the lane report beside the counters, because its wire from the lane stage at the
  // east end takes about half the cycle and leaves too little for the count logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid_seen <= '0;
    end else begin
      counted_valid_seen <= counted_valid;
    end
    counted_vector_seen <= counted_vector;
  end

  // Count and time each vector
  for (genvar vector = 0; vector < VECTORS; vector++) begin : g_vector
    logic                  vector_clk;
    logic [COUNT_BITS-1:0] total;
    logic [COUNT_BITS-1:0] start;
    logic                  take_full;
    logic [1:0]            step;
    logic [TIMER_BITS-1:0] timer;
    logic                  expired;

    assign increment[vector] = 2'(counted_valid_seen[0] && (counted_vector_seen[0] == VECTOR_BITS'(vector))) + 2'(counted_valid_seen[1] && (counted_vector_seen[1] == VECTOR_BITS'(vector)));
    assign chosen[vector]    = choice_valid && (choice_vector == VECTOR_BITS'(vector));

    assign expired = (vector_timeout[vector] != '0) && (timer[TIMER_BITS-1:6] >= vector_timeout[vector]);

    assign due[vector] = vector_enable[vector] && (total != '0) && (((vector_threshold[vector] != '0) && (total >= COUNT_BITS'(vector_threshold[vector]))) || (total >= COUNT_BITS'(ANNOUNCE_MAX)) || expired);

    cqe_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      ((total != '0) || (increment[vector] != '0) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    // Restart a loaded vector from the completions taken since its load, or take 255 off a count
    // that stood at 255 or more. The load is known a cycle late, so those of the load cycle come
    // from the register below. The 255 are taken as 256 off the upper bits and one added back
    // with the increment, so that one adder serves every case.
    assign take_full = reload[vector] && offer_full_seen;
    assign step      = increment[vector] + 2'(take_full);

    always_comb begin
      if (take_full) begin
        start = {total[COUNT_BITS-1:8] - 1'b1, total[7:0]};
      end else if (reload[vector]) begin
        start = COUNT_BITS'(offer_increment_seen);
      end else begin
        start = total;
      end
    end

    always_ff @(posedge vector_clk) begin
      if (!rst_n || !vector_enable[vector]) begin
        total <= '0;
        timer <= '0;
      end else begin
        total <= start + COUNT_BITS'(step);
        timer <= (reload[vector] || total == '0) ? '0 : timer + TIMER_BITS'(!expired);
      end
    end

    // Announce at most 255, ahead of the select to keep the path to the output stage short
    assign count[vector] = total[7:0] | {8{|total[COUNT_BITS-1:8]}};

    // Check the count against its bound
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (total <= COUNT_BITS'(SLICES * (1 << CID_BITS)));
      end
    end
  end

  // Hold the due flags for the arbiter, less the vector just loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_seen <= '0;
    end else begin
      due_seen <= due & ~reload;
    end
  end

  // Leave out the vector in the choice register and the one loaded a cycle ago. Their
  // counts restart only after the load is seen, so their due flags are stale until then.
  assign eligible = due_seen & vector_enable & ~reload & ~chosen;

  // Mark the vectors after the last one chosen
  assign after_last = {VECTORS{1'b1}} << ({1'b0, last_vector} + 1'b1);

  // Find the lowest requesting bit through a prefix OR of log2 depth
  assign search = {eligible, eligible & after_last};
  assign search_below[0] = {search[SEARCH_BITS-2:0], 1'b0};
  for (genvar stage = 0; stage < SEARCH_STAGES; stage++) begin : g_search
    assign search_below[stage+1] = search_below[stage] | (search_below[stage] << (1 << stage));
  end
  assign grant = search & ~search_below[SEARCH_STAGES];

  // Encode the granted bit, either copy naming the same vector
  always_comb begin
    winner = '0;
    for (int position = 0; position < SEARCH_BITS; position++) begin
      winner = winner | ({VECTOR_BITS{grant[position]}} & VECTOR_BITS'(position));
    end
  end
  assign winner_valid = eligible != '0;

  // Offer the choice only while its vector is still due and enabled
  assign offer_valid      = choice_valid && due_seen[choice_vector] && vector_enable[choice_vector];
  assign offer_count      = count[choice_vector];
  assign choice_increment = 2'(counted_valid_seen[0] && (counted_vector_seen[0] == choice_vector)) + 2'(counted_valid_seen[1] && (counted_vector_seen[1] == choice_vector));

  // Hand the offer over while a place is free, taking a returned credit at once
  assign credit_open = (credits != '0) || credit_return;
  assign handover    = offer_valid && credit_open;

  // Choose again after a handover or a stale offer, never while an offer waits for a credit
  cqe_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (credit_open || !offer_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      last_vector  <= '0;
    end else begin
      choice_valid <= winner_valid;
      if (winner_valid) begin
        last_vector <= winner;
      end
    end
    choice_vector <= winner;
  end

  // Count credits and record the vector of each handover for its count restart, one-hot so that
  // the restart comes straight from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits          <= CREDIT_BITS'(STAGE_CREDITS);
      credit_return    <= 1'b0;
      handover_vectors <= '0;
    end else begin
      credits          <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(handover);
      credit_return    <= taken;
      handover_vectors <= chosen & {VECTORS{handover}};
    end
    offer_increment_seen <= choice_increment;
    offer_full_seen      <= offer_count == 8'(ANNOUNCE_MAX);
  end

  assign reload = handover_vectors;

  // Output stage at the east end. The ready pin reaches only the registers below, each
  // through one gate, and the credits keep a handover from meeting a full stage.
  cqe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (ntf_ready || !ntf_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      ntf_valid <= 1'b0;
    end else begin
      ntf_valid <= queued_valid || handover;
    end
    ntf_vector <= queued_valid ? queued_vector : choice_vector;
    ntf_count  <= queued_valid ? queued_count : offer_count;
  end

  // Hold a second notification while the first waits on the port
  cqe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (ntf_ready || !queued_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queued_vector <= choice_vector;
    queued_count  <= offer_count;
  end

  // Track the second place and register each transfer for its credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      taken        <= 1'b0;
    end else begin
      queued_valid <= (ntf_valid && !ntf_ready) ? (queued_valid || handover) : (queued_valid && handover);
      taken        <= ntf_valid && ntf_ready;
    end
  end

endmodule
