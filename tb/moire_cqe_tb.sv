// Moire-CQE top-level testbench

`timescale 1ns/1ps

module moire_cqe_tb;

  import cqe_pkg::*;
  import cqe_ref_model_pkg::*;
  import cqe_traffic_pkg::*;

  localparam real REG_PERIOD_NS = 4.0;
  localparam int LATENCY_BOUND = 13;
  localparam int CFG_TIMEOUT = 400;
  localparam int CORE_RESET_EDGES = 5;
  localparam int ACK_SETTLE_REG_EDGES = 3;
  localparam logic [63:0] WINDOW_BASE = 64'h0000_5A3C_81E0_0000;

  // Ports
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         snp_valid = 1'b0;
  logic [63:0]  snp_addr = '0;
  logic [255:0] snp_data = '0;
  logic [1:0]   snp_mask = '0;
  logic         snp_credit;
  logic         ctx_valid = 1'b0;
  logic         ctx_ready;
  logic [79:0]  ctx_data = '0;
  logic         cpl0_valid;
  logic [159:0] cpl0_data;
  logic         cpl0_ready = 1'b0;
  logic         cpl1_valid;
  logic [159:0] cpl1_data;
  logic         cpl1_ready = 1'b0;
  logic         db_valid;
  logic [16:0]  db_data;
  logic         db_ready = 1'b0;
  logic         ntf_valid;
  logic [4:0]   ntf_vector;
  logic [7:0]   ntf_count;
  logic         ntf_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_error;

  moire_cqe dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .snp_valid  (snp_valid),
    .snp_addr   (snp_addr),
    .snp_data   (snp_data),
    .snp_mask   (snp_mask),
    .snp_credit (snp_credit),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (ctx_data),
    .cpl0_valid (cpl0_valid),
    .cpl0_data  (cpl0_data),
    .cpl0_ready (cpl0_ready),
    .cpl1_valid (cpl1_valid),
    .cpl1_data  (cpl1_data),
    .cpl1_ready (cpl1_ready),
    .db_valid   (db_valid),
    .db_data    (db_data),
    .db_ready   (db_ready),
    .ntf_valid  (ntf_valid),
    .ntf_vector (ntf_vector),
    .ntf_count  (ntf_count),
    .ntf_ready  (ntf_ready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error)
  );

  cqe_ref_model model = new();
  cqe_traffic   traffic = new();

  // Run state
  string  test_name = "workload";
  bit     trace = 1'b0;
  real    period_ns = 0.941;
  longint edge_count = 0;
  longint reg_edge_count = 0;
  longint watchdog_edges = 400000;
  int     error_count = 0;
  string  first_error = "";
  int     queues_per_slice = 0;

  // Print BENCH FAIL before $error, which may end the run
  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    $display("BENCH FAIL: %s (core cycle %0d)", text, edge_count);
    $error("%s", text);
  endfunction

  function automatic void phase(string text);
    $display("[cycle %0d] %s", edge_count, text);
  endfunction

  // Clocks; the resets run slows core_clk for a while, so that an acknowledge can outlast a register reset
  longint core_period_ps = 941;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // Monitor state

  typedef struct {
    int     vector;
    int     count;
    longint seen_edge;
  } notification_t;

  bit            monitor_armed = 1'b0;
  longint        core_reset_fall = 1;
  longint        core_reset_rise = 0;
  bit            core_reset_low = 1'b1;
  bit            core_reset_pending = 1'b1;
  longint        credits_since_reset = 0;
  bit            lane_valid_before[2] = '{0, 0};
  bit            lane_taken_before[2] = '{0, 0};
  logic [159:0]  lane_data_before[2] = '{'0, '0};
  longint        lane_first_seen[2] = '{0, 0};
  bit            doorbell_valid_before = 1'b0;
  bit            doorbell_taken_before = 1'b0;
  logic [16:0]   doorbell_data_before = '0;
  bit            notify_valid_before = 1'b0;
  bit            notify_taken_before = 1'b0;
  logic [12:0]   notify_data_before = '0;
  longint        notify_first_seen = 0;
  longint        notify_entered_from = 0;
  longint        lane_takes_total = 0;
  longint        lane_takes_by_lane[2] = '{0, 0};
  longint        lane_takes_by_slice[2][SLICES];
  int            latency_max = 0;
  notification_t notifications[$];
  longint        priority_beat_edge = 0;
  bit            priority_beat_pending = 1'b0;
  int            priority_beat_queue = -1;
  longint        last_context_edge = 0;
  longint        contexts_taken = 0;

  // The reset reaches the registers on the fifth edge after the pin changes
  function automatic bit in_core_reset_window();
    if (core_reset_low)
      return edge_count >= core_reset_fall + CORE_RESET_EDGES + 1;
    return edge_count >= core_reset_fall + CORE_RESET_EDGES + 1 && edge_count <= core_reset_rise + CORE_RESET_EDGES - 1;
  endfunction

  // Drivers

  typedef struct {
    logic [63:0]  address;
    logic [255:0] data;
    logic [1:0]   mask;
    longint       at_edge;
  } beat_t;

  beat_t       beat_queue[$];
  beat_t       priority_queue[$];
  int          snoop_credits = 0;
  longint      beats_sent = 0;
  longint      entries_offered = 0;
  logic [79:0] context_queue[$];
  bit          context_taken = 1'b0;
  int          ready_percent[4] = '{0, 0, 0, 0};

  // Send one beat per credit, a timed beat first once its edge has come
  always @(negedge core_clk) begin : snoop_driver
    beat_t next;
    bit    send;
    send = 1'b0;
    next = '{default: '0};
    if (core_reset_low || in_core_reset_window()) begin
      send = 1'b0;
    end else if (snoop_credits > 0 && priority_queue.size() > 0 && edge_count + 1 >= priority_queue[0].at_edge) begin
      next = priority_queue.pop_front();
      send = 1'b1;
    end else if (snoop_credits > 0 && beat_queue.size() > 0) begin
      next = beat_queue.pop_front();
      send = 1'b1;
    end

    // Count a beat held back for a credit as offered, so that the count measures the stimulus alone
    if (send)
      entries_offered += $countones(next.mask);
    else if (!core_reset_low && !in_core_reset_window() && beat_queue.size() > 0)
      entries_offered += $countones(beat_queue[0].mask);

    snp_valid = send;
    if (send) begin
      snp_addr = next.address;
      snp_data = next.data;
      snp_mask = next.mask;
      snoop_credits--;
      beats_sent++;
    end
  end

  // Offer the queued context writes
  always @(negedge core_clk) begin : context_driver
    if (context_taken) begin
      void'(context_queue.pop_front());
      context_taken = 1'b0;
    end
    ctx_valid = context_queue.size() > 0;
    if (ctx_valid)
      ctx_data = context_queue[0];
  end

  // Drive the output readies
  always @(negedge core_clk) begin : ready_driver
    cpl0_ready = $urandom_range(99) < ready_percent[0];
    cpl1_ready = $urandom_range(99) < ready_percent[1];
    db_ready = $urandom_range(99) < ready_percent[2];
    ntf_ready = $urandom_range(99) < ready_percent[3];
  end

  task automatic set_readies(int lane0, int lane1, int doorbell, int notify);
    ready_percent[0] = lane0;
    ready_percent[1] = lane1;
    ready_percent[2] = doorbell;
    ready_percent[3] = notify;
  endtask

  // Core-side monitor

  task automatic check_lane(int lane, logic valid, logic ready, logic [159:0] data);
    longint beat_edge;
    int     slice;

    // Check that an offer holds until taken
    if (lane_valid_before[lane] && !lane_taken_before[lane] && (!valid || data != lane_data_before[lane]))
      fail($sformatf("lane %0d dropped or changed a completion before it was taken (%s)", lane,
                     cqe_ref_model::describe(lane_data_before[lane])));
    if (valid && (!lane_valid_before[lane] || lane_taken_before[lane]))
      lane_first_seen[lane] = edge_count;
    lane_valid_before[lane] = valid;
    lane_taken_before[lane] = valid && ready;
    lane_data_before[lane] = data;
    if (!(valid && ready))
      return;

    // Match the taken completion
    if (trace)
      $display("[cycle %0d] lane %0d %s", edge_count, lane, cqe_ref_model::describe(data));
    slice = model.completion_taken(edge_count, lane, data, beat_edge);
    lane_takes_total++;
    lane_takes_by_lane[lane]++;
    if (!data[119])
      lane_takes_by_slice[lane][data[130:128]]++;
    if (slice >= 0) begin
      traffic.release_position(slice, int'(data[127:124]), int'(data[123:120]));
      if (beat_edge >= 0 && lane_first_seen[lane] - beat_edge > latency_max)
        latency_max = int'(lane_first_seen[lane] - beat_edge);
    end
  endtask

  always @(posedge core_clk) begin : core_monitor
    edge_count++;
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_edges));
      $finish;
    end

    // Follow the reset pin
    if (!core_rst_n && !core_reset_low) begin
      core_reset_low = 1'b1;
      core_reset_fall = edge_count;
      core_reset_pending = 1'b1;
    end else if (core_rst_n && core_reset_low) begin
      core_reset_low = 1'b0;
      core_reset_rise = edge_count;
      credits_since_reset = 0;
    end
    // A pin held low for the documented minimum of four cycles has risen again before its reset arrives
    if (core_reset_pending && edge_count == core_reset_fall + CORE_RESET_EDGES + 1) begin
      core_reset_pending = 1'b0;
      $asserton;
      model.reset_core();
      snoop_credits = 0;
      lane_valid_before = '{0, 0};
      doorbell_valid_before = 1'b0;
      notify_valid_before = 1'b0;
      monitor_armed = 1'b1;
    end

    if (monitor_armed) begin
      // Check idle ports during reset
      if (in_core_reset_window() && (snp_credit !== 1'b0 || ctx_ready !== 1'b0 || cpl0_valid !== 1'b0 ||
                                     cpl1_valid !== 1'b0 || db_valid !== 1'b0 || ntf_valid !== 1'b0))
        fail($sformatf("port active during core reset: credit %b ctx_ready %b lanes %b%b db %b ntf %b", snp_credit,
                       ctx_ready, cpl0_valid, cpl1_valid, db_valid, ntf_valid));

      // Count snoop credits
      if (snp_credit === 1'b1) begin
        snoop_credits++;
        credits_since_reset++;
        if (snoop_credits > SNOOP_CREDITS)
          fail($sformatf("snoop credits above %0d", SNOOP_CREDITS));
      end

      // Pass beats and context writes to the model
      if (snp_valid) begin
        model.beat(edge_count, snp_addr, snp_data, snp_mask);
        if (priority_beat_pending && snp_addr[20:12] == priority_beat_queue) begin
          priority_beat_edge = edge_count;
          priority_beat_pending = 1'b0;
        end
      end
      if (ctx_valid && ctx_ready === 1'b1) begin
        model.context_write(edge_count, ctx_data);
        context_taken = 1'b1;
        last_context_edge = edge_count;
        contexts_taken++;
      end
      if (ctx_ready !== 1'b1 && !core_reset_low)
        model.context_ready_seen_low(edge_count);
      if (ctx_ready !== 1'b1 && !core_reset_low && trace)
        $display("[cycle %0d] ctx_ready low, %0d writes waiting", edge_count, context_queue.size());

      // Check the lanes
      check_lane(0, cpl0_valid, cpl0_ready, cpl0_data);
      check_lane(1, cpl1_valid, cpl1_ready, cpl1_data);
      if (cpl0_valid && cpl1_valid && !cpl0_data[119] && !cpl1_data[119] && cpl0_data[130:128] == cpl1_data[130:128])
        fail($sformatf("slice %0d holds completions on both lanes at once", cpl0_data[130:128]));

      // Check the doorbell stream
      if (doorbell_valid_before && !doorbell_taken_before && (!db_valid || db_data != doorbell_data_before))
        fail($sformatf("doorbell %h dropped or changed before it was taken", doorbell_data_before));
      doorbell_valid_before = db_valid;
      doorbell_taken_before = db_valid && db_ready;
      doorbell_data_before = db_data;
      if (db_valid && db_ready) begin
        if (trace)
          $display("[cycle %0d] doorbell queue %0d head %0d", edge_count, db_data[16:8], db_data[7:0]);
        model.doorbell_taken(db_data);
        traffic.doorbell_seen(int'(db_data[16:8]), int'(db_data[7:0]));
      end

      // Check the notifications
      if (notify_valid_before && !notify_taken_before && (!ntf_valid || {ntf_vector, ntf_count} != notify_data_before))
        fail($sformatf("notification %h dropped or changed before it was taken", notify_data_before));
      // Bound the edge on which a notification entered the output stage. After an empty cycle it
      // entered on the edge before it shows, but after a take it may have waited behind the one taken.
      if (ntf_valid && (!notify_valid_before || notify_taken_before)) begin
        notify_entered_from = notify_valid_before ? notify_entered_from + 1 : edge_count - 1;
        notify_first_seen = edge_count;
      end
      notify_valid_before = ntf_valid;
      notify_taken_before = ntf_valid && ntf_ready;
      notify_data_before = {ntf_vector, ntf_count};
      if (ntf_valid && ntf_ready) begin
        model.notification_taken(int'(ntf_vector), int'(ntf_count), notify_first_seen, notify_entered_from);
        notifications.push_back('{int'(ntf_vector), int'(ntf_count), notify_first_seen});
      end

      // Report the model's findings
      while (model.messages.size() > 0)
        fail(model.messages.pop_front());
    end
  end

  // Register port

  localparam int CFG_ACCESS = 0;
  localparam int CFG_RAISE = 1;
  localparam int CFG_IDLE = 2;
  localparam int CFG_RESET = 3;

  // Modes of the result check
  localparam int CHECK_NONE = 0;
  localparam int CHECK_ERROR = 1;
  localparam int CHECK_READ = 2;
  localparam int CHECK_ACCEPTED = 3;

  typedef struct {
    int          kind;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          cycles;
    int          check;
    read_t       expected;
  } cfg_op_t;

  longint      reg_reset_fall = 0;
  bit          reg_reset_low = 1'b1;
  bit          cfg_ack_before = 1'b0;
  bit          core_reset_window_before = 1'b0;
  logic        cfg_req_before = 1'b0;
  logic        reg_rst_before = 1'b0;
  bit          cfg_ack_may_be_high = 1'b0;
  int          core_reset_reg_edges = 0;
  cfg_op_t     cfg_ops[$];
  longint      cfg_ops_queued = 0;
  longint      cfg_ops_done = 0;
  logic [31:0] cfg_last_data = '0;
  bit          cfg_last_error = 1'b0;

  always @(posedge reg_clk) begin : register_monitor
    reg_edge_count++;
    if (!reg_rst_n && !reg_reset_low) begin
      reg_reset_low = 1'b1;
      reg_reset_fall = reg_edge_count;
    end else if (reg_rst_n) begin
      reg_reset_low = 1'b0;
    end
    if (monitor_armed && reg_reset_low && reg_edge_count >= reg_reset_fall + 4 && cfg_ack !== 1'b0)
      fail("cfg_ack high during register reset");
    // A rise seen here was made by the previous reg_clk edge, so it is judged against the reset window at that edge
    // An access acknowledged just before the reset may still raise cfg_ack through the acknowledge synchronizer
    // and cfg_ack's own register, which takes up to ACK_SETTLE_REG_EDGES edges once the reset has arrived.
    core_reset_reg_edges = core_reset_window_before ? core_reset_reg_edges + 1 : 0;
    if (monitor_armed && core_reset_reg_edges > ACK_SETTLE_REG_EDGES && cfg_ack === 1'b1 && !cfg_ack_before)
      fail("cfg_ack rose during core reset");
    if (monitor_armed && !reg_reset_low && cfg_ack === 1'b1 && !cfg_req && !cfg_ack_may_be_high)
      fail("cfg_ack high without a request");
    if (trace && (cfg_ack !== cfg_ack_before || cfg_req !== cfg_req_before || reg_rst_n !== reg_rst_before))
      $display("[reg cycle %0d] reset %b req %b write %b addr %h ack %b rdata %h error %b", reg_edge_count, reg_rst_n, cfg_req,
               cfg_write, cfg_addr, cfg_ack, cfg_rdata, cfg_error);
    cfg_ack_before = cfg_ack === 1'b1;
    core_reset_window_before = in_core_reset_window();
    cfg_req_before = cfg_req;
    reg_rst_before = reg_rst_n;
  end

  // Run the queued register operations back to back from a falling reg_clk edge
  initial begin : register_agent
    forever begin
      @(negedge reg_clk);
      while (cfg_ops.size() > 0) begin
        cfg_op_t op;
        int      waited;
        op = cfg_ops.pop_front();
        case (op.kind)
          CFG_ACCESS: begin
            cfg_req = 1'b1;
            cfg_write = op.write;
            cfg_addr = op.address;
            cfg_wdata = op.data;
            waited = 0;
            do begin
              @(posedge reg_clk);
              waited++;
            end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
            cfg_last_data = cfg_rdata;
            cfg_last_error = cfg_error;
            if (waited >= CFG_TIMEOUT)
              fail($sformatf("register %s of %h never acknowledged", op.write ? "write" : "read", op.address));
            else
              check_response(op);
            @(negedge reg_clk);
            cfg_req = 1'b0;
            cfg_ack_may_be_high = 1'b1;
            waited = 0;
            do begin
              @(posedge reg_clk);
              waited++;
            end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
            cfg_ack_may_be_high = 1'b0;
            if (waited >= CFG_TIMEOUT)
              fail($sformatf("cfg_ack stuck high after the access to %h", op.address));
            @(negedge reg_clk);
          end
          CFG_RAISE: begin
            cfg_req = 1'b1;
            cfg_write = op.write;
            cfg_addr = op.address;
            cfg_wdata = op.data;
          end
          CFG_IDLE:
            repeat (op.cycles)
              @(negedge reg_clk);
          default: begin
            // Reset the register side and the requester together
            reg_rst_n = 1'b0;
            cfg_req = 1'b0;
            cfg_ack_may_be_high = 1'b1;
            repeat (op.cycles)
              @(negedge reg_clk);
            reg_rst_n = 1'b1;
            cfg_ack_may_be_high = 1'b0;
          end
        endcase
        cfg_ops_done++;
      end
    end
  end

  function automatic void check_response(cfg_op_t op);
    string what;
    what = $sformatf("register %s %h", op.write ? "write" : "read", op.address);
    case (op.check)
      CHECK_ERROR:
        if (cfg_last_error !== op.expected.error)
          fail($sformatf("%s <= %h: cfg_error %b, expected %b", what, op.data, cfg_last_error, op.expected.error));
      CHECK_READ:
        if (cfg_last_error !== op.expected.error)
          fail($sformatf("%s: cfg_error %b, expected %b", what, cfg_last_error, op.expected.error));
        else if ((cfg_last_data & op.expected.mask) !== (op.expected.data & op.expected.mask))
          fail($sformatf("%s: %h, expected %h (mask %h)", what, cfg_last_data, op.expected.data, op.expected.mask));
      CHECK_ACCEPTED:
        if (cfg_last_error !== 1'b0)
          fail($sformatf("%s refused", what));
      default: ;
    endcase
  endfunction

  function automatic void cfg_push(int kind, bit write, logic [15:0] address, logic [31:0] data, int cycles, int check,
                                   read_t expected);
    cfg_op_t op;
    op.kind = kind;
    op.write = write;
    op.address = address;
    op.data = data;
    op.cycles = cycles;
    op.check = check;
    op.expected = expected;
    cfg_ops.push_back(op);
    cfg_ops_queued++;
  endfunction

  // Queue a checked write, which the model takes at once
  function automatic void queue_write_check(logic [15:0] address, logic [31:0] data);
    read_t expected;
    expected = '{error: model.reg_write(address, data), data: '0, mask: '0};
    cfg_push(CFG_ACCESS, 1'b1, address, data, 0, CHECK_ERROR, expected);
  endfunction

  function automatic void queue_read_check(logic [15:0] address);
    cfg_push(CFG_ACCESS, 1'b0, address, '0, 0, CHECK_READ, model.reg_read(address));
  endfunction

  function automatic void queue_reset(int cycles);
    cfg_push(CFG_RESET, 1'b0, '0, '0, cycles, CHECK_NONE, '{error: 1'b0, data: '0, mask: '0});
  endfunction

  function automatic void queue_raise(logic [15:0] address, int hold);
    cfg_push(CFG_RAISE, 1'b0, address, '0, 0, CHECK_NONE, '{error: 1'b0, data: '0, mask: '0});
    cfg_push(CFG_IDLE, 1'b0, '0, '0, hold, CHECK_NONE, '{error: 1'b0, data: '0, mask: '0});
  endfunction

  task automatic cfg_sync();
    int waited;
    waited = 0;
    while (cfg_ops_done < cfg_ops_queued && waited < 100000) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic cfg_write_check(logic [15:0] address, logic [31:0] data);
    queue_write_check(address, data);
    cfg_sync();
  endtask

  task automatic cfg_read_check(logic [15:0] address);
    queue_read_check(address);
    cfg_sync();
  endtask

  // Unchecked access, except that a refusal fails
  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    cfg_push(CFG_ACCESS, write, address, data, 0, CHECK_ACCEPTED, '{error: 1'b0, data: '0, mask: '0});
    cfg_sync();
    read_data = cfg_last_data;
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] read_data);
    cfg_access(1'b0, address, '0, read_data);
  endtask

  function automatic logic [15:0] slice_address(int slice, int offset);
    return 16'(16'h8000 + 16'h0800 * slice + offset);
  endfunction

  function automatic logic [15:0] qcfg_address(int queue);
    return slice_address(queue % SLICES, 16 * (queue / SLICES));
  endfunction

  function automatic logic [15:0] qstate_address(int queue);
    return slice_address(queue % SLICES, 16 * (queue / SLICES) + 4);
  endfunction

  // Traffic

  function automatic logic [127:0] make_entry(int cid, bit phase_tag);
    logic [127:0] entry;
    entry[31:0] = $urandom;
    entry[63:32] = $urandom;
    entry[79:64] = 16'($urandom);
    entry[95:80] = 16'($urandom);
    entry[105:96] = 10'(cid);
    entry[111:106] = 6'($urandom);
    entry[112] = phase_tag;
    entry[127:113] = 15'($urandom);
    return entry;
  endfunction

  function automatic logic [63:0] beat_address(int queue, int pair);
    return {WINDOW_BASE[63:21], 9'(queue), 7'(pair), 5'($urandom)};
  endfunction

  task automatic queue_beat(logic [63:0] address, logic [255:0] data, logic [1:0] mask);
    beat_t beat;
    beat.address = address;
    beat.data = data;
    beat.mask = mask;
    beat.at_edge = 0;
    while (beat_queue.size() >= 4)
      @(negedge core_clk);
    beat_queue.push_back(beat);
  endtask

  // Set up a queue on both sides. An enabled queue is disabled and its slice read first, so that its entries
  // have left the slice before the set-up.
  task automatic setup_queue(int queue, int last, int threshold, int vector);
    if (model.queue_enable[queue % SLICES][queue / SLICES]) begin
      logic [31:0] unused;
      disable_queue(queue);
      cfg_read(slice_address(queue % SLICES, 'h40C), unused);
    end
    cfg_write_check(qcfg_address(queue), {3'b0, 5'(vector), 8'(threshold), 8'(last), 7'b0, 1'b1});
    traffic.open_queue(queue, last);
  endtask

  // Disable with the fields unchanged
  task automatic disable_queue(int queue);
    int slice;
    int local_queue;
    slice = queue % SLICES;
    local_queue = queue / SLICES;
    cfg_write_check(qcfg_address(queue), {3'b0, 5'(model.queue_vector[slice][local_queue]),
                                          8'(model.queue_threshold[slice][local_queue]),
                                          8'(model.queue_last[slice][local_queue]), 8'b0});
  endtask

  task automatic set_vector(int vector, int threshold, int timeout, bit enable);
    cfg_write_check(16'(16'h0100 + 4 * vector), {enable, 5'b0, 10'(timeout), 8'b0, 8'(threshold)});
  endtask

  task automatic set_window();
    cfg_write_check(16'h0010, WINDOW_BASE[31:0]);
    cfg_write_check(16'h0014, WINDOW_BASE[63:32]);
  endtask

  // Queue the default contexts, cid c holding stream c % 16 and sequence c / 16
  function automatic void queue_default_contexts(int slice_mask, bit shuffle);
    for (int s = 0; s < SLICES; s++)
      if (slice_mask[s]) begin
        for (int c = 0; c < 256; c++)
          context_queue.push_back({3'($urandom), 3'(s), 10'(c), 56'({$urandom, $urandom}), 4'(c / 16), 4'(c % 16)});
        traffic.order_cids(s, shuffle);
      end
  endfunction

  task automatic write_default_contexts(int slice_mask, bit shuffle);
    queue_default_contexts(slice_mask, shuffle);
    wait_contexts_written();
  endtask

  task automatic wait_contexts_written();
    while (context_queue.size() > 0)
      @(negedge core_clk);
    repeat (CONTEXT_READY_SETTLE_CYCLES + 4)
      @(negedge core_clk);
  endtask

  // Next default cid of a slice, once its reorder position is free
  task automatic next_cid(int slice, output int cid);
    int waited;
    cid = traffic.next_cid(slice);
    waited = 0;
    while (!traffic.position_free(slice, cid % 16, (cid / 16) % 16) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("slice %0d stream %0d sequence %0d never left the engine", slice, cid % 16, (cid / 16) % 16));
    cid = traffic.take_cid(slice);
  endtask

  // Post entries with the given cids at the queue's tail, two per beat where the slot pair allows
  task automatic post_cids(int queue, int cids[$]);
    while (cids.size() > 0) begin
      int           slot;
      bit           both;
      logic [255:0] data;
      logic [1:0]   mask;
      slot = traffic.ssd_tail[queue];
      both = cids.size() >= 2 && slot % 2 == 0 && slot + 1 <= traffic.ssd_last[queue];
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      mask = '0;
      for (int e = 0; e < (both ? 2 : 1); e++) begin
        data[128 * ((slot + e) % 2) +: 128] = make_entry(cids.pop_front(), traffic.ssd_phase[queue]);
        mask[(slot + e) % 2] = 1'b1;
        traffic.advance_tail(queue);
      end
      queue_beat(beat_address(queue, slot / 2), data, mask);
    end
  endtask

  // Post count entries with default cids
  task automatic post_entries(int queue, int count);
    int cids[$];
    int cid;
    while (count > 0) begin
      cids.delete();
      for (int e = 0; e < (count >= 2 ? 2 : 1); e++) begin
        next_cid(queue % SLICES, cid);
        cids.push_back(cid);
      end
      count -= cids.size();
      post_cids(queue, cids);
    end
  endtask

  // An entry that must be dropped; its cid has no context
  task automatic post_bad_entry(int queue, int slot, bit phase_tag);
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data[128 * (slot % 2) +: 128] = make_entry(1023, phase_tag);
    queue_beat(beat_address(queue, slot / 2), data, 2'b01 << (slot % 2));
  endtask

  // Waits and checks

  function automatic bit engine_quiet();
    return beat_queue.size() == 0 && priority_queue.size() == 0 && context_queue.size() == 0 && !snp_valid &&
           model.outstanding() == 0 && model.doorbells_outstanding() == 0 && snoop_credits == SNOOP_CREDITS &&
           !cpl0_valid && !cpl1_valid && !db_valid;
  endfunction

  task automatic wait_quiet(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (!engine_quiet() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: engine not idle after %0d cycles: %s, credits %0d of %0d", what, limit, model.outstanding_report(),
                     snoop_credits, SNOOP_CREDITS));
    repeat (40)
      @(negedge core_clk);
  endtask

  task automatic check_counters();
    queue_read_check(16'h0018);
    for (int s = 0; s < SLICES; s++) begin
      queue_read_check(slice_address(s, 'h400));
      queue_read_check(slice_address(s, 'h404));
      queue_read_check(slice_address(s, 'h408));
    end
    cfg_sync();
  endtask

  task automatic check_queue(int queue);
    queue_read_check(qcfg_address(queue));
    queue_read_check(qstate_address(queue));
    cfg_sync();
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // Core reset alone with nothing queued, then the snoop credits back
  task automatic pulse_core_reset();
    int waited;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    beat_queue.delete();
    context_queue.delete();
    cycles(CORE_RESET_EDGES + 4);
    traffic.clear_reservations();
    core_rst_n = 1'b1;
    waited = 0;
    while (credits_since_reset < SNOOP_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(20);
    if (credits_since_reset != SNOOP_CREDITS || snoop_credits != SNOOP_CREDITS)
      fail($sformatf("%0d snoop credits returned after the core reset, expected %0d", credits_since_reset,
                     SNOOP_CREDITS));
  endtask

  // Both resets from the start, then the queue count from INFO
  task automatic start_engine();
    logic [31:0] info;
    int waited;
    traffic.clear();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    waited = 0;
    while (snoop_credits < SNOOP_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(20);
    if (snoop_credits != SNOOP_CREDITS)
      fail($sformatf("%0d snoop credits after reset, expected %0d", snoop_credits, SNOOP_CREDITS));
    cfg_read(slice_address(0, 'h40C), info);
    queues_per_slice = int'(info[7:0]);
    model.queues_per_slice = queues_per_slice;
    phase($sformatf("engine out of reset, %0d queues per slice", queues_per_slice));
    if (queues_per_slice < 1 || queues_per_slice > 64) begin
      fail($sformatf("INFO reports %0d queues per slice", queues_per_slice));
      queues_per_slice = 1;
      model.queues_per_slice = 1;
    end
    set_window();
  endtask


  function automatic int global_queue(int slice, int local_queue);
    return local_queue * SLICES + slice;
  endfunction

  // Wait for every timer, then settle the notification books
  task automatic finish_notifications(int longest_timeout);
    cycles(longest_timeout * 64 + 200);
    model.notify_final_check();
    while (model.messages.size() > 0)
      fail(model.messages.pop_front());
  endtask

  task automatic finish_doorbells();
    model.doorbell_final_check();
    while (model.messages.size() > 0)
      fail(model.messages.pop_front());
  endtask

  // Shared traffic helpers

  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_queues[$];
  int traffic_posted = 0;

  // Random queues from traffic_queues, one or two entries a beat, until traffic_stop
  task automatic run_traffic(int limit);
    traffic_running = 1'b1;
    traffic_posted = 0;
    while (!traffic_stop && traffic_posted < limit) begin
      int queue;
      int count;
      queue = traffic_queues[$urandom_range(traffic_queues.size() - 1)];
      count = $urandom_range(9) == 0 ? 1 : 2;
      post_entries(queue, count);
      traffic_posted += count;
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(negedge core_clk);
    traffic_stop = 1'b0;
  endtask

  // Use up the shuffled block of default cids of each slice, so that no stream waits for a sequence never sent
  task automatic finish_blocks(int queues[$]);
    bit done[SLICES];
    for (int s = 0; s < SLICES; s++)
      done[s] = 1'b0;
    foreach (queues[i]) begin
      int slice;
      slice = queues[i] % SLICES;
      if (!done[slice] && traffic.cid_cursor[slice] % 32 != 0)
        post_entries(queues[i], 32 - traffic.cid_cursor[slice] % 32);
      done[slice] = 1'b1;
    end
  endtask

  task automatic write_context(int slice, int cid, int stream, int sequence_number);
    logic [55:0] tag;
    tag = {$urandom, $urandom};
    context_queue.push_back({3'($urandom), 3'(slice), 10'(cid), tag, 4'(sequence_number), 4'(stream)});
  endtask

  function automatic int lane_transfers_since(longint start);
    return int'(lane_takes_total - start);
  endfunction

  // Runs

  // Sustained traffic over every slice and queue with contexts written ahead
  task automatic test_workload();
    int     beats;
    longint window_start;
    longint window_takes;
    watchdog_edges = 80000;
    start_engine();
    set_readies(100, 100, 100, 100);

    phase("configure every queue and vector, write 2048 contexts");
    fork
      write_default_contexts(8'hFF, 1'b1);
      begin
        for (int v = 0; v < VECTORS; v++)
          set_vector(v, 8 + 8 * (v % 4), 4 + v % 3, 1'b1);
        for (int q = 0; q < SLICES * queues_per_slice; q++)
          setup_queue(q, q % 3 == 0 ? 31 : q % 3 == 1 ? 63 : 127, 4 + 4 * (q % 2), q % VECTORS);
      end
    join

    phase("sustained traffic, two entries a beat, slices in turn");
    beats = 5000;
    window_takes = 0;
    fork
      for (int i = 0; i < beats; i++)
        post_entries(global_queue(i % SLICES, (i / SLICES) % queues_per_slice), 2);
      begin
        longint lane_start;
        longint beats_start;
        while (lane_takes_total == 0)
          @(negedge core_clk);
        cycles(1000);
        window_start = lane_takes_total;
        lane_start = lane_takes_by_lane[0];
        beats_start = beats_sent;
        cycles(1000);
        window_takes = lane_takes_total - window_start;
        phase($sformatf("steady-state window: %0d lane transfers in 1000 cycles (lane 0 %0d, lane 1 %0d), %0d beats in",
                        window_takes, lane_takes_by_lane[0] - lane_start,
                        window_takes - (lane_takes_by_lane[0] - lane_start), beats_sent - beats_start));
      end
    join
    $display("FIGURE completions_per_cycle %0.3f", real'(window_takes) / 1000.0);

    phase("drain and check");
    begin
      int queues[$];
      for (int s = 0; s < SLICES; s++)
        queues.push_back(global_queue(s, 0));
      finish_blocks(queues);
    end
    wait_quiet("workload", 20000);
    finish_notifications(6);
    finish_doorbells();
    check_counters();
    for (int s = 0; s < SLICES; s++)
      check_queue(global_queue(s, s % queues_per_slice));
  endtask

  // Measure the largest distance from the snp_ pins to a lane over isolated beats, both entries counted
  task automatic test_latency();
    watchdog_edges = 40000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      setup_queue(global_queue(s, 0), 15, 2, s);
      setup_queue(global_queue(s, queues_per_slice - 1), 15, 2, s);
    end
    wait_contexts_written();

    phase("64 isolated beats over all slices");
    latency_max = 0;
    for (int i = 0; i < 64; i++) begin
      int queue;
      int waited;
      queue = global_queue(i % SLICES, (i / SLICES) % 2 == 0 ? 0 : queues_per_slice - 1);
      post_entries(queue, i % 4 == 3 ? 1 : 2);
      waited = 0;
      while ((beat_queue.size() > 0 || snp_valid || model.outstanding() > 0) && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 200)
        fail($sformatf("beat %0d to queue %0d did not complete", i, queue));
      cycles(6);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles exceeds the bound of %0d", latency_max, LATENCY_BOUND));
    wait_quiet("latency");
    check_counters();
  endtask

  // Beats alternating between two slices, every pair, must reach two completions per cycle
  task automatic test_alternate();
    int pair_index;
    watchdog_edges = 60000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      setup_queue(global_queue(s, 0), 63, 8, s);
      setup_queue(global_queue(s, 1), 63, 8, s);
    end
    wait_contexts_written();

    pair_index = 0;
    for (int a = 0; a < SLICES; a++)
      for (int b = a + 1; b < SLICES; b++) begin
        longint start;
        int     window;
        start = lane_takes_total;
        window = 0;
        fork
          for (int i = 0; i < 160; i++) begin
            int local_queue;
            local_queue = pair_index % 3 == 0 ? (i / 2) % 2 : 0;
            post_entries(global_queue(i % 2 == 0 ? a : b, local_queue), 2);
          end
          begin
            longint window_start;
            while (lane_takes_total == start)
              @(negedge core_clk);
            cycles(30);
            window_start = lane_takes_total;
            cycles(100);
            window = lane_transfers_since(window_start);
          end
        join
        phase($sformatf("slices %0d and %0d: %0d lane transfers in 100 cycles", a, b, window));
        if (window < 200)
          fail($sformatf("slices %0d and %0d alternating reached %0.2f completions per cycle, not 2", a, b,
                         real'(window) / 100.0));
        wait_quiet($sformatf("slices %0d and %0d", a, b));
        pair_index++;
      end

    // Fill each slice's entry queue to its credit limit
    for (int s = 0; s < SLICES; s += 3) begin
      longint start;
      int     window;
      start = lane_takes_total;
      window = 0;
      fork
        post_entries(global_queue(s, 0), 240);
        begin
          longint window_start;
          while (lane_takes_total == start)
            @(negedge core_clk);
          cycles(30);
          window_start = lane_takes_total;
          cycles(100);
          window = lane_transfers_since(window_start);
        end
      join
      phase($sformatf("slice %0d alone, beats back to back: %0d lane transfers in 100 cycles", s, window));
      if (window < 100)
        fail($sformatf("slice %0d alone reached %0.2f completions per cycle, not 1", s, real'(window) / 100.0));
      wait_quiet($sformatf("slice %0d alone", s));
    end
    lane_balance();
    check_counters();
  endtask

  // Bind three busy slices to one lane, then keep all eight busy. Every slice then carries a quarter of the
  // traffic, so two per cycle needs four slices on each lane, whatever the slices chose before.
  task automatic lane_balance();
    int     active[$];
    int     entries;
    int     stalled_lane;
    int     waited;
    bit     stop;
    bit     tails_even;
    longint window_start;
    longint offered_start;
    int     offered;
    longint by_slice_start[2][SLICES];
    string  split;
    int     window;

    // Leave completions of slice 7 waiting on one lane, which then looks the busier one
    phase("slice 7 leaves completions waiting with both lanes stalled");
    set_readies(0, 0, 100, 100);
    post_entries(global_queue(7, 0), 16);
    waited = 0;
    while (!(cpl0_valid && cpl0_data[130:128] == 3'd7) && !(cpl1_valid && cpl1_data[130:128] == 3'd7) && waited < 500) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(40);
    stalled_lane = cpl1_valid && cpl1_data[130:128] == 3'd7 ? 1 : 0;
    set_readies(stalled_lane == 0 ? 0 : 100, stalled_lane == 1 ? 0 : 100, 100, 100);

    phase($sformatf("slices 0, 1 and 2 start one after another, one entry a beat, lane %0d stalled", stalled_lane));
    entries = 1;
    stop = 1'b0;
    tails_even = 1'b0;
    window = 0;
    offered = 0;
    fork
      begin
        int i;
        i = 0;
        while (!stop) begin

          // Even up the tails first. A two-entry post to a queue at an odd tail splits into two one-entry beats
          // for good, and the snoop port then carries fewer than two entries a cycle.
          if (entries == 2 && !tails_even) begin
            for (int s = 0; s < SLICES; s++)
              for (int local_queue = 0; local_queue < 2; local_queue++)
                if (traffic.ssd_tail[global_queue(s, local_queue)] % 2 == 1) begin
                  phase($sformatf("slice %0d local queue %0d at tail %0d, one entry to even it up", s, local_queue,
                                  traffic.ssd_tail[global_queue(s, local_queue)]));
                  post_entries(global_queue(s, local_queue), 1);
                end
            tails_even = 1'b1;
          end

          if (active.size() == 0) begin
            @(negedge core_clk);
          end else begin
            post_entries(global_queue(active[i % active.size()], (i / active.size()) % 2), entries);
            i++;
          end
        end
      end
      begin
        for (int s = 0; s < 3; s++) begin
          active.push_back(s);
          cycles(60);
        end
        cycles(40);

        phase("two entries a beat, both lanes ready, the other five slices start one after another");
        entries = 2;
        cycles(100);
        set_readies(100, 100, 100, 100);
        cycles(30);
        for (int s = 3; s < SLICES; s++) begin
          active.push_back(s);
          cycles(60);
        end
        cycles(400);
        window_start = lane_takes_total;
        offered_start = entries_offered;
        by_slice_start = lane_takes_by_slice;
        cycles(500);
        window = lane_transfers_since(window_start);
        offered = int'(entries_offered - offered_start);
        split = "";
        for (int s = 0; s < SLICES; s++)
          split = {split, $sformatf(" %0d/%0d", lane_takes_by_slice[0][s] - by_slice_start[0][s],
                                    lane_takes_by_slice[1][s] - by_slice_start[1][s])};
        phase($sformatf("all eight slices busy: %0d entries offered and %0d lane transfers in 500 cycles, lane 0/lane 1 by slice:%s",
                        offered, window, split));
        stop = 1'b1;
      end
    join

    // Blame a short window on the stimulus when the bench itself offered too little
    if (offered < 1000)
      fail($sformatf("lane balance stimulus offered only %0d entries at the snoop port in 500 cycles, not 1000", offered));
    else if (window < 1000)
      fail($sformatf("eight busy slices, three of them bound to one lane before, reached %0.3f completions per cycle, not 2",
                     real'(window) / 500.0));
    wait_quiet("lane balance");
  endtask

  // Random ready on every output stream
  task automatic test_backpressure();
    watchdog_edges = 120000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b1);
    for (int v = 0; v < 8; v++)
      set_vector(v, 2 + 2 * v, v % 3, 1'b1);
    traffic_queues.delete();
    for (int s = 0; s < SLICES; s++)
      for (int local_queue = 0; local_queue < 3; local_queue++) begin
        int queue;
        queue = global_queue(s, local_queue);
        setup_queue(queue, (s + local_queue) % 2 == 0 ? 15 : 31, 1 + local_queue, (s + local_queue) % 8);
        traffic_queues.push_back(queue);
      end
    wait_contexts_written();

    phase("traffic under changing random readies");
    fork
      run_traffic(2400);
      begin
        int profiles[8][4] = '{'{50, 50, 50, 50}, '{90, 20, 10, 70}, '{10, 90, 100, 5}, '{0, 100, 30, 30},
                               '{100, 0, 60, 0}, '{70, 70, 0, 100}, '{30, 30, 90, 20}, '{100, 100, 5, 50}};
        int step;
        step = 0;
        while (traffic_running || step == 0) begin
          set_readies(profiles[step % 8][0], profiles[step % 8][1], profiles[step % 8][2], profiles[step % 8][3]);
          phase($sformatf("readies %0d%% %0d%% %0d%% %0d%%", ready_percent[0], ready_percent[1], ready_percent[2],
                          ready_percent[3]));
          cycles(250);
          step++;
        end
      end
    join

    finish_blocks(traffic_queues);
    phase("drain with random readies");
    set_readies(60, 40, 50, 50);
    wait_quiet("backpressure", 40000);
    set_readies(100, 100, 100, 100);
    finish_notifications(2);
    finish_doorbells();
    check_counters();
    for (int i = 0; i < traffic_queues.size(); i += 5)
      check_queue(traffic_queues[i]);
  endtask

  // Slot and phase errors over several laps of small and full-size queues
  task automatic test_errors();
    int queues[5];
    int lasts[5] = '{1, 2, 4, 255, 15};
    watchdog_edges = 60000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b0);
    for (int i = 0; i < 5; i++) begin
      queues[i] = global_queue(i, queues_per_slice - 5 + i);
      setup_queue(queues[i], lasts[i], 1 + i % 2, i);
    end
    wait_contexts_written();

    for (int i = 0; i < 5; i++) begin
      int queue;
      int size;
      int step;
      queue = queues[i];
      size = lasts[i] + 1;
      phase($sformatf("queue %0d of %0d slots: three laps with slot and phase errors", queue, size));
      step = 0;
      for (int lap = 0; lap < 3; lap++) begin
        int posted;
        posted = 0;
        while (posted < size) begin
          // Inject an error every few entries
          if (step % 5 == 2) begin
            case ((step / 5) % 4)
              0: if (size > 1)
                   post_bad_entry(queue, (traffic.ssd_tail[queue] + 1 + $urandom_range(size - 2)) % size, traffic.ssd_phase[queue]);
              1: post_bad_entry(queue, traffic.ssd_tail[queue], !traffic.ssd_phase[queue]);
              2: if (size < 256)
                   post_bad_entry(queue, size + $urandom_range(255 - size), traffic.ssd_phase[queue]);
              default: post_bad_entry(queue, (traffic.ssd_tail[queue] + size - 1) % size, traffic.ssd_phase[queue]);
            endcase
          end
          if (traffic.ssd_tail[queue] % 2 == 0 && traffic.ssd_tail[queue] + 1 <= lasts[i] && size - posted >= 2) begin
            post_entries(queue, 2);
            posted += 2;
          end else begin
            post_entries(queue, 1);
            posted++;
          end
          step++;
        end
        wait_quiet($sformatf("queue %0d lap %0d", queue, lap));
        check_queue(queue);
      end
    end
    check_counters();
    every_local_queue();
  endtask

  // Every local queue once, in a slice that rotates with the queue number, at 64 slots and a threshold of 33. The
  // entries run past the wrap, so that the heads cross 32 and the second lap checks the phase kept from the first.
  task automatic every_local_queue();
    int queues[$];
    for (int local_queue = 0; local_queue < queues_per_slice; local_queue++)
      queues.push_back(global_queue((local_queue + local_queue / SLICES) % SLICES, local_queue));

    phase("every local queue: two entries and a refused slot, then the state mid-threshold");
    foreach (queues[i])
      setup_queue(queues[i], 63, 33, i % VECTORS);
    foreach (queues[i])
      post_entries(queues[i], 2);
    foreach (queues[i])
      post_bad_entry(queues[i], traffic.ssd_tail[queues[i]] + 1, traffic.ssd_phase[queues[i]]);
    wait_quiet("every local queue, mid-threshold");
    foreach (queues[i])
      queue_read_check(qstate_address(queues[i]));
    cfg_sync();

    phase("every local queue: 64 more entries, doorbells at heads 33 and 2, a refused phase in the second lap");
    for (int round = 0; round < 32; round++)
      foreach (queues[i])
        post_entries(queues[i], 2);
    foreach (queues[i])
      post_bad_entry(queues[i], traffic.ssd_tail[queues[i]], !traffic.ssd_phase[queues[i]]);
    wait_quiet("every local queue, second lap");
    finish_doorbells();
    foreach (queues[i])
      queue_read_check(qstate_address(queues[i]));
    check_counters();
  endtask

  // Entries for missing and disabled queues, beats outside the window, empty masks
  task automatic test_missing();
    logic [255:0] data;
    int           queue;
    watchdog_edges = 60000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b0);
    for (int s = 0; s < SLICES; s++)
      setup_queue(global_queue(s, 0), 15, 1, s);
    wait_contexts_written();

    phase("entries for queues at and above the queue count, up to queue 511");
    for (int s = 0; s < SLICES; s++)
      for (int local_queue = queues_per_slice; local_queue < 64; local_queue += (local_queue < queues_per_slice + 2 ? 1 : 7)) begin
        data = {make_entry(1023, 1'b1), make_entry(1023, 1'b1)};
        queue_beat(beat_address(global_queue(s, local_queue), 0), data, 2'b11);
      end
    for (int s = 0; s < SLICES; s++) begin
      data = {make_entry(1023, 1'b1), make_entry(1023, 1'b1)};
      queue_beat(beat_address(global_queue(s, 63), 127), data, s % 2 == 0 ? 2'b01 : 2'b10);
    end
    wait_quiet("missing queues");
    check_counters();

    phase("entries for disabled queues");
    for (int s = 0; s < SLICES; s++)
      for (int local_queue = 1; local_queue < queues_per_slice; local_queue += queues_per_slice - 2) begin
        data = {make_entry(1023, 1'b1), make_entry(1023, 1'b1)};
        queue_beat(beat_address(global_queue(s, local_queue), 0), data, 2'b11);
      end
    queue = global_queue(5, 2);
    setup_queue(queue, 7, 1, 3);
    post_entries(queue, 4);
    wait_quiet("queue before disable");
    disable_queue(queue);
    post_bad_entry(queue, traffic.ssd_tail[queue], traffic.ssd_phase[queue]);
    post_bad_entry(queue, traffic.ssd_tail[queue] + 1, traffic.ssd_phase[queue]);
    wait_quiet("disabled queues");
    check_counters();
    check_queue(queue);

    phase("beats outside the window");
    for (int i = 0; i < 24; i++) begin
      logic [63:0] address;
      int bit_index;
      bit_index = 21 + (i * 7) % 43;
      address = beat_address(global_queue(i % SLICES, 0), 0);
      address[bit_index] = !address[bit_index];
      data = {make_entry(1023, 1'b1), make_entry(1023, 1'b1)};
      queue_beat(address, data, 2'(1 + i % 3));
    end
    wait_quiet("outside the window");
    check_counters();

    phase("empty masks in the window");
    for (int i = 0; i < 24; i++) begin
      queue = global_queue(i % SLICES, i % 3 == 0 ? 0 : queues_per_slice + i % 5);
      data = {make_entry(1023, traffic.ssd_phase[queue]), make_entry(1023, traffic.ssd_phase[queue])};
      queue_beat(beat_address(queue, traffic.ssd_tail[queue] / 2), data, 2'b00);
    end
    wait_quiet("empty masks");
    check_counters();

    phase("valid traffic afterwards");
    for (int s = 0; s < SLICES; s++)
      post_entries(global_queue(s, 0), 20);
    wait_quiet("valid traffic");
    check_counters();
    for (int s = 0; s < SLICES; s++)
      check_queue(global_queue(s, 0));
  endtask

  // Post one entry as the SSD would, only while the queue has a free slot by the doorbells seen
  task automatic post_with_flow_control(int queue, int cid);
    int waited;
    int cids[$];
    waited = 0;
    while (traffic.ssd_posted[queue] - traffic.ssd_released[queue] >= traffic.ssd_last[queue] && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("queue %0d stopped accepting: %0d entries posted, %0d slots released by doorbells", queue,
                     traffic.ssd_posted[queue], traffic.ssd_released[queue]));
    cids.push_back(cid);
    post_cids(queue, cids);
    traffic.ssd_posted[queue]++;
  endtask


  task automatic read_stream(int slice, int stream, output int head, output logic [15:0] present);
    logic [31:0] value;
    cfg_read(slice_address(slice, 'h500 + 4 * stream), value);
    head = int'(value[3:0]);
    present = value[31:16];
  endtask

  // Out-of-order sequences, duplicates, flush and reconfiguration with entries in flight
  task automatic test_reorder();
    int          queue;
    int          queue_b;
    int          queue_c;
    int          head;
    int          held;
    int          cids[$];
    logic [15:0] present;
    watchdog_edges = 60000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue = global_queue(3, 1);
    queue_b = global_queue(3, 2);
    setup_queue(queue, 7, 2, 1);
    traffic.ssd_posted[queue] = 0;
    for (int n = 0; n < 16; n++) begin
      write_context(3, 600 + n, 5, n);
      write_context(3, 620 + n, 6, n);
      write_context(3, 640 + n, 7, n);
      write_context(3, 660 + n, 8, n);
      write_context(3, 680 + n, 9, n);
    end
    write_context(3, 616, 5, 3);
    wait_contexts_written();

    phase("stream 5 sequences 1 to 15 lap an 8-slot queue while sequence 0 is held back");
    for (int n = 1; n < 16; n++)
      post_with_flow_control(queue, 600 + n);
    cycles(60);
    if (model.doorbells_outstanding() != 0)
      fail("doorbells for accepted entries not sent while the stream head is held back");
    if (model.expected[3][5].size() != 0 || model.held_in_reorder(3, 5) != 15)
      fail("bench: stream 5 is not held as planned");
    cfg_read_check(slice_address(3, 'h500 + 4 * 5));

    phase("duplicate reorder position");
    post_with_flow_control(queue, 616);
    cycles(40);
    cfg_read_check(slice_address(3, 'h408));

    phase("sequence 0 arrives and the stream drains");
    post_with_flow_control(queue, 600);
    wait_quiet("stream 5");
    cfg_read_check(slice_address(3, 'h500 + 4 * 5));

    phase("flush of a stream whose head never comes");
    post_with_flow_control(queue, 621);
    post_with_flow_control(queue, 622);
    cycles(60);
    cfg_read_check(slice_address(3, 'h500 + 4 * 6));
    cfg_write_check(slice_address(3, 'h410), 6);
    wait_quiet("flush with results waiting");
    cfg_write_check(slice_address(3, 'h410), 6);
    wait_quiet("flush of an empty stream");
    cfg_read_check(slice_address(3, 'h500 + 4 * 6));
    for (int n = 4; n < 16; n++)
      post_with_flow_control(queue, 620 + n);
    wait_quiet("stream 6 after the flush");

    phase("flush with the head present has no effect");
    set_readies(0, 0, 100, 100);
    for (int n = 0; n < 16; n++)
      post_with_flow_control(queue, 640 + n);
    cycles(150);
    read_stream(3, 7, head, present);
    if (!present[head])
      fail($sformatf("bench: stream 7 head %0d not held in the reorder buffer with the lanes stalled (%h)", head,
                     present));
    begin
      logic [31:0] unused;
      cfg_access(1'b1, slice_address(3, 'h410), 7, unused);
    end
    cycles(40);
    set_readies(100, 100, 100, 100);
    wait_quiet("stream 7");

    phase("queue disabled and set up again with entries in flight");
    setup_queue(queue_b, 7, 1, 1);
    for (int n = 1; n < 4; n++)
      post_cids(queue_b, '{660 + n});
    cycles(40);
    disable_queue(queue_b);
    post_bad_entry(queue_b, traffic.ssd_tail[queue_b], traffic.ssd_phase[queue_b]);
    cycles(40);
    cfg_read_check(slice_address(3, 'h404));
    setup_queue(queue_b, 15, 2, 1);
    check_queue(queue_b);
    post_cids(queue_b, '{660});
    wait_quiet("stream 8 after the queue was set up again");

    phase("results of a disabled queue retire after it");
    post_cids(queue_b, '{681});
    cycles(40);
    disable_queue(queue_b);
    post_with_flow_control(queue, 680);
    wait_quiet("stream 9");

    phase("a duplicate reorder position and two flushes in every slice");
    for (int s = 0; s < SLICES; s++) begin
      setup_queue(global_queue(s, queues_per_slice - 1 - s), 15, 4, s);
      write_context(s, 900, 10, 1);
      write_context(s, 901, 10, 1);
      write_context(s, 902, 10, 0);
    end
    wait_contexts_written();
    for (int s = 0; s < SLICES; s++)
      post_cids(global_queue(s, queues_per_slice - 1 - s), '{900, 901, 902});
    wait_quiet("duplicates in every slice");
    for (int s = 0; s < SLICES; s++) begin
      queue_write_check(slice_address(s, 'h410), 11);
      queue_write_check(slice_address(s, 'h410), 12);
    end
    cfg_sync();
    wait_quiet("flushes in every slice");
    cfg_read_check(slice_address(0, 'h500 + 4 * 11));

    phase("two flushes of an idle stream while the slice holds no completion credit");
    queue_c = global_queue(7, 0);
    setup_queue(queue_c, 255, 16, 0);
    for (int n = 0; n < 24; n++) begin
      int stream;
      stream = 1 + n % 15;
      write_context(7, 700 + n, stream, (model.rob_head[7][stream] + n / 15) % STREAMS);
      cids.push_back(700 + n);
    end
    write_context(7, 724, 0, 2);
    wait_contexts_written();
    set_readies(0, 0, 100, 100);
    post_cids(queue_c, cids);
    cycles(80);
    held = 0;
    for (int stream = 1; stream < STREAMS; stream++) begin
      read_stream(7, stream, head, present);
      held += $countones(present);
    end
    phase($sformatf("slice 7 holds %0d results with the lanes stalled", held));
    if (held == 0)
      fail("bench: slice 7 retired every result with the lanes stalled, so it still holds completion credits");
    cfg_write_check(slice_address(7, 'h410), 0);
    cfg_write_check(slice_address(7, 'h410), 0);
    post_cids(queue_c, '{724});
    cycles(40);
    set_readies(100, 100, 100, 100);
    wait_quiet("stream 0 of slice 7 after two flushes");
    cfg_read_check(slice_address(7, 'h500));

    phase("flushed completions of one stream in two slices on stalled lanes");
    set_readies(0, 0, 100, 100);
    queue_write_check(slice_address(5, 'h410), 14);
    queue_write_check(slice_address(0, 'h410), 14);
    cfg_sync();
    cycles(40);
    set_readies(100, 100, 100, 100);
    wait_quiet("flushed completions of slices 5 and 0");

    flush_after_runs(6, 0, 2);
    for (int s = 0; s < SLICES; s++)
      if (s != 6)
        flush_after_runs(s, 20, 1);
    for (int s = 0; s < SLICES; s++)
      flush_before_gap(s, s == 6 ? 0 : 20);
    check_counters();
    check_queue(queue);
    check_queue(queue_b);
    check_queue(queue_c);
  endtask

  // Flushes of every stream of one slice after runs of results, written with and without a completion credit
  // Each round gives a stream one of four patterns: one flush without a credit, one with a credit, two without a
  // credit, and one without followed by one with a credit. The second round moves every stream on to the next
  // pattern. A flush must land where the head stands after the run, and the next result must follow it. Slice 6
  // runs both rounds on its queue 0, and every other slice the first round on its queue 20, so that a flush
  // position that a stream's tail logic puts out of step shows in every stream of every slice.
  task automatic flush_after_runs(int slice, int local_queue, int rounds);
    int flushes_stalled[4] = '{1, 0, 2, 1};
    int flushes_running[4] = '{0, 1, 0, 1};
    int filler_results;
    int queue;
    int cid;
    filler_results = 14;
    queue = global_queue(slice, local_queue);
    cid = 100;
    setup_queue(queue, 255, 16, 2);

    for (int round = 0; round < rounds; round++) begin
      int          pattern[STREAMS];
      int          head[STREAMS];
      int          results[STREAMS];
      int          flush_position[STREAMS];
      int          filler;
      int          run_cids[$];
      int          filler_cids[$];
      int          stalled_cids[$];
      int          running_cids[$];
      int          filler_head;
      logic [15:0] present;
      string       runs;

      // Hold the credits with a stream that is flushed only while a credit is held
      filler = round == 0 ? 9 : 12;

      // Choose each stream's run of results, odd so that a tail that counts out of step with the head shows
      // A tail that gains 8 on an increment from below position 8 meets the head again at positions 9 to 15. The
      // first round therefore flushes at positions 9 to 15, after a run that sets every sequence bit, and the
      // second round at positions 1 to 7.
      runs = "";
      for (int stream = 0; stream < STREAMS; stream++) begin
        int extra;
        pattern[stream] = (stream + round) % 4;
        head[stream] = model.rob_head[slice][stream];
        extra = stream == filler ? filler_results : 0;
        results[stream] = 0;
        for (int option = 0; option < 6 && results[stream] == 0; option++) begin
          int run;
          int covered;
          int position;
          run = 5 + 2 * ((5 * stream + 3 * round + option) % 6);
          covered = 0;
          for (int n = 0; n < run + extra; n++)
            covered |= (head[stream] + n) % STREAMS;
          position = (head[stream] + run + extra) % STREAMS;
          if (round == 0 ? covered == STREAMS - 1 && position >= 9 : position >= 1 && position <= 7)
            results[stream] = run;
        end
        if (results[stream] == 0)
          fail($sformatf("bench: no run of slice %0d stream %0d from head %0d suits round %0d", slice, stream,
                         head[stream], round));
        flush_position[stream] = (head[stream] + results[stream] + extra) % STREAMS;
        runs = {runs, $sformatf(" %0d", results[stream])};
      end

      // Write the contexts of the runs, interleaved over the streams
      for (int n = 0; n < STREAMS; n++)
        for (int stream = 0; stream < STREAMS; stream++)
          if (n < results[stream]) begin
            write_context(slice, cid, stream, (head[stream] + n) % STREAMS);
            run_cids.push_back(cid);
            cid++;
          end
      for (int n = 0; n < filler_results; n++) begin
        write_context(slice, cid, filler, (head[filler] + results[filler] + n) % STREAMS);
        filler_cids.push_back(cid);
        cid++;
      end

      // Write the contexts of the results after the flushes
      for (int stream = 0; stream < STREAMS; stream++) begin
        write_context(slice, cid, stream,
                      (flush_position[stream] + flushes_stalled[pattern[stream]] + flushes_running[pattern[stream]]) % STREAMS);
        if (flushes_running[pattern[stream]] == 0)
          stalled_cids.push_back(cid);
        else
          running_cids.push_back(cid);
        cid++;
      end
      wait_contexts_written();

      phase($sformatf("round %0d: slice %0d retires runs of%s results on streams 0 to 15", round, slice, runs));
      post_cids(queue, run_cids);
      wait_quiet($sformatf("round %0d runs", round), 4000);

      phase($sformatf("round %0d: flushes while slice %0d holds no completion credit", round, slice));
      set_readies(0, 0, 100, 100);
      post_cids(queue, filler_cids);
      cycles(80);
      read_stream(slice, filler, filler_head, present);
      phase($sformatf("round %0d: slice %0d holds %0d results of stream %0d with the lanes stalled", round, slice,
                      $countones(present), filler));
      if (!present[filler_head])
        fail($sformatf("bench: slice %0d stream %0d head %0d not held with the lanes stalled (%h)", slice, filler,
                       filler_head, present));
      for (int count = 1; count <= 2; count++)
        for (int stream = 0; stream < STREAMS; stream++)
          if (flushes_stalled[pattern[stream]] >= count)
            queue_write_check(slice_address(slice, 'h410), stream);
      cfg_sync();
      post_cids(queue, stalled_cids);
      cycles(40);
      set_readies(100, 100, 100, 100);
      wait_quiet($sformatf("round %0d flushes without a credit", round), 2000);

      phase($sformatf("round %0d: flushes while slice %0d holds a completion credit", round, slice));
      for (int stream = 0; stream < STREAMS; stream++)
        if (flushes_running[pattern[stream]] > 0)
          queue_write_check(slice_address(slice, 'h410), stream);
      cfg_sync();
      post_cids(queue, running_cids);
      wait_quiet($sformatf("round %0d flushes with a credit", round), 2000);

      // Check that the model placed the flushes at the planned positions
      for (int stream = 0; stream < STREAMS; stream++)
        if (model.rob_head[slice][stream] != (flush_position[stream] + flushes_stalled[pattern[stream]] +
                                              flushes_running[pattern[stream]] + 1) % STREAMS)
          fail($sformatf("bench: slice %0d stream %0d head %0d in the model after round %0d", slice, stream,
                         model.rob_head[slice][stream], round));
    end
  endtask

  // A flush of every stream of one slice while the position after the head waits empty and the one after that
  // holds a result
  // The flush must land on the empty head, and the result for the position after it must then retire both. A tail
  // that counts results as flushes stands one past the head here and puts the flush on the empty position after it.
  task automatic flush_before_gap(int slice, int local_queue);
    int queue;
    int cid;
    int head[STREAMS];
    int later_cids[$];
    int gap_cids[$];
    queue = global_queue(slice, local_queue);
    cid = 700;
    for (int stream = 0; stream < STREAMS; stream++) begin
      head[stream] = model.rob_head[slice][stream];
      write_context(slice, cid, stream, (head[stream] + 2) % STREAMS);
      later_cids.push_back(cid);
      cid++;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      write_context(slice, cid, stream, (head[stream] + 1) % STREAMS);
      gap_cids.push_back(cid);
      cid++;
    end
    wait_contexts_written();

    phase($sformatf("slice %0d: a flush of every stream with its head empty and a result two places on", slice));
    post_cids(queue, later_cids);
    cycles(60);
    for (int stream = 0; stream < STREAMS; stream++)
      queue_write_check(slice_address(slice, 'h410), stream);
    cfg_sync();
    post_cids(queue, gap_cids);
    wait_quiet($sformatf("slice %0d flushes before a gap", slice), 2000);

    for (int stream = 0; stream < STREAMS; stream++)
      if (model.rob_head[slice][stream] != (head[stream] + 3) % STREAMS)
        fail($sformatf("bench: slice %0d stream %0d head %0d in the model after the flushes before a gap", slice,
                       stream, model.rob_head[slice][stream]));
  endtask

  // Context writes meeting lookups on one bank, and the 16-cycle visibility rule
  task automatic test_context();
    int queue_background[2];
    int queue_inject;
    int inject_streams[4] = '{0, 3, 7, 11};
    int next_sequence[STREAMS];
    int exact;
    int background_cids[$];
    int slice;
    watchdog_edges = 60000;
    start_engine();
    set_readies(100, 100, 100, 100);
    slice = 0;
    write_default_contexts(8'(1 << slice), 1'b0);

    // Point the old contexts of the rewritten cids at a stream that never retires
    for (int i = 0; i < 64; i++)
      write_context(slice, 513 + 4 * i, 14, 15);
    wait_contexts_written();
    queue_background[0] = global_queue(slice, 0);
    queue_background[1] = global_queue(slice, 1);
    queue_inject = global_queue(slice, 2);
    setup_queue(queue_background[0], 63, 8, 2);
    setup_queue(queue_background[1], 63, 8, 2);
    setup_queue(queue_inject, 63, 4, 2);
    for (int k = 0; k < STREAMS; k++)
      next_sequence[k] = 0;

    // Look up bank 1 of the slice in the background, default cids 1, 5, 9 and so on
    for (int c = 1; c < 256; c += 4)
      background_cids.push_back(c);

    phase("lookups on bank 1 every cycle with context writes to the same bank");
    fork
      begin
        int index;
        int turn;
        index = 0;
        turn = 0;
        traffic_running = 1'b1;
        while (!traffic_stop) begin
          if (beat_queue.size() == 0 && snoop_credits >= 3) begin
            int cids[$];
            for (int e = 0; e < 2; e++) begin
              int cid;
              int waited;
              cid = background_cids[index];
              index = (index + 1) % background_cids.size();
              waited = 0;
              while (!traffic.position_free(slice, cid % 16, cid / 16) && waited < 5000) begin
                @(negedge core_clk);
                waited++;
              end
              traffic.reserve(slice, cid % 16, cid / 16);
              cids.push_back(cid);
            end
            post_cids(queue_background[turn], cids);
            turn = 1 - turn;
          end
          @(negedge core_clk);
        end
        traffic_running = 1'b0;
      end
      begin
        int ready_lows;
        ready_lows = model.context_ready_low_edges.size();
        exact = 0;
        for (int i = 0; i < 24; i++) begin
          int     cid;
          int     stream;
          int     waited;
          longint write_edge;
          beat_t  beat;
          logic [255:0] data;
          cid = 513 + 4 * i;
          stream = inject_streams[i % 4];
          while (!traffic.position_free(slice, stream, next_sequence[stream]))
            @(negedge core_clk);
          traffic.reserve(slice, stream, next_sequence[stream]);
          write_context(slice, cid, stream, next_sequence[stream]);
          next_sequence[stream] = (next_sequence[stream] + 1) % 16;
          while (context_queue.size() > 0)
            @(negedge core_clk);
          write_edge = last_context_edge;
          if (model.context_ready_low_edges.size() != ready_lows) begin
            fail("ctx_ready fell with one context write in 30 cycles, so lookups held a write back");
            break;
          end

          // Place the beat on the pins exactly 16 cycles after the write was taken
          data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          data[128 * (traffic.ssd_tail[queue_inject] % 2) +: 128] = make_entry(cid, traffic.ssd_phase[queue_inject]);
          beat.address = beat_address(queue_inject, traffic.ssd_tail[queue_inject] / 2);
          beat.data = data;
          beat.mask = 2'b01 << (traffic.ssd_tail[queue_inject] % 2);
          beat.at_edge = write_edge + CONTEXT_VISIBLE_CYCLES;
          traffic.advance_tail(queue_inject);
          priority_beat_queue = queue_inject;
          priority_beat_pending = 1'b1;
          priority_queue.push_back(beat);
          waited = 0;
          while (priority_beat_pending && waited < 500) begin
            @(negedge core_clk);
            waited++;
          end
          if (priority_beat_edge == write_edge + CONTEXT_VISIBLE_CYCLES)
            exact++;
          if (model.context_ready_low_edges.size() != ready_lows) begin
            fail("ctx_ready fell with one context write in 30 cycles, so lookups held a write back");
            break;
          end
          cycles(12 + i % 5);
        end
        phase($sformatf("%0d of 24 lookups placed exactly 16 cycles after their context write", exact));
        if (exact < 20)
          fail($sformatf("bench: only %0d of 24 beats placed 16 cycles after their context write", exact));

        // Write back to back to the busy bank, and use the contexts once visible
        phase("32 back-to-back context writes to the busy bank");
        for (int i = 0; i < 32; i++) begin
          int stream;
          stream = inject_streams[i % 4];
          while (!traffic.position_free(slice, stream, next_sequence[stream]))
            @(negedge core_clk);
          traffic.reserve(slice, stream, next_sequence[stream]);
          write_context(slice, 769 + 4 * i, stream, next_sequence[stream]);
          next_sequence[stream] = (next_sequence[stream] + 1) % 16;
        end
        wait_contexts_written();
        for (int i = 0; i < 32; i++)
          post_cids(queue_inject, '{769 + 4 * i});
        cycles(200);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    wait_quiet("context");
    check_counters();
    context_rate();
    check_counters();
  endtask

  // A fresh context for every command, each entry posted once its context is visible
  task automatic context_rate();
    int     commands;
    int     queues[SLICES];
    int     next_sequence[SLICES][STREAMS];
    longint first_write;
    longint start_edge;
    longint start_takes;
    real    rate;
    commands = 480;
    for (int s = 0; s < SLICES; s++) begin
      queues[s] = global_queue(s, 4);
      setup_queue(queues[s], 255, 16, s);
      for (int k = 0; k < STREAMS; k++)
        next_sequence[s][k] = model.rob_head[s][k];
    end

    phase($sformatf("a context write for each of %0d commands over all slices", commands));
    first_write = contexts_taken;
    start_edge = 0;
    start_takes = 0;
    fork
      for (int i = 0; i < commands; i++) begin
        int slice;
        int stream;
        slice = i % SLICES;
        stream = (i / SLICES) % STREAMS;
        while (context_queue.size() >= 2)
          @(negedge core_clk);
        write_context(slice, 256 + i / SLICES, stream, next_sequence[slice][stream]);
        next_sequence[slice][stream] = (next_sequence[slice][stream] + 1) % 16;
      end
      for (int i = 0; i < commands; i++) begin
        int     slice;
        int     cid;
        longint write_edge;
        slice = i % SLICES;
        cid = 256 + i / SLICES;
        while (contexts_taken <= first_write + i)
          @(negedge core_clk);
        write_edge = model.context_written[slice][cid];
        while (edge_count + 1 < write_edge + CONTEXT_VISIBLE_CYCLES || !model.context_settled(write_edge, edge_count + 1))
          @(negedge core_clk);
        post_cids(queues[slice], '{cid});
        if (i == commands / 4) begin
          start_edge = edge_count;
          start_takes = lane_takes_total;
        end
        if (i == 3 * commands / 4) begin
          rate = real'(lane_takes_total - start_takes) / real'(edge_count - start_edge);
          phase($sformatf("context write for every command: %0.3f completions per cycle", rate));
        end
      end
    join
    wait_quiet("context rate");
  endtask

  // Doorbell thresholds, merging under db_ready low, disable and set-up with a waiting doorbell
  task automatic test_doorbell();
    int          queues[4];
    int          thresholds[4] = '{0, 1, 3, 5};
    int          stalled[4];
    int          cancelled_index;
    logic [31:0] state;
    watchdog_edges = 60000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b0);
    for (int i = 0; i < 4; i++) begin
      queues[i] = global_queue(i, 1);
      setup_queue(queues[i], i == 3 ? 7 : 15, thresholds[i], i);
    end
    wait_contexts_written();

    phase("isolated entries at thresholds 0, 1, 3 and 5, every request sent as made");
    model.doorbell_exact = 1'b1;
    for (int step = 0; step < 24; step++) begin
      for (int i = 0; i < 4; i++)
        post_entries(queues[i], 1);
      cycles(30);
      if (step % 7 == 3)
        for (int i = 0; i < 4; i++)
          check_queue(queues[i]);
    end
    wait_quiet("isolated doorbells");
    finish_doorbells();
    model.doorbell_exact = 1'b0;

    phase("threshold changed on an enabled queue, last slot kept");
    cfg_write_check(qcfg_address(queues[2]), {3'b0, 5'd2, 8'd2, 8'd31, 7'b0, 1'b1});
    check_queue(queues[2]);
    post_entries(queues[2], 5);
    wait_quiet("new threshold");
    check_queue(queues[2]);

    phase("threshold lowered below the count fires on the next entry");
    check_queue(queues[3]);
    cfg_write_check(qcfg_address(queues[3]), {3'b0, 5'd3, 8'd2, 8'd7, 7'b0, 1'b1});
    post_entries(queues[3], 3);
    wait_quiet("lowered threshold");
    check_queue(queues[3]);

    phase("40 requests per queue with db_ready low");
    set_readies(100, 100, 0, 100);
    stalled[0] = global_queue(4, 1);
    stalled[1] = global_queue(4, 2);
    stalled[2] = global_queue(5, 1);
    stalled[3] = global_queue(6, 1);
    for (int i = 0; i < 4; i++)
      setup_queue(stalled[i], 63, i == 3 ? 2 : 1, 4);
    for (int n = 0; n < 20; n++)
      for (int i = 0; i < 4; i++)
        post_entries(stalled[i], 2);
    while (model.outstanding() > 0 || beat_queue.size() > 0)
      @(negedge core_clk);
    cycles(60);
    for (int i = 0; i < 4; i++) begin
      cfg_read(qstate_address(stalled[i]), state);
      if (!state[24])
        fail($sformatf("queue %0d: no doorbell waiting after %0d requests with db_ready low", stalled[i],
                       model.doorbell_heads[stalled[i]].size()));
    end

    phase("disable a queue with a waiting doorbell, set another up again");
    disable_queue(stalled[1]);
    cancelled_index = model.doorbell_heads[stalled[2]].size() - 1;
    disable_queue(stalled[2]);
    cfg_read(qstate_address(stalled[2]), state);
    setup_queue(stalled[2], 63, 1, 4);
    cfg_read_check(qstate_address(stalled[2]));
    cfg_read(qstate_address(stalled[2]), state);
    if (state[24])
      fail($sformatf("queue %0d: waiting doorbell not cancelled by a new set-up", stalled[2]));

    phase("db_ready high again");
    set_readies(100, 100, 100, 100);
    wait_quiet("merged doorbells");
    if (model.doorbell_next[stalled[2]] > cancelled_index)
      fail($sformatf("queue %0d: cancelled doorbell head %0d was sent", stalled[2],
                     model.doorbell_heads[stalled[2]][cancelled_index]));
    for (int i = 0; i < 4; i++) begin
      phase($sformatf("queue %0d: %0d requests, %0d doorbells sent", stalled[i],
                      model.doorbell_heads[stalled[i]].size(), traffic.doorbells_seen[stalled[i]]));
      if (i != 2 && traffic.doorbells_seen[stalled[i]] >= model.doorbell_heads[stalled[i]].size())
        fail($sformatf("queue %0d: no doorbell merged under db_ready low", stalled[i]));
    end
    finish_doorbells();
    check_counters();
    for (int i = 0; i < 4; i++)
      check_queue(stalled[i]);
    counts_over_63();
    doorbells_across_setup_and_reset();
  endtask

  // Every queue's count must stay its own, bit 6 included. A queue of each slice holds 70 entries under a
  // threshold of 100, then its neighbour takes three under a threshold of 33 and must neither count from 64 nor
  // request a doorbell.
  task automatic counts_over_63();
    int high[SLICES];
    int neighbour[SLICES];

    phase("a count of 70 on one queue of each slice, then three entries on its neighbour");
    for (int s = 0; s < SLICES; s++) begin
      high[s] = global_queue(s, (23 + 6 * s) % queues_per_slice);
      neighbour[s] = global_queue(s, (24 + 6 * s) % queues_per_slice);
      setup_queue(high[s], 127, 100, 4);
      setup_queue(neighbour[s], 63, 33, 4);
    end

    for (int n = 0; n < 35; n++)
      for (int s = 0; s < SLICES; s++)
        post_entries(high[s], 2);
    wait_quiet("counts of 70");

    for (int s = 0; s < SLICES; s++)
      post_entries(neighbour[s], 3);
    wait_quiet("entries beside counts of 70");

    for (int s = 0; s < SLICES; s++) begin
      check_queue(high[s]);
      check_queue(neighbour[s]);
    end
  endtask

  // Fill the doorbell buffers from the first queue of each slice with db_ready low, then request a doorbell on every
  // queue, which therefore waits in its slice
  task automatic doorbells_waiting(int queues[SLICES][$]);
    logic [31:0] state;
    set_readies(100, 100, 0, 100);
    for (int s = 0; s < SLICES; s++)
      post_entries(queues[s][0], 16);
    for (int n = 1; n < queues_per_slice; n++)
      for (int s = 0; s < SLICES; s++)
        if (n < queues[s].size())
          post_entries(queues[s][n], 1);
    while (model.outstanding() > 0 || beat_queue.size() > 0)
      @(negedge core_clk);
    cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      cfg_read(qstate_address(queues[s][0]), state);
      if (!state[24])
        fail($sformatf("bench: slice %0d sent all its doorbells with db_ready low, so none waits in the slice", s));
    end
  endtask

  function automatic bit odd_parity(int queue);
    return ^(9'(queue / SLICES));
  endfunction

  // Queues set up with doorbells of their slice waiting, set up again with their own waiting, and a core reset with
  // all of them waiting. Two rounds by parity of the local queue, so that a queue whose number differs in one bit
  // from the one set up still waits and must still be sent.
  task automatic doorbells_across_setup_and_reset();
    int queues[SLICES][$];
    int taken_before;
    logic [31:0] state;

    for (int local_queue = 0; local_queue < queues_per_slice; local_queue++)
      queues[0].push_back(global_queue(0, local_queue));
    for (int s = 1; s < SLICES; s++) begin
      queues[s].push_back(global_queue(s, queues_per_slice - 1));
      queues[s].push_back(global_queue(s, queues_per_slice - 2));
      queues[s].push_back(global_queue(s, (7 * s) % (queues_per_slice - 2)));
      queues[s].push_back(global_queue(s, s + 1));
    end

    phase("set up every queue of slice 0 and four of each other slice in turn, each leaving a doorbell waiting");
    set_readies(100, 100, 0, 100);
    for (int n = 0; n < queues_per_slice; n++)
      for (int s = 0; s < SLICES; s++)
        if (n < queues[s].size()) begin
          setup_queue(queues[s][n], 63, 1, 0);
          post_entries(queues[s][n], n == 0 ? 16 : 1);
        end
    set_readies(100, 100, 100, 100);
    wait_quiet("doorbells across set-ups", 4000);
    finish_doorbells();

    for (int parity = 0; parity < 2; parity++) begin
      phase($sformatf("set the queues of %s parity up again, every doorbell waiting", parity ? "odd" : "even"));
      doorbells_waiting(queues);
      for (int n = 0; n < queues_per_slice; n++)
        for (int s = 0; s < SLICES; s++)
          if (n < queues[s].size() && odd_parity(queues[s][n]) == parity) begin
            disable_queue(queues[s][n]);
            model.doorbell_cancel(queues[s][n]);
            setup_queue(queues[s][n], 63, 1, 0);
          end
      set_readies(100, 100, 100, 100);
      wait_quiet("doorbells after the second set-up", 4000);
      finish_doorbells();
    end

    phase("core reset with a doorbell waiting on each of these queues");
    doorbells_waiting(queues);
    pulse_core_reset();
    taken_before = model.doorbells_taken;
    set_readies(100, 100, 100, 100);
    cycles(100);
    if (model.doorbells_taken != taken_before)
      fail($sformatf("%0d doorbells requested before the core reset were sent after it",
                     model.doorbells_taken - taken_before));

    // A slice whose doorbell unit kept its state through the reset has no credit left to send it with
    phase("each of these queues reads its reset state after the core reset, with no doorbell waiting");
    for (int s = 0; s < SLICES; s++)
      foreach (queues[s][n]) begin
        cfg_read(qstate_address(queues[s][n]), state);
        if (state !== 32'h0000_0100)
          fail($sformatf("queue %0d reads %08h after the core reset, expected 00000100", queues[s][n], state));
      end
    check_counters();
  endtask

  function automatic int notifications_for(int vector, output int total);
    int found;
    found = 0;
    total = 0;
    foreach (notifications[i])
      if (notifications[i].vector == vector) begin
        found++;
        total += notifications[i].count;
      end
    return found;
  endfunction

  function automatic string notification_counts(int vector);
    string text;
    text = "";
    foreach (notifications[i])
      if (notifications[i].vector == vector)
        text = {text, $sformatf(" %0d", notifications[i].count)};
    return text;
  endfunction

  // Notifications by count and timer, after their completions, and counts above 255
  task automatic test_notify();
    int     queue_count;
    int     queue_timer;
    int     queue_stall;
    int     queue_disabled;
    int     queue_saturate[4];
    int     queue_round[4];
    int     queue_over[4];
    int     queue_one;
    int     queue_other;
    int     found;
    int     total;
    int     waited;
    longint first_take;
    watchdog_edges = 80000;
    start_engine();
    set_readies(100, 100, 100, 100);
    queue_default_contexts(8'hFF, 1'b0);
    queue_count = global_queue(0, 1);
    queue_timer = global_queue(1, 1);
    queue_stall = global_queue(2, 1);
    queue_disabled = global_queue(3, 1);
    setup_queue(queue_count, 63, 8, 1);
    setup_queue(queue_timer, 63, 8, 2);
    setup_queue(queue_stall, 63, 8, 3);
    setup_queue(queue_disabled, 63, 8, 4);
    for (int i = 0; i < 4; i++) begin
      queue_saturate[i] = global_queue(4 + i, 1);
      queue_round[i] = global_queue(i, 2);
      setup_queue(queue_saturate[i], 63, 16, 5);
      setup_queue(queue_round[i], 63, 16, 6 + i);
      set_vector(6 + i, 1, 1, 1'b1);
    end
    set_vector(1, 4, 0, 1'b1);
    set_vector(2, 0, 2, 1'b1);
    set_vector(3, 3, 0, 1'b1);
    set_vector(5, 0, 0, 1'b1);
    wait_contexts_written();

    phase("count trigger at 4, 11 completions");
    post_entries(queue_count, 11);
    wait_quiet("count trigger");
    found = notifications_for(1, total);
    phase($sformatf("vector 1: %0d notifications announcing %0d", found, total));
    if (found == 0 || total < 8 || total > 11)
      fail($sformatf("vector 1: %0d notifications announcing %0d of 11 completions at threshold 4", found, total));

    phase("timer trigger at 128 cycles, 3 completions");
    post_entries(queue_timer, 3);
    while (model.outstanding() > 0 || beat_queue.size() > 0)
      @(negedge core_clk);
    first_take = model.notify_takes[2].size() > 0 ? model.notify_takes[2][0] : edge_count;
    cycles(300);
    found = notifications_for(2, total);
    if (found != 1 || total != 3)
      fail($sformatf("vector 2: %0d notifications announcing %0d, expected one of 3", found, total));
    foreach (notifications[i])
      if (notifications[i].vector == 2 &&
          (notifications[i].seen_edge - 1 - first_take < 126 || notifications[i].seen_edge - 1 - first_take > 144))
        fail($sformatf("vector 2: timer notification loaded %0d cycles after the first completion, timeout 128",
                       notifications[i].seen_edge - 1 - first_take));

    phase("lanes stalled: no notification before its completions are taken");
    set_readies(0, 0, 100, 100);
    post_entries(queue_stall, 12);
    cycles(200);
    if (notifications_for(3, total) != 0)
      fail("vector 3 notified with its completions held on the lanes");
    set_readies(15, 15, 100, 100);
    wait_quiet("stalled lanes", 20000);
    set_readies(100, 100, 100, 100);
    found = notifications_for(3, total);
    phase($sformatf("vector 3: %0d notifications announcing %0d", found, total));

    phase("disabled vector counts nothing");
    post_entries(queue_disabled, 6);
    wait_quiet("disabled vector");
    set_vector(4, 1, 1, 1'b1);
    cycles(300);
    if (notifications_for(4, total) != 0)
      fail("vector 4 announced completions taken while it was disabled");
    post_entries(queue_disabled, 2);
    wait_quiet("vector 4 enabled");
    cycles(200);

    phase("flushed completions count for no vector, a whole lap of one stream");
    set_vector(0, 1, 1, 1'b1);
    for (int n = 0; n < STREAMS; n++)
      queue_write_check(slice_address(5, 'h410), 32'h0000_0009);
    cfg_sync();
    wait_quiet("flushed completions");
    cycles(200);
    if (notifications_for(0, total) != 0)
      fail("vector 0 announced flushed completions");
    set_vector(0, 0, 0, 1'b0);

    phase("notifications of at most 255 with ntf_ready low, 600 completions");
    set_readies(100, 100, 100, 0);
    for (int n = 0; n < 75; n++)
      for (int i = 0; i < 4; i++)
        post_entries(queue_saturate[i], 2);
    while (model.outstanding() > 0 || beat_queue.size() > 0)
      @(negedge core_clk);
    cycles(40);
    if (ntf_valid !== 1'b1 || ntf_vector !== 5'd5 || ntf_count !== 8'd255)
      fail($sformatf("with ntf_ready low: ntf_valid %b vector %0d count %0d, expected vector 5 count 255", ntf_valid,
                     ntf_vector, ntf_count));
    set_readies(100, 100, 100, 100);
    cycles(40);
    found = notifications_for(5, total);
    if (found != 2 || total != 510)
      fail($sformatf("vector 5: %0d notifications announcing %0d, expected two of 255", found, total));

    phase("four vectors due together, ntf_ready random");
    set_readies(100, 100, 100, 30);
    begin
      int first_index;
      int last_index;
      int share[4];
      first_index = notifications.size();
      for (int n = 0; n < 40; n++)
        for (int i = 0; i < 4; i++)
          post_entries(queue_round[i], 2);
      last_index = notifications.size();

      // Check the round-robin order while all four stay due
      for (int i = 0; i < 4; i++)
        share[i] = 0;
      for (int i = first_index; i < last_index; i++)
        if (notifications[i].vector >= 6 && notifications[i].vector < 10)
          share[notifications[i].vector - 6]++;
      phase($sformatf("notifications during the traffic: %0d %0d %0d %0d", share[0], share[1], share[2], share[3]));
      for (int i = 0; i < 4; i++)
        if (last_index - first_index >= 16 && share[i] * 8 < last_index - first_index)
          fail($sformatf("vector %0d had %0d of %0d notifications while four vectors were due", 6 + i, share[i],
                         last_index - first_index));
    end
    wait_quiet("round robin");
    set_readies(100, 100, 100, 100);
    finish_notifications(2);
    for (int i = 0; i < 4; i++) begin
      found = notifications_for(6 + i, total);
      if (total != 80)
        fail($sformatf("vector %0d announced %0d of 80 completions", 6 + i, total));
    end

    // Measure the notification rate while the four vectors stay due, against 2 credits on a loop of 3
    phase("four vectors due together, ntf_ready high");
    begin
      int  first_index;
      int  last_index;
      real rate;
      first_index = notifications.size();
      for (int n = 0; n < 40; n++)
        for (int i = 0; i < 4; i++)
          post_entries(queue_round[i], 2);
      wait_quiet("notification rate");
      last_index = notifications.size();
      rate = 0.0;
      if (last_index - first_index >= 2)
        rate = real'(last_index - first_index - 1) /
               real'(notifications[last_index-1].seen_edge - notifications[first_index].seen_edge);
      phase($sformatf("%0d notifications, %0.2f per cycle", last_index - first_index, rate));
      if (rate < 0.6)
        fail($sformatf("notification rate %0.2f per cycle with ntf_ready high, expected 0.67", rate));
    end
    finish_notifications(2);
    for (int i = 0; i < 4; i++) begin
      found = notifications_for(6 + i, total);
      if (total != 160)
        fail($sformatf("vector %0d announced %0d of 160 completions", 6 + i, total));
    end

    phase("a count past 255 with ntf_ready low, 300 completions at threshold 4");
    for (int i = 0; i < 4; i++) begin
      queue_over[i] = global_queue(i, 3);
      setup_queue(queue_over[i], 63, 16, 14);
    end
    set_vector(14, 4, 0, 1'b1);
    set_readies(100, 100, 100, 0);
    for (int n = 0; n < 25; n++)
      for (int i = 0; i < 4; i++)
        post_entries(queue_over[i], 3);
    while (model.outstanding() > 0 || beat_queue.size() > 0)
      @(negedge core_clk);
    cycles(40);
    set_readies(100, 100, 100, 100);
    cycles(100);
    found = notifications_for(14, total);
    phase($sformatf("vector 14: notifications of%s", notification_counts(14)));
    if (total != 300)
      fail($sformatf("vector 14 announced %0d of 300 completions taken while ntf_ready was low", total));

    phase("two completions in one cycle take a count from 254 to 256, timeout 20");
    queue_one = global_queue(4, 2);
    queue_other = global_queue(5, 2);
    setup_queue(queue_one, 255, 16, 30);
    setup_queue(queue_other, 255, 16, 30);
    set_vector(30, 0, 20, 1'b1);
    post_entries(queue_one, 254);
    while (model.outstanding() > 0 || beat_queue.size() > 0)
      @(negedge core_clk);
    cycles(10);
    set_readies(0, 0, 100, 100);

    // Post the second entry once the first is on a lane, so that its slice goes to the other lane
    post_entries(queue_one, 1);
    waited = 0;
    while (!(cpl0_valid || cpl1_valid) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    post_entries(queue_other, 1);
    while (!(cpl0_valid && cpl1_valid) && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 400 || model.notify_pending(30) != 254 || notifications_for(30, total) != 0)
      fail($sformatf("bench: lanes %b%b and %0d completions pending on vector 30 before the last two", cpl0_valid,
                     cpl1_valid, model.notify_pending(30)));
    set_readies(100, 100, 100, 100);
    finish_notifications(20);
    phase($sformatf("vector 30: notifications of%s", notification_counts(30)));
    if (notification_counts(30) != " 255 1")
      fail($sformatf("vector 30 announced%s of 256 completions, expected 255 and then 1", notification_counts(30)));
    finish_doorbells();
    check_counters();
  endtask

  // Every register, refusals, slice registers
  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unmapped[$];
    logic [15:0] misaligned[$];
    int          slice_unmapped[$] = '{'h414, 'h4FC, 'h540, 'h7FC};
    watchdog_edges = 200000;
    start_engine();
    set_readies(100, 100, 100, 100);

    phase("top registers");
    cfg_read_check(16'h0000);
    cfg_write_check(16'h0000, 32'h1234_5678);
    cfg_read_check(16'h0000);
    cfg_write_check(16'h0010, 32'hFFFF_FFFF);
    cfg_read_check(16'h0010);
    cfg_write_check(16'h0014, 32'hA5C3_0F96);
    cfg_read_check(16'h0014);
    set_window();
    cfg_read_check(16'h0010);
    cfg_read_check(16'h0014);
    cfg_read_check(16'h0018);
    cfg_write_check(16'h0018, 32'hFFFF_FFFF);
    cfg_read_check(16'h0018);

    phase("notification vectors read 0 after reset, then hold a pattern and its complement");
    for (int v = 0; v < VECTORS; v++)
      cfg_read_check(16'(16'h0100 + 4 * v));
    for (int v = 0; v < VECTORS; v++) begin
      logic [31:0] pattern;
      pattern = {1'b1, 31'($urandom)};
      cfg_write_check(16'(16'h0100 + 4 * v), pattern);
      cfg_read_check(16'(16'h0100 + 4 * v));
      cfg_write_check(16'(16'h0100 + 4 * v), ~pattern);
      cfg_read_check(16'(16'h0100 + 4 * v));
    end

    // Entries for a disabled queue must leave its state as reset, wrap point included
    phase("entries for every disabled queue, then the queues read their reset state");
    for (int local_queue = 0; local_queue < queues_per_slice; local_queue++)
      for (int s = 0; s < SLICES; s++) begin
        logic [255:0] data;
        data = {make_entry(1023, 1'b1), make_entry(1023, 1'b1)};
        queue_beat(beat_address(global_queue(s, local_queue), 0), data, 2'b01);
      end
    wait_quiet("entries for disabled queues");
    for (int s = 0; s < SLICES; s++)
      for (int local_queue = 0; local_queue < queues_per_slice; local_queue++) begin
        queue_read_check(qcfg_address(global_queue(s, local_queue)));
        queue_read_check(qstate_address(global_queue(s, local_queue)));
      end
    cfg_sync();

    phase("refused addresses");
    unmapped = '{16'h0004, 16'h0008, 16'h000C, 16'h001C, 16'h0020, 16'h00FC, 16'h0180, 16'h0200, 16'h4000, 16'h7FFC,
                 16'hC000, 16'hFFFC};
    misaligned = '{16'h0001, 16'h0012, 16'h0016, 16'h0102, 16'h8003, 16'h8401, 16'hB80E};
    foreach (unmapped[i]) begin
      cfg_read_check(unmapped[i]);
      cfg_write_check(unmapped[i], $urandom);
    end
    foreach (misaligned[i]) begin
      cfg_read_check(misaligned[i]);
      cfg_write_check(misaligned[i], $urandom);
    end
    cfg_read_check(16'h0010);
    cfg_read_check(16'h0014);
    cfg_read_check(16'h0100);

    for (int s = 0; s < SLICES; s++) begin
      phase($sformatf("slice %0d registers", s));
      cfg_read_check(slice_address(s, 'h40C));
      cfg_write_check(slice_address(s, 'h40C), 32'h0000_0030);
      for (int n = 0; n < 2; n++) begin
        int local_queue;
        int queue;
        local_queue = n == 0 ? $urandom_range(queues_per_slice - 2) : queues_per_slice - 1;
        queue = global_queue(s, local_queue);
        cfg_write_check(qcfg_address(queue), {3'b0, 5'($urandom), 8'($urandom), 8'($urandom_range(255, 1)), 7'b0, 1'b1});
        check_queue(queue);
        cfg_write_check(qstate_address(queue), 32'h0000_0155);
        cfg_write_check(qcfg_address(queue), {3'b0, 5'($urandom), 8'($urandom), 8'($urandom_range(255, 1)), 7'b0, 1'b1});
        cfg_read_check(qcfg_address(queue));
        disable_queue(queue);
        cfg_read_check(qcfg_address(queue));
      end
      cfg_read_check(slice_address(s, 'h002));
      cfg_write_check(slice_address(s, 'h401), 32'h0);
      for (int local_queue = queues_per_slice; local_queue < 64; local_queue += 64 - queues_per_slice - 1) begin
        cfg_read_check(slice_address(s, 16 * local_queue));
        cfg_write_check(slice_address(s, 16 * local_queue), 32'h0000_0F01);
        cfg_read_check(slice_address(s, 16 * local_queue + 4));
        if (local_queue == 63)
          break;
      end
      cfg_read_check(slice_address(s, 'h008));
      cfg_write_check(slice_address(s, 'h00C), 32'h1);
      for (int offset = 'h400; offset <= 'h408; offset += 4) begin
        cfg_read_check(slice_address(s, offset));
        cfg_write_check(slice_address(s, offset), $urandom);
      end
      cfg_read_check(slice_address(s, 'h410));
      for (int n = 0; n < STREAMS; n += (s == 0 ? 1 : 5)) begin
        cfg_read_check(slice_address(s, 'h500 + 4 * n));
        cfg_write_check(slice_address(s, 'h500 + 4 * n), 32'h0000_0003);
      end
      foreach (slice_unmapped[i]) begin
        cfg_read_check(slice_address(s, slice_unmapped[i]));
        cfg_write_check(slice_address(s, slice_unmapped[i]), 32'h1);
      end
    end

    phase("counters count and clear");
    write_default_contexts(8'h01, 1'b0);
    setup_queue(global_queue(0, 0), 7, 1, 0);
    post_bad_entry(global_queue(0, 0), 3, 1'b1);
    post_bad_entry(global_queue(0, 1), 0, 1'b1);
    begin
      logic [255:0] data;
      data = {make_entry(1023, 1'b1), make_entry(1023, 1'b1)};
      queue_beat(64'h0, data, 2'b11);
    end
    post_entries(global_queue(0, 0), 4);
    wait_quiet("counters");
    check_counters();
    cfg_write_check(slice_address(0, 'h400), 32'h0);
    cfg_write_check(slice_address(0, 'h404), 32'h0);
    cfg_write_check(16'h0018, 32'h0);
    check_counters();
    check_queue(global_queue(0, 0));
  endtask

  task automatic configure_reset_traffic();
    traffic_queues.delete();
    for (int v = 0; v < 7; v++)
      set_vector(v, 4, 1, 1'b1);
    for (int s = 0; s < 7; s++)
      for (int local_queue = 0; local_queue < 2; local_queue++) begin
        setup_queue(global_queue(s, local_queue), 31, 2, s);
        traffic_queues.push_back(global_queue(s, local_queue));
      end
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] value;
    int          waited;
    int          probe_queue;
    bit          probe_done;
    watchdog_edges = 120000;
    start_engine();
    set_readies(80, 80, 80, 80);
    queue_default_contexts(8'h7F, 1'b1);
    configure_reset_traffic();
    wait_contexts_written();

    phase("traffic before the core reset");
    fork
      run_traffic(100000);
    join_none
    cycles(700);
    stop_traffic();
    finish_blocks(traffic_queues);

    phase("core reset alone in mid-traffic");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    beat_queue.delete();
    context_queue.delete();
    cycles(CORE_RESET_EDGES + 4);
    write_context(7, 300, 0, 0);

    // Raise a request during the reset, which must wait and read the reset state
    probe_done = 1'b0;
    fork
      begin
        cfg_read_check(16'h0010);
        probe_done = 1'b1;
      end
    join_none
    cycles(6);
    traffic.clear_reservations();
    core_rst_n = 1'b1;
    waited = 0;
    while (credits_since_reset < SNOOP_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(50);
    if (credits_since_reset != SNOOP_CREDITS || snoop_credits != SNOOP_CREDITS)
      fail($sformatf("%0d snoop credits returned after the core reset, expected %0d", credits_since_reset,
                     SNOOP_CREDITS));
    if (context_queue.size() != 0)
      fail("context write offered in the first cycle after the core reset was not taken");
    while (!probe_done)
      @(negedge core_clk);

    phase("engine state after the core reset");
    check_counters();
    check_queue(global_queue(0, 0));
    cfg_read_check(slice_address(0, 'h500));
    cfg_read_check(16'h0100);
    set_window();
    probe_queue = global_queue(7, 0);
    setup_queue(probe_queue, 7, 1, 7);
    cycles(CONTEXT_READY_SETTLE_CYCLES);
    post_cids(probe_queue, '{300});
    wait_quiet("context written in the first cycle after the core reset");

    phase("core reset again, with a register write raised as the pin rises");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(CORE_RESET_EDGES + 6);
    core_rst_n = 1'b1;
    queue_write_check(16'h0100 + 4 * 25, 32'h8001_0005);
    queue_read_check(16'h0100 + 4 * 25);
    cfg_sync();
    waited = 0;
    while (credits_since_reset < SNOOP_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(50);
    if (credits_since_reset != SNOOP_CREDITS || snoop_credits != SNOOP_CREDITS)
      fail($sformatf("%0d snoop credits returned after the second core reset, expected %0d", credits_since_reset,
                     SNOOP_CREDITS));
    traffic.clear_reservations();
    set_window();

    phase("traffic after the core reset");
    queue_default_contexts(8'h7F, 1'b1);
    configure_reset_traffic();
    wait_contexts_written();
    fork
      run_traffic(100000);
    join_none
    cycles(300);

    phase("register reset alone in the middle of a read, then a write");
    for (int step = 0; step < 24; step++) begin
      logic [15:0] read_address;
      int          delay;
      delay = 1 + step % 12;
      read_address = step % 2 == 1 ? qcfg_address(global_queue(step % 7, 0)) : slice_address(step % 8, 'h7FC);
      queue_raise(read_address, delay);
      queue_reset(step < 12 ? 4 : 6);
      queue_write_check(16'h0100 + 4 * 20, {1'b0, 5'b0, 10'(step), 8'b0, 8'(step * 3)});
      queue_read_check(16'h0100 + 4 * 20);
      cfg_sync();
    end

    phase("register reset in the middle of the first access after a register reset");
    for (int step = 0; step < 24; step++) begin
      int delay;
      delay = 1 + step % 12;
      queue_reset(4);
      queue_raise(16'h0000, delay);
      queue_reset(step < 12 ? 4 : 6);
      queue_read_check(16'h0100 + 4 * 20);
      queue_write_check(16'h0100 + 4 * 20, {1'b0, 5'b0, 10'(step), 8'b0, 8'(step + 1)});
      queue_read_check(16'h0100 + 4 * 20);
      cfg_sync();
    end

    phase("register resets with core_clk at 100 MHz, so that the core side answers after the reset ends");
    core_period_ps = 10000;
    for (int step = 0; step < 16; step++) begin
      int delay;
      delay = 1 + step % 8;
      if (step % 2 == 0) begin
        queue_raise(qcfg_address(global_queue(step % 7, 1)), delay);
        queue_reset(4);
      end else begin
        queue_reset(4);
        queue_raise(16'h0000, delay);
        queue_reset(4);
      end
      queue_read_check(16'h0100 + 4 * 20);
      queue_write_check(16'h0100 + 4 * 20, {1'b0, 5'b0, 10'(step), 8'b0, 8'(step + 7)});
      queue_read_check(16'h0100 + 4 * 20);
      queue_read_check(qcfg_address(global_queue(step % 7, 0)));
      cfg_sync();
    end

    // Even steps reset the register side while the core side still holds the acknowledge of a finished read, so
    // the clear waits for it to fall. Odd steps reset it during the first slice read after a register reset, whose
    // acknowledge then carries the other tag and must be retired before the clear.
    phase("register resets at 100 MHz with an acknowledge still high, and in the first slice read after a register reset");
    for (int step = 0; step < 8; step++) begin
      if (step % 2 == 0) begin
        queue_raise(16'h0000, 4 + step / 2);
        queue_reset(4);
      end else begin
        queue_reset(4);
        queue_raise(qcfg_address(global_queue(step % 7, 1)), 28 + 2 * step);
        queue_reset(4);
      end
      queue_read_check(16'h0100 + 4 * 20);
      queue_write_check(16'h0100 + 4 * 20, {1'b0, 5'b0, 10'(step), 8'b0, 8'(step + 23)});
      queue_read_check(16'h0100 + 4 * 20);
      cfg_sync();
    end
    core_period_ps = longint'(period_ns * 1000.0 + 0.5);

    phase("drain and check after both resets");
    stop_traffic();
    finish_blocks(traffic_queues);
    wait_quiet("resets", 20000);
    set_readies(100, 100, 100, 100);
    finish_notifications(1);
    finish_doorbells();
    check_counters();
    foreach (traffic_queues[i])
      if (i % 4 == 0)
        check_queue(traffic_queues[i]);

    reads_across_core_reset();
  endtask

  // Reads that meet a core reset

  bit     read_reset_done = 1'b0;
  longint read_request_edge = 0;
  longint read_acknowledge_edge = 0;
  longint read_finish_edge = 0;

  // Pull core_rst_n low a set number of core cycles after cfg_req rises
  task automatic core_reset_after_request(int delay, int hold);
    @(posedge cfg_req);
    repeat (delay)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (hold)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CORE_RESET_EDGES + 2)
      @(negedge core_clk);
    read_reset_done = 1'b1;
  endtask

  // Record the edges of one handshake
  task automatic time_handshake();
    @(posedge cfg_req);
    read_request_edge = edge_count;
    @(posedge cfg_ack);
    read_acknowledge_edge = edge_count;
    @(negedge cfg_ack);
    read_finish_edge = edge_count;
  endtask

  // Time a read that no reset meets
  task automatic time_plain_read(logic [15:0] address, output int acknowledge, output int finish_cycles);
    fork
      time_handshake();
    join_none
    cfg_push(CFG_ACCESS, 1'b0, address, '0, 0, CHECK_READ, model.reg_read(address));
    cfg_sync();
    acknowledge = int'(read_acknowledge_edge - read_request_edge);
    finish_cycles = int'(read_finish_edge - read_request_edge);
  endtask

  // Outcomes of a read met by a core reset
  localparam int READ_BEFORE_RESET = 0;
  localparam int READ_FIRST_VALUE = 1;
  localparam int READ_FIRST_REPEAT = 2;
  localparam int READ_AFTER_VALUE = 3;
  localparam int READ_AFTER_REPEAT = 4;

  // Three reg_clk cycles, the longest that an acknowledge takes from the core side to cfg_ack
  localparam int ACK_CROSSING_CYCLES = 13;

  // Read once with a core reset at a set point, then read ID, which a stale response would not match. The read must
  // return the value written before the reset or the reset value 0, whole and without cfg_error. A cfg_ack that rises
  // after the reset has reached the bridge, but within one acknowledge crossing, comes from the core side's
  // acknowledge from before the reset.
  task automatic read_across_core_reset(logic [15:0] address, logic [31:0] value, int delay, int hold,
                                        ref int outcomes[5]);
    string where;
    string what;
    int    after_fall;
    int    outcome;

    where = $sformatf("read of %h, core_rst_n low %0d cycles after cfg_req for %0d", address, delay, hold);
    queue_write_check(address, value);
    cfg_sync();
    $display("[cycle %0d] %s", edge_count, where);

    read_reset_done = 1'b0;
    fork
      core_reset_after_request(delay, hold);
      time_handshake();
    join_none
    cfg_push(CFG_ACCESS, 1'b0, address, '0, 0, CHECK_NONE, '{error: 1'b0, data: '0, mask: '0});
    cfg_sync();
    while (!read_reset_done)
      @(negedge core_clk);

    // Classify by where cfg_ack rose against the pin's fall
    after_fall = int'(read_acknowledge_edge - core_reset_fall);
    if (cfg_last_error !== 1'b0 || (cfg_last_data !== value && cfg_last_data !== 32'h0)) begin
      fail($sformatf("%s: %h with cfg_error %b, cfg_ack %0d cycles after the pin fell; neither the value %h nor the reset value 0",
                     where, cfg_last_data, cfg_last_error, after_fall, value));
      return;
    end
    if (after_fall <= CORE_RESET_EDGES)
      outcome = READ_BEFORE_RESET;
    else if (after_fall <= CORE_RESET_EDGES + ACK_CROSSING_CYCLES)
      outcome = cfg_last_data === value ? READ_FIRST_VALUE : READ_FIRST_REPEAT;
    else
      outcome = cfg_last_data === value ? READ_AFTER_VALUE : READ_AFTER_REPEAT;
    if (outcome == READ_BEFORE_RESET && cfg_last_data !== value)
      fail($sformatf("%s: %h, acknowledged before the reset reached the bridge, expected %h", where, cfg_last_data, value));
    outcomes[outcome]++;
    case (outcome)
      READ_BEFORE_RESET: what = "acknowledged before the reset arrived";
      READ_FIRST_VALUE:  what = "first acknowledge, value from before the reset";
      READ_FIRST_REPEAT: what = "first acknowledge, data of the repeated read";
      READ_AFTER_VALUE:  what = "acknowledged after the reset, value from before it";
      default:           what = "acknowledged after the reset, reset value";
    endcase
    $display("[cycle %0d]   %h, cfg_ack %0d cycles after the pin fell, %s", edge_count, cfg_last_data, after_fall, what);

    cfg_read_check(16'h0000);
  endtask

  // Sweep the reset over the handshake, one cycle apart where it reaches the bridge around the core side's
  // acknowledge and four apart elsewhere
  task automatic sweep_read_reset(logic [15:0] address, logic [31:0] value, int hold);
    int plain;
    int finish_cycles;
    int first;
    int last;
    int delays[$];
    int outcomes[5];

    time_plain_read(address, plain, finish_cycles);
    first = plain - CORE_RESET_EDGES - ACK_CROSSING_CYCLES;
    last = plain - 1;
    for (int delay = 0; delay < first; delay += 4)
      delays.push_back(delay);
    for (int delay = first < 0 ? 0 : first; delay <= last; delay++)
      delays.push_back(delay);
    for (int delay = last + 4; delay <= finish_cycles; delay += 4)
      delays.push_back(delay);
    phase($sformatf("reads of %h across a %0d-cycle core reset; without one, cfg_ack rises %0d cycles after cfg_req and falls after %0d",
                    address, hold, plain, finish_cycles));
    outcomes = '{0, 0, 0, 0, 0};
    foreach (delays[i])
      read_across_core_reset(address, value, delays[i], hold, outcomes);
    phase($sformatf("%h, %0d-cycle reset: %0d acknowledged before it arrived; first acknowledge %0d with the value and %0d with the repeat's data; after it %0d with the value and %0d with the reset value",
                    address, hold, outcomes[READ_BEFORE_RESET], outcomes[READ_FIRST_VALUE], outcomes[READ_FIRST_REPEAT],
                    outcomes[READ_AFTER_VALUE], outcomes[READ_AFTER_REPEAT]));
    if (outcomes[READ_FIRST_VALUE] + outcomes[READ_FIRST_REPEAT] == 0)
      fail($sformatf("no read of %h took an acknowledge that rose before the reset", address));
  endtask

  // Read a top and a slice register across resets of 4, 6 and 16 cycles
  task automatic reads_across_core_reset();
    logic [15:0] queue_address;
    int          waited;

    phase("register reads that meet a core reset");
    queue_address = qcfg_address(global_queue(7, 3));
    sweep_read_reset(16'h0014, 32'hFFFF_FFFF, 4);
    sweep_read_reset(queue_address, 32'h1FFE_FF01, 4);
    sweep_read_reset(16'h0014, 32'hFFFF_FFFF, 6);
    sweep_read_reset(queue_address, 32'h1FFE_FF01, 6);
    sweep_read_reset(16'h0014, 32'hFFFF_FFFF, 16);
    sweep_read_reset(queue_address, 32'h1FFE_FF01, 16);

    phase("register port and snoop credits after the reads");
    waited = 0;
    while (credits_since_reset < SNOOP_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (credits_since_reset != SNOOP_CREDITS || snoop_credits != SNOOP_CREDITS)
      fail($sformatf("%0d snoop credits returned after the last core reset, expected %0d", credits_since_reset,
                     SNOOP_CREDITS));
    cfg_read_check(16'h0014);
    cfg_read_check(queue_address);
    set_window();
    cfg_read_check(16'h0010);
    cfg_read_check(16'h0014);
    cfg_write_check(16'h0100 + 4 * 9, 32'h8155_00AA);
    cfg_read_check(16'h0100 + 4 * 9);
  endtask

  // Run selection

  initial begin
    // Keep the design's assertions off until the core reset has reached every register. From a random start the
    // slices would otherwise check state that their reset register has not yet cleared.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    model.trace = trace;
    phase($sformatf("run %s, core clock %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "alternate":    test_alternate();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "missing":      test_missing();
      "reorder":      test_reorder();
      "context":      test_context();
      "doorbell":     test_doorbell();
      "notify":       test_notify();
      "registers":    test_registers();
      "resets":       test_resets();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    cycles(10);
    if (model.held_total() != 0)
      fail($sformatf("%0d results still wait in the reorder buffer for a sequence that never came", model.held_total()));
    phase($sformatf("%0d beats sent, %0d entries accepted, %0d completions taken, %0d doorbells, %0d notifications",
                    beats_sent, model.entries_accepted, model.completions_taken, model.doorbells_taken,
                    model.notifications_taken));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
