module frt_cpl_centre
  import frt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [132:0] west_data,
  input  logic         east_valid,
  output logic         east_ready,
  input  logic [132:0] east_data,
  input  logic         answer_valid,
  output logic         answer_ready,
  input  logic [84:0]  answer_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [135:0] cpl_data,
  output logic         empty
);

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int ANSWER = 2;

  logic [2:0] source_valid;
  logic [2:0] source_ready;
  logic [2:0][132:0] source_data;

  assign source_valid = {answer_valid, east_valid, west_valid};
  assign source_data[WEST] = west_data;
  assign source_data[EAST] = east_data;
  assign source_data[ANSWER] = {SLICE_BITS'(0), KIND_ANSWER, 43'd0, answer_data};
  assign {answer_ready, east_ready, west_ready} = source_ready;

  // the mux gives zero when nothing is taken, which clears the head as it empties
  logic [2:0]   take;
  logic         take_any;
  logic [132:0] incoming;

  always_comb begin
    take = source_valid & source_ready;
    take_any = |take;
    incoming = '0;
    for (int i = 0; i < 3; i++) begin
      incoming |= take[i] ? source_data[i] : '0;
    end
  end

  // output register and skid entry
  logic         head_valid;
  logic         tail_valid;
  logic [132:0] head_data;
  logic [132:0] tail_data;
  logic         head_open;
  logic         head_load;
  logic         tail_load;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic         head_clk;
  logic         tail_clk;

  assign head_open = !head_valid || cpl_ready;
  assign head_load = head_open && (head_valid || tail_valid || take_any);
  assign tail_load = take_any && (!head_open || tail_valid);
  assign head_valid_next = head_open ? tail_valid || take_any : 1'b1;
  assign tail_valid_next = head_open ? tail_valid && take_any : tail_valid || take_any;

  frt_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  frt_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  // cpl_data is zero whenever cpl_valid is low, in reset too
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= tail_valid ? tail_data : incoming;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= incoming;
  end

  // round robin from the source after the last one served
  logic [2:0] pending;
  logic [1:0] last;
  logic [1:0] last_next;
  logic [2:0] owner;
  logic [2:0] owner_next;

  assign pending = source_valid & ~take;

  always_comb begin
    last_next = last;
    for (int i = 0; i < 3; i++) begin
      if (take[i]) begin
        last_next = 2'(i);
      end
    end
  end

  always_comb begin
    owner_next = owner;
    if (|pending) begin
      owner_next = '0;
      for (int step = 3; step >= 1; step--) begin
        if (pending[(32'(last_next) + step) % 3]) begin
          owner_next = 3'b001 << ((32'(last_next) + step) % 3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      last <= 2'(ANSWER);
      owner <= 3'b001;
      source_ready <= '0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      last <= last_next;
      owner <= owner_next;
      source_ready <= tail_valid_next ? 3'b000 : owner_next;
    end
  end

  assign cpl_valid = head_valid;
  assign cpl_data = {3'd0, head_data};
  assign empty = !head_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_any && head_valid && tail_valid && !cpl_ready));
      assert ((take & (take - 3'd1)) == 3'd0);
    end
  end

endmodule
