// Slice input register and entry queue

module cqe_entry_queue
  import cqe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        bt_valid,
  input  logic [LOCAL_QUEUE_BITS-1:0] bt_queue,
  input  logic [PAIR_BITS-1:0]        bt_pair,
  input  logic [1:0]                  bt_mask,
  input  logic [2*ENTRY_BITS-1:0]     bt_entry,
  output logic                        bt_credit,

  input  logic                        hold,
  output logic                        entry_valid,
  output logic [LOCAL_QUEUE_BITS-1:0] entry_queue,
  output logic [SLOT_BITS-1:0]        entry_slot,
  output logic [ENTRY_BITS-1:0]       entry_data
);

  localparam int DEPTH = BEAT_CREDITS;
  localparam int COUNT_BITS = 3;

  logic                        input_valid;
  logic [LOCAL_QUEUE_BITS-1:0] input_queue;
  logic [PAIR_BITS-1:0]        input_pair;
  logic [1:0]                  input_mask;
  logic [2*ENTRY_BITS-1:0]     input_entry;
  logic                        input_clk;

  logic [LOCAL_QUEUE_BITS-1:0] slot_queue [DEPTH];
  logic [PAIR_BITS-1:0]        slot_pair [DEPTH];
  logic [1:0]                  slot_mask [DEPTH];
  logic [2*ENTRY_BITS-1:0]     slot_entry [DEPTH];
  logic [DEPTH-1:0]            slot_clk;

  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       next_count;
  logic [COUNT_BITS-1:0]       target;
  logic                        head_present;
  logic                        head_taken;

  logic                        select_present;
  logic [LOCAL_QUEUE_BITS-1:0] select_queue;
  logic [PAIR_BITS-1:0]        select_pair;
  logic [1:0]                  select_mask;
  logic [2*ENTRY_BITS-1:0]     select_entry;
  logic                        second;
  logic                        last_entry;
  logic                        beat_done;
  logic                        push;
  logic [1:0]                  push_mask;
  logic                        pop;

  // Register the beat
  cqe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (bt_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bt_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_queue <= bt_queue;
    input_pair <= bt_pair;
    input_mask <= bt_mask;
    input_entry <= bt_entry;
  end

  // Select the head beat, or the input beat when the queue is empty
  always_comb begin
    if (head_present) begin
      select_present = 1'b1;
      select_queue = slot_queue[0];
      select_pair = slot_pair[0];
      select_mask = slot_mask[0] & {1'b1, ~head_taken};
      select_entry = slot_entry[0];
    end else begin
      select_present = input_valid;
      select_queue = input_queue;
      select_pair = input_pair;
      select_mask = input_mask;
      select_entry = input_entry;
    end
  end

  // Take the lower remaining entry of the beat
  assign second = ~select_mask[0];
  assign last_entry = select_mask != 2'b11;

  assign entry_valid = select_present & ~hold & (select_mask != 2'b00);
  assign entry_queue = select_queue;
  assign entry_slot = {select_pair, second};
  assign entry_data = second ? select_entry[2*ENTRY_BITS-1:ENTRY_BITS] : select_entry[ENTRY_BITS-1:0];

  // Queue the input beat unless the bypass took all of it
  assign beat_done = entry_valid & last_entry;
  assign push = input_valid & (push_mask != 2'b00);
  assign pop = head_present & beat_done;

  always_comb begin
    if (~head_present & entry_valid) begin
      push_mask = {input_mask[1], 1'b0} & {2{~last_entry}};
    end else begin
      push_mask = input_mask;
    end
  end

  // Shift the beats towards slot 0 on every pop
  assign target = count - COUNT_BITS'(pop);
  assign next_count = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                        take_input;
    logic                        take_next;
    logic [LOCAL_QUEUE_BITS-1:0] stored_queue;
    logic [PAIR_BITS-1:0]        stored_pair;
    logic [1:0]                  stored_mask;
    logic [2*ENTRY_BITS-1:0]     stored_entry;

    assign take_input = push & (target == COUNT_BITS'(slot));

    if (slot < DEPTH - 1) begin : g_shift
      assign take_next = pop & (count > COUNT_BITS'(slot + 1));

      always_ff @(posedge slot_clk[slot]) begin
        if (take_input) begin
          stored_queue <= input_queue;
          stored_pair <= input_pair;
          stored_mask <= push_mask;
          stored_entry <= input_entry;
        end else begin
          stored_queue <= slot_queue[slot + 1];
          stored_pair <= slot_pair[slot + 1];
          stored_mask <= slot_mask[slot + 1];
          stored_entry <= slot_entry[slot + 1];
        end
      end
    end else begin : g_last
      assign take_next = 1'b0;

      always_ff @(posedge slot_clk[DEPTH-1]) begin
        stored_queue <= input_queue;
        stored_pair <= input_pair;
        stored_mask <= push_mask;
        stored_entry <= input_entry;
      end
    end

    cqe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_input | take_next),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    assign slot_queue[slot] = stored_queue;
    assign slot_pair[slot] = stored_pair;
    assign slot_mask[slot] = stored_mask;
    assign slot_entry[slot] = stored_entry;
  end

  // Keep the head flag apart from the count to shorten the select
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head_present <= 1'b0;
      head_taken <= 1'b0;
    end else begin
      count <= next_count;
      head_present <= next_count != '0;
      if (head_present & entry_valid) begin
        head_taken <= ~last_entry;
      end
    end
  end

  // Return the credit of a beat once both entries have left
  always_ff @(posedge clk) begin
    if (reset) begin
      bt_credit <= 1'b0;
    end else begin
      bt_credit <= beat_done;
    end
  end

  // Check that no beat overflows the queue or arrives empty
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~push | pop | (count != COUNT_BITS'(DEPTH)));
      assert (~input_valid | (input_mask != 2'b00));
    end
  end

endmodule
