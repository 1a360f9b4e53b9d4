module frt_interval_merge
  import frt_pkg::*;
(
  input  logic [107:0]           slots,
  input  logic [OFFSET_BITS-1:0] fragment_start,
  input  logic [END_BITS-1:0]    fragment_end,
  output logic                   overlap,
  output logic                   overflow,
  output logic                   short_of_end,
  output logic                   single,
  output logic [END_BITS-1:0]    merged_end,
  output logic [107:0]           merged_slots
);

  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 27;

  logic [SLOTS-1:0][OFFSET_BITS-1:0] slot_start;
  logic [SLOTS-1:0][END_BITS-1:0] slot_end;
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] lower;
  logic [SLOTS-1:0] left;
  logic [SLOTS-1:0] right;
  logic [SLOTS-1:0] crossing;
  logic [SLOTS-1:0] beyond;
  logic [SLOTS-1:0] absorbed;
  logic [SLOTS-1:0] join_here;
  logic join_left;
  logic join_right;
  logic [OFFSET_BITS-1:0] merged_start;
  logic [SLOTS+1:0][SLOT_BITS-1:0] source;

  // relation of every stored interval to the fragment
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_start[i] = slots[SLOT_BITS*i+14 +: OFFSET_BITS];
      slot_end[i] = slots[SLOT_BITS*i +: END_BITS];
      used[i] = slot_end[i] != '0;
      lower[i] = used[i] && slot_end[i] < {1'b0, fragment_start};
      left[i] = used[i] && slot_end[i] == {1'b0, fragment_start};
      right[i] = used[i] && {1'b0, slot_start[i]} == fragment_end;
      crossing[i] = used[i] && {1'b0, slot_start[i]} < fragment_end && {1'b0, fragment_start} < slot_end[i];
      beyond[i] = used[i] && fragment_end < slot_end[i];
      absorbed[i] = !used[i] || left[i] || right[i];
    end
  end

  assign join_here = {lower[SLOTS-2:0], 1'b1};
  assign join_left = |left;
  assign join_right = |right;
  assign overlap = |crossing;
  assign overflow = used[SLOTS-1] && !join_left && !join_right;
  assign short_of_end = |beyond;

  // joined interval
  always_comb begin
    merged_start = join_left ? '0 : fragment_start;
    merged_end = join_right ? '0 : fragment_end;
    for (int i = 0; i < SLOTS; i++) begin
      merged_start = merged_start | (left[i] ? slot_start[i] : '0);
      merged_end = merged_end | (right[i] ? slot_end[i] : '0);
    end
  end

  assign single = merged_start == '0 && &absorbed;

  // sorted slots after the join
  always_comb begin
    source[0] = '0;
    for (int i = 0; i < SLOTS; i++) begin
      source[i+1] = slots[SLOT_BITS*i +: SLOT_BITS];
    end
    source[SLOTS+1] = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (lower[j]) begin
        merged_slots[SLOT_BITS*j +: SLOT_BITS] = source[j+1];
      end else if (join_here[j]) begin
        merged_slots[SLOT_BITS*j +: SLOT_BITS] = {merged_start, merged_end};
      end else if (join_left && join_right) begin
        merged_slots[SLOT_BITS*j +: SLOT_BITS] = source[j+2];
      end else if (join_left || join_right) begin
        merged_slots[SLOT_BITS*j +: SLOT_BITS] = source[j+1];
      end else begin
        merged_slots[SLOT_BITS*j +: SLOT_BITS] = source[j];
      end
    end
  end

endmodule
