module frt_admission
  import frt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
  input  logic                   desc_valid,
  input  logic                   desc_config,
  output logic                   desc_ready,
  input  logic [SLICES-1:0]      take,
  input  logic                   answer_take,
  input  logic                   answer_return,
  input  logic [SLICES-1:0]      credit_op,
  input  logic [SLICES-1:0]      credit_queue,
  input  logic [SLICES-1:0]      clear_busy,
  input  logic [SLICES-1:0]      idle_request,
  input  logic                   flush_start,
  input  logic                   flush_pending,
  output logic [SLICES-1:0][3:0] credits,
  output logic                   clear_running
);

  localparam int ANSWERS = 4;

  // slice credits
  logic [SLICES-1:0][3:0] credit_sum;
  logic [SLICES-1:0][3:0] credit_next;
  logic [SLICES-1:0]      credit_enough;

  // the take decodes the hash late in the cycle, so it only selects between two sums
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_sum[s] = credits[s] + {2'b00, credit_op[s] && credit_queue[s], credit_op[s] ^ credit_queue[s]};
      credit_next[s] = take[s] ? credit_sum[s] - 4'd1 : credit_sum[s];
      credit_enough[s] = credits[s] >= 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {SLICES{4'(CREDITS)}};
    end else begin
      credits <= credit_next;
    end
  end

  // answer buffer entries
  logic [2:0] answer_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_credits <= 3'(ANSWERS);
    end else begin
      answer_credits <= answer_credits - {2'b00, answer_take} + {2'b00, answer_return};
    end
  end

  // table clear after reset or flush
  // every slice raises clear_busy within 16 cycles of either, so the band's
  // clear_busy is first trusted 16 cycles after the flush is dispatched
  logic [4:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_start) begin
      settle <= 5'd16;
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  assign clear_running = settle != 5'd0 || |clear_busy;

  // desc_ready
  logic config_accept;
  logic ready_next;

  assign config_accept = desc_valid && desc_ready && desc_config;

  assign ready_next = !clear_running
                   && !flush_start
                   && !flush_pending
                   && !config_accept
                   && !(|idle_request)
                   && &credit_enough
                   && answer_credits >= 3'd2;

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  // credit accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!take[s] || credit_sum[s] != 4'd0);
        assert (credit_next[s] <= 4'(CREDITS));
      end
      assert (!answer_take || answer_credits != 3'd0);
      assert (answer_credits - {2'b00, answer_take} + {2'b00, answer_return} <= 3'(ANSWERS));
    end
  end

endmodule
