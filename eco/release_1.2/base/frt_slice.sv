module frt_slice
  import frt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     op_valid,
  input  logic [1:0]               op_kind,
  input  logic [SET_BITS-1:0]      op_set,
  input  logic [KEY_BITS-1:0]      op_key,
  input  logic [OFFSET_BITS-1:0]   op_offset,
  input  logic [LENGTH_BITS-1:0]   op_length,
  input  logic                     op_more,
  input  logic [PROTOCOL_BITS-1:0] op_protocol,
  input  logic [TAG_BITS-1:0]      op_tag,
  input  logic [EPOCH_BITS-1:0]    epoch,
  output logic                     verdict_valid,
  output logic [3:0]               verdict_code,
  output logic [TAG_BITS-1:0]      verdict_tag,
  output logic                     cpl_valid,
  input  logic                     cpl_ready,
  output logic [KEY_BITS-1:0]      cpl_key,
  output logic [1:0]               cpl_kind,
  output logic                     credit_op,
  output logic                     credit_queue,
  output logic                     clear_busy,
  output logic                     queue_empty,
  output logic                     idle_request,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic sweep_clear;
  logic [SET_BITS-1:0] sweep_set;
  logic read_enable;
  logic [SET_BITS-1:0] read_address;
  logic [WAYS-1:0][63:0] key_hi_data;
  logic [WAYS-1:0][63:0] key_lo_data;
  logic [WAYS-1:0][63:0] state_hi_data;
  logic [WAYS-1:0][63:0] state_lo_data;

  logic [2:0] timeout;
  logic s2_descriptor;
  logic s2_visit;
  logic s2_clear;
  logic s2_dispatched;
  logic [SET_BITS-1:0] s2_set;
  logic [TAG_BITS-1:0] s2_tag;
  logic [EPOCH_BITS-1:0] s2_epoch;
  logic [KEY_BITS-1:0] s2_key;
  logic [127:0] s2_state;
  logic [WAYS-1:0] s2_hit;
  logic [WAYS-1:0] s2_free;
  logic [WAYS-1:0] s2_due;
  logic [OFFSET_BITS-1:0] s2_start;
  logic [END_BITS-1:0] s2_end;
  logic s2_more;
  logic s2_malformed;
  logic s2_tiny;
  logic s2_whole;
  logic s2_same_set;
  logic s2_same_key;

  logic push;
  logic push_expired;
  logic [1:0] push_kind;
  logic [KEY_BITS-1:0] push_key;
  logic reserve_full;
  logic visit_empty;
  logic [WAYS-1:0] s3_write;
  logic [WAYS-1:0] s3_write_key;
  logic s3_clear;
  logic [SET_BITS-1:0] s3_set;
  logic [127:0] s3_state;
  logic [KEY_BITS-1:0] s3_key;

  frt_sweeper u_sweeper (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .flush(op_kind == OP_FLUSH),
    .visit_empty(visit_empty),
    .visit_set(s2_set),
    .s3_clear(s3_clear),
    .s3_set(s3_set),
    .sweep_clear(sweep_clear),
    .sweep_set(sweep_set),
    .clear_busy(clear_busy),
    .idle_request(idle_request)
  );

  frt_slice_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_set(op_set),
    .op_key(op_key),
    .op_offset(op_offset),
    .op_length(op_length),
    .op_more(op_more),
    .op_protocol(op_protocol),
    .op_tag(op_tag),
    .epoch(epoch),
    .sweep_clear(sweep_clear),
    .sweep_set(sweep_set),
    .read_enable(read_enable),
    .read_address(read_address),
    .key_hi_data(key_hi_data),
    .key_lo_data(key_lo_data),
    .state_hi_data(state_hi_data),
    .state_lo_data(state_lo_data),
    .s3_write(s3_write),
    .s3_set(s3_set),
    .s3_state(s3_state),
    .s3_key(s3_key),
    .timeout(timeout),
    .s2_descriptor(s2_descriptor),
    .s2_visit(s2_visit),
    .s2_clear(s2_clear),
    .s2_dispatched(s2_dispatched),
    .s2_set(s2_set),
    .s2_tag(s2_tag),
    .s2_epoch(s2_epoch),
    .s2_key(s2_key),
    .s2_state(s2_state),
    .s2_hit(s2_hit),
    .s2_free(s2_free),
    .s2_due(s2_due),
    .s2_start(s2_start),
    .s2_end(s2_end),
    .s2_more(s2_more),
    .s2_malformed(s2_malformed),
    .s2_tiny(s2_tiny),
    .s2_whole(s2_whole),
    .s2_same_set(s2_same_set),
    .s2_same_key(s2_same_key)
  );

  frt_slice_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .timeout(timeout),
    .s2_descriptor(s2_descriptor),
    .s2_visit(s2_visit),
    .s2_clear(s2_clear),
    .s2_dispatched(s2_dispatched),
    .s2_set(s2_set),
    .s2_tag(s2_tag),
    .s2_epoch(s2_epoch),
    .s2_key(s2_key),
    .s2_state(s2_state),
    .s2_hit(s2_hit),
    .s2_free(s2_free),
    .s2_due(s2_due),
    .s2_start(s2_start),
    .s2_end(s2_end),
    .s2_more(s2_more),
    .s2_malformed(s2_malformed),
    .s2_tiny(s2_tiny),
    .s2_whole(s2_whole),
    .s2_same_set(s2_same_set),
    .s2_same_key(s2_same_key),
    .reserve_full(reserve_full),
    .push(push),
    .push_expired(push_expired),
    .push_kind(push_kind),
    .push_key(push_key),
    .visit_empty(visit_empty),
    .s3_write(s3_write),
    .s3_write_key(s3_write_key),
    .s3_clear(s3_clear),
    .s3_set(s3_set),
    .s3_state(s3_state),
    .s3_key(s3_key),
    .verdict_valid(verdict_valid),
    .verdict_code(verdict_code),
    .verdict_tag(verdict_tag),
    .credit_op(credit_op)
  );

  frt_cpl_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .may_push(s2_descriptor || s2_visit),
    .push(push),
    .push_expired(push_expired),
    .push_kind(push_kind),
    .push_key(push_key),
    .cpl_ready(cpl_ready),
    .cpl_valid(cpl_valid),
    .cpl_key(cpl_key),
    .cpl_kind(cpl_kind),
    .credit_queue(credit_queue),
    .queue_empty(queue_empty),
    .reserve_full(reserve_full)
  );

  // one column of four macros for each way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    frt_sram u_key_hi (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(key_hi_data[w]),
      .write_enable(s3_write_key[w]),
      .write_address(s3_set),
      .write_data(s3_key[127:64])
    );

    frt_sram u_key_lo (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(key_lo_data[w]),
      .write_enable(s3_write_key[w]),
      .write_address(s3_set),
      .write_data(s3_key[63:0])
    );

    frt_sram u_state_hi (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(state_hi_data[w]),
      .write_enable(s3_write[w]),
      .write_address(s3_set),
      .write_data(s3_state[127:64])
    );

    frt_sram u_state_lo (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(state_lo_data[w]),
      .write_enable(s3_write[w]),
      .write_address(s3_set),
      .write_data(s3_state[63:0])
    );
  end

endmodule
