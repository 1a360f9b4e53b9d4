module frt_verdict_chain
  import frt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLICES-1:0]               slice_verdict_valid,
  input  logic [SLICES-1:0][3:0]          slice_verdict_code,
  input  logic [SLICES-1:0][TAG_BITS-1:0] slice_verdict_tag,
  input  logic [SLICES-1:0]               slice_credit_op,
  input  logic [SLICES-1:0]               slice_credit_queue,
  input  logic [SLICES-1:0]               slice_clear_busy,
  input  logic [SLICES-1:0]               slice_queue_empty,
  input  logic [SLICES-1:0]               slice_idle_request,
  input  logic                            config_verdict_valid,
  input  logic [TAG_BITS-1:0]             config_verdict_tag,
  output logic                            verdict_valid,
  output logic [15:0]                     verdict_data,
  output logic                            verdict_valid_next,
  output logic [3:0]                      verdict_code_next,
  output logic [SLICES-1:0]               credit_op,
  output logic [SLICES-1:0]               credit_queue,
  output logic [SLICES-1:0]               clear_busy,
  output logic [SLICES-1:0]               queue_empty,
  output logic [SLICES-1:0]               idle_request
);

  // west quarter point, inner taps of slices 2 to 5, east quarter point
  localparam int GROUPS = 6;
  localparam int GROUP [SLICES] = '{0, 0, 1, 2, 3, 4, 5, 5};

  // slice verdicts are zero when not valid, so only the index needs a mask
  logic [GROUPS-1:0]       group_valid_next;
  logic [GROUPS-1:0][15:0] group_data_next;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][15:0] group_data;

  always_comb begin
    group_valid_next = '0;
    group_data_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      group_valid_next[GROUP[s]] |= slice_verdict_valid[s];
      group_data_next[GROUP[s]] |= {slice_verdict_valid[s] ? 3'(s) : 3'd0,
                                    slice_verdict_code[s],
                                    slice_verdict_tag[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      credit_op <= '0;
      credit_queue <= '0;
      idle_request <= '0;
    end else begin
      group_valid <= group_valid_next;
      credit_op <= slice_credit_op;
      credit_queue <= slice_credit_queue;
      idle_request <= slice_idle_request;
    end
  end

  always_ff @(posedge clk) begin
    group_data <= group_data_next;
    clear_busy <= slice_clear_busy;
    queue_empty <= slice_queue_empty;
  end

  // south centre output register
  logic        output_valid_next;
  logic [15:0] output_data_next;

  always_comb begin
    output_valid_next = config_verdict_valid;
    output_data_next = {3'd0, config_verdict_valid ? CODE_CONFIGURATION : 4'd0, config_verdict_tag};
    for (int g = 0; g < GROUPS; g++) begin
      output_valid_next |= group_valid[g];
      output_data_next |= group_data[g];
    end
  end

  // zero in reset, because verdict_data must be zero whenever verdict_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
    end else begin
      verdict_valid <= output_valid_next;
      verdict_data <= output_data_next;
    end
  end

  assign verdict_valid_next = output_valid_next;
  assign verdict_code_next = output_data_next[12:9];

  // one verdict a cycle
  logic [SLICES-1:0] slice_valid_lower;
  logic [GROUPS:0]   source_valid;

  assign slice_valid_lower = slice_verdict_valid - SLICES'(1);
  assign source_valid = {config_verdict_valid, group_valid};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((slice_verdict_valid & slice_valid_lower) == '0);
      assert ((source_valid & (source_valid - (GROUPS + 1)'(1))) == '0);
    end
  end

endmodule
