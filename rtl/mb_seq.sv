// Burst sequencer: clear pass, frame capture, registration and scatter order, readout.
module mb_seq
  import mb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        cfg_arm,
  input  logic [4:0]  cfg_burst_len,

  input  logic        frame_start,
  input  logic        frame_cut,
  input  logic        win_end,
  input  logic        roi_end,
  output logic        fb_write_enable,
  output logic [9:0]  fb_free_words,

  output logic        reduce_start,
  output logic        reg_start,
  output logic        reg_is_reference,
  input  logic        reg_done,
  input  logic [10:0] shift_x,
  input  logic [10:0] shift_y,

  output logic        scatter_start,
  output logic [10:0] scatter_shift_x,
  output logic [10:0] scatter_shift_y,
  input  logic        scatter_done,
  input  logic [9:0]  fb_read_count,

  output logic        clear_start,
  input  logic        clear_done,
  output logic        readout_start,
  input  logic        readout_done,

  output logic        cg_reg_enable,
  output logic        cg_scatter_enable,
  output logic        cg_bank_enable,
  output logic        cg_readout_enable,

  output logic        busy,
  output logic        ready,
  output logic        idle,
  output logic [3:0]  frame_index,        // burst index of the last registered frame
  output logic [15:0] frame_count,        // starts of frame since reset, wrapping
  output logic        in_burst,
  output logic        short_frame         // a frame of the burst was cut short
);

  // Bit 1 of the state is busy, and any state but the clear pass is ready.
  typedef enum logic [1:0] {
    STATE_CLEAR   = 2'b00,
    STATE_IDLE    = 2'b01,
    STATE_BURST   = 2'b10,
    STATE_READOUT = 2'b11
  } state_t;

  state_t      state;
  logic        clear_request;
  logic [4:0]  burst_length;
  logic [4:0]  frames_taken;
  logic        roi_written;               // this frame's ROI is complete in the frame buffer
  logic        write_enable_sampled;      // fb_write_enable as the ingest saw it at frame_start
  logic        reg_running;
  logic [3:0]  reg_frame;                 // burst index of the frame being registered
  logic        scatter_pending;
  logic        scatter_running;
  logic [4:0]  scatters_started;
  logic [4:0]  scatters_done;
  logic        count_settling;
  logic        count_valid;

  logic        taking;
  logic        burst_begin;
  logic        frame_complete;
  logic        scatter_begin;
  logic        readout_begin;
  logic [5:0]  write_frame;
  logic [9:0]  free_words_next;
  logic        reg_active_next;
  logic        scatter_active_next;
  logic        clear_active_next;
  logic        readout_active_next;

  // EVENTS
  assign in_burst = state == STATE_BURST;
  assign taking = in_burst & (frames_taken < burst_length);
  assign burst_begin = (state == STATE_IDLE) & frame_start & write_enable_sampled;
  assign frame_complete = taking & win_end;
  assign scatter_begin = in_burst & scatter_pending & ~scatter_running;
  assign readout_begin = in_burst & (scatters_done == burst_length);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clear_request <= 1'b1;
      clear_start <= 1'b0;
      readout_start <= 1'b0;
      burst_length <= 5'd0;
    end else begin
      clear_request <= 1'b0;
      clear_start <= clear_request;
      readout_start <= readout_begin;
      case (state)
        STATE_CLEAR: begin
          if (clear_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (burst_begin) begin
            state <= STATE_BURST;
            burst_length <= cfg_burst_len;
          end
        end
        STATE_BURST: begin
          if (readout_begin) begin
            state <= STATE_READOUT;
          end
        end
        default: begin
          if (readout_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state[1];
  assign idle = ~state[1];
  assign ready = state != STATE_CLEAR;

  // FRAMES OF THE BURST
  // A start of frame before the window has ended restarts the same burst frame, and its ROI is written again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_write_enable <= 1'b0;
      write_enable_sampled <= 1'b0;
      frames_taken <= 5'd0;
      roi_written <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      if (frame_start) begin
        frame_count <= frame_count + 16'd1;
      end
      fb_write_enable <= ((state == STATE_IDLE) & cfg_arm) | taking;
      write_enable_sampled <= fb_write_enable;
      if (burst_begin) begin
        frames_taken <= 5'd0;
        roi_written <= 1'b0;
      end else begin
        if (frame_complete) begin
          frames_taken <= frames_taken + 5'd1;
        end
        if (frame_complete || (in_burst && frame_start)) begin
          roi_written <= 1'b0;
        end else if (taking && roi_end) begin
          roi_written <= 1'b1;
        end
      end
    end
  end

  // SHORT FRAMES
  // A cut in the cycle that begins a burst can only be of the burst's first frame, so it sets the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_frame <= 1'b0;
    end else if (burst_begin) begin
      short_frame <= frame_cut;
    end else if (taking && frame_cut) begin
      short_frame <= 1'b1;
    end
  end

  // REGISTRATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_start <= 1'b0;
      reg_start <= 1'b0;
      reg_is_reference <= 1'b0;
      reg_running <= 1'b0;
      reg_frame <= 4'd0;
      frame_index <= 4'd0;
    end else begin
      reduce_start <= frame_complete;
      reg_start <= frame_complete;
      if (frame_complete) begin
        reg_is_reference <= frames_taken == 5'd0;
        reg_frame <= 4'(frames_taken);
      end
      if (in_burst && reg_done) begin
        frame_index <= reg_frame;
      end
      reg_running <= reg_active_next;
    end
  end

  assign reg_active_next = frame_complete | (reg_running & ~reg_done);

  // SCATTER ORDER
  // The shift is held from the end of the registration until the scatter has latched it at its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scatter_pending <= 1'b0;
      scatter_running <= 1'b0;
      scatter_start <= 1'b0;
      scatter_shift_x <= 11'd0;
      scatter_shift_y <= 11'd0;
      scatters_started <= 5'd0;
      scatters_done <= 5'd0;
    end else begin
      scatter_start <= scatter_begin;
      if (burst_begin) begin
        scatters_started <= 5'd0;
        scatters_done <= 5'd0;
      end else begin
        if (scatter_begin) begin
          scatters_started <= scatters_started + 5'd1;
        end
        if (in_burst && scatter_done) begin
          scatters_done <= scatters_done + 5'd1;
        end
      end
      if (in_burst && reg_done) begin
        scatter_pending <= 1'b1;
        scatter_shift_x <= shift_x;
        scatter_shift_y <= shift_y;
      end else if (scatter_begin) begin
        scatter_pending <= 1'b0;
      end
      scatter_running <= scatter_active_next;
    end
  end

  assign scatter_active_next = scatter_begin | (scatter_running & ~scatter_done);

  // FRAME BUFFER WORDS
  // The frame being written may overwrite only what the scatter of the previous ROI has read. Until that
  // scatter has cleared its count (two cycles after its start) the previous frame's count is stale, so 0 applies.
  assign write_frame = 6'(frames_taken) + 6'(roi_written);

  always_comb begin
    if (!in_burst || (6'(scatters_done) == write_frame)) begin
      free_words_next = 10'(ROI_WORDS);
    end else if ((6'(scatters_started) == write_frame) && count_valid) begin
      free_words_next = fb_read_count;
    end else begin
      free_words_next = 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_settling <= 1'b0;
      count_valid <= 1'b0;
      fb_free_words <= 10'(ROI_WORDS);
    end else begin
      count_settling <= scatter_start;
      count_valid <= count_settling | (count_valid & ~scatter_done);
      fb_free_words <= free_words_next;
    end
  end

  // CLOCK GATE ENABLES
  // The enables are on during reset, so that memory test finds every group clocked from its first cycle.
  // A group stays on for the cycle after its done pulse, which lets the pulse fall.
  assign clear_active_next = (state == STATE_CLEAR) & ~clear_done;
  assign readout_active_next = readout_begin | ((state == STATE_READOUT) & ~readout_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_reg_enable <= 1'b1;
      cg_scatter_enable <= 1'b1;
      cg_bank_enable <= 1'b1;
      cg_readout_enable <= 1'b1;
    end else begin
      cg_reg_enable <= bist_mode | reg_active_next;
      cg_scatter_enable <= bist_mode | scatter_active_next;
      cg_bank_enable <= bist_mode | scatter_active_next | clear_active_next | readout_active_next;
      cg_readout_enable <= bist_mode | clear_active_next | readout_active_next;
    end
  end

endmodule
