module frt_classifier
  import frt_pkg::*;
(
  input  logic                hit,
  input  logic                malformed,
  input  logic                tiny,
  input  logic                whole,
  input  logic                more,
  input  logic [END_BITS-1:0] fragment_end,
  input  logic                known,
  input  logic [END_BITS-1:0] final_end,
  input  logic                overlap,
  input  logic                overflow,
  input  logic                short_of_end,
  input  logic                single,
  input  logic [END_BITS-1:0] merged_end,
  input  logic                free,
  output logic [3:0]          code
);

  logic malformed_entry;
  logic complete;

  // checks against the entry
  assign malformed_entry = malformed
                        || (more && known && fragment_end > final_end)
                        || (!more && known && fragment_end != final_end)
                        || (!more && short_of_end);

  // the last fragment sets the final end
  assign complete = more ? (known && single && merged_end == final_end) : (single && merged_end == fragment_end);

  always_comb begin
    if (hit) begin
      if (malformed_entry) begin
        code = CODE_MALFORMED;
      end else if (tiny) begin
        code = CODE_TINY;
      end else if (overlap) begin
        code = CODE_OVERLAP;
      end else if (overflow) begin
        code = CODE_SLOT_OVERFLOW;
      end else if (complete) begin
        code = CODE_COMPLETE;
      end else begin
        code = CODE_STORED;
      end
    end else begin
      if (malformed) begin
        code = CODE_MALFORMED_MISS;
      end else if (tiny) begin
        code = CODE_TINY_MISS;
      end else if (whole) begin
        code = CODE_WHOLE;
      end else if (free) begin
        code = CODE_NEW_ENTRY;
      end else begin
        code = CODE_SLOW_PATH;
      end
    end
  end

endmodule
