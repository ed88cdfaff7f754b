// Count buffer of eight output rows with its row descriptors and the beat source.
module pfp_count_buffer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [5:0]  write_index,
  input  logic [2:0]  write_row,
  input  logic [15:0] write_counts,
  input  logic        open,
  input  logic [3:0]  open_frame,
  input  logic [8:0]  open_number,
  input  logic        open_flag,
  output logic        space,
  output logic [2:0]  open_row,
  input  logic        beat_take,
  output logic        beat_valid,
  output logic [31:0] beat_fields
);

  // WRITE COLLECT
  // Four column pairs make a word. The collect register runs with the second
  // pass clock, and the pairs of one row arrive on consecutive clocks.
  logic [47:0] collect;
  logic        word_write;
  logic        row_written;

  always_ff @(posedge gated_clk) begin
    collect <= {write_counts, collect[47:16]};
  end

  assign word_write  = write_valid & (write_index[1:0] == 2'd3);
  assign row_written = write_valid & (write_index == 6'd63);

  // ROW DESCRIPTORS
  // An entry is written when its row is opened, before it can be read.
  logic [3:0] frames  [8];
  logic [8:0] numbers [8];
  logic       firsts  [8];
  logic       flags   [8];

  always_ff @(posedge clk) begin
    if (open) begin
      frames[open_row]  <= open_frame;
      numbers[open_row] <= open_number;
      firsts[open_row]  <= open_number == 9'd0;
      flags[open_row]   <= open_flag;
    end
  end

  // ROW ACCOUNTING
  // A row stays taken until its last beat has left, so that its descriptor
  // and data are never replaced while the output stage still needs them.
  logic [3:0] used_rows;
  logic [3:0] complete_rows;
  logic       push;
  logic       row_sent;
  logic [6:0] read_position;   // row and word of the next read
  logic       read_issue;
  logic       row_read;

  assign space    = used_rows != 4'd8;
  assign row_read = read_issue & (read_position[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_row      <= '0;
      used_rows     <= '0;
      complete_rows <= '0;
      read_position <= '0;
    end else begin
      open_row      <= open_row + {2'd0, open};
      used_rows     <= used_rows + {3'd0, open} - {3'd0, row_sent};
      complete_rows <= complete_rows + {3'd0, row_written} - {3'd0, row_read};
      read_position <= read_position + {6'd0, read_issue};
    end
  end

  // MACRO
  logic [63:0] read_data;

  pfp_count_ram u_count (
    .clk   (clk),
    .read  (read_issue),
    .raddr (read_position),
    .rdata (read_data),
    .write (word_write),
    .waddr ({write_row, write_index[5:2]}),
    .wdata ({write_counts, collect})
  );

  // BEAT SOURCE
  // The macro output holds a read word until the word register takes it,
  // so it acts as the first of two buffer stages.
  logic        macro_full;
  logic        word_valid;
  logic [63:0] word;
  logic [6:0]  word_position;
  logic [1:0]  beat;
  logic        word_done;
  logic        word_load;
  logic [2:0]  word_row;
  logic        beat_last;

  assign push       = word_valid & beat_take;
  assign word_done  = push & (beat == 2'd3);
  assign word_load  = macro_full & (~word_valid | word_done);
  assign read_issue = (complete_rows != 4'd0) & (~macro_full | word_load);
  assign word_row   = word_position[6:4];
  assign beat_last  = (word_position[3:0] == 4'd15) & (beat == 2'd3);
  assign row_sent   = push & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_full    <= 1'b0;
      word_valid    <= 1'b0;
      word_position <= '0;
      beat          <= '0;
    end else begin
      macro_full    <= read_issue | (macro_full & ~word_load);
      word_valid    <= word_load | (word_valid & ~word_done);
      word_position <= word_position + {6'd0, word_done};
      beat          <= beat + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= read_data;
    end
  end

  assign beat_valid  = word_valid;
  assign beat_fields = {word[16*beat +: 16], beat_last, firsts[word_row], flags[word_row], frames[word_row], numbers[word_row]};

endmodule
