// Second pass job control: row and flush passes, window slots and the column group schedule.
module pfp_pass_control #(
  parameter  int UNITS     = 2,
  localparam int UNIT_BITS = (UNITS > 1) ? $clog2(UNITS) : 1
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,
  input  logic                 head_ready,
  input  logic [3:0]           head_slot,
  input  logic [3:0]           head_frame,
  input  logic [8:0]           head_number,
  input  logic                 head_flag,
  input  logic                 head_apply,
  input  logic                 head_end,
  input  logic                 flush_request,
  output logic                 pop,
  output logic                 flush_taken,
  output logic                 release_slot,
  input  logic                 count_space,
  input  logic [2:0]           count_free_row,
  output logic                 count_open,
  output logic [3:0]           count_frame,
  output logic [8:0]           count_number,
  output logic                 count_flag,
  output logic                 rowbuf_read,
  output logic                 rowbuf_buffer,
  output logic [7:0]           rowbuf_address,
  output logic [3:0]           sub_slot,
  output logic [UNIT_BITS-1:0] sub_unit,
  output logic                 window_read,
  output logic [5:0]           window_read_address,
  output logic                 window_write,
  output logic [5:0]           window_write_address,
  output logic                 group_load,
  output logic                 pair_valid,
  output logic [5:0]           pair_index,
  output logic                 pair_above,
  output logic                 pair_below,
  output logic                 pair_bank,
  output logic                 threshold_load,
  output logic [5:0]           bank_count_row,
  output logic                 active,
  output logic                 quiet
);

  // SEQUENCER
  // A job launches one column group of four columns every two clocks, 32 in
  // all. The next job may launch its first group right after the last one.
  logic       busy;
  logic [4:0] group;
  logic       phase;
  logic       parity;
  logic       launch;
  logic       decide;

  assign launch = busy & ~phase;
  assign decide = ~busy | (phase & (group == 5'd31));

  // WINDOW STATE
  // The centre slot holds the newest corrected row, which waits for its
  // output until the next row or a flush. The other slot holds the row above.
  logic       centre_slot;
  logic       waiting;
  logic       flush_next;
  logic       centre_valid;
  logic [3:0] centre_frame;
  logic [8:0] centre_number;
  logic       centre_flag;
  logic       centre_apply;
  logic       upper_valid;
  logic [3:0] upper_frame;
  logic [8:0] upper_number;

  // JOB CHOICE
  logic flush_due;
  logic start_flush;
  logic skip_flush;
  logic start_row;
  logic start;
  logic above;
  logic below;

  assign flush_due   = flush_request | flush_next;
  assign start_flush = decide & flush_due & waiting & count_space;
  assign skip_flush  = decide & flush_due & ~waiting;
  assign start_row   = decide & ~flush_due & head_ready & (~waiting | count_space);
  assign start       = start_flush | start_row;
  assign above       = upper_valid & centre_valid & (upper_frame == centre_frame) & (upper_number + 9'd1 == centre_number);
  assign below       = start_row & (head_frame == centre_frame) & (head_number == centre_number + 9'd1);

  assign pop          = start_row;
  assign flush_taken  = start_flush | skip_flush;
  assign count_open   = start & waiting;
  assign count_frame  = centre_frame;
  assign count_number = centre_number;
  assign count_flag   = centre_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      group        <= '0;
      phase        <= 1'b0;
      parity       <= 1'b0;
      centre_slot  <= 1'b0;
      waiting      <= 1'b0;
      flush_next   <= 1'b0;
      centre_valid <= 1'b0;
      upper_valid  <= 1'b0;
    end else begin
      if (start) begin
        busy   <= 1'b1;
        group  <= '0;
        phase  <= 1'b0;
        parity <= ~parity;
      end else if (busy) begin
        phase <= ~phase;
        if (phase) begin
          busy  <= group != 5'd31;
          group <= group + 5'd1;
        end
      end
      if (start_row) begin
        centre_slot  <= ~centre_slot;
        waiting      <= 1'b1;
        flush_next   <= head_end;
        centre_valid <= 1'b1;
        upper_valid  <= centre_valid;
      end else if (flush_taken) begin
        waiting      <= 1'b0;
        flush_next   <= 1'b0;
        centre_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      centre_frame  <= head_frame;
      centre_number <= head_number;
      centre_flag   <= head_flag;
      centre_apply  <= head_apply;
      upper_frame   <= centre_frame;
      upper_number  <= centre_number;
    end
  end

  // JOB BANKS
  // Two banks, so that the tail of one job and the head of the next can
  // overlap. A bank is written at the start of its job, before it is read.
  logic       bank_rows   [2];  // reads a new row from the row buffer
  logic       bank_out    [2];  // produces an output row
  logic       bank_above  [2];
  logic       bank_below  [2];
  logic       bank_centre [2];
  logic [3:0] bank_slot   [2];
  logic [2:0] bank_row    [2];
  logic       bank_load   [2];

  always_ff @(posedge clk) begin
    if (start) begin
      bank_rows[~parity]   <= start_row;
      bank_out[~parity]    <= waiting;
      bank_above[~parity]  <= above;
      bank_below[~parity]  <= below;
      bank_centre[~parity] <= centre_slot;
      bank_slot[~parity]   <= head_slot;
      bank_row[~parity]    <= count_free_row;
      bank_load[~parity]   <= waiting & centre_apply;
    end
  end

  assign bank_count_row = {bank_row[1], bank_row[0]};

  // GROUP PIPELINE
  // Stage 1 reads the row above, stage 2 the centre row, stage 3 loads the
  // group register, stage 4 writes the corrected new row back into the slot
  // of the row above (three clocks after that word was read), and stages 4
  // and 5 hand the group on as two column pairs.
  logic [5:1] stage_valid;
  logic [4:0] stage_group [1:5];
  logic       stage_bank  [1:5];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], launch};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_group[1] <= group;
    stage_bank[1]  <= parity;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_group[stage] <= stage_group[stage-1];
      stage_bank[stage]  <= stage_bank[stage-1];
    end
  end

  // MEMORY CONTROL
  assign rowbuf_read    = launch & bank_rows[parity];
  assign rowbuf_buffer  = group[4];
  assign rowbuf_address = {bank_slot[parity], group[3:0]};

  assign window_read         = (stage_valid[1] & bank_out[stage_bank[1]]) | (stage_valid[2] & bank_out[stage_bank[2]]);
  assign window_read_address = stage_valid[2] ? {bank_centre[stage_bank[2]], stage_group[2]} : {~bank_centre[stage_bank[1]], stage_group[1]};
  assign sub_slot            = bank_slot[stage_bank[2]];
  assign release_slot        = stage_valid[2] & bank_rows[stage_bank[2]] & (stage_group[2] == 5'd31);
  assign group_load          = stage_valid[3];
  assign window_write        = stage_valid[4] & bank_rows[stage_bank[4]];
  assign window_write_address = {~bank_centre[stage_bank[4]], stage_group[4]};

  if (UNITS == 4) begin : g_four
    assign sub_unit = stage_group[2][4:3];
  end else if (UNITS == 2) begin : g_two
    assign sub_unit = stage_group[2][4];
  end else begin : g_one
    assign sub_unit = 1'b0;
  end

  // PAIR STREAM
  assign pair_bank      = stage_valid[5] ? stage_bank[5] : stage_bank[4];
  assign pair_index     = stage_valid[5] ? {stage_group[5], 1'b1} : {stage_group[4], 1'b0};
  assign pair_valid     = (stage_valid[4] | stage_valid[5]) & bank_out[pair_bank];
  assign pair_above     = bank_above[pair_bank];
  assign pair_below     = bank_below[pair_bank];
  assign threshold_load = pair_valid & (pair_index == 6'd0) & bank_load[pair_bank];

  assign active = busy | (|stage_valid);
  assign quiet  = ~busy & ~(|stage_valid) & ~waiting & ~flush_next;

endmodule
