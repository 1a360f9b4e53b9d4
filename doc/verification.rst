Paju-FRT verification plan
==========================

The top-level testbench (frt_tb) drives one instance of frt_top, named dut,
at its ports only. A reference model (package frt_model_pkg) holds the hash,
the tables of the eight slices, the configuration registers, the statistics
and the timebase, and is written from the Paju-FRT interface and the Paju-FRT
specification alone. Every verdict, notice and answer that leaves the tracker
is compared with the model, and every input rule of the interface is checked
in every run. A run ends with BENCH PASS, or with the first error and BENCH
FAIL.

Testbench
---------

clk takes its period from ``+period_ns`` (1.1494 ns when absent), rounded to
whole picoseconds, and ref_clk runs at 8 ns. Edge n is the n-th rising edge
of clk. The testbench samples every output and drives every input at the
falling edge of clk, so that a descriptor offered while desc_ready is high is
accepted at the next edge, and a notice offered while cpl_ready is driven
high is transferred there.

Stimulus is a queue of descriptors, configuration packets and idle cycles.
The head of the queue stays offered until it is accepted, so desc_valid is
high in every cycle in which the queue is not empty. Tags are issued in turn,
which keeps the tags of outstanding answers distinct. cpl_ready follows one of
three policies, held high, held low or high with a set probability in each
cycle. Keys for a chosen slice and set are built from the linear form of the
hash under the active secret, so hazards in one set need no search.

Random choices come from a xorshift generator seeded by ``+seed``, so every
simulator draws the same stimulus for a seed. Each run has a watchdog.

Reference model
---------------

The model takes each descriptor at its acceptance, with the secret, TINY and
TIMEOUT values in force at that edge, and applies it to its table when the
verdict is presented. The verdict's code then tells whether the sweeper freed
a due entry ahead of the descriptor, because the hit codes (0, 2 to 6) and the
miss codes (1, 7, 9 to 11) are disjoint.

================================ ===============================================================
item                             check
================================ ===============================================================
verdict                          tag, code and slice as the classification rules give, exactly
                                 eight edges after acceptance, one for every accepted packet,
                                 verdict_data zero while verdict_valid is low
notice from a descriptor         kind and key, in queue order within its slice, closing the
                                 oldest open entry of its key
expired notice                   only for an entry whose age may have reached the timeout,
                                 after every notice queued ahead of the earliest sweep that
                                 could free it, and before every notice queued after a
                                 descriptor that found it freed
answer                           opcode, address and tag of an outstanding packet, value as
                                 the register model gives, bits 127:85 and the slice zero
statistics                       exact, counting verdicts loaded up to the acceptance edge and
                                 transfers at or before it
EPOCH_NOW                        within the epochs that the timebase windows allow
CREDITS                          0x0000_0000_CCCC_CCCC when no slice operation was accepted in
                                 the 16 edges before and every notice has been transferred,
                                 otherwise no slice above 12
flush and rekey answer           value 0, after every earlier verdict and every notice queued
                                 before the packet; it closes every entry still open
entry life                       every opened entry closed exactly once, by its notice, by a
                                 flush or rekey answer, or by a core reset
sweep order                      expired notices of one slice for entries that fell due together
                                 come from their sets in turn, starting anywhere
completion path                  cpl_valid and cpl_data after every edge, cycle by cycle, against
                                 a model of the slice queues, the merges and the centre (below)
register file enables            read and write enables of the 96 macros, once a cycle (below)
================================ ===============================================================

Completion path
~~~~~~~~~~~~~~~

The model (class frt_chain) steps the completion path edge by edge: each
slice queue, the merge beside each slice with its head and skid entries and
its round robin between the slice and the chain behind it, the centre's round
robin over west, east and the answer buffer (starting from the source after
the last one served), its output register and skid entry, and the answer
buffer. Every merge's readies are registers, granted a cycle ahead. A notice
enters its slice queue at the edge that loads S3, six edges after its
descriptor's acceptance, and an answer enters the buffer two edges after its
packet's. The testbench gives it cpl_ready at every edge and compares
cpl_valid and cpl_data with it after every edge (an answer's value aside,
which the register model judges), two edges behind the ports, because a
notice is known from its verdict two edges after it is queued. The order of
notices from different slices is free at the interface; this check holds the
arbitration to the order that the chain's round robin gives.

The sweeper's position cannot be seen at the ports, so the check holds from
each core reset until an entry may fall due, and the run's notices are judged
by order alone from then on until the next core reset. A flush or rekey
answer waits for the table clear, so the check stops at such a packet and
takes the path up again when its answer leaves the centre, with the path
otherwise empty. Each run prints the number of edges judged this way.

Register file enables
~~~~~~~~~~~~~~~~~~~~~

The macro model (model/fakeregfile_128x64.sv) records the pins of each
instance at every rising edge, placed by slice, way and macro from its
instance path (an instance whose path does not give them is left out). The
testbench judges them at each falling edge, and counts a failure as an error:

- a slice reads all twelve of its macros at one address, or none: a
  descriptor or a sweeper visit reads every way's key and state words;
- no slice reads while it clears its table, from 8 to 120 edges after the
  core's first working edge w (the clear takes 128 cycles, one set a cycle);
- each word (key or state) is written in both halves at once, at one address;
- a key is written only when an entry is opened: beside a state write of the
  same way and address that writes a valid word where the stored word was not
  valid.

An enable that is wrong in these ways changes no output, only the power, so
no comparison at the ports can see it.

The timebase is a set of possible (epoch, divider count) states. The
testbench supplies a window for each tick, from 512 ns x k after ref_rst_n
rises to 48 ns plus 16 clk cycles later, and the model advances the set only
within a window. The first window after a release therefore opens 64 ref_clk
cycles after it, as the interface requires. A window that meets a ref_rst_n
assertion may or may not bring its tick, and one that ends during a core
reset brings none. A read of EPOCH_NOW taken outside every window narrows the
set to the value read.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

Each macro's write clock (wclk) is gated by its write enable through the
kit's clock gate (frt_clock_gate, with scan_en as the test enable), and its
read clock (rclk) is tied to clk. The monitor checks/macro_clocks.sv is
compiled beside the testbench as a second top and reaches the 96 macros by
hierarchical reference. From time 0 of the workload run (seed 1), so that the
table clear after the reset is included, it counts for each macro the clk
cycles, the cycles in which wen_in and ren_in are high at the rising clk edge,
the rising edges of wclk and rclk, and two faults:

=============== ============================================= =================
count           condition                                     effect
=============== ============================================= =================
open gate       a wclk edge while wen_in is not high          power only
closed gate     a cycle with wen_in high and no wclk edge     a lost write
=============== ============================================= =================

The write enables are unknown for the first cycles of the reset (one for the
key macros, six for the state macros), and the gated clock then rises to X.
Such a cycle is counted as unknown rather than as an edge, and an unknown
enable or write clock while rst_n is high is a failure. ``make
check-macro-clocks`` prints a row for each macro, the sums of slice 0 and of
all slices, and one PASS or FAIL line. It fails on an open or closed gate, on
a run that does not end with BENCH PASS, on a cycle count that differs from
the bench's FIGURE cycles, and on a missing count.

The check was run at commit b6d74dc, whose RTL is that of commit 043485e, and
on a copy of commit 7d20bc3 (wclk tied to clk) with the check's files copied
in. Both runs take 3,336 cycles and see the same enables, 13,754 write cycles
over the 96 macros:

=================== ============ ========= =========== =======
RTL                 wclk edges   open      closed      verdict
=================== ============ ========= =========== =======
7d20bc3, ungated    320,256      306,502   0           FAIL
043485e, gated      13,754       0         0           PASS
=================== ============ ========= =========== =======

Every macro reads in 3,167 cycles (94.93%), and the write duties are these:

============ ============ ============ ============ ============
macro        slice 0,     slice 0,     slice 0,     all slices,
             way 0        way 1        way 2        mean
============ ============ ============ ============ ============
key_hi, lo   2.28%        0.03%        0.00%        0.95%
state_hi, lo 12.44%       3.90%        3.84%        7.64%
============ ============ ============ ============ ============

The 128 writes of the table clear alone give a state macro 3.84%. Over all
macros the write duty is 3.75% in slice 0 and 4.29% in all slices, so the
gate removes about 96% of the write clock's edges in this run. scan_en is
held at 0, so the gates' test enable is not exercised.

Port rules
~~~~~~~~~~

============================================== ===========================================
rule                                           check
============================================== ===========================================
desc_ready after a configuration packet        low in the following cycle
desc_ready during a flush or rekey             low from the cycle after acceptance until
                                               the answer is transferred
cpl_valid and cpl_data                         unchanged until the transfer, cpl_data zero
                                               while cpl_valid is low
forced idle cycle                              desc_ready low for no other reason only
                                               three edges after a visit falls due, with
                                               a slice's debt possibly at 254 or more
sweep deadline                                 a slice whose debt surely stands at 255
                                               when a visit falls due has the acceptance
                                               three edges later refused, and no slice
                                               receives operations in 16,392 edges in a
                                               row
core reset, edge 1 after rst_n falls           desc_ready low from edge 3, verdict_valid
                                               and cpl_valid low from edge 4
core reset release, first working edge w       desc_ready low until edge w + 128 at least
                                               (128 sets cleared one a cycle), high again
                                               by edge w + 400
unknown values                                 none on desc_ready, verdict_valid and
                                               cpl_valid after edge 3
============================================== ===========================================

Sweep deadline
~~~~~~~~~~~~~~

The forced idle cycle follows the sweep deadline of the Paju-FRT interface,
Aging: a slice owes one visit every 64 cycles, pays one with each visit that
counts, and asks for a forced idle cycle when a visit falls due with its debt
at 255. Neither the debt nor the sweeper's position can be seen at the ports,
so the model keeps an upper and a lower bound of each slice's debt, stepped at
the slice's own edges as the Paju-FRT specification (Sweeper, Pipeline) places
them. These rules replace the earlier one, under which no slice could receive
operations in 72 edges in a row, because the specification's forced idle rule
changed with the sweeper (commit ab95b20). Under the earlier rule classify
seed 3, credits seed 5 and one_slice seed 14 failed on the new sweeper alone.

================================= ==================================================
event                             edge
================================= ==================================================
a visit falls due                 w + 65 + 64k after a core reset whose first
                                  working edge is w (two band registers, then 63
                                  counts of the timer)
visit of a free acceptance edge a moves the debt at a + 7 (S0 at a + 3, S2 at a +
                                  5, the count registered at a + 6); the edge is
                                  free when no operation for the slice was
                                  accepted at it
request at debt edge d            refuses the acceptance at d + 3
================================= ==================================================

The lower bound lets the visit of every free acceptance edge pay one, since
no visit pays more. The upper bound takes every visit that falls due and lets
a visit pay only when it surely counts: the slice cannot hold two expired
notices (at most one of its entries may be due, or is known to be freed,
without its notice having been transferred), and no other paying visit lies
within the three edges before it, because a visit that enters S0 within three
edges after one that moved the sweeper on reads the old set. Both bounds stand
at zero from a core reset, and the lower one also from a flush's acceptance,
until the table clear has surely ended (desc_ready's first rise after a reset,
the transfer of the flush answer). The upper bound is set to zero eight edges
after a flush is accepted, by which time the sweeper is in clear mode, and
lets no visit pay until ten edges after that end.

A cycle in which desc_ready is low is taken as a forced idle cycle when no
other condition of the Paju-FRT interface, Flow control, can hold: no reset or
table clear, no flush or rekey outstanding or answered in the four edges
before, no configuration packet accepted at the edge before, at most two
answers outstanding, and at most 9 credits out in every slice. The credits out
are the operations accepted two to eight edges before, whose credit_op has not
yet reached the counters (Paju-FRT specification, Completion queue and
credits), and the slice's credited notices not yet transferred. A forced idle
cycle must refuse the acceptance three edges after a visit fell due, and some
slice's upper bound must then stand at 254 or more. The margin of one covers a
paying visit that the upper bound places up to three edges late.

A slice whose lower bound stands at 255 after a visit falls due has surely
asked for a forced idle cycle, so the acceptance three edges later must be
refused. The old rule's count stays as a backstop at the deadline's length:
no slice receives operations in (255 + 1) x 64 + 8 = 16,392 edges in a row.
Every run applies these rules and prints its number of forced idle cycles
and the highest upper bound that any slice reached.

Runs
----

Each run is selected by ``+test`` and ``+seed``. The review cases are those
of the Paju-FRT design review.

================ ==== ======================================================== ====================================== ===========
run              seed drives                                                   checks beyond the model                review
================ ==== ======================================================== ====================================== ===========
workload         1    about 3,000 fragments of interleaved datagrams (2 to 6   FIGURE descriptors_per_cycle at least
                      fragments, in, reversed and shuffled order, back to      0.99, FIGURE latency_max_cycles at
                      back), desc_valid and cpl_ready always high              most 14 and exactly 8
hazards          2    one key at distances 1 to 6 with idle, same-slice and    codes written by hand for every        C3
                      same-set fillers, a full set and the slow path beyond,   fragment
                      allocation 1 to 4 cycles after a free, in every slice
                      misses that write nothing followed 1 to 3 cycles later
                      by the same key and by another of its set, two and three
                      keys of one set interleaved
classify         3    every code, hit and miss; each malformed case, payload   codes written by hand                  R6, C2
                      past octet 65,515 among them (ends 65,516 and past, as a
                      miss and closing an entry); tiny for TCP, other
                      protocols and TCP offset 1, overlap, slot overflow, in
                      every slice four slots with one ending at each power of
                      two, a hit on each way of one set whose second slot
                      starts at 256, complete in and out of order, a TINY
                      write between descriptors
aging            4    divider 15, keys one epoch apart made due one at a time  every key's entry swept, every entry   R1, R2, R12
                      by lowering TIMEOUT, a fragment 1 to 4 cycles behind the expired within the bound, sweep order
                      sweep (three rounds); cpl_ready low for three epochs
                      with 48 due entries; expiry across the wrap of the epoch
                      past 15
credits          5    notices from the two end slices alone after power-up,    CREDITS idle after each phase, sweep   R1, R3
                      notices out of one slice back to back, random cpl_ready  order, as full_queue
                      into one slice, a slice busy in every cycle, expiries
                      and completions into every slice while cpl_ready is low
                      across the epoch's advance, in two slices a set whose
                      only due way is way 2, then the full queue of run
                      full_queue in the east end slice (7)
config           6    every register's reset value, writes with unused bits,   values written by hand                 R5
                      writes to read-only and unused addresses, opcodes 4 to
                      15, 12 reads back to back with cpl_ready low, statistics
                      read within traffic
flush            7    flushes and rekeys with a descriptor in every cycle      a staged secret leaves the hash alone, R4, C1
                      around them, ten complete notices held behind cpl_ready  keys hash with the new secret after
                      low at a flush, rekey to a random secret                 the rekey
backpressure     8    datagram streams and disordered fragments under          order within each slice, every notice
                      cpl_ready high in 8% to 90% of cycles                    once
reset_core       9    the shortest rst_n in mid-traffic, three times, once     the first descriptor accepted at the
                      after the epoch has moved and once 0.05 of a period      first edge desc_ready allows;
                      after a falling edge; a fourth after the last word       registers, statistics, epoch and table
                      served was an answer                                     as after power-up; the first advance
                                                                               16 ticks after the reset
reset_ref        10   the shortest ref_rst_n at each of the 64 prescaler       no early, false or lost tick, traffic  R11, C4
                      phases, counted from the lap after a release, with       unaffected
                      traffic and EPOCH_NOW read every 150 cycles and every 3
                      cycles where the epoch may advance
reset_both       11   both resets at their shortest, together, core first and  the first advance after each reset 16  R11
                      ref first, after random traffic, at offsets -3 to +2     ticks later
                      cycles from the cycle in which a tick reaches EPOCH_NOW
random           12   a random mix of streams, disordered fragments, flushes,  as the model
                      rekeys, TINY and TIMEOUT writes, reads, a ref_rst_n and
                      a rst_n pulse, past the first epoch advance
full_queue       13   right after power-up, in the west end slice (0):         the chain's closers all admitted; the
                      cpl_ready low, closing fragments that fill the chain     third due entry still open; a full
                      between the slice and the output, three entries of one   reserve holds no descriptor back;
                      set due at the next advance, a fragment on the third     exactly 11 closers admitted beside the
                      behind the sweeper's visit to its set, then closing      dropped notice (14 entries queued);
                      fragments until the slice's credits run out; cpl_ready   desc_ready low for 200 cycles, high
                      high again                                               within 64 after cpl_ready rises; the
                                                                               slice's notice kinds in queue order;
                                                                               CREDITS idle
one_slice        14   2,000 descriptors of the workload's traffic, then with   FIGURE one_slice_descriptors_per_cycle F4
                      no gap every fragment of a largest datagram into one     1.0000 and FIGURE
                      slice (8,190 fragments: 8-byte UDP fragments at offsets  one_slice_forced_idle_cycles 0: every
                      0 to 8188, 3 bytes at 8189) and eight datagrams of 400   descriptor of the one-slice stream
                      to 800 fragments in two other sets of the slice, four    accepted in the cycle it is offered
                      open at a time, each in order, all queued ahead of the
                      table clear, desc_valid and cpl_ready always high
deadline         15   +slice=2; divider 15 and TIMEOUT 1 epoch; 44 entries in  the first forced idle cycle at least   F4, R12
                      20 other sets of the slice (12 sets full) and 4 in every 16,128 cycles into the saturation,
                      other slice, then in-order datagrams of 2,000 to 8,189   then forced idle cycles exactly 64
                      fragments into four sets of the slice, one in every      apart and every refusal one of them;
                      cycle, until every due entry is freed and 32 forced idle every expired notice within 49,416
                      cycles have come; one free cycle in 16 for 1,024 cycles; cycles of its entry falling due; no
                      a flush, 4,000 fragments; TIMEOUT 8 epochs and slice 6   forced idle cycle from 128 cycles into
                      busy for 3,000 cycles, free for 400, busy for 15,000;    the sparse stretch; no refusal after
                      TIMEOUT 1 epoch, 14 entries in every slice and cpl_ready the flush nor in slice 6's second
                      low for 18,000 cycles after the advance                  saturation; with every reserve full,
                                                                               forced idle cycles from 17,408 cycles
                                                                               after the advance at the latest,
                                                                               exactly 64 apart
hazards_classify 2    hazards' phase, a flush, then classify's phase           as hazards and classify                C3, R6, C2
config_flush     6    config's phase, TIMEOUT, TINY and the staged secret      as config and flush                    R5, R4, C1
                      written back to their reset values, a flush, then
                      flush's phase
================ ==== ======================================================== ====================================== ===========

The findings R7 to R10 concern the floorplan and the supply grid, and no run
covers them.

Sign-off takes twelve runs at most, and its bench list (design.json and
designs/frt_slice.json) holds these twelve: workload, hazards_classify, aging,
credits, config_flush, backpressure, reset_core, reset_ref, reset_both,
random, one_slice and deadline, with the seeds of the table and deadline with
``+slice=2``. hazards and classify, and config and flush, each run as one
entry, whose phases keep every check and scenario of the two runs. The flush
between the phases gives the second phase the empty tables that its
hand-written codes assume, and config_flush first writes TIMEOUT, TINY and
the staged secret back to their reset values, which flush's phase meets after
a power-up. The draws of each second phase differ from those of its own seed.
The four single runs and full_queue stay callable through the simulator, for
example ``make sim TEST=classify SEED=3``. The Makefile passes no ``+slice``,
so ``make sim TEST=deadline SEED=15`` saturates the slice that the seed draws
(slice 4).

The twelve runs of the bench list take 21.7 s of processor time in Verilator
at the base clock, as sign-off's bench ran them four at a time at commit
adab78a:

================ ======= ========
run              cycles  seconds
================ ======= ========
aging            121,700 5.0
deadline         75,400  4.8
reset_both       55,800  3.5
reset_ref        46,700  2.9
reset_core       18,100  1.4
one_slice        15,700  1.2
credits          15,400  0.8
random           12,000  0.8
the other four           1.4
================ ======= ========

The divider's floor of 15 makes an epoch about 7,100 cycles long, and the
aging run needs seventeen of them to see an expiry after the wrap.

Full queue
~~~~~~~~~~

A slice's queue has 14 entries: 12 for the notices that hold the slice's
credits and 2 of reserve for expired notices. The run full_queue (and the end
of credits, for the east end slice) brings one queue to all 14, as the
specification states the edge:

- cpl_ready is held low. A closing fragment completes an entry, so its notice
  keeps its credit until it leaves the queue. The first closers, as many as
  the chain holds between the slice and the output (a two-entry skid buffer
  in each merge from the slice to the centre, then the centre's output
  register and skid entry: 10 for an end slice), all leave the queue and
  return their credits.
- Three entries of one set fall due at the next epoch advance. The sweeper
  frees the two lowest ways into the reserve and, finding no room, leaves the
  third in place and stays on the set; a fragment on the third, right behind
  the sweeper's visit, still hits it (an overlap, which queues a dropped
  notice). The full reserve takes no credit: the fragment is accepted at once.
- The next closers are admitted until the slice's credits run out: exactly 11,
  beside the dropped notice, so the queue holds 2 + 1 + 11 = 14. desc_ready
  then stays low (every slice needs three credits), for 200 cycles.
- cpl_ready rises: desc_ready is high again within 64 cycles, the rest of the
  closers are admitted, and the slice's notices leave once each in queue
  order: the chain's closers, the two expired, the dropped one, the 11
  closers, the rest. CREDITS then reads 12 for every slice.

The closers that fill the queue are offered only once the chain is full, so
that no credit comes back during their burst; with returns trickling in
during a burst, the admission can stop with one or two credits unused, which
the credit rule allows.

full_queue is not in the bench list. Sign-off sees the full queue through the
end of the credits run, and full_queue runs through the simulator (``make sim
TEST=full_queue SEED=13``) or the Verilator binary.

One slice
~~~~~~~~~

The interface sets the rate at one descriptor per cycle, and a stream into
one slice alone is accepted at that rate for at least 16,128 cycles from any
state that ordinary traffic leaves (Paju-FRT interface, Flow control). The run
one_slice queues 2,000 descriptors of the workload's traffic ahead of the
table clear and, right behind them, every fragment of a largest datagram into
one slice. A legal datagram has at most 8,190 fragments, since no payload
ends past octet 65,515 (Paju-FRT interface, Classification): 8-byte UDP
fragments at offsets 0 to 8188, which TINY at its reset value (8 bytes for
protocols other than TCP) does not call tiny, and a last fragment of 3 bytes
at offset 8189, which ends at octet 65,515. Eight datagrams
of 400 to 800 fragments in two other sets of the slice follow, four open at a
time. Every fragment but a datagram's last hits its entry and queues nothing,
so its credit comes back from S3. The stream holds 13,199 descriptors in
sign-off's bench (13,332 in the simulator, whose draws of the eight datagrams
differ), within the 16,128 cycles.

The rate is the number of descriptors accepted over the cycles from the
first fragment of the largest datagram to the last acceptance. The run fails
if any descriptor of that stream is refused or a descriptor was not offered
in every cycle of the window. The stream is judged after the closing checks,
so that a miss still leaves every verdict, notice and statistic judged by the
model.

Before the change of the sweeper's rule, the run was a listed miss: the
slice forced an idle cycle after every 64 busy operations, and the testbench
of commit 9262391 measured 0.9859 (69 descriptors in 70 cycles, the forced
idle cycle every 70 cycles). Sign-off's bench at commit 387dad1 (bench-slice)
gives:

::

   FIGURE one_slice_descriptors_per_cycle 1.0000
   FIGURE one_slice_forced_idle_cycles 0
   slice 6 sets 81, 90 and 1: accepted 13199 descriptors over 13199 cycles, refused in 0
   forced idle cycles 0, highest bound on a slice's debt 206

The workload run, whose traffic spreads over the slices, gives FIGURE
descriptors_per_cycle 1.0000 at commit 735897a.

Deadline
~~~~~~~~

The run deadline holds one slice busy long enough for its debt to reach the
bound, and then checks that the deadline is kept. ``+slice`` names the slice
(random when absent), and the bench list gives slice 2. EPOCH.divider is 15
and TIMEOUT 1 epoch. After a settle, 44 entries are opened in 20 sets of the
slice (12 of those sets full) and 4 in every other slice, and in-order
datagrams of 2,000 to 8,189 fragments into four other sets of the slice follow
in every cycle. Their codes are left to the model, because their own entries
can fall due and be swept between fragments. The saturation goes on until
every one of the 72 entries has its expired notice, 32 forced idle cycles have
come, the slice can hold no expired notice and no tick window is within four
ticks. Then, with no gap, the slice gets one free cycle in every 16 for 1,024
cycles, a flush follows and 4,000 more fragments after it. Last, with TIMEOUT
at 8 epochs so that nothing falls due, the slice of the other half (slice 6
in the bench list) is busy for 3,000 cycles, free for 400 and busy again for
15,000. Last, 14 entries are opened in every slice under TIMEOUT 1 epoch and
cpl_ready is held low from before the next advance until (255 + 1) x 64 +
1,536 cycles after it. The expired notices fill the completion path and then
every slice's reserve, so no visit counts and every debt climbs to the bound
together.

================================================ ===============================
check                                            source
================================================ ===============================
first forced idle cycle at least 252 x 64 =      Paju-FRT interface, Aging
16,128 cycles into the saturation                (debt of two or less after
                                                 ordinary traffic)
forced idle cycles exactly 64 cycles apart after the debt cannot fall below 254
the first, and every refusal one of them         with no free cycle but the
                                                 forced ones, so every visit
                                                 that falls due brings a request
every expired notice at most 49,160 + 256 cycles Paju-FRT interface, Aging
after its entry surely fell due, and no entry
open that long
no forced idle cycle from 128 cycles into the    each isolated visit with room
stretch of one free cycle in 16                  counts, so the debt falls by
                                                 three a period
no refusal in the 4,000 cycles after the flush   the debt is held at zero in
                                                 clear mode
no refusal in the second slice's 15,000 busy     400 free cycles pay at least
cycles                                           100 visits, and from a debt
                                                 of one no request comes for
                                                 16,192 cycles
with every reserve full, the first forced idle   a visit without room frees
cycle at most 256 x 64 + 1,024 cycles after the  nothing and the debt stays, so
advance, and the next ones exactly 64 apart      a forced idle cycle comes with
                                                 every visit that falls due
================================================ ===============================

The allowance of 256 cycles covers the notice's path to the port. The slice
queues, the merges and the centre hold at most 8 x 14 + 8 x 2 + 2 = 130
words, which leave at one a cycle with cpl_ready high. The time is counted
from the edge at which the model knows that the entry's age has reached the
timeout (the close of the tick window), which can lie up to 16 cycles plus 48
ns after the true edge. The model's own check that no expired notice comes
for an entry whose age cannot have reached the timeout applies as in every
run, and so do the forced idle rules of the port rules table.

The stretch of isolated free cycles, the second slice and the full reserves
answer three sweeper mutants of the top (below). The first fails on a
progress that counts only visits off the sweeper's set, which leaves the debt
at 255 under isolated visits. The second fails on a decrement that stops at a
debt of 32, whose requests then come after 223 periods of the second
saturation. With the reserves full every slice asks for forced idle cycles,
so a slice whose timer starts off the grid of the others fails the forced
idle rules, whichever slice it is.

The testbench of commit adab78a gives, and sign-off's bench at that commit
and at commit 387dad1 repeats:

::

   FIGURE deadline_first_forced_idle_cycles 16280
   FIGURE deadline_forced_idle_cycles 240
   FIGURE deadline_forced_idle_spacing_min 64
   FIGURE deadline_forced_idle_spacing_max 64
   FIGURE deadline_descriptors_per_cycle 0.9844
   FIGURE deadline_expiry_max_cycles 19716
   slice 2 saturated from edge 275 to 31890 by 6 datagrams in sets '{'h4c, 'h74, 'h67, 'h37}, 72 due entries, 240 refusals
   FIGURE deadline_sparse_forced_idle_cycles 0
   FIGURE deadline_flush_forced_idle_cycles 0
   FIGURE deadline_second_forced_idle_cycles 0
   FIGURE deadline_held_first_forced_idle_cycles 16306
   FIGURE deadline_held_forced_idle_cycles 26

The first forced idle cycle comes 16,280 cycles into the saturation, 254.4
periods, so the debt stood at one when the stream began. The rate after it is
63 in 64. The entries fall due at the first epoch advance, about 7,100 cycles
in, and are freed by the forced idle cycles' visits, one a period, once the
bound is reached. The largest time from due to notice is 19,716 cycles, well
short of the bound, because the saturation starts with a debt of one and the
sweep needs fewer than 512 counted visits. The bound itself is not approached.
Seeds 1 and 21 to 24, with random slices, give the same first forced idle
cycle and pass. With the reserves full the first forced idle cycle comes
16,306 cycles after the advance (16,370 for seeds 21 and 22), so the
reserves filled within about 30 to 100 cycles of it.

Model assumptions
-----------------

Where the interface leaves a point open, the model takes the following.

- A tick reaches EPOCH_NOW no later than 48 ns plus 16 clk cycles after the
  boundary of its 512 ns lap (the interface gives only the lower bound).
- A read of EPOCH_NOW samples the epoch at one of the edges from its
  acceptance to three edges later, and a new entry takes the epoch of one of
  the edges from two before its acceptance to seven after.
- An expired notice may close an entry from eight edges before the start of
  the window in which its age could first reach the timeout.
- Answers are matched to packets by tag, since the interface orders them only
  against notices.
- A notice transferred at edge 4 of a core reset (offered at edge 3) is a
  transfer and is judged.
- rst_n also restarts the divider's count, and ref_rst_n leaves it.
- A flush or rekey answer closes every entry that no expired notice closed
  before it.
- The sweeper visits its sets in increasing order and wraps from 127 to 0,
  which is how the model reads "in turn".
- When a miss finds a full set with more than one entry that may have
  expired, the model accepts new entry or slow path until the notices show
  which entries were freed.

Limits
------

scan_en is held at 0, so the scan chains are not exercised. The sweeper's
position cannot be seen at the ports: each distance trial gives its slice one
free cycle in every period, which fixes the distance between the sweep and
the fragment that follows it, but the trial that ends with the expired notice
ahead of the fragment's verdict is not told apart. A false tick during a core
reset changes only the divider's count, which the runs see through the first
advance after the reset, 16 ticks later. The answer buffer's depth is not
checked, because the interface does not fix it; the number of descriptors
admitted while cpl_ready is low is checked only where the credit rule and the
chain's depth fix it (full_queue). The completion stream is judged cycle by
cycle only from a core reset until an entry may fall due, and by order within
each slice after that; in aging, credits and full_queue that is from the
first epoch advance on.

The sweep deadline is judged from bounds, with these limits:

- The upper bound pays nothing while a slice may hold two expired notices, so
  a forced idle cycle in such a slice is hardly judged. In aging, with due
  entries for most of the run, the upper bound reaches 241 without a forced
  idle cycle.
- A cycle in which the credits could be short (more than 9 out in some slice)
  or an answer buffer could be full is not taken as a forced idle cycle, so a
  forced idle cycle that falls there is not judged.
- The margin of one in the upper bound lets a slice that asks at a debt of
  254 pass: its first request comes one period earlier (about 16,216 cycles
  into the saturation), still after 16,128.
- The edge at which a visit falls due is taken from the register counts of
  the specification (w + 65). A reset synchronizer that takes one more edge
  would move it by one; the simulations are free of that.
- The expiry bound is checked only in deadline, whose worst case is 19,716
  cycles against the bound of 49,416. The bound of wait_expired in aging and
  credits still carries the 128 x 256 cycles of the old rule, and those runs
  pass with it.
- At the top, the stretch of isolated free cycles and the second saturation
  reach slices 2 and 6 only. A mutant of the sweeper's progress or decrement
  in another slice would survive the top's check (the slice's check mutates
  every instance). The copy with the timer reset to 8 changes every slice, so
  the held reserves were not seen to catch it in one slice alone.

Mutants
-------

Sign-off's mutant check draws its mutants from each expression's text, so the
frozen RTL gives the same draw at every run; at the top every slice instance
is drawn apart. The counts are of the run ``signoff run -j 8
signoff/frt_LEVEL.toml --only design,bench,mutants``, before these tests and
with them; the slice's took 3 min 23 s both times, and the top's mutants
took 7 min 10 s before and 5 min 40 s after (with coverage), because fewer
survivors run every entry.

======== ======================= ==============================================
level    survivors before        survivors after
======== ======================= ==============================================
slice    6 (0, 23, 28, 93, 94,   3 (0, 94, 103)
         103)
top      7 (3, 5, 11, 26, 92,    1 (5)
         99, 107)
======== ======================= ==============================================

The change of the sweeper's rule (commit ab95b20) changed the draw in
frt_sweeper.sv, and the runs below (``signoff run -j 4 signoff/frt_LEVEL.toml
--only mutants``) give the counts after it. The top's first run left two
new sweeper survivors, and its second a third, each answered by a phase of
deadline.

======== ======= ================== ================== =========================
level    commit  caught, all        caught, control    survivors
======== ======= ================== ================== =========================
slice    735897a 29 of 30 (96.7%)   18 of 20 (90%)     0, 94, 102
slice    adab78a 29 of 30 (96.7%)   18 of 20 (90%)     0, 94, 102
top      735897a 28 of 30 (93.3%)   19 of 20 (95%)     0, 6, 108
top      7ae0588 29 of 30 (96.7%)   19 of 20 (95%)     6, 104
top      adab78a 29 of 30 (96.7%)   20 of 20 (100%)    6
======== ======= ================== ================== =========================

The bars are 85% at the slice and 70% at the top. At adab78a the slice's
mutants took 5 min 18 s and the top's 7 min 49 s.

The write clock gates (commit 043485e) add frt_sram's gate to the draw. The
slice's sign-off run of the gated RTL caught 29 of 30 and 18 of 20, with the
same survivors 0, 94 and 102. Its draw holds no mutant that
ties a write gate's enable to 1. Such a
mutant changes no port, because the macro still writes only with wen_in
high, so no testbench run can catch it, and make check-macro-clocks
(Register file clocks) does: every wclk edge of the ungated RTL without a
write is counted, 306,502 in the workload run, and the check fails.

Each survivor and what answers it:

========= ========================================================= ======================================================
mutant    change                                                    answer
========= ========================================================= ======================================================
slice 23  frt_slice_lookup.sv:279, bit 49 of the hit way's state    classify: a hit on each way of one set whose second
          word stuck at 0 (bit 8 of slot 1's start)                 slot starts at 256; complete becomes overlap
slice 28  frt_slice_merge.sv:83, bit 1 of ~due_way stuck at 0       credits: a set whose only due way is way 2; the visit
                                                                    queues an expired notice for no entry
slice 93  frt_cpl_queue.sv:50, entry 12 does not shift on a pop     full_queue, credits: the queue at 14 entries
top 99    frt_cpl_queue.sv:50, u_slice_7's entry 12 loads at every  credits: the east end slice's queue at 14 entries
          push
top 107   frt_slice_merge.sv:75, u_slice_7 takes S3's word for the  credits: the third due entry, which a full reserve
          same key even when the operation one ahead wrote no entry keeps, hit right behind the sweeper's visit
top 3     frt_sram.sv:11, u_slice_6 way 0 key_lo's read enable      the register file enables: the slice's twelve macros
          stuck at 1 (power only)                                   read together or not at all
top 11    frt_cpl_centre.sv:127, the centre's grant not reset       completion path, cycle by cycle: reset_core's fourth
                                                                    reset, after a grant to the answer buffer
top 26    frt_cpl_merge.sv:87, merge 1 gives the chain behind it    completion path, cycle by cycle (backpressure, random)
          every tie
top 92    frt_cpl_centre.sv:116, the centre drops its grant when    completion path, cycle by cycle (every run)
          nothing is pending
top 23    frt_interval_merge.sv:43, u_slice_5's beyond[2] stuck at  classify: a last fragment that ends before the largest
          0 (caught before only through credits' random draws)      stored end, held in each slot in turn
top 108   frt_sweeper.sv:64, u_slice_2's progress counts visits off deadline: one free cycle in 16 in slice 2 after its
          the sweeper's set instead of at it (ab95b20 draw)         saturation, which must end the forced idle cycles
top 0     frt_sweeper.sv:70, u_slice_6's decrement stops at a debt  deadline: slice 6 busy, free, then busy for 15,000 cycles,
          of 32 (ab95b20 draw)                                      which must meet no forced idle cycle
top 104   frt_sweeper.sv:78, u_slice_4's timer reset to 8 (ab95b20  deadline: every reserve held full, so every slice asks
          draw)                                                     for forced idle cycles on the grid of visits falling due
========= ========================================================= ======================================================

Survivors that no test can catch, with the reason:

- slice 0, frt_interval_merge.sv:65, '&absorbed' stuck at 1 in single.
  Logically redundant on every reachable entry: single matters only for
  complete, which also needs the joined interval to be [0, final end).
  Stored intervals are disjoint, never touch and never pass the final end (a
  fragment past it is malformed, and a last fragment short of a stored end
  too), so a used slot that the fragment neither joins nor overlaps would
  have to lie inside the joined interval and so meet the fragment or a joined
  slot. The proof from zeros cannot see these invariants of the stored state.
- slice 94, frt_cpl_queue.sv:50, entry 13's load on a pop stuck at 0.
  Entry 13 holds a word only at 14 entries, which are 12 credited and 2
  expired (the credit rule bounds the credited ones at 12). At 14 no push
  can come: an expired one needs room in the reserve, and a credited one a
  descriptor in flight, whose credit would be a thirteenth. So after a pop at
  14 entry 13 is never read before a push reloads it.
- slice 102 (103 before commit ab95b20), frt_sweeper.sv:55,
  u_sweeper.sweep_clear stuck at 0 in '!sweep_clear', at the end of
  clear_busy. This is the released sweeper's survivor. It matters only when a flush reaches a slice while the clear
  of set 127 of an earlier pass is still in S1 to S3. Through frt_top a flush
  is accepted only when desc_ready is high, after every slice's clear_busy
  has fallen and the previous flush's answer has been transferred, so no
  bench of frt_top can bring it about.
- top 6 (top 5 before commit ab95b20, then in the event of VERDICTS_7),
  frt_config.sv:215, verdict_valid_next stuck at 1 in the event of VERDICTS_4
  (tiny). Logically redundant: the verdict collection gives code 0 whenever
  no verdict is valid (slices drive zero codes when not valid), so code 4 is
  never seen without a valid verdict. Every run already reads all 15
  statistics counters at its end and compares each exactly with the model,
  which catches the same mutant for code 0.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check added for these survivors was run once on its mutant (sign-off's
mutated netlist built with the current testbench, ``+signoff_mutant=N``) or
on a broken copy of the RTL outside the repository:

- classify's hits with a second slot at 256 fail on slice mutant 23 ("got
  code 3, the test expects 2").
- classify's last fragments short of the largest end fail on top mutant 23
  ("got code 0, the test expects 6").
- credits' set with only way 2 due fails on slice mutant 28 ("expired notice
  for key 0 ... which has no open entry of that key").
- full_queue's notice order fails on slice mutant 93, in full_queue and in
  credits, and on top mutant 99 in credits (a notice with a wrong key).
- full_queue's fragment on the third due entry fails on top mutant 107 ("got
  code 0, the test expects 3").
- full_queue's count of admitted closers fails on a copy whose admission
  needs two credits instead of three (its own credit assertions commented
  out): "took 18 closers ... its credits allow 11".
- full_queue's check that desc_ready stays low while the credits are out
  fails on the same copy (with +max_errors).
- full_queue's check that desc_ready rises within 64 cycles fails on a copy
  whose admission drops credit_queue returns.
- full_queue's check that a full reserve holds no descriptor back fails on a
  copy that keeps desc_ready low while any slice queue holds a notice.
- The completion path comparison fails on top mutant 92 in every run, on top
  mutant 11 in reset_core and on top mutant 26 in backpressure and random.
- The read-together check fails on top mutant 3 in every run.
- The check of no read during the clear fails on a copy whose read enable
  is also high for the clear's operations.
- The half-word check fails on a copy whose key_lo write enable also follows
  the state write enable.
- The key-on-open check fails on a copy that rewrites the key at every store,
  which changes no output.

The forced idle rules and the checks of one_slice and deadline were each seen
to fail on a copy of the RTL or the testbench outside the repository. The
runs used the testbench of commit 735897a unless the table names another
(deadline then saturated slice 4), with ``+max_errors`` raised so that every
check reports, and for the copies whose request never or late comes with the
saturation left running past the first error.

======================================= ==========================================================
copy                                    what failed
======================================= ==========================================================
the released sweeper (commit ab95b20^,  one_slice: "forced idle cycle at edge 2279, but no visit
with frt_slice.sv's instance            fell due at edge 2276" (187 times), "forced idle cycle at
connections of that commit)             edge 3819, but no slice can owe more than 4 visits", 193
                                        refusals in the stream (0.9857); deadline: the first
                                        forced idle cycle 69 cycles into the saturation, forced
                                        idle cycles 70 apart, 57 refusals after the flush
idle_request never raised               deadline: "slice 4 owed 255 visits when one fell due at
                                        edge 16552, yet a packet was accepted at edge 16555",
                                        "slice 4 took 16392 operations in a row without a free
                                        cycle", no forced idle cycle in the saturation, and an
                                        entry "due since edge 7217, still open 49416 cycles later"
idle_request raised in every cycle that deadline: "forced idle cycle at edge 16556, but no visit fell
the debt stands at 255, not only when a due at edge 16553", forced idle cycles 1 to 312 cycles
visit falls due                         apart
debt not held at zero in clear mode     deadline, after the flush: "forced idle cycle at edge
                                        28011, but no slice can owe more than 6 visits", 61
                                        refusals
a 7-bit timer (a visit due every 128    deadline: the lower bound's refusal at edge 16555, 16,392
cycles)                                 operations in a row, forced idle cycles 128 apart
one configuration read added to the     deadline: "173 refusals in the saturation, of which 172
saturation (testbench copy)             forced idle cycles"
progress counted only for visits off    deadline (commit 7ae0588): "forced idle cycle at edge
the sweeper's set (top mutant 108)      31979, but no slice can owe more than 251 visits", "14
                                        forced idle cycles ... where one free cycle in 16 pays the
                                        debt"
no decrement from a debt of 32 (top     deadline (commit 7ae0588): "forced idle cycle at edge
mutant 0)                               54699, but no slice can owe more than 223 visits", "13
                                        refusals in the ... cycles of slice 6's second saturation"
the timer reset to 8 in every slice     deadline (commit adab78a): "forced idle cycle at edge
(top mutant 104 is the same in          16547, but no visit fell due at edge 16544" (35 times),
u_slice_4 alone)                        "slice 2 owed 255 visits when one fell due ..., yet a
                                        packet was accepted"
======================================= ==========================================================

The expiry bound was seen to fail only through the scan of open entries (the
copy that never raises idle_request). The same bound checked at each expired
notice, which a notice later than the bound would meet, was not seen to fail
on its own.

Observations
~~~~~~~~~~~~

- An idle slice visits each set about three times: the sweeper moves on only
  when the visit's result reaches S2, and the visits issued meanwhile go to
  the same set, so a sweep of an idle slice takes about 384 cycles where the
  interface counts 128 visits plus one for each due entry. No bound is
  broken (with one visit in 72 cycles each visit's result is known before the
  next), but a first version of full_queue that waited 400 cycles after the
  advance (``+test=full_queue +seed=13``) saw the third due entry hit before
  the sweeper had reached its set; the run now waits 600 cycles, above the
  specification's 512 visits.

Running
-------

The file list tb/frt_tb.f names the package, the RTL, the macro and clock
gate models, the model and the testbench in compile order. Sign-off builds
the testbench with ``verilator --binary --timing`` and runs each entry with
``+period_ns`` appended. The project's simulator runs one entry through the
Makefile, for example ``make sim TEST=aging SEED=4``, and the commands of the
simulator stand in the design tools' folder (tools/). A run that misses is
listed with the project's other open items under its sign-off key,
frt_top:bench:RUN, with its reason.
