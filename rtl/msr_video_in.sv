// Video input pins, stream checks and the pixel side's frame control.
module msr_video_in
  import msr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // STREAM PINS
  input  logic [35:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tuser,
  input  logic               s_axis_tlast,

  // CONFIGURATION
  input  msr_config_t        cfg,
  input  logic               cfg_ready,
  input  logic               cfg_size_changed,
  output logic               frame_start,
  output logic [6:0]         grid_nc,          // node columns of the active size
  output logic [5:0]         grid_nr,          // node rows

  // PIXEL PATH
  output logic [35:0]        pin_data,         // stage 0
  output logic               beat_valid,       // stage 1
  output logic               beat_sof,
  output logic               beat_last,
  output logic [35:0]        beat_data,
  output logic               beat_enhance,     // stage 2
  output logic               beat_mark,        // stage 2, R counts for the histogram

  // BANK SIDE
  output logic               pos_valid,        // stage 1
  output logic [11:0]        pos_x,
  output logic [10:0]        pos_y,
  output logic               dec_valid,        // stage 3
  output logic [11:0]        dec_x,
  output logic [10:0]        dec_y,
  output logic               frame_abort,
  input  logic               dec_done,
  output logic               engine_start,
  output logic               engine_abort,
  input  logic               engine_busy,
  input  logic               engine_done,

  // STATISTICS
  output logic               stats_start,
  output logic               stats_hist_ok,
  input  logic               stats_busy,
  input  logic               stats_done,
  input  logic               stats_ok,
  input  logic signed [17:0] stats_p1,
  input  logic signed [17:0] stats_p99,
  input  logic [15:0]        stats_gain,

  // STATUS
  output msr_status_t        status_live,
  output logic               ev_overrun,
  output logic               ev_line_error,
  output logic               ev_short_frame,
  output logic               ev_extra_line,
  output logic               snap_request
);

  // The statistics start this many clocks after a frame's last beat was at stage 0. That
  // beat's R is in its bin 15 clocks after stage 0, ahead of the first bin read.
  localparam logic [4:0] TAIL_CLOCKS = 5'd16;

  // PIN REGISTERS
  logic pin_valid;
  logic pin_user;
  logic pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_user  <= 1'b0;
      pin_last  <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      pin_user  <= s_axis_tuser;
      pin_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
  end

  // FRAME STATE
  logic        pos_sof;                 // tuser beat at stage 1
  logic        started;                 // a tuser has been taken since the reload
  logic        in_error;                // pass-through after a stream error
  logic        frame_ended;             // configured last line done
  logic [11:0] x_count;
  logic [10:0] y_count;
  logic        surr_valid;
  logic        stat_valid;
  logic        frame_enhanced;
  logic        frame_r_valid;
  logic        dec_wait;                // good frame ended, engine start pending
  logic        tail_wait;               // good frame ended, statistics start pending
  logic [4:0]  tail_count;
  logic        stat_pending;            // statistics of a valid histogram running
  logic [1:0]  fetch_wait;              // clocks after engine_done
  logic [15:0] frame_count;

  // BEAT CHECKS
  logic        accept;
  logic        checking;
  logic [11:0] beat_x;
  logic [10:0] beat_y;
  logic        line_end;
  logic        last_line;
  logic        line_error;
  logic        extra_line;
  logic        short_frame;
  logic        overrun;
  logic        stream_error;
  logic        good_beat;
  logic        frame_end;
  logic        tail_fire;
  logic        frame_abort_now;

  assign frame_start  = pin_valid & pin_user & cfg_ready;
  assign accept       = pin_valid & cfg_ready & (started | pin_user);
  assign checking     = started & !in_error & !frame_ended;
  assign beat_x       = pin_user ? 12'd0 : x_count;
  assign beat_y       = pin_user ? 11'd0 : y_count;
  assign line_end     = beat_x == cfg.width - 12'd1;
  assign last_line    = beat_y == cfg.height - 11'd1;
  assign line_error   = accept & (pin_user | checking) & (pin_last != line_end);
  assign extra_line   = accept & !pin_user & started & !in_error & frame_ended;
  assign short_frame  = frame_start & checking;
  assign overrun      = frame_start & (engine_busy | engine_done | (|fetch_wait) | engine_start | dec_wait | stats_busy | stats_start | tail_wait);
  assign stream_error = line_error | extra_line | short_frame;
  assign good_beat    = accept & (pin_user | checking) & !line_error;
  assign frame_end    = good_beat & !pin_user & pin_last & last_line;
  assign tail_fire    = tail_wait & (tail_count == 5'd0);

  // A short frame needs no abort, because its tuser starts the next frame everywhere.
  assign frame_abort_now = line_error | extra_line;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      in_error    <= 1'b0;
      frame_ended <= 1'b0;
      x_count     <= 12'd0;
      y_count     <= 11'd0;
    end else if (accept) begin
      if (pin_user) begin
        started     <= 1'b1;
        in_error    <= line_error;
        frame_ended <= 1'b0;
        x_count     <= 12'd1;
        y_count     <= 11'd0;
      end else if (line_error | extra_line) begin
        in_error <= 1'b1;
      end else if (checking & pin_last) begin
        x_count     <= 12'd0;
        y_count     <= y_count + 11'd1;
        frame_ended <= last_line;
      end else if (checking) begin
        x_count <= x_count + 12'd1;
      end
    end
  end

  // FRAME MODE
  // The size change of a set applied at this tuser shows one clock later, so the mode is
  // taken while the tuser beat is at stage 1.
  logic surr_now;
  logic stat_now;
  logic enhance_now;
  logic r_valid_now;

  assign surr_now    = surr_valid & !cfg_size_changed;
  assign stat_now    = stat_valid & !cfg_size_changed;
  assign enhance_now = pos_sof ? cfg.enable & surr_now & stat_now : frame_enhanced;
  assign r_valid_now = pos_sof ? surr_now : frame_r_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enhanced <= 1'b0;
      frame_r_valid  <= 1'b0;
    end else begin
      if (stream_error) begin
        frame_enhanced <= 1'b0;
      end else if (pos_sof) begin
        frame_enhanced <= enhance_now;
      end
      if (pos_sof) begin
        frame_r_valid <= r_valid_now;
      end
    end
  end

  // VALIDITY FLAGS
  // The upsampler fetches the first line's window columns on engine_done, and they reach its
  // node registers 9 clocks later. A tuser at the pin register in the clock of engine_done or
  // in the two after it would load the window at stage 6 ahead of them, so it is an overrun.
  logic clear_flags;

  assign clear_flags = stream_error | overrun | (pos_sof & cfg_size_changed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 2'b00;
    end else begin
      fetch_wait <= {fetch_wait[0], engine_done};
    end
  end

  // engine_abort follows an error or overrun by one clock, and a run that finished in the
  // clock of the error still raises engine_done in that clock, so such a done is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surr_valid   <= 1'b0;
      stat_valid   <= 1'b0;
      stat_pending <= 1'b0;
    end else begin
      if (clear_flags) begin
        surr_valid <= 1'b0;
      end else if (engine_done & !engine_abort) begin
        surr_valid <= 1'b1;
      end

      if (clear_flags) begin
        stat_valid <= 1'b0;
      end else if (tail_fire & !frame_r_valid) begin
        stat_valid <= 1'b0;
      end else if (stats_done & stats_ok & stat_pending) begin
        stat_valid <= 1'b1;
      end

      if (clear_flags | stats_done) begin
        stat_pending <= 1'b0;
      end else if (tail_fire & frame_r_valid) begin
        stat_pending <= 1'b1;
      end
    end
  end

  // END OF FRAME
  // Only a frame that ended without error starts the engine and the statistics. An error
  // or overrun before the start cancels both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_wait      <= 1'b0;
      tail_wait     <= 1'b0;
      tail_count    <= 5'd0;
      engine_start  <= 1'b0;
      engine_abort  <= 1'b0;
      frame_abort   <= 1'b0;
      stats_start   <= 1'b0;
      stats_hist_ok <= 1'b0;
    end else begin
      engine_start  <= dec_wait & dec_done & !clear_flags;
      engine_abort  <= stream_error | overrun;
      frame_abort   <= frame_abort_now;
      stats_start   <= tail_fire & !clear_flags;
      stats_hist_ok <= tail_fire & !clear_flags & frame_r_valid;

      if (clear_flags | dec_done) begin
        dec_wait <= 1'b0;
      end else if (frame_end) begin
        dec_wait <= 1'b1;
      end

      if (clear_flags | tail_fire) begin
        tail_wait <= 1'b0;
      end else if (frame_end) begin
        tail_wait  <= 1'b1;
        tail_count <= TAIL_CLOCKS;
      end else if (tail_wait) begin
        tail_count <= tail_count - 5'd1;
      end
    end
  end

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof   <= 1'b0;
      beat_last  <= 1'b0;
      pos_valid  <= 1'b0;
      pos_sof    <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_sof   <= accept & pin_user;
      beat_last  <= accept & pin_last;
      pos_valid  <= good_beat;
      pos_sof    <= good_beat & pin_user;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pin_data;
    pos_x     <= beat_x;
    pos_y     <= beat_y;
  end

  // STAGE 2
  // A stream error also clears the decimator's beats still on their way, so none arrives
  // after frame_abort.
  logic        dec_valid_early;
  logic [11:0] dec_x_early;
  logic [10:0] dec_y_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_enhance    <= 1'b0;
      beat_mark       <= 1'b0;
      dec_valid_early <= 1'b0;
    end else begin
      beat_enhance    <= pos_valid & enhance_now;
      beat_mark       <= pos_valid & r_valid_now;
      dec_valid_early <= pos_valid & !frame_abort_now;
    end
  end

  always_ff @(posedge clk) begin
    dec_x_early <= pos_x;
    dec_y_early <= pos_y;
  end

  // STAGE 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dec_valid_early & !frame_abort_now;
    end
  end

  always_ff @(posedge clk) begin
    dec_x <= dec_x_early;
    dec_y <= dec_y_early;
  end

  // GRID SIZE
  // HEIGHT is a multiple of 16, so a partial last tile row shows in bit 4 alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_nc <= 7'd0;
      grid_nr <= 6'd0;
    end else begin
      grid_nc <= cfg.width[11:5];
      grid_nr <= cfg.height[10:5] + 6'(cfg.height[4]);
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overrun     <= 1'b0;
      ev_line_error  <= 1'b0;
      ev_short_frame <= 1'b0;
      ev_extra_line  <= 1'b0;
      snap_request   <= 1'b0;
      frame_count    <= 16'd0;
    end else begin
      ev_overrun     <= overrun;
      ev_line_error  <= line_error;
      ev_short_frame <= short_frame;
      ev_extra_line  <= extra_line;
      snap_request   <= stats_done;
      if (frame_start) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  always_comb begin
    status_live             = '0;
    status_live.surr_valid  = surr_valid;
    status_live.stat_valid  = stat_valid;
    status_live.enhancing   = frame_enhanced;
    status_live.frame_count = frame_count;
    status_live.p1          = stats_p1;
    status_live.p99         = stats_p99;
    status_live.gain        = stats_gain;
  end

endmodule
