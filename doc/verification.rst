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
forced idle cycle                              no slice receives operations in 72 edges
                                               in a row
core reset, edge 1 after rst_n falls           desc_ready low from edge 3, verdict_valid
                                               and cpl_valid low from edge 4
core reset release, first working edge w       desc_ready low until edge w + 128 at least
                                               (128 sets cleared one a cycle), high again
                                               by edge w + 400
unknown values                                 none on desc_ready, verdict_valid and
                                               cpl_valid after edge 3
============================================== ===========================================

Runs
----

Each run is selected by ``+test`` and ``+seed``. The review cases are those
of the Paju-FRT design review.

============ ==== ======================================================== ====================================== ===========
run          seed drives                                                   checks beyond the model                review
============ ==== ======================================================== ====================================== ===========
workload     1    about 3,000 fragments of interleaved datagrams (2 to 6   FIGURE descriptors_per_cycle at least
                  fragments, in, reversed and shuffled order, back to      0.99, FIGURE latency_max_cycles at
                  back), desc_valid and cpl_ready always high              most 14 and exactly 8
hazards      2    one key at distances 1 to 6 with idle, same-slice and    codes written by hand for every        C3
                  same-set fillers, a full set and the slow path beyond,   fragment
                  allocation 1 to 4 cycles after a free, in every slice
                  misses that write nothing followed 1 to 3 cycles later
                  by the same key and by another of its set, two and three
                  keys of one set interleaved
classify     3    every code, hit and miss; each malformed case, tiny for  codes written by hand                  R6, C2
                  TCP, other protocols and TCP offset 1, overlap, slot
                  overflow, in every slice four slots with one ending at
                  each power of two, a hit on each way of one set whose
                  second slot starts at 256, complete in and out of order,
                  a TINY write between descriptors
aging        4    divider 15, keys one epoch apart made due one at a time  every key's entry swept, every entry   R1, R2, R12
                  by lowering TIMEOUT, a fragment 1 to 4 cycles behind the expired within the bound, sweep order
                  sweep (three rounds); cpl_ready low for three epochs
                  with 48 due entries; expiry across the wrap of the epoch
                  past 15
credits      5    notices from the two end slices alone after power-up,    CREDITS idle after each phase, sweep   R1, R3
                  notices out of one slice back to back, random cpl_ready  order, as full_queue
                  into one slice, a slice busy in every cycle, expiries
                  and completions into every slice while cpl_ready is low
                  across the epoch's advance, in two slices a set whose
                  only due way is way 2, then the full queue of run
                  full_queue in the east end slice (7)
config       6    every register's reset value, writes with unused bits,   values written by hand                 R5
                  writes to read-only and unused addresses, opcodes 4 to
                  15, 12 reads back to back with cpl_ready low, statistics
                  read within traffic
flush        7    flushes and rekeys with a descriptor in every cycle      a staged secret leaves the hash alone, R4, C1
                  around them, ten complete notices held behind cpl_ready  keys hash with the new secret after
                  low at a flush, rekey to a random secret                 the rekey
backpressure 8    datagram streams and disordered fragments under          order within each slice, every notice
                  cpl_ready high in 8% to 90% of cycles                    once
reset_core   9    the shortest rst_n in mid-traffic, three times, once     the first descriptor accepted at the
                  after the epoch has moved and once 0.05 of a period      first edge desc_ready allows;
                  after a falling edge; a fourth after the last word       registers, statistics, epoch and table
                  served was an answer                                     as after power-up; the first advance
                                                                           16 ticks after the reset
reset_ref    10   the shortest ref_rst_n at each of the 64 prescaler       no early, false or lost tick, traffic  R11, C4
                  phases, counted from the lap after a release, with       unaffected
                  traffic and EPOCH_NOW read every 150 cycles and every 3
                  cycles where the epoch may advance
reset_both   11   both resets at their shortest, together, core first and  the first advance after each reset 16  R11
                  ref first, after random traffic, at offsets -3 to +2     ticks later
                  cycles from the cycle in which a tick reaches EPOCH_NOW
random       12   a random mix of streams, disordered fragments, flushes,  as the model
                  rekeys, TINY and TIMEOUT writes, reads, a ref_rst_n and
                  a rst_n pulse, past the first epoch advance
full_queue   13   right after power-up, in the west end slice (0):         the chain's closers all admitted; the
                  cpl_ready low, closing fragments that fill the chain     third due entry still open; a full
                  between the slice and the output, three entries of one   reserve holds no descriptor back;
                  set due at the next advance, a fragment on the third     exactly 11 closers admitted beside the
                  behind the sweeper's visit to its set, then closing      dropped notice (14 entries queued);
                  fragments until the slice's credits run out; cpl_ready   desc_ready low for 200 cycles, high
                  high again                                               within 64 after cpl_ready rises; the
                                                                           slice's notice kinds in queue order;
                                                                           CREDITS idle
one_slice    14   eight datagrams of 400 to 800 fragments in two sets of   FIGURE one_slice_descriptors_per_cycle F4
                  one slice, four open at a time, each in order, queued    at least 0.99 (a listed miss, below),
                  ahead of the table clear, desc_valid and cpl_ready       FIGURE one_slice_forced_idle_cycles,
                  always high                                              a descriptor offered in every cycle
============ ==== ======================================================== ====================================== ===========

The findings R7 to R10 concern the floorplan and the supply grid, and no run
covers them.

The thirteen runs take about fifteen seconds of processor time in Verilator
at the base clock, of which aging takes four and the two reset runs of the
timebase three each; full_queue takes about 0.4 s (8,000 cycles) and credits
about 0.6 s (15,200 cycles). The run one_slice takes about 0.3 s (4,800
cycles), and about a second in the project's simulator. The divider's floor of
15 makes an epoch about 7,100 cycles long, and the aging run needs seventeen
of them to see an expiry after the wrap.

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

The bench list in design.json holds twelve runs, the most that sign-off
takes, and full_queue is not among them: sign-off sees the full queue
through the end of the credits run, and full_queue runs through the
simulator (``make sim TEST=full_queue SEED=13``) or the Verilator binary.

One slice
~~~~~~~~~

The interface sets the rate at one descriptor per cycle, and a stream into
one slice alone meets the forced idle cycle (Paju-FRT interface, Flow
control). The run one_slice offers such a stream for about 4,500 cycles from
the table clear. Every fragment but a datagram's last hits its entry and
queues nothing, so its credit comes back from S3, and the slice queues only
the eight complete notices. The rate is the number of descriptors
accepted over the cycles from the clear to the last acceptance, as in
workload. The run also counts the cycles in which a descriptor was offered
and refused, and fails if a descriptor was not offered in every cycle of that
window. The rate is judged after the closing checks, so that a miss still
leaves every verdict, notice and statistic judged by the model.

The run one_slice is a listed miss. It is not in the bench list and runs only
by hand, with ``make sim TEST=one_slice SEED=14``. The testbench of commit
9262391 gives:

::

   FIGURE one_slice_descriptors_per_cycle 0.9859
   FIGURE one_slice_forced_idle_cycles 63
   slice 6 sets 81 and 53: accepted 4414 descriptors over 4477 cycles, refused in 63, 70 to 70 cycles apart
   ERROR edge 4772: one_slice_descriptors_per_cycle 0.9859 is below 0.99
   BENCH FAIL

Every refused cycle is a forced idle cycle. A copy of the testbench that
watched the admission saw desc_ready held low for idle_request alone, 63
times, and the slice's credits never below 4, where admission needs 3. The
same copy with datagrams of two fragments, every second descriptor
completing, gave the same figures. With cpl_ready high the credits suffice
even for one completing descriptor a cycle (Paju-FRT specification,
Completion queue and credits), and a slice queues at most one notice for
every two descriptors, since each notice closes an entry that a descriptor
queueing nothing has opened.

The forced idle cycle comes every 70 cycles, not every 65. The slice raises
idle_request at the edge that loads its 64th busy operation into S0, the
band's register passes it on at the next edge, and desc_ready falls at the
edge after that. The five descriptors accepted after that operation reach the
slice ahead of the free cycle, so the slice takes 69 descriptors in 70 cycles
(0.9857, where 64 in 65 is 0.9846). The run ends part of the way into a
period, which puts its figure a little above 69/70. With the bound lowered to
0.98 in a copy of the testbench the run passes, and seeds 1 to 3 give 0.9857
to 0.9859 with the same spacing.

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
- slice 103, frt_sweeper.sv:44, '!sweep_clear' dropped from the end of
  clear_busy. It matters only when a flush reaches a slice while the clear
  of set 127 of an earlier pass is still in S1 to S3. Through frt_top a flush
  is accepted only when desc_ready is high, after every slice's clear_busy
  has fallen and the previous flush's answer has been transferred, so no
  bench of frt_top can bring it about.
- top 5, frt_config.sv:215, verdict_valid_next stuck at 1 in the event of
  VERDICTS_7 (slow path). Logically redundant: the verdict collection gives
  code 0 whenever no verdict is valid (slices drive zero codes when not
  valid), so code 7 is never seen without a valid verdict. Every run already
  reads all 15 statistics counters at its end and compares each exactly with
  the model, which catches the same mutant for code 0.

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
