// Core side of the ring transfers: pending and applied configuration, held status.
module mb_ring_core
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,            // ring domain, synchronized here
  output logic        cfg_arm,
  output logic [4:0]  cfg_burst_len,
  input  logic        core_idle,
  input  logic        busy,
  input  logic        in_burst,
  input  logic        short_frame,
  input  logic        ready,
  input  logic [3:0]  frame_index,
  input  logic [15:0] frame_count,
  input  logic [10:0] shift_x,
  input  logic [10:0] shift_y,
  input  logic [11:0] peak_x,
  input  logic [11:0] peak_y,
  input  logic [15:0] scatter_cycles,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_flags,
  input  logic        config_request,        // ring domain
  output logic        config_acknowledge,
  input  logic        config_arm,            // ring domain, held
  input  logic [4:0]  config_burst_len,      // ring domain, held
  output logic        status_request,
  input  logic        status_acknowledge,    // ring domain
  output logic        status_restore,
  output logic        status_busy,
  output logic        status_ready,
  output logic        status_pending,
  output logic        status_short_frame,
  output logic [3:0]  status_frame_index,
  output logic [15:0] status_frame_count,
  output logic [10:0] status_shift_x,
  output logic [10:0] status_shift_y,
  output logic [11:0] status_peak_x,
  output logic [11:0] status_peak_y,
  output logic [15:0] status_scatter_cycles,
  output logic        status_bist_done,
  output logic        status_bist_fail,
  output logic [11:0] status_bist_flags,
  output logic        status_arm,
  output logic [4:0]  status_burst_len
);

  localparam logic [4:0] DEFAULT_BURST_LEN = 5'd4;

  logic       ring_alive;
  logic       ring_alive_before;
  logic       config_request_seen;
  logic       status_acknowledge_seen;
  logic       take_config;
  logic       pending_valid;
  logic       pending_arm;
  logic [4:0] pending_burst_len;
  logic       status_loaded;
  logic       load_status;
  logic       restore_due;

  // SYNCHRONIZERS
  // A request cut short by a ring reset arrives two stages after the reset itself and is never taken.
  mb_sync #(
    .STAGES      (4),
    .RESET_VALUE (1'b0)
  ) u_sync_config_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  // After a core reset the ring counts as in reset until seen otherwise. Only a ring reset that
  // starts while the core runs then calls for a restore.
  mb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync_ring_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_alive)
  );

  // Starting from 1 makes the core wait for a low acknowledge after its own reset.
  mb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_status_acknowledge (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  // CONFIGURATION RECEIVE
  assign take_config = ring_alive & config_request_seen & ~config_acknowledge;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (!ring_alive) begin
      config_acknowledge <= 1'b0;
    end else if (take_config) begin
      config_acknowledge <= 1'b1;
    end else if (!config_request_seen) begin
      config_acknowledge <= 1'b0;
    end
  end

  // Pending configuration
  always_ff @(posedge clk) begin
    if (take_config) begin
      pending_arm <= config_arm;
      pending_burst_len <= config_burst_len;
    end
  end

  // Pending flag, dropped by a ring reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (!ring_alive) begin
      pending_valid <= 1'b0;
    end else if (take_config) begin
      pending_valid <= 1'b1;
    end else if (core_idle) begin
      pending_valid <= 1'b0;
    end
  end

  // Applied configuration
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_arm <= 1'b0;
      cfg_burst_len <= DEFAULT_BURST_LEN;
    end else if (ring_alive && pending_valid && !take_config && core_idle) begin
      cfg_arm <= pending_arm;
      cfg_burst_len <= pending_burst_len;
    end
  end

  // RING RESET TRACKING
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_alive_before <= 1'b0;
    end else begin
      ring_alive_before <= ring_alive;
    end
  end

  // The restore is due from a ring reset until the ring has taken a status transfer that carries it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restore_due <= 1'b0;
    end else if (ring_alive_before && !ring_alive) begin
      restore_due <= 1'b1;
    end else if (status_request && status_acknowledge_seen && status_restore) begin
      restore_due <= 1'b0;
    end
  end

  // STATUS SEND
  assign load_status = ring_alive & ~status_request & ~status_loaded & ~status_acknowledge_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      status_loaded <= 1'b0;
    end else if (!ring_alive) begin
      status_request <= 1'b0;
      status_loaded <= 1'b0;
    end else if (status_request) begin
      if (status_acknowledge_seen) begin
        status_request <= 1'b0;
      end
    end else if (status_loaded) begin
      status_request <= 1'b1;
      status_loaded <= 1'b0;
    end else if (!status_acknowledge_seen) begin
      status_loaded <= 1'b1;
    end
  end

  // Held status bundle, loaded only while the handshake is idle
  always_ff @(posedge clk) begin
    if (load_status) begin
      status_restore <= restore_due;
      status_busy <= busy;
      status_ready <= ready;
      status_pending <= pending_valid;
      status_frame_index <= frame_index;
      status_frame_count <= frame_count;
      status_shift_x <= shift_x;
      status_shift_y <= shift_y;
      status_peak_x <= peak_x;
      status_peak_y <= peak_y;
      status_scatter_cycles <= scatter_cycles;
      status_bist_done <= bist_done;
      status_bist_fail <= bist_fail;
      status_bist_flags <= bist_flags;
      status_arm <= cfg_arm;
      status_burst_len <= cfg_burst_len;
    end
  end

  // The flag of a burst is sent only once its readout has begun, so that the ring shows the burst read out last.
  always_ff @(posedge clk) begin
    if (load_status && !in_burst) begin
      status_short_frame <= short_frame;
    end
  end

endmodule
