`timescale 1ns/1ps
module reset_bench;
  localparam real CLK_HALF = 0.5747;
  localparam real REF_HALF = 4.0;
  localparam int CLEAR_LIMIT = 1000;
  localparam int AFTER_CLEAR = 64;

  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  wire desc_ready;
  wire verdict_valid;
  wire [15:0] verdict_data;
  wire cpl_valid;
  wire [135:0] cpl_data;
  wire [16:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(REF_HALF) ref_clk = ~ref_clk;

  frt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(176'd0),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // edge 1 is the first rising edge of clk after rst_n falls
  int edge_count = 0;
  always @(posedge clk) begin
    if (!rst_n || edge_count > 0) begin
      edge_count <= edge_count + 1;
    end
  end

  // both resets for their minimum lengths, from the falling edges
  int core_reset_cycles = 16;
  int timebase_reset_cycles = 4;
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("timebase_reset_cycles=%d", timebase_reset_cycles));
    repeat (4) @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge ref_clk);
        ref_rst_n = 1'b0;
        repeat (timebase_reset_cycles) @(posedge ref_clk);
        @(negedge ref_clk);
        ref_rst_n = 1'b1;
      end
    join
  end

  // Outputs are sampled at the falling edge, after the rising edge's
  // flop outputs have settled.
  int unknown = 0;
  int data_while_idle = 0;
  int clear_end = 0;
  int first_edge = 0;
  initial begin
    wait (edge_count >= 4);
    first_edge = edge_count;
    while (clear_end == 0 || edge_count < clear_end + AFTER_CLEAR) begin
      @(negedge clk);
      if ($isunknown({desc_ready, verdict_valid, cpl_valid})) begin
        if (unknown < 5) begin
          $display("reset: unknown control output after edge %0d: desc_ready %b verdict_valid %b cpl_valid %b",
                   edge_count, desc_ready, verdict_valid, cpl_valid);
        end
        unknown++;
      end
      if ((verdict_valid !== 1'b1 && verdict_data !== '0) || (cpl_valid !== 1'b1 && cpl_data !== '0)) begin
        if (data_while_idle < 5) begin
          $display("reset: data without valid after edge %0d: verdict_data %h cpl_data %h", edge_count, verdict_data, cpl_data);
        end
        data_while_idle++;
      end
      if (clear_end == 0 && desc_ready === 1'b1) begin
        clear_end = edge_count;
      end
      if (clear_end == 0 && edge_count > CLEAR_LIMIT) begin
        break;
      end
    end
    $display("reset: checked edges %0d to %0d, desc_ready rose after edge %0d, %0d unknown control samples, %0d data samples without valid",
             first_edge, edge_count, clear_end, unknown, data_while_idle);
    if (clear_end == 0 || unknown != 0 || data_while_idle != 0) begin
      $error("reset: failed");
    end
    $finish;
  end
endmodule
