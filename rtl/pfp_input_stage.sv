// Pin registers of the pixel stream and the row framing of the first pass.
module pfp_input_stage (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [8:0]  pix_row,
  input  logic [3:0]  pix_frame,
  input  logic        pix_sof,
  input  logic        pix_apply,
  input  logic        pix_cut,
  input  logic        pix_eof,
  output logic        row_start,
  output logic [3:0]  row_frame,
  output logic [8:0]  row_number,
  output logic        row_cut,
  output logic        row_end,
  output logic        row_malformed,
  output logic        frame_open,
  output logic        frame_apply,
  output logic        frame_end,
  output logic [31:0] compare_pixels,
  output logic        compare_valid,
  output logic        compare_in_row,
  output logic [5:0]  compare_beat,
  output logic        compare_above,
  output logic        accumulate_valid,
  output logic        accumulate_in_row,
  output logic [5:0]  accumulate_beat
);

  // PIN REGISTERS
  logic [31:0] pin_data;
  logic [8:0]  pin_row;
  logic [3:0]  pin_frame;
  logic        pin_valid;
  logic        pin_sol;
  logic        pin_sof;
  logic        pin_apply;
  logic        pin_cut;
  logic        pin_eof;

  always_ff @(posedge clk) begin
    pin_data  <= pix_data;
    pin_row   <= pix_row;
    pin_frame <= pix_frame;
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      pin_valid <= 1'b0;
      pin_sol   <= 1'b0;
      pin_sof   <= 1'b0;
      pin_apply <= 1'b0;
      pin_cut   <= 1'b0;
      pin_eof   <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_sol   <= pix_sol;
      pin_sof   <= pix_sof;
      pin_apply <= pix_apply;
      pin_cut   <= pix_cut;
      pin_eof   <= pix_eof;
    end
  end

  // ROW FRAMING
  // A row is the 64 clocks from its pix_sol. The beat count is zero outside
  // a row, and a pix_sol inside a row is ignored.
  logic       row_active;
  logic [5:0] beat_count;
  logic       beat_in_row;
  logic       malformed_so_far;

  assign row_start     = pin_sol & ~row_active;
  assign beat_in_row   = row_start | row_active;
  assign row_end       = row_active & (beat_count == 6'd63);
  assign row_malformed = malformed_so_far | ~pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active       <= 1'b0;
      beat_count       <= '0;
      malformed_so_far <= 1'b0;
    end else if (beat_in_row) begin
      row_active       <= ~row_end;
      beat_count       <= beat_count + 6'd1;
      malformed_so_far <= ~row_end & row_malformed;
    end
  end

  // ROW DESCRIPTOR
  logic       cut_pending;
  logic       last_valid;
  logic [3:0] last_frame;
  logic [8:0] last_number;
  logic       above_now;

  assign row_frame   = pin_frame;
  assign row_number  = pin_row;
  assign row_cut     = (pin_sof ? pin_cut : cut_pending) & (pin_row == 9'd0);
  assign frame_open  = pin_sof;
  assign frame_apply = pin_apply;
  assign frame_end   = pin_eof;
  assign above_now   = last_valid & ~pin_sof & (pin_frame == last_frame) & (pin_row == last_number + 9'd1);

  // A frame open forgets the previous row, because a tag repeats every 16
  // admitted frames. Row 0 may start on the clock of its pix_sof.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      cut_pending <= (pin_sof ? pin_cut : cut_pending) & ~row_start;
      last_valid  <= (last_valid & ~pin_sof) | row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      last_frame  <= pin_frame;
      last_number <= pin_row;
    end
  end

  // FIRST PASS PIPELINE
  logic       dilate_valid;
  logic       dilate_in_row;
  logic [5:0] dilate_beat;

  always_ff @(posedge clk) begin
    compare_pixels <= pin_valid ? pin_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      compare_in_row <= 1'b0;
      compare_beat   <= '0;
      compare_above  <= 1'b0;
      dilate_valid   <= 1'b0;
      dilate_in_row  <= 1'b0;
      dilate_beat    <= '0;
      accumulate_valid      <= 1'b0;
      accumulate_in_row     <= 1'b0;
      accumulate_beat       <= '0;
    end else begin
      compare_valid  <= beat_in_row & pin_valid;
      compare_in_row <= beat_in_row;
      compare_beat   <= beat_count;
      compare_above  <= row_start ? above_now : compare_above;
      dilate_valid   <= compare_valid;
      dilate_in_row  <= compare_in_row;
      dilate_beat    <= compare_beat;
      accumulate_valid      <= dilate_valid;
      accumulate_in_row     <= dilate_in_row;
      accumulate_beat       <= dilate_beat;
    end
  end

endmodule
