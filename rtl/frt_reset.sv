module frt_reset
  import frt_pkg::*;
(
  input  logic              clk,
  input  logic              ref_clk,
  input  logic              rst_n,
  input  logic              ref_rst_n,
  output logic              ready_rst_n,
  output logic              core_rst_n,
  output logic              timebase_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  frt_sync u_core_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(ready_rst_n)
  );

  frt_sync u_timebase_sync (
    .clk(ref_clk),
    .async_in(ref_rst_n),
    .sync_out(timebase_rst_n)
  );

  // desc_ready falls an edge ahead of the core, so that no descriptor is accepted at a reset edge
  always_ff @(posedge clk) begin
    core_rst_n <= ready_rst_n;
  end

  // north band distribution, last stage beside each slice
  logic slice_rst_stage;

  always_ff @(posedge clk) begin
    slice_rst_stage <= core_rst_n;
    slice_rst_n <= {SLICES{slice_rst_stage}};
  end

endmodule
