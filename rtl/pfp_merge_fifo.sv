// Slice FIFO for one partition's count stream at the top.
module pfp_merge_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Partition count port
  input  logic [15:0] cnt_data,
  input  logic        cnt_valid,
  input  logic        cnt_last,
  input  logic        cnt_first,
  input  logic        cnt_flag,
  input  logic [3:0]  cnt_frame,
  input  logic [8:0]  cnt_row,
  output logic        cnt_ready,

  // Head towards the merge
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_data,
  output logic        head_last,
  output logic [12:0] head_key,    // frame tag and row number
  output logic        head_first,
  output logic        head_flag
);

  localparam int DEPTH = 8;

  // Three beats can still arrive after a ready decision: the one in the
  // capture register, the one on the wire and the one the decision admits.
  localparam int READY_LIMIT = DEPTH - 3;

  // CAPTURE
  logic [15:0] capture_data;
  logic        capture_valid;
  logic        capture_last;
  logic        capture_first;
  logic        capture_flag;
  logic [3:0]  capture_frame;
  logic [8:0]  capture_row;
  logic        capture_ready;  // cnt_ready in the captured beat's clock
  logic        write;

  always_ff @(posedge clk) begin
    capture_data <= cnt_data;
    capture_last <= cnt_last;
    capture_first <= cnt_first;
    capture_flag <= cnt_flag;
    capture_frame <= cnt_frame;
    capture_row <= cnt_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= cnt_valid;
      capture_ready <= cnt_ready;
    end
  end

  assign write = capture_valid & capture_ready;

  // STORAGE
  logic [16:0] slot [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  fill;

  always_ff @(posedge clk) begin
    if (write) begin
      slot[write_index] <= {capture_last, capture_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      fill <= 4'd0;
      cnt_ready <= 1'b0;
    end else begin
      write_index <= write_index + {2'd0, write};
      read_index <= read_index + {2'd0, pop};
      fill <= fill + {3'd0, write} - {3'd0, pop};
      cnt_ready <= (fill <= 4'(READY_LIMIT));
    end
  end

  assign head_valid = (fill != 4'd0);
  assign {head_last, head_data} = slot[read_index];

  // ROW TAGS
  // A FIFO shorter than a row holds at most one row start, so the tags of the
  // last written beat are those of the head whenever the head starts a row.
  always_ff @(posedge clk) begin
    if (write) begin
      head_key <= {capture_frame, capture_row};
      head_first <= capture_first;
      head_flag <= capture_flag;
    end
  end

endmodule
