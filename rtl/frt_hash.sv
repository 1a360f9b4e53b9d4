module frt_hash
  import frt_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [136:0]        secret,
  output logic [9:0]          hash
);

  // hash[9-j] pairs key[127-i] with secret[136-i-j], so bit b sees the window secret[b+127:b]
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      hash[b] = ^(key & secret[b+:KEY_BITS]);
    end
  end

endmodule
