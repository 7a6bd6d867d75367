// Accumulation: scatter with its lanes, crossbar and the nine accumulator banks.
module mb_accum
  import mb_pkg::*;
(
  input  logic                  clk,             // free clock, ahead of every gate of the unit
  input  logic                  clk_scatter,     // gated clock of the scatter and the crossbar's controls
  input  logic                  scatter_enable,  // enable of the scatter's gate
  input  logic                  bank_enable,     // enable of the banks' gates
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  scatter_start,
  input  logic [10:0]           shift_x,
  input  logic [10:0]           shift_y,
  output logic                  scatter_done,
  output logic [15:0]           scatter_cycles,
  output logic [9:0]            fb_read_count,
  output logic                  fb_rd_req,
  output logic [9:0]            fb_rd_addr,
  input  logic                  fb_rd_gnt,
  input  logic                  fb_rd_valid,
  input  logic [63:0]           fb_rd_data,
  input  logic [BANKS-1:0]      acc_sel,
  input  logic                  acc_read,
  input  logic                  acc_clear,
  input  logic [9:0]            acc_addr,
  output logic [64*BANKS-1:0]   acc_data,
  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic [BANKS-1:0]      bist_fail
);

  logic                   pixel_accept;
  logic                   pixel_valid;
  logic                   pixel_slot;
  logic                   pixel_row_start;
  logic                   pixel_last;
  logic [6:0]             quotient_x;
  logic [1:0]             remainder_x;
  logic [6:0]             quotient_y;
  logic [1:0]             remainder_y;
  logic [LANES-1:0][7:0]  lane_weight;
  logic [LANES-1:0][21:0] lane_value;

  logic [1:0]             bank_pixel_valid;   // copies for banks 0 to 4 and for banks 5 to 8
  logic [1:0]             bank_pixel_slot;
  logic [1:0]             bank_pixel_row_start;
  logic [1:0]             bank_pixel_last;
  logic [1:0][13:0]       bank_base;
  logic [BANKS-1:0]       tap_valid;
  logic [BANKS-1:0][7:0]  tap_weight;
  logic [BANKS-1:0][21:0] tap_value;

  logic [BANKS-1:0]       pixel_written;
  logic [BANKS-1:0]       last_written;

  // SCATTER AND LANES
  mb_scatter u_scatter (
    .clk            (clk_scatter),
    .clk_free       (clk),
    .enable         (scatter_enable),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .scatter_start  (scatter_start),
    .shift_x        (shift_x),
    .shift_y        (shift_y),
    .scatter_cycles (scatter_cycles),
    .fb_read_count  (fb_read_count),
    .fb_rd_req      (fb_rd_req),
    .fb_rd_addr     (fb_rd_addr),
    .fb_rd_gnt      (fb_rd_gnt),
    .fb_rd_valid    (fb_rd_valid),
    .fb_rd_data     (fb_rd_data),
    .pixel_accept   (pixel_accept),
    .pixel_valid    (pixel_valid),
    .pixel_slot     (pixel_slot),
    .pixel_row_start (pixel_row_start),
    .pixel_last     (pixel_last),
    .quotient_x     (quotient_x),
    .remainder_x    (remainder_x),
    .quotient_y     (quotient_y),
    .remainder_y    (remainder_y),
    .lane_weight    (lane_weight),
    .lane_value     (lane_value)
  );

  // CROSSBAR
  mb_xbar u_xbar (
    .clk              (clk_scatter),
    .clk_free         (clk),
    .enable           (scatter_enable),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .pixel_valid      (pixel_valid),
    .pixel_slot       (pixel_slot),
    .pixel_row_start  (pixel_row_start),
    .pixel_last       (pixel_last),
    .quotient_x       (quotient_x),
    .remainder_x      (remainder_x),
    .quotient_y       (quotient_y),
    .remainder_y      (remainder_y),
    .lane_weight      (lane_weight),
    .lane_value       (lane_value),
    .bank_pixel_valid (bank_pixel_valid),
    .bank_pixel_slot  (bank_pixel_slot),
    .bank_pixel_row_start (bank_pixel_row_start),
    .bank_pixel_last  (bank_pixel_last),
    .bank_base        (bank_base),
    .tap_valid        (tap_valid),
    .tap_weight       (tap_weight),
    .tap_value        (tap_value)
  );

  // BANKS
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    mb_bank #(
      .COLUMN (i % 3),
      .ROW    (i / 3)
    ) u_bank (
      .clk           (clk),
      .enable        (bank_enable),
      .scan_en       (scan_en),
      .rst_n         (rst_n),
      .pixel_valid   (bank_pixel_valid[i / 5]),
      .pixel_slot    (bank_pixel_slot[i / 5]),
      .pixel_row_start (bank_pixel_row_start[i / 5]),
      .pixel_last    (bank_pixel_last[i / 5]),
      .base          (bank_base[i / 5]),
      .tap_valid     (tap_valid[i]),
      .tap_weight    (tap_weight[i]),
      .tap_value     (tap_value[i]),
      .pixel_written (pixel_written[i]),
      .last_written  (last_written[i]),
      .acc_sel       (acc_sel[i]),
      .acc_read      (acc_read),
      .acc_clear     (acc_clear),
      .acc_addr      (acc_addr),
      .acc_data      (acc_data[64 * i +: 64]),
      .bist_mode     (bist_mode),
      .bist_bus      (bist_bus),
      .bist_fail     (bist_fail[i])
    );
  end

  // Every bank runs the same schedule, so bank 0 tells when the frame's last write has been made.
  assign scatter_done = last_written[0];

`ifndef SYNTHESIS
  // CHECKS
  int unsigned cycle;
  int unsigned accept_cycles [$];
  int unsigned latency_min;
  int unsigned latency_max;

  lockstep: assert property (@(posedge clk) disable iff (!rst_n)
    ((pixel_written == '0) || (pixel_written == '1)) && ((last_written == '0) || (last_written == '1)));

  initial begin
    cycle = 0;
    latency_min = 0;
    latency_max = 0;
  end

  // Latency counts cycles of the free clock from the edge that loads a pixel into the scatter to the edge of
  // its write slot in the banks. A flag of the scatter or of a bank is new at an edge only if that unit's clock
  // ran at the edge before.
  logic scatter_ran;
  logic bank_ran;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_cycles.delete();
      scatter_ran <= 1'b0;
      bank_ran <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      scatter_ran <= scatter_enable;
      bank_ran <= bank_enable;
      if (pixel_accept && scatter_ran) begin
        accept_cycles.push_back(cycle);
      end
      if (pixel_written[0] && bank_ran) begin
        written_after_accept: assert (accept_cycles.size() > 0);
        latency_limit: assert (cycle - accept_cycles[0] <= 10);
        if ((latency_max == 0) || (cycle - accept_cycles[0] < latency_min)) begin
          latency_min <= cycle - accept_cycles[0];
        end
        if (cycle - accept_cycles[0] > latency_max) begin
          latency_max <= cycle - accept_cycles[0];
        end
        accept_cycles.pop_front();
      end
    end
  end
`endif

endmodule
