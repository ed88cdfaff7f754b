`timescale 1ns / 1ps

// One partition's settings copies, checked row by row. A row received while
// nothing is pending and without the apply flag is output with the second
// pass copy that is active now. Any other row is output with the copy that
// the next load of the second pass brings.
module settings_row_check (
  input  logic        clk,
  input  int          part,
  input  logic        row_start,
  input  logic [3:0]  row_frame,
  input  logic [8:0]  row_number,
  input  logic        row_apply,
  input  logic        pending,
  input  logic        second_load,
  input  logic [15:0] hit_threshold,
  input  logic [7:0]  min_count,
  input  logic [2:0]  filter_shift,
  input  logic [7:0]  filter_clamp,
  input  logic [15:0] cluster_threshold,
  input  logic [15:0] energy_recip
);

  logic [15:0] set_hit       [3];
  logic [15:0] set_cluster   [3];
  logic [15:0] set_energy    [3];
  logic [2:0]  set_shift     [3];
  logic [7:0]  set_clamp     [3];
  logic [7:0]  set_min_count [3];

  initial begin
    set_hit[0] = 16'h0040;
    set_cluster[0] = 16'h0020;
    set_energy[0] = 16'h0100;
    set_shift[0] = 3'd3;
    set_clamp[0] = 8'h80;
    set_min_count[0] = 8'h10;

    set_hit[1] = 16'h0111;
    set_cluster[1] = 16'h0122;
    set_energy[1] = 16'h0133;
    set_shift[1] = 3'd1;
    set_clamp[1] = 8'h14;
    set_min_count[1] = 8'h15;

    set_hit[2] = 16'h0211;
    set_cluster[2] = 16'h0222;
    set_energy[2] = 16'h0233;
    set_shift[2] = 3'd5;
    set_clamp[2] = 8'h24;
    set_min_count[2] = 8'h25;
  end

  int rows = 0;
  int failures = 0;
  int waiting_rows = 0;
  int waiting_set = -2;
  int waiting_label [16];

  function automatic int first_set();
    for (int index = 0; index < 3; index++) begin
      if (hit_threshold == set_hit[index] && min_count == set_min_count[index] &&
          filter_shift == set_shift[index] && filter_clamp == set_clamp[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int second_set();
    for (int index = 0; index < 3; index++) begin
      if (cluster_threshold == set_cluster[index] && energy_recip == set_energy[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A label is the frame tag times 512 plus the row number.
  task automatic judge(input int label, input int first_index, input int second_index, input string how);
    rows++;
    if (first_index < 0 || first_index != second_index) begin
      failures++;
      $display("check u_part%0d frame %0d row %0d (%s): first pass set %0d, second pass set %0d: FAIL",
               part, label / 512, label % 512, how, first_index, second_index);
    end else begin
      $display("check u_part%0d frame %0d row %0d (%s): set %0d in both passes: pass",
               part, label / 512, label % 512, how, first_index);
    end
  endtask

  // Decisions are sampled on the edge that loads the copies, and judged half
  // a clock later, once the copies hold what that edge loaded. A row without
  // the apply flag that starts on the edge of a second pass load is output
  // with the copy of that load, so it joins the waiting rows first.
  logic judge_now;
  logic judge_later;
  logic judge_load;
  logic start_applied;
  int   label;

  always @(posedge clk) begin
    judge_now     <= row_start & ~row_apply & ~pending & (waiting_rows == 0);
    judge_later   <= row_start & ~(~row_apply & ~pending & (waiting_rows == 0));
    judge_load    <= second_load;
    start_applied <= row_apply;
    label         <= 512 * int'(row_frame) + int'(row_number);
  end

  task automatic add_waiting();
    if (waiting_rows == 16) begin
      failures++;
      $display("check u_part%0d: more than 16 rows wait for a second pass load: FAIL", part);
    end else begin
      waiting_label[waiting_rows] = label;
      if (waiting_rows > 0 && waiting_set != first_set()) begin
        waiting_set = -1;
      end else begin
        waiting_set = first_set();
      end
      waiting_rows++;
    end
  endtask

  always @(negedge clk) begin
    if (judge_later && !start_applied) begin
      add_waiting();
    end
    if (judge_load && waiting_rows > 0) begin
      for (int row = 0; row < waiting_rows; row++) begin
        judge(waiting_label[row], waiting_set, second_set(), "after the second pass load");
      end
      waiting_rows = 0;
      waiting_set = -2;
    end
    if (judge_later && start_applied) begin
      add_waiting();
    end
    if (judge_now) begin
      judge(label, first_set(), second_set(), "nothing pending");
    end
  end

endmodule

module settings_top_tb;

  localparam int ROW_BEATS = 64;
  localparam int FRAME_ROWS = 8;
  localparam int LATE_CLOCKS = 6;      // beyond SKEW_MAX = 4
  localparam int APB_TIMEOUT = 4000;

  // CLOCKS
  real  core_half = 0.476;
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  int   cycle = 0;

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DEVICE
  logic         core_rst_n = 1'b0;
  logic [255:0] pix_data = '0;
  logic [7:0]   pix_valid = '0;
  logic [7:0]   pix_sol = '0;
  logic [7:0]   pix_sof = '0;
  logic [127:0] axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic [1:0]   axis_tuser;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [35:0]  scan_out;

  pfp_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sol     (pix_sol),
    .pix_sof     (pix_sof),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tready (1'b1),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // ROW CHECKS
  `define SETTINGS_CHECK(index, instance) \
    settings_row_check check``index ( \
      .clk               (core_clk), \
      .part              (index), \
      .row_start         (dut.instance.row_start), \
      .row_frame         (dut.instance.row_frame), \
      .row_number        (dut.instance.row_number), \
      .row_apply         (dut.instance.row_apply), \
      .pending           (dut.instance.pending), \
      .second_load       (dut.instance.energy_load | dut.instance.u_settings.at_once), \
      .hit_threshold     (dut.instance.hit_threshold), \
      .min_count         (dut.instance.min_count), \
      .filter_shift      (dut.instance.filter_shift), \
      .filter_clamp      (dut.instance.filter_clamp), \
      .cluster_threshold (dut.instance.cluster_threshold), \
      .energy_recip      (dut.instance.energy_recip) \
    );

  `SETTINGS_CHECK(0, u_part0)
  `SETTINGS_CHECK(1, u_part1)
  `SETTINGS_CHECK(2, u_part2)
  `SETTINGS_CHECK(3, u_part3)
  `SETTINGS_CHECK(4, u_part4)
  `SETTINGS_CHECK(5, u_part5)
  `SETTINGS_CHECK(6, u_part6)
  `SETTINGS_CHECK(7, u_part7)

  // RESULTS
  int    failures = 0;
  string first_failure = "";

  task automatic check(input bit good, input string what);
    if (good) begin
      $display("check %s: pass", what);
    end else begin
      $display("check %s: FAIL", what);
      if (failures == 0) begin
        first_failure = what;
      end
      failures++;
    end
  endtask

  // TIMELINE
  // Clock numbers of the events that bound the G7 window in u_part7.
  int apply_cycle = -1;
  int at_once_cycle = -1;
  int pending_low_cycle = -1;
  int shadow_first_cycle = -1;
  int shadow_last_cycle = -1;
  int row_start_cycle = -1;
  logic [7:0] pending_before = '0;

  always @(posedge core_clk) begin
    pending_before <= dut.sts_pending;
    if (dut.u_part7.frame_open && dut.u_part7.frame_apply && apply_cycle < 0) begin
      apply_cycle <= cycle;
    end
    if (dut.u_part7.u_settings.at_once && at_once_cycle < 0) begin
      at_once_cycle <= cycle;
    end
    if (pending_before != 8'd0 && dut.sts_pending == 8'd0) begin
      pending_low_cycle <= cycle;
    end
    if (dut.u_part7.u_settings.write_valid && dut.u_part7.u_settings.write_address == 3'd0 &&
        dut.u_part7.u_settings.write_data == 16'h0211) begin
      shadow_first_cycle <= cycle + 1;
    end
    if (dut.u_part7.u_settings.write_valid && dut.u_part7.u_settings.write_address == 3'd4 &&
        dut.u_part7.u_settings.write_data == 16'h0025) begin
      shadow_last_cycle <= cycle + 1;
    end
    if (dut.u_part7.row_start && row_start_cycle < 0) begin
      row_start_cycle <= cycle;
    end
  end

  // REGISTER PORT
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #0.5;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (!apb_pready && waited < 10);
    read_data = apb_prdata;
    read_error = apb_pslverr | ~apb_pready;
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Set 1 in FILTER is clamp 0x14 and shift 1, set 2 clamp 0x24 and shift 5.
  task automatic stage(input int index);
    apb_access(1'b1, 12'h004, 32'h1 | (32'(FRAME_ROWS - 1) << 16));
    if (index == 1) begin
      apb_access(1'b1, 12'h010, 32'h0111);
      apb_access(1'b1, 12'h014, 32'h0122);
      apb_access(1'b1, 12'h018, 32'h0133);
      apb_access(1'b1, 12'h01C, 32'h1401);
      apb_access(1'b1, 12'h020, 32'h0015);
    end else begin
      apb_access(1'b1, 12'h010, 32'h0211);
      apb_access(1'b1, 12'h014, 32'h0222);
      apb_access(1'b1, 12'h018, 32'h0233);
      apb_access(1'b1, 12'h01C, 32'h2405);
      apb_access(1'b1, 12'h020, 32'h0025);
    end
  endtask

  task automatic commit(input int index);
    int polls;

    apb_access(1'b1, 12'h008, 32'h1);
    check(!read_error, $sformatf("COMMIT of set %0d accepted at clock %0d", index, cycle));
    polls = 0;
    do begin
      apb_access(1'b0, 12'h008, 32'h0);
      polls++;
    end while (read_data[0] && polls < APB_TIMEOUT);
    check(!read_data[0], $sformatf("COMMIT of set %0d no longer busy at clock %0d", index, cycle));
  endtask

  // PIXEL STREAMS
  // Every row of a frame opens on the same clock in the streams that send
  // it. Stream 7 is silent, or late beyond the skew bound, until resume_row.
  // A late stream needs a row period of 72 + LATE_CLOCKS to start on time
  // again without a spacing error.
  int row_period = 80;
  int resume_row = 5;
  bit stream7_late = 1'b0;

  // Inputs change 0.1 ns after an edge, clock by clock for all eight streams.
  task automatic frame(input int resume_row);
    int row;
    int beat;
    int delay;

    for (int clock = 0; clock < FRAME_ROWS * row_period; clock++) begin
      #0.1;
      row = clock / row_period;
      for (int k = 0; k < 8; k++) begin
        delay = (k == 7 && row < resume_row) ? LATE_CLOCKS : 0;
        beat = clock - row * row_period - delay;
        if ((k < 7 || row >= resume_row || stream7_late) && beat >= 0 && beat < ROW_BEATS) begin
          pix_data[32*k +: 32] = {16'd12, 16'd10};
          pix_valid[k] = 1'b1;
          pix_sol[k] = (beat == 0);
          pix_sof[k] = (beat == 0 && row == 0);
        end else begin
          pix_valid[k] = 1'b0;
          pix_sol[k] = 1'b0;
          pix_sof[k] = 1'b0;
        end
      end
      @(posedge core_clk);
    end
    #0.1;
    pix_valid = '0;
    pix_sol = '0;
    pix_sof = '0;
  endtask

  // A careful host reads COMMIT bit 1 until the applied set is no longer
  // pending before it commits again.
  bit host_polls = 1'b0;

  task automatic wait_pending();
    int polls;

    polls = 0;
    do begin
      apb_access(1'b0, 12'h008, 32'h0);
      polls++;
    end while (!read_data[1] && polls < APB_TIMEOUT);
    check(read_data[1], $sformatf("COMMIT bit 1 reads pending at clock %0d", cycle));
    do begin
      apb_access(1'b0, 12'h008, 32'h0);
      polls++;
    end while (read_data[1] && polls < APB_TIMEOUT);
    check(!read_data[1], $sformatf("COMMIT bit 1 reads 0 at clock %0d", cycle));
  endtask

  // SEQUENCES
  // G7: set 2 is staged before the frame and committed as soon as the frame
  // has applied set 1, so the core holds it until pending falls. Stream 7
  // comes back after set 2 has reached the shadow registers.
  task automatic g7_sequence();
    stage(2);
    fork
      frame(resume_row);
      begin
        wait (apply_cycle >= 0);
        if (host_polls) begin
          wait_pending();
        end else begin
          repeat (8) @(posedge core_clk);
        end
        commit(2);
      end
    join
  endtask

  // Control: set 2 is committed only after the frame, so the next frame
  // applies it everywhere with its row 0.
  task automatic control_sequence();
    frame(resume_row);
    stage(2);
    commit(2);
    frame(0);
  endtask

  initial begin
    int period_ps;
    bit run_g7;

    if (!$value$plusargs("period_ps=%d", period_ps)) begin
      period_ps = 952;
    end
    core_half = period_ps / 2000.0;
    void'($value$plusargs("row_period=%d", row_period));
    void'($value$plusargs("resume_row=%d", resume_row));
    stream7_late = $test$plusargs("stream7=late");
    host_polls = $test$plusargs("host=poll");
    if ($test$plusargs("sequence=g7")) begin
      run_g7 = 1'b1;
    end else if ($test$plusargs("sequence=control")) begin
      run_g7 = 1'b0;
    end else begin
      $display("SETTINGS TOP FAIL: give +sequence=control or +sequence=g7");
      $fatal(1);
    end
    $display("core clock %0d ps, register clock 10 ns, rows every %0d clocks, stream 7 %0s before row %0d, sequence %0s%0s",
             period_ps, row_period, stream7_late ? "late" : "silent", resume_row, run_g7 ? "g7" : "control",
             host_polls ? ", host polls COMMIT bit 1" : "");

    // Both resets for 40 core clocks, the register reset released last.
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (40) @(posedge core_clk);

    stage(1);
    commit(1);
    if (run_g7) begin
      g7_sequence();
    end else begin
      control_sequence();
    end
    repeat (4 * row_period) @(posedge core_clk);
    finish_run(run_g7);
  end

  task automatic finish_run(input bit run_g7);
    int rows;
    int row_failures;
    int waiting;

    rows = check0.rows + check1.rows + check2.rows + check3.rows + check4.rows + check5.rows + check6.rows + check7.rows;
    row_failures = check0.failures + check1.failures + check2.failures + check3.failures
                 + check4.failures + check5.failures + check6.failures + check7.failures;

    $display("u_part7: apply at clock %0d, at once load at %0d, first row start at %0d",
             apply_cycle, at_once_cycle, row_start_cycle);
    if (run_g7) begin
      $display("pending low in every partition at clock %0d, set 2 in u_part7 shadows at %0d (HIT_THRESHOLD) to %0d (MIN_COUNT)",
               pending_low_cycle, shadow_first_cycle, shadow_last_cycle);
      $display("window: %0d to %0d clocks after pending fell (%.1f to %.1f ns), first row start %0d clocks after the apply",
               shadow_first_cycle - pending_low_cycle, shadow_last_cycle - pending_low_cycle,
               (shadow_first_cycle - pending_low_cycle) * core_half * 2.0,
               (shadow_last_cycle - pending_low_cycle) * core_half * 2.0,
               row_start_cycle - apply_cycle);
      check(shadow_last_cycle > 0 && shadow_last_cycle < row_start_cycle,
            "set 2 reaches the u_part7 shadows before its first row start");
    end
    check(at_once_cycle > apply_cycle && apply_cycle > 0, "u_part7 loads its second pass at once");
    apb_access(1'b0, 12'h054, 32'h0);
    check(read_data == (stream7_late ? resume_row : 0),
          $sformatf("ROWS_REJECTED reads %0d, the late rows of stream 7", read_data));
    waiting = check0.waiting_rows + check1.waiting_rows + check2.waiting_rows + check3.waiting_rows
            + check4.waiting_rows + check5.waiting_rows + check6.waiting_rows + check7.waiting_rows;
    check(rows >= 8 * FRAME_ROWS - resume_row && waiting == 0,
          $sformatf("%0d rows judged in all partitions, %0d left waiting", rows, waiting));
    check(row_failures == 0, $sformatf("first and second pass from one set in %0d of %0d rows", rows - row_failures, rows));

    if (failures == 0) begin
      $display("SETTINGS TOP PASS");
      $finish;
    end
    $display("SETTINGS TOP FAIL: %0d failed, first %s", failures, first_failure);
    $fatal(1);
  endtask

  initial begin
    #(200000);
    $display("SETTINGS TOP FAIL: watchdog at 200000 ns");
    $fatal(1);
  end

endmodule
