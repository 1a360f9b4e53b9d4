module frt_top
  import frt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ref_clk,
  input  logic                  ref_rst_n,
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [175:0]          desc_data,
  output logic                  verdict_valid,
  output logic [15:0]           verdict_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [135:0]          cpl_data,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic              ready_rst_n;
  logic              core_rst_n;
  logic              timebase_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  frt_reset u_reset (
    .clk(clk),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .ref_rst_n(ref_rst_n),
    .ready_rst_n(ready_rst_n),
    .core_rst_n(core_rst_n),
    .timebase_rst_n(timebase_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  // input register
  logic         accept;
  logic         input_clk;
  logic         input_valid;
  logic [175:0] input_data;

  assign accept = desc_valid && desc_ready;

  frt_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  logic                     input_config;
  logic [KEY_BITS-1:0]      input_key;
  logic [OFFSET_BITS-1:0]   input_offset;
  logic [LENGTH_BITS-1:0]   input_length;
  logic                     input_more;
  logic [PROTOCOL_BITS-1:0] input_protocol;
  logic [TAG_BITS-1:0]      input_tag;
  logic                     descriptor_valid;
  logic                     packet_valid;

  assign {input_config, input_tag, input_protocol, input_more, input_length, input_offset, input_key} = input_data;
  assign descriptor_valid = input_valid && !input_config;
  assign packet_valid = input_valid && input_config;

  // hash
  logic [136:0] secret;
  logic [9:0]   hash;

  frt_hash u_hash (
    .key(input_key),
    .secret(secret),
    .hash(hash)
  );

  // timebase
  logic [23:0]           divider;
  logic [EPOCH_BITS-1:0] epoch;

  frt_timebase u_timebase (
    .ref_clk(ref_clk),
    .timebase_rst_n(timebase_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .divider(divider),
    .epoch(epoch)
  );

  // dispatch
  logic                                 settings_valid;
  logic                                 flush_valid;
  logic [23:0]                          settings;
  logic [SLICES-1:0]                    take;
  logic [SLICES-1:0]                    op_valid;
  logic [SLICES-1:0][1:0]               op_kind;
  logic [SLICES-1:0][SET_BITS-1:0]      op_set;
  logic [SLICES-1:0][KEY_BITS-1:0]      op_key;
  logic [SLICES-1:0][OFFSET_BITS-1:0]   op_offset;
  logic [SLICES-1:0][LENGTH_BITS-1:0]   op_length;
  logic [SLICES-1:0]                    op_more;
  logic [SLICES-1:0][PROTOCOL_BITS-1:0] op_protocol;
  logic [SLICES-1:0][TAG_BITS-1:0]      op_tag;
  logic [SLICES-1:0][EPOCH_BITS-1:0]    op_epoch;

  frt_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .descriptor_valid(descriptor_valid),
    .settings_valid(settings_valid),
    .flush_valid(flush_valid),
    .hash(hash),
    .key(input_key),
    .offset(input_offset),
    .length(input_length),
    .more(input_more),
    .protocol(input_protocol),
    .tag(input_tag),
    .settings(settings),
    .epoch(epoch),
    .take(take),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_set(op_set),
    .op_key(op_key),
    .op_offset(op_offset),
    .op_length(op_length),
    .op_more(op_more),
    .op_protocol(op_protocol),
    .op_tag(op_tag),
    .epoch_out(op_epoch)
  );

  // slice outputs
  logic [SLICES-1:0]                   slice_verdict_valid;
  logic [SLICES-1:0][3:0]              slice_verdict_code;
  logic [SLICES-1:0][TAG_BITS-1:0]     slice_verdict_tag;
  logic [SLICES-1:0]                   slice_cpl_valid;
  logic [SLICES-1:0]                   slice_cpl_ready;
  logic [SLICES-1:0][KEY_BITS-1:0]     slice_cpl_key;
  logic [SLICES-1:0][1:0]              slice_cpl_kind;
  logic [SLICES-1:0]                   slice_credit_op;
  logic [SLICES-1:0]                   slice_credit_queue;
  logic [SLICES-1:0]                   slice_clear_busy;
  logic [SLICES-1:0]                   slice_queue_empty;
  logic [SLICES-1:0]                   slice_idle_request;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // verdicts and returns
  logic                verdict_valid_next;
  logic [3:0]          verdict_code_next;
  logic                config_verdict_valid;
  logic [TAG_BITS-1:0] config_verdict_tag;
  logic [SLICES-1:0]   credit_op;
  logic [SLICES-1:0]   credit_queue;
  logic [SLICES-1:0]   clear_busy;
  logic [SLICES-1:0]   queue_empty;
  logic [SLICES-1:0]   idle_request;

  frt_verdict_chain u_verdict (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_verdict_valid(slice_verdict_valid),
    .slice_verdict_code(slice_verdict_code),
    .slice_verdict_tag(slice_verdict_tag),
    .slice_credit_op(slice_credit_op),
    .slice_credit_queue(slice_credit_queue),
    .slice_clear_busy(slice_clear_busy),
    .slice_queue_empty(slice_queue_empty),
    .slice_idle_request(slice_idle_request),
    .config_verdict_valid(config_verdict_valid),
    .config_verdict_tag(config_verdict_tag),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .verdict_valid_next(verdict_valid_next),
    .verdict_code_next(verdict_code_next),
    .credit_op(credit_op),
    .credit_queue(credit_queue),
    .clear_busy(clear_busy),
    .queue_empty(queue_empty),
    .idle_request(idle_request)
  );

  // admission
  logic                   answer_valid;
  logic                   answer_ready;
  logic [84:0]            answer_data;
  logic                   flush_pending;
  logic [SLICES-1:0][3:0] credits;
  logic                   clear_running;

  frt_admission u_admission (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_rst_n(ready_rst_n),
    .desc_valid(desc_valid),
    .desc_config(desc_data[175]),
    .desc_ready(desc_ready),
    .take(take),
    .answer_take(packet_valid),
    .answer_return(answer_valid && answer_ready),
    .credit_op(credit_op),
    .credit_queue(credit_queue),
    .clear_busy(clear_busy),
    .idle_request(idle_request),
    .flush_start(flush_valid),
    .flush_pending(flush_pending),
    .credits(credits),
    .clear_running(clear_running)
  );

  // completion chains, end slices to the centre
  logic [SLICES-1:0]        chain_valid;
  logic [SLICES-1:0]        chain_ready;
  logic [SLICES-1:0][132:0] chain_data;
  logic [SLICES-1:0]        upstream_valid;
  logic [SLICES-1:0]        upstream_ready;
  logic [SLICES-1:0][132:0] upstream_data;
  logic [SLICES-1:0]        merge_empty;
  logic                     west_ready;
  logic                     east_ready;
  logic                     centre_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_merge
    if (s == 0 || s == SLICES - 1) begin : g_end
      assign upstream_valid[s] = 1'b0;
      assign upstream_data[s] = '0;
    end else if (s < SLICES / 2) begin : g_west
      assign upstream_valid[s] = chain_valid[s-1];
      assign upstream_data[s] = chain_data[s-1];
    end else begin : g_east
      assign upstream_valid[s] = chain_valid[s+1];
      assign upstream_data[s] = chain_data[s+1];
    end

    if (s == SLICES / 2 - 1) begin : g_west_centre
      assign chain_ready[s] = west_ready;
    end else if (s == SLICES / 2) begin : g_east_centre
      assign chain_ready[s] = east_ready;
    end else if (s < SLICES / 2) begin : g_west_next
      assign chain_ready[s] = upstream_ready[s+1];
    end else begin : g_east_next
      assign chain_ready[s] = upstream_ready[s-1];
    end

    frt_cpl_merge #(
      .SLICE(SLICE_BITS'(s))
    ) u_merge (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .local_valid(slice_cpl_valid[s]),
      .local_ready(slice_cpl_ready[s]),
      .local_key(slice_cpl_key[s]),
      .local_kind(slice_cpl_kind[s]),
      .upstream_valid(upstream_valid[s]),
      .upstream_ready(upstream_ready[s]),
      .upstream_data(upstream_data[s]),
      .out_valid(chain_valid[s]),
      .out_ready(chain_ready[s]),
      .out_data(chain_data[s]),
      .empty(merge_empty[s])
    );
  end

  frt_cpl_centre u_centre (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .west_valid(chain_valid[SLICES/2-1]),
    .west_ready(west_ready),
    .west_data(chain_data[SLICES/2-1]),
    .east_valid(chain_valid[SLICES/2]),
    .east_ready(east_ready),
    .east_data(chain_data[SLICES/2]),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_data(answer_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .empty(centre_empty)
  );

  // configuration unit
  frt_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet(input_data[75:0]),
    .packet_tag(input_tag),
    .settings_valid(settings_valid),
    .flush_valid(flush_valid),
    .settings(settings),
    .secret(secret),
    .divider(divider),
    .epoch(epoch),
    .credits(credits),
    .verdict_valid_next(verdict_valid_next),
    .verdict_code_next(verdict_code_next),
    .cpl_transfer(cpl_valid && cpl_ready),
    .cpl_kind(cpl_data[129:128]),
    .clear_running(clear_running),
    .queue_empty(queue_empty),
    .chain_empty(&merge_empty),
    .centre_empty(centre_empty),
    .flush_pending(flush_pending),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_data(answer_data),
    .config_verdict_valid(config_verdict_valid),
    .config_verdict_tag(config_verdict_tag)
  );

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^{scan_in[TOP_CHAINS-1], slice_scan_out, upstream_ready[0], upstream_ready[SLICES-1]};
  assign scan_out = '0;

  // slices, west to east
  frt_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .op_valid(op_valid[0]),
    .op_kind(op_kind[0]),
    .op_set(op_set[0]),
    .op_key(op_key[0]),
    .op_offset(op_offset[0]),
    .op_length(op_length[0]),
    .op_more(op_more[0]),
    .op_protocol(op_protocol[0]),
    .op_tag(op_tag[0]),
    .epoch(op_epoch[0]),
    .verdict_valid(slice_verdict_valid[0]),
    .verdict_code(slice_verdict_code[0]),
    .verdict_tag(slice_verdict_tag[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_ready(slice_cpl_ready[0]),
    .cpl_key(slice_cpl_key[0]),
    .cpl_kind(slice_cpl_kind[0]),
    .credit_op(slice_credit_op[0]),
    .credit_queue(slice_credit_queue[0]),
    .clear_busy(slice_clear_busy[0]),
    .queue_empty(slice_queue_empty[0]),
    .idle_request(slice_idle_request[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(slice_scan_out[0])
  );

  frt_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .op_valid(op_valid[1]),
    .op_kind(op_kind[1]),
    .op_set(op_set[1]),
    .op_key(op_key[1]),
    .op_offset(op_offset[1]),
    .op_length(op_length[1]),
    .op_more(op_more[1]),
    .op_protocol(op_protocol[1]),
    .op_tag(op_tag[1]),
    .epoch(op_epoch[1]),
    .verdict_valid(slice_verdict_valid[1]),
    .verdict_code(slice_verdict_code[1]),
    .verdict_tag(slice_verdict_tag[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_ready(slice_cpl_ready[1]),
    .cpl_key(slice_cpl_key[1]),
    .cpl_kind(slice_cpl_kind[1]),
    .credit_op(slice_credit_op[1]),
    .credit_queue(slice_credit_queue[1]),
    .clear_busy(slice_clear_busy[1]),
    .queue_empty(slice_queue_empty[1]),
    .idle_request(slice_idle_request[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(slice_scan_out[1])
  );

  frt_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .op_valid(op_valid[2]),
    .op_kind(op_kind[2]),
    .op_set(op_set[2]),
    .op_key(op_key[2]),
    .op_offset(op_offset[2]),
    .op_length(op_length[2]),
    .op_more(op_more[2]),
    .op_protocol(op_protocol[2]),
    .op_tag(op_tag[2]),
    .epoch(op_epoch[2]),
    .verdict_valid(slice_verdict_valid[2]),
    .verdict_code(slice_verdict_code[2]),
    .verdict_tag(slice_verdict_tag[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_ready(slice_cpl_ready[2]),
    .cpl_key(slice_cpl_key[2]),
    .cpl_kind(slice_cpl_kind[2]),
    .credit_op(slice_credit_op[2]),
    .credit_queue(slice_credit_queue[2]),
    .clear_busy(slice_clear_busy[2]),
    .queue_empty(slice_queue_empty[2]),
    .idle_request(slice_idle_request[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(slice_scan_out[2])
  );

  frt_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .op_valid(op_valid[3]),
    .op_kind(op_kind[3]),
    .op_set(op_set[3]),
    .op_key(op_key[3]),
    .op_offset(op_offset[3]),
    .op_length(op_length[3]),
    .op_more(op_more[3]),
    .op_protocol(op_protocol[3]),
    .op_tag(op_tag[3]),
    .epoch(op_epoch[3]),
    .verdict_valid(slice_verdict_valid[3]),
    .verdict_code(slice_verdict_code[3]),
    .verdict_tag(slice_verdict_tag[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_ready(slice_cpl_ready[3]),
    .cpl_key(slice_cpl_key[3]),
    .cpl_kind(slice_cpl_kind[3]),
    .credit_op(slice_credit_op[3]),
    .credit_queue(slice_credit_queue[3]),
    .clear_busy(slice_clear_busy[3]),
    .queue_empty(slice_queue_empty[3]),
    .idle_request(slice_idle_request[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(slice_scan_out[3])
  );

  frt_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .op_valid(op_valid[4]),
    .op_kind(op_kind[4]),
    .op_set(op_set[4]),
    .op_key(op_key[4]),
    .op_offset(op_offset[4]),
    .op_length(op_length[4]),
    .op_more(op_more[4]),
    .op_protocol(op_protocol[4]),
    .op_tag(op_tag[4]),
    .epoch(op_epoch[4]),
    .verdict_valid(slice_verdict_valid[4]),
    .verdict_code(slice_verdict_code[4]),
    .verdict_tag(slice_verdict_tag[4]),
    .cpl_valid(slice_cpl_valid[4]),
    .cpl_ready(slice_cpl_ready[4]),
    .cpl_key(slice_cpl_key[4]),
    .cpl_kind(slice_cpl_kind[4]),
    .credit_op(slice_credit_op[4]),
    .credit_queue(slice_credit_queue[4]),
    .clear_busy(slice_clear_busy[4]),
    .queue_empty(slice_queue_empty[4]),
    .idle_request(slice_idle_request[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(slice_scan_out[4])
  );

  frt_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .op_valid(op_valid[5]),
    .op_kind(op_kind[5]),
    .op_set(op_set[5]),
    .op_key(op_key[5]),
    .op_offset(op_offset[5]),
    .op_length(op_length[5]),
    .op_more(op_more[5]),
    .op_protocol(op_protocol[5]),
    .op_tag(op_tag[5]),
    .epoch(op_epoch[5]),
    .verdict_valid(slice_verdict_valid[5]),
    .verdict_code(slice_verdict_code[5]),
    .verdict_tag(slice_verdict_tag[5]),
    .cpl_valid(slice_cpl_valid[5]),
    .cpl_ready(slice_cpl_ready[5]),
    .cpl_key(slice_cpl_key[5]),
    .cpl_kind(slice_cpl_kind[5]),
    .credit_op(slice_credit_op[5]),
    .credit_queue(slice_credit_queue[5]),
    .clear_busy(slice_clear_busy[5]),
    .queue_empty(slice_queue_empty[5]),
    .idle_request(slice_idle_request[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(slice_scan_out[5])
  );

  frt_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .op_valid(op_valid[6]),
    .op_kind(op_kind[6]),
    .op_set(op_set[6]),
    .op_key(op_key[6]),
    .op_offset(op_offset[6]),
    .op_length(op_length[6]),
    .op_more(op_more[6]),
    .op_protocol(op_protocol[6]),
    .op_tag(op_tag[6]),
    .epoch(op_epoch[6]),
    .verdict_valid(slice_verdict_valid[6]),
    .verdict_code(slice_verdict_code[6]),
    .verdict_tag(slice_verdict_tag[6]),
    .cpl_valid(slice_cpl_valid[6]),
    .cpl_ready(slice_cpl_ready[6]),
    .cpl_key(slice_cpl_key[6]),
    .cpl_kind(slice_cpl_kind[6]),
    .credit_op(slice_credit_op[6]),
    .credit_queue(slice_credit_queue[6]),
    .clear_busy(slice_clear_busy[6]),
    .queue_empty(slice_queue_empty[6]),
    .idle_request(slice_idle_request[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(slice_scan_out[6])
  );

  frt_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .op_valid(op_valid[7]),
    .op_kind(op_kind[7]),
    .op_set(op_set[7]),
    .op_key(op_key[7]),
    .op_offset(op_offset[7]),
    .op_length(op_length[7]),
    .op_more(op_more[7]),
    .op_protocol(op_protocol[7]),
    .op_tag(op_tag[7]),
    .epoch(op_epoch[7]),
    .verdict_valid(slice_verdict_valid[7]),
    .verdict_code(slice_verdict_code[7]),
    .verdict_tag(slice_verdict_tag[7]),
    .cpl_valid(slice_cpl_valid[7]),
    .cpl_ready(slice_cpl_ready[7]),
    .cpl_key(slice_cpl_key[7]),
    .cpl_kind(slice_cpl_kind[7]),
    .credit_op(slice_credit_op[7]),
    .credit_queue(slice_credit_queue[7]),
    .clear_busy(slice_clear_busy[7]),
    .queue_empty(slice_queue_empty[7]),
    .idle_request(slice_idle_request[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(slice_scan_out[7])
  );

endmodule
