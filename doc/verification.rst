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
================================ ===============================================================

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
                  each power of two, complete in and out of order, a TINY
                  write between descriptors
aging        4    divider 15, keys one epoch apart made due one at a time  every key's entry swept, every entry   R1, R2, R12
                  by lowering TIMEOUT, a fragment 1 to 4 cycles behind the expired within the bound, sweep order
                  sweep (three rounds); cpl_ready low for three epochs
                  with 48 due entries; expiry across the wrap of the epoch
                  past 15
credits      5    notices out of one slice back to back, random cpl_ready  CREDITS idle after each phase, sweep   R1, R3
                  into one slice, a slice busy in every cycle, expiries    order
                  and completions into every slice while cpl_ready is low
                  across the epoch's advance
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
                  after a falling edge                                     registers, statistics, epoch and table
                                                                           as after power-up; the first advance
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
============ ==== ======================================================== ====================================== ===========

The findings R7 to R10 concern the floorplan and the supply grid, and no run
covers them.

The twelve runs take about ten seconds of processor time in Verilator at the
base clock, of which aging takes three and the two reset runs of the
timebase two each. The divider's floor of 15 makes an epoch about 7,100
cycles long, and the aging run needs seventeen of them to see an expiry
after the wrap.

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
advance after the reset, 16 ticks later. The answer buffer's depth and the
number of descriptors admitted while cpl_ready is low are not checked,
because the interface does not fix them.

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
