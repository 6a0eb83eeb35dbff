// Reorder buffer and retire

module cqe_reorder
  import cqe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        result_valid,
  input  logic                        result_flush,
  input  logic [SEQUENCE_BITS-1:0]    flush_stream,
  input  logic [SEQUENCE_BITS-1:0]    result_stream,
  input  logic [SEQUENCE_BITS-1:0]    result_sequence,
  input  logic [TAG_BITS-1:0]         result_tag,
  input  logic [LOCAL_QUEUE_BITS-1:0] result_queue,
  input  logic [14:0]                 result_status,
  input  logic [15:0]                 result_sq_head,
  input  logic [31:0]                 result_dw0,
  output logic                        sequence_error,

  input  logic [SEQUENCE_BITS-1:0]    read_stream,
  output logic [SEQUENCE_BITS-1:0]    read_head,
  output logic [STREAMS-1:0]          read_present,

  output logic [LOCAL_QUEUE_BITS-1:0] retire_queue,
  input  logic [VECTOR_BITS-1:0]      retire_vector,

  output logic                        cp_valid,
  output logic [COMPLETION_BITS-1:0]  cp_data,
  input  logic                        cp_credit
);

  localparam int WORD_BITS = 128;
  localparam int HALF_BITS = 64;
  localparam int ADDRESS_BITS = 7;
  localparam int CREDIT_BITS = 3;
  localparam int FLUSHED_BIT = 119;
  localparam int QUEUE_LSB = 120;
  localparam int SEARCH_BITS = 2 * STREAMS;
  localparam int SEARCH_STAGES = $clog2(SEARCH_BITS);

  logic [STREAMS-1:0]       present [STREAMS];
  logic [SEQUENCE_BITS-1:0] head [STREAMS];
  logic [SEQUENCE_BITS-1:0] flush_tail [STREAMS];
  logic [STREAMS-1:0]       flush_waiting;
  logic [SEQUENCE_BITS-1:0] flush_position;
  logic [STREAMS-1:0]       stream_clk;

  logic [SEQUENCE_BITS-1:0] position;
  logic                     write;
  logic [WORD_BITS-1:0]     write_word;
  logic [ADDRESS_BITS-1:0]  write_address;
  logic [STREAMS-1:0]       stream_hit;
  logic [STREAMS-1:0]       stream_occupied;
  logic [STREAMS-1:0]       stream_set;

  logic [STREAMS-1:0]       ready;
  logic [STREAMS-1:0]       priority_mask;
  logic [SEARCH_BITS-1:0]   search;
  logic [SEARCH_BITS-1:0]   search_below [SEARCH_STAGES+1];
  logic [SEARCH_BITS-1:0]   search_grant;
  logic [STREAMS-1:0]       grant;
  logic [STREAMS-1:0]       next_mask;
  logic [STREAMS-1:0]       retired;
  logic                     retire;
  logic [SEQUENCE_BITS-1:0] retire_stream;
  logic [SEQUENCE_BITS-1:0] retire_sequence;
  logic [ADDRESS_BITS-1:0]  read_address;
  logic                     arbiter_clk;

  logic                     credit_in;
  logic [CREDIT_BITS-1:0]   credits;

  logic [HALF_BITS-1:0]     pair_a_low;
  logic [HALF_BITS-1:0]     pair_a_high;
  logic [HALF_BITS-1:0]     pair_b_low;
  logic [HALF_BITS-1:0]     pair_b_high;

  logic                     issued_valid;
  logic [SEQUENCE_BITS-1:0] issued_stream;
  logic [SEQUENCE_BITS-1:0] issued_sequence;
  logic                     issued_clk;
  logic [WORD_BITS-1:0]     read_word;
  logic                     flushed;
  logic                     output_clk;

  // Place a flush after the flushed words of its stream, as if they had retired
  // The flush position comes from the flush register's stream, which is early, and not from the stream
  // select in front of the present bits, which the context memory's read data reaches.
  assign flush_position = flush_tail[flush_stream];
  assign position = result_flush ? flush_position : result_sequence;

  // Check the position in every stream and drop a result whose position is taken
  // Each stream looks up the position on its own, so the stream select is applied only to the result
  // and not in front of the present bit select.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_check
    assign stream_hit[stream] = result_valid & (result_stream == SEQUENCE_BITS'(stream));
    assign stream_occupied[stream] = present[stream][position];
    assign stream_set[stream] = stream_hit[stream] & ~stream_occupied[stream];
  end

  assign write = |stream_set;
  assign write_address = {result_stream[2:0], position};

  // Store all fields but stream and sequence, which the address holds
  always_comb begin
    write_word = {2'b00, result_queue, 1'b0, result_status, result_sq_head, result_dw0, result_tag};
    if (result_flush) begin
      write_word = '0;
      write_word[FLUSHED_BIT] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_error <= 1'b0;
    end else begin
      sequence_error <= ~result_flush & |(stream_hit & stream_occupied);
    end
  end

  // Track present bits and head per stream
  // The gate stays open while a stream is ready, so that the grant reaches the stream's flops and
  // not the clock gate, whose enable is due earlier.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    assign ready[stream] = present[stream][head[stream]];

    cqe_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_hit[stream] | ready[stream] | reset),
      .test_enable (scan_en),
      .gated_clk   (stream_clk[stream])
    );

    logic [STREAMS-1:0]       stored_present;
    logic [SEQUENCE_BITS-1:0] stored_head;
    logic [SEQUENCE_BITS-1:0] stored_tail;
    logic                     stored_waiting;
    logic [SEQUENCE_BITS-1:0] next_head;
    logic                     flush_set;

    assign next_head = stored_head + 1'b1;
    assign flush_set = stream_set[stream] & result_flush;

    // A retire and a write never meet on one position, because a retire needs it present and a write needs it empty.
    always_ff @(posedge stream_clk[stream]) begin
      if (reset) begin
        stored_present <= '0;
        stored_head <= '0;
      end else begin
        stored_present <= (stored_present & ~({{(STREAMS-1){1'b0}}, retired[stream]} << stored_head))
                        | ({{(STREAMS-1){1'b0}}, stream_set[stream]} << position);
        if (retired[stream]) begin
          stored_head <= next_head;
        end
      end
    end

    // Track the flushed words that wait from the head on, up to the tail
    // A flush is written at the tail, so the words are contiguous and the head holds one while any wait. The
    // waiting flag tells all 16 positions flushed from none, where the tail equals the head in both cases.
    always_ff @(posedge stream_clk[stream]) begin
      if (reset) begin
        stored_tail <= '0;
        stored_waiting <= 1'b0;
      end else begin
        if (flush_set | (retired[stream] & ~stored_waiting)) begin
          stored_tail <= stored_tail + 1'b1;
        end
        if (flush_set) begin
          stored_waiting <= 1'b1;
        end else if (retired[stream]) begin
          stored_waiting <= stored_waiting & (stored_tail != next_head);
        end
      end
    end

    assign present[stream] = stored_present;
    assign head[stream] = stored_head;
    assign flush_tail[stream] = stored_tail;
    assign flush_waiting[stream] = stored_waiting;
  end

  // Find the first ready stream after the last one retired
  // The upper copy wraps the search around, and a prefix OR of log2 depth replaces the carry chain.
  assign search = {ready, ready & priority_mask};
  assign search_below[0] = {search[SEARCH_BITS-2:0], 1'b0};
  for (genvar stage = 0; stage < SEARCH_STAGES; stage++) begin : g_search
    assign search_below[stage+1] = search_below[stage] | (search_below[stage] << (1 << stage));
  end
  assign search_grant = search & ~search_below[SEARCH_STAGES];
  assign grant = search_grant[STREAMS-1:0] | search_grant[SEARCH_BITS-1:STREAMS];

  // Retire while a credit is held
  assign retire = (credits != '0) & (ready != '0);
  assign retired = grant & {STREAMS{retire}};

  // Select the granted stream and its head
  always_comb begin
    retire_stream = '0;
    retire_sequence = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      retire_stream = retire_stream | ({SEQUENCE_BITS{grant[stream]}} & SEQUENCE_BITS'(stream));
      retire_sequence = retire_sequence | ({SEQUENCE_BITS{grant[stream]}} & head[stream]);
    end
  end

  assign read_address = {retire_stream[2:0], retire_sequence};

  // Mask off the streams up to the last one retired
  assign next_mask = search_below[SEARCH_STAGES][STREAMS-1:0]
                   | (search_below[SEARCH_STAGES][SEARCH_BITS-1:STREAMS] & {STREAMS{~search_below[SEARCH_STAGES][STREAMS]}});

  cqe_clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (retire | reset),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else begin
      priority_mask <= next_mask;
    end
  end

  // Count completion credits, spent on issuing a retire
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= CREDIT_BITS'(GATHER_DEPTH);
    end else begin
      credit_in <= cp_credit;
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(retire);
    end
  end

  // Store streams 0 to 7 in pair A and 8 to 15 in pair B
  cqe_rob_ram u_pair_a_low (
    .clk           (clk),
    .read_enable   (retire & ~retire_stream[3]),
    .read_address  (read_address),
    .read_data     (pair_a_low),
    .write_enable  (write & ~result_stream[3]),
    .write_address (write_address),
    .write_data    (write_word[HALF_BITS-1:0])
  );

  cqe_rob_ram u_pair_a_high (
    .clk           (clk),
    .read_enable   (retire & ~retire_stream[3]),
    .read_address  (read_address),
    .read_data     (pair_a_high),
    .write_enable  (write & ~result_stream[3]),
    .write_address (write_address),
    .write_data    (write_word[WORD_BITS-1:HALF_BITS])
  );

  cqe_rob_ram u_pair_b_low (
    .clk           (clk),
    .read_enable   (retire & retire_stream[3]),
    .read_address  (read_address),
    .read_data     (pair_b_low),
    .write_enable  (write & result_stream[3]),
    .write_address (write_address),
    .write_data    (write_word[HALF_BITS-1:0])
  );

  cqe_rob_ram u_pair_b_high (
    .clk           (clk),
    .read_enable   (retire & retire_stream[3]),
    .read_address  (read_address),
    .read_data     (pair_b_high),
    .write_enable  (write & result_stream[3]),
    .write_address (write_address),
    .write_data    (write_word[WORD_BITS-1:HALF_BITS])
  );

  // Register the issued stream and sequence
  cqe_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= retire;
    end
  end

  always_ff @(posedge issued_clk) begin
    issued_stream <= retire_stream;
    issued_sequence <= retire_sequence;
  end

  // Select the pair and add the vector, zero for a flushed completion
  assign read_word = issued_stream[3] ? {pair_b_high, pair_b_low} : {pair_a_high, pair_a_low};
  assign retire_queue = read_word[QUEUE_LSB +: LOCAL_QUEUE_BITS];
  assign flushed = read_word[FLUSHED_BIT];

  cqe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (issued_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cp_valid <= 1'b0;
    end else begin
      cp_valid <= issued_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    cp_data <= {retire_vector & {VECTOR_BITS{~flushed}},
                retire_queue,
                issued_stream,
                issued_sequence,
                read_word[FLUSHED_BIT:0]};
  end

  // Read a stream for the register port
  assign read_head = head[read_stream];
  assign read_present = present[read_stream];

  // Check the credit count
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (credits <= CREDIT_BITS'(GATHER_DEPTH));
    end
  end

  // Check that the flushed words not yet retired fit the stream and hold its head
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_flush_check
    always_ff @(posedge clk) begin
      if (~reset) begin
        assert (flush_waiting[stream] || flush_tail[stream] == head[stream]);
        assert (!flush_waiting[stream] || ready[stream]);
      end
    end
  end

endmodule
