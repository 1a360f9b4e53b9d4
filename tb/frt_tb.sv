module frt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import frt_pkg::*;
  import frt_model_pkg::*;
  import frt_tb_pkg::*;

  localparam int CPL_HIGH = 0;
  localparam int CPL_LOW = 1;
  localparam int CPL_RANDOM = 2;

  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_TIMEOUT = 8'h01;
  localparam int ADDRESS_EPOCH = 8'h02;
  localparam int ADDRESS_TINY = 8'h03;
  localparam int ADDRESS_CREDITS = 8'h04;
  localparam int ADDRESS_EPOCH_NOW = 8'h05;
  localparam int ADDRESS_SECRET0 = 8'h08;
  localparam int ADDRESS_SECRET1 = 8'h09;
  localparam int ADDRESS_SECRET2 = 8'h0A;
  localparam int ADDRESS_VERDICTS = 8'h10;
  localparam int ADDRESS_COMPLETE = 8'h1C;
  localparam int ADDRESS_EXPIRED = 8'h1D;
  localparam int ADDRESS_DROPPED = 8'h1E;

  localparam real REF_HALF_NS = 4.0;
  localparam real TICK_NS = 512.0;

  // The interface's sweep bound, and an allowance for the notice's path to the port: the slice
  // queues, merges and centre hold at most 130 words, which leave at one a cycle with cpl_ready high.
  localparam int SWEEP_BOUND_CYCLES = 49160;
  localparam int NOTICE_PATH_CYCLES = 256;
  localparam int QUIET_DEBT_CYCLES = 252 * 64;

  logic clk;
  logic ref_clk;
  logic rst_n;
  logic ref_rst_n;
  logic desc_valid;
  wire desc_ready;
  logic [175:0] desc_data;
  wire verdict_valid;
  wire [15:0] verdict_data;
  wire cpl_valid;
  logic cpl_ready;
  wire [135:0] cpl_data;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  frt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  real half_ns;
  string test_name;
  int seed;
  int max_errors;
  longint cycle;
  longint watchdog_cycles;
  bit running;
  frt_model model;
  frt_random random;

  // descriptor offers
  typedef struct {
    bit idle;
    logic [175:0] data;
    int expect_code;
  } offer_t;

  offer_t offers[$];
  int next_tag;

  // notice kinds of a watched slice
  int watch_slice = -1;
  int watch_kinds[$];
  int cpl_mode;
  int cpl_percent;
  longint descriptors_accepted;
  longint refused_edges[$];
  longint last_accept_edge;
  longint first_accept_edge;
  longint last_config_edge;
  longint mark_count;
  longint mark_edge;
  longint second_count;
  longint second_edge;

  // pending transfer and hold
  bit transfer_pending;
  logic [135:0] transfer_data;
  bit hold_pending;
  logic [135:0] hold_data;

  // directed answers and epoch reads
  logic [63:0] directed_answer[int];
  longint tag_accepted[int];
  longint epoch_read_edge[$];
  int epoch_read_value[$];

  // core reset bookkeeping
  bit core_resetting;
  bit core_released;
  bit model_reset_done;
  bit release_told;
  longint ready_low_edge;
  longint reset_edge;
  longint release_edge;
  longint clear_end_edge;

  // timebase tick windows
  typedef struct {
    real start_ns;
    longint start_edge;
    longint end_edge;
    bit optional;
    bit opened;
  } window_t;

  window_t windows[$];
  bit polling;
  bit poll_hold;
  bit background;
  real ref_release_ns;
  real ref_first_edge_ns;
  int ref_laps;
  bit ref_running;
  longint ref_edges;
  longint ref_release_count;

  // the design's assertions stay off until the reset reaches every register, because
  // gate-level runs start from random register states
  initial begin
    $assertoff;
    clk = 1'b0;
    ref_clk = 1'b0;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    cpl_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    running = 0;
    next_tag = 0;
    cpl_mode = CPL_HIGH;
    cpl_percent = 50;
    descriptors_accepted = 0;
    last_accept_edge = 0;
    first_accept_edge = -1;
    last_config_edge = -10;
    mark_count = -1;
    mark_edge = -1;
    second_count = -1;
    second_edge = -1;
    transfer_pending = 0;
    transfer_data = '0;
    hold_pending = 0;
    hold_data = '0;
    core_resetting = 1;
    core_released = 0;
    model_reset_done = 1;
    release_told = 0;
    ready_low_edge = 3;
    reset_edge = 4;
    release_edge = 1 << 40;
    clear_end_edge = -1;
    ref_release_ns = 0.0;
    ref_first_edge_ns = 0.0;
    ref_laps = 0;
    polling = 0;
    poll_hold = 0;
    background = 0;
    ref_running = 0;
    ref_edges = 0;
    ref_release_count = 0;
    watchdog_cycles = 100000;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1494;
    // the half period is rounded to whole picoseconds, and every edge count follows the rounded period
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    period_ns = 2.0 * half_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    model = new();
    random = new(longint'(seed));
    $display("run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    fork
      forever #(half_ns) clk = ~clk;
      forever #(REF_HALF_NS) ref_clk = ~ref_clk;
      power_up();
      run_test();
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) begin
    if (cycle > watchdog_cycles + 100) begin
      $display("ERROR watchdog: the run passed %0d cycles", watchdog_cycles);
      stop(0);
    end
  end
  always @(posedge ref_clk) ref_edges <= ref_edges + 1;

  always @(negedge clk) begin
    if (running) monitor_cycle();
  end

  // edge n of clk lies at (n - 0.5) periods
  function automatic longint edge_at(real time_ns);
    return longint'($ceil(time_ns / period_ns + 0.5));
  endfunction

  function automatic void stop(bit passed);
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // falling-edge monitor and driver

  function automatic void monitor_cycle();
    longint n = cycle;
    bit in_reset;
    model.now = n;
    // after a core reset each slice clears its table one set a cycle for 128 cycles from about the
    // first working edge, and no macro is read meanwhile
    if (frt_macro_pkg::judge(core_released && n >= release_edge + 8 && n <= release_edge + 120) != 0)
      model.fail("a register file enable was asserted where no access is needed (above)");
    if (n < 3) begin
      drive(n);
      return;
    end
    in_reset = core_resetting && n >= reset_edge;

    if ($isunknown({desc_ready, verdict_valid, cpl_valid})) model.fail("a valid or ready output is unknown");
    if (verdict_valid === 1'b1) begin
      if (in_reset) model.fail("verdict_valid high while the core is in reset or clearing its tables");
      else model.verdict(n, verdict_data);
    end else if (verdict_data !== '0) begin
      model.fail($sformatf("verdict_data %04h while verdict_valid is low", verdict_data));
    end
    if (cpl_valid !== 1'b1 && cpl_data !== '0) model.fail($sformatf("cpl_data %034h while cpl_valid is low", cpl_data));
    if (in_reset && cpl_valid === 1'b1) model.fail("cpl_valid high while the core is in reset or clearing its tables");
    if (hold_pending && !in_reset && (cpl_valid !== 1'b1 || cpl_data !== hold_data))
      model.fail($sformatf("completion %034h changed to %034h (valid %b) before its transfer", hold_data, cpl_data, cpl_valid));
    hold_pending = 0;

    if (transfer_pending) begin
      transfer_pending = 0;
      if (transfer_data[129:128] != KIND_ANSWER && int'(transfer_data[132:130]) == watch_slice)
        watch_kinds.push_back(int'(transfer_data[129:128]));
      record_answer(transfer_data);
      model.completion(n, transfer_data);
    end

    timebase_events(n);
    model.step(n);
    chain_check(n);

    if (core_resetting) reset_checks(n);
    if (n == last_config_edge && desc_ready === 1'b1) model.fail("desc_ready high in the cycle after a configuration packet");
    if (model.flush_outstanding && n >= model.flush_accepted && desc_ready === 1'b1)
      model.fail("desc_ready high while a flush or rekey answer is outstanding");
    if (!core_resetting && n != last_config_edge && desc_ready === 1'b0) model.ready_low(n);
    if (n > watchdog_cycles) model.fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
    if (model.errors >= max_errors) stop(0);
    drive(n);
  endfunction

  // the completion path is judged two edges behind the ports, once the verdicts have told every
  // notice queued up to the judged edge
  bit seen_valid[longint];
  logic [135:0] seen_data[longint];
  bit ready_at[longint];

  function automatic void chain_check(longint n);
    seen_valid[n] = cpl_valid === 1'b1;
    seen_data[n] = cpl_data;
    while (model.chain.edge_done < n - 2) begin
      longint e = model.chain.edge_done + 1;
      model.chain.edge_step(e, ready_at.exists(e) ? ready_at[e] : 1'b0);
      if (seen_valid.exists(e)) model.chain_judge(e, seen_valid[e], seen_data[e]);
    end
    while (seen_valid.size() > 0) begin
      longint first;
      void'(seen_valid.first(first));
      if (first > model.chain.edge_done) break;
      seen_valid.delete(first);
      seen_data.delete(first);
    end
    while (ready_at.size() > 0) begin
      longint first;
      void'(ready_at.first(first));
      if (first > model.chain.edge_done) break;
      ready_at.delete(first);
    end
  endfunction

  // edge 1 is the first after rst_n falls, and desc_ready is low from edge 3 and the valids from edge 4
  function automatic void reset_checks(longint n);
    if (n < ready_low_edge) return;
    if (n >= reset_edge && !model_reset_done) begin
      model.reset_core(n);
      model_reset_done = 1;
      offers_reset_notes();
    end
    if (core_released && !release_told && n >= release_edge) begin
      model.reset_release(n);
      release_told = 1;
    end
    if (desc_ready === 1'b1) begin
      if (!core_released || n < release_edge + SETS) begin
        model.fail($sformatf("desc_ready high at edge %0d, before the table clear after the reset released at edge %0d can end", n,
                             release_edge));
      end else begin
        core_resetting = 0;
        clear_end_edge = n;
        first_accept_edge = -1;
        model.clear_ended(n);
      end
    end else if (core_released && n > release_edge + 400) begin
      model.fail("desc_ready did not rise within 400 cycles of the core reset's release");
    end
  endfunction

  function automatic void offers_reset_notes();
    transfer_pending = 0;
    hold_pending = 0;
    last_config_edge = -10;
    epoch_read_edge.delete();
    epoch_read_value.delete();
  endfunction

  function automatic void record_answer(logic [135:0] value);
    int tag = value[84:76];
    if (value[129:128] != KIND_ANSWER) return;
    if (directed_answer.exists(tag)) begin
      if (value[63:0] !== directed_answer[tag])
        model.fail($sformatf("answer tag %0d address %02h value %016h, the interface gives %016h", tag, value[71:64], value[63:0],
                             directed_answer[tag]));
      directed_answer.delete(tag);
    end
    if (value[71:64] == ADDRESS_EPOCH_NOW && value[75:72] != OPCODE_WRITE && tag_accepted.exists(tag)) begin
      epoch_read_edge.push_back(tag_accepted[tag]);
      epoch_read_value.push_back(int'(value[3:0]));
    end
  endfunction

  function automatic void timebase_events(longint n);
    while (ref_running && (windows.size() == 0 || windows[windows.size() - 1].start_ns < $realtime + 2000.0)) begin
      window_t window;
      ref_laps++;
      window.start_ns = ref_release_ns + TICK_NS * ref_laps;
      window.start_edge = edge_at(window.start_ns);
      window.end_edge = edge_at(window.start_ns + 48.0 + 16.0 * period_ns);
      window.optional = 0;
      window.opened = 0;
      windows.push_back(window);
    end
    while (windows.size() > 0) begin
      if (!windows[0].opened && n >= windows[0].start_edge) begin
        model.window_open(n);
        windows[0].opened = 1;
      end
      if (windows[0].opened && n >= windows[0].end_edge) begin
        model.window_close(n, windows[0].optional);
        void'(windows.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  function automatic void drive(longint n);
    case (cpl_mode)
      CPL_HIGH: cpl_ready = 1'b1;
      CPL_LOW: cpl_ready = 1'b0;
      default: cpl_ready = random.chance(cpl_percent);
    endcase
    ready_at[n + 1] = cpl_ready;
    if (n >= 3 && cpl_valid === 1'b1) begin
      if (cpl_ready) begin
        transfer_pending = 1;
        transfer_data = cpl_data;
      end else begin
        hold_pending = 1;
        hold_data = cpl_data;
      end
    end
    desc_valid = 1'b0;
    desc_data = '0;
    if (offers.size() == 0) return;
    if (offers[0].idle) begin
      void'(offers.pop_front());
      return;
    end
    desc_valid = 1'b1;
    desc_data = offers[0].data;
    if (n >= 3 && desc_ready === 1'b1) begin
      model.accept(n + 1, offers[0].data, offers[0].expect_code);
      if (offers[0].data[175]) begin
        last_config_edge = n + 1;
        tag_accepted[int'(offers[0].data[174:166])] = n + 1;
      end else begin
        descriptors_accepted++;
        last_accept_edge = n + 1;
        if (descriptors_accepted == mark_count) mark_edge = n + 1;
        if (descriptors_accepted == second_count) second_edge = n + 1;
        if (first_accept_edge < 0) first_accept_edge = n + 1;
      end
      void'(offers.pop_front());
    end else if (n >= 3 && !offers[0].data[175]) begin
      refused_edges.push_back(n + 1);
    end
  endfunction

  // resets between clock edges

  task automatic power_up();
    #(8.0 * REF_HALF_NS + 8.0);
    ref_release();
    while (cycle < 20) @(posedge clk);
    $asserton;
    @(negedge clk);
    #(0.2 * period_ns);
    core_reset_release_now();
    running = 1;
  endtask

  task automatic core_reset_assert(real fraction);
    @(negedge clk);
    #(fraction * period_ns);
    core_reset_fall();
  endtask

  function automatic void core_reset_fall();
    rst_n = 1'b0;
    ready_low_edge = cycle + 3;
    reset_edge = cycle + 4;
    core_resetting = 1;
    core_released = 0;
    model_reset_done = 0;
    release_told = 0;
  endfunction

  task automatic core_reset_release(real fraction);
    @(negedge clk);
    #(fraction * period_ns);
    core_reset_release_now();
  endtask

  // shortest core reset, 16 clk cycles
  task automatic core_reset_pulse(real fraction);
    core_reset_assert(fraction);
    repeat (15) @(negedge clk);
    core_reset_release(fraction);
  endtask

  function automatic void ref_assert_now();
    real now_ns = $realtime;
    ref_rst_n = 1'b0;
    ref_running = 0;
    for (int i = windows.size() - 1; i >= 0; i--) begin
      if (windows[i].opened) windows[i].optional = 1;
      else if (windows[i].start_ns > now_ns + 4.0 * 2.0 * REF_HALF_NS) windows.delete(i);
      else if (windows[i].start_ns > now_ns - 8.0 * 2.0 * REF_HALF_NS) windows[i].optional = 1;
    end
  endfunction

  function automatic void ref_release();
    ref_rst_n = 1'b1;
    ref_release_ns = $realtime;
    ref_first_edge_ns = 2.0 * REF_HALF_NS * $ceil((ref_release_ns - REF_HALF_NS) / (2.0 * REF_HALF_NS)) + REF_HALF_NS;
    ref_laps = 0;
    ref_running = 1;
    ref_release_count = ref_edges;
  endfunction

  // shortest ref reset, 4 ref_clk cycles
  task automatic ref_reset_pulse(real offset_ns);
    @(negedge ref_clk);
    #(offset_ns);
    ref_assert_now();
    repeat (4) @(negedge ref_clk);
    #(offset_ns);
    ref_release();
  endtask

  task automatic wait_ready();
    while (core_resetting || !running) @(posedge clk);
  endtask

  // stimulus helpers

  function automatic int take_tag();
    int tag = next_tag;
    next_tag = (next_tag + 1) % 512;
    return tag;
  endfunction

  function automatic void push(logic [175:0] data, int expect_code = -1);
    offer_t item;
    item.idle = 0;
    item.data = data;
    item.data[174:166] = 9'(take_tag());
    item.expect_code = expect_code;
    offers.push_back(item);
  endfunction

  function automatic void push_idle(int count);
    offer_t item;
    item.idle = 1;
    item.data = '0;
    item.expect_code = -1;
    repeat (count) offers.push_back(item);
  endfunction

  function automatic void push_fragment(logic [127:0] key, int offset, int length, bit more, int protocol = UDP,
                                        int expect_code = -1);
    push(fragment(key, offset, length, more, protocol), expect_code);
  endfunction

  function automatic int push_packet(int opcode, int address, logic [63:0] value);
    offer_t item;
    int tag = take_tag();
    item.idle = 0;
    item.data = packet(opcode, address, value);
    item.data[174:166] = 9'(tag);
    item.expect_code = -1;
    offers.push_back(item);
    return tag;
  endfunction

  function automatic void read_register(int address);
    void'(push_packet(OPCODE_READ, address, 64'd0));
  endfunction

  function automatic void read_expect(int address, logic [63:0] value, int opcode = OPCODE_READ);
    int tag = push_packet(opcode, address, 64'd0);
    directed_answer[tag] = value;
  endfunction

  function automatic void write_register(int address, logic [63:0] value);
    void'(push_packet(OPCODE_WRITE, address, value));
  endfunction

  function automatic void write_expect(int address, logic [63:0] value, logic [63:0] readback);
    int tag = push_packet(OPCODE_WRITE, address, value);
    directed_answer[tag] = readback;
  endfunction

  function automatic void flush_tables(bit rekey = 0);
    int tag = push_packet(rekey ? OPCODE_REKEY : OPCODE_FLUSH, 8'h00, 64'd0);
    directed_answer[tag] = 64'd0;
  endfunction

  function automatic logic [127:0] key_in(int slice, int set);
    return model.key_for(slice, set, random.bits128());
  endfunction

  function automatic logic [127:0] key_in_slice(int slice);
    return model.key_for(slice, random.below(SETS), random.bits128());
  endfunction

  // keys outside reserved sets
  int reserved_sets[int];

  function automatic logic [127:0] key_in_unreserved(int slice);
    int set = random.below(SETS);
    if (reserved_sets.exists(slice) && set == reserved_sets[slice]) set = (set + 1) % SETS;
    return model.key_for(slice, set, random.bits128());
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_offers();
    while (offers.size() > 0) @(posedge clk);
  endtask

  task automatic wait_until_edge(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // wait for a full drain
  task automatic settle(int limit = 20000);
    int quiet_cycles = 0;
    int waited = 0;
    while (quiet_cycles < 16) begin
      @(posedge clk);
      waited++;
      if (offers.size() == 0 && model.quiet() && !transfer_pending && cpl_valid !== 1'b1) quiet_cycles++;
      else quiet_cycles = 0;
      if (waited > limit) begin
        model.fail($sformatf("the tracker did not drain within %0d cycles (%0d offers, model quiet %0d)", limit, offers.size(),
                             model.quiet()));
        break;
      end
    end
  endtask

  // wait for every expiry
  task automatic wait_expired(int limit);
    int waited = 0;
    while (model.open_entries() > 0 || !model.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        frt_entry late = model.overdue(cycle);
        model.fail($sformatf("%0d entries still open after %0d cycles; oldest due %s", model.open_entries(), limit,
                             late == null ? "none" : late.describe()));
        break;
      end
    end
  endtask

  // timeout, epoch of slack, sweep bound
  function automatic int expiry_bound();
    longint epoch_cycles = longint'(TICK_NS / period_ns) * (longint'(model.divider_reg) + 1);
    longint bound = epoch_cycles * (model.timeout_epochs() + 2) + 128 * 256;
    return bound > 1000000 ? 1000000 : int'(bound);
  endfunction

  task automatic read_statistics();
    for (int code = 0; code < 12; code++) read_register(ADDRESS_VERDICTS + code);
    read_register(ADDRESS_COMPLETE);
    read_register(ADDRESS_EXPIRED);
    read_register(ADDRESS_DROPPED);
  endtask

  task automatic closing_checks();
    cpl_mode = CPL_HIGH;
    settle();
    wait_cycles(24);
    read_register(ADDRESS_CREDITS);
    read_statistics();
    settle();
    model.final_checks();
    begin
      string counts = "";
      for (int code = 0; code < 12; code++) counts = {counts, $sformatf(" %0d", model.code_seen[code])};
      $display("verdicts by code:%s", counts);
    end
    $display("notices: %0d complete, %0d expired, %0d dropped, %0d answers", model.kind_seen[KIND_COMPLETE],
             model.kind_seen[KIND_EXPIRED], model.kind_seen[KIND_DROPPED], model.kind_seen[KIND_ANSWER]);
    $display("entries swept ahead of a fragment %0d, fragments on due entries %0d, sets left open to either outcome %0d",
             model.sweeps_proven, model.hits_on_due, model.relaxed_sets);
    $display("completion path judged cycle by cycle after %0d edges", model.chain_edges_judged);
    $display("forced idle cycles %0d, highest bound on a slice's debt %0d", model.forced_edges.size(), model.debt_high_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic finish_run();
    closing_checks();
    stop(model.errors == 0);
  endtask

  // interleaved datagram stream
  function automatic void push_stream(int count, int active, int follow_percent, int idle_percent, int tcp_percent,
                                      int slice = -1);
    frt_datagram pool[$];
    int last = -1;
    int pushed = 0;
    while (pushed < count) begin
      int pick;
      if (pool.size() < active) begin
        int protocol = random.chance(tcp_percent) ? TCP : (random.chance(80) ? UDP : ICMP);
        logic [127:0] key = slice < 0 ? random.bits128() : key_in_slice(slice);
        frt_datagram datagram = new(random, key, protocol, random.range(2, 6));
        pool.push_back(datagram);
        continue;
      end
      if (last >= 0 && last < pool.size() && random.chance(follow_percent)) pick = last;
      else pick = random.below(pool.size());
      if (idle_percent > 0 && random.chance(idle_percent)) push_idle(1);
      push(pool[pick].take());
      pushed++;
      last = pick;
      if (pool[pick].done()) begin
        pool.delete(pick);
        last = -1;
      end
    end
    foreach (pool[i]) begin
      while (!pool[i].done()) push(pool[i].take());
    end
  endfunction

  // overlapping, malformed and tiny fragments
  function automatic void push_disorder(int count, int slice = -1);
    logic [127:0] keys[$];
    repeat (6) keys.push_back(slice < 0 ? random.bits128() : key_in_slice(slice));
    repeat (count) begin
      logic [127:0] key = keys[random.below(keys.size())];
      int kind = random.below(8);
      int offset = random.range(0, 40);
      case (kind)
        0: push_fragment(key, offset, 0, random.chance(50));
        1: push_fragment(key, offset, 8 * random.range(1, 4) + random.range(1, 7), 1);
        2: push_fragment(key, random.range(0, 1), 8 * random.range(1, 3), 1, TCP);
        3: push_fragment(key, 8191, 65535, random.chance(50));
        4: push_fragment(key, offset, random.range(1, 60), 0);
        default: push_fragment(key, offset, 8 * random.range(1, 6), 1, random.chance(30) ? TCP : UDP);
      endcase
      if (random.chance(20)) keys[random.below(keys.size())] = slice < 0 ? random.bits128() : key_in_slice(slice);
    end
  endfunction

  // periodic EPOCH_NOW reads
  task automatic poll_epoch(int interval, int count);
    repeat (count) begin
      read_register(ADDRESS_EPOCH_NOW);
      wait_cycles(interval);
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "classify": test_classify();
      "aging": test_aging();
      "credits": test_credits();
      "config": test_config();
      "flush": test_flush();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ref": test_reset_ref();
      "reset_both": test_reset_both();
      "random": test_random();
      "full_queue": test_full_queue();
      "one_slice": test_one_slice();
      "deadline": test_deadline();
      "hazards_classify": test_hazards_classify();
      "config_flush": test_config_flush();
      default: begin
        $display("unknown run %s", test_name);
        stop(0);
      end
    endcase
  endtask

  // runs

  task automatic test_workload();
    real rate;
    longint window;
    watchdog_cycles = 20000;
    // queued before the table clear ends, to keep desc_valid high from the first cycle
    push_stream(3000, 16, 40, 0, 30);
    wait_ready();
    wait_offers();
    window = last_accept_edge - clear_end_edge;
    rate = real'(descriptors_accepted) / real'(window);
    settle();
    $display("FIGURE descriptors_per_cycle %0.4f", rate);
    $display("FIGURE latency_max_cycles %0d", model.latency_max);
    $display("accepted %0d descriptors over %0d cycles", descriptors_accepted, window);
    if (rate < 0.99) model.fail($sformatf("descriptors_per_cycle %0.4f is below 0.99", rate));
    if (model.latency_max > 14) model.fail($sformatf("latency_max_cycles %0d is above 14", model.latency_max));
    if (model.latency_max != 8) model.fail($sformatf("latency_max_cycles %0d, the interface gives 8", model.latency_max));
    if (model.code_seen[CODE_SLOW_PATH] == 0 && model.open_entries() != 0) model.fail($sformatf("%0d entries left open after every datagram was sent",
                                                        model.open_entries()));
    finish_run();
  endtask

  // every fragment of a largest datagram: 8-byte UDP fragments at offsets 0 to 8188, which TINY's
  // reset value (8 bytes for protocols other than TCP) does not call tiny, and a last one of 3
  // bytes at offset 8189 that ends at byte 65,515
  function automatic void push_largest(logic [127:0] key);
    for (int unit = 0; unit < 8189; unit++) push_fragment(key, unit, 8, 1, UDP, unit == 0 ? CODE_NEW_ENTRY : CODE_STORED);
    push_fragment(key, 8189, 3, 0, UDP, CODE_COMPLETE);
  endfunction

  // refusals at edges first to last
  function automatic int refusals(longint first, longint last, output longint spacing_min, output longint spacing_max);
    int count = 0;
    longint previous = -1;
    spacing_min = 0;
    spacing_max = 0;
    foreach (refused_edges[i]) begin
      longint refused = refused_edges[i];
      if (refused < first || refused > last) continue;
      count++;
      if (previous >= 0) begin
        if (spacing_min == 0 || refused - previous < spacing_min) spacing_min = refused - previous;
        if (refused - previous > spacing_max) spacing_max = refused - previous;
      end
      previous = refused;
    end
    return count;
  endfunction

  function automatic int forced_between(longint first, longint last);
    int count = 0;
    foreach (model.forced_edges[i]) if (model.forced_edges[i] >= first && model.forced_edges[i] <= last) count++;
    return count;
  endfunction

  // Long datagrams in one slice are sent in order, because then every fragment but the last
  // queues no notice and returns its credit from S3. The stream follows ordinary traffic without
  // a gap and ends with eight shorter datagrams in two other sets, four open at a time.
  task automatic test_one_slice();
    int slice = random.below(SLICES);
    int sets[3];
    int open_in_set[2] = '{0, 0};
    logic [127:0] keys[$];
    int key_side[$];
    int next_unit[$];
    int pieces_left[$];
    int started = 0;
    int last = -1;
    real rate;
    longint window;
    longint accepted;
    int refused;
    int forced;
    longint spacing_min;
    longint spacing_max;
    watchdog_cycles = 30000;
    sets[0] = random.below(SETS);
    sets[1] = (sets[0] + random.range(1, SETS / 2)) % SETS;
    sets[2] = (sets[1] + random.range(1, SETS / 2 - 1)) % SETS;

    // queued before the table clear ends, to keep desc_valid high from the first cycle
    push_stream(2000, 16, 40, 0, 30);
    mark_count = offers.size() + 1;
    push_largest(key_in(slice, sets[0]));
    while (started < 8 || keys.size() > 0) begin
      int pick;
      int length;
      if (started < 8 && keys.size() < 4) begin
        int side = open_in_set[0] <= open_in_set[1] ? 0 : 1;
        keys.push_back(key_in(slice, sets[1 + side]));
        key_side.push_back(side);
        next_unit.push_back(0);
        pieces_left.push_back(random.range(400, 800));
        open_in_set[side]++;
        started++;
        continue;
      end
      pick = last >= 0 && random.chance(50) ? last : random.below(keys.size());
      length = 8 * random.range(1, 4);
      if (pieces_left[pick] > 1) begin
        push_fragment(keys[pick], next_unit[pick], length, 1, UDP, next_unit[pick] == 0 ? CODE_NEW_ENTRY : CODE_STORED);
        next_unit[pick] += length / 8;
        pieces_left[pick]--;
        last = pick;
      end else begin
        push_fragment(keys[pick], next_unit[pick], length - random.range(0, 7), 0, UDP, CODE_COMPLETE);
        open_in_set[key_side[pick]]--;
        keys.delete(pick);
        key_side.delete(pick);
        next_unit.delete(pick);
        pieces_left.delete(pick);
        last = -1;
      end
    end
    wait_ready();
    wait_offers();

    // the window runs from the first fragment of the largest datagram to the last acceptance
    accepted = descriptors_accepted - mark_count + 1;
    window = last_accept_edge - mark_edge + 1;
    rate = real'(accepted) / real'(window);
    refused = refusals(mark_edge, last_accept_edge, spacing_min, spacing_max);
    forced = forced_between(mark_edge, last_accept_edge);
    if (accepted + refused != window)
      model.fail($sformatf("%0d accepted and %0d refused over %0d cycles, a descriptor was not offered in every cycle", accepted,
                           refused, window));

    settle();
    $display("FIGURE one_slice_descriptors_per_cycle %0.4f", rate);
    $display("FIGURE one_slice_forced_idle_cycles %0d", forced);
    $display("slice %0d sets %0d, %0d and %0d: accepted %0d descriptors over %0d cycles, refused in %0d", slice, sets[0], sets[1],
             sets[2], accepted, window, refused);
    if (model.open_entries() != 0) model.fail($sformatf("%0d entries left open after every datagram was sent", model.open_entries()));

    // the stream is judged last so that a miss still leaves every verdict, notice and statistic checked
    closing_checks();
    if (refused != 0)
      model.fail($sformatf("%0d descriptors of the one-slice stream were refused (%0d of them in forced idle cycles)", refused,
                           forced));
    stop(model.errors == 0);
  endtask

  // next fragment of a stream of in-order datagrams into one set of a list
  int stream_unit;
  int stream_pieces;
  int stream_count;
  logic [127:0] stream_key;

  function automatic void push_saturating(int slice, int sets[4]);
    if (stream_unit >= stream_pieces) begin
      stream_key = key_in(slice, sets[stream_count % 4]);
      stream_pieces = random.range(2000, 8192);
      // the last piece ends by octet 65,515
      if (stream_pieces > 8189) stream_pieces = 8189;
      stream_unit = 0;
      stream_count++;
    end
    if (stream_unit == stream_pieces - 1) push_fragment(stream_key, stream_unit, 8 - random.below(8), 0);
    else push_fragment(stream_key, stream_unit, 8, 1);
    stream_unit++;
  endfunction

  // the slice can hold no expired notice and no tick window is near
  function automatic bit sparse_ready(int slice);
    return model.maydue_live[slice] + model.swept[slice].size() == 0 && !model.timebase.window_open &&
           model.timebase.ticks_before_advance() >= 4;
  endfunction

  // Entries fall due in the other sets of one slice while in-order datagrams keep that slice busy
  // in every cycle. The debt reaches its bound, forced idle cycles then sweep the slice, isolated
  // free cycles pay the debt, and a flush taken near the bound clears it. A slice of the other
  // half then has its debt raised above 32 and paid off before a saturation shorter than 252
  // periods.
  task automatic test_deadline();
    int slice;
    int other;
    int sets[4];
    int used[int];
    logic [127:0] due_keys[$];
    longint start_edge;
    longint end_edge;
    longint first_forced = -1;
    longint last_forced = -1;
    longint spacing_min;
    longint spacing_max;
    longint accepted_start;
    longint accepted_first;
    int forced;
    int refused;
    int open_due;
    int epoch_before;
    real rate;
    watchdog_cycles = 120000;
    if (!$value$plusargs("slice=%d", slice)) slice = random.below(SLICES);
    other = (slice + SLICES / 2) % SLICES;
    wait_ready();
    write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
    write_expect(ADDRESS_TIMEOUT, 64'd0, 64'd0);
    settle();
    model.expiry_limit = SWEEP_BOUND_CYCLES + NOTICE_PATH_CYCLES;

    // stream sets, then due entries in 20 other sets of the slice, 12 of them full, and in every other slice
    foreach (sets[i]) begin
      int set;
      do set = random.below(SETS); while (used.exists(set));
      used[set] = 1;
      sets[i] = set;
    end
    for (int i = 0; i < 20; i++) begin
      int set;
      do set = random.below(SETS); while (used.exists(set));
      used[set] = 1;
      for (int way = 0; way < (i < 12 ? WAYS : 1); way++) begin
        due_keys.push_back(key_in(slice, set));
        push_fragment(due_keys[due_keys.size() - 1], 1, 8, 1, UDP, CODE_NEW_ENTRY);
      end
    end
    for (int other = 0; other < SLICES; other++) begin
      if (other == slice) continue;
      repeat (4) begin
        due_keys.push_back(key_in_slice(other));
        push_fragment(due_keys[due_keys.size() - 1], 1, 8, 1);
      end
    end

    // saturation, until every due entry is freed, 32 forced idle cycles have come and the slice is
    // ready for isolated free cycles
    stream_unit = 0;
    stream_pieces = 0;
    stream_count = 0;
    mark_edge = -1;
    mark_count = descriptors_accepted + offers.size() + 1;
    accepted_start = mark_count;
    open_due = due_keys.size();
    while (open_due > 0 || first_forced < 0 || forced_between(first_forced, cycle) < 32 || !sparse_ready(slice)) begin
      while (offers.size() < 512) push_saturating(slice, sets);
      wait_cycles(64);
      open_due = 0;
      foreach (due_keys[i]) if (model.live_id(due_keys[i]) >= 0) open_due++;
      if (first_forced < 0) begin
        foreach (model.forced_edges[i]) begin
          if (mark_edge >= 0 && model.forced_edges[i] >= mark_edge) begin
            first_forced = model.forced_edges[i];
            break;
          end
        end
      end
      if (model.errors > 0 || cycle > 70000) break;
    end

    // one free cycle in every 16, right behind the saturation and in a new datagram
    second_count = descriptors_accepted + offers.size() + 1;
    stream_unit = stream_pieces;
    repeat (64) begin
      repeat (15) push_saturating(slice, sets);
      push_idle(1);
    end
    wait_offers();
    start_edge = mark_edge;
    end_edge = second_edge - 1;
    accepted_first = descriptors_accepted;
    refused = refusals(start_edge, end_edge, spacing_min, spacing_max);
    forced = forced_between(start_edge, end_edge);
    foreach (model.forced_edges[i]) if (model.forced_edges[i] <= end_edge) last_forced = model.forced_edges[i];
    rate = first_forced < 0 ? 1.0 : real'(end_edge - first_forced + 1 - forced) / real'(end_edge - first_forced + 1);
    $display("FIGURE deadline_first_forced_idle_cycles %0d", first_forced < 0 ? -1 : first_forced - start_edge);
    $display("FIGURE deadline_forced_idle_cycles %0d", forced);
    $display("FIGURE deadline_forced_idle_spacing_min %0d", spacing_min);
    $display("FIGURE deadline_forced_idle_spacing_max %0d", spacing_max);
    $display("FIGURE deadline_descriptors_per_cycle %0.4f", rate);
    $display("FIGURE deadline_expiry_max_cycles %0d", model.expiry_max);
    $display("slice %0d saturated from edge %0d to %0d by %0d datagrams in sets %p, %0d due entries, %0d refusals",
             slice, start_edge, end_edge, stream_count, sets, due_keys.size(), refused);
    if (open_due > 0) model.fail($sformatf("%0d due entries still open after %0d cycles of saturation", open_due, end_edge - start_edge));
    if (first_forced < 0) model.fail($sformatf("no forced idle cycle in %0d cycles of saturation", end_edge - start_edge));
    else if (first_forced - start_edge < QUIET_DEBT_CYCLES)
      model.fail($sformatf("the first forced idle cycle came %0d cycles into the saturation, the interface gives %0d at least",
                           first_forced - start_edge, QUIET_DEBT_CYCLES));
    if (refused != forced)
      model.fail($sformatf("%0d refusals in the saturation, of which %0d forced idle cycles", refused, forced));
    // with no free cycle but the forced ones the debt cannot fall below 254, so every visit that
    // falls due brings a request
    if (forced > 1 && (spacing_min < 64 || spacing_max > 64))
      model.fail($sformatf("forced idle cycles %0d to %0d cycles apart in the saturation, the deadline gives exactly 64",
                           spacing_min, spacing_max));

    // with room for notices every isolated visit counts, so the requests stop within two periods
    forced = forced_between(second_edge + 128, last_accept_edge);
    $display("FIGURE deadline_sparse_forced_idle_cycles %0d", forced);
    if (forced != 0)
      model.fail($sformatf("%0d forced idle cycles from edge %0d to %0d, where one free cycle in 16 pays the debt", forced,
                           second_edge + 128, last_accept_edge));

    // flush, then a stream that a cleared debt lets through
    flush_tables(0);
    mark_edge = -1;
    mark_count = descriptors_accepted + 1;
    stream_unit = 0;
    stream_pieces = 0;
    repeat (4000) push_saturating(slice, sets);
    wait_offers();
    refused = refusals(mark_edge, last_accept_edge, spacing_min, spacing_max);
    forced = forced_between(mark_edge, last_accept_edge);
    $display("FIGURE deadline_flush_forced_idle_cycles %0d", forced);
    if (refused != 0) model.fail($sformatf("%0d refusals in the %0d cycles after the flush", refused, last_accept_edge - mark_edge + 1));
    model.expiry_limit = 0;

    // the other slice: 3,000 cycles busy, 400 free, then 15,000 busy, with no entry falling due
    write_expect(ADDRESS_TIMEOUT, 64'd7, 64'd7);
    settle();
    stream_unit = 0;
    stream_pieces = 0;
    repeat (3000) push_saturating(other, sets);
    push_idle(400);
    mark_edge = -1;
    mark_count = descriptors_accepted + offers.size() - 400 + 1;
    stream_unit = stream_pieces;
    repeat (15000) push_saturating(other, sets);
    wait_offers();
    refused = refusals(mark_edge, last_accept_edge, spacing_min, spacing_max);
    forced = forced_between(mark_edge, last_accept_edge);
    $display("FIGURE deadline_second_forced_idle_cycles %0d", forced);
    if (refused != 0)
      model.fail($sformatf("%0d refusals in the %0d cycles of slice %0d's second saturation", refused, last_accept_edge - mark_edge + 1,
                           other));

    // every slice's reserve full behind cpl_ready low: no visit counts, every debt climbs to the
    // bound, and a forced idle cycle comes with every visit that falls due
    write_expect(ADDRESS_TIMEOUT, 64'd0, 64'd0);
    settle();
    for (int s = 0; s < SLICES; s++) repeat (14) push_fragment(key_in_slice(s), 1, 8, 1);
    settle();
    cpl_mode = CPL_LOW;
    epoch_before = model.timebase.epoch_max();
    while (model.timebase.epoch_min() <= epoch_before) @(posedge clk);
    start_edge = cycle;
    wait_cycles((DEBT_BOUND + 1) * DEBT_PERIOD + 1024 + 8 * DEBT_PERIOD);
    end_edge = cycle;
    first_forced = -1;
    last_forced = -1;
    forced = 0;
    spacing_min = 0;
    spacing_max = 0;
    foreach (model.forced_edges[i]) begin
      longint edge_at = model.forced_edges[i];
      if (edge_at < start_edge || edge_at > end_edge) continue;
      if (first_forced < 0) first_forced = edge_at;
      if (last_forced >= 0 && (spacing_min == 0 || edge_at - last_forced < spacing_min)) spacing_min = edge_at - last_forced;
      if (last_forced >= 0 && edge_at - last_forced > spacing_max) spacing_max = edge_at - last_forced;
      last_forced = edge_at;
      forced++;
    end
    cpl_mode = CPL_HIGH;
    $display("FIGURE deadline_held_first_forced_idle_cycles %0d", first_forced < 0 ? -1 : first_forced - start_edge);
    $display("FIGURE deadline_held_forced_idle_cycles %0d", forced);
    // the reserves fill within the first 1,024 cycles after the advance, a sweep of an idle slice
    // taking about 384
    if (first_forced < 0 || first_forced - start_edge > (DEBT_BOUND + 1) * DEBT_PERIOD + 1024)
      model.fail($sformatf("with every reserve full from the advance at edge %0d, the first forced idle cycle came at edge %0d",
                           start_edge, first_forced));
    if (forced > 1 && (spacing_min != DEBT_PERIOD || spacing_max != DEBT_PERIOD))
      model.fail($sformatf("forced idle cycles %0d to %0d cycles apart with every reserve full, the deadline gives exactly 64",
                           spacing_min, spacing_max));
    finish_run();
  endtask

  task automatic test_hazards();
    watchdog_cycles = 20000;
    wait_ready();
    hazards_phase();
    finish_run();
  endtask

  task automatic hazards_phase();
    // same key at distances 1 to 6
    for (int filler = 0; filler < 3; filler++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        logic [127:0] key = random.bits128();
        int slice, set;
        int offsets[10] = '{1, 2, 3, 0, 4, 2, 3, 2, 0, 3};
        int lengths[10] = '{8, 8, 8, 8, 5, 16, 8, 8, 16, 3};
        bit mores[10] = '{1, 1, 1, 1, 0, 1, 1, 1, 1, 0};
        int codes[10] = '{1, 0, 0, 0, 2, 1, 3, 1, 0, 2};
        model.hash_of(key, slice, set);
        for (int i = 0; i < 10; i++) begin
          push_fragment(key, offsets[i], lengths[i], mores[i], UDP, codes[i]);
          for (int gap = 1; gap < distance; gap++) begin
            case (filler)
              0: push_idle(1);
              1: push_fragment(key_in_slice(slice), 0, 20, 0, UDP, CODE_WHOLE);
              default: push_fragment(key_in(slice, set), 0, 20, 0, UDP, CODE_WHOLE);
            endcase
          end
        end
      end
    end
    settle();

    // full set, slow path, reallocation
    for (int gap = 1; gap <= 4; gap++) begin
      int slice = random.below(SLICES);
      int set = random.below(SETS);
      logic [127:0] keys[5];
      foreach (keys[i]) keys[i] = key_in(slice, set);
      for (int i = 0; i < 3; i++) push_fragment(keys[i], 0, 40, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(keys[3], 0, 40, 1, UDP, CODE_SLOW_PATH);
      push_fragment(keys[4], 0, 40, 1, UDP, CODE_SLOW_PATH);
      push_fragment(keys[1], 5, 3, 0, UDP, CODE_COMPLETE);
      push_idle(gap - 1);
      push_fragment(keys[3], 0, 40, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(keys[4], 0, 40, 1, UDP, CODE_SLOW_PATH);
      push_fragment(keys[0], 5, 3, 0, UDP, CODE_COMPLETE);
      push_idle(gap - 1);
      push_fragment(keys[4], 0, 40, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(keys[2], 5, 3, 0, UDP, CODE_COMPLETE);
      push_fragment(keys[3], 5, 3, 0, UDP, CODE_COMPLETE);
      push_fragment(keys[4], 5, 3, 0, UDP, CODE_COMPLETE);
    end
    settle();

    // misses that write nothing
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        int set = random.below(SETS);
        logic [127:0] key = key_in(slice, set);
        logic [127:0] other = key_in(slice, set);
        logic [127:0] fillers[3];
        push_fragment(key, 0, 20, 0, UDP, CODE_WHOLE);
        push_idle(distance - 1);
        push_fragment(key, 2, 8, 1, UDP, CODE_NEW_ENTRY);
        push_fragment(key, 1, 8, 1, TCP, CODE_TINY);
        push_idle(distance - 1);
        push_fragment(key, 2, 8, 1, UDP, CODE_NEW_ENTRY);
        push_fragment(key, 3, 0, 1, UDP, CODE_MALFORMED);
        push_idle(distance - 1);
        push_fragment(key, 2, 8, 1, UDP, CODE_NEW_ENTRY);
        push_fragment(other, 1, 8, 1, TCP, CODE_TINY_MISS);
        push_idle(distance - 1);
        push_fragment(other, 2, 8, 1, UDP, CODE_NEW_ENTRY);
        push_fragment(key, 0, 0, 1, UDP, CODE_MALFORMED);
        push_fragment(other, 0, 0, 1, UDP, CODE_MALFORMED);
        foreach (fillers[i]) begin
          fillers[i] = key_in(slice, set);
          push_fragment(fillers[i], 2, 8, 1, UDP, CODE_NEW_ENTRY);
        end
        push_fragment(key, 2, 8, 1, UDP, CODE_SLOW_PATH);
        push_idle(distance - 1);
        push_fragment(key, 3, 8, 1, UDP, CODE_SLOW_PATH);
        push_fragment(other, 2, 8, 1, UDP, CODE_SLOW_PATH);
        push_fragment(fillers[0], 0, 0, 1, UDP, CODE_MALFORMED);
        push_idle(distance - 1);
        push_fragment(key, 2, 8, 1, UDP, CODE_NEW_ENTRY);
        push_fragment(fillers[1], 0, 0, 1, UDP, CODE_MALFORMED);
        push_fragment(fillers[2], 0, 0, 1, UDP, CODE_MALFORMED);
        push_fragment(key, 0, 0, 1, UDP, CODE_MALFORMED);
      end
    end
    settle();

    // interleaved keys of one set
    for (int round = 0; round < 4; round++) begin
      int slice = random.below(SLICES);
      int set = random.below(SETS);
      logic [127:0] a = key_in(slice, set);
      logic [127:0] b = key_in(slice, set);
      logic [127:0] c = key_in(slice, set);
      push_fragment(a, 2, 16, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(b, 4, 8, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(a, 0, 16, 1, UDP, CODE_STORED);
      push_fragment(b, 0, 32, 1, UDP, CODE_STORED);
      push_fragment(c, 1, 8, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(a, 4, 1, 0, UDP, CODE_COMPLETE);
      push_fragment(c, 0, 8, 1, UDP, CODE_STORED);
      push_fragment(b, 5, 9, 0, UDP, CODE_COMPLETE);
      push_fragment(a, 0, 8, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(c, 2, 8, 0, UDP, CODE_COMPLETE);
      push_fragment(b, 0, 8, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(a, 1, 8, 1, UDP, CODE_STORED);
      push_fragment(b, 0, 8, 1, UDP, CODE_OVERLAP);
      push_fragment(a, 2, 2, 0, UDP, CODE_COMPLETE);
    end
    settle();

    // intervals grown back to back
    for (int round = 0; round < 3; round++) begin
      logic [127:0] key = random.bits128();
      for (int i = 1; i <= 24; i++) push_fragment(key, i, 8, 1, UDP, i == 1 ? CODE_NEW_ENTRY : CODE_STORED);
      push_fragment(key, 0, 8, 1, UDP, CODE_STORED);
      push_fragment(key, 25, 4, 0, UDP, CODE_COMPLETE);
    end
    for (int round = 0; round < 8; round++) begin
      int slice = random.below(SLICES);
      int set = random.below(SETS);
      logic [127:0] keys[3];
      foreach (keys[i]) keys[i] = key_in(slice, set);
      for (int step = 0; step < 6; step++) begin
        for (int i = 0; i < 3; i++) begin
          push_fragment(keys[i], step, 8, 1, UDP, step == 0 ? CODE_NEW_ENTRY : CODE_STORED);
          push_idle(random.below(4));
        end
      end
      for (int i = 0; i < 3; i++) push_fragment(keys[i], 6, 1, 0, UDP, CODE_COMPLETE);
    end
    push_stream(600, 4, 70, 10, 20);
  endtask

  task automatic test_classify();
    watchdog_cycles = 20000;
    wait_ready();
    classify_phase();
    finish_run();
  endtask

  task automatic classify_phase();
    logic [127:0] key;
    write_expect(ADDRESS_TINY, 64'h1814, 64'h1814);

    // misses
    push_fragment(random.bits128(), 3, 0, 1, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 3, 0, 0, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 3, 12, 1, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 0, 13, 1, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8191, 65535, 0, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8191, 65535, 1, TCP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8190, 16, 0, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8191, 8, 1, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8000, 2000, 1, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 0, 16, 1, TCP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 0, 8, 1, TCP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 1, 8, 1, TCP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 1, 200, 0, TCP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 0, 16, 1, UDP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 0, 8, 1, ICMP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 1, 8, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(random.bits128(), 0, 24, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(random.bits128(), 0, 24, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(random.bits128(), 0, 100, 0, UDP, CODE_WHOLE);
    push_fragment(random.bits128(), 0, 8, 0, TCP, CODE_WHOLE);
    push_fragment(random.bits128(), 0, 1, 0, ICMP, CODE_WHOLE);
    push_fragment(random.bits128(), 0, 65515, 0, UDP, CODE_WHOLE);
    push_fragment(random.bits128(), 5, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(random.bits128(), 5, 3, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(random.bits128(), 8189, 3, 0, UDP, CODE_NEW_ENTRY);
    // payload past octet 65,515
    push_fragment(random.bits128(), 0, 65516, 0, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8189, 4, 0, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8190, 15, 0, UDP, CODE_MALFORMED_MISS);
    push_fragment(random.bits128(), 8189, 16, 1, UDP, CODE_MALFORMED_MISS);
    settle();

    // malformed hits on [4,6)
    for (int variant = 0; variant < 10; variant++) begin
      key = random.bits128();
      push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
      case (variant)
        0: push_fragment(key, 8, 0, 1, UDP, CODE_MALFORMED);
        1: push_fragment(key, 6, 12, 1, UDP, CODE_MALFORMED);
        2: push_fragment(key, 8191, 65535, 0, UDP, CODE_MALFORMED);
        3: push_fragment(key, 8190, 16, 0, UDP, CODE_MALFORMED);
        4: push_fragment(key, 0, 13, 1, UDP, CODE_MALFORMED);
        5: push_fragment(key, 0, 8, 0, UDP, CODE_MALFORMED);
        6: push_fragment(key, 0, 0, 1, TCP, CODE_MALFORMED);
        7: push_fragment(key, 8191, 65535, 1, UDP, CODE_MALFORMED);
        8: push_fragment(key, 8189, 4, 0, UDP, CODE_MALFORMED);
        default: push_fragment(key, 0, 39, 0, UDP, CODE_MALFORMED);
      endcase
    end
    // conflicting last fragments
    key = random.bits128();
    push_fragment(key, 10, 40, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 40, 0, UDP, CODE_MALFORMED);
    key = random.bits128();
    push_fragment(key, 10, 40, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 12, 30, 0, UDP, CODE_MALFORMED);
    // non-last fragment against final end
    key = random.bits128();
    push_fragment(key, 10, 40, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 16, 8, 1, UDP, CODE_MALFORMED);
    key = random.bits128();
    push_fragment(key, 10, 40, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 5, 40, 1, UDP, CODE_STORED);
    push_fragment(key, 0, 40, 1, UDP, CODE_COMPLETE);
    // last fragment before stored data
    key = random.bits128();
    push_fragment(key, 10, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 40, 0, UDP, CODE_MALFORMED);
    // short last fragment per slot
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int last = 0; last < 4; last++) begin
        key = key_in_slice(slice);
        for (int j = 0; j <= last; j++) push_fragment(key, 1 + 3 * j, 8, 1, UDP, j == 0 ? CODE_NEW_ENTRY : CODE_STORED);
        push_fragment(key, 3 * last, 4, 0, UDP, CODE_MALFORMED);
      end
    end
    // repeated final end overlaps
    key = random.bits128();
    push_fragment(key, 10, 40, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 14, 5, 0, UDP, CODE_OVERLAP);
    settle();

    // tiny hits
    key = random.bits128();
    push_fragment(key, 3, 16, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 16, 1, TCP, CODE_TINY);
    key = random.bits128();
    push_fragment(key, 3, 16, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(key, 1, 16, 1, TCP, CODE_TINY);
    key = random.bits128();
    push_fragment(key, 3, 16, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(key, 1, 40, 0, TCP, CODE_TINY);
    key = random.bits128();
    push_fragment(key, 3, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 16, 1, UDP, CODE_TINY);
    key = random.bits128();
    push_fragment(key, 3, 16, 1, ICMP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 8, 1, ICMP, CODE_TINY);
    // malformed over tiny over overlap
    key = random.bits128();
    push_fragment(key, 3, 16, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(key, 1, 12, 1, TCP, CODE_MALFORMED);
    key = random.bits128();
    push_fragment(key, 0, 24, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 16, 1, TCP, CODE_TINY);

    write_expect(ADDRESS_TINY, 64'h0814, 64'h0814);

    // overlaps
    key = random.bits128();
    push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 5, 16, 1, UDP, CODE_OVERLAP);
    key = random.bits128();
    push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 4, 16, 1, UDP, CODE_OVERLAP);
    key = random.bits128();
    push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 40, 1, UDP, CODE_OVERLAP);
    key = random.bits128();
    push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 10, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 5, 48, 1, UDP, CODE_OVERLAP);
    key = random.bits128();
    push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 6, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 2, 16, 1, UDP, CODE_STORED);
    push_fragment(key, 1, 56, 0, UDP, CODE_OVERLAP);

    // slot overflow and four-slot join
    key = random.bits128();
    for (int i = 0; i < 4; i++) push_fragment(key, 1 + 2 * i, 8, 1, UDP, i == 0 ? CODE_NEW_ENTRY : CODE_STORED);
    push_fragment(key, 9, 8, 1, UDP, CODE_SLOT_OVERFLOW);
    key = random.bits128();
    for (int i = 0; i < 4; i++) push_fragment(key, 1 + 2 * i, 8, 1, UDP, i == 0 ? CODE_NEW_ENTRY : CODE_STORED);
    push_fragment(key, 2, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 20, 8, 0, UDP, CODE_STORED);
    push_fragment(key, 30, 8, 1, UDP, CODE_MALFORMED);
    key = random.bits128();
    for (int i = 0; i < 4; i++) push_fragment(key, 1 + 2 * i, 8, 1, UDP, i == 0 ? CODE_NEW_ENTRY : CODE_STORED);
    push_fragment(key, 10, 3, 0, UDP, CODE_SLOT_OVERFLOW);

    // fifth interval past power-of-two ends
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int b = 2; b <= 13; b++) begin
          int limit = 1 << b;
          int last;
          if (limit <= 4 * slot + 1 || (b == 13 && slot != 3)) continue;
          key = key_in_slice(slice);
          for (int j = 0; j < slot; j++) push_fragment(key, 4 * j + 1, 8, 1, UDP, j == 0 ? CODE_NEW_ENTRY : CODE_STORED);
          if (b == 13) push_fragment(key, 4 * slot + 1, 65515 - 8 * (4 * slot + 1), 0, UDP, CODE_STORED);
          else push_fragment(key, 4 * slot + 1, 8 * (limit - 4 * slot - 1), 1, UDP, slot == 0 ? CODE_NEW_ENTRY : CODE_STORED);
          last = limit;
          for (int k = slot + 1; k < 4; k++) begin
            push_fragment(key, last + 2, 8, 1, UDP, CODE_STORED);
            last += 3;
          end
          if (slot == 3) push_fragment(key, 3, 8, 1, UDP, CODE_SLOT_OVERFLOW);
          else push_fragment(key, last + 2, 8, 1, UDP, CODE_SLOT_OVERFLOW);
        end
      end
    end
    settle();

    // second slots start at 256 so that bit 8 of the start decides complete or overlap, and the
    // keys go back to back (word from the write history) and then spaced (word from the macros)
    for (int spacing = 0; spacing < 2; spacing++) begin
      int slice = random.below(SLICES);
      int set = random.below(SETS);
      logic [127:0] keys[3];
      foreach (keys[i]) keys[i] = key_in(slice, set);
      for (int step = 0; step < 3; step++) begin
        foreach (keys[i]) begin
          case (step)
            0: push_fragment(keys[i], 0, 64, 1, UDP, CODE_NEW_ENTRY);
            1: push_fragment(keys[i], 256, 64, 0, UDP, CODE_STORED);
            default: push_fragment(keys[i], 8, 8 * 248, 1, UDP, CODE_COMPLETE);
          endcase
          if (spacing == 1) push_idle(4);
        end
      end
    end
    settle();

    // completion orders and extremes
    key = random.bits128();
    push_fragment(key, 0, 24, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 3, 24, 1, UDP, CODE_STORED);
    push_fragment(key, 6, 5, 0, UDP, CODE_COMPLETE);
    key = random.bits128();
    push_fragment(key, 6, 5, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 24, 1, UDP, CODE_STORED);
    push_fragment(key, 3, 24, 1, UDP, CODE_COMPLETE);
    key = random.bits128();
    push_fragment(key, 7, 8, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 1, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 3, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 5, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 0, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 2, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 4, 8, 1, UDP, CODE_STORED);
    push_fragment(key, 6, 8, 1, UDP, CODE_COMPLETE);
    key = random.bits128();
    push_fragment(key, 8189, 3, 0, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 0, 65512, 1, UDP, CODE_COMPLETE);
    key = random.bits128();
    push_fragment(key, 0, 65512, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 8189, 4, 0, UDP, CODE_MALFORMED);
    key = random.bits128();
    push_fragment(key, 0, 24, 1, UDP, CODE_NEW_ENTRY);
    push_fragment(key, 3, 1, 0, UDP, CODE_COMPLETE);
    settle();

    // full-set slow path
    begin
      int slice = random.below(SLICES);
      int set = random.below(SETS);
      logic [127:0] keys[4];
      foreach (keys[i]) keys[i] = key_in(slice, set);
      for (int i = 0; i < 3; i++) push_fragment(keys[i], 2, 8, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(keys[3], 2, 8, 1, UDP, CODE_SLOW_PATH);
      push_fragment(keys[3], 0, 16, 0, UDP, CODE_WHOLE);
      push_fragment(keys[3], 0, 0, 0, UDP, CODE_MALFORMED_MISS);
      push_fragment(keys[3], 0, 8, 1, TCP, CODE_TINY_MISS);
      for (int i = 0; i < 3; i++) push_fragment(keys[i], 2, 16, 1, UDP, CODE_OVERLAP);
    end

    // TINY write ordered with descriptors
    key = random.bits128();
    push_fragment(random.bits128(), 0, 24, 1, TCP, CODE_NEW_ENTRY);
    write_expect(ADDRESS_TINY, 64'hFFFF_0000_0000_2020, 64'h2020);
    push_fragment(random.bits128(), 0, 24, 1, TCP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 0, 24, 1, UDP, CODE_TINY_MISS);
    push_fragment(random.bits128(), 0, 32, 1, UDP, CODE_NEW_ENTRY);
    write_expect(ADDRESS_TINY, 64'h0000, 64'h0000);
    push_fragment(random.bits128(), 0, 8, 1, TCP, CODE_NEW_ENTRY);
    push_fragment(key, 1, 8, 1, TCP, CODE_TINY_MISS);
    settle();
    push_disorder(400);
  endtask

  // the key gets a fragment every distance cycles, and the idle cycle ahead of it is the only free
  // cycle of its slice
  task automatic sweep_distance(logic [127:0] key, int distance);
    int slice, set;
    int original = model.live_id(key);
    int offset = 1;
    int periods = 0;
    int after = 0;
    model.hash_of(key, slice, set);
    while (after < 12) begin
      while (offers.size() > 2 * (distance + 1)) @(posedge clk);
      push_idle(1);
      for (int i = 1; i < distance; i++) push_fragment(key_in_slice(slice), 0, 30, 0, UDP, CODE_WHOLE);
      offset++;
      push_fragment(key, offset, 8, 1, UDP);
      periods++;
      if (model.live_id(key) != original) after++;
      if (periods > 3 * SETS + 40) begin
        model.fail($sformatf("no fragment at distance %0d saw its entry swept (epoch %0d to %0d, TIMEOUT %0d epochs): %s", distance,
                             model.timebase.epoch_min(), model.timebase.epoch_max(), model.timeout_epochs(), model.describe_key(key)));
        break;
      end
    end
    wait_offers();
    settle();
    // drop the reopened entry
    push_fragment(key, 0, 0, 1);
  endtask

  function automatic bit advance_near();
    if (!model.timebase.advance_possible() || windows.size() == 0) return 0;
    return cycle >= windows[0].start_edge - 16 && cycle <= windows[0].end_edge + 8;
  endfunction

  // EPOCH_NOW polling near advances
  task automatic epoch_poller();
    longint last_read = 0;
    while (polling) begin
      if (!core_resetting && !poll_hold) begin
        int interval = advance_near() ? 3 : 150;
        if (cycle - last_read >= interval && offers.size() < 3) begin
          read_register(ADDRESS_EPOCH_NOW);
          last_read = cycle;
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic start_polling();
    if (polling) return;
    polling = 1;
    fork
      epoch_poller();
    join_none
  endtask

  // light background traffic
  task automatic background_traffic(int percent);
    while (background) begin
      if (!core_resetting && offers.size() < 2 && !advance_near() && random.chance(percent)) push_stream(3, 2, 30, 30, 20);
      @(posedge clk);
    end
  endtask

  task automatic start_background(int percent);
    if (background) return;
    background = 1;
    fork
      background_traffic(percent);
    join_none
  endtask

  task automatic stop_stimulus();
    background = 0;
    polling = 0;
    @(posedge clk);
    @(posedge clk);
    wait_offers();
  endtask

  task automatic wait_epoch(int target);
    while (model.timebase.epoch_min() < target) @(posedge clk);
  endtask

  task automatic test_aging();
    logic [127:0] keys[4];
    watchdog_cycles = 160000;
    wait_ready();
    write_expect(ADDRESS_EPOCH, 64'd0, 64'd15);
    write_expect(ADDRESS_EPOCH, 64'd9, 64'd15);
    write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
    write_expect(ADDRESS_TIMEOUT, 64'd7, 64'd7);
    start_polling();

    // the four keys are one epoch apart in age, so each step down of TIMEOUT makes exactly one of
    // them due, and its next fragment lands one to four cycles behind the sweep that frees it
    for (int round = 0; round < 3; round++) begin
      int base = 4 * round;
      int first = random.below(SLICES);
      for (int d = 0; d < 4; d++) begin
        wait_epoch(base + d);
        wait_cycles(40);
        keys[d] = key_in_slice((first + 2 * d + round) % SLICES);
        push_fragment(keys[d], 1, 8, 1, UDP, CODE_NEW_ENTRY);
        push_stream(120, 6, 40, 10, 20);
      end
      wait_epoch(base + 4);
      wait_cycles(100);
      poll_hold = 1;
      for (int d = 0; d < 4; d++) begin
        write_expect(ADDRESS_TIMEOUT, 64'(3 - d), 64'(3 - d));
        sweep_distance(keys[d], d + 1);
      end
      poll_hold = 0;
      write_expect(ADDRESS_TIMEOUT, 64'd7, 64'd7);
      settle();
    end

    // full expired reserve, epoch wrap
    write_expect(ADDRESS_TIMEOUT, 64'd1, 64'd1);
    begin
      logic [127:0] due_keys[$];
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 6; i++) begin
          due_keys.push_back(key_in_slice(s));
          push_fragment(due_keys[due_keys.size() - 1], 1, 8, 1);
        end
      end
      settle();
      foreach (due_keys[i]) model.cohort_add(due_keys[i]);
    end
    wait_epoch(13);
    wait_cycles(1500);
    stop_stimulus();
    settle();
    cpl_mode = CPL_LOW;
    for (int i = 0; i < 4; i++) begin
      logic [127:0] key = key_in_slice(1);
      push_fragment(key, 0, 40, 1);
      push_fragment(key, 5, 3, 0);
      push_fragment(key_in_slice(2), 1, 8, 1);
    end
    for (int epoch = 14; epoch <= 15; epoch++) begin
      wait_epoch(epoch);
      wait_cycles(100);
      for (int i = 0; i < 8; i++) push_fragment(random.bits128(), 2, 8, 1);
    end
    wait_epoch(16);
    wait_cycles(800);
    cpl_mode = CPL_HIGH;
    settle();
    read_expect(ADDRESS_EPOCH_NOW, 64'd0);
    start_polling();
    wait_expired(expiry_bound());
    model.cohort_check();
    stop_stimulus();
    read_register(ADDRESS_EXPIRED);
    finish_run();
  endtask

  task automatic test_credits();
    watchdog_cycles = 40000;
    wait_ready();
    write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
    write_register(ADDRESS_TIMEOUT, 64'd0);
    settle();

    // the first notices after power-up come from the two end slices alone, so that every merge first
    // serves its upstream side as the reset left it
    for (int i = 0; i < 4; i++) begin
      for (int end_slice = 0; end_slice < SLICES; end_slice += SLICES - 1) begin
        logic [127:0] key = key_in_slice(end_slice);
        push_fragment(key, 0, 40, 1, UDP, CODE_NEW_ENTRY);
        push_fragment(key, 5, 3, 0, UDP, CODE_COMPLETE);
      end
    end
    settle();

    // draining one slice's credits
    begin
      logic [127:0] keys[$];
      for (int i = 0; i < 60; i++) begin
        logic [127:0] key = key_in(2, i);
        keys.push_back(key);
        push_fragment(key, 0, 40, 1, UDP, CODE_NEW_ENTRY);
      end
      foreach (keys[i]) begin
        if (i % 3 == 0) push_fragment(keys[i], 1, 8, 1, UDP, CODE_OVERLAP);
        else push_fragment(keys[i], 5, 3, 0, UDP, CODE_COMPLETE);
      end
    end
    settle();
    wait_cycles(24);
    read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
    settle();

    // random cpl_ready
    cpl_mode = CPL_RANDOM;
    cpl_percent = 30;
    push_stream(400, 8, 50, 0, 20, 5);
    push_disorder(100, 5);
    wait_offers();
    cpl_mode = CPL_HIGH;
    settle();

    // forced idle cycle
    for (int i = 0; i < 700; i++) push_fragment(key_in_slice(3), 0, 64, 0, UDP, CODE_WHOLE);
    settle();
    wait_cycles(24);
    read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
    settle();

    // full queues across an advance
    begin
      logic [127:0] due_keys[$];
      // the other keys of this phase stay out of two reserved sets, whose only entry and only due way
      // is the last way
      reserved_sets.delete();
      for (int round = 0; round < 2; round++) begin
        int slice = 2 * round + random.below(2);
        int set = random.below(SETS);
        logic [127:0] keys[3];
        reserved_sets[slice] = set;
        foreach (keys[i]) begin
          keys[i] = key_in(slice, set);
          push_fragment(keys[i], 3, 8, 0, UDP, CODE_NEW_ENTRY);
        end
        for (int i = 0; i < 2; i++) push_fragment(keys[i], 0, 24, 1, UDP, CODE_COMPLETE);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int i = 0; i < 8; i++) begin
          logic [127:0] key = key_in_unreserved(slice);
          due_keys.push_back(key);
          push_fragment(key, 3, 8, 1, UDP, CODE_NEW_ENTRY);
        end
      end
      settle();
      foreach (due_keys[i]) model.cohort_add(due_keys[i]);
    end
    while (!model.timebase.advance_possible()) @(posedge clk);
    cpl_mode = CPL_LOW;
    for (int i = 0; i < 14; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [127:0] key = key_in_unreserved(slice);
        // the model alone judges these, because the first fragment may expire before the last is admitted
        push_fragment(key, 0, 40, 1);
        push_fragment(key, 5, 3, 0);
      end
    end
    wait_epoch(1);
    wait_cycles(1500);
    cpl_mode = CPL_HIGH;
    settle();
    wait_expired(expiry_bound());
    model.cohort_check();
    wait_cycles(24);
    read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
    settle();

    // full queue, east end slice
    full_queue(SLICES - 1);
    finish_run();
  endtask

  // notices the chain holds while cpl_ready is low, two in each merge between the slice and the
  // centre and two in the centre's output register and skid entry
  function automatic int chain_depth(int slice);
    int merges = slice < SLICES / 2 ? SLICES / 2 - slice : slice - SLICES / 2 + 1;
    return 2 * merges + 2;
  endfunction

  // the offers must be accepted within limit cycles while the slice queue holds only expired
  // notices of its reserve, because those take no credit
  task automatic wait_reserve_offers(int slice, int limit);
    longint start = cycle;
    while (offers.size() > 0) begin
      @(negedge clk);
      if (cycle > start + limit) begin
        model.fail($sformatf("descriptors waited %0d cycles while slice %0d held only its reserve's expired notices", limit, slice));
        break;
      end
    end
  endtask

  task automatic wait_admission_stops();
    longint quiet = 0;
    while (quiet < 40) begin
      longint seen = descriptors_accepted;
      @(negedge clk);
      quiet = descriptors_accepted == seen ? quiet + 1 : 0;
    end
  endtask

  // wait for a settled epoch
  task automatic wait_fresh_epoch(int ticks);
    while (model.timebase.window_open || model.timebase.epoch_min() != model.timebase.epoch_max() ||
           model.timebase.ticks_before_advance() < ticks) @(posedge clk);
  endtask

  // the slice queue is filled to its full depth of 14, the 12 credited notices and the 2 expired
  // notices of its reserve, and each closer holds its credit until its notice leaves the queue
  task automatic full_queue(int slice);
    int depth = chain_depth(slice);
    int set = random.range(SETS / 2, SETS - 1);
    int spare = 6;
    logic [127:0] closing[$];
    logic [127:0] due[3];
    int epoch_before;
    int queued;
    longint accepted_before;
    longint accepted_fill;
    longint release_cycle;
    int kinds[$];
    int wanted[$];
    write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
    write_expect(ADDRESS_TIMEOUT, 64'd0, 64'd0);
    settle();
    wait_fresh_epoch(4);
    epoch_before = model.timebase.epoch_max();

    // due entries and chain closers
    foreach (due[i]) begin
      due[i] = key_in(slice, set);
      push_fragment(due[i], 1, 8, 1, UDP, CODE_NEW_ENTRY);
    end
    for (int i = 0; i < depth + CREDITS + spare; i++) closing.push_back(key_in(slice, i));
    for (int i = 0; i < depth; i++) push_fragment(closing[i], 0, 40, 1, UDP, CODE_NEW_ENTRY);
    settle();

    // closers that fill the chain
    cpl_mode = CPL_LOW;
    wait_cycles(4);
    accepted_before = descriptors_accepted;
    for (int i = 0; i < depth; i++) push_fragment(closing[i], 5, 3, 0, UDP, CODE_COMPLETE);
    wait_admission_stops();
    if (descriptors_accepted - accepted_before != depth)
      model.fail($sformatf("slice %0d took %0d of the %0d closers that fill the chain", slice, descriptors_accepted - accepted_before,
                           depth));
    if (model.timebase.epoch_min() != epoch_before) model.fail("the epoch advanced before the chain was full");

    // after the advance a full sweep of at most 512 visits (one in each free cycle) fills the reserve
    // with two expired notices, and the other closers open entries only now so that none falls due
    while (model.timebase.epoch_min() <= epoch_before) @(posedge clk);
    wait_cycles(600);
    for (int i = depth; i < closing.size(); i++) push_fragment(closing[i], 0, 40, 1, UDP, CODE_NEW_ENTRY);
    wait_reserve_offers(slice, closing.size() - depth + 16);

    // with no room left in the reserve the sweeper stays on the set without freeing the third due
    // entry, which takes this fragment as an overlap
    push_idle(2);
    push_fragment(due[2], 1, 8, 1, UDP, CODE_OVERLAP);
    wait_reserve_offers(slice, 16);

    // remaining closers, 11 admitted
    accepted_before = descriptors_accepted;
    for (int i = depth; i < closing.size(); i++) push_fragment(closing[i], 5, 3, 0, UDP, CODE_COMPLETE);
    wait_admission_stops();
    accepted_fill = descriptors_accepted - accepted_before;
    queued = 2 + 1 + int'(accepted_fill);
    $display("full queue: slice %0d holds %0d notices behind a chain of %0d: 2 expired, 1 dropped, %0d closers", slice, queued,
             depth, accepted_fill);
    if (accepted_fill != CREDITS - 1)
      model.fail($sformatf("slice %0d took %0d closers into its queue beside one credited notice, its credits allow %0d", slice,
                           accepted_fill, CREDITS - 1));

    // desc_ready low without credits
    repeat (200) begin
      @(negedge clk);
      if (desc_ready !== 1'b0) model.fail($sformatf("desc_ready high while slice %0d has no credit", slice));
    end
    if (descriptors_accepted != accepted_before + accepted_fill)
      model.fail($sformatf("%0d descriptors accepted while slice %0d had no credit", descriptors_accepted - accepted_before -
                           accepted_fill, slice));

    // release and queue order
    watch_slice = slice;
    watch_kinds.delete();
    cpl_mode = CPL_HIGH;
    release_cycle = cycle;
    while (desc_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > release_cycle + 64) begin
        model.fail($sformatf("desc_ready still low 64 cycles after cpl_ready rose over the full queue of slice %0d", slice));
        break;
      end
    end
    $display("full queue: desc_ready high again %0d cycles after cpl_ready rose", cycle - release_cycle);
    settle();
    kinds = watch_kinds;
    watch_slice = -1;
    repeat (depth) wanted.push_back(KIND_COMPLETE);
    wanted.push_back(KIND_EXPIRED);
    wanted.push_back(KIND_EXPIRED);
    wanted.push_back(KIND_DROPPED);
    repeat (closing.size() - depth) wanted.push_back(KIND_COMPLETE);
    if (kinds != wanted) model.fail($sformatf("slice %0d gave the notice kinds %p after cpl_ready rose, its full queue holds %p", slice,
                                              kinds, wanted));
    wait_cycles(24);
    read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
  endtask

  // slice 0 runs right after the power-up reset, so that its first notices pass every merge of its
  // half as the reset left them
  task automatic test_full_queue();
    watchdog_cycles = 20000;
    wait_ready();
    full_queue(0);
    finish_run();
  endtask

  task automatic test_config();
    watchdog_cycles = 20000;
    wait_ready();
    config_phase();
    finish_run();
  endtask

  task automatic config_phase();
    logic [63:0] secret_low = {random.next()};
    logic [63:0] secret_high = {random.next()};

    // reset values
    read_expect(ADDRESS_ID, 64'h0000_0000_0346_5254);
    read_expect(ADDRESS_TIMEOUT, 64'd3);
    read_expect(ADDRESS_EPOCH, 64'h0F_FFFF);
    read_expect(ADDRESS_TINY, 64'h0814);
    read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
    read_expect(ADDRESS_EPOCH_NOW, 64'd0);
    read_expect(ADDRESS_SECRET0, 64'hCE4A_7A87_471F_61A1);
    read_expect(ADDRESS_SECRET1, 64'hB4AD_B44A_B61D_8482);
    read_expect(ADDRESS_SECRET2, 64'h0DA);
    for (int code = 0; code < 12; code++) begin
      if (code == CODE_CONFIGURATION) read_register(ADDRESS_VERDICTS + code);
      else read_expect(ADDRESS_VERDICTS + code, 64'd0);
    end
    read_expect(ADDRESS_COMPLETE, 64'd0);
    read_expect(ADDRESS_EXPIRED, 64'd0);
    read_expect(ADDRESS_DROPPED, 64'd0);
    read_expect(8'h06, 64'd0);
    read_expect(8'h07, 64'd0);
    read_expect(8'h0B, 64'd0);
    read_expect(8'h0C, 64'd0);
    read_expect(8'h0F, 64'd0);
    read_expect(8'h1F, 64'd0);
    read_expect(8'h20, 64'd0);
    read_expect(8'h55, 64'd0);
    read_expect(8'h80, 64'd0);
    read_expect(8'hFF, 64'd0);
    settle();

    // writes with unused bits dropped
    write_expect(ADDRESS_TIMEOUT, 64'hFFFF_FFFF_FFFF_FFFD, 64'd5);
    read_expect(ADDRESS_TIMEOUT, 64'd5);
    write_expect(ADDRESS_EPOCH, 64'hFFFF_FFFF_FF12_3456, 64'h12_3456);
    read_expect(ADDRESS_EPOCH, 64'h12_3456);
    write_expect(ADDRESS_TINY, 64'hFFFF_FFFF_FFFF_3A2B, 64'h3A2B);
    read_expect(ADDRESS_TINY, 64'h3A2B);
    write_expect(ADDRESS_SECRET0, secret_low, secret_low);
    write_expect(ADDRESS_SECRET1, secret_high, secret_high);
    write_expect(ADDRESS_SECRET2, 64'hFFFF_FFFF_FFFF_FE5A, 64'h05A);
    read_expect(ADDRESS_SECRET0, secret_low);
    read_expect(ADDRESS_SECRET1, secret_high);
    read_expect(ADDRESS_SECRET2, 64'h05A);
    write_expect(ADDRESS_ID, 64'h1234, 64'h0346_5254);
    write_expect(ADDRESS_CREDITS, 64'h1111, 64'h0000_0000_CCCC_CCCC);
    write_expect(ADDRESS_EPOCH_NOW, 64'hF, 64'd0);
    write_register(ADDRESS_VERDICTS + 3, 64'h55);
    write_register(ADDRESS_DROPPED, 64'h55);
    write_expect(8'h07, 64'hFFFF, 64'd0);
    write_expect(8'hC0, 64'hFFFF, 64'd0);
    read_expect(8'h07, 64'd0);
    settle();

    // opcodes 4 to 15 read
    for (int opcode = 4; opcode < 16; opcode++) begin
      int address = opcode % 2 == 0 ? ADDRESS_ID : ADDRESS_TINY;
      read_expect(address, address == ADDRESS_ID ? 64'h0346_5254 : 64'h3A2B, opcode);
    end
    settle();

    // staged secret, hash unchanged
    push_stream(200, 6, 30, 10, 20);
    settle();

    // reads under cpl_ready low
    cpl_mode = CPL_LOW;
    for (int i = 0; i < 12; i++) read_expect(ADDRESS_TINY, 64'h3A2B);
    wait_cycles(80);
    cpl_mode = CPL_HIGH;
    settle();
    cpl_mode = CPL_LOW;
    for (int i = 0; i < 6; i++) begin
      logic [127:0] key = random.bits128();
      push_fragment(key, 0, 40, 1);
      read_register(ADDRESS_VERDICTS + CODE_NEW_ENTRY);
      push_fragment(key, 5, 2, 0);
      read_register(ADDRESS_COMPLETE);
    end
    wait_cycles(60);
    cpl_mode = CPL_RANDOM;
    cpl_percent = 25;
    wait_offers();
    cpl_mode = CPL_HIGH;
    settle();

    // statistics reads under traffic
    cpl_mode = CPL_RANDOM;
    cpl_percent = 60;
    for (int round = 0; round < 6; round++) begin
      push_stream(60, 4, 40, 0, 20);
      push_disorder(20);
      read_statistics();
    end
    wait_offers();
    cpl_mode = CPL_HIGH;
    write_expect(ADDRESS_EPOCH, 64'h0F_FFFF, 64'h0F_FFFF);
  endtask

  task automatic test_flush();
    watchdog_cycles = 30000;
    wait_ready();
    flush_phase();
    finish_run();
  endtask

  task automatic flush_phase();
    logic [127:0] open_keys[$];

    // flush amid open entries
    for (int round = 0; round < 3; round++) begin
      open_keys.delete();
      for (int i = 0; i < 24; i++) begin
        logic [127:0] key = random.bits128();
        open_keys.push_back(key);
        push_fragment(key, 4, 16, 1, UDP, CODE_NEW_ENTRY);
      end
      for (int i = 0; i < 6; i++) push_fragment(open_keys[i], 0, 32, 1, UDP, CODE_STORED);
      if (round == 1) flush_tables(1);
      else flush_tables(0);
      foreach (open_keys[i]) push_fragment(open_keys[i], 6, 8, 1, UDP, CODE_NEW_ENTRY);
      foreach (open_keys[i]) push_fragment(open_keys[i], 4, 16, 1, UDP, CODE_STORED);
      flush_tables(0);
      settle();
    end

    // flush behind queued notices
    cpl_mode = CPL_LOW;
    for (int i = 0; i < 10; i++) begin
      logic [127:0] key = random.bits128();
      push_fragment(key, 0, 40, 1, UDP, CODE_NEW_ENTRY);
      push_fragment(key, 5, 3, 0, UDP, CODE_COMPLETE);
      push_fragment(random.bits128(), 2, 16, 1, UDP, CODE_NEW_ENTRY);
    end
    push_fragment(random.bits128(), 3, 3, 1, UDP, CODE_MALFORMED_MISS);
    flush_tables(0);
    push_fragment(random.bits128(), 2, 16, 1, UDP, CODE_NEW_ENTRY);
    read_register(ADDRESS_COMPLETE);
    wait_cycles(120);
    cpl_mode = CPL_HIGH;
    settle();

    // flush under random cpl_ready
    cpl_mode = CPL_RANDOM;
    cpl_percent = 20;
    push_stream(120, 6, 40, 0, 20);
    flush_tables(0);
    push_stream(60, 6, 40, 0, 20);
    wait_offers();
    cpl_mode = CPL_HIGH;
    settle();

    // new secret only after rekey
    begin
      logic [63:0] secret_low = random.next();
      logic [63:0] secret_high = random.next();
      logic [136:0] fresh = {9'(random.below(512)), secret_high, secret_low};
      logic [127:0] keys[$];
      int moved = 0;
      write_register(ADDRESS_SECRET0, fresh[63:0]);
      write_register(ADDRESS_SECRET1, fresh[127:64]);
      write_register(ADDRESS_SECRET2, 64'(fresh[136:128]));
      for (int i = 0; i < 32; i++) begin
        logic [127:0] key = random.bits128();
        keys.push_back(key);
        if (toeplitz(key, fresh) != toeplitz(key, SECRET_RESET)) moved++;
        push_fragment(key, 0, 24, 1);
      end
      if (moved == 0) model.fail("the new secret moves no key");
      flush_tables(1);
      foreach (keys[i]) push_fragment(keys[i], 0, 24, 1, UDP, CODE_NEW_ENTRY);
      push_stream(300, 8, 40, 0, 20);
      settle();
      if (model.secret_active != fresh) model.fail("the model missed the rekey");
      foreach (keys[i]) push_fragment(keys[i], 3, 2, 0, UDP, CODE_COMPLETE);
      flush_tables(1);
      push_stream(200, 8, 40, 0, 20);
    end
  endtask

  // a flush between the phases leaves the second the empty tables that its codes assume
  task automatic test_hazards_classify();
    watchdog_cycles = 40000;
    wait_ready();
    hazards_phase();
    settle();
    flush_tables(0);
    settle();
    classify_phase();
    finish_run();
  endtask

  task automatic test_config_flush();
    watchdog_cycles = 50000;
    wait_ready();
    config_phase();
    settle();
    // the register values that flush_phase meets after a power-up
    write_expect(ADDRESS_TIMEOUT, 64'(TIMEOUT_RESET), 64'(TIMEOUT_RESET));
    write_expect(ADDRESS_TINY, 64'h0814, 64'h0814);
    write_expect(ADDRESS_SECRET0, SECRET_RESET[63:0], SECRET_RESET[63:0]);
    write_expect(ADDRESS_SECRET1, SECRET_RESET[127:64], SECRET_RESET[127:64]);
    write_expect(ADDRESS_SECRET2, 64'(SECRET_RESET[136:128]), 64'(SECRET_RESET[136:128]));
    flush_tables(0);
    settle();
    flush_phase();
    finish_run();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 40000;
    wait_ready();
    cpl_mode = CPL_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
      int percents[6] = '{70, 30, 8, 50, 90, 15};
      cpl_percent = percents[phase];
      push_stream(400, 12, 40, 0, 25);
      push_disorder(60);
      read_register(ADDRESS_EPOCH_NOW);
      read_register(ADDRESS_COMPLETE);
      wait_offers();
    end
    // one crowded slice
    cpl_percent = 10;
    push_stream(300, 6, 50, 0, 10, 6);
    wait_offers();
    cpl_mode = CPL_HIGH;
    finish_run();
  endtask

  task automatic test_reset_core();
    logic [127:0] keys[$];
    longint ready_edge;
    watchdog_cycles = 40000;
    wait_ready();
    for (int trial = 0; trial < 3; trial++) begin
      write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
      write_register(ADDRESS_TIMEOUT, 64'd5);
      write_register(ADDRESS_TINY, 64'h3030);
      write_register(ADDRESS_SECRET0, 64'h0123_4567_89AB_CDEF);
      keys.delete();
      for (int i = 0; i < 16; i++) begin
        logic [127:0] key = random.bits128();
        keys.push_back(key);
        push_fragment(key, 2, 16, 1);
      end
      if (trial == 0) begin
        // epoch advanced before reset
        cpl_mode = CPL_RANDOM;
        cpl_percent = 60;
        start_polling();
        start_background(60);
        wait_epoch(1);
        wait_cycles(200);
        stop_stimulus();
        read_expect(ADDRESS_EPOCH_NOW, 64'd1);
      end
      cpl_mode = trial == 1 ? CPL_LOW : CPL_RANDOM;
      cpl_percent = 50;
      push_stream(900, 10, 40, 5, 20);
      wait_cycles(600 + random.below(200));

      // shortest reset mid-traffic
      core_reset_pulse(trial == 2 ? 0.05 : 0.3);
      offers.delete();
      push_fragment(keys[0], 2, 16, 1, UDP, CODE_NEW_ENTRY);
      wait_ready();
      ready_edge = clear_end_edge;
      wait_offers();
      wait_cycles(2);
      if (first_accept_edge != ready_edge + 1)
        model.fail($sformatf("the first descriptor after the reset was accepted at edge %0d, desc_ready allowed edge %0d",
                             first_accept_edge, ready_edge + 1));
      cpl_mode = CPL_HIGH;

      // power-up values again
      read_expect(ADDRESS_TIMEOUT, 64'd3);
      read_expect(ADDRESS_TINY, 64'h0814);
      read_expect(ADDRESS_EPOCH, 64'h0F_FFFF);
      read_expect(ADDRESS_SECRET0, 64'hCE4A_7A87_471F_61A1);
      read_expect(ADDRESS_EPOCH_NOW, 64'd0);
      read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
      read_expect(ADDRESS_COMPLETE, 64'd0);
      read_expect(ADDRESS_DROPPED, 64'd0);
      read_expect(ADDRESS_EXPIRED, 64'd0);
      read_expect(ADDRESS_VERDICTS + CODE_NEW_ENTRY, 64'd1);
      for (int i = 1; i < keys.size(); i++) push_fragment(keys[i], 2, 16, 1, UDP, CODE_NEW_ENTRY);
      foreach (keys[i]) push_fragment(keys[i], 0, 16, 1, UDP, CODE_STORED);
      foreach (keys[i]) push_fragment(keys[i], 4, 1, 0, UDP, CODE_COMPLETE);
      settle();
      if (trial == 0) begin
        // divider count restarts at reset
        write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
        start_polling();
        start_background(40);
        wait_epoch(1);
        wait_cycles(200);
        stop_stimulus();
      end
      settle();
    end

    // reset while the centre last granted the answer buffer, after which the first answer must be
    // granted as after power-up
    read_register(ADDRESS_ID);
    settle();
    core_reset_pulse(0.3);
    offers.delete();
    wait_ready();
    read_expect(ADDRESS_ID, 64'h0000_0000_0346_5254);
    settle();
    push_stream(300, 8, 40, 0, 20);
    finish_run();
  endtask

  task automatic test_reset_ref();
    watchdog_cycles = 90000;
    wait_ready();
    write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
    write_register(ADDRESS_TIMEOUT, 64'd7);
    settle();
    cpl_mode = CPL_RANDOM;
    cpl_percent = 70;
    start_polling();
    start_background(50);

    // one trial per prescaler phase
    for (int phase = 0; phase < 64; phase++) begin
      longint target = ref_release_count + 64 + phase;
      while (ref_edges < target) @(posedge ref_clk);
      ref_reset_pulse(1.0 + 0.1 * (phase % 20));
    end
    // free-running laps afterwards
    repeat (4 * 64) @(posedge ref_clk);
    stop_stimulus();
    cpl_mode = CPL_HIGH;
    settle();
    finish_run();
  endtask

  // simultaneous shortest resets
  task automatic both_resets(real fraction);
    @(negedge clk);
    #(fraction * period_ns);
    if (ref_posedge_near($realtime)) #(0.6);
    fork
      begin
        core_reset_fall();
        repeat (16) @(negedge clk);
        #(fraction * period_ns);
        core_reset_release_now();
      end
      begin
        ref_assert_now();
        #(8.0 * REF_HALF_NS);
        ref_release();
      end
    join
  endtask

  function automatic bit ref_posedge_near(real time_ns);
    real phase = time_ns - 2.0 * REF_HALF_NS * $floor(time_ns / (2.0 * REF_HALF_NS));
    return phase > REF_HALF_NS - 0.3 && phase < REF_HALF_NS + 0.3;
  endfunction

  // edge r is the first after rst_n rises, and r + 3 the core's first working edge
  function automatic void core_reset_release_now();
    rst_n = 1'b1;
    release_edge = cycle + 4;
    core_released = 1;
  endfunction

  task automatic test_reset_both();
    longint change_edge = -1;
    real tick_offset_ns;
    int offsets[6] = '{-3, -2, -1, 0, 1, 2};
    watchdog_cycles = 90000;
    wait_ready();
    write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);

    // tick phase from first advance
    cpl_mode = CPL_RANDOM;
    cpl_percent = 50;
    start_polling();
    start_background(60);
    wait_epoch(1);
    wait_cycles(100);
    foreach (epoch_read_value[i]) begin
      if (change_edge < 0 && epoch_read_value[i] == 1) change_edge = epoch_read_edge[i];
    end
    if (change_edge < 0) begin
      model.fail("no EPOCH_NOW read saw the first advance");
      finish_run();
    end
    tick_offset_ns = (change_edge - 0.5) * period_ns - ref_first_edge_ns;
    tick_offset_ns -= TICK_NS * $floor(tick_offset_ns / TICK_NS);
    $display("a tick reaches EPOCH_NOW %0.1f ns into each prescaler lap", tick_offset_ns);

    // resets around the tick crossing
    for (int trial = 0; trial < 6; trial++) begin
      real next_tick_ns;
      longint target;
      write_register(ADDRESS_TIMEOUT, 64'(random.below(8)));
      push_disorder(40);
      wait_cycles(300 + random.below(200));
      stop_stimulus();
      next_tick_ns = ref_first_edge_ns + tick_offset_ns;
      while (next_tick_ns < $realtime + 60.0) next_tick_ns += TICK_NS;
      target = edge_at(next_tick_ns) + offsets[trial];
      wait_until_edge(target - 2);
      case (trial % 3)
        0: both_resets(0.3);
        1: fork
          core_reset_pulse(0.3);
          begin
            repeat (5) @(negedge clk);
            #(0.5 * period_ns);
            ref_assert_now();
            #(8.0 * REF_HALF_NS);
            ref_release();
          end
        join
        default: fork
          begin
            @(negedge clk);
            #(0.1 * period_ns);
            ref_assert_now();
            #(8.0 * REF_HALF_NS);
            ref_release();
          end
          begin
            @(negedge clk);
            #(0.1 * period_ns + 10.0);
            core_reset_fall();
            repeat (16) @(negedge clk);
            #(0.1 * period_ns);
            core_reset_release_now();
          end
        join
      endcase
      offers.delete();
      cpl_mode = CPL_HIGH;
      wait_ready();
      read_expect(ADDRESS_EPOCH_NOW, 64'd0);
      read_expect(ADDRESS_EPOCH, 64'h0F_FFFF);
      read_expect(ADDRESS_TIMEOUT, 64'd3);
      read_expect(ADDRESS_DROPPED, 64'd0);
      read_expect(ADDRESS_CREDITS, 64'h0000_0000_CCCC_CCCC);
      write_expect(ADDRESS_EPOCH, 64'd15, 64'd15);
      settle();

      // the first advance after the resets comes sixteen ticks after the core reset
      cpl_mode = CPL_RANDOM;
      start_polling();
      start_background(60);
      wait_epoch(1);
      wait_cycles(100);
    end
    stop_stimulus();
    cpl_mode = CPL_HIGH;
    settle();
    finish_run();
  endtask

  task automatic test_random();
    int round = 0;
    watchdog_cycles = 60000;
    wait_ready();
    write_register(ADDRESS_EPOCH, 64'(random.below(16)));
    write_register(ADDRESS_TIMEOUT, 64'd0);
    start_polling();
    // run past the first advance
    while (cycle < 10000 || round < 16) begin
      int action = random.below(10);
      // no flush near the first advance, to let open entries expire
      if (action < 2 && cycle > 6000 && cycle < 9000) action = 9;
      cpl_mode = random.chance(30) ? CPL_HIGH : CPL_RANDOM;
      cpl_percent = random.range(10, 90);
      push_stream(random.range(100, 300), random.range(2, 16), random.range(0, 80), random.range(0, 30), 25);
      push_disorder(random.range(10, 60));
      case (action)
        0: flush_tables(0);
        1: begin
          write_register(ADDRESS_SECRET0, random.next());
          write_register(ADDRESS_SECRET2, random.next());
          flush_tables(1);
        end
        2: write_register(ADDRESS_TINY, 64'(random.next() & 64'h3F3F));
        3: write_register(ADDRESS_TIMEOUT, 64'd0);
        4: read_statistics();
        5: read_register(ADDRESS_CREDITS);
        6: poll_epoch(10, 3);
        default: read_register(ADDRESS_EPOCH_NOW);
      endcase
      push_stream(random.range(50, 200), random.range(2, 12), random.range(0, 80), random.range(0, 30), 25);
      if (round == 9) begin
        wait_cycles(random.range(50, 300));
        ref_reset_pulse(1.5);
      end
      wait_offers();
      round++;
    end
    wait_cycles(random.range(50, 300));
    core_reset_pulse(0.2);
    offers.delete();
    wait_ready();
    write_register(ADDRESS_EPOCH, 64'd15);
    for (int i = 0; i < 3; i++) begin
      cpl_mode = CPL_RANDOM;
      push_stream(random.range(100, 300), random.range(2, 16), random.range(0, 80), random.range(0, 30), 25);
      push_disorder(random.range(10, 60));
      read_register(ADDRESS_CREDITS);
      wait_offers();
    end
    stop_stimulus();
    cpl_mode = CPL_HIGH;
    settle();
    flush_tables(0);
    finish_run();
  endtask

endmodule
