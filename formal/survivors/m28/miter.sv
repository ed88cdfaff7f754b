module miter (
  input logic        clk,
  input logic        pin_rst_n,
  input logic [31:0] pix_data,
  input logic        pix_valid,
  input logic        pix_sol,
  input logic [8:0]  pix_row,
  input logic [3:0]  pix_frame,
  input logic        pix_sof,
  input logic        pix_apply,
  input logic        pix_cut,
  input logic        pix_eof
);

  // PARTITION RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= pin_rst_n;
  end

  // INPUT STAGES
  // cut_pending, row_active and beat_count are internal. The script exposes
  // them as outputs of both copies, because the induction needs them.
  logic       start_real;
  logic       start_mutant;
  logic       cut_real;
  logic       cut_mutant;
  logic       open_real;
  logic [8:0] number_real;
  logic       pending_real;
  logic       pending_mutant;
  logic       active_real;
  logic       active_mutant;
  logic [5:0] beat_real;
  logic [5:0] beat_mutant;

  pfp_input_stage u_real (
    .clk (clk), .pin_rst_n (pin_rst_n), .rst_n (rst_n),
    .pix_data (pix_data), .pix_valid (pix_valid), .pix_sol (pix_sol), .pix_row (pix_row),
    .pix_frame (pix_frame), .pix_sof (pix_sof), .pix_apply (pix_apply), .pix_cut (pix_cut), .pix_eof (pix_eof),
    .row_start (start_real), .row_frame (), .row_number (number_real), .row_cut (cut_real), .row_end (),
    .row_malformed (), .frame_open (open_real), .frame_apply (), .frame_end (),
    .compare_pixels (), .compare_valid (), .compare_in_row (), .compare_beat (), .compare_above (),
    .accumulate_valid (), .accumulate_in_row (), .accumulate_beat (),
    .cut_pending (pending_real), .row_active (active_real), .beat_count (beat_real)
  );

  pfp_input_stage_mutant u_mutant (
    .clk (clk), .pin_rst_n (pin_rst_n), .rst_n (rst_n),
    .pix_data (pix_data), .pix_valid (pix_valid), .pix_sol (pix_sol), .pix_row (pix_row),
    .pix_frame (pix_frame), .pix_sof (pix_sof), .pix_apply (pix_apply), .pix_cut (pix_cut), .pix_eof (pix_eof),
    .row_start (start_mutant), .row_frame (), .row_number (), .row_cut (cut_mutant), .row_end (),
    .row_malformed (), .frame_open (), .frame_apply (), .frame_end (),
    .compare_pixels (), .compare_valid (), .compare_in_row (), .compare_beat (), .compare_above (),
    .accumulate_valid (), .accumulate_in_row (), .accumulate_beat (),
    .cut_pending (pending_mutant), .row_active (active_mutant), .beat_count (beat_mutant)
  );

  // FRAME PROTOCOL
  // A row 0 is the first row to start after its frame opens (or after a
  // reset), on the opening clock or later.
  logic       started;
  logic       reset_seen = 1'b0;
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started    <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      started <= start_real | (started & ~open_real);
    end
  end

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  always_comb begin
    if (age < 2'd2)
      assume (!pin_rst_n);
`ifndef NO_PROTOCOL
    if (rst_n && start_real && number_real == 9'd0 && !open_real)
      assume (!started);
`endif
  end

  // CHECKS
  // The row start and the descriptor cut flag written with it agree.
  always_comb begin
    if (reset_seen) begin
      assert (active_real == active_mutant);
      assert (beat_real == beat_mutant);
      assert (start_real == start_mutant);
      if (rst_n && start_real)
        assert (cut_real == cut_mutant);
      if (!started)
        assert (pending_real == pending_mutant);
      else
        assert (!pending_real);
    end
  end

  // the mutant does change cut_pending under this protocol
  always_comb begin
    cover (reset_seen && rst_n && pending_real != pending_mutant);
  end

endmodule
