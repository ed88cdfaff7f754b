// Abstract read port of the 256x64 row buffer macro.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // A read returns the word on the write data pins, which carry no write on
  // a read clock and are free inputs of the miter. Every copy of the row
  // buffer then reads the same arbitrary word, where a free value inside
  // the model would differ between copies. The port holds it until the next
  // read, as the behavioural model does.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= wd_in;
  end

endmodule
