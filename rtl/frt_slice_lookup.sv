module frt_slice_lookup
  import frt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              op_valid,
  input  logic [1:0]                        op_kind,
  input  logic [SET_BITS-1:0]               op_set,
  input  logic [KEY_BITS-1:0]               op_key,
  input  logic [OFFSET_BITS-1:0]            op_offset,
  input  logic [LENGTH_BITS-1:0]            op_length,
  input  logic                              op_more,
  input  logic [PROTOCOL_BITS-1:0]          op_protocol,
  input  logic [TAG_BITS-1:0]               op_tag,
  input  logic [EPOCH_BITS-1:0]             epoch,
  input  logic                              sweep_clear,
  input  logic [SET_BITS-1:0]               sweep_set,

  output logic                              read_enable,
  output logic [SET_BITS-1:0]               read_address,
  input  logic [WAYS-1:0][63:0]             key_hi_data,
  input  logic [WAYS-1:0][63:0]             key_lo_data,
  input  logic [WAYS-1:0][63:0]             state_hi_data,
  input  logic [WAYS-1:0][63:0]             state_lo_data,

  input  logic [WAYS-1:0]                   s3_write,
  input  logic [SET_BITS-1:0]               s3_set,
  input  logic [127:0]                      s3_state,
  input  logic [KEY_BITS-1:0]               s3_key,

  output logic [2:0]                        timeout,
  output logic                              s2_descriptor,
  output logic                              s2_visit,
  output logic                              s2_clear,
  output logic                              s2_dispatched,
  output logic [SET_BITS-1:0]               s2_set,
  output logic [TAG_BITS-1:0]               s2_tag,
  output logic [EPOCH_BITS-1:0]             s2_epoch,
  output logic [KEY_BITS-1:0]               s2_key,
  output logic [127:0]                      s2_state,
  output logic [WAYS-1:0]                   s2_hit,
  output logic [WAYS-1:0]                   s2_free,
  output logic [WAYS-1:0]                   s2_due,
  output logic [OFFSET_BITS-1:0]            s2_start,
  output logic [END_BITS-1:0]               s2_end,
  output logic                              s2_more,
  output logic                              s2_malformed,
  output logic                              s2_tiny,
  output logic                              s2_whole,
  output logic                              s2_same_set,
  output logic                              s2_same_key
);

  logic s0_descriptor;
  logic s0_settings;
  logic s0_flush;
  logic s0_visit;
  logic s0_clear;
  logic [SET_BITS-1:0] s0_set;
  logic [EPOCH_BITS-1:0] s0_epoch;
  logic [KEY_BITS-1:0] s0_key;
  logic [OFFSET_BITS-1:0] s0_offset;
  logic [LENGTH_BITS-1:0] s0_length;
  logic s0_more;
  logic [PROTOCOL_BITS-1:0] s0_protocol;
  logic [TAG_BITS-1:0] s0_tag;
  logic s0_clk;

  logic s1_descriptor;
  logic s1_settings;
  logic s1_flush;
  logic s1_visit;
  logic s1_clear;
  logic [SET_BITS-1:0] s1_set;
  logic [EPOCH_BITS-1:0] s1_epoch;
  logic [KEY_BITS-1:0] s1_key;
  logic [OFFSET_BITS-1:0] s1_offset;
  logic [LENGTH_BITS-1:0] s1_length;
  logic s1_more;
  logic [PROTOCOL_BITS-1:0] s1_protocol;
  logic [TAG_BITS-1:0] s1_tag;
  logic s1_clk;

  logic [7:0] tiny_tcp;
  logic [7:0] tiny_other;

  logic [WAYS-1:0] history_write;
  logic [SET_BITS-1:0] history_set;
  logic [127:0] history_state;
  logic [KEY_BITS-1:0] history_key;
  logic history_clk;

  // S0: dispatched operation, or the sweeper's when none arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_descriptor <= 1'b0;
      s0_settings <= 1'b0;
      s0_flush <= 1'b0;
      s0_visit <= 1'b0;
      s0_clear <= 1'b0;
    end else begin
      s0_descriptor <= op_valid && op_kind == OP_DESCRIPTOR;
      s0_settings <= op_valid && op_kind == OP_SETTINGS;
      s0_flush <= op_valid && op_kind == OP_FLUSH;
      s0_visit <= !op_valid && !sweep_clear;
      s0_clear <= !op_valid && sweep_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_valid && op_kind == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    s0_set <= op_valid ? op_set : sweep_set;
    s0_epoch <= epoch;
  end

  frt_clock_gate u_s0_gate (
    .clk(clk),
    .enable(op_valid),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_key <= op_key;
    s0_offset <= op_offset;
    s0_length <= op_length;
    s0_more <= op_more;
    s0_protocol <= op_protocol;
    s0_tag <= op_tag;
  end

  assign read_enable = s0_descriptor || s0_visit;
  assign read_address = s0_set;

  // S1: the macros' words arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_descriptor <= 1'b0;
      s1_settings <= 1'b0;
      s1_flush <= 1'b0;
      s1_visit <= 1'b0;
      s1_clear <= 1'b0;
    end else begin
      s1_descriptor <= s0_descriptor;
      s1_settings <= s0_settings;
      s1_flush <= s0_flush;
      s1_visit <= s0_visit;
      s1_clear <= s0_clear;
    end
  end

  always_ff @(posedge clk) begin
    s1_set <= s0_set;
    s1_epoch <= s0_epoch;
  end

  frt_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_descriptor || s0_settings),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_key <= s0_key;
    s1_offset <= s0_offset;
    s1_length <= s0_length;
    s1_more <= s0_more;
    s1_protocol <= s0_protocol;
    s1_tag <= s0_tag;
  end

  // settings, loaded as the operation leaves S1 so that S1 and S2 see them in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
      tiny_tcp <= TINY_TCP_RESET;
      tiny_other <= TINY_OTHER_RESET;
    end else if (s1_settings) begin
      timeout <= s1_key[2:0];
      tiny_tcp <= s1_key[15:8];
      tiny_other <= s1_key[23:16];
    end
  end

  // write history of the operation three ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write <= '0;
    end else begin
      history_write <= s3_write;
    end
  end

  frt_clock_gate u_history_gate (
    .clk(clk),
    .enable(|s3_write),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_set <= s3_set;
    history_state <= s3_state;
    history_key <= s3_key;
  end

  // forwarding and key compare
  logic s3_match;
  logic history_match;
  logic [WAYS-1:0] from_s3;
  logic [WAYS-1:0] from_history;
  logic [WAYS-1:0][127:0] macro_state;
  logic [WAYS-1:0][KEY_BITS-1:0] macro_key;
  logic [WAYS-1:0] macro_match;
  logic [WAYS-1:0][127:0] state_now;
  logic [WAYS-1:0][KEY_BITS-1:0] key_now;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] used;
  logic [WAYS-1:0][EPOCH_BITS-1:0] age;
  logic [WAYS-1:0] due;
  logic [WAYS-1:0] first_due;
  logic [WAYS-1:0] second_due;

  assign s3_match = s3_key == s1_key;
  assign history_match = history_key == s1_key;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      from_s3[w] = s3_write[w] && s3_set == s1_set;
      from_history[w] = history_write[w] && history_set == s1_set && !from_s3[w];
      macro_state[w] = {state_hi_data[w], state_lo_data[w]};
      macro_key[w] = {key_hi_data[w], key_lo_data[w]};
      macro_match[w] = macro_key[w] == s1_key;
      if (from_s3[w]) begin
        state_now[w] = s3_state;
        key_now[w] = s3_key;
        hit[w] = s3_state[127] && s3_match;
      end else if (from_history[w]) begin
        state_now[w] = history_state;
        key_now[w] = history_key;
        hit[w] = history_state[127] && history_match;
      end else begin
        state_now[w] = macro_state[w];
        key_now[w] = macro_key[w];
        hit[w] = macro_state[w][127] && macro_match[w];
      end
      used[w] = state_now[w][127];
      age[w] = s1_epoch - state_now[w][126:123];
      due[w] = used[w] && age[w] > {1'b0, timeout};
    end
  end

  assign first_due = due & (~due + 1'b1);
  assign second_due = (due & ~first_due) & (~(due & ~first_due) + 1'b1);

  // a visit carries the keys of its two lowest due ways in the key and state words
  logic [KEY_BITS-1:0] key_next;
  logic [127:0] state_next;

  always_comb begin
    key_next = s1_visit ? '0 : s1_key;
    state_next = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (s1_visit && first_due[w]) begin
        key_next = key_next | key_now[w];
      end
      if (s1_visit && second_due[w]) begin
        state_next = state_next | key_now[w];
      end
      if (!s1_visit && hit[w]) begin
        state_next = state_next | state_now[w];
      end
    end
  end

  // fragment interval and checks that need no entry
  logic [END_BITS-1:0] units;
  logic tail;
  logic tcp;
  logic [7:0] threshold;

  assign units = {1'b0, s1_offset} + {1'b0, s1_length[15:3]};
  assign tail = |s1_length[2:0];
  assign tcp = s1_protocol == 8'd6;
  assign threshold = tcp ? tiny_tcp : tiny_other;

  // S2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_descriptor <= 1'b0;
      s2_visit <= 1'b0;
      s2_clear <= 1'b0;
      s2_dispatched <= 1'b0;
    end else begin
      s2_descriptor <= s1_descriptor;
      s2_visit <= s1_visit;
      s2_clear <= s1_clear;
      s2_dispatched <= s1_descriptor || s1_settings || s1_flush;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_tag <= s1_tag;
    s2_epoch <= s1_epoch;
    s2_key <= key_next;
    s2_state <= state_next;
    s2_hit <= hit;
    s2_free <= ~used;
    s2_due <= s1_visit ? due : '0;
    s2_start <= s1_offset;
    s2_end <= units + {13'd0, !s1_more && tail};
    s2_more <= s1_more;
    // a datagram is at most 65,535 octets with a header of at least 20 (RFC 791), so a payload
    // may end by octet 65,515 = 8 * 8189 + 3
    s2_malformed <= s1_length == '0 || (s1_more && tail) || units > 14'd8189
                    || (units == 14'd8189 && s1_length[2:0] > 3'd3);
    s2_tiny <= (s1_offset == '0 && s1_more && s1_length < {8'd0, threshold}) || (tcp && s1_offset == 13'd1);
    s2_whole <= s1_offset == '0 && !s1_more;
    s2_same_set <= s1_set == s2_set;
    s2_same_key <= s1_key == s2_key;
  end

endmodule
