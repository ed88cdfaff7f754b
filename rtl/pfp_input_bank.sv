// Input bank of one pixel stream, placed beside its pins.
module pfp_input_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pin_data,
  input  logic        pin_valid,
  input  logic        pin_sol,
  input  logic        pin_sof,
  output logic        row_start,    // row start in the pin register
  output logic        row_sof,      // that row start also opens a frame
  output logic        row_spaced,   // a full row period since the last row start
  input  logic        row_forward,  // registered decision on the row start one clock back
  output logic [31:0] part_data,
  output logic        part_valid,
  output logic        part_sol
);

  localparam int ROW_PERIOD = 72;
  localparam int ROW_BEATS = 64;

  logic [31:0] pin_data_q;
  logic        pin_valid_q;
  logic        pin_sol_q;
  logic        pin_sof_q;
  logic [6:0]  since_start;  // clocks since the last row start, saturating
  logic        forwarding;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    pin_data_q <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_sol_q <= 1'b0;
      pin_sof_q <= 1'b0;
    end else begin
      pin_valid_q <= pin_valid;
      pin_sol_q <= pin_sol;
      pin_sof_q <= pin_sof;
    end
  end

  // ROW SPACING
  // A row starts on pix_sol even when its first beat is not valid, which
  // then only makes the row malformed.
  assign row_start = pin_sol_q;
  assign row_sof = pin_sol_q & pin_sof_q;
  assign row_spaced = (since_start == 7'(ROW_PERIOD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 7'(ROW_PERIOD);
    end else if (row_start) begin
      since_start <= 7'd1;
    end else if (!row_spaced) begin
      since_start <= since_start + 7'd1;
    end
  end

  // DECISION STAGE
  // The beats wait one clock here while the frame controller decides on the
  // row start, and row_forward comes back registered.
  logic [31:0] held_data;
  logic        held_valid;
  logic        held_start;
  logic        held_end;

  always_ff @(posedge clk) begin
    held_data <= pin_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_start <= 1'b0;
      held_end <= 1'b0;
    end else begin
      held_valid <= pin_valid_q;
      held_start <= row_start;
      held_end <= (since_start == 7'(ROW_BEATS - 1));
    end
  end

  // ROW FORWARDING
  // A refused row start ends the row being forwarded, because the stream has
  // moved on to new beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
    end else if (held_start) begin
      forwarding <= row_forward;
    end else if (held_end) begin
      forwarding <= 1'b0;
    end
  end

  // PARTITION STAGE
  always_ff @(posedge clk) begin
    part_data <= held_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_sol <= 1'b0;
    end else begin
      part_valid <= held_valid & (row_forward | forwarding);
      part_sol <= row_forward;
    end
  end

endmodule
