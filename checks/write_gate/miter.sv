module frt_write_gate_miter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] ungated_data;
  logic [63:0] gated_data;

  frt_sram_ungated ungated (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(ungated_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  frt_sram_gated gated (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(gated_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  // differences by bit lane
  // A lane is bit b of the read data and of all 128 words. No lane depends on
  // another, so each is proved on its own cone of about 520 registers. On the
  // whole model of 33,000 registers, k-induction and PDR had not finished
  // after 15 minutes.
  logic [63:0] difference;

  always_comb begin
    difference = ungated_data ^ gated_data;
    for (int word = 0; word < 128; word++) begin
      difference |= ungated.u_macro.memory[word] ^ gated.u_macro.memory[word];
    end
  end

  // common start
  // The start state is free. A lane is held to agree only where it agreed at
  // the first step with the clock low, so that no edge is seen before the
  // inputs and the clock gate's latch have a first value.
  logic [63:0] alike_at_start;

  frt_start_state u_start (
    .now(clk ? 64'b0 : ~difference),
    .at_start(alike_at_start)
  );

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      assert (!alike_at_start[lane] || !difference[lane]);
    end
  end

endmodule
