// Completion-queue slice

module cqe_slice
  import cqe_pkg::*;
#(
  parameter int QUEUES_PER_SLICE = 42
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  input  logic                           bt_valid,
  input  logic [LOCAL_QUEUE_BITS-1:0]    bt_queue,
  input  logic [PAIR_BITS-1:0]           bt_pair,
  input  logic [1:0]                     bt_mask,
  input  logic [2*ENTRY_BITS-1:0]        bt_entry,
  output logic                           bt_credit,

  input  logic                           cw_valid,
  input  logic [CID_BITS-1:0]            cw_cid,
  input  logic [CONTEXT_BITS-1:0]        cw_context,
  output logic                           cw_credit,

  output logic                           cp_valid,
  output logic [COMPLETION_BITS-1:0]     cp_data,
  input  logic                           cp_credit,

  output logic                           dr_valid,
  output logic [SLICE_DOORBELL_BITS-1:0] dr_data,
  input  logic                           dr_credit,

  input  logic                           rq_valid,
  input  logic                           rq_write,
  input  logic [SLICE_ADDR_BITS-1:0]     rq_addr,
  input  logic [31:0]                    rq_wdata,
  output logic                           rs_valid,
  output logic [31:0]                    rs_rdata,
  output logic                           rs_error
);

  localparam int PAYLOAD_BITS = LOCAL_QUEUE_BITS + 15 + 16 + 32;
  localparam int QUEUES_PER_RESET = 6;
  localparam int QUEUE_RESETS = (QUEUES_PER_SLICE + QUEUES_PER_RESET - 1) / QUEUES_PER_RESET;

  // Every reset copy is marked keep, because synthesis would otherwise merge the copies into one
  // register whose buffer tree reaches the clock gate enables too late.
  (* keep *) logic             entry_reset;
  (* keep *) logic             check_reset;
  logic [QUEUE_RESETS-1:0]     queue_reset;
  (* keep *) logic             context_reset;
  (* keep *) logic             pipeline_reset;
  (* keep *) logic             reorder_reset;
  (* keep *) logic             doorbell_reset;
  (* keep *) logic             config_reset;

  logic                        hold;
  logic                        context_hold;
  logic                        entry_valid;
  logic [LOCAL_QUEUE_BITS-1:0] entry_queue;
  logic [SLOT_BITS-1:0]        entry_slot;
  logic [ENTRY_BITS-1:0]       entry_data;
  logic [CID_BITS-1:0]         entry_cid;
  logic [PAYLOAD_BITS-1:0]     entry_payload;

  logic                        accept;
  logic                        queue_error;
  logic                        slot_error;
  logic                        sequence_error;
  logic                        doorbell_request;
  logic [LOCAL_QUEUE_BITS-1:0] doorbell_queue;
  logic [SLOT_BITS-1:0]        doorbell_head;
  logic                        setup;

  logic                        config_write;
  logic [LOCAL_QUEUE_BITS-1:0] config_queue;
  logic                        config_enable;
  logic [SLOT_BITS-1:0]        config_last_slot;
  logic [SLOT_BITS-1:0]        config_threshold;
  logic [VECTOR_BITS-1:0]      config_vector;

  logic                        read_enable;
  logic [SLOT_BITS-1:0]        read_last_slot;
  logic [SLOT_BITS-1:0]        read_threshold;
  logic [VECTOR_BITS-1:0]      read_vector;
  logic [SLOT_BITS-1:0]        read_expected_slot;
  logic                        read_phase;
  logic [SLOT_BITS-1:0]        read_count;
  logic                        read_waiting;
  logic [SEQUENCE_BITS-1:0]    read_stream;
  logic [SEQUENCE_BITS-1:0]    read_head;
  logic [STREAMS-1:0]          read_present;

  logic                        flush_valid;
  logic [SEQUENCE_BITS-1:0]    flush_stream;

  logic                        lookup_accept;
  logic                        lookup_flush;
  logic [PAYLOAD_BITS-1:0]     lookup_payload;
  logic [SEQUENCE_BITS-1:0]    lookup_stream;
  logic                        lookup_clk;

  logic                        result_accept;
  logic                        result_flush;
  logic [PAYLOAD_BITS-1:0]     result_payload;
  logic [SEQUENCE_BITS-1:0]    result_flush_stream;
  logic [CONTEXT_BITS-1:0]     result_context;
  logic                        result_clk;
  logic [SEQUENCE_BITS-1:0]    result_stream;

  logic [LOCAL_QUEUE_BITS-1:0] retire_queue;
  logic [VECTOR_BITS-1:0]      retire_vector;

  // Tie off the chains until scan insertion
  assign scan_out = '0;

  // Register the core reset beside each unit, and once per six queues of the queue state
  always_ff @(posedge core_clk) entry_reset    <= ~core_rst_n;
  always_ff @(posedge core_clk) check_reset    <= ~core_rst_n;
  always_ff @(posedge core_clk) context_reset  <= ~core_rst_n;
  always_ff @(posedge core_clk) pipeline_reset <= ~core_rst_n;
  always_ff @(posedge core_clk) reorder_reset  <= ~core_rst_n;
  always_ff @(posedge core_clk) doorbell_reset <= ~core_rst_n;
  always_ff @(posedge core_clk) config_reset   <= ~core_rst_n;

  for (genvar group = 0; group < QUEUE_RESETS; group++) begin : g_queue_reset
    (* keep *) logic stage;
    always_ff @(posedge core_clk) stage <= ~core_rst_n;
    assign queue_reset[group] = stage;
  end

  // Hold the next entry for a context write or a stream flush
  assign hold = context_hold | flush_valid;

  // Queue the beats
  cqe_entry_queue u_entry_queue (
    .clk         (core_clk),
    .reset       (entry_reset),
    .scan_en     (scan_en),
    .bt_valid    (bt_valid),
    .bt_queue    (bt_queue),
    .bt_pair     (bt_pair),
    .bt_mask     (bt_mask),
    .bt_entry    (bt_entry),
    .bt_credit   (bt_credit),
    .hold        (hold),
    .entry_valid (entry_valid),
    .entry_queue (entry_queue),
    .entry_slot  (entry_slot),
    .entry_data  (entry_data)
  );

  assign entry_cid = entry_data[ENTRY_CID_LSB +: CID_BITS];
  assign entry_payload = {entry_queue, entry_data[ENTRY_STATUS_LSB +: 15], entry_data[ENTRY_SQ_HEAD_LSB +: 16],
                          entry_data[ENTRY_DW0_LSB +: 32]};

  // Check slot and phase
  cqe_queue_state #(
    .QUEUES       (QUEUES_PER_SLICE),
    .RESET_GROUPS (QUEUE_RESETS)
  ) u_queue_state (
    .clk                (core_clk),
    .reset              (check_reset),
    .group_reset        (queue_reset),
    .scan_en            (scan_en),
    .check_valid        (entry_valid),
    .check_queue        (entry_queue),
    .check_slot         (entry_slot),
    .check_phase        (entry_data[ENTRY_PHASE_BIT]),
    .accept             (accept),
    .queue_error        (queue_error),
    .slot_error         (slot_error),
    .doorbell_request   (doorbell_request),
    .doorbell_queue     (doorbell_queue),
    .doorbell_head      (doorbell_head),
    .config_write       (config_write),
    .config_queue       (config_queue),
    .config_enable      (config_enable),
    .config_last_slot   (config_last_slot),
    .config_threshold   (config_threshold),
    .config_vector      (config_vector),
    .setup              (setup),
    .read_queue         (config_queue),
    .read_enable        (read_enable),
    .read_last_slot     (read_last_slot),
    .read_threshold     (read_threshold),
    .read_vector        (read_vector),
    .read_expected_slot (read_expected_slot),
    .read_phase         (read_phase),
    .read_count         (read_count),
    .vector_queue       (retire_queue),
    .vector             (retire_vector)
  );

  // Look up the context
  cqe_context u_context (
    .clk            (core_clk),
    .reset          (context_reset),
    .scan_en        (scan_en),
    .cw_valid       (cw_valid),
    .cw_cid         (cw_cid),
    .cw_context     (cw_context),
    .cw_credit      (cw_credit),
    .lookup_valid   (entry_valid),
    .lookup_cid     (entry_cid),
    .hold           (context_hold),
    .result_context (result_context)
  );

  // Register the lookup
  cqe_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (entry_valid | flush_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge core_clk) begin
    if (pipeline_reset) begin
      lookup_accept <= 1'b0;
      lookup_flush <= 1'b0;
    end else begin
      lookup_accept <= accept;
      lookup_flush <= flush_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_payload <= entry_payload;
    lookup_stream <= flush_stream;
  end

  // Register the result
  cqe_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (lookup_accept | lookup_flush),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge core_clk) begin
    if (pipeline_reset) begin
      result_accept <= 1'b0;
      result_flush <= 1'b0;
    end else begin
      result_accept <= lookup_accept;
      result_flush <= lookup_flush;
    end
  end

  always_ff @(posedge result_clk) begin
    result_payload <= lookup_payload;
    result_flush_stream <= lookup_stream;
  end

  // A flush travels in the slot of the held entry and brings its own stream.
  assign result_stream = result_flush ? result_flush_stream : result_context[3:0];

  // Reorder and retire
  cqe_reorder u_reorder (
    .clk             (core_clk),
    .reset           (reorder_reset),
    .scan_en         (scan_en),
    .result_valid    (result_accept | result_flush),
    .result_flush    (result_flush),
    .flush_stream    (result_flush_stream),
    .result_stream   (result_stream),
    .result_sequence (result_context[7:4]),
    .result_tag      (result_context[CONTEXT_BITS-1:8]),
    .result_queue    (result_payload[PAYLOAD_BITS-1 -: LOCAL_QUEUE_BITS]),
    .result_status   (result_payload[48 +: 15]),
    .result_sq_head  (result_payload[32 +: 16]),
    .result_dw0      (result_payload[0 +: 32]),
    .sequence_error  (sequence_error),
    .read_stream     (read_stream),
    .read_head       (read_head),
    .read_present    (read_present),
    .retire_queue    (retire_queue),
    .retire_vector   (retire_vector),
    .cp_valid        (cp_valid),
    .cp_data         (cp_data),
    .cp_credit       (cp_credit)
  );

  // Send the doorbells
  cqe_doorbell #(
    .QUEUES (QUEUES_PER_SLICE)
  ) u_doorbell (
    .clk           (core_clk),
    .reset         (doorbell_reset),
    .scan_en       (scan_en),
    .request       (doorbell_request),
    .request_queue (doorbell_queue),
    .request_head  (doorbell_head),
    .cancel        (setup),
    .cancel_queue  (config_queue),
    .read_queue    (config_queue),
    .read_waiting  (read_waiting),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .dr_credit     (dr_credit)
  );

  // Decode register accesses
  cqe_slice_cfg #(
    .QUEUES (QUEUES_PER_SLICE)
  ) u_slice_cfg (
    .clk                (core_clk),
    .reset              (config_reset),
    .scan_en            (scan_en),
    .rq_valid           (rq_valid),
    .rq_write           (rq_write),
    .rq_addr            (rq_addr),
    .rq_wdata           (rq_wdata),
    .rs_valid           (rs_valid),
    .rs_rdata           (rs_rdata),
    .rs_error           (rs_error),
    .config_write       (config_write),
    .config_queue       (config_queue),
    .config_enable      (config_enable),
    .config_last_slot   (config_last_slot),
    .config_threshold   (config_threshold),
    .config_vector      (config_vector),
    .read_enable        (read_enable),
    .read_last_slot     (read_last_slot),
    .read_threshold     (read_threshold),
    .read_vector        (read_vector),
    .read_expected_slot (read_expected_slot),
    .read_phase         (read_phase),
    .read_count         (read_count),
    .read_waiting       (read_waiting),
    .read_stream        (read_stream),
    .read_head          (read_head),
    .read_present       (read_present),
    .slot_error         (slot_error),
    .queue_error        (queue_error),
    .sequence_error     (sequence_error),
    .flush_valid        (flush_valid),
    .flush_stream       (flush_stream)
  );

endmodule
