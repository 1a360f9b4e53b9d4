module frt_cpl_merge
  import frt_pkg::*;
#(
  parameter logic [SLICE_BITS-1:0] SLICE = '0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                local_valid,
  output logic                local_ready,
  input  logic [KEY_BITS-1:0] local_key,
  input  logic [1:0]          local_kind,
  input  logic                upstream_valid,
  output logic                upstream_ready,
  input  logic [132:0]        upstream_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [132:0]        out_data,
  output logic                empty
);

  // only the owner's ready can be high, so the owner register selects the data
  // and the ready register drives little more than the slice pin
  logic         take_local;
  logic         take_upstream;
  logic         take;
  logic [132:0] incoming;
  logic         owner_upstream;

  assign take_local = local_valid && local_ready;
  assign take_upstream = upstream_valid && upstream_ready;
  assign take = take_local || take_upstream;
  assign incoming = owner_upstream ? upstream_data : {SLICE, local_kind, local_key};

  // head and skid entries
  logic         head_valid;
  logic         tail_valid;
  logic [132:0] tail_data;
  logic         head_open;
  logic         head_load;
  logic         tail_load;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic         head_clk;
  logic         tail_clk;

  assign head_open = !head_valid || out_ready;
  assign head_load = head_open && (tail_valid || take);
  assign tail_load = take && (!head_open || tail_valid);
  assign head_valid_next = head_open ? tail_valid || take : 1'b1;
  assign tail_valid_next = head_open ? tail_valid && take : tail_valid || take;

  frt_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  frt_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= tail_valid ? tail_data : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= incoming;
  end

  // round robin; the readies are registers, so they are granted a cycle ahead
  logic local_pending;
  logic upstream_pending;
  logic prefer_upstream;
  logic prefer_upstream_next;
  logic owner_upstream_next;

  assign local_pending = local_valid && !take_local;
  assign upstream_pending = upstream_valid && !take_upstream;
  assign prefer_upstream_next = take_local || (prefer_upstream && !take_upstream);

  always_comb begin
    if (upstream_pending && (!local_pending || prefer_upstream_next)) begin
      owner_upstream_next = 1'b1;
    end else if (local_pending) begin
      owner_upstream_next = 1'b0;
    end else begin
      owner_upstream_next = owner_upstream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      prefer_upstream <= 1'b0;
      owner_upstream <= 1'b0;
      local_ready <= 1'b0;
      upstream_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      prefer_upstream <= prefer_upstream_next;
      owner_upstream <= owner_upstream_next;
      local_ready <= !tail_valid_next && !owner_upstream_next;
      upstream_ready <= !tail_valid_next && owner_upstream_next;
    end
  end

  assign out_valid = head_valid;
  assign empty = !head_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && head_valid && tail_valid && !out_ready));
    end
  end

endmodule
