// Moire-CQE reference model

package cqe_ref_model_pkg;

  import cqe_pkg::*;

  localparam int MAX_LOCAL_QUEUES = 64;
  localparam int QUEUES = 512;
  localparam int CONTEXTS = 1024;
  localparam int NOTIFY_COUNT_MAX = 255;
  localparam int TIMER_UNIT = 64;

  // A context must be written this long before a beat uses it
  localparam int CONTEXT_VISIBLE_CYCLES = 16;

  // The interface bounds neither of these, so the bench keeps its own margins. A lookup can wait in the entry
  // queue for about a dozen cycles behind earlier entries, which 32 covers.
  localparam int CONTEXT_REUSE_CYCLES = 32;
  localparam int CONTEXT_READY_SETTLE_CYCLES = 64;

  typedef struct {
    logic [LANE_BITS-1:0] word;
    longint               beat_edge;
  } completion_t;

  typedef struct {
    bit          error;
    logic [31:0] data;
    logic [31:0] mask;
  } read_t;

  class cqe_ref_model;

    int queues_per_slice;
    bit trace;
    string messages[$];

    // top registers
    logic [63:0] window_base;
    int          dropped;
    logic [31:0] notify_config[VECTORS];

    // queue configuration and state
    bit          queue_enable[SLICES][MAX_LOCAL_QUEUES];
    int          queue_last[SLICES][MAX_LOCAL_QUEUES];
    int          queue_threshold[SLICES][MAX_LOCAL_QUEUES];
    int          queue_vector[SLICES][MAX_LOCAL_QUEUES];
    int          queue_slot[SLICES][MAX_LOCAL_QUEUES];
    bit          queue_phase[SLICES][MAX_LOCAL_QUEUES];
    int          queue_count[SLICES][MAX_LOCAL_QUEUES];

    // error counters
    int          error_slot[SLICES];
    int          error_queue[SLICES];
    int          error_sequence[SLICES];

    // contexts
    logic [63:0] context_word[SLICES][CONTEXTS];
    bit          context_known[SLICES][CONTEXTS];
    longint      context_written[SLICES][CONTEXTS];
    longint      context_used[SLICES][CONTEXTS];
    longint      context_ready_low_edges[$];

    // reorder
    bit          rob_valid[SLICES][STREAMS][STREAMS];
    completion_t rob_entry[SLICES][STREAMS][STREAMS];
    int          rob_head[SLICES][STREAMS];
    completion_t expected[SLICES][STREAMS][$];

    // doorbells
    int          doorbell_heads[QUEUES][$];
    int          doorbell_next[QUEUES];
    int          doorbell_candidates[QUEUES][$];
    int          doorbell_optional[QUEUES];
    int          doorbell_cancelled[QUEUES][$];
    bit          doorbell_exact;
    int          doorbells_requested;
    int          doorbells_taken;

    // notifications
    longint      notify_takes[VECTORS][$];
    int          notifications_taken;

    // statistics
    int          entries_accepted;
    int          completions_taken;

    function new();
      queues_per_slice = 0;
      doorbell_exact = 0;
      trace = 0;
      reset_core();
    endfunction

    function void mismatch(string text);
      messages.push_back(text);
    endfunction

    // Return to the reset state, losing everything in flight
    function void reset_core();
      window_base = '0;
      dropped = 0;
      context_ready_low_edges.delete();
      for (int v = 0; v < VECTORS; v++) begin
        notify_config[v] = '0;
        notify_takes[v].delete();
      end
      for (int s = 0; s < SLICES; s++) begin
        error_slot[s] = 0;
        error_queue[s] = 0;
        error_sequence[s] = 0;
        for (int q = 0; q < MAX_LOCAL_QUEUES; q++) begin
          queue_enable[s][q] = 0;
          queue_last[s][q] = 0;
          queue_threshold[s][q] = 0;
          queue_vector[s][q] = 0;
          queue_slot[s][q] = 0;
          queue_phase[s][q] = 1;
          queue_count[s][q] = 0;
        end
        for (int c = 0; c < CONTEXTS; c++) begin
          context_known[s][c] = 0;
          context_written[s][c] = -1000;
          context_used[s][c] = -1000;
        end
        for (int k = 0; k < STREAMS; k++) begin
          rob_head[s][k] = 0;
          expected[s][k].delete();
          for (int n = 0; n < STREAMS; n++)
            rob_valid[s][k][n] = 0;
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        doorbell_heads[q].delete();
        doorbell_next[q] = 0;
        doorbell_candidates[q] = '{-1};
        doorbell_optional[q] = 0;
        doorbell_cancelled[q].delete();
      end
    endfunction

    // Lane word layout
    static function logic [LANE_BITS-1:0] lane_word(logic [55:0] tag, logic [31:0] dw0, logic [15:0] sq_head,
                                                    logic [14:0] status, bit flushed, int sequence_number, int stream,
                                                    int queue, int vector);
      logic [LANE_BITS-1:0] word;
      word = '0;
      word[55:0] = tag;
      word[87:56] = dw0;
      word[103:88] = sq_head;
      word[118:104] = status;
      word[119] = flushed;
      word[123:120] = 4'(sequence_number);
      word[127:124] = 4'(stream);
      word[136:128] = 9'(queue);
      word[141:137] = 5'(vector);
      return word;
    endfunction

    static function string describe(logic [LANE_BITS-1:0] word);
      return $sformatf("queue %0d stream %0d sequence %0d flushed %0d tag %h dw0 %h",
                       word[136:128], word[127:124], word[123:120], word[119], word[55:0], word[87:56]);
    endfunction

    // Snoop beat sampled at edge beat_edge
    function void beat(longint beat_edge, logic [63:0] address, logic [255:0] data, logic [1:0] mask);
      int queue;
      int slice;
      int local_queue;
      int pair;
      if (mask == 2'b00)
        return;
      if (address[63:21] != window_base[63:21]) begin
        if (dropped < 16'hFFFF)
          dropped++;
        return;
      end
      queue = int'(address[20:12]);
      slice = queue % SLICES;
      local_queue = queue / SLICES;
      pair = int'(address[11:5]);
      for (int e = 0; e < 2; e++)
        if (mask[e])
          check_entry(beat_edge, slice, local_queue, pair * 2 + e, data[128*e +: 128]);
    endfunction

    // Slot, phase and queue check of one entry
    function void check_entry(longint beat_edge, int slice, int local_queue, int slot, logic [127:0] entry);
      int queue;
      int threshold;
      queue = local_queue * SLICES + slice;
      if (local_queue >= queues_per_slice || !queue_enable[slice][local_queue]) begin
        if (error_queue[slice] < 16'hFFFF)
          error_queue[slice]++;
        return;
      end
      if (slot != queue_slot[slice][local_queue] || entry[112] != queue_phase[slice][local_queue]) begin
        if (error_slot[slice] < 16'hFFFF)
          error_slot[slice]++;
        return;
      end

      // advance slot, phase and count
      if (queue_slot[slice][local_queue] == queue_last[slice][local_queue]) begin
        queue_slot[slice][local_queue] = 0;
        queue_phase[slice][local_queue] = !queue_phase[slice][local_queue];
      end else begin
        queue_slot[slice][local_queue]++;
      end
      entries_accepted++;
      queue_count[slice][local_queue] = (queue_count[slice][local_queue] + 1) % 256;
      threshold = queue_threshold[slice][local_queue] == 0 ? 1 : queue_threshold[slice][local_queue];
      if (queue_count[slice][local_queue] >= threshold) begin
        queue_count[slice][local_queue] = 0;
        doorbell_heads[queue].push_back(queue_slot[slice][local_queue]);
        if (trace)
          $display("[cycle %0d] doorbell request queue %0d head %0d", beat_edge, queue, queue_slot[slice][local_queue]);
        doorbells_requested++;
      end

      lookup(beat_edge, slice, queue, local_queue, entry);
    endfunction

    // Context lookup and reorder insert
    function void lookup(longint beat_edge, int slice, int queue, int local_queue, logic [127:0] entry);
      int cid;
      int stream;
      int sequence_number;
      logic [63:0] context_value;
      completion_t result;
      cid = int'(entry[105:96]);
      if (!context_known[slice][cid]) begin
        mismatch($sformatf("bench: slice %0d cid %0d used without a known context", slice, cid));
        return;
      end
      if (beat_edge - context_written[slice][cid] < CONTEXT_VISIBLE_CYCLES)
        mismatch($sformatf("bench: slice %0d cid %0d used %0d cycles after its write", slice, cid,
                           beat_edge - context_written[slice][cid]));
      else if (!context_settled(context_written[slice][cid], beat_edge))
        mismatch($sformatf("slice %0d cid %0d looked up %0d cycles after its write with ctx_ready low in between, so the context read is undefined",
                           slice, cid, beat_edge - context_written[slice][cid]));
      context_used[slice][cid] = beat_edge;
      context_value = context_word[slice][cid];
      stream = int'(context_value[3:0]);
      sequence_number = int'(context_value[7:4]);
      result.beat_edge = beat_edge;
      result.word = lane_word(context_value[63:8], entry[31:0], entry[79:64], entry[127:113], 0, sequence_number, stream,
                              queue, queue_vector[slice][local_queue]);
      if (rob_valid[slice][stream][sequence_number]) begin
        if (error_sequence[slice] < 16'hFFFF)
          error_sequence[slice]++;
        return;
      end
      rob_valid[slice][stream][sequence_number] = 1;
      rob_entry[slice][stream][sequence_number] = result;
      retire(slice, stream);
    endfunction

    // Retire a stream from its head while results are present
    function void retire(int slice, int stream);
      int head;
      head = rob_head[slice][stream];
      while (rob_valid[slice][stream][head]) begin
        expected[slice][stream].push_back(rob_entry[slice][stream][head]);
        rob_valid[slice][stream][head] = 0;
        head = (head + 1) % STREAMS;
      end
      rob_head[slice][stream] = head;
    endfunction

    function void flush(int slice, int stream);
      completion_t result;
      int head;
      head = rob_head[slice][stream];
      if (rob_valid[slice][stream][head])
        return;
      result.beat_edge = -1;
      result.word = lane_word('0, '0, '0, '0, 1, head, stream, slice, 0);
      expected[slice][stream].push_back(result);
      rob_head[slice][stream] = (head + 1) % STREAMS;
      retire(slice, stream);
    endfunction

    // Context write taken at edge write_edge
    function void context_write(longint write_edge, logic [79:0] data);
      int slice;
      int cid;
      slice = int'(data[76:74]);
      cid = int'(data[73:64]);
      if (write_edge - context_used[slice][cid] < CONTEXT_REUSE_CYCLES)
        mismatch($sformatf("bench: slice %0d cid %0d rewritten %0d cycles after a lookup", slice, cid,
                           write_edge - context_used[slice][cid]));
      context_word[slice][cid] = data[63:0];
      context_known[slice][cid] = 1;
      context_written[slice][cid] = write_edge;
    endfunction

    function void context_ready_seen_low(longint low_edge);
      context_ready_low_edges.push_back(low_edge);
    endfunction

    // A write is seen 16 cycles after it was taken if ctx_ready stayed high, else once ready has been high a while
    function bit context_settled(longint write_edge, longint use_edge);
      int     first;
      int     low;
      int     high;
      longint previous;
      low = 0;
      high = context_ready_low_edges.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (context_ready_low_edges[middle] <= write_edge)
          low = middle + 1;
        else
          high = middle;
      end
      first = low;
      if (first >= context_ready_low_edges.size() || context_ready_low_edges[first] > write_edge + CONTEXT_VISIBLE_CYCLES)
        return 1;
      previous = context_ready_low_edges[first];
      for (int i = first + 1; i < context_ready_low_edges.size() && context_ready_low_edges[i] <= use_edge; i++) begin
        if (context_ready_low_edges[i] - previous > CONTEXT_READY_SETTLE_CYCLES)
          return 1;
        previous = context_ready_low_edges[i];
      end
      return use_edge - previous > CONTEXT_READY_SETTLE_CYCLES;
    endfunction

    // Match a completion taken on a lane and return its slice, or -1 on a mismatch
    function int completion_taken(longint take_edge, int lane, logic [LANE_BITS-1:0] word, output longint beat_edge);
      int slice;
      int stream;
      int vector;
      beat_edge = -1;
      stream = int'(word[127:124]);
      slice = -1;
      if (word[159:142] != '0)
        mismatch($sformatf("lane %0d: reserved bits set in %h", lane, word));
      slice = int'(word[130:128]);
      if (!(expected[slice][stream].size() > 0 && expected[slice][stream][0].word == word))
        slice = -1;
      if (slice < 0) begin
        string where;
        int    owner;
        where = "not predicted (lost order, repeated or corrupted)";
        owner = int'(word[130:128]);
        foreach (expected[owner][stream][i])
          if (i > 0 && expected[owner][stream][i].word == word)
            where = $sformatf("out of order, %0d earlier completions of its stream still due", i);
        if (expected[owner][stream].size() > 0 && where.substr(0, 2) == "not")
          where = $sformatf("%s; next due is %s", where, describe(expected[owner][stream][0].word));
        mismatch($sformatf("lane %0d: completion %s %s", lane, describe(word), where));
        return -1;
      end
      beat_edge = expected[slice][stream][0].beat_edge;
      expected[slice][stream].pop_front();
      completions_taken++;

      // count towards the queue's vector
      vector = int'(word[141:137]);
      if (!word[119] && notify_config[vector][31])
        notify_takes[vector].push_back(take_edge);
      return slice;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < STREAMS; k++)
          total += expected[s][k].size();
      return total;
    endfunction

    function string outstanding_report();
      string text;
      text = $sformatf("%0d completions and %0d doorbells due", outstanding(), doorbells_outstanding());
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < STREAMS; k++)
          if (expected[s][k].size() > 0 && text.len() < 400)
            text = {text, $sformatf(", slice %0d: %0d due, next %s", s, expected[s][k].size(),
                                    describe(expected[s][k][0].word))};
      return text;
    endfunction

    function int held_total();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < STREAMS; k++)
          total += held_in_reorder(s, k);
      return total;
    endfunction

    function int held_in_reorder(int slice, int stream);
      int total;
      total = 0;
      for (int n = 0; n < STREAMS; n++)
        total += rob_valid[slice][stream][n];
      return total;
    endfunction

    // Match a doorbell taken on db_. Merging lets a later request stand for the earlier ones, and heads repeat
    // from lap to lap, so every request that the doorbells seen so far can stand for is kept as a candidate.
    function void doorbell_taken(logic [DOORBELL_BITS-1:0] data);
      int queue;
      int head;
      int after;
      int found_requests[$];
      queue = int'(data[16:8]);
      head = int'(data[7:0]);
      after = doorbell_candidates[queue][0];
      for (int i = after + 1; i < doorbell_heads[queue].size(); i++)
        if (doorbell_heads[queue][i] == head && !(i inside {doorbell_cancelled[queue]}))
          found_requests.push_back(i);
      doorbells_taken++;
      if (found_requests.size() == 0 && doorbell_cancelled[queue].size() > 0 &&
          doorbell_heads[queue][doorbell_cancelled[queue][$]] == head) begin
        mismatch($sformatf("doorbell queue %0d head %0d sent after a set-up cancelled it", queue, head));
        return;
      end
      if (found_requests.size() == 0) begin
        mismatch($sformatf("doorbell queue %0d head %0d not predicted (%0d requested, %0d matched)", queue, head,
                           doorbell_heads[queue].size(), after + 1));
        return;
      end
      if (doorbell_exact && found_requests[0] != after + 1)
        mismatch($sformatf("doorbell queue %0d head %0d merged %0d requests with db_ready high", queue, head,
                           found_requests[0] - after - 1));
      doorbell_candidates[queue] = found_requests;
      doorbell_next[queue] = found_requests[0] + 1;
    endfunction

    // A set-up cancels the doorbell waiting in the slice, which carries the latest request's head
    function void doorbell_cancel(int queue);
      if (doorbell_heads[queue].size() > 0)
        doorbell_cancelled[queue].push_back(doorbell_heads[queue].size() - 1);
    endfunction

    function bit doorbell_last_seen(int queue);
      return doorbell_candidates[queue][$] == doorbell_heads[queue].size() - 1;
    endfunction

    // Queues whose latest doorbell request has not been seen
    function int doorbells_outstanding();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++)
        if (doorbell_heads[q].size() > doorbell_optional[q] && !doorbell_last_seen(q))
          total++;
      return total;
    endfunction

    function void doorbell_final_check();
      for (int q = 0; q < QUEUES; q++) begin
        if (doorbell_heads[q].size() > doorbell_optional[q] && !doorbell_last_seen(q))
          mismatch($sformatf("doorbell queue %0d head %0d never sent", q, doorbell_heads[q][$]));
        if (doorbell_exact && doorbell_next[q] < doorbell_heads[q].size())
          mismatch($sformatf("doorbell queue %0d: %0d requests lost with db_ready high", q,
                             doorbell_heads[q].size() - doorbell_next[q]));
      end
    endfunction

    // Notification first seen at seen_edge. It entered the output stage, where its count was taken,
    // at one edge from entered_edge to seen_edge - 1, so each bound is checked at the end that holds it.
    function void notification_taken(int vector, int count, longint seen_edge, longint entered_edge);
      longint load_edge;
      int taken_before;
      int taken_long_before;
      int threshold;
      int timeout;
      load_edge = seen_edge - 1;
      threshold = int'(notify_config[vector][7:0]);
      timeout = int'(notify_config[vector][25:16]);
      // Allow the count to trail the lanes by two cycles, since a take is registered at the lane stage and
      // again beside the counters before it is counted
      taken_before = 0;
      taken_long_before = 0;
      foreach (notify_takes[vector][i]) begin
        if (notify_takes[vector][i] <= load_edge - 1)
          taken_before++;
        if (notify_takes[vector][i] <= entered_edge - 3)
          taken_long_before++;
      end
      notifications_taken++;

      if (!notify_config[vector][31])
        mismatch($sformatf("notification for disabled vector %0d", vector));
      if (count == 0)
        mismatch($sformatf("notification for vector %0d with count 0", vector));
      if (count > taken_before)
        mismatch($sformatf("notification vector %0d count %0d announces completions not yet taken (%0d taken)",
                           vector, count, taken_before));
      if (count < taken_long_before && count < NOTIFY_COUNT_MAX)
        mismatch($sformatf("notification vector %0d count %0d, but %0d completions were taken before it", vector,
                           count, taken_long_before));

      // timer trigger when neither count rule applies
      if (count < NOTIFY_COUNT_MAX && (threshold == 0 || count < threshold)) begin
        if (timeout == 0)
          mismatch($sformatf("notification vector %0d count %0d below threshold %0d with the timer off", vector,
                             count, threshold));
        else if (notify_takes[vector].size() > 0 && load_edge - notify_takes[vector][0] < timeout * TIMER_UNIT - 2)
          mismatch($sformatf("notification vector %0d timer expired after %0d cycles, timeout %0d", vector,
                             load_edge - notify_takes[vector][0], timeout * TIMER_UNIT));
      end

      // A notification of 255 leaves the rest of the count for the next one
      for (int i = 0; i < count && notify_takes[vector].size() > 0; i++)
        void'(notify_takes[vector].pop_front());
    endfunction

    function int notify_pending(int vector);
      return notify_takes[vector].size();
    endfunction

    // After every timer has had time to expire
    function void notify_final_check();
      for (int v = 0; v < VECTORS; v++) begin
        int threshold;
        int timeout;
        int pending;
        threshold = int'(notify_config[v][7:0]);
        timeout = int'(notify_config[v][25:16]);
        pending = notify_takes[v].size();
        if (!notify_config[v][31])
          continue;
        if (timeout != 0 && pending != 0)
          mismatch($sformatf("vector %0d: %0d completions never notified, timeout %0d", v, pending, timeout));
        if (timeout == 0 && threshold != 0 && pending >= threshold)
          mismatch($sformatf("vector %0d: %0d completions pending at threshold %0d", v, pending, threshold));
        if (timeout == 0 && threshold == 0 && pending >= NOTIFY_COUNT_MAX)
          mismatch($sformatf("vector %0d: %0d completions pending without a notification", v, pending));
      end
    endfunction

    // Apply a register write when its request is raised and return the expected refusal
    function bit reg_write(logic [15:0] address, logic [31:0] data);
      int slice;
      int offset;
      int local_queue;
      if (address[1:0] != 2'b00)
        return 1;
      if (address[15] == 1'b0) begin
        case (address) inside
          16'h0010: window_base[31:21] = data[31:21];
          16'h0014: window_base[63:32] = data;
          16'h0018: dropped = 0;
          [16'h0100:16'h017C]: notify_config[(address - 16'h0100) / 4] = data & 32'h83FF_00FF;
          default: return 1;
        endcase
        return 0;
      end
      if (address[14])
        return 1;
      slice = int'(address[13:11]);
      offset = int'(address[10:0]);
      if (offset < 'h400) begin
        local_queue = offset / 16;
        if (offset % 16 != 0 || local_queue >= queues_per_slice)
          return 1;
        queue_write(slice, local_queue, data);
        return 0;
      end
      case (offset)
        'h400: error_slot[slice] = 0;
        'h404: error_queue[slice] = 0;
        'h408: error_sequence[slice] = 0;
        'h410: flush(slice, int'(data[3:0]));
        default: return 1;
      endcase
      return 0;
    endfunction

    // Set up, retune or disable a queue
    function void queue_write(int slice, int local_queue, logic [31:0] data);
      int queue;
      queue = local_queue * SLICES + slice;
      if (data[0] && !queue_enable[slice][local_queue]) begin
        queue_last[slice][local_queue] = int'(data[15:8]);
        queue_threshold[slice][local_queue] = int'(data[23:16]);
        queue_vector[slice][local_queue] = int'(data[28:24]);
        queue_slot[slice][local_queue] = 0;
        queue_phase[slice][local_queue] = 1;
        queue_count[slice][local_queue] = 0;
        queue_enable[slice][local_queue] = 1;
        doorbell_optional[queue] = doorbell_heads[queue].size();
      end else if (data[0]) begin
        queue_threshold[slice][local_queue] = int'(data[23:16]);
        queue_vector[slice][local_queue] = int'(data[28:24]);
      end else begin
        queue_enable[slice][local_queue] = 0;
      end
    endfunction

    // Predict a register read when its request is raised
    function read_t reg_read(logic [15:0] address);
      read_t result;
      int slice;
      int offset;
      int local_queue;
      int stream;
      result.error = 0;
      result.data = '0;
      result.mask = '1;
      if (address[1:0] != 2'b00) begin
        result.error = 1;
        return result;
      end
      if (address[15] == 1'b0) begin
        case (address) inside
          16'h0000: result.data = 32'h4351_4501;
          16'h0010: result.data = {window_base[31:21], 21'b0};
          16'h0014: result.data = window_base[63:32];
          16'h0018: result.data = 32'(dropped);
          [16'h0100:16'h017C]: result.data = notify_config[(address - 16'h0100) / 4];
          default: result.error = 1;
        endcase
        return result;
      end
      if (address[14]) begin
        result.error = 1;
        return result;
      end
      slice = int'(address[13:11]);
      offset = int'(address[10:0]);
      if (offset < 'h400) begin
        local_queue = offset / 16;
        if ((offset % 16 != 0 && offset % 16 != 4) || local_queue >= queues_per_slice) begin
          result.error = 1;
          return result;
        end
        if (offset % 16 == 0) begin
          result.data = {3'b0, 5'(queue_vector[slice][local_queue]), 8'(queue_threshold[slice][local_queue]),
                         8'(queue_last[slice][local_queue]), 7'b0, queue_enable[slice][local_queue]};
        end else begin
          result.data = {7'b0, 1'b0, 8'(queue_count[slice][local_queue]), 7'b0, queue_phase[slice][local_queue],
                         8'(queue_slot[slice][local_queue])};
        end
        return result;
      end
      if (offset >= 'h500 && offset < 'h540) begin
        stream = (offset - 'h500) / 4;
        result.data[3:0] = 4'(rob_head[slice][stream]);
        for (int n = 0; n < STREAMS; n++)
          result.data[16 + n] = rob_valid[slice][stream][n];
        return result;
      end
      case (offset)
        'h400: result.data = 32'(error_slot[slice]);
        'h404: result.data = 32'(error_queue[slice]);
        'h408: result.data = 32'(error_sequence[slice]);
        'h40C: result.data = 32'(queues_per_slice);
        'h410: result.data = '0;
        default: result.error = 1;
      endcase
      return result;
    endfunction

  endclass

endpackage
