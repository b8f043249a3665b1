// Places a payload word into a beat at a byte rotation, modulo 16 or 8
module ura_byte_rotator (
  input  logic [31:0]  word,
  input  logic [3:0]   rotation,
  input  logic         half,
  output logic [127:0] beat
);

  always_comb begin
    beat = '0;
    for (int position = 0; position < 16; position++) begin
      logic [3:0] offset;
      offset = 4'(position) - rotation;
      if (half) begin
        offset[3] = 1'b0;
      end
      if (offset < 4'd4 && !(half && position >= 8)) begin
        beat[127-8*position -: 8] = word[31-8*offset[1:0] -: 8];
      end
    end
  end

endmodule
