Paju-FRT interface
==================

Paju-FRT (frt_top) tracks the reassembly of fragmented IP datagrams. The
packet parser offers one fragment descriptor per cycle on the descriptor
stream. Every accepted descriptor gets exactly one verdict on the verdict
port, eight clk cycles after its acceptance. Datagrams that complete, expire
or are dropped are reported on the completion stream, which also carries the
answers to configuration packets.

All ports except ref_clk, ref_rst_n and the test ports are synchronous to the
rising edge of clk. A transfer on a valid/ready stream takes place at a
rising edge of clk at which valid and ready are both high.

Ports
-----

============== ===== ====== ===================================================
port           dir   width  use
============== ===== ====== ===================================================
clk            in    1      core clock, 870 MHz (base) or 900 MHz (revision)
rst_n          in    1      core reset, active low, asynchronous to clk
ref_clk        in    1      timebase reference, 125 MHz, asynchronous to clk
ref_rst_n      in    1      timebase reset, active low, asynchronous
desc_valid     in    1      descriptor offered
desc_ready     out   1      descriptor can be accepted (a register output)
desc_data      in    176    descriptor or configuration packet
verdict_valid  out   1      verdict presented, for one cycle
verdict_data   out   16     verdict
cpl_valid      out   1      notice or answer offered
cpl_ready      in    1      the policy engine takes the notice
cpl_data       out   136    notice or answer
scan_en        in    1      scan shift enable, 0 in functional mode
scan_in        in    17     scan chain inputs
scan_out       out   17     scan chain outputs
============== ===== ====== ===================================================

The verdict port has no ready. The policy engine takes one verdict in every
cycle. verdict_data and cpl_data are zero in every cycle in which their valid
is low.

Descriptor
----------

desc_data[175] selects between a fragment descriptor (0) and a configuration
packet (1).

================= =========== ================================================
field             bits        meaning
================= =========== ================================================
key               127:0       datagram key (source, destination, ID, protocol)
offset            140:128     fragment offset in 8-byte units
length            156:141     fragment length in bytes (IP payload)
more_fragments    157         MF flag: more fragments follow
protocol          165:158     IP protocol number
tag               174:166     parser's reference, returned in the verdict
config            175         0 for a descriptor
================= =========== ================================================

The key is opaque to the tracker. Two descriptors belong to the same datagram
exactly when their keys are equal.

Configuration packet
--------------------

================= =========== ================================================
field             bits        meaning
================= =========== ================================================
data              63:0        write data
address           71:64       register address
opcode            75:72       0 read, 1 write, 2 flush, 3 rekey
(unused)          165:76      ignored
tag               174:166     returned in the verdict and the answer
config            175         1
================= =========== ================================================

Opcodes 4 to 15 are treated as a read of the given address. Every
configuration packet gets a verdict with code configuration and, later, one
answer on the completion stream.

Verdict
-------

================= =========== ================================================
field             bits        meaning
================= =========== ================================================
tag               8:0         the descriptor's tag
code              12:9        verdict code, below
slice             15:13       slice that handled the descriptor (0 for code 8)
================= =========== ================================================

==== ================= ====== ========================================================
code name              hit    effect on the table and the completion stream
==== ================= ====== ========================================================
0    stored            yes    fragment merged into the key's open entry
1    new entry         no     an entry is opened for the key, holding this fragment
2    complete          yes    entry freed, complete notice queued
3    overlap           yes    entry freed, dropped notice queued
4    tiny              yes    entry freed, dropped notice queued
5    slot overflow     yes    entry freed, dropped notice queued
6    malformed         yes    entry freed, dropped notice queued
7    slow path         no     the set is full; nothing stored, nothing queued
8    configuration     n/a    the descriptor was a configuration packet
9    whole             no     a datagram in one piece; nothing stored, nothing queued
10   tiny miss         no     tiny fragment with no entry; nothing stored, nothing queued
11   malformed miss    no     malformed fragment with no entry; nothing stored, nothing queued
==== ================= ====== ========================================================

Codes 12 to 15 are never produced. An entry is opened only by verdict code 1,
and every opened entry is closed exactly once, by a notice on the completion
stream or by the answer to a flush or rekey. A verdict with no entry (codes
7, 9, 10 and 11) never queues a notice.

After a slow-path verdict the policy engine handles every fragment of that
datagram in the slow path, whatever verdict the later ones get. The parser
still offers those fragments to the tracker, so a later one can open an entry
that cannot complete. That entry holds its way until it expires or is dropped,
and its notice closes it as usual.

Completion stream
-----------------

================= =========== ================================================
field             bits        meaning
================= =========== ================================================
payload           127:0       the key, or the answer below
kind              129:128     0 complete, 1 expired, 2 dropped, 3 answer
slice             132:130     slice that queued the notice (0 for an answer)
(spare)           135:133     zero
================= =========== ================================================

Answer payload:

================= =========== ================================================
field             bits        meaning
================= =========== ================================================
value             63:0        register value (after the write for opcode 1), 0 for opcodes 2 and 3
address           71:64       the packet's address
opcode            75:72       the packet's opcode
tag               84:76       the packet's tag
(zero)            127:85      zero
================= =========== ================================================

A notice closes the oldest open entry of its key. A key never has more than
one entry in the table, but a key can have an old entry whose notice is still
queued and a new one at once.

Classification
--------------

Lengths are in bytes and offsets and interval ends in 8-byte units. For a
fragment with offset o, length n and more-fragments flag m, the end in bytes
is e = 8o + n. Its interval is [o, f), with f = e / 8 when m = 1 and f = ceil(e
/ 8) when m = 0.

A fragment is malformed when n = 0, when m = 1 and n is not a multiple of 8,
or when e > 65,515. A datagram is at most 65,535 octets including its header,
which is at least 20 octets (RFC 791, section 3.1, Total Length), so no legal
fragment's payload ends past octet 65,515. With an entry it is also malformed
when m = 1 and the final end is known and f exceeds it, when m = 0 and the
final end is known and f differs from it, and when m = 0 and f is less than
the largest stored end.

A fragment is tiny when o = 0, m = 1 and n is below the tiny threshold for
its protocol (TINY.tcp for protocol 6, TINY.other for any other), and also when
the protocol is 6 and o = 1 (RFC 1858, section 3).

An entry holds up to four covered intervals, kept sorted and disjoint, and the
final end once a fragment with m = 0 has been stored. A fragment overlaps the
entry when its interval shares a unit with a stored interval. Intervals that
touch are joined, so the fragment can join with zero, one or two of them.
Slot overflow is a fragment that would leave five intervals. The datagram is
complete when the final end is known and the intervals are the single
interval [0, final end).

For a fragment whose key has an entry (a hit), the first that applies of
malformed, tiny, overlap, slot overflow, complete and stored is the verdict.
For a miss, the first that applies of malformed miss, tiny miss, whole (o = 0
and m = 0), new entry (a free way exists in the set) and slow path is the
verdict.

A new entry is stamped with the current epoch and stores the fragment's
interval and, when m = 0, the final end f.

Aging
-----

The timebase advances a 4-bit epoch every (EPOCH.divider + 1) periods of 512
ns. An entry's age is the current epoch minus its stamp, modulo 16. An entry
whose age has reached TIMEOUT.epochs (1 to 8) is due. The sweeper of each
slice visits its sets in turn and frees due entries, one a visit, queueing an
expired notice for each. A due entry can still take fragments until the
sweeper reaches it. A full sweep takes 128 visits plus one for each due entry,
at most 128 x (WAYS + 1) = 512 visits that count (below).

A slice makes a visit in each cycle that it has no descriptor. It asks for a
forced idle cycle (desc_ready falls for one cycle) only when its sweep falls
behind a deadline, kept as a debt of visits:

- one visit falls due every 64 cycles, and adds one to the debt;
- each visit that counts takes one off, down to zero: a visit counts when it
  reaches the sweeper's current set and either finds no due entry, and so
  moves the sweeper on, or frees one, for which it needs room for an expired
  notice;
- the debt stops at its bound of 255, and when the debt stands at 255 after a
  visit has fallen due the slice asks for one forced idle cycle.

A forced idle cycle is one in which nothing is accepted, so every slice's
first stage is free three edges later (six after the request). Its visit
counts, or one just ahead of it that moved the sweeper on did, before the next
visit falls due, unless it needs room for a notice and finds none, or a
TIMEOUT or TINY write fills the free cycle with its settings operation. A
visit without room frees nothing and the debt stays, so a forced idle cycle
comes with every visit that falls due until one counts. While cpl_ready is
high and visits find room, no visit that falls due is lost at the bound, so
in any stretch of T x 64 cycles at least T - 255 visits count. A due entry is
then freed within 512 counted visits of falling due, that is within
(512 + 255 + 1) x 64 + 8 = 49,160 cycles, plus 64 cycles for each TIMEOUT or
TINY write in that time. Entries that open and fall due in the set where the
sweeper stands add at most WAYS counted visits for each epoch advance, at most
24 visits (1,536 cycles) in that time, and the margin to eight epochs (7,856
cycles at 870 MHz) covers them. EPOCH.divider is at least 15, so that eight
epochs (57,016 cycles at 870 MHz, 58,982 at 900 MHz and 62,259 at 950 MHz)
are longer than that, and while cpl_ready is high an age is never seen to
wrap. A write of a smaller divider stores 15. An entry is never freed before
its age reaches the timeout.

A slice whose debt stands below 255 - D asks for no forced idle cycle for D x
64 cycles, whatever it receives. Free cycles pay the debt off at one counted
visit in every four free cycles or better, so about 1,020 free cycles clear a
full debt, and a slice with four free cycles in every 64 never adds to it.
Ordinary traffic spread over the slices gives each slice most cycles free, so
its debt stays at two or less. A stream of back-to-back descriptors into one
slice alone then meets no forced idle cycle for at least 252 x 64 = 16,128
cycles, which holds every fragment of the largest datagram (8,190 fragments: 8
bytes at offsets 0 to 8188 and 3 bytes at offset 8189), and after that at most
one forced idle cycle in every 64 cycles. A second largest datagram straight
after the first therefore meets forced idle cycles in its last 252 fragments
or so.

Configuration registers
-----------------------

Registers are 64 bits wide. Reads of unused bits and unused addresses return
zero, and writes to them are ignored.

======= =============== ====== =============================== ========================================
address name            access fields                          reset value
======= =============== ====== =============================== ========================================
0x00    ID              RO     [23:0] 0x465254, [31:24] WAYS   0x03465254
0x01    TIMEOUT         RW     [2:0] epochs minus one          3 (4 epochs)
0x02    EPOCH           RW     [23:0] divider, at least 15     0x0FFFFF (about 0.54 s an epoch)
0x03    TINY            RW     [7:0] tcp, [15:8] other (bytes) tcp 20, other 8
0x04    CREDITS         RO     [4s+3:4s] credits of slice s    12 each (0x0000_0000_CCCC_CCCC)
0x05    EPOCH_NOW       RO     [3:0] current epoch             0
0x08    SECRET0         RW     [63:0] staged secret bits 63:0  default secret bits 63:0
0x09    SECRET1         RW     [63:0] staged secret 127:64     default secret bits 127:64
0x0A    SECRET2         RW     [8:0] staged secret 136:128     default secret bits 136:128
0x10+c  VERDICTS_c      RO     [31:0] verdicts with code c     0 (c = 0 to 11)
0x1C    COMPLETE        RO     [31:0] complete notices         0
0x1D    EXPIRED         RO     [31:0] expired notices          0
0x1E    DROPPED         RO     [31:0] dropped notices          0
======= =============== ====== =============================== ========================================

Statistics counters wrap at 2^32 and are cleared only by rst_n. They count at
the ports: a verdict when it is presented, a notice when it is transferred. A
read includes every verdict presented up to and including the cycle that
follows the packet's acceptance edge, and every notice transferred at or
before that edge. CREDITS reads 12 for every slice when the
tracker is idle and the completion stream has drained, which is how a
testbench sees that no credit was lost; while operations are in flight each
field is at most 12 and otherwise free.

The default secret is the first 137 bits of the byte string
6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b4, most significant bit first,
so secret[136] is bit 7 of the first byte and secret[0] is bit 7 of the
eighteenth byte. SECRET2, SECRET1 and SECRET0 then reset to 0xDA,
0xB4ADB44AB61D8482 and 0xCE4A7A87471F61A1.

Opcodes
-------

======= =========== ===========================================================
opcode  name        effect
======= =========== ===========================================================
0       read        answers the register's value
1       write       writes the register, answers the value read back after it
2       flush       empties every slice's table
3       rekey       loads the staged secret into the hash, then flushes
======= =========== ===========================================================

A write to TIMEOUT or TINY reaches the slices in order with the descriptors
around it: descriptors accepted before the packet use the old value, and those
accepted after it the new one. Writes to SECRET0 to SECRET2 change only the
staged copy. The hash uses a new secret only after a rekey, so live entries
are never rehashed.

Flush and rekey
---------------

A flush or rekey frees every entry of every slice without a notice. Its answer
closes every entry that is open at that time. desc_ready stays low from the
cycle after the packet's acceptance until the answer has been transferred, and
the answer is transferred after every notice queued before the packet.
Notices after the answer belong to entries opened after it.

Ordering
--------

======================================== ==========================================================
requests that meet                       outcome
======================================== ==========================================================
fragments of one key, 1 to 4 apart       each sees the table as left by every earlier descriptor
two keys in one set                      each is looked up and allocated as if alone, in order
sweep and descriptor on one entry        in the order in which they reach the slice
a key's notice and its next entry        a notice can follow the verdict that opened the next
                                         entry; it still closes the older entry
notices of one slice                     in the order in which they were queued
notices of different slices              free
answers against notices                  free, except that a flush or rekey answer comes last
answers                                  in acceptance order (so a flush or rekey answer also
                                         follows every earlier answer)
verdicts                                 in acceptance order, each exactly eight cycles later
configuration write and descriptors      in acceptance order
======================================== ==========================================================

Each slice applies its operations, descriptors and sweeper visits alike, one
at a time in the order in which they enter the slice. A descriptor therefore
sees every earlier descriptor of its key, whatever the distance between them.

Flow control
------------

desc_ready is the output of a register. It is high only while all of the
following hold:

- the tracker is out of reset and no table clear is running;
- no flush or rekey is pending;
- no configuration packet was accepted at the previous edge;
- no forced idle cycle is due;
- every slice has at least three credits;
- the configuration answer buffer has room for at least two answers.

A descriptor that is accepted never waits inside the tracker, and its verdict
is presented exactly eight cycles after the edge of its acceptance. The
tracker sustains one descriptor per cycle while cpl_ready stays high and no
slice receives more than its share of completing datagrams. A stream of
descriptors into one slice alone (one large datagram, say) is accepted at one
descriptor a cycle for at least 16,128 cycles from any state that ordinary
traffic leaves, which covers every fragment of a datagram cut into the most
fragments that a legal datagram can have (8,190, Aging), and after that at 63
descriptors in 64 cycles or better (Aging). The slice raises idle_request at
the edge that leaves its debt at the bound after a visit has fallen due, the
band's register passes it on at the next edge, and desc_ready falls at the
edge after that.

desc_valid may fall again without a transfer. The completion stream keeps
cpl_valid and cpl_data stable until the transfer. cpl_ready may change at any
edge. While cpl_ready stays high, every notice and answer is transferred
within 512 cycles of being queued.

Resets
------

rst_n and ref_rst_n are asynchronous inputs, each synchronized by two
registers in its own domain. The logic behind them uses synchronous resets.

========== ===================== ================================================================
reset      minimum length        effect
========== ===================== ================================================================
rst_n      16 cycles of clk      clears the core: pipelines, queues, credits, configuration
                                 registers, statistics and the epoch; then every slice clears
                                 its table, and desc_ready rises at edge r+138 (r+139 when the
                                 synchronizer takes one more edge)
ref_rst_n  4 cycles of ref_clk   stops the timebase; the epoch holds its value and never makes
                                 a false tick; nothing else changes
========== ===================== ================================================================

Both clocks must run during a reset. Count the first rising edge of clk
after rst_n falls as edge 1 and the first after it rises as edge r. desc_ready
falls at edge 3, so edge 3 is the last at which a descriptor can be accepted.
The core's registers are reset at edges 4 to r+2, and edge r+3 is its first
working edge. verdict_valid and cpl_valid are low from edge 4, and desc_ready
stays low until the table clear ends. The synchronizer can take one more
edge when rst_n changes within the setup window of an edge. Verdicts due in
cycles 1 to 3 are still presented, and a notice offered before edge 4 is
transferred as usual; everything else in flight at the reset is dropped, and
the reset closes every open entry. The first epoch tick after ref_rst_n rises
comes 65 to 67 ref_clk cycles later (the reset synchronizer, a full prescaler
period and the level's synchronizer).

Test
----

scan_en selects shift. In shift mode both clocks run at 100 MHz. Chains 0 to
15 run through the clk domain (chain 2s and 2s+1 pass through slice s), and
chain 16 through the ref_clk domain. In functional mode scan_en must be 0 and
scan_out is unspecified. Shift also writes the register files, because
scan_en opens their write clocks, so rst_n and ref_rst_n must be asserted
for their minimum lengths after shift and before any descriptor. The clear
after reset then rewrites every state word.
