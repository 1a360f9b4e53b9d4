module frt_start_state (
  input  [63:0] now,
  output [63:0] at_start
);

  reg [63:0] held;

  always @($global_clock) begin
    if ($initstate) held <= now;
  end

  assign at_start = $initstate ? now : held;

endmodule
