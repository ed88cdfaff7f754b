`timescale 1ns / 1ps

module settings_probe_tb;

  localparam int PASS_DELAY = 80;   // row start to the pass that outputs the row
  localparam int SETTLE = 4;
  localparam int WATCHDOG = 20000;

  // SETTINGS SETS
  // Index 0 is the reset value of every copy. Each field of each set is
  // distinct, so that any copy names exactly one set.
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

  // DEVICE
  logic        clk = 1'b0;
  logic        pin_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        frame_open = 1'b0;
  logic        frame_apply = 1'b0;
  logic        row_start = 1'b0;
  logic        row_accept = 1'b0;
  logic        second_idle = 1'b1;
  logic        threshold_load = 1'b0;
  logic        energy_load = 1'b0;
  logic        row_apply;
  logic [15:0] hit_threshold;
  logic [7:0]  min_count;
  logic [2:0]  filter_shift;
  logic [7:0]  filter_clamp;
  logic [15:0] cluster_threshold;
  logic [15:0] energy_recip;
  logic        pending;

  always #0.5 clk = ~clk;

  pfp_part_settings dut (
    .clk               (clk),
    .pin_rst_n         (pin_rst_n),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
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

  function automatic string set_name(input int index);
    if (index < 0) begin
      return "none";
    end
    return $sformatf("set %0d", index);
  endfunction

  // STIMULUS
  // Inputs change on the falling edge, half a clock away from the sampling edge.
  task automatic step(input int clocks = 1);
    repeat (clocks) @(negedge clk);
  endtask

  task automatic reset();
    pin_rst_n = 1'b0;
    rst_n = 1'b0;
    step(4);
    pin_rst_n = 1'b1;
    step();
    rst_n = 1'b1;
    step(2);
  endtask

  // Addresses 0 to 4 on consecutive clocks, as the broadcast writes them.
  task automatic write_shadows(input int index);
    for (int address = 0; address < 5; address++) begin
      cfg_valid = 1'b1;
      cfg_addr = 3'(address);
      case (address)
        0: cfg_data = set_hit[index];
        1: cfg_data = set_cluster[index];
        2: cfg_data = set_energy[index];
        3: cfg_data = {set_clamp[index], 5'd0, set_shift[index]};
        default: cfg_data = {8'd0, set_min_count[index]};
      endcase
      step();
    end
    cfg_valid = 1'b0;
    step(SETTLE);
  endtask

  // An idle partition takes the apply with no row start on that clock, so
  // the second pass must load at once and pending must fall.
  task automatic apply_idle(input int index);
    int pending_clocks;
    int second_before;
    bit pending_seen;

    second_before = second_set();
    frame_open = 1'b1;
    frame_apply = 1'b1;
    second_idle = 1'b1;
    step();
    frame_open = 1'b0;
    frame_apply = 1'b0;
    pending_seen = 1'b0;
    pending_clocks = 0;
    for (int clock = 0; clock < 8; clock++) begin
      if (pending) begin
        pending_seen = 1'b1;
        pending_clocks++;
      end
      step();
    end
    $display("apply of %s while idle: pending high %0d clocks, second pass %s to %s, first pass %s",
             set_name(index), pending_clocks, set_name(second_before), set_name(second_set()),
             set_name(first_set()));
    check(pending_seen, "pending rises on the apply");
    check(!pending, "pending falls after the at once load");
    check(second_set() == index, $sformatf("second pass holds %s after the at once load", set_name(index)));
  endtask

  // A frame that applies the shadows with the row start on the same clock,
  // the usual path for a partition whose stream opens the window.
  task automatic apply_with_row(input int index, input string label);
    frame_open = 1'b1;
    frame_apply = 1'b1;
    row(index, label);
  endtask

  // One stored row: the first pass copy is read on the clock after the row
  // start, and the second pass copy as the pass that outputs the row uses
  // it, after the loads that the row's apply flag calls for.
  task automatic row(input int expected, input string label);
    bit row_applied;
    int first_index;
    int second_index;

    row_start = 1'b1;
    row_accept = 1'b1;
    second_idle = 1'b0;
    #0.25;
    row_applied = row_apply;
    step();
    row_start = 1'b0;
    row_accept = 1'b0;
    frame_open = 1'b0;
    frame_apply = 1'b0;
    first_index = first_set();

    step(PASS_DELAY);
    if (row_applied) begin
      threshold_load = 1'b1;
      step();
      threshold_load = 1'b0;
      energy_load = 1'b1;
      step();
      energy_load = 1'b0;
    end
    step(SETTLE);
    second_index = second_set();
    second_idle = 1'b1;
    step(SETTLE);

    $display("%s: row apply %0b, first pass from %s, second pass from %s",
             label, row_applied, set_name(first_index), set_name(second_index));
    check(first_index >= 0, $sformatf("%s first pass copy is a committed set", label));
    check(second_index >= 0, $sformatf("%s second pass copy is a committed set", label));
    check(first_index == second_index,
          $sformatf("%s first and second pass from one set (%s, %s)", label, set_name(first_index), set_name(second_index)));
    if (expected >= 0) begin
      check(first_index == expected, $sformatf("%s uses %s", label, set_name(expected)));
    end
  endtask

  // SEQUENCES
  task automatic control_sequence();
    $display("sequence control: set 1 applied at once, row start, then set 2 written");
    write_shadows(1);
    apply_idle(1);
    row(1, "control row 0");
    write_shadows(2);
    row(1, "control row 1");
    apply_with_row(2, "control row 2");
  endtask

  // Set 2 reaches the shadows after pending has fallen and before the idle
  // partition sees its first row start of the frame that applied set 1.
  task automatic g7_sequence();
    $display("sequence g7: set 1 applied at once, set 2 written, then row start");
    write_shadows(1);
    apply_idle(1);
    write_shadows(2);
    row(-1, "g7 row 0");
  endtask

  initial begin
    reset();
    check(first_set() == 0 && second_set() == 0, "reset values in both copies");

    if ($test$plusargs("sequence=control")) begin
      control_sequence();
    end else if ($test$plusargs("sequence=g7")) begin
      g7_sequence();
    end else begin
      $display("SETTINGS PROBE FAIL: give +sequence=control or +sequence=g7");
      $fatal(1);
    end

    if (failures == 0) begin
      $display("SETTINGS PROBE PASS");
      $finish;
    end
    $display("SETTINGS PROBE FAIL: %0d failed, first %s", failures, first_failure);
    $fatal(1);
  end

  initial begin
    #(WATCHDOG);
    $display("SETTINGS PROBE FAIL: watchdog at %0d ns", WATCHDOG);
    $fatal(1);
  end

endmodule
