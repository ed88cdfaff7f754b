module schedule (
  input logic        clk,
  input logic        pin_rst_n,
  input logic        head_ready,
  input logic [3:0]  head_slot,
  input logic [3:0]  head_frame,
  input logic [8:0]  head_number,
  input logic        head_flag,
  input logic        head_apply,
  input logic        head_end,
  input logic        flush_request,
  input logic        count_space,
  input logic [2:0]  count_free_row,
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

  // READ AND WRITE SOURCES
  logic       rowbuf_read;
  logic       rowbuf_buffer;
  logic [7:0] rowbuf_address;
  logic       compare_in_row;
  logic [5:0] compare_beat;

  pfp_pass_control #(.UNITS (2)) u_control (
    .clk (clk), .gated_clk (clk), .rst_n (rst_n),
    .head_ready (head_ready), .head_slot (head_slot), .head_frame (head_frame), .head_number (head_number),
    .head_flag (head_flag), .head_apply (head_apply), .head_end (head_end), .flush_request (flush_request),
    .pop (), .flush_taken (), .release_slot (), .count_space (count_space), .count_free_row (count_free_row),
    .count_open (), .count_frame (), .count_number (), .count_flag (),
    .rowbuf_read (rowbuf_read), .rowbuf_buffer (rowbuf_buffer), .rowbuf_address (rowbuf_address),
    .sub_slot (), .sub_unit (), .window_read (), .window_read_address (), .window_write (),
    .window_write_address (), .group_load (), .pair_valid (), .pair_index (), .pair_above (), .pair_below (),
    .pair_bank (), .threshold_load (), .bank_count_row (), .active (), .quiet ()
  );

  pfp_input_stage u_input (
    .clk (clk), .pin_rst_n (pin_rst_n), .rst_n (rst_n),
    .pix_data (pix_data), .pix_valid (pix_valid), .pix_sol (pix_sol), .pix_row (pix_row),
    .pix_frame (pix_frame), .pix_sof (pix_sof), .pix_apply (pix_apply), .pix_cut (pix_cut), .pix_eof (pix_eof),
    .row_start (), .row_frame (), .row_number (), .row_cut (), .row_end (), .row_malformed (),
    .frame_open (), .frame_apply (), .frame_end (), .compare_pixels (), .compare_valid (),
    .compare_in_row (compare_in_row), .compare_beat (compare_beat), .compare_above (),
    .accumulate_valid (), .accumulate_in_row (), .accumulate_beat ()
  );

  // The row buffer write is also qualified by current_stored, so the beat
  // slot alone is an upper bound on the writes.
  logic write_slot_beat;

  assign write_slot_beat = compare_in_row & (compare_beat[1:0] == 2'd3);

  // HISTORY
  logic started = 1'b0;
  logic checked = 1'b0;
  logic last_read;
  logic last_buffer;
  logic last_write;
  logic last_rst_n;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    checked     <= started;
    last_read   <= rowbuf_read;
    last_buffer <= rowbuf_buffer;
    last_write  <= write_slot_beat;
    last_rst_n  <= rst_n;
  end

  always_comb begin
    if (!started)
      assume (!pin_rst_n);
  end

  // CHECKS
  always_comb begin
    if (checked && rst_n && last_rst_n) begin
      assert (!(rowbuf_read && last_read));
      if (last_read)
        assert (rowbuf_buffer == last_buffer);
    end
    if (checked)
      assert (!(write_slot_beat && last_write));
  end

endmodule
