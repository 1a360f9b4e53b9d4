module frt_sweeper
  import frt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                op_valid,
  input  logic                flush,
  input  logic                visit_empty,
  input  logic [SET_BITS-1:0] visit_set,
  input  logic                s3_clear,
  input  logic [SET_BITS-1:0] s3_set,
  output logic                sweep_clear,
  output logic [SET_BITS-1:0] sweep_set,
  output logic                clear_busy,
  output logic                idle_request
);

  logic [5:0] busy_cycles;

  // set pointer, shared by the clear and the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_clear <= 1'b1;
      sweep_set <= '0;
    end else if (op_valid && flush) begin
      sweep_clear <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_clear) begin
      if (!op_valid) begin
        sweep_clear <= sweep_set != SET_BITS'(SETS - 1);
        sweep_set <= sweep_set + 1'b1;
      end
    end else if (visit_empty && visit_set == sweep_set) begin
      sweep_set <= sweep_set + 1'b1;
    end
  end

  // a clear of the last set left over from an interrupted pass must not end a new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (op_valid && flush) begin
      clear_busy <= 1'b1;
    end else if (s3_clear && s3_set == SET_BITS'(SETS - 1) && !sweep_clear) begin
      clear_busy <= 1'b0;
    end
  end

  // forced idle cycle after 64 busy cycles in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_cycles <= '0;
      idle_request <= 1'b0;
    end else if (op_valid) begin
      busy_cycles <= busy_cycles + 1'b1;
      idle_request <= &busy_cycles;
    end else begin
      busy_cycles <= '0;
      idle_request <= 1'b0;
    end
  end

endmodule
