module frt_dispatch
  import frt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 descriptor_valid,
  input  logic                                 settings_valid,
  input  logic                                 flush_valid,
  input  logic [9:0]                           hash,
  input  logic [KEY_BITS-1:0]                  key,
  input  logic [OFFSET_BITS-1:0]               offset,
  input  logic [LENGTH_BITS-1:0]               length,
  input  logic                                 more,
  input  logic [PROTOCOL_BITS-1:0]             protocol,
  input  logic [TAG_BITS-1:0]                  tag,
  input  logic [23:0]                          settings,
  input  logic [EPOCH_BITS-1:0]                epoch,
  output logic [SLICES-1:0]                    take,
  output logic [SLICES-1:0]                    op_valid,
  output logic [SLICES-1:0][1:0]               op_kind,
  output logic [SLICES-1:0][SET_BITS-1:0]      op_set,
  output logic [SLICES-1:0][KEY_BITS-1:0]      op_key,
  output logic [SLICES-1:0][OFFSET_BITS-1:0]   op_offset,
  output logic [SLICES-1:0][LENGTH_BITS-1:0]   op_length,
  output logic [SLICES-1:0]                    op_more,
  output logic [SLICES-1:0][PROTOCOL_BITS-1:0] op_protocol,
  output logic [SLICES-1:0][TAG_BITS-1:0]      op_tag,
  output logic [SLICES-1:0][EPOCH_BITS-1:0]    epoch_out
);

  typedef struct packed {
    logic [1:0]               kind;
    logic [SET_BITS-1:0]      set;
    logic [KEY_BITS-1:0]      key;
    logic [OFFSET_BITS-1:0]   offset;
    logic [LENGTH_BITS-1:0]   length;
    logic                     more;
    logic [PROTOCOL_BITS-1:0] protocol;
    logic [TAG_BITS-1:0]      tag;
    logic [EPOCH_BITS-1:0]    epoch;
  } operation_t;

  // west quarter point, inner taps of slices 2 to 5, east quarter point
  localparam int GROUPS = 6;
  localparam int GROUP [SLICES] = '{0, 0, 1, 2, 3, 4, 5, 5};

  operation_t incoming;
  operation_t centre;
  operation_t band [GROUPS];
  logic [SLICES-1:0] centre_valid;

  // settings travel in op_key[23:0]
  always_comb begin
    incoming.kind = flush_valid ? OP_FLUSH : settings_valid ? OP_SETTINGS : OP_DESCRIPTOR;
    incoming.set = hash[SET_BITS-1:0];
    incoming.key = settings_valid ? {key[KEY_BITS-1:24], settings} : key;
    incoming.offset = offset;
    incoming.length = length;
    incoming.more = more;
    incoming.protocol = protocol;
    incoming.tag = tag;
    incoming.epoch = epoch;
  end

  assign take = ({SLICES{descriptor_valid}} & (SLICES'(1) << hash[9:7]))
              | {SLICES{settings_valid || flush_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= '0;
      op_valid <= '0;
    end else begin
      centre_valid <= take;
      op_valid <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre <= incoming;
    for (int g = 0; g < GROUPS; g++) begin
      band[g] <= centre;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign op_kind[s] = band[GROUP[s]].kind;
    assign op_set[s] = band[GROUP[s]].set;
    assign op_key[s] = band[GROUP[s]].key;
    assign op_offset[s] = band[GROUP[s]].offset;
    assign op_length[s] = band[GROUP[s]].length;
    assign op_more[s] = band[GROUP[s]].more;
    assign op_protocol[s] = band[GROUP[s]].protocol;
    assign op_tag[s] = band[GROUP[s]].tag;
    assign epoch_out[s] = band[GROUP[s]].epoch;
  end

endmodule
