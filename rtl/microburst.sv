// Thermal super-resolution engine: ingest, registration, scatter, accumulation and readout.
module microburst
  import mb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  output logic        pix_in_ready,
  output logic [15:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  input  logic        pix_out_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  mb_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mb_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // CLOCK GATES
  logic cg_reg_enable;
  logic cg_scatter_enable;
  logic cg_bank_enable;
  logic cg_readout_enable;
  logic clk_reg;
  logic clk_scatter;
  logic clk_readout;
  logic clk_readout_spine_b;

  mb_clock_gate u_cg_reg (
    .clk         (clk),
    .enable      (cg_reg_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_reg)
  );

  mb_clock_gate u_cg_scatter (
    .clk         (clk),
    .enable      (cg_scatter_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_scatter)
  );

  mb_clock_gate u_cg_readout (
    .clk         (clk),
    .enable      (cg_readout_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_readout)
  );

  // The readout's registers in spine B take a gate of their own, so that neither branch crosses the vertical
  // channel.
  mb_clock_gate u_cg_readout_spine_b (
    .clk         (clk),
    .enable      (cg_readout_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_readout_spine_b)
  );

  // BIST BUS AND FLAGS
  logic [BIST_BUS_W-1:0] bist_bus;
  logic [11:0]           fail_flags;
  logic [11:0]           bist_flags;

  // INGEST
  logic        win_valid;
  logic        win_first;
  logic [13:0] win_data;
  logic        win_end;
  logic        window_end;
  logic        frame_start;
  logic        frame_cut;
  logic        roi_end;
  logic        fb_write_enable;
  logic [9:0]  fb_free_words;
  logic        fb_rd_req;
  logic [9:0]  fb_rd_addr;
  logic        fb_rd_gnt;
  logic        fb_rd_valid;
  logic [63:0] fb_rd_data;

  mb_ingest u_ingest (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_ready    (pix_in_ready),
    .win_valid       (win_valid),
    .win_first       (win_first),
    .win_data        (win_data),
    .win_end         (win_end),
    .frame_start     (frame_start),
    .frame_cut       (frame_cut),
    .roi_end         (roi_end),
    .fb_write_enable (fb_write_enable),
    .fb_free_words   (fb_free_words),
    .fb_rd_req       (fb_rd_req),
    .fb_rd_addr      (fb_rd_addr),
    .fb_rd_gnt       (fb_rd_gnt),
    .fb_rd_valid     (fb_rd_valid),
    .fb_rd_data      (fb_rd_data),
    .bist_bus        (bist_bus),
    .bist_fail       (fail_flags[9])
  );

  // PROJECTION
  logic        reduce_start;
  logic        reduce_done;
  logic        prep_valid;
  logic        prep_axis;
  logic [5:0]  prep_index;
  logic [11:0] prep_data;

  mb_project u_project (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_data     (win_data),
    .window_end   (window_end),
    .reduce_start (reduce_start),
    .prep_valid   (prep_valid),
    .prep_axis    (prep_axis),
    .prep_index   (prep_index),
    .prep_data    (prep_data),
    .reduce_done  (reduce_done),
    .bist_mode    (bist_mode),
    .bist_bus     (bist_bus),
    .bist_fail    (fail_flags[10])
  );

  // REGISTRATION
  logic        reg_start;
  logic        reg_is_reference;
  logic        reg_done;
  logic [10:0] shift_x;
  logic [10:0] shift_y;
  logic [11:0] peak_x;
  logic [11:0] peak_y;

  mb_register u_register (
    .clk          (clk_reg),
    .rst_n        (core_rst_n),
    .start        (reg_start),
    .is_reference (reg_is_reference),
    .prep_valid   (prep_valid),
    .prep_axis    (prep_axis),
    .prep_index   (prep_index),
    .prep_data    (prep_data),
    .done         (reg_done),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .peak_x       (peak_x),
    .peak_y       (peak_y),
    .bist_mode    (bist_mode),
    .bist_bus     (bist_bus),
    .bist_fail    (fail_flags[11])
  );

  // ACCUMULATION
  logic        scatter_start;
  logic [10:0] scatter_shift_x;
  logic [10:0] scatter_shift_y;
  logic        scatter_done;
  logic [15:0] scatter_cycles;
  logic [9:0]  fb_read_count;
  logic [8:0]  acc_sel;
  logic        acc_read;
  logic        acc_clear;
  logic [9:0]  acc_addr;
  logic [575:0] acc_data;

  mb_accum u_accum (
    .clk_scatter    (clk_scatter),
    .clk            (clk),
    .scatter_enable (cg_scatter_enable),
    .bank_enable    (cg_bank_enable),
    .scan_en        (scan_en),
    .rst_n          (core_rst_n),
    .scatter_start  (scatter_start),
    .shift_x        (scatter_shift_x),
    .shift_y        (scatter_shift_y),
    .scatter_done   (scatter_done),
    .scatter_cycles (scatter_cycles),
    .fb_read_count  (fb_read_count),
    .fb_rd_req      (fb_rd_req),
    .fb_rd_addr     (fb_rd_addr),
    .fb_rd_gnt      (fb_rd_gnt),
    .fb_rd_valid    (fb_rd_valid),
    .fb_rd_data     (fb_rd_data),
    .acc_sel        (acc_sel),
    .acc_read       (acc_read),
    .acc_clear      (acc_clear),
    .acc_addr       (acc_addr),
    .acc_data       (acc_data),
    .bist_mode      (bist_mode),
    .bist_bus       (bist_bus),
    .bist_fail      (fail_flags[8:0])
  );

  // READOUT
  logic clear_start;
  logic clear_done;
  logic readout_start;
  logic readout_done;

  mb_readout u_readout (
    .clk           (clk_readout),
    .clk_spine_b   (clk_readout_spine_b),
    .rst_n         (core_rst_n),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .readout_start (readout_start),
    .readout_done  (readout_done),
    .acc_sel       (acc_sel),
    .acc_read      (acc_read),
    .acc_clear     (acc_clear),
    .acc_addr      (acc_addr),
    .acc_data      (acc_data),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_ready (pix_out_ready)
  );

  // SEQUENCER
  logic        cfg_arm;
  logic [4:0]  cfg_burst_len;
  logic        core_idle;
  logic        status_busy;
  logic        status_ready;
  logic [3:0]  frame_index;
  logic [15:0] frame_count;
  logic        in_burst;
  logic        short_frame;

  mb_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_mode         (bist_mode),
    .cfg_arm           (cfg_arm),
    .cfg_burst_len     (cfg_burst_len),
    .frame_start       (frame_start),
    .frame_cut         (frame_cut),
    .win_end           (win_end),
    .roi_end           (roi_end),
    .fb_write_enable   (fb_write_enable),
    .fb_free_words     (fb_free_words),
    .reduce_start      (reduce_start),
    .reg_start         (reg_start),
    .reg_is_reference  (reg_is_reference),
    .reg_done          (reg_done),
    .shift_x           (shift_x),
    .shift_y           (shift_y),
    .scatter_start     (scatter_start),
    .scatter_shift_x   (scatter_shift_x),
    .scatter_shift_y   (scatter_shift_y),
    .scatter_done      (scatter_done),
    .fb_read_count     (fb_read_count),
    .readout_start     (readout_start),
    .readout_done      (readout_done),
    .clear_start       (clear_start),
    .clear_done        (clear_done),
    .cg_reg_enable     (cg_reg_enable),
    .cg_scatter_enable (cg_scatter_enable),
    .cg_bank_enable    (cg_bank_enable),
    .cg_readout_enable (cg_readout_enable),
    .busy              (status_busy),
    .ready             (status_ready),
    .frame_index       (frame_index),
    .frame_count       (frame_count),
    .in_burst          (in_burst),
    .short_frame       (short_frame),
    .idle              (core_idle)
  );

  // RING
  mb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .cfg_arm        (cfg_arm),
    .cfg_burst_len  (cfg_burst_len),
    .core_idle      (core_idle),
    .busy           (status_busy),
    .in_burst       (in_burst),
    .short_frame    (short_frame),
    .ready          (status_ready),
    .frame_index    (frame_index),
    .frame_count    (frame_count),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .peak_x         (peak_x),
    .peak_y         (peak_y),
    .scatter_cycles (scatter_cycles),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_flags     (bist_flags)
  );

  // BIST
  mb_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (bist_mode),
    .bist_bus   (bist_bus),
    .fail_flags (fail_flags),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_flags (bist_flags)
  );

  // SCAN
  // The chains are stitched in the layout flow, which reconnects these outputs.
  assign scan_out = 8'h00;

  // CHECKS
  // The projection counts the window's position from the first pixel's mark; the end of the window that it
  // counts is the ingest's in every cycle.
  window_end_agrees: assert property (@(posedge clk) disable iff (!core_rst_n) window_end == win_end);

endmodule
