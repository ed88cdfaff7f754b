// Photon-counting frame processor partition for one 128-column strip.
module pfp_part #(
  parameter int BASELINE_UNITS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [8:0]  pix_row,
  input  logic [3:0]  pix_frame,
  input  logic        pix_sof,
  input  logic        pix_apply,
  input  logic        pix_cut,
  input  logic        pix_eof,
  output logic [15:0] cnt_data,
  output logic        cnt_valid,
  input  logic        cnt_ready,
  output logic        cnt_last,
  output logic        cnt_first,
  output logic        cnt_flag,
  output logic [3:0]  cnt_frame,
  output logic [8:0]  cnt_row,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [4:0]  sts_rows,
  output logic        sts_pending,
  output logic [2:0]  sts_held,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int UNITS     = BASELINE_UNITS;
  localparam int UNIT_BITS = (UNITS > 1) ? $clog2(UNITS) : 1;
  localparam int MAX_COUNT = 128 / UNITS;

  // RESET
  // The pin registers take core_rst_n directly, everything else its
  // registered copy, so an input in the first clock after reset is kept.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // Scan is inserted after synthesis, and the reset is synchronous here, so
  // test_mode has no use inside the partition.
  logic [4:0] unused_test;

  assign unused_test = {test_mode, scan_in};
  assign scan_out    = '0;

  // INPUT STAGE
  logic        row_start;
  logic [3:0]  row_frame;
  logic [8:0]  row_number;
  logic        row_cut;
  logic        row_end;
  logic        row_malformed;
  logic        frame_open;
  logic        frame_apply;
  logic        frame_end;
  logic [31:0] compare_pixels;
  logic        compare_valid;
  logic        compare_in_row;
  logic [5:0]  compare_beat;
  logic        compare_above;
  logic        accumulate_valid;
  logic        accumulate_in_row;
  logic [5:0]  accumulate_beat;

  pfp_input_stage u_input (
    .clk            (core_clk),
    .pin_rst_n      (core_rst_n),
    .rst_n          (rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sol        (pix_sol),
    .pix_row        (pix_row),
    .pix_frame      (pix_frame),
    .pix_sof        (pix_sof),
    .pix_apply      (pix_apply),
    .pix_cut        (pix_cut),
    .pix_eof        (pix_eof),
    .row_start      (row_start),
    .row_frame      (row_frame),
    .row_number     (row_number),
    .row_cut        (row_cut),
    .row_end        (row_end),
    .row_malformed  (row_malformed),
    .frame_open     (frame_open),
    .frame_apply    (frame_apply),
    .frame_end      (frame_end),
    .compare_pixels (compare_pixels),
    .compare_valid  (compare_valid),
    .compare_in_row (compare_in_row),
    .compare_beat   (compare_beat),
    .compare_above  (compare_above),
    .accumulate_valid  (accumulate_valid),
    .accumulate_in_row (accumulate_in_row),
    .accumulate_beat   (accumulate_beat)
  );

  // SETTINGS
  logic        row_accept;
  logic        row_apply;
  logic        second_idle;
  logic        threshold_load;
  logic        energy_load;
  logic [15:0] hit_threshold;
  logic [7:0]  min_count;
  logic [2:0]  filter_shift;
  logic [7:0]  filter_clamp;
  logic [15:0] cluster_threshold;
  logic [15:0] energy_recip;
  logic        pending;

  pfp_part_settings u_settings (
    .clk               (core_clk),
    .pin_rst_n         (core_rst_n),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .frame_open        (frame_open),
    .frame_apply       (frame_apply),
    .row_start         (row_start),
    .row_accept        (row_accept),
    .second_idle       (second_idle),
    .threshold_load    (threshold_load),
    .energy_load       (energy_load),
    .row_apply         (row_apply),
    .hit_threshold     (hit_threshold),
    .min_count         (min_count),
    .filter_shift      (filter_shift),
    .filter_clamp      (filter_clamp),
    .cluster_threshold (cluster_threshold),
    .energy_recip      (energy_recip),
    .pending           (pending)
  );

  // FIRST PASS
  logic [19:0]         baselines [UNITS];
  logic [15:0]         lane_baseline [2];
  logic [15:0]         samples [2];
  logic [1:0]          keep;
  logic [63:0]         words [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (UNITS == 4) begin : g_split
      assign lane_baseline[lane] = compare_beat[5] ? baselines[2*lane+1][19:4] : baselines[2*lane][19:4];
    end else if (UNITS == 2) begin : g_own
      assign lane_baseline[lane] = baselines[lane][19:4];
    end else begin : g_shared
      assign lane_baseline[lane] = baselines[0][19:4];
    end

    pfp_first_pass u_first (
      .clk           (core_clk),
      .pixel         (compare_pixels[16*lane +: 16]),
      .pixel_valid   (compare_valid),
      .in_row        (compare_in_row),
      .above_present (compare_above),
      .hit_threshold (hit_threshold),
      .baseline      (lane_baseline[lane]),
      .accumulate_valid (accumulate_valid),
      .accumulate_beat  (accumulate_beat),
      .sample        (samples[lane]),
      .keep          (keep[lane]),
      .word          (words[lane])
    );
  end

  // BASELINE UNITS
  logic                current_stored;
  logic [3:0]          current_slot;
  logic [UNITS-1:0]    sub_write;
  logic [16*UNITS-1:0] sub_values;
  logic [UNITS-1:0]    held;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic sample_valid;
    logic segment_first;
    logic segment_last;
    logic subtrahend_valid;

    if (UNITS == 4) begin : g_half
      assign sample_valid  = accumulate_in_row & (accumulate_beat[5] == unit[0]);
      assign segment_first = accumulate_beat[4:0] == 5'd0;
      assign segment_last  = accumulate_beat[4:0] == 5'd31;
    end else begin : g_row
      assign sample_valid  = accumulate_in_row;
      assign segment_first = accumulate_beat == 6'd0;
      assign segment_last  = accumulate_beat == 6'd63;
    end

    if (UNITS == 1) begin : g_both
      pfp_baseline_unit #(
        .LANES     (2),
        .MAX_COUNT (MAX_COUNT)
      ) u_baseline (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .sample_valid     (sample_valid),
        .segment_first    (segment_first),
        .segment_last     (segment_last),
        .samples          ({samples[1], samples[0]}),
        .keep             (keep),
        .min_count        (min_count),
        .shift            (filter_shift),
        .clamp            (filter_clamp),
        .baseline         (baselines[unit]),
        .subtrahend_valid (subtrahend_valid),
        .subtrahend       (sub_values[16*unit +: 16]),
        .held             (held[unit])
      );
    end else begin : g_lane
      localparam int LANE = (UNITS == 4) ? unit / 2 : unit;

      pfp_baseline_unit #(
        .LANES     (1),
        .MAX_COUNT (MAX_COUNT)
      ) u_baseline (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .sample_valid     (sample_valid),
        .segment_first    (segment_first),
        .segment_last     (segment_last),
        .samples          (samples[LANE]),
        .keep             (keep[LANE]),
        .min_count        (min_count),
        .shift            (filter_shift),
        .clamp            (filter_clamp),
        .baseline         (baselines[unit]),
        .subtrahend_valid (subtrahend_valid),
        .subtrahend       (sub_values[16*unit +: 16]),
        .held             (held[unit])
      );
    end

    assign sub_write[unit] = subtrahend_valid & current_stored;
  end

  // ROW QUEUE
  logic       head_ready;
  logic [3:0] head_slot;
  logic [3:0] head_frame;
  logic [8:0] head_number;
  logic       head_flag;
  logic       head_apply;
  logic       head_end;
  logic       flush_request;
  logic       queue_empty;
  logic [4:0] occupancy;
  logic       pop;
  logic       flush_taken;
  logic       release_slot;

  // The last unit's segment ends at beat 63, so its result completes the row.
  pfp_row_queue u_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .row_start      (row_start),
    .row_frame      (row_frame),
    .row_number     (row_number),
    .row_cut        (row_cut),
    .row_apply      (row_apply),
    .row_end        (row_end),
    .row_malformed  (row_malformed),
    .frame_end      (frame_end),
    .row_ready      (g_unit[UNITS-1].subtrahend_valid),
    .pop            (pop),
    .release_slot   (release_slot),
    .flush_taken    (flush_taken),
    .accept         (row_accept),
    .current_stored (current_stored),
    .current_slot   (current_slot),
    .head_ready     (head_ready),
    .head_slot      (head_slot),
    .head_frame     (head_frame),
    .head_number    (head_number),
    .head_flag      (head_flag),
    .head_apply     (head_apply),
    .head_end       (head_end),
    .flush_request  (flush_request),
    .empty          (queue_empty),
    .occupancy      (occupancy)
  );

  // SUBTRAHEND TABLE
  logic [3:0]           sub_slot;
  logic [UNIT_BITS-1:0] sub_unit;
  logic [15:0]          subtrahend;

  pfp_sub_table #(
    .UNITS (UNITS)
  ) u_subs (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write        (sub_write),
    .write_slot   (current_slot),
    .write_values (sub_values),
    .read_slot    (sub_slot),
    .read_unit    (sub_unit),
    .read_value   (subtrahend)
  );

  // SECOND PASS CLOCK
  logic pass_clk;
  logic pass_active;
  logic pass_quiet;
  logic cluster_busy;
  logic quantizer_busy;

  pfp_clock_gate u_pass_gate (
    .clk         (core_clk),
    .enable      (pass_active | cluster_busy | quantizer_busy),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  assign second_idle = pass_quiet & ~flush_request & queue_empty & ~cluster_busy & ~quantizer_busy;

  // PASS CONTROL
  logic        count_space;
  logic [2:0]  count_free_row;
  logic        count_open;
  logic [3:0]  count_frame;
  logic [8:0]  count_number;
  logic        count_flag;
  logic        rowbuf_read;
  logic        rowbuf_buffer;
  logic [7:0]  rowbuf_address;
  logic        window_read;
  logic [5:0]  window_read_address;
  logic        window_write;
  logic [5:0]  window_write_address;
  logic        group_load;
  logic        pair_valid;
  logic [5:0]  pair_index;
  logic        pair_above;
  logic        pair_below;
  logic        pair_bank;
  logic [5:0]  bank_count_row;

  pfp_pass_control #(
    .UNITS (UNITS)
  ) u_control (
    .clk                  (core_clk),
    .gated_clk            (pass_clk),
    .rst_n                (rst_n),
    .head_ready           (head_ready),
    .head_slot            (head_slot),
    .head_frame           (head_frame),
    .head_number          (head_number),
    .head_flag            (head_flag),
    .head_apply           (head_apply),
    .head_end             (head_end),
    .flush_request        (flush_request),
    .pop                  (pop),
    .flush_taken          (flush_taken),
    .release_slot         (release_slot),
    .count_space          (count_space),
    .count_free_row       (count_free_row),
    .count_open           (count_open),
    .count_frame          (count_frame),
    .count_number         (count_number),
    .count_flag           (count_flag),
    .rowbuf_read          (rowbuf_read),
    .rowbuf_buffer        (rowbuf_buffer),
    .rowbuf_address       (rowbuf_address),
    .sub_slot             (sub_slot),
    .sub_unit             (sub_unit),
    .window_read          (window_read),
    .window_read_address  (window_read_address),
    .window_write         (window_write),
    .window_write_address (window_write_address),
    .group_load           (group_load),
    .pair_valid           (pair_valid),
    .pair_index           (pair_index),
    .pair_above           (pair_above),
    .pair_below           (pair_below),
    .pair_bank            (pair_bank),
    .threshold_load       (threshold_load),
    .bank_count_row       (bank_count_row),
    .active               (pass_active),
    .quiet                (pass_quiet)
  );

  // ROW BUFFER
  logic [63:0] lower_raw;

  pfp_row_buffer u_rowbuf (
    .clk           (core_clk),
    .gated_clk     (pass_clk),
    .rst_n         (rst_n),
    .write         (compare_in_row & current_stored & (compare_beat[1:0] == 2'd3)),
    .write_address ({current_slot, compare_beat[5:2]}),
    .write_data0   (words[0]),
    .write_data1   (words[1]),
    .read          (rowbuf_read),
    .read_buffer   (rowbuf_buffer),
    .read_address  (rowbuf_address),
    .read_data     (lower_raw)
  );

  // WINDOW
  logic [31:0] upper_pair;
  logic [31:0] centre_pair;
  logic [31:0] lower_pair;

  pfp_window u_window (
    .clk           (core_clk),
    .gated_clk     (pass_clk),
    .read          (window_read),
    .read_address  (window_read_address),
    .write         (window_write),
    .write_address (window_write_address),
    .group_load    (group_load),
    .subtrahend    (subtrahend),
    .lower_raw     (lower_raw),
    .upper_pair    (upper_pair),
    .centre_pair   (centre_pair),
    .lower_pair    (lower_pair)
  );

  // CLUSTER
  logic        sum_valid;
  logic [5:0]  sum_index;
  logic        sum_bank;
  logic [39:0] sums;

  pfp_cluster u_cluster (
    .clk               (pass_clk),
    .rst_n             (rst_n),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .pair_above        (pair_above),
    .pair_below        (pair_below),
    .pair_bank         (pair_bank),
    .upper_pair        (upper_pair),
    .centre_pair       (centre_pair),
    .lower_pair        (lower_pair),
    .cluster_threshold (cluster_threshold),
    .sum_valid         (sum_valid),
    .sum_index         (sum_index),
    .sum_bank          (sum_bank),
    .sums              (sums),
    .busy              (cluster_busy)
  );

  // The cluster threshold is loaded as the first pair of an applied row
  // enters the maximum test, the energy reciprocal one clock later, and the
  // quantizer's own copy of it one clock after that, as the pair enters the
  // quantizer.
  logic energy_delay;

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      energy_delay <= 1'b0;
    end else begin
      energy_delay <= threshold_load;
    end
  end

  assign energy_load = energy_delay;

  // QUANTIZER
  logic        count_valid;
  logic [5:0]  count_index;
  logic        count_bank;
  logic [15:0] counts;

  pfp_quantizer u_quantizer (
    .clk          (pass_clk),
    .rst_n        (rst_n),
    .sum_valid    (sum_valid),
    .sum_index    (sum_index),
    .sum_bank     (sum_bank),
    .sums         (sums),
    .energy_recip (energy_recip),
    .count_valid  (count_valid),
    .count_index  (count_index),
    .count_bank   (count_bank),
    .counts       (counts),
    .busy         (quantizer_busy)
  );

  // COUNT BUFFER
  logic        beat_take;
  logic        beat_valid;
  logic [31:0] beat_fields;

  pfp_count_buffer u_counts (
    .clk          (core_clk),
    .gated_clk    (pass_clk),
    .rst_n        (rst_n),
    .write_valid  (count_valid),
    .write_index  (count_index),
    .write_row    (bank_count_row[3*count_bank +: 3]),
    .write_counts (counts),
    .open         (count_open),
    .open_frame   (count_frame),
    .open_number  (count_number),
    .open_flag    (count_flag),
    .space        (count_space),
    .open_row     (count_free_row),
    .beat_take    (beat_take),
    .beat_valid   (beat_valid),
    .beat_fields  (beat_fields)
  );

  // COUNT OUTPUT
  pfp_count_out u_out (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_fields (beat_fields),
    .beat_take   (beat_take),
    .cnt_ready   (cnt_ready),
    .cnt_data    (cnt_data),
    .cnt_valid   (cnt_valid),
    .cnt_last    (cnt_last),
    .cnt_first   (cnt_first),
    .cnt_flag    (cnt_flag),
    .cnt_frame   (cnt_frame),
    .cnt_row     (cnt_row)
  );

  // STATUS
  logic [2:0] held_units;

  always_comb begin
    held_units = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      held_units = held_units + {2'd0, held[unit]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sts_rows    <= '0;
      sts_pending <= 1'b0;
      sts_held    <= '0;
    end else begin
      sts_rows    <= occupancy;
      sts_pending <= pending;
      sts_held    <= held_units;
    end
  end

endmodule
