// Reciprocal table of the photon-free count for the row mean.
module pfp_recip_rom #(
  parameter int COUNT_WIDTH = 7
) (
  input  logic [COUNT_WIDTH-1:0] count,
  output logic [15:0]            recip
);

  localparam int ENTRIES = 1 << COUNT_WIDTH;

  // recip(n) = floor((65536 + n) / 2n) for n >= 1. Entry 0 is never used,
  // because a segment with no photon-free pixel holds its baseline.
  function automatic logic [16*ENTRIES-1:0] build_table();
    logic [16*ENTRIES-1:0] values;
    values = '0;
    for (int n = 1; n < ENTRIES; n++) begin
      values[16*n +: 16] = 16'((65536 + n) / (2 * n));
    end
    return values;
  endfunction

  localparam logic [16*ENTRIES-1:0] TABLE = build_table();

  assign recip = TABLE[16*count +: 16];

endmodule
