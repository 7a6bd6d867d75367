// Ring unit: the ring node and the configuration and status transfers to the core.
module mb_ring
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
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
  input  logic [11:0] bist_flags
);

  // Configuration transfer, ring to core
  logic        config_request;
  logic        config_acknowledge;
  logic        config_arm;
  logic [4:0]  config_burst_len;

  // Status transfer, core to ring
  logic        status_request;
  logic        status_acknowledge;
  logic        status_restore;
  logic        status_busy;
  logic        status_ready;
  logic        status_pending;
  logic        status_short_frame;
  logic [3:0]  status_frame_index;
  logic [15:0] status_frame_count;
  logic [10:0] status_shift_x;
  logic [10:0] status_shift_y;
  logic [11:0] status_peak_x;
  logic [11:0] status_peak_y;
  logic [15:0] status_scatter_cycles;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic [11:0] status_bist_flags;
  logic        status_arm;
  logic [4:0]  status_burst_len;

  // RING CLOCK DOMAIN
  mb_ring_node u_node (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .core_rst_n            (core_rst_n),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_in_sof           (ring_in_sof),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_sof          (ring_out_sof),
    .config_request        (config_request),
    .config_acknowledge    (config_acknowledge),
    .config_arm            (config_arm),
    .config_burst_len      (config_burst_len),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_restore        (status_restore),
    .status_busy           (status_busy),
    .status_ready          (status_ready),
    .status_pending        (status_pending),
    .status_short_frame    (status_short_frame),
    .status_frame_index    (status_frame_index),
    .status_frame_count    (status_frame_count),
    .status_shift_x        (status_shift_x),
    .status_shift_y        (status_shift_y),
    .status_peak_x         (status_peak_x),
    .status_peak_y         (status_peak_y),
    .status_scatter_cycles (status_scatter_cycles),
    .status_bist_done      (status_bist_done),
    .status_bist_fail      (status_bist_fail),
    .status_bist_flags     (status_bist_flags),
    .status_arm            (status_arm),
    .status_burst_len      (status_burst_len)
  );

  // CORE CLOCK DOMAIN
  mb_ring_core u_core (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .ring_rst_n            (ring_rst_n),
    .cfg_arm               (cfg_arm),
    .cfg_burst_len         (cfg_burst_len),
    .core_idle             (core_idle),
    .busy                  (busy),
    .in_burst              (in_burst),
    .short_frame           (short_frame),
    .ready                 (ready),
    .frame_index           (frame_index),
    .frame_count           (frame_count),
    .shift_x               (shift_x),
    .shift_y               (shift_y),
    .peak_x                (peak_x),
    .peak_y                (peak_y),
    .scatter_cycles        (scatter_cycles),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_flags            (bist_flags),
    .config_request        (config_request),
    .config_acknowledge    (config_acknowledge),
    .config_arm            (config_arm),
    .config_burst_len      (config_burst_len),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_restore        (status_restore),
    .status_busy           (status_busy),
    .status_ready          (status_ready),
    .status_pending        (status_pending),
    .status_short_frame    (status_short_frame),
    .status_frame_index    (status_frame_index),
    .status_frame_count    (status_frame_count),
    .status_shift_x        (status_shift_x),
    .status_shift_y        (status_shift_y),
    .status_peak_x         (status_peak_x),
    .status_peak_y         (status_peak_y),
    .status_scatter_cycles (status_scatter_cycles),
    .status_bist_done      (status_bist_done),
    .status_bist_fail      (status_bist_fail),
    .status_bist_flags     (status_bist_flags),
    .status_arm            (status_arm),
    .status_burst_len      (status_burst_len)
  );

endmodule
