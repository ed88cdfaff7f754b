// First pass of one readout group: hit test, dilation and photon-free selection.
module pfp_first_pass (
  input  logic        clk,
  input  logic [15:0] pixel,
  input  logic        pixel_valid,
  input  logic        in_row,
  input  logic        above_present,
  input  logic [15:0] hit_threshold,
  input  logic [15:0] baseline,
  input  logic        dilate_valid,
  input  logic [5:0]  dilate_beat,
  output logic [15:0] sample,
  output logic        keep,
  output logic [63:0] word
);

  // HIT TEST
  // 16x - b4 > 16 HIT_THRESHOLD is x - HIT_THRESHOLD > b4 >>> 4 for integer x.
  logic signed [17:0] margin;
  logic               hit;
  logic [63:0]        history;  // hits of the row above, oldest beat in bit 63
  logic               column_now;

  assign margin     = $signed({{2{pixel[15]}}, pixel}) - $signed({2'b00, hit_threshold}) - $signed({{2{baseline[15]}}, baseline});
  assign hit        = pixel_valid & ~margin[17] & (margin != 18'sd0);
  assign column_now = hit | (in_row & above_present & history[63]);

  always_ff @(posedge clk) begin
    if (in_row) begin
      history <= {history[62:0], hit};
    end
  end

  // DILATION
  logic        column_dilate;
  logic        column_before;
  logic [15:0] pixel_dilate;
  logic [15:0] pixel_before;
  logic        masked;

  assign masked = column_dilate | ((dilate_beat != 6'd0) & column_before) | ((dilate_beat != 6'd63) & column_now);

  always_ff @(posedge clk) begin
    column_dilate <= column_now;
    column_before <= column_dilate;
    pixel_dilate  <= pixel;
    sample        <= pixel_dilate;
    keep          <= dilate_valid & ~masked;
    pixel_before  <= sample;
  end

  // ROW BUFFER WORD
  assign word = {pixel, pixel_dilate, sample, pixel_before};

endmodule
