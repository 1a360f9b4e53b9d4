module frt_slice_merge
  import frt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [2:0]             timeout,
  input  logic                   s2_descriptor,
  input  logic                   s2_visit,
  input  logic                   s2_clear,
  input  logic                   s2_dispatched,
  input  logic [SET_BITS-1:0]    s2_set,
  input  logic [TAG_BITS-1:0]    s2_tag,
  input  logic [EPOCH_BITS-1:0]  s2_epoch,
  input  logic [KEY_BITS-1:0]    s2_key,
  input  logic [127:0]           s2_state,
  input  logic [WAYS-1:0]        s2_hit,
  input  logic [WAYS-1:0]        s2_free,
  input  logic [WAYS-1:0]        s2_due,
  input  logic [OFFSET_BITS-1:0] s2_start,
  input  logic [END_BITS-1:0]    s2_end,
  input  logic                   s2_more,
  input  logic                   s2_malformed,
  input  logic                   s2_tiny,
  input  logic                   s2_whole,
  input  logic                   s2_same_set,
  input  logic                   s2_same_key,
  input  logic                   reserve_full,

  output logic                   push,
  output logic                   push_expired,
  output logic [1:0]             push_kind,
  output logic [KEY_BITS-1:0]    push_key,
  output logic                   visit_empty,

  output logic [WAYS-1:0]        s3_write,
  output logic [WAYS-1:0]        s3_write_key,
  output logic                   s3_clear,
  output logic [SET_BITS-1:0]    s3_set,
  output logic [127:0]           s3_state,
  output logic [KEY_BITS-1:0]    s3_key,
  output logic                   verdict_valid,
  output logic [3:0]             verdict_code,
  output logic [TAG_BITS-1:0]    verdict_tag,
  output logic                   credit_op
);

  // bypass of the operation one ahead
  logic s3_entry_write;
  logic [WAYS-1:0] ahead;
  logic ahead_used;
  logic [EPOCH_BITS-1:0] ahead_age;
  logic ahead_due;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] due_way;
  logic hit;
  logic [126:0] entry;

  assign ahead = s2_same_set ? s3_write : '0;
  assign ahead_used = s3_state[127];
  assign ahead_age = s2_epoch - s3_state[126:123];
  assign ahead_due = ahead_used && ahead_age > {1'b0, timeout};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_way[w] = ahead[w] ? ahead_used && s2_same_key : s2_hit[w];
      free_way[w] = ahead[w] ? !ahead_used : s2_free[w];
      due_way[w] = ahead[w] ? ahead_due : s2_due[w];
    end
  end

  // only a descriptor of the same key can have written the entry that this one hits
  assign hit = |hit_way;
  assign entry = s2_same_set && s2_same_key && s3_entry_write ? s3_state[126:0] : s2_state[126:0];

  // allocation and expiry take the lowest way
  logic [WAYS-1:0] allocate_way;
  logic [WAYS-1:0] expire_way;
  logic [WAYS-1:0] first_due;

  assign allocate_way = free_way & (~free_way + 1'b1);
  assign expire_way = due_way & (~due_way + 1'b1);
  assign first_due = s2_due & (~s2_due + 1'b1);

  // interval merge and verdict
  logic overlap;
  logic overflow;
  logic short_of_end;
  logic single;
  logic [END_BITS-1:0] merged_end;
  logic [107:0] merged_slots;
  logic [3:0] code;

  frt_interval_merge u_interval_merge (
    .slots(entry[107:0]),
    .fragment_start(s2_start),
    .fragment_end(s2_end),
    .overlap(overlap),
    .overflow(overflow),
    .short_of_end(short_of_end),
    .single(single),
    .merged_end(merged_end),
    .merged_slots(merged_slots)
  );

  frt_classifier u_classifier (
    .hit(hit),
    .malformed(s2_malformed),
    .tiny(s2_tiny),
    .whole(s2_whole),
    .more(s2_more),
    .fragment_end(s2_end),
    .known(entry[122]),
    .final_end(entry[121:108]),
    .overlap(overlap),
    .overflow(overflow),
    .short_of_end(short_of_end),
    .single(single),
    .merged_end(merged_end),
    .free(|free_way),
    .code(code)
  );

  // result
  logic store;
  logic release_entry;
  logic open_entry;
  logic expire;
  logic [126:0] stored_state;
  logic [126:0] opened_state;

  assign store = s2_descriptor && code == CODE_STORED;
  assign release_entry = s2_descriptor && hit && code != CODE_STORED;
  assign open_entry = s2_descriptor && code == CODE_NEW_ENTRY;
  assign expire = s2_visit && |due_way && !reserve_full;
  assign visit_empty = s2_visit && !(|due_way);

  assign stored_state = {entry[126:123], entry[122] || !s2_more, s2_more ? entry[121:108] : s2_end, merged_slots};
  assign opened_state = {s2_epoch, !s2_more, s2_more ? 14'd0 : s2_end, 81'd0, s2_start, s2_end};

  // notice, queued at the edge that loads S3
  assign push = release_entry || expire;
  assign push_expired = expire;
  assign push_kind = expire ? KIND_EXPIRED : (code == CODE_COMPLETE ? KIND_COMPLETE : KIND_DROPPED);

  always_comb begin
    if (!s2_visit) begin
      push_key = s2_key;
    end else if (|(expire_way & ahead)) begin
      push_key = s3_key;
    end else if (|(expire_way & first_due)) begin
      push_key = s2_key;
    end else begin
      push_key = s2_state;
    end
  end

  // S3 register
  // a freed way is written with only its valid bit cleared, which keeps the late
  // verdict off the select of the other 127 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write <= '0;
      s3_write_key <= '0;
      s3_entry_write <= 1'b0;
      s3_clear <= 1'b0;
      verdict_valid <= 1'b0;
      credit_op <= 1'b0;
    end else begin
      s3_write <= ((store || release_entry) ? hit_way : '0)
                | (open_entry ? allocate_way : '0)
                | (expire ? expire_way : '0)
                | {WAYS{s2_clear}};
      s3_write_key <= open_entry ? allocate_way : '0;
      s3_entry_write <= store || release_entry || open_entry;
      s3_clear <= s2_clear;
      verdict_valid <= s2_descriptor;
      credit_op <= s2_dispatched && !push;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_key <= s2_key;
    s3_state <= {store || open_entry, s2_descriptor ? (hit ? stored_state : opened_state) : 127'd0};
    verdict_code <= s2_descriptor ? code : 4'd0;
    verdict_tag <= s2_descriptor ? s2_tag : '0;
  end

endmodule
