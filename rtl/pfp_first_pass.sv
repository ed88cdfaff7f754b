// First pass of one readout group: hit test, dilation and photon-free selection.
module pfp_first_pass (
  input  logic        clk,
  input  logic [15:0] pixel,
  input  logic        pixel_valid,
  input  logic        in_row,
  input  logic        above_present,
  input  logic [15:0] hit_threshold,
  input  logic [15:0] baseline,
  input  logic        accumulate_valid,
  input  logic [5:0]  accumulate_beat,
  output logic [15:0] sample,
  output logic        keep,
  output logic [63:0] word
);

  // HIT TEST
  // 16x - b4 > 16 HIT_THRESHOLD is x - HIT_THRESHOLD - (b4 >>> 4) - 1 >= 0
  // for integer x, which is the sign of x + ~HIT_THRESHOLD + ~(b4 >>> 4) + 1.
  logic        negative;
  logic        hit;
  logic [63:0] history;  // hits of the row above, oldest beat in bit 63
  logic        column_now;

  assign negative   = 1'(({{2{pixel[15]}}, pixel} + {2'b11, ~hit_threshold} + {{2{~baseline[15]}}, ~baseline} + 18'd1) >> 17);
  assign hit        = pixel_valid & ~negative;
  assign column_now = hit | (in_row & above_present & history[63]);

  always_ff @(posedge clk) begin
    if (in_row) begin
      history <= {history[62:0], hit};
    end
  end

  // DILATION
  // The accumulate stage sees the columns of beats i-1, i and i+1 in
  // registers, so the OR of the dilation is made there.
  logic        column_next;
  logic        column_centre;
  logic        column_before;
  logic [15:0] pixel_dilate;
  logic [15:0] pixel_before;

  always_ff @(posedge clk) begin
    column_next   <= column_now;
    column_centre <= column_next;
    column_before <= column_centre;
    pixel_dilate  <= pixel;
    sample        <= pixel_dilate;
    pixel_before  <= sample;
  end

  assign keep = accumulate_valid & ~column_centre & ((accumulate_beat == 6'd0) | ~column_before) & ((accumulate_beat == 6'd63) | ~column_next);

  // ROW BUFFER WORD
  assign word = {pixel, pixel_dilate, sample, pixel_before};

endmodule
