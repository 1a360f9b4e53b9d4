module frt_timebase
  import frt_pkg::*;
(
  input  logic                  ref_clk,
  input  logic                  timebase_rst_n,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [23:0]           divider,
  output logic [EPOCH_BITS-1:0] epoch
);

  // reference domain
  logic [5:0] prescaler;
  logic       level;

  always_ff @(posedge ref_clk) begin
    if (!timebase_rst_n) begin
      prescaler <= '0;
      level <= 1'b0;
    end else begin
      prescaler <= prescaler + 6'd1;
      if (prescaler == 6'd63) begin
        level <= 1'b1;
      end else if (prescaler == 6'd31) begin
        level <= 1'b0;
      end
    end
  end

  // rising edge in clk
  logic level_sync;
  logic level_last;
  logic tick;

  frt_sync u_level_sync (
    .clk(clk),
    .async_in(level),
    .sync_out(level_sync)
  );

  // level_last also loads in reset, so that neither reset makes a false tick
  always_ff @(posedge clk) begin
    level_last <= level_sync;
  end

  assign tick = level_sync && !level_last;

  // divider and epoch
  logic [23:0] count;
  logic        wrap;
  logic        count_clk;

  // a divider written below the running count ends the current epoch at the next tick
  assign wrap = count >= divider;

  frt_clock_gate u_count_gate (
    .clk(clk),
    .enable(tick || !rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || wrap) begin
      count <= '0;
    end else begin
      count <= count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (tick && wrap) begin
      epoch <= epoch + 4'd1;
    end
  end

endmodule
