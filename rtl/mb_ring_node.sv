// Ring node: frame handling, ring registers and the ring side of the core transfers.
module mb_ring_node
  import mb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,            // core domain, synchronized here
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic        config_request,
  input  logic        config_acknowledge,    // core domain
  output logic        config_arm,            // held
  output logic [4:0]  config_burst_len,      // held
  input  logic        status_request,        // core domain
  output logic        status_acknowledge,
  input  logic        status_restore,        // core domain, held from here on
  input  logic        status_busy,
  input  logic        status_ready,
  input  logic        status_pending,
  input  logic        status_short_frame,
  input  logic [3:0]  status_frame_index,
  input  logic [15:0] status_frame_count,
  input  logic [10:0] status_shift_x,
  input  logic [10:0] status_shift_y,
  input  logic [11:0] status_peak_x,
  input  logic [11:0] status_peak_y,
  input  logic [15:0] status_scatter_cycles,
  input  logic        status_bist_done,
  input  logic        status_bist_fail,
  input  logic [11:0] status_bist_flags,
  input  logic        status_arm,
  input  logic [4:0]  status_burst_len
);

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_READ = 4'd2;
  localparam logic [3:0] COMMAND_SERVED = 4'd8;   // added to the command of a served frame

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SHIFT_X = 8'h02;
  localparam logic [7:0] ADDRESS_SHIFT_Y = 8'h03;
  localparam logic [7:0] ADDRESS_PEAK_X = 8'h04;
  localparam logic [7:0] ADDRESS_PEAK_Y = 8'h05;
  localparam logic [7:0] ADDRESS_SCATTER_CYCLES = 8'h06;
  localparam logic [7:0] ADDRESS_BIST_FLAGS = 8'h07;
  localparam logic [7:0] ADDRESS_APPLIED = 8'h08;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h09;

  localparam logic [4:0] DEFAULT_BURST_LEN = 5'd4;
  localparam logic [4:0] MIN_BURST_LEN = 5'd4;
  localparam logic [4:0] MAX_BURST_LEN = 5'd16;
  localparam int WAIT_WIDTH = $clog2(RING_WAIT_CYCLES + 1);

  // Input and wait
  logic [7:0]            in_data;
  logic                  in_valid;
  logic                  in_sof;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic                  node_ready;

  // Frame in service
  logic                  frame_start;
  logic                  next_beat;
  logic                  header_ours;
  logic                  frame_open;
  logic                  frame_read;
  logic [1:0]            beat_index;
  logic [7:0]            frame_address;
  logic                  write_arm;
  logic [15:0]           read_value;
  logic [15:0]           register_value;
  logic [7:0]            out_data_next;
  logic                  commit_write;
  logic                  write_ctrl;
  logic                  commit_capture;
  logic [4:0]            written_burst_len;

  // Registers
  logic                  ctrl_arm;
  logic [4:0]            ctrl_burst_len;
  logic                  copy_busy;
  logic                  copy_ready;
  logic                  copy_pending;
  logic                  copy_short_frame;
  logic [3:0]            copy_frame_index;
  logic [15:0]           copy_frame_count;
  logic [10:0]           copy_shift_x;
  logic [10:0]           copy_shift_y;
  logic [11:0]           copy_peak_x;
  logic [11:0]           copy_peak_y;
  logic [15:0]           copy_scatter_cycles;
  logic                  copy_bist_done;
  logic                  copy_bist_fail;
  logic [11:0]           copy_bist_flags;
  logic                  copy_arm;
  logic [4:0]            copy_burst_len;
  logic [10:0]           snapshot_shift_y;
  logic [11:0]           snapshot_peak_x;
  logic [11:0]           snapshot_peak_y;
  logic [10:0]           captured_shift_y;
  logic [11:0]           captured_peak_x;
  logic [11:0]           captured_peak_y;

  // Transfers
  logic                  core_alive;
  logic                  core_alive_before;
  logic                  config_acknowledge_seen;
  logic                  status_request_seen;
  logic                  config_due;
  logic                  config_loaded;
  logic                  load_config;
  logic                  take_status;

  // SYNCHRONIZERS
  // A request cut short by a core reset arrives two stages after the reset itself and is never taken.
  mb_sync #(
    .STAGES      (4),
    .RESET_VALUE (1'b0)
  ) u_sync_status_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // With reset value 1, only a core reset seen after the ring reset makes the ring send CTRL.
  mb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  // Starting from 1 makes the ring wait for a low acknowledge after its own reset.
  mb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_config_acknowledge (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_seen)
  );

  // INPUTS
  // A beat passes through the node in one ring cycle, so the inputs feed the output registers directly.
  assign in_data = ring_in_data;
  assign in_valid = ring_in_valid;
  assign in_sof = ring_in_sof;

  // WAIT AFTER RESET
  // The count starts at the third edge after the ring_rst_n port rises and completes at the 33rd,
  // so a first beat taken at the 34th edge is served.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wait_count <= '0;
    end else if (!node_ready) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign node_ready = (wait_count == WAIT_WIDTH'(RING_WAIT_CYCLES - 1));

  // FRAME TRACKING
  assign frame_start = in_valid & in_sof;
  assign next_beat = in_valid & ~in_sof & frame_open;
  assign header_ours = node_ready
                     & (in_data[7:4] == RING_NODE)
                     & ((in_data[3:0] == COMMAND_WRITE) | (in_data[3:0] == COMMAND_READ));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_open <= 1'b0;
      frame_read <= 1'b0;
      beat_index <= 2'd0;
    end else if (frame_start) begin
      frame_open <= header_ours;
      frame_read <= (in_data[3:0] == COMMAND_READ);
      beat_index <= 2'd1;
    end else if (next_beat) begin
      beat_index <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        frame_open <= 1'b0;
      end
    end
  end

  // Read value latched at the address beat
  always_ff @(posedge ring_clk) begin
    if (next_beat && (beat_index == 2'd1)) begin
      frame_address <= in_data;
      read_value <= register_value;
      snapshot_shift_y <= copy_shift_y;
      snapshot_peak_x <= copy_peak_x;
      snapshot_peak_y <= copy_peak_y;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (next_beat && (beat_index == 2'd2)) begin
      write_arm <= in_data[7];
    end
  end

  // A frame cut short by a new start never reaches its last beat and commits nothing.
  assign commit_write = next_beat & (beat_index == 2'd3) & ~frame_read;
  assign write_ctrl = commit_write & (frame_address == ADDRESS_CTRL);
  assign commit_capture = next_beat & (beat_index == 2'd3) & frame_read & (frame_address == ADDRESS_SHIFT_X);

  // REGISTER READ
  always_comb begin
    case (in_data)
      ADDRESS_CTRL:           register_value = {ctrl_arm, 10'd0, ctrl_burst_len};
      ADDRESS_STATUS:         register_value = {6'd0, copy_short_frame, copy_pending, copy_frame_index, copy_bist_fail,
                                                copy_bist_done, copy_ready, copy_busy};
      ADDRESS_SHIFT_X:        register_value = {{5{copy_shift_x[10]}}, copy_shift_x};
      ADDRESS_SHIFT_Y:        register_value = {{5{captured_shift_y[10]}}, captured_shift_y};
      ADDRESS_PEAK_X:         register_value = {{4{captured_peak_x[11]}}, captured_peak_x};
      ADDRESS_PEAK_Y:         register_value = {{4{captured_peak_y[11]}}, captured_peak_y};
      ADDRESS_SCATTER_CYCLES: register_value = copy_scatter_cycles;
      ADDRESS_BIST_FLAGS:     register_value = {4'd0, copy_bist_flags};
      ADDRESS_APPLIED:        register_value = {copy_arm, 10'd0, copy_burst_len};
      ADDRESS_FRAME_COUNT:    register_value = copy_frame_count;
      default:                register_value = 16'h0000;
    endcase
  end

  // OUTPUT REGISTERS
  always_comb begin
    out_data_next = in_data;
    if (frame_start && header_ours) begin
      out_data_next = {RING_NODE, in_data[3:0] | COMMAND_SERVED};
    end else if (next_beat && frame_read && (beat_index == 2'd2)) begin
      out_data_next = read_value[15:8];
    end else if (next_beat && frame_read && (beat_index == 2'd3)) begin
      out_data_next = read_value[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_sof <= frame_start;
      if (in_valid) begin
        ring_out_data <= out_data_next;
      end
    end
  end

  // CTRL
  always_comb begin
    written_burst_len = in_data[4:0];
    if (in_data[4:0] < MIN_BURST_LEN) begin
      written_burst_len = MIN_BURST_LEN;
    end else if (in_data[4:0] > MAX_BURST_LEN) begin
      written_burst_len = MAX_BURST_LEN;
    end
  end

  // A write wins over a restore in the same cycle, although the wait after reset keeps them apart.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_arm <= 1'b0;
      ctrl_burst_len <= DEFAULT_BURST_LEN;
    end else if (write_ctrl) begin
      ctrl_arm <= write_arm;
      ctrl_burst_len <= written_burst_len;
    end else if (take_status && status_restore) begin
      ctrl_arm <= status_arm;
      ctrl_burst_len <= status_burst_len;
    end
  end

  // SHIFT_X CAPTURE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      captured_shift_y <= 11'd0;
      captured_peak_x <= 12'd0;
      captured_peak_y <= 12'd0;
    end else if (commit_capture) begin
      captured_shift_y <= snapshot_shift_y;
      captured_peak_x <= snapshot_peak_x;
      captured_peak_y <= snapshot_peak_y;
    end
  end

  // CORE RESET TRACKING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_alive_before <= 1'b1;
    end else begin
      core_alive_before <= core_alive;
    end
  end

  // CONFIGURATION SEND
  // CTRL is due to the core after each write and after each core reset that the ring sees end.
  assign load_config = core_alive & config_due & ~config_request & ~config_loaded & ~config_acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_due <= 1'b0;
    end else if (write_ctrl || (core_alive && !core_alive_before)) begin
      config_due <= 1'b1;
    end else if (load_config) begin
      config_due <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_loaded <= 1'b0;
    end else if (!core_alive) begin
      config_request <= 1'b0;
      config_loaded <= 1'b0;
    end else if (config_request) begin
      if (config_acknowledge_seen) begin
        config_request <= 1'b0;
      end
    end else if (config_loaded) begin
      config_request <= 1'b1;
      config_loaded <= 1'b0;
    end else if (load_config) begin
      config_loaded <= 1'b1;
    end
  end

  // Held configuration bundle, loaded only while the handshake is idle
  always_ff @(posedge ring_clk) begin
    if (load_config) begin
      config_arm <= ctrl_arm;
      config_burst_len <= ctrl_burst_len;
    end
  end

  // STATUS RECEIVE
  assign take_status = core_alive & status_request_seen & ~status_acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (!core_alive) begin
      status_acknowledge <= 1'b0;
    end else if (take_status) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  // While the core is in reset the copies show its reset state.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_busy <= 1'b0;
      copy_ready <= 1'b0;
      copy_pending <= 1'b0;
      copy_short_frame <= 1'b0;
      copy_frame_index <= 4'd0;
      copy_frame_count <= 16'd0;
      copy_shift_x <= 11'd0;
      copy_shift_y <= 11'd0;
      copy_peak_x <= 12'd0;
      copy_peak_y <= 12'd0;
      copy_scatter_cycles <= 16'd0;
      copy_bist_done <= 1'b0;
      copy_bist_fail <= 1'b0;
      copy_bist_flags <= 12'd0;
      copy_arm <= 1'b0;
      copy_burst_len <= DEFAULT_BURST_LEN;
    end else if (!core_alive) begin
      copy_busy <= 1'b0;
      copy_ready <= 1'b0;
      copy_pending <= 1'b0;
      copy_short_frame <= 1'b0;
      copy_frame_index <= 4'd0;
      copy_frame_count <= 16'd0;
      copy_shift_x <= 11'd0;
      copy_shift_y <= 11'd0;
      copy_peak_x <= 12'd0;
      copy_peak_y <= 12'd0;
      copy_scatter_cycles <= 16'd0;
      copy_bist_done <= 1'b0;
      copy_bist_fail <= 1'b0;
      copy_bist_flags <= 12'd0;
      copy_arm <= 1'b0;
      copy_burst_len <= DEFAULT_BURST_LEN;
    end else if (take_status) begin
      copy_busy <= status_busy;
      copy_ready <= status_ready;
      copy_pending <= status_pending;
      copy_short_frame <= status_short_frame;
      copy_frame_index <= status_frame_index;
      copy_frame_count <= status_frame_count;
      copy_shift_x <= status_shift_x;
      copy_shift_y <= status_shift_y;
      copy_peak_x <= status_peak_x;
      copy_peak_y <= status_peak_y;
      copy_scatter_cycles <= status_scatter_cycles;
      copy_bist_done <= status_bist_done;
      copy_bist_fail <= status_bist_fail;
      copy_bist_flags <= status_bist_flags;
      copy_arm <= status_arm;
      copy_burst_len <= status_burst_len;
    end
  end

endmodule
