// Register port bridge and top registers

module cqe_cfg_bridge
  import cqe_pkg::*;
(
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  // Register port pins
  input  logic                             cfg_req,
  input  logic                             cfg_write,
  input  logic [15:0]                      cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_rdata,
  output logic                             cfg_error,

  // Top registers
  output logic [42:0]                      window_base,
  output logic                             dropped_clear,
  input  logic [15:0]                      dropped,
  output logic [VECTORS-1:0]               vector_enable,
  output logic [VECTORS-1:0][7:0]          vector_threshold,
  output logic [VECTORS-1:0][9:0]          vector_timeout,

  // Slice register access
  output logic                             request_send,
  output logic [SLICE_BITS-1:0]            request_slice,
  output logic                             request_write,
  output logic [SLICE_ADDR_BITS-1:0]       request_addr,
  output logic [31:0]                      request_wdata,
  input  logic [SLICES-1:0]                rs_valid,
  input  logic [SLICES-1:0][31:0]          rs_rdata,
  input  logic [SLICES-1:0]                rs_error
);

  localparam logic [31:0] ENGINE_ID = 32'h43514501;

  typedef enum logic [2:0] {
    REG_CLEAR_WAIT,
    REG_CLEAR_REQUEST,
    REG_IDLE,
    REG_REQUEST,
    REG_RETRY,
    REG_RESPOND
  } reg_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_SELECT,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // Register side
  reg_state_t                    reg_state;
  logic                          request_seen;
  logic                          request_level;
  logic                          request_tag;
  logic                          request_clear;
  logic                          held_write;
  logic [15:0]                   held_addr;
  logic [31:0]                   held_wdata;
  logic                          held_clk;
  logic                          capture;
  logic                          acknowledge_seen;
  logic                          tag_match;
  logic                          respond;
  logic                          response_clk;

  // Core side
  core_state_t                   core_state;
  logic                          request_synced;
  logic                          core_clear;
  logic                          core_write;
  logic [15:0]                   core_addr;
  logic [31:0]                   core_wdata;
  logic                          core_tag;
  logic                          core_clk_capture;
  logic                          acknowledge_level;
  logic                          echo_tag;
  logic [31:0]                   echo_rdata;
  logic                          echo_error;
  logic                          echo_clk;
  logic                          finish;
  logic [31:0]                   finish_rdata;
  logic                          finish_error;

  logic                          aligned;
  logic                          slice_access;
  logic                          is_id;
  logic                          is_window_low;
  logic                          is_window_high;
  logic                          is_dropped;
  logic                          is_vector;
  logic [VECTOR_BITS-1:0]        vector_index;
  logic                          top_error;
  logic                          top_write;
  logic                          vector_write;
  logic [18:0]                   vector_rdata;
  logic [31:0]                   top_rdata;

  logic [31:21]                  window_low;
  logic [31:0]                   window_high;
  logic                          window_low_clk;
  logic                          window_high_clk;

  logic [SLICES-1:0]             response_valid;
  logic [SLICES-1:0][32:0]       response_word;
  logic [SLICE_BITS-1:0]         target_slice;
  logic [32:0]                   target_response;

  // Register the request pin
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= cfg_req;
    end
  end

  // Synchronize the acknowledge level
  cqe_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // The echoed tag is held by the core side while its acknowledge is high
  assign tag_match = echo_tag == request_tag;
  assign capture   = (reg_state == REG_IDLE) && request_seen && !acknowledge_seen;
  assign respond   = (reg_state == REG_REQUEST) && acknowledge_seen && tag_match;

  // Hold the access stable while the request level crosses
  cqe_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= cfg_write;
    held_addr  <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  // Run the handshake, starting with a clear after every register reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state     <= REG_CLEAR_WAIT;
      request_level <= 1'b0;
      request_tag   <= 1'b0;
      request_clear <= 1'b1;
      cfg_ack       <= 1'b0;
    end else begin
      case (reg_state)
        REG_CLEAR_WAIT: begin
          if (!acknowledge_seen) begin
            request_level <= 1'b1;
            reg_state     <= REG_CLEAR_REQUEST;
          end
        end
        REG_CLEAR_REQUEST: begin
          if (acknowledge_seen && tag_match) begin
            request_level <= 1'b0;
            reg_state     <= REG_IDLE;
          end
          if (acknowledge_seen && !tag_match) begin
            request_level <= 1'b0;
            reg_state     <= REG_CLEAR_WAIT;
          end
        end
        REG_IDLE: begin
          if (capture) begin
            request_level <= 1'b1;
            request_tag   <= !request_tag;
            request_clear <= 1'b0;
            reg_state     <= REG_REQUEST;
          end
        end
        REG_REQUEST: begin
          if (respond) begin
            request_level <= 1'b0;
            cfg_ack       <= 1'b1;
            reg_state     <= REG_RESPOND;
          end
          if (acknowledge_seen && !tag_match) begin
            request_level <= 1'b0;
            reg_state     <= REG_RETRY;
          end
        end
        REG_RETRY: begin
          if (!acknowledge_seen) begin
            request_level <= 1'b1;
            reg_state     <= REG_REQUEST;
          end
        end
        REG_RESPOND: begin
          if (!request_seen) begin
            cfg_ack   <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          reg_state <= REG_CLEAR_WAIT;
        end
      endcase
    end
  end

  // Return the response held by the core side
  cqe_clock_gate u_response_gate (
    .clk         (reg_clk),
    .enable      (respond || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reg_rst_n) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_rdata <= echo_rdata;
      cfg_error <= echo_error;
    end
  end

  // Synchronize the request level
  cqe_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_level),
    .sync_out (request_synced)
  );

  // Capture the held access once its request is seen
  cqe_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      ((core_state == CORE_IDLE) && request_synced),
    .test_enable (scan_en),
    .gated_clk   (core_clk_capture)
  );

  always_ff @(posedge core_clk_capture) begin
    core_clear <= request_clear;
    core_write <= held_write;
    core_addr  <= held_addr;
    core_wdata <= held_wdata;
    core_tag   <= request_tag;
  end

  // Decode the address
  assign aligned        = core_addr[1:0] == 2'b00;
  assign slice_access   = core_addr[15:14] == 2'b10;
  assign is_id          = core_addr[15:2] == 14'h0000;
  assign is_window_low  = core_addr[15:2] == 14'h0004;
  assign is_window_high = core_addr[15:2] == 14'h0005;
  assign is_dropped     = core_addr[15:2] == 14'h0006;
  assign is_vector      = core_addr[15:7] == 9'h002;
  assign vector_index   = core_addr[6:2];
  assign target_slice   = core_addr[13:11];

  // Refuse misaligned and unknown addresses and writes to the ID
  assign top_error = !aligned || !(is_id || is_window_low || is_window_high || is_dropped || is_vector) || (is_id && core_write);
  assign top_write = (core_state == CORE_DECODE) && !core_clear && !slice_access && core_write && !top_error;

  // Read the addressed vector beside the vector registers, a cycle ahead of the select
  always_ff @(posedge core_clk) begin
    vector_rdata <= {vector_enable[vector_index], vector_timeout[vector_index], vector_threshold[vector_index]};
  end

  // Select the top register's read data
  always_comb begin
    top_rdata = '0;
    if (!top_error && !core_write) begin
      if (is_id) begin
        top_rdata = ENGINE_ID;
      end
      if (is_window_low) begin
        top_rdata[31:21] = window_low;
      end
      if (is_window_high) begin
        top_rdata = window_high;
      end
      if (is_dropped) begin
        top_rdata[15:0] = dropped;
      end
      if (is_vector) begin
        top_rdata[31]    = vector_rdata[18];
        top_rdata[25:16] = vector_rdata[17:8];
        top_rdata[7:0]   = vector_rdata[7:0];
      end
    end
  end

  // Forward an aligned slice access
  assign request_send  = (core_state == CORE_DECODE) && !core_clear && slice_access && aligned;
  assign request_slice = target_slice;
  assign request_write = core_write;
  assign request_addr  = core_addr[SLICE_ADDR_BITS-1:0];
  assign request_wdata = core_wdata;

  // Register each slice's response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= rs_valid;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_response
    logic        word_clk;
    logic [32:0] word;

    cqe_clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (rs_valid[slice]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {rs_error[slice], rs_rdata[slice]};
    end

    assign response_word[slice] = word;
  end

  assign target_response = response_word[target_slice];

  // Finish a clear or a top access in the cycle after the decode, and a slice access on its response
  always_comb begin
    finish       = 1'b0;
    finish_rdata = '0;
    finish_error = 1'b0;
    if (core_state == CORE_SELECT) begin
      finish       = 1'b1;
      finish_rdata = (core_clear || slice_access) ? '0 : top_rdata;
      finish_error = !core_clear && (slice_access ? !aligned : top_error);
    end
    if (core_state == CORE_WAIT) begin
      finish       = response_valid[target_slice];
      finish_rdata = target_response[31:0];
      finish_error = target_response[32];
    end
  end

  // A core reset leaves an acknowledged access standing until its request falls
  // Dropping that acknowledge let the core side perform the access again and reload the echo registers
  // while the register side could still take them on the old acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !(core_state == CORE_ACK && request_synced)) begin
      core_state        <= CORE_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (request_send) begin
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_SELECT;
          end
        end
        CORE_SELECT, CORE_WAIT: begin
          if (finish) begin
            acknowledge_level <= 1'b1;
            core_state        <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_synced) begin
            acknowledge_level <= 1'b0;
            core_state        <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Hold the response and tag while the acknowledge crosses
  cqe_clock_gate u_echo_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (echo_clk)
  );

  always_ff @(posedge echo_clk) begin
    echo_tag   <= core_tag;
    echo_rdata <= finish_rdata;
    echo_error <= finish_error;
  end

  // Check that the echo registers load only while the register side sees no acknowledge
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!finish || !acknowledge_seen);
    end
  end

  // Window base registers
  cqe_clock_gate u_window_low_gate (
    .clk         (core_clk),
    .enable      ((top_write && is_window_low) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_low_clk)
  );

  always_ff @(posedge window_low_clk) begin
    if (!core_rst_n) begin
      window_low <= '0;
    end else begin
      window_low <= core_wdata[31:21];
    end
  end

  cqe_clock_gate u_window_high_gate (
    .clk         (core_clk),
    .enable      ((top_write && is_window_high) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_high_clk)
  );

  always_ff @(posedge window_high_clk) begin
    if (!core_rst_n) begin
      window_high <= '0;
    end else begin
      window_high <= core_wdata;
    end
  end

  assign window_base   = {window_high, window_low};
  assign dropped_clear = top_write && is_dropped;

  // Write a vector in the cycle after the decode, so that only the index crosses the spine
  // in front of its clock gate
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vector_write <= 1'b0;
    end else begin
      vector_write <= top_write && is_vector;
    end
  end

  // Notification vector registers
  for (genvar vector = 0; vector < VECTORS; vector++) begin : g_vector
    logic       vector_clk;
    logic       enable;
    logic [9:0] timeout;
    logic [7:0] threshold;

    cqe_clock_gate u_vector_gate (
      .clk         (core_clk),
      .enable      ((vector_write && (vector_index == VECTOR_BITS'(vector))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      if (!core_rst_n) begin
        enable    <= 1'b0;
        timeout   <= '0;
        threshold <= '0;
      end else begin
        enable    <= core_wdata[31];
        timeout   <= core_wdata[25:16];
        threshold <= core_wdata[7:0];
      end
    end

    assign vector_enable[vector]    = enable;
    assign vector_timeout[vector]   = timeout;
    assign vector_threshold[vector] = threshold;
  end

endmodule
