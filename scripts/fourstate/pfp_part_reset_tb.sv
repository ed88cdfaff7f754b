`timescale 1ps/1ps

module pfp_part_reset_tb;

  localparam int CORE_HALF = 476;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [31:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic [8:0]  pix_row = '0;
  logic [3:0]  pix_frame = '0;
  logic        pix_sof = 1'b0;
  logic        pix_apply = 1'b0;
  logic        pix_cut = 1'b0;
  logic        pix_eof = 1'b0;
  logic [15:0] cnt_data;
  logic        cnt_valid;
  logic        cnt_ready = 1'b1;
  logic        cnt_last;
  logic        cnt_first;
  logic        cnt_flag;
  logic [3:0]  cnt_frame;
  logic [8:0]  cnt_row;
  logic        cfg_valid = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic [4:0]  sts_rows;
  logic        sts_pending;
  logic [2:0]  sts_held;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  pfp_part dut (.*);

  always #CORE_HALF core_clk = ~core_clk;

  int unknowns = 0;
  int samples = 0;
  bit released = 1'b0;

  task automatic check(input string name, input logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("fourstate: %0t ps: %s = %h", $time, name, value);
    end
  endtask

  // OUTPUTS
  always @(negedge core_clk) begin
    if (released) begin
      check("cnt_valid", cnt_valid);
      check("cnt_last", cnt_last);
      check("cnt_first", cnt_first);
      check("cnt_flag", cnt_flag);
      check("sts_rows", sts_rows);
      check("sts_pending", sts_pending);
      check("sts_held", sts_held);
      check("scan_out", scan_out);
    end
  end

  // RESET
  // Checks start at the falling edge that releases the reset.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    released = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("fourstate: pfp_part, reset %0d core_clk cycles, %0d samples, %0d unknown",
             CORE_RESET_CYCLES, samples, unknowns);
    if (unknowns)
      $fatal(1, "fourstate: FAIL, pfp_part has unknown control outputs after reset");
    $display("fourstate: PASS pfp_part");
    $finish;
  end

endmodule
