package frt_tb_pkg;

  localparam int UDP = 17;
  localparam int TCP = 6;
  localparam int ICMP = 1;

  // xorshift64*, to draw the same stimulus for a seed in every simulator
  class frt_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] bits128();
      return {next(), next()};
    endfunction
  endclass

  function automatic logic [175:0] fragment(logic [127:0] key, int offset, int length, bit more, int protocol);
    logic [175:0] data = '0;
    data[127:0] = key;
    data[140:128] = 13'(offset);
    data[156:141] = 16'(length);
    data[157] = more;
    data[165:158] = 8'(protocol);
    data[175] = 1'b0;
    return data;
  endfunction

  function automatic logic [175:0] packet(int opcode, int address, logic [63:0] value);
    logic [175:0] data = '0;
    data[63:0] = value;
    data[71:64] = 8'(address);
    data[75:72] = 4'(opcode);
    data[175] = 1'b1;
    return data;
  endfunction

  // datagram fragments in send order
  class frt_datagram;
    logic [127:0] key;
    int protocol;
    int offsets[$];
    int lengths[$];
    bit mores[$];
    int sent;

    function new(frt_random random, logic [127:0] key, int protocol, int pieces);
      int units;
      int cuts[$];
      int order;
      int low_cut;
      this.key = key;
      this.protocol = protocol;
      sent = 0;
      // TCP cuts start at unit 3, so the first fragment is never tiny and no cut lands on offset 1
      low_cut = protocol == TCP ? 3 : 1;
      units = random.range(pieces + low_cut + 1, 48);
      while (cuts.size() < pieces - 1) begin
        int cut = random.range(low_cut, units - 1);
        bit fresh = 1;
        foreach (cuts[i]) if (cuts[i] == cut) fresh = 0;
        if (fresh) cuts.push_back(cut);
      end
      cuts.sort();
      cuts.push_front(0);
      cuts.push_back(units);
      for (int i = 0; i < pieces; i++) begin
        offsets.push_back(cuts[i]);
        lengths.push_back(8 * (cuts[i + 1] - cuts[i]));
        mores.push_back(1);
      end
      lengths[pieces - 1] -= random.range(0, 7);
      mores[pieces - 1] = 0;
      order = random.below(3);
      if (order == 1) begin
        offsets.reverse();
        lengths.reverse();
        mores.reverse();
      end else if (order == 2) begin
        for (int i = pieces - 1; i > 0; i--) begin
          int j = random.range(0, i);
          int held_offset = offsets[i];
          int held_length = lengths[i];
          bit held_more = mores[i];
          offsets[i] = offsets[j];
          lengths[i] = lengths[j];
          mores[i] = mores[j];
          offsets[j] = held_offset;
          lengths[j] = held_length;
          mores[j] = held_more;
        end
      end
    endfunction

    function bit done();
      return sent >= offsets.size();
    endfunction

    function logic [175:0] take();
      logic [175:0] data = fragment(key, offsets[sent], lengths[sent], mores[sent], protocol);
      sent++;
      return data;
    endfunction
  endclass

endpackage
