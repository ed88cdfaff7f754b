// Row subtrahend table: one value for each row buffer slot and baseline unit.
module pfp_sub_table #(
  parameter  int UNITS     = 2,
  localparam int UNIT_BITS = (UNITS > 1) ? $clog2(UNITS) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [UNITS-1:0]     write,
  input  logic [3:0]           write_slot,
  input  logic [16*UNITS-1:0]  write_values,
  input  logic [3:0]           read_slot,
  input  logic [UNIT_BITS-1:0] read_unit,
  output logic [15:0]          read_value
);

  // ENTRIES
  // Each entry has its own gate. An entry is written at the end of its
  // segment, before the second pass can read it, so it needs no reset.
  logic [16*16*UNITS-1:0] entries;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      logic        gated_clk;
      logic [15:0] value;

      pfp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[unit] & (write_slot == 4'(slot))),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_values[16*unit +: 16];
      end

      assign entries[16*(UNITS*slot+unit) +: 16] = value;
    end
  end

  // READ
  if (UNITS > 1) begin : g_select
    assign read_value = entries[{read_slot, read_unit, 4'd0} +: 16];
  end else begin : g_single
    logic unused_unit;
    assign unused_unit = read_unit[0];
    assign read_value  = entries[{read_slot, 4'd0} +: 16];
  end

endmodule
