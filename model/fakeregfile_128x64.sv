// what the tracker's register files did at the last edge, shared so that each macro's enables can
// be judged against the other macros of its slice, once a cycle by the testbench
package frt_macro_pkg;

  localparam int MACRO_SLICES = 8;
  localparam int MACRO_WAYS = 3;
  localparam int KEY_HI = 0;
  localparam int KEY_LO = 1;
  localparam int STATE_HI = 2;
  localparam int STATE_LO = 3;

  // at the last rising edge, for each slice and each macro m of way w (index 4w+m): read enable and
  // address, write enable and address, and for state_hi the valid bit written and the one held there
  typedef struct packed {
    logic read;
    logic [6:0] read_address;
    logic write;
    logic [6:0] write_address;
    logic written_valid;
    logic stored_valid;
  } pins_t;

  bit [4*MACRO_WAYS-1:0] placed[MACRO_SLICES];
  pins_t pins[MACRO_SLICES][4*MACRO_WAYS];

  // slice, way and macro from an instance path such as frt_tb.dut.u_slice_3.g_way[1].u_state_hi.u_macro
  function automatic int number_after(string path, string prefix);
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      if (path.substr(i, i + prefix.len() - 1) == prefix) begin
        int c = path.getc(i + prefix.len());
        if (c >= "0" && c <= "9") return c - "0";
      end
    end
    return -1;
  endfunction

  function automatic int kind_of(string path);
    string names[4] = '{"u_key_hi", "u_key_lo", "u_state_hi", "u_state_lo"};
    foreach (names[k]) begin
      for (int i = 0; i + names[k].len() <= path.len(); i++) begin
        if (path.substr(i, i + names[k].len() - 1) == names[k]) return k;
      end
    end
    return -1;
  endfunction

  // the enables of the last rising edge, judged for every slice whose twelve macros are placed;
  // called by the testbench at each falling edge, which counts the failed checks as errors
  function automatic int judge(bit no_lookup);
    int failed = 0;
    for (int slice = 0; slice < MACRO_SLICES; slice++) begin
      bit [4*MACRO_WAYS-1:0] read;
      bit same_address = 1;
      if (!(&placed[slice])) continue;
      for (int m = 0; m < 4 * MACRO_WAYS; m++) begin
        read[m] = pins[slice][m].read === 1'b1;
        if (pins[slice][m].read_address !== pins[slice][0].read_address) same_address = 0;
      end
      assert (read == '0 || (read == '1 && same_address))
      else begin
        failed++;
        $error("slice %0d read its macros %03h (bit 4w+m for macro m of way w), not all twelve at one address", slice, read);
      end
      assert (!(|read && no_lookup))
      else begin
        failed++;
        $error("slice %0d read its macros %03h while it clears its table", slice, read);
      end
      for (int w = 0; w < MACRO_WAYS; w++) begin
        pins_t key = pins[slice][4*w+KEY_HI];
        pins_t state = pins[slice][4*w+STATE_HI];
        for (int half = 0; half < 4; half += 2) begin
          pins_t upper = pins[slice][4*w+half];
          pins_t lower = pins[slice][4*w+half+1];
          string word = half == 0 ? "key" : "state";
          assert (upper.write === lower.write && (upper.write !== 1'b1 || upper.write_address === lower.write_address))
          else begin
            failed++;
            $error("slice %0d way %0d wrote one half of its %s word", slice, w, word);
          end
        end
        if (key.write === 1'b1) begin
          assert (state.write === 1'b1 && state.write_address === key.write_address && state.written_valid === 1'b1 &&
                  state.stored_valid !== 1'b1)
          else begin
            failed++;
            $error("slice %0d way %0d wrote its key at %02h, which opens no entry", slice, w, key.write_address);
          end
        end
      end
    end
    return failed;
  endfunction

endpackage

// simulation model of the kit's 1R1W register file, with the LEF's pins
// a read in the same cycle as a write to the same word returns the old word
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import frt_macro_pkg::*;

  logic [63:0] memory [128];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Enables that only cost power when wrong. A slice reads all twelve macros at one address for a
  // descriptor or a sweeper visit, and none while it clears its table; the key and state words of a
  // way are each written in both halves at once, and the key only when an entry is opened, into a
  // way whose state word was not valid, beside a state write of a valid word. The checks need the
  // instance's place in the tracker, and are off where its path does not give it.
  int slice = -1;
  int way = -1;
  int kind = -1;
  int index = -1;

  initial begin
    string path = $sformatf("%m");
    slice = number_after(path, "u_slice_");
    way = number_after(path, "g_way[");
    if (way < 0) way = number_after(path, "g_way_");
    kind = kind_of(path);
    if (slice >= 0 && slice < MACRO_SLICES && way >= 0 && way < MACRO_WAYS && kind >= 0) begin
      index = 4 * way + kind;
      placed[slice][index] = 1'b1;
    end
  end

  // each edge's pins, recorded for the testbench, which judges them at the falling edge
  always @(posedge rclk) begin
    if (index >= 0) pins[slice][index] = {ren_in, raddr_in, wen_in, waddr_in, wdata_in[63], memory[waddr_in][63]};
  end

endmodule
