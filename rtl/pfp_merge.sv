// Merge of the eight count streams into output rows, one (frame, row) at a time.
module pfp_merge (
  input  logic             clk,
  input  logic             rst_n,

  // Slice FIFO heads
  input  logic [7:0]       head_valid,
  input  logic [7:0][15:0] head_data,
  input  logic [7:0]       head_last,
  input  logic [7:0][12:0] head_key,
  input  logic [7:0]       head_first,
  input  logic [7:0]       head_flag,
  output logic [7:0]       pop,

  // Output beats
  output logic             out_valid,
  input  logic             out_ready,
  output logic [127:0]     out_data,
  output logic             out_last,
  output logic [1:0]       out_user,

  output logic [7:0]       event_missing
);

  localparam int ROW_PERIOD = 72;
  localparam int ROW_BEATS = 64;

  // Frame tags are compared modulo 16, with a tag up to 7 ahead taken as newer.
  function automatic logic key_newer(input logic [12:0] a, input logic [12:0] b);
    logic [3:0] ahead;
    ahead = a[12:9] - b[12:9];
    if (ahead == 4'd0) begin
      return a[8:0] > b[8:0];
    end
    return ahead <= 4'd7;
  endfunction

  typedef enum logic [1:0] {
    CHOOSE_PAIRS,
    CHOOSE_FINAL,
    PURGE,
    SEND
  } state_t;

  state_t      state;
  logic [7:0]  discard;     // popping a stale row
  logic [7:0]  absent;      // timed out with an empty FIFO
  logic [7:0]  visible;
  logic [7:0]  take;        // strip gives its slice to this row
  logic [7:0]  none;        // strip has no slice for this row
  logic [12:0] chosen_key;
  logic        chosen_first;
  logic [12:0] sent_key;
  logic        sent_valid;
  logic [6:0]  timer;
  logic [5:0]  beat;
  logic        row_flag;

  assign visible = head_valid & ~discard;

  // OLDEST HEAD, FIRST LEVEL
  logic [3:0]       pair_valid;
  logic [3:0][12:0] pair_key;
  logic [3:0]       pair_first;
  logic [3:0]       pair_stale;
  logic [3:0]       pick_low;
  logic [3:0][12:0] pick_key;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_low[p] = visible[2*p] && (!visible[2*p+1] || !key_newer(head_key[2*p], head_key[2*p+1]));
      pick_key[p] = pick_low[p] ? head_key[2*p] : head_key[2*p+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_valid[p] <= visible[2*p] | visible[2*p+1];
      pair_key[p] <= pick_key[p];
      pair_first[p] <= pick_low[p] ? head_first[2*p] : head_first[2*p+1];
    end
  end

  // A row that was already sent comes back only as a late slice. Any such
  // head is also the oldest, so it is purged instead of being sent twice.
  // The test runs on the registered pair keys, beside the last levels, to
  // keep it off the long route from the slice FIFOs.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_stale[p] = sent_valid & ~key_newer(pair_key[p], sent_key);
    end
  end

  // OLDEST HEAD, LAST LEVELS
  logic [1:0]       quad_valid;
  logic [1:0][12:0] quad_key;
  logic [1:0]       quad_first;
  logic             final_valid;
  logic [12:0]      final_key;
  logic             final_first;
  logic             final_stale;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (pair_valid[2*q] && (!pair_valid[2*q+1] || !key_newer(pair_key[2*q], pair_key[2*q+1]))) begin
        quad_valid[q] = 1'b1;
        quad_key[q] = pair_key[2*q];
        quad_first[q] = pair_first[2*q];
      end else begin
        quad_valid[q] = pair_valid[2*q+1];
        quad_key[q] = pair_key[2*q+1];
        quad_first[q] = pair_first[2*q+1];
      end
    end
    if (quad_valid[0] && (!quad_valid[1] || !key_newer(quad_key[0], quad_key[1]))) begin
      final_valid = 1'b1;
      final_key = quad_key[0];
      final_first = quad_first[0];
    end else begin
      final_valid = quad_valid[1];
      final_key = quad_key[1];
      final_first = quad_first[1];
    end
  end

  assign final_stale = |(pair_valid & pair_stale);

  // SLICE RESOLUTION
  logic [7:0] head_match;
  logic [7:0] head_newer;
  logic       timer_done;
  logic [7:0] unresolved;
  logic [7:0] resolve_take;
  logic [7:0] resolve_none;
  logic [7:0] resolve_stale;
  logic       all_resolved;
  logic       slices_ready;
  logic       issue;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_match[k] = (head_key[k] == chosen_key);
      head_newer[k] = key_newer(head_key[k], chosen_key);
    end
  end

  assign timer_done = (timer == 7'(ROW_PERIOD));
  assign unresolved = (state == SEND) ? ~(take | none) : 8'd0;
  assign resolve_take = unresolved & visible & head_match;
  assign resolve_none = unresolved & ((visible & head_newer) | (~visible & (absent | {8{timer_done}})));
  assign resolve_stale = unresolved & visible & ~head_match & ~head_newer;
  assign all_resolved = &(take | none);
  assign slices_ready = &(~take | head_valid);
  assign out_valid = (state == SEND) & all_resolved & slices_ready;
  assign issue = out_valid & out_ready;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CHOOSE_PAIRS;
      chosen_key <= 13'd0;
      chosen_first <= 1'b0;
      sent_key <= 13'd0;
      sent_valid <= 1'b0;
      take <= 8'd0;
      none <= 8'd0;
      timer <= 7'd0;
      beat <= 6'd0;
      row_flag <= 1'b0;
    end else begin
      case (state)
        CHOOSE_PAIRS: begin
          state <= CHOOSE_FINAL;
        end
        CHOOSE_FINAL: begin
          if (final_valid) begin
            chosen_key <= final_key;
            chosen_first <= final_first;
          end
          take <= 8'd0;
          none <= 8'd0;
          timer <= 7'd0;
          beat <= 6'd0;
          row_flag <= 1'b0;
          if (!final_valid) begin
            state <= CHOOSE_PAIRS;
          end else if (final_stale) begin
            state <= PURGE;
          end else begin
            state <= SEND;
          end
        end
        PURGE: begin
          state <= CHOOSE_PAIRS;
        end
        SEND: begin
          take <= take | resolve_take;
          none <= none | resolve_none;
          row_flag <= row_flag | (|(resolve_take & head_flag)) | (|resolve_none);
          if (!timer_done) begin
            timer <= timer + 7'd1;
          end
          if (issue) begin
            beat <= beat + 6'd1;
            if (beat == 6'(ROW_BEATS - 1)) begin
              sent_key <= chosen_key;
              sent_valid <= 1'b1;
              state <= CHOOSE_PAIRS;
            end
          end
        end
      endcase
    end
  end

  // STALE ROWS AND ABSENT STRIPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 8'd0;
      absent <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (discard[k] && head_valid[k] && head_last[k]) begin
          discard[k] <= 1'b0;
        end else if (state == PURGE && visible[k] && head_match[k]) begin
          discard[k] <= 1'b1;
        end else if (resolve_stale[k]) begin
          discard[k] <= 1'b1;
        end
        if (head_valid[k]) begin
          absent[k] <= 1'b0;
        end else if (unresolved[k] && timer_done) begin
          absent[k] <= 1'b1;
        end
      end
    end
  end

  assign pop = (discard & head_valid) | (take & {8{issue}});

  // OUTPUT BEAT
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_data[16*k +: 16] = take[k] ? head_data[k] : 16'd0;
    end
  end

  assign out_last = (beat == 6'(ROW_BEATS - 1));
  assign out_user = {row_flag, chosen_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_missing <= 8'd0;
    end else begin
      event_missing <= (issue && beat == 6'd0) ? none : 8'd0;
    end
  end

endmodule
