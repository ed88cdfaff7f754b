`timescale 1ps/1ps

module pfp_top_reset_tb;

  localparam int CORE_HALF = 476;
  localparam int APB_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [255:0] pix_data = '0;
  logic [7:0]   pix_valid = '0;
  logic [7:0]   pix_sol = '0;
  logic [7:0]   pix_sof = '0;
  logic [127:0] axis_tdata;
  logic         axis_tvalid;
  logic         axis_tready = 1'b1;
  logic         axis_tlast;
  logic [1:0]   axis_tuser;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  pfp_top dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #APB_HALF apb_pclk = ~apb_pclk;

  int unknowns = 0;
  int samples = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  task automatic check(input string name, input logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("fourstate: %0t ps: %s = %h", $time, name, value);
    end
  endtask

  // CORE OUTPUTS
  always @(negedge core_clk) begin
    if (core_released) begin
      check("axis_tvalid", axis_tvalid);
      check("axis_tlast", axis_tlast);
      check("axis_tuser", axis_tuser);
    end
    if (core_released && apb_released)
      check("scan_out", scan_out);
  end

  // REGISTER PORT OUTPUTS
  always @(negedge apb_pclk) begin
    if (apb_released) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // RESETS
  // Checks start at the falling edge that releases each reset.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_released = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    apb_released = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // READS
  // Each read is followed by idle cycles in which the read data must stay defined.
  task automatic apb_read(input logic [11:0] address);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    check($sformatf("apb_prdata at 0x%03x", address), apb_prdata);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) begin
      @(negedge apb_pclk);
      check("apb_prdata while idle", apb_prdata);
    end
  endtask

  // ID, CTRL, COMMIT, HIT_THRESHOLD, STATUS, FRAMES, STRIPS_MISSING, SEGMENTS_HELD and an unmapped address
  logic [11:0] read_addresses [9] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h040, 12'h044,
                                      12'h050, 12'h058, 12'h0fc};

  initial begin
    wait (core_released && apb_released);
    foreach (read_addresses[i])
      apb_read(read_addresses[i]);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("fourstate: pfp_top, resets %0d core_clk and %0d apb_pclk cycles, %0d reads, %0d samples, %0d unknown",
             CORE_RESET_CYCLES, APB_RESET_CYCLES, $size(read_addresses), samples, unknowns);
    if (unknowns)
      $fatal(1, "fourstate: FAIL, pfp_top has unknown control outputs after reset");
    $display("fourstate: PASS pfp_top");
    $finish;
  end

endmodule
