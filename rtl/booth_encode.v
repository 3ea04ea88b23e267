// Radix-4 Booth recoding of a signed 8-bit weight.
module booth_encode (
  input  [7:0]  weight,
  output [11:0] code    // per digit {negative, two, one}
);

  wire [8:0] padded = {weight, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : gen_digit
      wire high = padded[2*digit+2];
      wire middle = padded[2*digit+1];
      wire low = padded[2*digit];

      assign code[3*digit] = middle ^ low;
      assign code[3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
      assign code[3*digit+2] = high;
    end
  endgenerate

endmodule
