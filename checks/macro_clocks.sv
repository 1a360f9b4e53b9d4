`define MACRO(slice, name) frt_tb.dut.slice.g_way[w].name.u_macro
`define MACRO_PINS(slice, name) \
  assign {write_clock, read_clock, write_enable, read_enable} = \
    {`MACRO(slice, name).wclk, `MACRO(slice, name).rclk, `MACRO(slice, name).wen_in, `MACRO(slice, name).ren_in}
`define SLICE_PINS(slice) \
  case (m) \
    0: `MACRO_PINS(slice, u_key_hi); \
    1: `MACRO_PINS(slice, u_key_lo); \
    2: `MACRO_PINS(slice, u_state_hi); \
    3: `MACRO_PINS(slice, u_state_lo); \
  endcase

module macro_clocks;

  localparam int SLICES = 8;
  localparam int WAYS = 3;
  localparam int MACROS = 4;

  string names[MACROS] = '{"key_hi", "key_lo", "state_hi", "state_lo"};

  int cycles = 0;
  int write_cycles[SLICES][WAYS][MACROS];
  int read_cycles[SLICES][WAYS][MACROS];
  int write_edges[SLICES][WAYS][MACROS];
  int read_edges[SLICES][WAYS][MACROS];
  int open_edges[SLICES][WAYS][MACROS];
  int closed_cycles[SLICES][WAYS][MACROS];
  int unknown_cycles[SLICES][WAYS][MACROS];
  int unknown_in_run[SLICES][WAYS][MACROS];

  // the cycle being judged
  bit write_due[SLICES][WAYS][MACROS];
  bit unknown[SLICES][WAYS][MACROS];
  bit in_reset[SLICES][WAYS][MACROS];
  int edges_in_cycle[SLICES][WAYS][MACROS];

  always @(posedge frt_tb.clk) cycles++;

  // The write edge that a cycle asks for follows its rising clk edge by a few
  // deltas, so each cycle is judged at the falling edge after it, or at the end
  // of the run if that falling edge never comes.
  function automatic void judge(int s, int w, int m);
    if (write_due[s][w][m] && edges_in_cycle[s][w][m] == 0) closed_cycles[s][w][m]++;
    if (unknown[s][w][m]) begin
      unknown_cycles[s][w][m]++;
      if (!in_reset[s][w][m]) unknown_in_run[s][w][m]++;
    end
    write_due[s][w][m] = 0;
    unknown[s][w][m] = 0;
    edges_in_cycle[s][w][m] = 0;
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      for (genvar m = 0; m < MACROS; m++) begin : g_macro
        wire write_clock;
        wire read_clock;
        wire write_enable;
        wire read_enable;

        case (s)
          0: `SLICE_PINS(u_slice_0)
          1: `SLICE_PINS(u_slice_1)
          2: `SLICE_PINS(u_slice_2)
          3: `SLICE_PINS(u_slice_3)
          4: `SLICE_PINS(u_slice_4)
          5: `SLICE_PINS(u_slice_5)
          6: `SLICE_PINS(u_slice_6)
          7: `SLICE_PINS(u_slice_7)
        endcase

        always @(posedge frt_tb.clk) begin
          write_due[s][w][m] = write_enable === 1'b1;
          in_reset[s][w][m] = frt_tb.rst_n !== 1'b1;
          if ($isunknown(write_enable)) unknown[s][w][m] = 1;
          if (write_enable === 1'b1) write_cycles[s][w][m]++;
          if (read_enable === 1'b1) read_cycles[s][w][m]++;
        end

        // An enable that is still unknown before the reset reaches it makes the
        // gated clock rise to X, which is counted as unknown rather than as an edge.
        always @(posedge write_clock) begin
          if (write_clock === 1'b1) begin
            write_edges[s][w][m]++;
            edges_in_cycle[s][w][m]++;
            if (write_enable !== 1'b1) open_edges[s][w][m]++;
          end else begin
            unknown[s][w][m] = 1;
          end
        end

        always @(posedge read_clock) read_edges[s][w][m]++;

        always @(negedge frt_tb.clk) judge(s, w, m);
      end
    end
  end

  // counts file, one macro a line
  final begin
    string path;
    int file;
    if (!$value$plusargs("macro_clocks=%s", path)) path = "macro_clocks.txt";
    file = $fopen(path, "w");
    $fdisplay(file, "slice way macro cycles write_cycles read_cycles write_edges read_edges open_edges closed_cycles",
              " unknown_cycles unknown_in_run");
    foreach (write_cycles[s, w, m]) begin
      judge(s, w, m);
      $fdisplay(file, "%0d %0d %s %0d %0d %0d %0d %0d %0d %0d %0d %0d", s, w, names[m], cycles, write_cycles[s][w][m],
                read_cycles[s][w][m], write_edges[s][w][m], read_edges[s][w][m], open_edges[s][w][m],
                closed_cycles[s][w][m], unknown_cycles[s][w][m], unknown_in_run[s][w][m]);
    end
    $fclose(file);
  end

endmodule
