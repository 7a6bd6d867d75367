// Registration of a frame against the reference by phase correlation of its two projections.
module mb_register
  import mb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  is_reference,
  input  logic                  prep_valid,
  input  logic                  prep_axis,
  input  logic [5:0]            prep_index,
  input  logic [11:0]           prep_data,
  output logic                  done,
  output logic [10:0]           shift_x,
  output logic [10:0]           shift_y,
  output logic [11:0]           peak_x,
  output logic [11:0]           peak_y,
  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FORWARD,
    CROSS,
    INVERSE,
    PEAK
  } phase_t;

  localparam int WRITE_DELAY = 6;   // pipe stage that loads the write of a butterfly
  localparam int CROSS_PERIOD = 12; // cycles per bin, set by the normalization

  phase_t      phase;
  logic        reference;
  logic [6:0]  sample_count;
  logic        transform;
  logic        inverse;
  logic        launch;
  logic        write_back;
  logic [6:0]  pipe;

  // butterfly order
  logic        slot;
  logic        launch_active;
  logic [2:0]  launch_stage;
  logic        launch_axis;
  logic [4:0]  launch_butterfly;
  logic        launch_last;
  logic [2:0]  write_stage;
  logic        write_axis;
  logic [4:0]  write_butterfly;
  logic        write_region;
  logic [4:0]  twiddle_index;
  logic [5:0]  launch_top;
  logic [5:0]  launch_bottom;
  logic [5:0]  write_top;
  logic [5:0]  write_bottom;

  // bin and sample order
  logic        bin_active;
  logic [6:0]  bin_count;
  logic [3:0]  bin_period;
  logic [6:0]  result_count;
  logic        scan_active;
  logic [6:0]  scan_count;

  // memory ports
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [23:0] a_din;
  logic [31:0] a_dout;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [23:0] b_din;
  logic [31:0] b_dout;

  // unit connections
  logic [23:0]        top_word;
  logic [23:0]        bottom_word;
  logic signed [24:0] product_sum;
  logic               result_valid;
  logic [23:0]        result_word;
  logic               peak_clear;
  logic               peak_done;

  // ADDRESS ORDER
  function automatic logic [5:0] bit_reverse(input logic [5:0] position);
    bit_reverse = {position[0], position[1], position[2], position[3], position[4], position[5]};
  endfunction

  // The top position of a butterfly is its index with a zero inserted at bit `stage`.
  function automatic logic [5:0] top_position(input logic [2:0] stage, input logic [4:0] butterfly);
    case (stage)
      3'd0:    top_position = {butterfly, 1'b0};
      3'd1:    top_position = {butterfly[4:1], 1'b0, butterfly[0]};
      3'd2:    top_position = {butterfly[4:2], 1'b0, butterfly[1:0]};
      3'd3:    top_position = {butterfly[4:3], 1'b0, butterfly[2:0]};
      3'd4:    top_position = {butterfly[4], 1'b0, butterfly[3:0]};
      default: top_position = {1'b0, butterfly};
    endcase
  endfunction

  function automatic logic [5:0] bottom_position(input logic [2:0] stage, input logic [4:0] butterfly);
    bottom_position = top_position(stage, butterfly) | (6'd1 << stage);
  endfunction

  // Twiddle j * (32 >> stage), where j is the butterfly index modulo 2^stage.
  function automatic logic [4:0] twiddle_of(input logic [2:0] stage, input logic [4:0] butterfly);
    case (stage)
      3'd0:    twiddle_of = 5'd0;
      3'd1:    twiddle_of = {butterfly[0], 4'd0};
      3'd2:    twiddle_of = {butterfly[1:0], 3'd0};
      3'd3:    twiddle_of = {butterfly[2:0], 2'd0};
      3'd4:    twiddle_of = {butterfly[3:0], 1'd0};
      default: twiddle_of = butterfly;
    endcase
  endfunction

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      reference <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LOAD;
            reference <= is_reference;
          end
        end
        LOAD: begin
          if (prep_valid && (sample_count == 7'd127)) begin
            phase <= FORWARD;
          end
        end
        FORWARD: begin
          if (!launch_active && (pipe == 7'd0)) begin
            phase <= reference ? PEAK : CROSS;
          end
        end
        CROSS: begin
          if (result_valid && (result_count == 7'd127)) begin
            phase <= INVERSE;
          end
        end
        INVERSE: begin
          if (!launch_active && (pipe == 7'd0)) begin
            phase <= PEAK;
          end
        end
        default: begin
          if (peak_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign transform = (phase == FORWARD) || (phase == INVERSE);
  assign inverse = (phase == INVERSE);

  // Each phase starts its own order from zero, and the pipe is empty at every change of phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 7'd0;
      slot <= 1'b0;
      launch_active <= 1'b0;
      launch_stage <= 3'd0;
      launch_axis <= 1'b0;
      launch_butterfly <= 5'd0;
      write_stage <= 3'd0;
      write_axis <= 1'b0;
      write_butterfly <= 5'd0;
      bin_active <= 1'b0;
      bin_count <= 7'd0;
      bin_period <= 4'd0;
      result_count <= 7'd0;
      scan_active <= 1'b0;
      scan_count <= 7'd0;
      pipe <= 7'd0;
    end else begin
      pipe <= {pipe[5:0], launch};

      // samples
      if (start) begin
        sample_count <= 7'd0;
      end else if ((phase == LOAD) && prep_valid) begin
        sample_count <= sample_count + 7'd1;
      end

      // butterflies
      if ((phase == LOAD) || (phase == CROSS)) begin
        slot <= 1'b0;
        launch_active <= 1'b1;
        launch_stage <= 3'd0;
        launch_axis <= 1'b0;
        launch_butterfly <= 5'd0;
      end else if (transform && launch_active) begin
        slot <= ~slot;
        if (launch) begin
          launch_butterfly <= launch_butterfly + 5'd1;
          if (launch_butterfly == 5'd31) begin
            launch_axis <= ~launch_axis;
            if (launch_axis) begin
              launch_stage <= launch_stage + 3'd1;
            end
          end
          if (launch_last) begin
            launch_active <= 1'b0;
          end
        end
      end

      if (write_back) begin
        write_butterfly <= write_butterfly + 5'd1;
        if (write_butterfly == 5'd31) begin
          write_axis <= ~write_axis;
          if (write_axis) begin
            write_stage <= (write_stage == 3'd5) ? 3'd0 : write_stage + 3'd1;
          end
        end
      end

      // bins
      if (phase == FORWARD) begin
        bin_active <= 1'b1;
        bin_count <= 7'd0;
        bin_period <= 4'd0;
      end else if ((phase == CROSS) && bin_active) begin
        bin_period <= (bin_period == 4'(CROSS_PERIOD - 1)) ? 4'd0 : bin_period + 4'd1;
        if (launch) begin
          bin_count <= bin_count + 7'd1;
          if (bin_count == 7'd127) begin
            bin_active <= 1'b0;
          end
        end
      end

      if ((phase == CROSS) && result_valid) begin
        result_count <= result_count + 7'd1;
      end

      // correlation samples
      if (phase == INVERSE) begin
        scan_active <= 1'b1;
        scan_count <= 7'd0;
      end else if ((phase == PEAK) && scan_active) begin
        scan_count <= scan_count + 7'd1;
        if (scan_count == 7'd127) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  assign launch_last = (launch_stage == 3'd5) && launch_axis && (launch_butterfly == 5'd31);

  always_comb begin
    case (phase)
      FORWARD: launch = launch_active && !slot;
      INVERSE: launch = launch_active && !slot;
      CROSS:   launch = bin_active && (bin_period == 4'd0);
      PEAK:    launch = scan_active;
      default: launch = 1'b0;
    endcase
  end

  // A butterfly's write is loaded seven cycles after its read, in the other half of the two-cycle slot, so a
  // read and a write never meet on a port.
  assign write_back = transform && pipe[WRITE_DELAY];

  // The inverse transform keeps position p at address bitrev(p), so the normalized bin k, which belongs at
  // position bitrev(k), stays in place at address k.
  assign launch_top = top_position(launch_stage, launch_butterfly);
  assign launch_bottom = bottom_position(launch_stage, launch_butterfly);
  assign write_top = top_position(write_stage, write_butterfly);
  assign write_bottom = bottom_position(write_stage, write_butterfly);
  assign write_region = reference && (write_stage == 3'd5);   // spectra of frame 0 go to the reference half

  always_ff @(posedge clk) begin
    if (launch) begin
      twiddle_index <= twiddle_of(launch_stage, launch_butterfly);
    end
  end

  // MEMORY PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
    end else begin
      a_men <= launch || write_back || ((phase == LOAD) && prep_valid) || ((phase == CROSS) && result_valid);
      a_wen <= write_back || ((phase == LOAD) && prep_valid) || ((phase == CROSS) && result_valid);
      a_ren <= launch;
      b_men <= (launch && (phase != PEAK)) || write_back;
      b_wen <= write_back;
      b_ren <= launch && (phase != PEAK);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      a_addr <= {1'b0, prep_axis, bit_reverse(prep_index)};
      a_din <= {12'd0, prep_data};
    end else if (write_back) begin
      a_addr <= {write_region, write_axis, inverse ? bit_reverse(write_top) : write_top};
      a_din <= top_word;
    end else if (phase == CROSS) begin
      a_addr <= result_valid ? {1'b0, result_count} : {1'b1, bin_count};
      a_din <= result_word;
    end else if (phase == PEAK) begin
      a_addr <= {1'b0, scan_count[6], bit_reverse(scan_count[5:0])};
    end else begin
      a_addr <= {1'b0, launch_axis, inverse ? bit_reverse(launch_top) : launch_top};
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      b_addr <= {write_region, write_axis, inverse ? bit_reverse(write_bottom) : write_bottom};
      b_din <= bottom_word;
    end else if (phase == CROSS) begin
      b_addr <= {1'b0, bin_count};
    end else begin
      b_addr <= {1'b0, launch_axis, inverse ? bit_reverse(launch_bottom) : launch_bottom};
    end
  end

  mb_sram_2p256x32 u_fftmem (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_men     (a_men),
    .a_wen     (a_wen),
    .a_ren     (a_ren),
    .a_addr    (a_addr),
    .a_din     ({8'd0, a_din}),
    .a_dout    (a_dout),
    .b_men     (b_men),
    .b_wen     (b_wen),
    .b_ren     (b_ren),
    .b_addr    (b_addr),
    .b_din     ({8'd0, b_din}),
    .b_dout    (b_dout),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // ARITHMETIC UNITS
  mb_fft u_fft (
    .clk             (clk),
    .rst_n           (rst_n),
    .butterfly_start (transform && pipe[1]),
    .twiddle_index   (twiddle_index),
    .inverse         (inverse),
    .cross_start     ((phase == CROSS) && pipe[2]),
    .a_word          (a_dout[23:0]),
    .b_word          (b_dout[23:0]),
    .top_word        (top_word),
    .bottom_word     (bottom_word),
    .product_sum     (product_sum)
  );

  mb_xpower u_xpower (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        ((phase == CROSS) && pipe[4]),
    .product_sum  (product_sum),
    .result_valid (result_valid),
    .result_word  (result_word)
  );

  assign peak_clear = (phase == FORWARD) && reference && !launch_active && (pipe == 7'd0);

  mb_peak u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .clear        (peak_clear),
    .sample_valid ((phase == PEAK) && pipe[2]),
    .sample_data  ($signed(a_dout[11:0])),
    .result_valid (peak_done),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .peak_x       (peak_x),
    .peak_y       (peak_y)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= peak_done;
    end
  end

  // CHECKS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> (phase == IDLE));

  samples_in_load: assert property (@(posedge clk) disable iff (!rst_n) prep_valid |-> (phase == LOAD));

  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(launch && write_back));

  bin_read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && launch));

endmodule
