// Top level of the frame processor: input banks, frame control, merge, registers and eight partitions.
module pfp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Pixel streams
  input  logic [255:0] pix_data,
  input  logic [7:0]   pix_valid,
  input  logic [7:0]   pix_sol,
  input  logic [7:0]   pix_sof,

  // Count stream
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  input  logic         axis_tready,
  output logic         axis_tlast,
  output logic [1:0]   axis_tuser,

  // Register port
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic part_rst_n;

  pfp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  pfp_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  pfp_reset_pipe u_reset_pipe (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .part_rst_n (part_rst_n)
  );

  // INPUT BANKS
  logic [7:0]       row_start;
  logic [7:0]       row_sof;
  logic [7:0]       row_spaced;
  logic [7:0]       row_forward;
  logic [7:0][31:0] part_pix_data;
  logic [7:0]       part_pix_valid;
  logic [7:0]       part_pix_sol;

  for (genvar k = 0; k < 8; k++) begin : gen_bank
    pfp_input_bank u_bank (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .pin_data    (pix_data[32*k +: 32]),
      .pin_valid   (pix_valid[k]),
      .pin_sol     (pix_sol[k]),
      .pin_sof     (pix_sof[k]),
      .row_start   (row_start[k]),
      .row_sof     (row_sof[k]),
      .row_spaced  (row_spaced[k]),
      .row_forward (row_forward[k]),
      .part_data   (part_pix_data[k]),
      .part_valid  (part_pix_valid[k]),
      .part_sol    (part_pix_sol[k])
    );
  end

  // FRAME CONTROL
  logic [7:0][4:0] sts_rows;
  logic            apply_ready;
  logic            apply_taken;
  logic            held_enable;
  logic [8:0]      held_rows;
  logic            part_pix_sof;
  logic            part_pix_apply;
  logic            part_pix_cut;
  logic            part_pix_eof;
  logic [3:0]      part_pix_frame;
  logic [8:0]      part_pix_row;
  logic            event_frame;
  logic            event_cut;
  logic            event_dropped;
  logic            event_short;
  logic [7:0]      event_skew;
  logic [7:0]      event_format;

  pfp_frame_ctrl u_frame_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .row_start     (row_start),
    .row_sof       (row_sof),
    .row_spaced    (row_spaced),
    .row_forward   (row_forward),
    .sts_rows      (sts_rows),
    .apply_ready   (apply_ready),
    .held_enable   (held_enable),
    .held_rows     (held_rows),
    .apply_taken   (apply_taken),
    .part_sof      (part_pix_sof),
    .part_apply    (part_pix_apply),
    .part_cut      (part_pix_cut),
    .part_eof      (part_pix_eof),
    .part_frame    (part_pix_frame),
    .part_row      (part_pix_row),
    .event_frame   (event_frame),
    .event_cut     (event_cut),
    .event_dropped (event_dropped),
    .event_short   (event_short),
    .event_skew    (event_skew),
    .event_format  (event_format)
  );

  // PARTITIONS
  logic [7:0][15:0] cnt_data;
  logic [7:0]       cnt_valid;
  logic [7:0]       cnt_ready;
  logic [7:0]       cnt_last;
  logic [7:0]       cnt_first;
  logic [7:0]       cnt_flag;
  logic [7:0][3:0]  cnt_frame;
  logic [7:0][8:0]  cnt_row;
  logic [7:0]       sts_pending;
  logic [7:0][2:0]  sts_held;
  logic             cfg_valid;
  logic [2:0]       cfg_addr;
  logic [15:0]      cfg_data;

  pfp_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[0]),
    .pix_valid   (part_pix_valid[0]),
    .pix_sol     (part_pix_sol[0]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[0]),
    .cnt_valid   (cnt_valid[0]),
    .cnt_ready   (cnt_ready[0]),
    .cnt_last    (cnt_last[0]),
    .cnt_first   (cnt_first[0]),
    .cnt_flag    (cnt_flag[0]),
    .cnt_frame   (cnt_frame[0]),
    .cnt_row     (cnt_row[0]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[0]),
    .sts_pending (sts_pending[0]),
    .sts_held    (sts_held[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  pfp_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[1]),
    .pix_valid   (part_pix_valid[1]),
    .pix_sol     (part_pix_sol[1]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[1]),
    .cnt_valid   (cnt_valid[1]),
    .cnt_ready   (cnt_ready[1]),
    .cnt_last    (cnt_last[1]),
    .cnt_first   (cnt_first[1]),
    .cnt_flag    (cnt_flag[1]),
    .cnt_frame   (cnt_frame[1]),
    .cnt_row     (cnt_row[1]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[1]),
    .sts_pending (sts_pending[1]),
    .sts_held    (sts_held[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  pfp_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[2]),
    .pix_valid   (part_pix_valid[2]),
    .pix_sol     (part_pix_sol[2]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[2]),
    .cnt_valid   (cnt_valid[2]),
    .cnt_ready   (cnt_ready[2]),
    .cnt_last    (cnt_last[2]),
    .cnt_first   (cnt_first[2]),
    .cnt_flag    (cnt_flag[2]),
    .cnt_frame   (cnt_frame[2]),
    .cnt_row     (cnt_row[2]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[2]),
    .sts_pending (sts_pending[2]),
    .sts_held    (sts_held[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pfp_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[3]),
    .pix_valid   (part_pix_valid[3]),
    .pix_sol     (part_pix_sol[3]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[3]),
    .cnt_valid   (cnt_valid[3]),
    .cnt_ready   (cnt_ready[3]),
    .cnt_last    (cnt_last[3]),
    .cnt_first   (cnt_first[3]),
    .cnt_flag    (cnt_flag[3]),
    .cnt_frame   (cnt_frame[3]),
    .cnt_row     (cnt_row[3]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[3]),
    .sts_pending (sts_pending[3]),
    .sts_held    (sts_held[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  pfp_part u_part4 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[4]),
    .pix_valid   (part_pix_valid[4]),
    .pix_sol     (part_pix_sol[4]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[4]),
    .cnt_valid   (cnt_valid[4]),
    .cnt_ready   (cnt_ready[4]),
    .cnt_last    (cnt_last[4]),
    .cnt_first   (cnt_first[4]),
    .cnt_flag    (cnt_flag[4]),
    .cnt_frame   (cnt_frame[4]),
    .cnt_row     (cnt_row[4]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[4]),
    .sts_pending (sts_pending[4]),
    .sts_held    (sts_held[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  pfp_part u_part5 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[5]),
    .pix_valid   (part_pix_valid[5]),
    .pix_sol     (part_pix_sol[5]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[5]),
    .cnt_valid   (cnt_valid[5]),
    .cnt_ready   (cnt_ready[5]),
    .cnt_last    (cnt_last[5]),
    .cnt_first   (cnt_first[5]),
    .cnt_flag    (cnt_flag[5]),
    .cnt_frame   (cnt_frame[5]),
    .cnt_row     (cnt_row[5]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[5]),
    .sts_pending (sts_pending[5]),
    .sts_held    (sts_held[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  pfp_part u_part6 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[6]),
    .pix_valid   (part_pix_valid[6]),
    .pix_sol     (part_pix_sol[6]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[6]),
    .cnt_valid   (cnt_valid[6]),
    .cnt_ready   (cnt_ready[6]),
    .cnt_last    (cnt_last[6]),
    .cnt_first   (cnt_first[6]),
    .cnt_flag    (cnt_flag[6]),
    .cnt_frame   (cnt_frame[6]),
    .cnt_row     (cnt_row[6]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[6]),
    .sts_pending (sts_pending[6]),
    .sts_held    (sts_held[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  pfp_part u_part7 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n),
    .pix_data    (part_pix_data[7]),
    .pix_valid   (part_pix_valid[7]),
    .pix_sol     (part_pix_sol[7]),
    .pix_row     (part_pix_row),
    .pix_frame   (part_pix_frame),
    .pix_sof     (part_pix_sof),
    .pix_apply   (part_pix_apply),
    .pix_cut     (part_pix_cut),
    .pix_eof     (part_pix_eof),
    .cnt_data    (cnt_data[7]),
    .cnt_valid   (cnt_valid[7]),
    .cnt_ready   (cnt_ready[7]),
    .cnt_last    (cnt_last[7]),
    .cnt_first   (cnt_first[7]),
    .cnt_flag    (cnt_flag[7]),
    .cnt_frame   (cnt_frame[7]),
    .cnt_row     (cnt_row[7]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sts_rows    (sts_rows[7]),
    .sts_pending (sts_pending[7]),
    .sts_held    (sts_held[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[35:32] = 4'd0;

  // MERGE
  logic [7:0]       head_valid;
  logic [7:0][15:0] head_data;
  logic [7:0]       head_last;
  logic [7:0][12:0] head_key;
  logic [7:0]       head_first;
  logic [7:0]       head_flag;
  logic [7:0]       head_pop;
  logic             merge_valid;
  logic             merge_ready;
  logic [127:0]     merge_data;
  logic             merge_last;
  logic [1:0]       merge_user;
  logic [7:0]       event_missing;

  for (genvar k = 0; k < 8; k++) begin : gen_fifo
    pfp_merge_fifo u_fifo (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .cnt_data   (cnt_data[k]),
      .cnt_valid  (cnt_valid[k]),
      .cnt_last   (cnt_last[k]),
      .cnt_first  (cnt_first[k]),
      .cnt_flag   (cnt_flag[k]),
      .cnt_frame  (cnt_frame[k]),
      .cnt_row    (cnt_row[k]),
      .cnt_ready  (cnt_ready[k]),
      .pop        (head_pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k]),
      .head_last  (head_last[k]),
      .head_key   (head_key[k]),
      .head_first (head_first[k]),
      .head_flag  (head_flag[k])
    );
  end

  pfp_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .row_forward   (row_forward),
    .row_frame     (part_pix_frame),
    .row_number    (part_pix_row),
    .frame_end     (part_pix_eof),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_key      (head_key),
    .head_flag     (head_flag),
    .pop           (head_pop),
    .out_valid     (merge_valid),
    .out_ready     (merge_ready),
    .out_data      (merge_data),
    .out_last      (merge_last),
    .out_user      (merge_user),
    .event_missing (event_missing)
  );

  pfp_skid_buffer u_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   ({merge_user, merge_last, merge_data}),
    .out_valid (axis_tvalid),
    .out_ready (axis_tready),
    .out_data  ({axis_tuser, axis_tlast, axis_tdata})
  );

  // REGISTERS
  logic             stage_enable;
  logic [8:0]       stage_rows;
  logic [15:0]      stage_hit;
  logic [15:0]      stage_cluster;
  logic [15:0]      stage_energy;
  logic [2:0]       stage_shift;
  logic [7:0]       stage_clamp;
  logic [7:0]       stage_min_count;
  logic             commit_start;
  logic             commit_busy;
  logic [6:0]       copy_sticky;
  logic [5:0][15:0] copy_counter;
  logic             copy_pending;
  logic [12:0]      clear_request;

  pfp_apb_regs u_apb_regs (
    .clk             (apb_pclk),
    .rst_n           (apb_rst_sync_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .stage_enable    (stage_enable),
    .stage_rows      (stage_rows),
    .stage_hit       (stage_hit),
    .stage_cluster   (stage_cluster),
    .stage_energy    (stage_energy),
    .stage_shift     (stage_shift),
    .stage_clamp     (stage_clamp),
    .stage_min_count (stage_min_count),
    .commit_start    (commit_start),
    .commit_busy     (commit_busy),
    .status_sticky   (copy_sticky),
    .status_counter  (copy_counter),
    .status_pending  (copy_pending),
    .status_clear    (clear_request)
  );

  // SETTINGS CROSSING
  logic pending_any;

  pfp_settings_xfer u_settings_xfer (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .commit_start    (commit_start),
    .commit_busy     (commit_busy),
    .stage_enable    (stage_enable),
    .stage_rows      (stage_rows),
    .stage_hit       (stage_hit),
    .stage_cluster   (stage_cluster),
    .stage_energy    (stage_energy),
    .stage_shift     (stage_shift),
    .stage_clamp     (stage_clamp),
    .stage_min_count (stage_min_count),
    .pending_any     (pending_any),
    .apply_taken     (apply_taken),
    .apply_ready     (apply_ready),
    .held_enable     (held_enable),
    .held_rows       (held_rows),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // STATUS
  logic [6:0]       live_sticky;
  logic [5:0][15:0] live_counter;
  logic             clear_valid;
  logic [12:0]      clear_mask;

  // The partitions are built with two baseline units, so at most two
  // segments are held in a clock and the top bit of each held count is
  // tied low inside them. A register on that bit would have no timing arc.
  pfp_status #(
    .HELD_BITS     (2)
  ) u_status (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .event_frame   (event_frame),
    .event_cut     (event_cut),
    .event_dropped (event_dropped),
    .event_short   (event_short),
    .event_skew    (event_skew),
    .event_format  (event_format),
    .event_missing (event_missing),
    .sts_held      (sts_held),
    .sts_pending   (sts_pending),
    .clear_valid   (clear_valid),
    .clear_mask    (clear_mask),
    .sticky        (live_sticky),
    .counter       (live_counter),
    .pending_any   (pending_any)
  );

  pfp_status_xfer u_status_xfer (
    .apb_clk       (apb_pclk),
    .apb_rst_n     (apb_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .clear_request (clear_request),
    .copy_sticky   (copy_sticky),
    .copy_counter  (copy_counter),
    .copy_pending  (copy_pending),
    .live_sticky   (live_sticky),
    .live_counter  (live_counter),
    .live_pending  (pending_any),
    .clear_valid   (clear_valid),
    .clear_mask    (clear_mask)
  );

endmodule
