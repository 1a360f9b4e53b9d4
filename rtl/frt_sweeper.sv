module frt_sweeper
  import frt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                op_valid,
  input  logic                flush,
  input  logic                visit_valid,
  input  logic                visit_empty,
  input  logic [SET_BITS-1:0] visit_set,
  input  logic                reserve_full,
  input  logic                s3_clear,
  input  logic [SET_BITS-1:0] s3_set,
  output logic                sweep_clear,
  output logic [SET_BITS-1:0] sweep_set,
  output logic                clear_busy,
  output logic                idle_request
);

  // sweep deadline: one visit owed every 64 cycles, at most DEBT_BOUND owed
  localparam int DEBT_PERIOD_BITS = 6;
  localparam int DEBT_BITS = 8;
  localparam logic [DEBT_BITS-1:0] DEBT_BOUND = '1;

  logic [DEBT_PERIOD_BITS-1:0] debt_timer;
  logic [DEBT_BITS-1:0] debt;
  logic [DEBT_BITS-1:0] debt_next;
  logic owed;
  logic progress;
  logic counted;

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

  // A visit in S2 to the pointer's set frees a due way, if the reserve has room,
  // or finds none and moves the pointer on: that is the sweep's progress.
  // Visits that follow one to the same set too closely to see its result are
  // not counted. The count is registered, because the due ways settle late
  // in S2.
  assign owed = &debt_timer;
  assign progress = visit_valid && visit_set == sweep_set && (visit_empty || !reserve_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= progress;
    end
  end

  always_comb begin
    debt_next = debt;
    if (owed && !counted && debt != DEBT_BOUND) begin
      debt_next = debt + 1'b1;
    end else if (counted && !owed && debt != '0) begin
      debt_next = debt - 1'b1;
    end
  end

  // forced idle cycle when the debt stands at its bound after a visit falls due
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debt_timer <= '0;
    end else begin
      debt_timer <= debt_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_clear) begin
      debt <= '0;
      idle_request <= 1'b0;
    end else begin
      debt <= debt_next;
      idle_request <= owed && debt_next == DEBT_BOUND;
    end
  end

endmodule
