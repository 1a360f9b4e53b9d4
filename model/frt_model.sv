package frt_model_pkg;

  import frt_pkg::*;

  localparam int ENTRY_LIVE = 0;
  localparam int ENTRY_SWEPT = 1;
  localparam int ENTRY_CLOSING = 2;
  localparam int ENTRY_CLOSED = 3;

  localparam int MAX_SLOTS = 4;
  localparam logic [63:0] CREDITS_IDLE = 64'h0000_0000_CCCC_CCCC;
  localparam logic [63:0] ID_VALUE = {32'd0, 8'(WAYS), 24'h465254};

  // sweep deadline
  localparam int DEBT_PERIOD = 64;
  localparam int DEBT_BOUND = 255;
  // A visit first falls due at the debt's edge w + 65 after a core reset whose first working edge
  // is w: the slice leaves reset two edges after the top, and its timer reaches 63 after 63 more.
  localparam int DEBT_FIRST_DUE = 65;
  // a free acceptance edge reaches S2 five edges later, its count is registered at the sixth,
  // and it moves the debt at the seventh
  localparam int VISIT_DELAY = 7;
  // the band register and desc_ready's own register lie between a request and the refusal
  localparam int FORCED_DELAY = 3;
  localparam int BUSY_RUN_LIMIT = (DEBT_BOUND + 1) * DEBT_PERIOD + 8;
  localparam int DIVIDER_MIN = 15;

  function automatic logic [9:0] toeplitz(logic [127:0] key, logic [136:0] secret);
    logic [9:0] hash;
    for (int b = 0; b < 10; b++) begin
      hash[b] = ^(key & secret[b +: 128]);
    end
    return hash;
  endfunction

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  // slice table entry
  class frt_entry;
    int unsigned id;
    logic [127:0] key;
    int slice;
    int set;
    int starts[$];
    int ends[$];
    bit known;
    int final_end;
    int stamp_min;
    int stamp_max;
    int state;
    bit maydue;
    longint maydue_time;
    bit mustdue;
    longint mustdue_time;
    longint opened_time;
    longint last_open_time;
    longint swept_time;

    function new(int unsigned id, logic [127:0] key, int slice, int set, longint now);
      this.id = id;
      this.key = key;
      this.slice = slice;
      this.set = set;
      known = 0;
      final_end = 0;
      stamp_min = 0;
      stamp_max = 0;
      state = ENTRY_LIVE;
      maydue = 0;
      maydue_time = 0;
      mustdue = 0;
      mustdue_time = 0;
      opened_time = now;
      last_open_time = now;
      swept_time = 0;
    endfunction

    function int largest_end();
      return ends.size() == 0 ? 0 : ends[ends.size() - 1];
    endfunction

    function string describe();
      string text = $sformatf("entry %0d key %s slice %0d set %0d opened %0d stamp %0d..%0d", id, hex128(key), slice, set,
                              opened_time, stamp_min, stamp_max);
      foreach (starts[i]) text = {text, $sformatf(" [%0d,%0d)", starts[i], ends[i])};
      if (known) text = {text, $sformatf(" final %0d", final_end)};
      return text;
    endfunction
  endclass

  // expected notice in queue order
  class frt_notice;
    int kind;
    logic [127:0] key;
    longint time_queued;
    frt_entry entry;
  endclass

  // awaiting a verdict
  class frt_pending;
    longint accepted;
    logic [175:0] data;
    bit is_config;
    int slice;
    int set;
    int tiny_tcp;
    int tiny_other;
    int expect_code;
  endclass

  // outstanding configuration answer
  class frt_answer;
    longint accepted;
    int tag;
    int opcode;
    int address;
    logic [63:0] value;
    bit value_ready;
    bit is_flush;
    bit is_epoch_read;
    bit is_credits_read;
    bit credits_idle;
  endclass

  // set of possible timebase states
  class frt_timebase;
    int divider;
    int state_epoch[$];
    int state_count[$];
    int begin_epoch[$];
    int begin_count[$];
    bit window_open;
    bit window_tainted;
    longint history_edge[$];
    int history_min[$];
    int history_max[$];

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      divider = int'(EPOCH_DIVIDER_RESET);
      state_epoch = '{0};
      state_count = '{0};
      if (window_open) begin
        begin_epoch = '{0};
        begin_count = '{0};
        window_tainted = 1;
      end
      history_edge.delete();
      history_min.delete();
      history_max.delete();
      record(now);
    endfunction

    function void add_state(ref int epochs[$], ref int counts[$], input int epoch, input int count);
      foreach (epochs[i]) begin
        if (epochs[i] == epoch && counts[i] == count) return;
      end
      epochs.push_back(epoch);
      counts.push_back(count);
    endfunction

    function void advance(ref int epochs[$], ref int counts[$], input int from_epoch[$], input int from_count[$]);
      foreach (from_epoch[i]) begin
        if (from_count[i] >= divider) add_state(epochs, counts, from_epoch[i] + 1, 0);
        else add_state(epochs, counts, from_epoch[i], from_count[i] + 1);
      end
    endfunction

    function int epoch_min();
      int value = state_epoch[0];
      foreach (state_epoch[i]) if (state_epoch[i] < value) value = state_epoch[i];
      return value;
    endfunction

    function int epoch_max();
      int value = state_epoch[0];
      foreach (state_epoch[i]) if (state_epoch[i] > value) value = state_epoch[i];
      return value;
    endfunction

    function void record(longint now);
      if (history_edge.size() > 0 && history_edge[history_edge.size() - 1] == now) begin
        history_min[history_min.size() - 1] = epoch_min();
        history_max[history_max.size() - 1] = epoch_max();
      end else begin
        history_edge.push_back(now);
        history_min.push_back(epoch_min());
        history_max.push_back(epoch_max());
      end
      while (history_edge.size() > 256) begin
        void'(history_edge.pop_front());
        void'(history_min.pop_front());
        void'(history_max.pop_front());
      end
    endfunction

    function void open(longint now);
      int epochs[$];
      int counts[$];
      begin_epoch = state_epoch;
      begin_count = state_count;
      window_open = 1;
      window_tainted = 0;
      epochs = state_epoch;
      counts = state_count;
      advance(epochs, counts, state_epoch, state_count);
      state_epoch = epochs;
      state_count = counts;
      record(now);
    endfunction

    function void close(longint now, bit optional, bit in_reset);
      int epochs[$];
      int counts[$];
      if (!window_open) return;
      if (in_reset) begin
        state_epoch = begin_epoch;
        state_count = begin_count;
        window_open = 0;
        window_tainted = 0;
        record(now);
        return;
      end
      if (optional || window_tainted) begin
        epochs = begin_epoch;
        counts = begin_count;
      end
      advance(epochs, counts, begin_epoch, begin_count);
      state_epoch = epochs;
      state_count = counts;
      window_open = 0;
      window_tainted = 0;
      record(now);
    endfunction

    // the count is kept, so a smaller divider takes effect at the next tick
    function void write_divider(longint now, int value);
      divider = value;
      record(now);
    endfunction

    // ticks before the next advance
    function int ticks_before_advance();
      int ticks = divider;
      foreach (state_count[i]) if (divider - state_count[i] < ticks) ticks = divider - state_count[i];
      return ticks;
    endfunction

    function bit advance_possible();
      foreach (state_count[i]) if (state_count[i] >= divider) return 1;
      return 0;
    endfunction

    // epoch range over edges
    function void range(longint first, longint last, output int low, output int high);
      int index = 0;
      low = history_min[0];
      high = history_max[0];
      for (int i = 0; i < history_edge.size(); i++) begin
        if (history_edge[i] <= first) index = i;
      end
      low = history_min[index];
      high = history_max[index];
      for (int i = index + 1; i < history_edge.size(); i++) begin
        if (history_edge[i] > last) break;
        if (history_min[i] < low) low = history_min[i];
        if (history_max[i] > high) high = history_max[i];
      end
    endfunction

    function bit changed_since(longint first);
      return window_open || history_edge[history_edge.size() - 1] >= first;
    endfunction

    // narrow by an EPOCH_NOW read
    function void narrow(longint now, int value);
      int epochs[$];
      int counts[$];
      foreach (state_epoch[i]) begin
        if ((state_epoch[i] & 15) == value) add_state(epochs, counts, state_epoch[i], state_count[i]);
      end
      if (epochs.size() == 0) return;
      state_epoch = epochs;
      state_count = counts;
      record(now);
    endfunction
  endclass


  // an answer carries only its tag, opcode and address here, because the register model judges its
  // value apart
  typedef struct {
    logic [132:0] data;
    bit answer;
  } frt_word;

  // completion path, cycle by cycle
  // the readies are registers, so they are granted a cycle ahead
  class frt_chain;
    // slice queues
    frt_word queue[SLICES][$];
    // merges
    bit m_head_valid[SLICES];
    bit m_tail_valid[SLICES];
    frt_word m_head[SLICES];
    frt_word m_tail[SLICES];
    bit m_prefer_upstream[SLICES];
    bit m_owner_upstream[SLICES];
    bit m_local_ready[SLICES];
    bit m_upstream_ready[SLICES];
    // centre
    bit c_head_valid;
    bit c_tail_valid;
    frt_word c_head;
    frt_word c_tail;
    int c_last;
    bit [2:0] c_owner;
    bit [2:0] c_source_ready;
    // answer buffer
    frt_word answers[$];
    // pending inputs by arrival edge
    frt_word pushes[longint][$];
    int push_slice[longint][$];
    frt_word answer_pushes[longint][$];
    longint edge_done;

    function new();
      reset(0);
    endfunction

    function void reset(longint edge_now);
      foreach (queue[s]) queue[s].delete();
      for (int s = 0; s < SLICES; s++) begin
        m_head_valid[s] = 0;
        m_tail_valid[s] = 0;
        m_head[s] = '{default: '0};
        m_tail[s] = '{default: '0};
        m_prefer_upstream[s] = 0;
        m_owner_upstream[s] = 0;
        m_local_ready[s] = 0;
        m_upstream_ready[s] = 0;
      end
      c_head_valid = 0;
      c_tail_valid = 0;
      c_head = '{default: '0};
      c_tail = '{default: '0};
      c_last = 2;
      c_owner = 3'b001;
      c_source_ready = 3'b000;
      answers.delete();
      pushes.delete();
      push_slice.delete();
      answer_pushes.delete();
      edge_done = edge_now;
    endfunction

    function void add_notice(longint at_edge, int slice, int kind, logic [127:0] key);
      frt_word word;
      word.data = {3'(slice), 2'(kind), key};
      word.answer = 0;
      pushes[at_edge].push_back(word);
      push_slice[at_edge].push_back(slice);
    endfunction

    function void add_answer(longint at_edge, int tag, int opcode, int address);
      frt_word word;
      word.data = {3'd0, KIND_ANSWER, 43'd0, 9'(tag), 4'(opcode), 8'(address), 64'd0};
      word.answer = 1;
      answer_pushes[at_edge].push_back(word);
    endfunction

    function bit empty();
      foreach (queue[s]) if (queue[s].size() > 0 || m_head_valid[s] || m_tail_valid[s]) return 0;
      return !c_head_valid && !c_tail_valid && answers.size() == 0 && pushes.size() == 0 && answer_pushes.size() == 0;
    endfunction

    // registers after one edge
    function void edge_step(longint edge_now, bit cpl_ready);
      bit local_valid[SLICES];
      bit up_valid[SLICES];
      frt_word up_data[SLICES];
      bit out_ready[SLICES];
      bit take_local[SLICES];
      bit take_up[SLICES];
      bit [2:0] source_valid;
      frt_word source_data[3];
      bit [2:0] take;
      bit take_any;
      frt_word incoming;
      bit head_open;
      bit head_valid_next;
      bit tail_valid_next;
      bit [2:0] pending;
      int last_next;
      bit [2:0] owner_next;

      // merge inputs before the edge
      for (int s = 0; s < SLICES; s++) begin
        local_valid[s] = queue[s].size() > 0;
        if (s == 0 || s == SLICES - 1) begin
          up_valid[s] = 0;
          up_data[s] = '{default: '0};
        end else if (s < SLICES / 2) begin
          up_valid[s] = m_head_valid[s - 1];
          up_data[s] = m_head[s - 1];
        end else begin
          up_valid[s] = m_head_valid[s + 1];
          up_data[s] = m_head[s + 1];
        end
        if (s == SLICES / 2 - 1) out_ready[s] = c_source_ready[0];
        else if (s == SLICES / 2) out_ready[s] = c_source_ready[1];
        else if (s < SLICES / 2) out_ready[s] = m_upstream_ready[s + 1];
        else out_ready[s] = m_upstream_ready[s - 1];
        take_local[s] = local_valid[s] && m_local_ready[s];
        take_up[s] = up_valid[s] && m_upstream_ready[s];
      end

      // centre
      source_valid = {answers.size() > 0, m_head_valid[SLICES / 2], m_head_valid[SLICES / 2 - 1]};
      source_data[0] = m_head[SLICES / 2 - 1];
      source_data[1] = m_head[SLICES / 2];
      source_data[2] = answers.size() > 0 ? answers[0] : '{default: '0};
      take = source_valid & c_source_ready;
      take_any = |take;
      incoming = '{default: '0};
      for (int i = 0; i < 3; i++) if (take[i]) incoming = source_data[i];
      head_open = !c_head_valid || cpl_ready;
      head_valid_next = head_open ? c_tail_valid || take_any : 1'b1;
      tail_valid_next = head_open ? c_tail_valid && take_any : c_tail_valid || take_any;
      pending = source_valid & ~take;
      last_next = c_last;
      for (int i = 0; i < 3; i++) if (take[i]) last_next = i;
      owner_next = c_owner;
      if (|pending) begin
        owner_next = '0;
        for (int step = 3; step >= 1; step--) if (pending[(last_next + step) % 3]) owner_next = 3'b001 << ((last_next + step) % 3);
      end
      if (head_open && (c_head_valid || c_tail_valid || take_any)) c_head = c_tail_valid ? c_tail : incoming;
      if (take_any && (!head_open || c_tail_valid)) c_tail = incoming;
      c_head_valid = head_valid_next;
      c_tail_valid = tail_valid_next;
      c_last = last_next;
      c_owner = owner_next;
      c_source_ready = tail_valid_next ? 3'b000 : owner_next;
      if (take[2]) void'(answers.pop_front());

      // merges from pre-edge values
      begin
        bit new_head_valid[SLICES];
        bit new_tail_valid[SLICES];
        frt_word new_head[SLICES];
        frt_word new_tail[SLICES];
        for (int s = 0; s < SLICES; s++) begin
          bit take_s = take_local[s] || take_up[s];
          frt_word local_word = local_valid[s] ? queue[s][0] : '{default: '0};
          frt_word in_word = m_owner_upstream[s] ? up_data[s] : local_word;
          bit open = !m_head_valid[s] || out_ready[s];
          bit local_pending = local_valid[s] && !take_local[s];
          bit up_pending = up_valid[s] && !take_up[s];
          bit prefer_next = take_local[s] || (m_prefer_upstream[s] && !take_up[s]);
          bit owner_up_next;
          new_head[s] = m_head[s];
          new_tail[s] = m_tail[s];
          if (open && (m_tail_valid[s] || take_s)) new_head[s] = m_tail_valid[s] ? m_tail[s] : in_word;
          if (take_s && (!open || m_tail_valid[s])) new_tail[s] = in_word;
          new_head_valid[s] = open ? m_tail_valid[s] || take_s : 1'b1;
          new_tail_valid[s] = open ? m_tail_valid[s] && take_s : m_tail_valid[s] || take_s;
          if (up_pending && (!local_pending || prefer_next)) owner_up_next = 1;
          else if (local_pending) owner_up_next = 0;
          else owner_up_next = m_owner_upstream[s];
          m_prefer_upstream[s] = prefer_next;
          m_owner_upstream[s] = owner_up_next;
          m_local_ready[s] = !new_tail_valid[s] && !owner_up_next;
          m_upstream_ready[s] = !new_tail_valid[s] && owner_up_next;
        end
        for (int s = 0; s < SLICES; s++) begin
          m_head_valid[s] = new_head_valid[s];
          m_tail_valid[s] = new_tail_valid[s];
          m_head[s] = new_head[s];
          m_tail[s] = new_tail[s];
          if (take_local[s]) void'(queue[s].pop_front());
        end
      end

      // arrivals at this edge
      if (pushes.exists(edge_now)) begin
        foreach (pushes[edge_now][i]) queue[push_slice[edge_now][i]].push_back(pushes[edge_now][i]);
        pushes.delete(edge_now);
        push_slice.delete(edge_now);
      end
      if (answer_pushes.exists(edge_now)) begin
        foreach (answer_pushes[edge_now][i]) answers.push_back(answer_pushes[edge_now][i]);
        answer_pushes.delete(edge_now);
      end
      edge_done = edge_now;
    endfunction

    // cpl outputs, answer value masked
    function bit head_agrees(bit valid, logic [135:0] data, output string wanted);
      logic [135:0] mask = c_head.answer ? {{72{1'b1}}, 64'd0} : '1;
      wanted = c_head_valid ? $sformatf("%034h", {3'd0, c_head.data}) : "nothing";
      if (valid != c_head_valid) return 0;
      if (!valid) return 1;
      return ((data ^ {3'd0, c_head.data}) & mask) == '0;
    endfunction
  endclass

  class frt_model;
    int errors;
    longint now;
    int unsigned next_id;

    // configuration registers
    logic [2:0] timeout_reg;
    logic [23:0] divider_reg;
    logic [7:0] tiny_tcp;
    logic [7:0] tiny_other;
    logic [136:0] secret_staged;
    logic [136:0] secret_active;

    // port-side statistics
    int unsigned verdict_count[16];
    int unsigned complete_count;
    int unsigned expired_count;
    int unsigned dropped_count;

    frt_timebase timebase;

    frt_entry sets[SLICES][SETS][$];
    frt_entry fifo[logic [130:0]][$];
    frt_entry live[int unsigned];
    frt_notice expected[SLICES][$];
    frt_entry swept[SLICES][$];
    frt_pending pending[$];
    frt_answer answers[$];
    frt_answer snapshots[$];

    // sweep deadline from the ports
    int busy_run[SLICES];
    bit [SLICES-1:0] operation_mask;
    bit [SLICES-1:0] mask_at[longint];
    longint accepted_edge;
    longint due_base;
    int debt_high[SLICES];
    int debt_low[SLICES];
    int high_at_due[SLICES];
    int low_at_due[SLICES];
    longint last_due;
    longint last_pick[SLICES];
    int room_run[SLICES];
    int maydue_live[SLICES];
    bit debt_hold;
    longint hold_until;
    longint flush_clear_edge;
    longint flush_done;
    longint forced_edges[$];
    int debt_high_max;
    longint expiry_limit;
    longint expiry_max;
    bit in_reset;
    longint last_slice_operation;
    longint last_definite_transfer;
    longint flush_accepted;
    bit flush_outstanding;

    // case coverage
    int unsigned code_seen[16];

    // due-together cohort in sweep order
    bit cohort[int unsigned];
    int cohort_sets[SLICES][$];
    int unsigned kind_seen[4];
    int unsigned sweeps_proven;
    int unsigned hits_on_due;
    int unsigned relaxed_sets;
    int latency_max;

    // the path is exact from a core reset until an expired notice may be queued, because the
    // sweeper's position is not visible at the ports, and it is taken up again when a flush or
    // rekey answer leaves the centre, as that answer waits for the table clear
    frt_chain chain;
    bit chain_exact;
    int chain_flush_tag;
    longint chain_edges_judged;

    // hash pivots for key search
    logic [9:0] pivot_hash[10];
    logic [127:0] pivot_key[10];
    bit pivot_valid[10];

    function new();
      errors = 0;
      now = 0;
      debt_high_max = 0;
      expiry_limit = 0;
      expiry_max = 0;
      timebase = new();
      chain = new();
      chain_edges_judged = 0;
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR edge %0d: %s", now, message);
    endfunction

    function void reset_core(longint edge_now);
      now = edge_now;
      timeout_reg = TIMEOUT_RESET;
      divider_reg = EPOCH_DIVIDER_RESET;
      tiny_tcp = TINY_TCP_RESET;
      tiny_other = TINY_OTHER_RESET;
      secret_staged = SECRET_RESET;
      secret_active = SECRET_RESET;
      foreach (verdict_count[i]) verdict_count[i] = 0;
      complete_count = 0;
      expired_count = 0;
      dropped_count = 0;
      foreach (sets[s, t]) sets[s][t].delete();
      fifo.delete();
      live.delete();
      cohort.delete();
      foreach (cohort_sets[s]) cohort_sets[s].delete();
      foreach (expected[s]) expected[s].delete();
      foreach (swept[s]) swept[s].delete();
      pending.delete();
      answers.delete();
      snapshots.delete();
      foreach (busy_run[s]) busy_run[s] = 0;
      operation_mask = '0;
      mask_at.delete();
      accepted_edge = -1;
      due_base = -1;
      foreach (debt_high[s]) begin
        debt_high[s] = 0;
        debt_low[s] = 0;
        high_at_due[s] = 0;
        low_at_due[s] = 0;
        last_pick[s] = -100;
        room_run[s] = 0;
        maydue_live[s] = 0;
      end
      last_due = -1;
      debt_hold = 1;
      hold_until = 0;
      flush_clear_edge = -1;
      flush_done = -100;
      in_reset = 1;
      last_slice_operation = edge_now - 1000;
      last_definite_transfer = edge_now - 1000;
      flush_outstanding = 0;
      flush_accepted = 0;
      timebase.reset(edge_now);
      chain.reset(edge_now);
      chain_exact = 1;
      chain_flush_tag = -1;
      build_pivots();
    endfunction

    // end of exact judging
    function void chain_lost(string why);
      if (chain_exact) $display("edge %0d: the completion path is judged by order alone from here, %s", now, why);
      chain_exact = 0;
    endfunction

    // judge outputs after an edge
    function void chain_judge(longint edge_at, bit valid, logic [135:0] data);
      string wanted;
      if (!chain_exact) return;
      if (chain_flush_tag >= 0 && valid && data[129:128] == KIND_ANSWER && int'(data[84:76]) == chain_flush_tag) begin
        if (!chain.empty()) begin
          fail($sformatf("flush or rekey answer tag %0d left at edge %0d while the completion path still held words", chain_flush_tag,
                         edge_at));
        end
        // the centre took the answer alone at this edge and keeps its grant
        chain.c_head.data = data[132:0];
        chain.c_head.answer = 1;
        chain.c_head_valid = 1;
        chain.c_tail_valid = 0;
        chain.c_last = 2;
        chain.c_owner = 3'b100;
        chain.c_source_ready = 3'b100;
        chain_flush_tag = -1;
      end
      chain_edges_judged++;
      if (!chain.head_agrees(valid, data, wanted)) begin
        fail($sformatf("completion stream after edge %0d: cpl_valid %0b cpl_data %034h, the completion path gives %s", edge_at, valid,
                       data, wanted));
        chain_exact = 0;
      end
    endfunction

    // hash and key search

    function void hash_of(logic [127:0] key, output int slice, output int set);
      logic [9:0] hash = toeplitz(key, secret_active);
      slice = hash[9:7];
      set = hash[6:0];
    endfunction

    function void build_pivots();
      foreach (pivot_valid[b]) pivot_valid[b] = 0;
      for (int i = 0; i < 128; i++) begin
        logic [9:0] value;
        logic [127:0] key;
        for (int b = 0; b < 10; b++) value[b] = secret_active[b + i];
        key = 128'd1 << i;
        for (int b = 9; b >= 0; b--) begin
          if (value[b] && pivot_valid[b]) begin
            value ^= pivot_hash[b];
            key ^= pivot_key[b];
          end
        end
        for (int b = 9; b >= 0; b--) begin
          if (value[b]) begin
            pivot_valid[b] = 1;
            pivot_hash[b] = value;
            pivot_key[b] = key;
            break;
          end
        end
      end
    endfunction

    // key for slice and set
    function logic [127:0] key_for(int slice, int set, logic [127:0] random_bits);
      logic [9:0] target = {3'(slice), 7'(set)};
      logic [9:0] value = toeplitz(random_bits, secret_active) ^ target;
      logic [127:0] key = random_bits;
      for (int b = 9; b >= 0; b--) begin
        if (value[b] && pivot_valid[b]) begin
          value ^= pivot_hash[b];
          key ^= pivot_key[b];
        end
      end
      if (value != 0) fail("the secret leaves a hash value unreachable");
      return key;
    endfunction

    // timebase

    function int timeout_epochs();
      return int'(timeout_reg) + 1;
    endfunction

    function void scan_maydue(longint when);
      int high = timebase.epoch_max();
      int timeout = timeout_epochs();
      foreach (live[id]) begin
        frt_entry entry = live[id];
        if (!entry.maydue && high - entry.stamp_min >= timeout) begin
          entry.maydue = 1;
          maydue_live[entry.slice]++;
          entry.maydue_time = when;
          chain_lost("an entry may be due");
        end
      end
    endfunction

    function void scan_mustdue(longint when);
      int low = timebase.epoch_min();
      int timeout = timeout_epochs();
      foreach (live[id]) begin
        frt_entry entry = live[id];
        if (!entry.mustdue && low - entry.stamp_max >= timeout) begin
          entry.mustdue = 1;
          entry.mustdue_time = when;
        end
      end
    endfunction

    function void reset_release(longint edge_now);
      in_reset = 0;
      due_base = edge_now + DEBT_FIRST_DUE;
    endfunction

    // the table clear has ended by the edge at which desc_ready first rises
    function void clear_ended(longint edge_now);
      debt_hold = 0;
      hold_until = edge_now + VISIT_DELAY + 4;
    endfunction

    // the edge detector loads the level during a core reset, so a tick then may be lost
    function void window_open(longint edge_now);
      now = edge_now;
      timebase.open(edge_now);
      if (in_reset) timebase.window_tainted = 1;
      scan_maydue(edge_now - 8);
    endfunction

    function void window_close(longint edge_now, bit optional);
      now = edge_now;
      timebase.close(edge_now, optional, in_reset);
      scan_mustdue(edge_now);
    endfunction

    // oldest overdue open entry
    function frt_entry overdue(longint older_than);
      frt_entry found = null;
      foreach (live[id]) begin
        if (live[id].mustdue && live[id].mustdue_time < older_than) begin
          if (found == null || live[id].mustdue_time < found.mustdue_time) found = live[id];
        end
      end
      return found;
    endfunction

    // registers

    function logic [63:0] register_value(int address);
      case (address)
        8'h00: return ID_VALUE;
        8'h01: return 64'(timeout_reg);
        8'h02: return 64'(divider_reg);
        8'h03: return {48'd0, tiny_other, tiny_tcp};
        8'h08: return secret_staged[63:0];
        8'h09: return secret_staged[127:64];
        8'h0A: return 64'(secret_staged[136:128]);
        8'h1C: return 64'(complete_count);
        8'h1D: return 64'(expired_count);
        8'h1E: return 64'(dropped_count);
        default: begin
          if (address >= 8'h10 && address <= 8'h1B) return 64'(verdict_count[address - 8'h10]);
          return 64'd0;
        end
      endcase
    endfunction

    function bit is_statistic(int address);
      return address >= 8'h10 && address <= 8'h1E;
    endfunction

    function void write_register(int address, logic [63:0] data);
      case (address)
        8'h01: timeout_reg = data[2:0];
        8'h02: begin
          divider_reg = data[23:0] < DIVIDER_MIN ? 24'(DIVIDER_MIN) : data[23:0];
          timebase.write_divider(now, int'(divider_reg));
        end
        8'h03: begin
          tiny_tcp = data[7:0];
          tiny_other = data[15:8];
        end
        8'h08: secret_staged[63:0] = data;
        8'h09: secret_staged[127:64] = data;
        8'h0A: secret_staged[136:128] = data[8:0];
        default: ;
      endcase
    endfunction

    function bit quiet();
      if (pending.size() > 0 || answers.size() > 0) return 0;
      foreach (expected[s]) if (expected[s].size() > 0) return 0;
      foreach (swept[s]) if (swept[s].size() > 0) return 0;
      return 1;
    endfunction

    function int open_entries();
      return live.size();
    endfunction

    function string describe_key(logic [127:0] key);
      int slice, set;
      hash_of(key, slice, set);
      for (int i = 0; i < sets[slice][set].size(); i++) if (sets[slice][set][i].key == key) return sets[slice][set][i].describe();
      return $sformatf("key %s, no open entry in slice %0d set %0d", hex128(key), slice, set);
    endfunction

    function void cohort_add(logic [127:0] key);
      int id = live_id(key);
      if (id >= 0) cohort[id] = 1;
    endfunction

    // expired sets must come in sweep order from wherever the sweeper stood, wrapping at most once
    // and not past the first set
    function void cohort_check();
      for (int slice = 0; slice < SLICES; slice++) begin
        int steps_down = 0;
        int count = cohort_sets[slice].size();
        for (int i = 1; i < count; i++) if (cohort_sets[slice][i] < cohort_sets[slice][i - 1]) steps_down++;
        if (steps_down > 1 || (steps_down == 1 && cohort_sets[slice][count - 1] > cohort_sets[slice][0]))
          fail($sformatf("expired notices of slice %0d came from sets %p, not in turn", slice, cohort_sets[slice]));
        cohort_sets[slice].delete();
      end
      cohort.delete();
    endfunction

    function int live_id(logic [127:0] key);
      int slice, set;
      hash_of(key, slice, set);
      for (int i = 0; i < sets[slice][set].size(); i++) if (sets[slice][set][i].key == key) return int'(sets[slice][set][i].id);
      return -1;
    endfunction

    // acceptance

    function void accept(longint edge_now, logic [175:0] data, int expect_code);
      frt_pending item = new();
      now = edge_now;
      item.accepted = edge_now;
      item.data = data;
      item.is_config = data[175];
      item.expect_code = expect_code;
      accepted_edge = edge_now;
      item.tiny_tcp = tiny_tcp;
      item.tiny_other = tiny_other;
      if (!item.is_config) begin
        hash_of(data[127:0], item.slice, item.set);
        count_operation(item.slice);
        last_slice_operation = edge_now;
      end else begin
        accept_config(item);
      end
      pending.push_back(item);
    endfunction

    // forced idle rule
    function void count_operation(int slice);
      operation_mask[slice] = 1;
      busy_run[slice]++;
      if (busy_run[slice] >= BUSY_RUN_LIMIT) begin
        fail($sformatf("slice %0d took %0d operations in a row without a free cycle", slice, busy_run[slice]));
        busy_run[slice] = 0;
      end
    endfunction

    function int debt_step(int debt, bit due, bit paid);
      if (due && !paid) return debt < DEBT_BOUND ? debt + 1 : debt;
      if (paid && !due) return debt > 0 ? debt - 1 : debt;
      return debt;
    endfunction

    // Each slice's debt is bounded at its own edges from what the ports show. A visit falls due
    // every 64 edges from the reset's release, and a free acceptance edge gives a visit that can
    // pay one, seven edges later. The lower bound lets every such visit pay. The upper bound lets a
    // visit pay only while the slice cannot hold two expired notices, and only one in any four
    // edges, because a visit that enters S0 within three edges of one that moved the sweeper on
    // reads the old set.
    function void debt_edge(longint edge_now);
      longint visit = edge_now - VISIT_DELAY;
      bit due;
      due = due_base >= 0 && edge_now >= due_base && (edge_now - due_base) % DEBT_PERIOD == 0;
      if (edge_now == flush_clear_edge) begin
        foreach (debt_high[s]) begin
          debt_high[s] = 0;
          debt_low[s] = 0;
        end
      end
      foreach (debt_high[s]) begin
        bit free;
        bit pay_low;
        bit pay_high;
        free = mask_at.exists(visit) && !mask_at[visit][s];
        pay_low = free && !debt_hold && edge_now >= hold_until;
        room_run[s] = maydue_live[s] + swept[s].size() <= 1 ? room_run[s] + 1 : 0;
        pay_high = pay_low && room_run[s] >= 8 && visit >= last_pick[s] + 4;
        if (pay_high) last_pick[s] = visit;
        debt_high[s] = debt_step(debt_high[s], due, pay_high);
        debt_low[s] = debt_hold ? 0 : debt_step(debt_low[s], due, pay_low);
        if (due) begin
          high_at_due[s] = debt_high[s];
          low_at_due[s] = debt_low[s];
        end
        if (debt_high[s] > debt_high_max) debt_high_max = debt_high[s];
      end
      if (due) last_due = edge_now;

      // a debt that surely stands at the bound when a visit falls due refuses the acceptance that follows
      if (last_due >= 0 && edge_now == last_due + FORCED_DELAY && accepted_edge == edge_now) begin
        foreach (low_at_due[s]) begin
          if (low_at_due[s] >= DEBT_BOUND) begin
            fail($sformatf("slice %0d owed %0d visits when one fell due at edge %0d, yet a packet was accepted at edge %0d",
                           s, DEBT_BOUND, last_due, edge_now));
            break;
          end
        end
      end
    endfunction

    // desc_ready is low for the acceptance at edge_now + 1, and the testbench has ruled out a reset,
    // a table clear and a configuration packet at edge_now
    function void ready_low(longint edge_now);
      int highest = 0;
      if (flush_outstanding || edge_now <= flush_done + 4) return;
      if (answers.size() > 2) return;
      // credits out: operations whose credit_op has not reached the counters, and credited notices
      foreach (expected[s]) begin
        int out;
        out = expected[s].size();
        for (longint edge_at = edge_now - 8; edge_at <= edge_now - 2; edge_at++) begin
          if (mask_at.exists(edge_at) && mask_at[edge_at][s]) out++;
        end
        if (out > CREDITS - 3) return;
      end
      forced_edges.push_back(edge_now + 1);
      if (last_due != edge_now + 1 - FORCED_DELAY) begin
        fail($sformatf("forced idle cycle at edge %0d, but no visit fell due at edge %0d", edge_now + 1,
                       edge_now + 1 - FORCED_DELAY));
        return;
      end
      foreach (high_at_due[s]) if (high_at_due[s] > highest) highest = high_at_due[s];
      if (highest < DEBT_BOUND - 1)
        fail($sformatf("forced idle cycle at edge %0d, but no slice can owe more than %0d visits", edge_now + 1, highest));
    endfunction

    function void expiry_overdue(longint edge_now);
      frt_entry late;
      late = overdue(edge_now - expiry_limit);
      if (late == null) return;
      fail($sformatf("%s, due since edge %0d, still open %0d cycles later", late.describe(), late.mustdue_time, expiry_limit));
      expiry_limit = 0;
    endfunction

    function void accept_config(frt_pending item);
      frt_answer answer = new();
      int opcode = item.data[75:72];
      int address = item.data[71:64];
      logic [63:0] data = item.data[63:0];
      answer.accepted = item.accepted;
      answer.tag = item.data[174:166];
      answer.opcode = opcode;
      answer.address = address;
      answer.value = 0;
      answer.value_ready = 1;
      answer.is_flush = 0;
      answer.is_epoch_read = 0;
      answer.is_credits_read = 0;
      answer.credits_idle = 0;
      foreach (answers[i]) begin
        if (answers[i].tag == answer.tag) fail($sformatf("testbench reused tag %0d while its answer is outstanding", answer.tag));
      end
      // an answer enters the buffer two edges after its packet, but a flush or rekey answer waits for
      // the table clear
      if (opcode == OPCODE_FLUSH || opcode == OPCODE_REKEY) chain_flush_tag = answer.tag;
      else chain.add_answer(item.accepted + 2, answer.tag, opcode, address);
      case (opcode)
        OPCODE_WRITE: begin
          write_register(address, data);
          if (address == 8'h01 || address == 8'h03) begin
            last_slice_operation = item.accepted;
            foreach (busy_run[s]) count_operation(s);
          end
          if (address == 8'h01) begin
            foreach (live[id]) live[id].mustdue = 0;
            scan_maydue(item.accepted);
            scan_mustdue(item.accepted);
          end
          answer.value = register_value(address);
          classify_read(answer, address);
        end
        OPCODE_FLUSH, OPCODE_REKEY: begin
          if (opcode == OPCODE_REKEY) begin
            secret_active = secret_staged;
            build_pivots();
          end
          answer.is_flush = 1;
          flush_outstanding = 1;
          flush_accepted = item.accepted;
          flush_clear_edge = item.accepted + VISIT_DELAY + 2;
          debt_hold = 1;
          last_slice_operation = item.accepted;
          foreach (busy_run[s]) count_operation(s);
        end
        default: begin
          answer.value = register_value(address);
          classify_read(answer, address);
        end
      endcase
      answers.push_back(answer);
    endfunction

    // late or loose read values
    function void classify_read(frt_answer answer, int address);
      if (is_statistic(address)) begin
        answer.value_ready = 0;
        snapshots.push_back(answer);
      end else if (address == 8'h05) begin
        answer.is_epoch_read = 1;
      end else if (address == 8'h04) begin
        answer.is_credits_read = 1;
        answer.credits_idle = credits_settled(answer.accepted);
      end
    endfunction

    function bit credits_settled(longint accepted);
      foreach (pending[i]) if (!pending[i].is_config) return 0;
      foreach (expected[s]) if (expected[s].size() > 0) return 0;
      return last_slice_operation <= accepted - 16 && last_definite_transfer <= accepted - 6;
    endfunction

    // cycle end bookkeeping
    function void step(longint edge_now);
      now = edge_now;
      if (pending.size() > 0 && pending[0].accepted + 8 < edge_now) begin
        fail($sformatf("no verdict for the %s accepted at edge %0d (tag %0d)", pending[0].is_config ? "packet" : "descriptor",
                       pending[0].accepted, pending[0].data[174:166]));
        void'(pending.pop_front());
      end
      foreach (busy_run[s]) if (!operation_mask[s]) busy_run[s] = 0;
      mask_at[edge_now] = operation_mask;
      if (mask_at.exists(edge_now - 16)) mask_at.delete(edge_now - 16);
      operation_mask = '0;
      debt_edge(edge_now);
      if (expiry_limit > 0 && edge_now % 64 == 0) expiry_overdue(edge_now);
      while (snapshots.size() > 0 && snapshots[0].accepted <= edge_now) begin
        snapshots[0].value = register_value(snapshots[0].address);
        snapshots[0].value_ready = 1;
        void'(snapshots.pop_front());
      end
    endfunction

    // verdicts

    function void verdict(longint edge_now, logic [15:0] value);
      frt_pending item;
      int code = value[12:9];
      int slice = value[15:13];
      int tag = value[8:0];
      now = edge_now;
      verdict_count[code]++;
      code_seen[code]++;
      if (pending.size() == 0 || pending[0].accepted + 8 != edge_now) begin
        fail($sformatf("verdict %04h (tag %0d code %0d slice %0d) with no descriptor accepted at edge %0d", value, tag, code, slice,
                       edge_now - 8));
        return;
      end
      item = pending.pop_front();
      if (edge_now - item.accepted > latency_max) latency_max = int'(edge_now - item.accepted);
      if (tag != item.data[174:166]) fail($sformatf("verdict tag %0d, expected %0d", tag, item.data[174:166]));
      if (item.is_config) begin
        if (code != CODE_CONFIGURATION || slice != 0)
          fail($sformatf("configuration packet tag %0d got code %0d slice %0d, expected code 8 slice 0", tag, code, slice));
        return;
      end
      if (slice != item.slice) fail($sformatf("descriptor tag %0d got slice %0d, expected %0d", tag, slice, item.slice));
      if (item.expect_code >= 0 && code != item.expect_code)
        fail($sformatf("descriptor tag %0d got code %0d, the test expects %0d", tag, code, item.expect_code));
      apply_descriptor(item, code);
    endfunction

    function bit hit_code(int code);
      return code inside {CODE_STORED, CODE_COMPLETE, CODE_OVERLAP, CODE_TINY, CODE_SLOT_OVERFLOW, CODE_MALFORMED};
    endfunction

    function void apply_descriptor(frt_pending item, int code);
      logic [127:0] key = item.data[127:0];
      frt_entry entry = null;
      int wanted;
      for (int i = 0; i < sets[item.slice][item.set].size(); i++) begin
        if (sets[item.slice][item.set][i].key == key) entry = sets[item.slice][item.set][i];
      end
      if (entry != null && entry.maydue && entry.maydue_time < item.accepted) begin
        // the sweeper may have freed the entry first, and the verdict code tells which
        if (hit_code(code)) begin
          entry.last_open_time = item.accepted;
          hits_on_due++;
        end else begin
          sweep_proven(entry, item.accepted);
          entry = null;
        end
      end
      if (entry != null) begin
        wanted = classify_hit(item, entry, 0);
        if (code != wanted) begin
          fail($sformatf("descriptor tag %0d (%s) on %s got code %0d, expected %0d", item.data[174:166], describe(item.data),
                         entry.describe(), code, wanted));
          return;
        end
        void'(classify_hit(item, entry, 1));
      end else begin
        apply_miss(item, code);
      end
    endfunction

    function void sweep_proven(frt_entry entry, longint accepted);
      remove_from_set(entry);
      entry.state = ENTRY_SWEPT;
      entry.swept_time = accepted;
      swept[entry.slice].push_back(entry);
      sweeps_proven++;
    endfunction

    function void remove_from_set(frt_entry entry);
      for (int i = 0; i < sets[entry.slice][entry.set].size(); i++) begin
        if (sets[entry.slice][entry.set][i] == entry) begin
          sets[entry.slice][entry.set].delete(i);
          break;
        end
      end
      if (live.exists(entry.id) && entry.maydue) maydue_live[entry.slice]--;
      live.delete(entry.id);
    endfunction

    function string describe(logic [175:0] data);
      return $sformatf("key %s offset %0d length %0d more %0d protocol %0d", hex128(data[127:0]), data[140:128], data[156:141],
                       data[157], data[165:158]);
    endfunction

    // a datagram is at most 65,535 octets with its header, which is at least 20 (RFC 791)
    function bit malformed_alone(int offset, int length, bit more);
      int end_bytes = 8 * offset + length;
      return length == 0 || (more && (length % 8) != 0) || end_bytes > 65515;
    endfunction

    function bit tiny(frt_pending item, int offset, int length, bit more, int protocol);
      int threshold = protocol == 6 ? item.tiny_tcp : item.tiny_other;
      return (offset == 0 && more && length < threshold) || (protocol == 6 && offset == 1);
    endfunction

    function int interval_end(int offset, int length, bit more);
      int end_bytes = 8 * offset + length;
      return more ? end_bytes / 8 : (end_bytes + 7) / 8;
    endfunction

    // hit classification
    function int classify_hit(frt_pending item, frt_entry entry, bit commit);
      int offset = item.data[140:128];
      int length = item.data[156:141];
      bit more = item.data[157];
      int protocol = item.data[165:158];
      int last = interval_end(offset, length, more);
      int starts[$];
      int ends[$];
      int code;
      bit known;
      int final_end;
      bit merged;
      if (malformed_alone(offset, length, more) || (more && entry.known && last > entry.final_end) ||
          (!more && entry.known && last != entry.final_end) || (!more && last < entry.largest_end())) begin
        code = CODE_MALFORMED;
      end else if (tiny(item, offset, length, more, protocol)) begin
        code = CODE_TINY;
      end else begin
        bit overlap = 0;
        foreach (entry.starts[i]) if (entry.starts[i] < last && offset < entry.ends[i]) overlap = 1;
        if (overlap) begin
          code = CODE_OVERLAP;
        end else begin
          int first = offset;
          int limit = last;
          merged = 0;
          foreach (entry.starts[i]) begin
            if (entry.ends[i] == offset) first = entry.starts[i];
            if (entry.starts[i] == last) limit = entry.ends[i];
          end
          foreach (entry.starts[i]) begin
            if (entry.ends[i] < offset || entry.starts[i] > last) begin
              starts.push_back(entry.starts[i]);
              ends.push_back(entry.ends[i]);
            end
          end
          starts.push_back(first);
          ends.push_back(limit);
          sort_intervals(starts, ends);
          known = entry.known || !more;
          final_end = more ? entry.final_end : last;
          if (starts.size() > MAX_SLOTS) code = CODE_SLOT_OVERFLOW;
          else if (known && starts.size() == 1 && starts[0] == 0 && ends[0] == final_end) code = CODE_COMPLETE;
          else code = CODE_STORED;
        end
      end
      if (!commit) return code;
      if (code == CODE_STORED) begin
        entry.starts = starts;
        entry.ends = ends;
        entry.known = known;
        entry.final_end = final_end;
      end else begin
        frt_notice notice = new();
        notice.kind = code == CODE_COMPLETE ? KIND_COMPLETE : KIND_DROPPED;
        notice.key = entry.key;
        notice.time_queued = item.accepted;
        notice.entry = entry;
        remove_from_set(entry);
        entry.state = ENTRY_CLOSING;
        expected[entry.slice].push_back(notice);
        // queued at the edge that loads S3, six edges after acceptance
        chain.add_notice(item.accepted + 6, entry.slice, notice.kind, entry.key);
      end
      return code;
    endfunction

    function void sort_intervals(ref int starts[$], ref int ends[$]);
      for (int i = 1; i < starts.size(); i++) begin
        for (int j = i; j > 0 && starts[j - 1] > starts[j]; j--) begin
          int held_start = starts[j];
          int held_end = ends[j];
          starts[j] = starts[j - 1];
          ends[j] = ends[j - 1];
          starts[j - 1] = held_start;
          ends[j - 1] = held_end;
        end
      end
    endfunction

    function void apply_miss(frt_pending item, int code);
      int offset = item.data[140:128];
      int length = item.data[156:141];
      bit more = item.data[157];
      int protocol = item.data[165:158];
      int certain = 0;
      int candidates = 0;
      int occupied;
      int wanted = -1;
      frt_entry candidate = null;
      for (int i = 0; i < sets[item.slice][item.set].size(); i++) begin
        frt_entry other = sets[item.slice][item.set][i];
        if (other.maydue && other.maydue_time < item.accepted) begin
          candidates++;
          candidate = other;
        end else begin
          certain++;
        end
      end
      occupied = certain + candidates;
      if (malformed_alone(offset, length, more)) wanted = CODE_MALFORMED_MISS;
      else if (tiny(item, offset, length, more, protocol)) wanted = CODE_TINY_MISS;
      else if (offset == 0 && !more) wanted = CODE_WHOLE;
      else if (occupied < WAYS) wanted = CODE_NEW_ENTRY;
      else if (certain >= WAYS) wanted = CODE_SLOW_PATH;
      else if (code == CODE_NEW_ENTRY || code == CODE_SLOW_PATH) wanted = code;
      else wanted = CODE_NEW_ENTRY;
      if (code != wanted) begin
        string content = "";
        for (int i = 0; i < sets[item.slice][item.set].size(); i++) content = {content, "\n    ", sets[item.slice][item.set][i].describe()};
        fail($sformatf("descriptor tag %0d (%s) missed in slice %0d set %0d and got code %0d, expected %0d; set holds:%s",
                       item.data[174:166], describe(item.data), item.slice, item.set, code, wanted, content));
        return;
      end
      if (code != CODE_NEW_ENTRY) return;
      if (occupied >= WAYS) begin
        // a due way was freed ahead of this descriptor
        if (candidates == 1 && occupied == WAYS) sweep_proven(candidate, item.accepted);
        else relaxed_sets++;
      end
      open_entry(item, offset, length, more);
    endfunction

    function void open_entry(frt_pending item, int offset, int length, bit more);
      logic [127:0] key = item.data[127:0];
      frt_entry entry = new(next_id++, key, item.slice, item.set, item.accepted);
      logic [130:0] handle = {3'(item.slice), key};
      entry.starts.push_back(offset);
      entry.ends.push_back(interval_end(offset, length, more));
      entry.known = !more;
      entry.final_end = more ? 0 : interval_end(offset, length, more);
      timebase.range(item.accepted - 2, item.accepted + 7, entry.stamp_min, entry.stamp_max);
      sets[item.slice][item.set].push_back(entry);
      fifo[handle].push_back(entry);
      live[entry.id] = entry;
      if (timebase.epoch_max() - entry.stamp_min >= timeout_epochs()) begin
        entry.maydue = 1;
        maydue_live[entry.slice]++;
        entry.maydue_time = item.accepted;
        chain_lost("an entry may be due");
      end
    endfunction

    // completion stream

    function void completion(longint edge_now, logic [135:0] value);
      int kind = value[129:128];
      int slice = value[132:130];
      now = edge_now;
      kind_seen[kind]++;
      if (value[135:133] != 0) fail($sformatf("completion %034h has spare bits set", value));
      if (kind == KIND_ANSWER) begin
        answer(value);
        return;
      end
      case (kind)
        KIND_COMPLETE: complete_count++;
        KIND_EXPIRED: expired_count++;
        default: dropped_count++;
      endcase
      if (kind == KIND_EXPIRED) expired_notice(slice, value[127:0]);
      else definite_notice(slice, kind, value[127:0]);
    endfunction

    function string kind_name(int kind);
      case (kind)
        0: return "complete";
        1: return "expired";
        2: return "dropped";
        default: return "answer";
      endcase
    endfunction

    function frt_entry oldest_open(int slice, logic [127:0] key);
      logic [130:0] handle = {3'(slice), key};
      if (!fifo.exists(handle) || fifo[handle].size() == 0) return null;
      return fifo[handle][0];
    endfunction

    function void close_entry(frt_entry entry);
      logic [130:0] handle = {3'(entry.slice), entry.key};
      if (fifo.exists(handle) && fifo[handle].size() > 0 && fifo[handle][0] == entry) begin
        void'(fifo[handle].pop_front());
        if (fifo[handle].size() == 0) fifo.delete(handle);
      end
      entry.state = ENTRY_CLOSED;
    endfunction

    function void expired_notice(int slice, logic [127:0] key);
      frt_entry entry = oldest_open(slice, key);
      longint earliest;
      if (entry == null) begin
        fail($sformatf("expired notice for key %s from slice %0d, which has no open entry of that key", hex128(key), slice));
        return;
      end
      if (entry.state == ENTRY_LIVE && !entry.maydue) begin
        fail($sformatf("expired notice from slice %0d for %s before its age can reach %0d epochs", slice, entry.describe(),
                       timeout_epochs()));
        return;
      end
      if (entry.state == ENTRY_CLOSING) begin
        fail($sformatf("expired notice from slice %0d for %s, which a descriptor closed", slice, entry.describe()));
        return;
      end
      earliest = entry.maydue_time > entry.last_open_time + 1 ? entry.maydue_time : entry.last_open_time + 1;
      if (expected[slice].size() > 0 && expected[slice][0].time_queued < earliest) begin
        fail($sformatf("expired notice for %s overtook the %s notice of key %s queued at edge %0d", entry.describe(),
                       kind_name(expected[slice][0].kind), hex128(expected[slice][0].key), expected[slice][0].time_queued));
      end
      if (entry.mustdue) begin
        if (now - entry.mustdue_time > expiry_max) expiry_max = now - entry.mustdue_time;
        if (expiry_limit > 0 && now - entry.mustdue_time > expiry_limit)
          fail($sformatf("expired notice for %s %0d cycles after it fell due at edge %0d, beyond %0d", entry.describe(),
                         now - entry.mustdue_time, entry.mustdue_time, expiry_limit));
      end
      if (cohort.exists(entry.id)) begin
        cohort_sets[slice].push_back(entry.set);
        cohort.delete(entry.id);
      end
      if (entry.state == ENTRY_LIVE) begin
        remove_from_set(entry);
      end else begin
        for (int i = 0; i < swept[slice].size(); i++) begin
          if (swept[slice][i] == entry) begin
            swept[slice].delete(i);
            break;
          end
        end
      end
      close_entry(entry);
    endfunction

    function void definite_notice(int slice, int kind, logic [127:0] key);
      frt_notice notice;
      frt_entry oldest;
      if (expected[slice].size() == 0) begin
        fail($sformatf("%s notice for key %s from slice %0d, none expected", kind_name(kind), hex128(key), slice));
        return;
      end
      notice = expected[slice][0];
      if (notice.kind != kind || notice.key != key) begin
        fail($sformatf("%s notice for key %s from slice %0d, expected %s notice for key %s queued at edge %0d", kind_name(kind),
                       hex128(key), slice, kind_name(notice.kind), hex128(notice.key), notice.time_queued));
        return;
      end
      void'(expected[slice].pop_front());
      last_definite_transfer = now;
      for (int i = 0; i < swept[slice].size(); i++) begin
        if (swept[slice][i].swept_time <= notice.time_queued) begin
          fail($sformatf("%s notice for key %s came before the expired notice of %s, freed ahead of edge %0d", kind_name(kind),
                         hex128(key), swept[slice][i].describe(), swept[slice][i].swept_time));
        end
      end
      oldest = oldest_open(slice, key);
      if (oldest != notice.entry) begin
        fail($sformatf("%s notice for key %s would close %s while an older entry is open: %s", kind_name(kind), hex128(key),
                       notice.entry.describe(), oldest == null ? "none" : oldest.describe()));
        return;
      end
      close_entry(notice.entry);
    endfunction

    function void answer(logic [135:0] value);
      int tag = value[84:76];
      int index = -1;
      frt_answer wanted;
      foreach (answers[i]) if (answers[i].tag == tag) index = i;
      if (value[132:130] != 0) fail($sformatf("answer tag %0d names slice %0d", tag, value[132:130]));
      if (value[127:85] != 0) fail($sformatf("answer tag %0d has bits 127:85 set", tag));
      if (index < 0) begin
        fail($sformatf("answer %034h with tag %0d, none outstanding", value, tag));
        return;
      end
      wanted = answers[index];
      answers.delete(index);
      if (value[75:72] != wanted.opcode || value[71:64] != wanted.address)
        fail($sformatf("answer tag %0d for opcode %0d address %02h, expected opcode %0d address %02h", tag, value[75:72],
                       value[71:64], wanted.opcode, wanted.address));
      if (wanted.is_flush) begin
        flush_answer(wanted, value[63:0]);
      end else if (wanted.is_epoch_read) begin
        epoch_answer(wanted, value[63:0]);
      end else if (wanted.is_credits_read) begin
        if (wanted.credits_idle && value[63:0] != CREDITS_IDLE)
          fail($sformatf("CREDITS read %016h when idle, expected %016h", value[63:0], CREDITS_IDLE));
        for (int s = 0; s < SLICES; s++) begin
          if (value[4*s +: 4] > CREDITS) fail($sformatf("CREDITS read %016h gives slice %0d more than %0d", value[63:0], s, CREDITS));
        end
        if (value[63:32] != 0) fail($sformatf("CREDITS read %016h has unused bits set", value[63:0]));
      end else if (!wanted.value_ready) begin
        fail($sformatf("answer tag %0d arrived before the edge after its packet", tag));
      end else if (value[63:0] != wanted.value) begin
        fail($sformatf("answer tag %0d opcode %0d address %02h value %016h, expected %016h", tag, wanted.opcode, wanted.address,
                       value[63:0], wanted.value));
      end
    endfunction

    function void epoch_answer(frt_answer wanted, logic [63:0] value);
      int low, high;
      bit allowed = 0;
      timebase.range(wanted.accepted, wanted.accepted + 3, low, high);
      for (int e = low; e <= high; e++) if ((e & 15) == value) allowed = 1;
      if (value[63:4] != 0) allowed = 0;
      if (!allowed) begin
        fail($sformatf("EPOCH_NOW read %0d for the packet accepted at edge %0d, expected epoch %0d to %0d (mod 16)", value,
                       wanted.accepted, low, high));
        return;
      end
      if (!timebase.changed_since(wanted.accepted - 1)) timebase.narrow(now, int'(value));
    endfunction

    function void flush_answer(frt_answer wanted, logic [63:0] value);
      if (value != 0) fail($sformatf("flush answer tag %0d value %016h, expected 0", wanted.tag, value));
      foreach (pending[i]) begin
        if (pending[i].accepted < wanted.accepted) fail("flush answer came before the verdicts of earlier descriptors");
      end
      foreach (expected[s]) begin
        for (int i = 0; i < expected[s].size(); i++) begin
          fail($sformatf("flush answer came before the %s notice of key %s from slice %0d queued at edge %0d",
                         kind_name(expected[s][i].kind), hex128(expected[s][i].key), s, expected[s][i].time_queued));
        end
        for (int i = 0; i < swept[s].size(); i++) begin
          fail($sformatf("flush answer came before the expired notice of %s", swept[s][i].describe()));
        end
        expected[s].delete();
        swept[s].delete();
      end
      foreach (sets[s, t]) sets[s][t].delete();
      fifo.delete();
      live.delete();
      cohort.delete();
      foreach (maydue_live[s]) maydue_live[s] = 0;
      flush_outstanding = 0;
      flush_done = now;
      hold_until = now + VISIT_DELAY + 4;
      debt_hold = 0;
    endfunction

    function void final_checks();
      if (pending.size() > 0) fail($sformatf("%0d verdicts never came", pending.size()));
      foreach (answers[i]) fail($sformatf("answer tag %0d (opcode %0d address %02h) never came", answers[i].tag,
                                          answers[i].opcode, answers[i].address));
      foreach (expected[s]) begin
        for (int i = 0; i < expected[s].size(); i++) fail($sformatf("%s notice for key %s from slice %0d never came", kind_name(expected[s][i].kind),
                                                hex128(expected[s][i].key), s));
        for (int i = 0; i < swept[s].size(); i++) fail($sformatf("expired notice never came for %s", swept[s][i].describe()));
      end
    endfunction

  endclass

endpackage
