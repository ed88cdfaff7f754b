// Count stream output registers with a skid register for the ready handshake.
module pfp_count_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_fields,
  output logic        beat_take,
  input  logic        cnt_ready,
  output logic [15:0] cnt_data,
  output logic        cnt_valid,
  output logic        cnt_last,
  output logic        cnt_first,
  output logic        cnt_flag,
  output logic [3:0]  cnt_frame,
  output logic [8:0]  cnt_row
);

  // SKID
  // cnt_ready is the one input that reaches logic before a register: it
  // enables the output and skid registers. The beat source only looks at
  // the skid state, so a refused beat lands in the skid register and no
  // ready path goes further into the partition.
  logic        skid_valid;
  logic [31:0] skid_fields;
  logic        open;
  logic        push;

  assign beat_take = ~skid_valid;
  assign push      = beat_valid & beat_take;
  assign open      = ~cnt_valid | cnt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (open) begin
      cnt_valid  <= skid_valid | push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (~open & push) begin
      skid_fields <= beat_fields;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {cnt_data, cnt_last, cnt_first, cnt_flag, cnt_frame, cnt_row} <= '0;
    end else if (open & (skid_valid | push)) begin
      {cnt_data, cnt_last, cnt_first, cnt_flag, cnt_frame, cnt_row} <= skid_valid ? skid_fields : beat_fields;
    end
  end

endmodule
