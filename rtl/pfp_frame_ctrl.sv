// Frame controller: row windows, frame numbering and admission for all eight streams.
module pfp_frame_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  // Input banks
  input  logic [7:0]      row_start,
  input  logic [7:0]      row_sof,
  input  logic [7:0]      row_spaced,
  output logic [7:0]      row_forward,

  // Partition occupancy
  input  logic [7:0][4:0] sts_rows,

  // Committed settings
  input  logic            apply_ready,
  input  logic            held_enable,
  input  logic [8:0]      held_rows,   // FRAME_ROWS - 1
  output logic            apply_taken,

  // Frame events to every partition
  output logic            part_sof,
  output logic            part_apply,
  output logic            part_cut,
  output logic            part_eof,
  output logic [3:0]      part_frame,
  output logic [8:0]      part_row,

  // Status events
  output logic            event_frame,
  output logic            event_cut,
  output logic            event_dropped,
  output logic            event_short,
  output logic [7:0]      event_skew,
  output logic [7:0]      event_format
);

  localparam int SKEW_MAX = 4;
  localparam int ROW_PERIOD = 72;
  localparam int HIGH_MARK = 12;
  localparam int OPEN_MARK = 4;
  localparam logic [6:0] WINDOW_FREE = 7'(ROW_PERIOD - SKEW_MAX);

  // OCCUPANCY FLAGS
  logic [7:0][4:0] rows_seen;
  logic [7:0]      row_high;
  logic [7:0]      row_low;
  logic            rows_high;   // some row buffer at HIGH_MARK or above
  logic            rows_open;   // every row buffer at OPEN_MARK or below

  always_ff @(posedge clk) begin
    rows_seen <= sts_rows;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_high[k] = (rows_seen[k] >= 5'(HIGH_MARK));
      row_low[k] = (rows_seen[k] <= 5'(OPEN_MARK));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_high <= 1'b1;
      rows_open <= 1'b0;
    end else begin
      rows_high <= |row_high;
      rows_open <= &row_low;
    end
  end

  // WINDOW AND FRAME STATE
  logic [6:0] window_age;   // clocks since the window opened, saturating
  logic       window_sof;
  logic       window_admit;
  logic       frame_open;
  logic       frame_live;   // admitted and not cut
  logic       active_enable;
  logic [8:0] active_rows;
  logic       cut_pending;
  logic [3:0] frame_tag;
  logic [8:0] row_number;

  // ROW START DECISIONS
  logic       window_idle;
  logic       window_join;
  logic [7:0] start_good;
  logic [7:0] openers;
  logic [7:0] first_opener;
  logic       opening;
  logic       opening_sof;
  logic       kind_sof;
  logic [7:0] join_match;
  logic [7:0] start_late;
  logic [7:0] row_take;
  logic       load_settings;
  logic       enable_now;
  logic       admit_frame;
  logic       admit_now;
  logic       row_admitted;
  logic       frame_start;
  logic       frame_refused;
  logic       cut_now;
  logic       window_close;
  logic       eof_now;
  logic [7:0] forward_now;

  assign window_idle = (window_age == WINDOW_FREE);
  assign window_join = (window_age <= 7'(SKEW_MAX));
  assign start_good = row_start & row_spaced;

  // A plain row start opens a window only inside a frame, so a stray start
  // between frames cannot push the next frame's streams out of the skew bound.
  assign openers = window_idle ? (start_good & (row_sof | {8{frame_open}})) : 8'd0;
  assign opening = |openers;

  // Among streams that start on the same clock, the lowest numbered one sets
  // the kind of window, as if it had come first.
  assign first_opener = openers & (~openers + 8'd1);
  assign opening_sof = |(first_opener & row_sof);
  assign kind_sof = opening ? opening_sof : window_sof;

  always_comb begin
    join_match = 8'd0;
    if (opening) begin
      join_match = openers;
    end else if (window_join) begin
      join_match = start_good;
    end
    join_match = join_match & ~(row_sof ^ {8{kind_sof}});
  end

  assign start_late = (!window_idle && !window_join) ? start_good : 8'd0;

  // Admission
  assign load_settings = opening & opening_sof & apply_ready;
  assign enable_now = load_settings ? held_enable : active_enable;
  assign admit_frame = enable_now & rows_open;
  assign admit_now = opening_sof ? admit_frame : (frame_live & ~rows_high);
  assign row_admitted = opening ? admit_now : window_admit;
  assign frame_start = opening & opening_sof & admit_frame;
  assign frame_refused = opening & opening_sof & ~admit_frame;
  assign cut_now = opening & ~opening_sof & frame_live & rows_high;
  assign window_close = (window_age == 7'(SKEW_MAX + 1)) & frame_open & (row_number == active_rows);
  assign eof_now = (opening & opening_sof & frame_live) | cut_now | (window_close & frame_live);
  assign apply_taken = frame_start & apply_ready;

  assign row_take = join_match | start_late;
  assign forward_now = join_match & {8{row_admitted}};

  // WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_age <= WINDOW_FREE;
      window_sof <= 1'b0;
      window_admit <= 1'b0;
    end else if (opening) begin
      window_age <= 7'd1;
      window_sof <= opening_sof;
      window_admit <= admit_now;
    end else if (!window_idle) begin
      window_age <= window_age + 7'd1;
    end
  end

  // FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_live <= 1'b0;
      row_number <= 9'd0;
    end else if (opening && opening_sof) begin
      frame_open <= 1'b1;
      frame_live <= admit_frame;
      row_number <= 9'd0;
    end else if (opening) begin
      frame_live <= frame_live & ~cut_now;
      row_number <= row_number + 9'd1;
    end else if (window_close) begin
      frame_open <= 1'b0;
      frame_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
      active_rows <= 9'd511;
    end else if (load_settings) begin
      active_enable <= held_enable;
      active_rows <= held_rows;
    end
  end

  // Only admitted frames advance the tag, so the tags of rows still in the
  // buffers stay within the merge's modulo-16 ordering.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_tag <= 4'd0;
      cut_pending <= 1'b0;
    end else if (frame_start) begin
      frame_tag <= frame_tag + 4'd1;
      cut_pending <= 1'b0;
    end else if (cut_now) begin
      cut_pending <= 1'b1;
    end
  end

  // PARTITION EVENTS
  // The decision is registered twice on its way out: the banks sit up to
  // 400 um from the controller, so the trip out and back takes two clocks.
  logic       sof_event;
  logic       apply_event;
  logic       cut_event;
  logic       eof_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_event <= 1'b0;
      apply_event <= 1'b0;
      cut_event <= 1'b0;
      eof_event <= 1'b0;
      row_forward <= 8'd0;
      part_sof <= 1'b0;
      part_apply <= 1'b0;
      part_cut <= 1'b0;
      part_eof <= 1'b0;
    end else begin
      sof_event <= frame_start;
      apply_event <= apply_taken;
      cut_event <= frame_start & cut_pending;
      eof_event <= eof_now;
      row_forward <= forward_now;
      part_sof <= sof_event;
      part_apply <= apply_event;
      part_cut <= cut_event;
      part_eof <= eof_event;
    end
  end

  always_ff @(posedge clk) begin
    part_frame <= frame_tag;
    part_row <= row_number;
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_frame <= 1'b0;
      event_cut <= 1'b0;
      event_dropped <= 1'b0;
      event_short <= 1'b0;
      event_skew <= 8'd0;
      event_format <= 8'd0;
    end else begin
      event_frame <= frame_start;
      event_cut <= cut_now;
      event_dropped <= frame_refused;
      event_short <= opening & opening_sof & frame_open;
      event_skew <= start_late;
      event_format <= row_start & ~row_take;
    end
  end

endmodule
