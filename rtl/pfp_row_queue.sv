// Slot ring of the row buffer and the descriptors of the rows it holds.
module pfp_row_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       row_start,
  input  logic [3:0] row_frame,
  input  logic [8:0] row_number,
  input  logic       row_cut,
  input  logic       row_apply,
  input  logic       row_end,
  input  logic       row_malformed,
  input  logic       frame_end,
  input  logic       row_ready,
  input  logic       pop,
  input  logic       release_slot,
  input  logic       flush_taken,
  output logic       accept,
  output logic       current_stored,
  output logic [3:0] current_slot,
  output logic       head_ready,
  output logic [3:0] head_slot,
  output logic [3:0] head_frame,
  output logic [8:0] head_number,
  output logic       head_flag,
  output logic       head_apply,
  output logic       head_end,
  output logic       flush_request,
  output logic       empty,
  output logic [4:0] occupancy
);

  // POINTERS AND COUNTS
  logic [3:0] write_slot;
  logic [4:0] waiting;      // stored rows not yet taken by the second pass
  logic [4:0] ready_rows;   // of those, rows whose subtrahends are known
  logic [4:0] remaining;
  logic       mark_end;

  assign accept     = row_start & (occupancy != 5'd16);
  assign head_ready = ready_rows != 5'd0;
  assign empty      = occupancy == 5'd0;

  // A frame end marks the newest row that stays queued after this clock.
  // With none left, the second pass gets a flush request of its own.
  assign remaining = waiting - {4'd0, pop};
  assign mark_end  = frame_end & (remaining != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot     <= '0;
      head_slot      <= '0;
      occupancy      <= '0;
      waiting        <= '0;
      ready_rows     <= '0;
      current_stored <= 1'b0;
      current_slot   <= '0;
      flush_request  <= 1'b0;
    end else begin
      write_slot    <= write_slot + {3'd0, accept};
      head_slot     <= head_slot + {3'd0, pop};
      occupancy     <= occupancy + {4'd0, accept} - {4'd0, release_slot};
      waiting       <= remaining + {4'd0, accept};
      ready_rows    <= ready_rows + {4'd0, row_ready & current_stored} - {4'd0, pop};
      flush_request <= (frame_end & ~mark_end) | (flush_request & ~flush_taken);
      if (row_start) begin
        current_stored <= accept;
        current_slot   <= write_slot;
      end
    end
  end

  // DESCRIPTORS
  // Every field is written when its slot is taken, before it can be read.
  logic [3:0] frames  [16];
  logic [8:0] numbers [16];
  logic       flags   [16];
  logic       applies [16];
  logic       ends    [16];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (accept & (write_slot == 4'(slot))) begin
        frames[slot]  <= row_frame;
        numbers[slot] <= row_number;
        flags[slot]   <= row_cut;
        applies[slot] <= row_apply;
        ends[slot]    <= 1'b0;
      end
      if (row_end & current_stored & (current_slot == 4'(slot))) begin
        flags[slot] <= flags[slot] | row_malformed;
      end
      if (mark_end & (write_slot - 4'd1 == 4'(slot))) begin
        ends[slot] <= 1'b1;
      end
    end
  end

  assign head_frame  = frames[head_slot];
  assign head_number = numbers[head_slot];
  assign head_flag   = flags[head_slot];
  assign head_apply  = applies[head_slot];
  assign head_end    = ends[head_slot];

endmodule
