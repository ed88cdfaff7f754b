// Merge of the eight count streams into output rows, one (frame, row) at a time.
module pfp_merge (
  input  logic             clk,
  input  logic             rst_n,

  // Rows forwarded by the frame controller
  input  logic [7:0]       row_forward,
  input  logic [3:0]       row_frame,
  input  logic [8:0]       row_number,
  input  logic             frame_end,

  // Slice FIFO heads
  input  logic [7:0]       head_valid,
  input  logic [7:0][15:0] head_data,
  input  logic [7:0]       head_last,
  input  logic [7:0][12:0] head_key,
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

  localparam int ROW_BEATS = 64;
  localparam int JOIN_CLOCKS = 4;     // SKEW_MAX
  localparam int GIVE_UP_ROWS = 12;

  typedef enum logic [1:0] {
    CHOOSE_PAIRS,
    CHOOSE_QUADS,
    CHOOSE_FINAL,
    SEND
  } state_t;

  state_t      state;
  logic [7:0]  take;        // strip gives its slice to this row
  logic [7:0]  none;        // strip has no slice for this row
  logic [12:0] chosen_key;
  logic        chosen_first;
  logic [5:0]  beat;
  logic        row_flag;
  logic        issue;

  // FORWARDED ROWS
  // The tag and row number trail the forward pulses by a clock where the
  // frame controller registers them for the partitions, and not in the speed
  // grade, which registers them at each partition. Delaying the pulses by two
  // registers and the key by one makes the key steady in both builds.
  logic [7:0]  forward_seen;
  logic [7:0]  forward;
  logic        end_seen;
  logic [12:0] forward_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_seen <= 8'd0;
      forward <= 8'd0;
      end_seen <= 1'b0;
    end else begin
      forward_seen <= row_forward;
      forward <= forward_seen;
      end_seen <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    forward_key <= {row_frame, row_number};
  end

  // Windows
  // The streams of one row join within JOIN_CLOCKS clocks of its first
  // pulse, and windows open at least 68 clocks apart.
  logic [2:0] quiet;        // clocks since the last pulse, saturating
  logic       settled;
  logic       window_start;

  assign settled = (quiet == 3'(JOIN_CLOCKS));
  assign window_start = settled & (|forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 3'(JOIN_CLOCKS);
    end else if (|forward) begin
      quiet <= 3'd0;
    end else if (!settled) begin
      quiet <= quiet + 3'd1;
    end
  end

  // STRIP LEDGER
  // pending counts the rows forwarded to a strip that the merge has not yet
  // sent or given up. The key of the oldest of them is known when the strip
  // had none before it, or when one is left (the newest forwarded), and the
  // merge then need not see the slice to order it. A partition sends row n
  // only with its next stored row or a flush, so a single pending row may
  // wait on the stream. Once GIVE_UP_ROWS admitted rows of the same frame
  // have passed without the stream, it is given up, and its slice is
  // discarded when it comes. The give-up waits until the merge has chosen
  // the row and waits for the strip, because the merge learns of a row only
  // from the ledgers.
  logic [7:0][4:0]  pending;
  logic [7:0][12:0] last_key;   // newest row forwarded
  logic [7:0][12:0] first_key;  // oldest pending row, when known
  logic [7:0]       known;
  logic [7:0][3:0]  missed;     // admitted rows since the strip's last, in this frame
  logic [7:0]       owed;       // next slice is one given up
  logic [7:0]       visible;
  logic [7:0]       idle;       // nothing pending
  logic [7:0]       single;
  logic [7:0]       consumed;
  logic [7:0]       discarded;
  logic [7:0]       awaited;    // oldest pending row is chosen, strip unresolved
  logic [7:0]       give_up;
  logic [7:0]       leave;      // oldest pending row sent or given up

  assign visible = head_valid & ~owed;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      idle[k] = (pending[k] == 5'd0);
      single[k] = (pending[k] == 5'd1);
      consumed[k] = take[k] & issue & (beat == 6'(ROW_BEATS - 1)) & ~idle[k];
      discarded[k] = owed[k] & head_valid[k] & head_last[k];
      awaited[k] = (state == SEND) & ~take[k] & ~none[k] & (first_key[k] == chosen_key);
      give_up[k] = settled & ~(|forward) & (missed[k] == 4'(GIVE_UP_ROWS)) & single[k] & ~owed[k] & ~head_valid[k]
                   & awaited[k];
      leave[k] = consumed[k] | give_up[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      known <= 8'd0;
      missed <= '0;
      owed <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        pending[k] <= pending[k] + 5'(forward[k]) - 5'(leave[k]);
        if (forward[k] && (idle[k] || (single[k] && leave[k]))) begin
          known[k] <= 1'b1;
        end else if (leave[k]) begin
          known[k] <= (pending[k] == 5'd2);
        end
        if (forward[k] || end_seen) begin
          missed[k] <= 4'd0;
        end else if (window_start && missed[k] != 4'(GIVE_UP_ROWS)) begin
          missed[k] <= missed[k] + 4'd1;
        end
        if (give_up[k]) begin
          owed[k] <= 1'b1;
        end else if (discarded[k]) begin
          owed[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (forward[k]) begin
        last_key[k] <= forward_key;
      end
      if (forward[k] && (idle[k] || (single[k] && leave[k]))) begin
        first_key[k] <= forward_key;
      end else if (leave[k]) begin
        first_key[k] <= last_key[k];
      end
    end
  end

  // Row order: frame distance from the last chosen row, then row number.
  function automatic logic later(input logic [3:0] a_distance, input logic [12:0] a_key,
                                 input logic [3:0] b_distance, input logic [12:0] b_key);
    return {a_distance, a_key[8:0]} > {b_distance, b_key[8:0]};
  endfunction

  // OLDEST PENDING ROW, FIRST LEVEL
  // Each strip offers its head, or the key of its oldest pending row when
  // known. No pending row precedes the last chosen row, so the distance of
  // its frame tag from that row's orders frames across the tag wrap.
  logic [7:0]       keyed;        // offers a known key without a head
  logic [7:0]       offer_valid;
  logic [7:0][12:0] offer_key;
  logic [7:0][3:0]  offer_distance;
  logic [7:0]       offer_first;
  logic             in_transit;   // an unknown oldest row is on its way
  logic             choose_ready;

  assign keyed = ~visible & known;

  logic [12:0] offer_pick;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offer_pick = visible[k] ? head_key[k] : first_key[k];
      offer_valid[k] = visible[k] | known[k];
      offer_key[k] = offer_pick;
      offer_distance[k] = offer_pick[12:9] - chosen_key[12:9];
      offer_first[k] = (offer_pick[8:0] == 9'd0);
    end
  end

  // A row offered only by its key may still be joined by other streams of
  // its window, so such a choice waits until the window has settled.
  assign in_transit = |(~visible & ~known & ~idle);
  assign choose_ready = ~in_transit & (|offer_valid) & (settled | ~(|keyed));

  logic [3:0]       pair_valid;
  logic [3:0][12:0] pair_key;
  logic [3:0][3:0]  pair_distance;
  logic [3:0]       pair_first;
  logic [3:0]       pick_low;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_low[p] = offer_valid[2*p] && (!offer_valid[2*p+1] || !later(offer_distance[2*p], offer_key[2*p], offer_distance[2*p+1], offer_key[2*p+1]));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_valid[p] <= offer_valid[2*p] | offer_valid[2*p+1];
      pair_key[p] <= pick_low[p] ? offer_key[2*p] : offer_key[2*p+1];
      pair_distance[p] <= pick_low[p] ? offer_distance[2*p] : offer_distance[2*p+1];
      pair_first[p] <= pick_low[p] ? offer_first[2*p] : offer_first[2*p+1];
    end
  end

  // OLDEST PENDING ROW, LAST LEVELS
  logic [1:0]       quad_valid;
  logic [1:0][12:0] quad_key;
  logic [1:0][3:0]  quad_distance;
  logic [1:0]       quad_first;
  logic [12:0]      final_key;
  logic             final_first;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (pair_valid[2*q] && (!pair_valid[2*q+1] || !later(pair_distance[2*q], pair_key[2*q], pair_distance[2*q+1], pair_key[2*q+1]))) begin
        quad_valid[q] <= 1'b1;
        quad_key[q] <= pair_key[2*q];
        quad_distance[q] <= pair_distance[2*q];
        quad_first[q] <= pair_first[2*q];
      end else begin
        quad_valid[q] <= pair_valid[2*q+1];
        quad_key[q] <= pair_key[2*q+1];
        quad_distance[q] <= pair_distance[2*q+1];
        quad_first[q] <= pair_first[2*q+1];
      end
    end
  end

  always_comb begin
    if (quad_valid[0] && (!quad_valid[1] || !later(quad_distance[0], quad_key[0], quad_distance[1], quad_key[1]))) begin
      final_key = quad_key[0];
      final_first = quad_first[0];
    end else begin
      final_key = quad_key[1];
      final_first = quad_first[1];
    end
  end

  // SLICE RESOLUTION
  // A strip takes part with its head when the head is the chosen row. With
  // an empty FIFO it has no slice when nothing is pending or its known
  // oldest pending row is another one, and otherwise the merge waits for it.
  logic [7:0] head_match;
  logic [7:0] oldest_match;
  logic [7:0] unresolved;
  logic [7:0] resolve_take;
  logic [7:0] resolve_none;
  logic       all_resolved;
  logic       slices_ready;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_match[k] = (head_key[k] == chosen_key);
      oldest_match[k] = (first_key[k] == chosen_key);
    end
  end

  assign unresolved = (state == SEND) ? ~(take | none) : 8'd0;
  assign resolve_take = unresolved & visible & head_match;
  assign resolve_none = unresolved & ((visible & ~head_match) | (~visible & (idle | (known & ~oldest_match))));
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
      take <= 8'd0;
      none <= 8'd0;
      beat <= 6'd0;
      row_flag <= 1'b0;
    end else begin
      case (state)
        CHOOSE_PAIRS: begin
          if (choose_ready) begin
            state <= CHOOSE_QUADS;
          end
        end
        CHOOSE_QUADS: begin
          state <= CHOOSE_FINAL;
        end
        CHOOSE_FINAL: begin
          chosen_key <= final_key;
          chosen_first <= final_first;
          take <= 8'd0;
          none <= 8'd0;
          beat <= 6'd0;
          row_flag <= 1'b0;
          state <= SEND;
        end
        default: begin
          take <= take | resolve_take;
          none <= none | resolve_none;
          row_flag <= row_flag | (|(resolve_take & head_flag)) | (|resolve_none);
          if (issue) begin
            beat <= beat + 6'd1;
            if (beat == 6'(ROW_BEATS - 1)) begin
              state <= CHOOSE_PAIRS;
            end
          end
        end
      endcase
    end
  end

  assign pop = (owed & head_valid) | (take & {8{issue}});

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
