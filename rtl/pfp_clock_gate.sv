// Clock gate for a register group, built on the kit's integrated clock gate.
module pfp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,        // synchronous reset of the gated group
  input  logic test_enable,  // scan_en
  output logic gclk
);

  // The reset is ORed into the enable so that gated registers take their
  // synchronous reset while it is held, whatever the functional enable does.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
