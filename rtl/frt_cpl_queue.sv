module frt_cpl_queue
  import frt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                may_push,
  input  logic                push,
  input  logic                push_expired,
  input  logic [1:0]          push_kind,
  input  logic [KEY_BITS-1:0] push_key,
  input  logic                cpl_ready,
  output logic                cpl_valid,
  output logic [KEY_BITS-1:0] cpl_key,
  output logic [1:0]          cpl_kind,
  output logic                credit_queue,
  output logic                queue_empty,
  output logic                reserve_full
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = KEY_BITS + 3;

  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [COUNT_BITS-1:0] count;
  logic [1:0] expired;
  logic [COUNT_BITS-1:0] count_next;
  logic pop;
  logic head_credited;

  // entry 0 is the head and drives the outputs
  assign pop = cpl_valid && cpl_ready;
  assign head_credited = g_entry[0].value[0];
  assign cpl_key = g_entry[0].value[ENTRY_BITS-1:3];
  assign cpl_kind = g_entry[0].value[2:1];
  assign reserve_full = expired == 2'(RESERVE);
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  logic [ENTRY_BITS-1:0] push_entry;

  assign push_entry = {push_key, push_kind, !push_expired};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic load;
    logic [ENTRY_BITS-1:0] next;
    logic [ENTRY_BITS-1:0] value;

    // the first free entry loads whenever a push is possible, because the push
    // itself settles too late for the clock gate
    assign load = (pop && COUNT_BITS'(i) < count) || (may_push && COUNT_BITS'(i) == count);

    if (i + 1 < QUEUE_DEPTH) begin : g_shift
      assign next = pop && COUNT_BITS'(i + 1) != count ? g_entry[i+1].value : push_entry;
    end else begin : g_last
      assign next = push_entry;
    end

    frt_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      expired <= '0;
      cpl_valid <= 1'b0;
      queue_empty <= 1'b1;
      credit_queue <= 1'b0;
    end else begin
      count <= count_next;
      expired <= expired + 2'(push && push_expired) - 2'(pop && !head_credited);
      cpl_valid <= count_next != '0;
      queue_empty <= count_next == '0;
      credit_queue <= pop && head_credited;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == COUNT_BITS'(QUEUE_DEPTH)));
      assert (!(push && push_expired && reserve_full));
      assert (!(push && !push_expired && !(pop && head_credited) && count - COUNT_BITS'(expired) == COUNT_BITS'(CREDITS)));
    end
  end

endmodule
