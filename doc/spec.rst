Paju-FRT specification
======================

Paju-FRT is the IP fragment reassembly tracker of a network security
processor. It sits between the packet parser on its north edge and the policy
engine on its south edge. It accepts one 176-bit fragment descriptor per
cycle, returns a 16-bit verdict for every accepted descriptor eight cycles
later, and reports completed, expired and dropped datagrams and configuration
answers on a 136-bit completion stream. The ports, fields, codes, registers
and ordering rules are given in the Paju-FRT interface (doc/interface.rst);
this document gives the implementation they rest on.

The kit is ASAP7. The base is signed off at 870 MHz. The 900 MHz revision is
made from the routed base by a timing ECO, which may add no register, so the
RTL is pipelined for 1,111 ps. A 950 MHz speed grade (1,052.6 ps) is made
from the same routed base by timing ECO rounds that resize cells and swap
them to SLVT, under the same rules.

Structure
---------

======================= =============================== ====================================================
level                   module                          contents
======================= =============================== ====================================================
top                     frt_top                         input register, hash, dispatch, admission,
                                                        configuration unit, timebase, verdict collection,
                                                        completion chain, output registers, eight slices
hardened slice          frt_slice (u_slice_0 to 7,      a 128-set table of WAYS = 3 ways, lookup and merge
                        west to east)                   pipeline, sweeper, completion queue
memory                  fakeregfile_128x64              the kit's 1R1W register file, behind frt_sram,
                                                        which gates its write clock
======================= =============================== ====================================================

Each way of a slice has four macros at the same address (the set): key_hi,
key_lo, state_hi and state_lo. A slice holds 12 macros and the tracker 96, for
3,072 datagrams. WAYS was set from the first synthesis, as recorded in the
runs table.

State word
~~~~~~~~~~

=========== ======== ==========================================================
bits        field    meaning
=========== ======== ==========================================================
127         valid    the way holds an entry
126:123     stamp    epoch at allocation
122         known    the final end is known
121:108     final    final end, 8-byte units
107:0       slots    four intervals, slot i in bits 27i+26:27i, start in the
                     upper 13 bits and end in the lower 14; end 0 is empty
=========== ======== ==========================================================

Slots are kept sorted by start, with the empty slots last. state_hi holds bits
127:64 and state_lo bits 63:0. key_hi and key_lo hold the key's upper and
lower halves.

Hash
~~~~

The hash is a Toeplitz hash of the key under the 137-bit secret. For j = 0 to
9, hash[9-j] is the XOR over i = 0 to 127 of key[127-i] AND secret[136-i-j].
hash[9:7] selects the slice and hash[6:0] the set. The secret is reset to the
default given in the interface and is changed only by a rekey, which also
flushes the tables.

Pipeline
--------

Edges are counted from the edge at which a descriptor is accepted.

===== =========================================== ===============================
edge  register                                    where
===== =========================================== ===============================
0     input register                              north centre
1     hash result in the centre dispatch register north centre
2     quarter-point repeater or inner-slice tap   north band
3     slice S0                                    slice, north edge
4     macro read (inside the macros)              slice
5     S2: hit, free ways, state word              slice
6     S3: result, verdict, queue write            slice, south edge
7     quarter-point or inner-slice tap            south band
8     verdict output register                     south centre
===== =========================================== ===============================

The verdict is presented eight cycles after acceptance, against the
specification's limit of 14. No spare cycle has been spent.

Dispatch
~~~~~~~~

The dispatch bus carries the operation kind, the set, the descriptor fields
and a one-hot valid for each slice. One copy runs from the centre register to
each half. In each half a repeater register at the quarter point feeds the
two outer slices (0 and 1, or 6 and 7), and the two inner slices (2 and 3, or
4 and 5) take the bus through a tap register of their own, so that every
slice sees an operation at edge 3.

======== ==================================================================
op_kind  operation
======== ==================================================================
0        descriptor
1        settings: op_key[2:0] timeout minus one, [15:8] tiny tcp,
         [23:16] tiny other, other bits ignored; sent to every slice
2        flush; sent to every slice
3        never sent
======== ==================================================================

Slice stages
~~~~~~~~~~~~

No stage of a slice stalls. Each cycle S0 holds either a dispatched operation
or, when none arrives, an operation of the sweeper.

===== ==========================================================================
stage work
===== ==========================================================================
S0    The operation is registered. Its set drives the read address of all
      4 x WAYS macros, which sample it at the next edge.
S1    The words arrive from the macros. Every way's key is compared with the
      operation's key. Forwarding replaces the words of any way written by
      the operations two and three ahead. Hit, hit way, free ways and the
      state word of the hit way are registered. A sweeper visit registers
      the keys of its two lowest due ways instead, so that it still frees
      the right way when the operation one ahead wrote the same set.
S2    When the operation one ahead is in the same set, its result is
      bypassed from S3 into this stage. Allocation, the interval merge and
      the classifier run here, fixed at one cycle.
S3    The result is registered. It drives the macros' write ports (written at
      the next edge), the verdict port and the credit returns. A notice is
      decided in S2 and written into the completion queue at the edge that
      loads S3.
===== ==========================================================================

A read in the same cycle as a write to the same word returns the old word, so
forwarding covers three operations ahead: one ahead from S3 into S2, two
ahead from S3 into S1, and three ahead from a one-entry write history that
captures each write. Four ahead is in the macro. Forwarding is by set and way,
and the in-flight keys are compared with the operation's key in parallel with
the macro compare, so that no multiplexer stands in front of the 128-bit
compare. Allocation takes the lowest free way. It sees the way that the
operation one ahead took in the same set.

Sweeper
~~~~~~~

The sweeper fills every cycle in which S0 has no dispatched operation. In
normal mode it visits its current set: the way of lowest index that is due is
freed, and an expired notice with its key is queued. The sweeper moves to the
next set only after a visit that found no due way. The free is decided in S2,
against the reserve left after the expired notices in the queue and the one in
S3. A visit that finds no room frees nothing and leaves the sweeper on its
set, so a due entry is never skipped and the reserve never overflows, even
with three visits to one set in flight. The timeout is at most 8 of the 16
epoch values and EPOCH.divider is at least 15, so a full sweep (at most 512
visits that count) ends within eight epochs and never sees an age wrap.

In clear mode, after rst_n and after a flush operation, the sweeper writes an
empty state word to every way of each set in turn, one set a cycle. clear_busy
is high from reset or from the flush operation until the last clear has been
written.

The sweep's deadline is a debt of visits (Paju-FRT interface, Aging). A 6-bit
timer that runs from reset makes a visit fall due once in 64 cycles. An 8-bit
debt, held at zero in clear mode, counts up at each visit that falls due and
down one edge after each visit that counts, and stays within 0 and 255. A
visit counts
when it is in S2 and its set is the sweeper's current set, and it either
finds no due way, and so moves the sweeper on, or finds one with room in the
queue's reserve, and so frees it. A visit
that entered S0 within three edges after a visit that moved the sweeper on
reads the old set and does not count, and a visit that finds no room does
not count. When a visit falls due and the debt then stands at 255, the slice
raises idle_request for one cycle. The top then holds desc_ready low for one
cycle, so that nothing is accepted in that cycle, and every slice's S0 is
free three edges later (six after the request). Its visit (or one just ahead
of it that moved the sweeper on) counts within eleven edges of the request, long
before the next visit falls due. A TIMEOUT or TINY write whose settings
operation fills that free cycle takes the visit, and the next request comes
64 cycles later, so each such write can add 64 cycles to the bounds below.

The arithmetic at three ways: a sweep is at most 512 counted visits. With
room for notices, no visit that falls due is lost at the bound, so T visits
falling due bring at least T - 255 counted visits, and a due entry is freed
within (512 + 255 + 1) x 64 + 8 = 49,160 cycles. Eight epochs at the
smallest EPOCH.divider (15) are 16 x 8 x 512 ns = 65.5 us: 57,016 cycles at
870 MHz, 58,982 at 900 MHz and 62,259 at 950 MHz, all longer. From a debt
of two or less, a slice that receives a descriptor in every cycle raises no
request for 252 x 64 = 16,128 cycles, which holds the 8,190 fragments of the
largest datagram, and then at most one in 64 cycles. A second largest
datagram straight after the first meets forced idle cycles in its last 252
fragments or so. Free cycles pay the debt off at one counted visit in four
free cycles or better, so about 1,020 free cycles clear a debt of 255, and a
slice with four free cycles in every 64 never adds to it.

Completion queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue is a FIFO of 14 entries of 131 bits (key, kind and a credited
mark), in flip-flops, written from S3 and read by the completion chain. Each
dispatched operation takes one credit of its slice, from the 12 that the top
holds for it. A credit comes back through credit_op when that dispatched
operation reaches S3 and queues nothing (settings and flush operations
included; sweeper visits never return one), and through credit_queue when the entry that
it queued leaves with its credited mark. Expired notices use the two entries
of reserve outside the credit pool and return nothing.

The credit count follows from the stage counts. For a descriptor accepted at
edge 0 the credit is taken at edge 1. credit_op leaves S3 at edge 6 and
reaches the counter at edge 8, through the band's register at edge 7.
credit_queue leaves with the queue head at edge 7 at the earliest and reaches
the counter at edge 9. desc_ready for an acceptance at edge x is computed at
edge x-1 from the counters as they stood after edge x-2, so a credit that
returns at edge 9 is first used by an acceptance at edge 11. With one
completing descriptor a cycle into one slice, the credits taken at edges x-9
to x-2 are then out (eight), and three more must remain for the acceptances at
x-2, x-1 and x that the counters have not seen. That needs 11 credits; the
slice has 12, one for the skid buffers of the chain. The queue then holds at
most 12 credited entries and two expired ones.

Top level
---------

Admission
~~~~~~~~~

The admission logic holds a credit counter for each slice and one for the
configuration answer buffer (four entries). desc_ready is the register whose
rule the interface gives. A descriptor needs three credits in every slice
because the hash result is not known until edge 1: up to three descriptors,
one in the input register and two admitted by the register's lag, can be
unseen by the counters, and they may all go to one slice.

Configuration unit
~~~~~~~~~~~~~~~~~~

The unit decodes a configuration packet in the cycle after its acceptance. It
holds the registers and the statistics counters. Writes that slices use
(TIMEOUT, TINY) go down the dispatch pipeline as a settings operation, and a
flush as a flush operation, so they take effect in order with the descriptors
around them. A configuration packet's verdict comes from a delay line that
matches the slices' depth. A flush or rekey answer is queued only when every
slice's table clear has ended and every slice queue and the completion chain
are empty. The unit samples that status no earlier than 16 cycles after it
dispatches the flush operation (and after a core reset ends): by then every slice has raised clear_busy,
and the notice of any descriptor accepted before the packet is in its queue.
desc_ready stays low until the answer has been transferred.

Timebase
~~~~~~~~

In the ref_clk domain a 6-bit prescaler counts reference cycles. A level
register is set when the prescaler wraps and cleared 32 cycles later, and
ref_rst_n clears both. A two-register synchronizer brings the level into clk,
where only its rising edge makes a tick. The edge detector loads the
synchronized level while the core is in reset, so neither reset alone makes a
false tick. A 24-bit divider counts ticks and advances the 4-bit epoch every
EPOCH.divider + 1 ticks. It advances the epoch at a tick when its count is
greater than or equal to the divider, and then restarts, so a smaller divider
takes effect at the next tick. No configuration crosses into ref_clk.

Verdict collection and completion chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice drives its verdict from a register, zero when not valid. One OR
chain for each half runs along the south band, with a register at the quarter
point and tap registers that keep every slice at the same depth, then the
output register at the south centre. Only one slice has a verdict in any
cycle, because dispatch sends at most one descriptor a cycle, every slice has
the same depth, and a slice presents no verdict for a settings or flush
operation. Credit returns, clear_busy, queue_empty and idle_request travel
the same registers.

Each half of the completion chain is a chain of two-input merges, one beside
each slice, each with a two-entry skid buffer, from the end slice to the
centre. The centre merges west, east and the configuration answers, then the
output register and skid buffer for cpl_ready. Every merge is round-robin.

Clocks, resets and test
-----------------------

========= ========== ===============================================================
clock     period     reaches
========= ========== ===============================================================
clk       1.149 ns   everything but the timebase prescaler; enters at the north centre
          (1.111 ns  and reaches each slice at one pin in the middle of its north edge
          revision)
ref_clk   8 ns       the prescaler, the level register and the reset synchronizer,
                     at the west end
shift     10 ns      both clock pins in shift mode, scan_en held at 1
========= ========== ===============================================================

clk and ref_clk are asynchronous. The only crossings are the timebase level
and the two resets, each through a two-register synchronizer behind the
wrapper frt_sync. Inside a slice the macros' clocks are tapped about 75 ps
ahead of the registers at SS (40 ps at FF), which pays the macros' 50 ps
hold and gives the read path that time.

Each macro's write clock comes through a clock gate of its own, enabled by
the write enable that the macro takes (s3_write of its way for the state
words, s3_write_key for the key words). A macro's write clock then
toggles only in the cycles that write it, which the workload puts at 0% to
15% of cycles, while each edge costs the macro as much as a read clock edge.
The gate takes the place of the macro's leaf clock buffer for wclk: it is
placed beside the macro's clock pins, hangs on the column's branch one stage
ahead of the read clock's buffer, and is sized to that buffer's delay, so
the write clock keeps the read clock's lead and its hold at the write pins.
One gate a macro, not one a pair of words, keeps the gated net a few microns
long, because the two halves of a word sit in different columns. The enable
is a register in S3, so the gate's own setup and hold are timed at its clock
pin like any other path. scan_en opens every gate in shift mode, and the
clear after reset and a flush, which write every set, open the state words'
gates for their whole length. The read clocks are not gated. The sweeper
reads in every cycle that no descriptor uses, so the read enable is high in
about 95% of the workload's cycles, and a gate in front of rclk would add its
delay to the key compare off the macro outputs, one of the slice's longest
paths.

Both resets are synchronized in their own domains, and the logic behind them
uses synchronous resets, because the kit's scan flops have no asynchronous
reset. desc_ready is cleared by the synchronizer's output, and the top's core
logic one edge later by a third register, so that no descriptor is accepted
at an edge at which the core is in reset. The core reset reaches each slice
through two more registers in the north band. Only control state is reset. The minimum lengths
in the interface (16 cycles of clk, 4 of ref_clk) cover the synchronizer, the
distribution registers and the eight-stage pipeline.

Scan is full, with one clock domain per chain, chains balanced in length, and
no chain ending on a synchronizer's first stage. Each slice has two chains,
declared in its RTL. Each top chain 2s and 2s+1 runs through a share of the
top's clk registers and then one chain of slice s. Chain 16 holds the ref_clk
registers. Clock gates are the kit's ICG cells behind the wrapper
frt_clock_gate, with the test enable on scan_en.

Slice ports
-----------

================ ===== ====== ======= ==========================================
port             dir   width  edge    use
================ ===== ====== ======= ==========================================
clk              in    1      north   core clock
rst_n            in    1      north   synchronized core reset, synchronous
op_valid         in    1      north   operation for this slice
op_kind          in    2      north   operation kind
op_set           in    7      north   set
op_key           in    128    north   key, or settings
op_offset        in    13     north   fragment offset
op_length        in    16     north   fragment length
op_more          in    1      north   more-fragments flag
op_protocol      in    8      north   protocol
op_tag           in    9      north   tag
epoch            in    4      north   current epoch
verdict_valid    out   1      south   verdict of the operation in S3
verdict_code     out   4      south   verdict code
verdict_tag      out   9      south   tag
cpl_valid        out   1      south   queue head valid
cpl_ready        in    1      south   the chain takes the head
cpl_key          out   128    south   key
cpl_kind         out   2      south   notice kind
credit_op        out   1      south   a dispatched operation in S3 queued nothing
credit_queue     out   1      south   a credited entry left the queue
clear_busy       out   1      south   table clear running
queue_empty      out   1      south   the queue holds nothing
idle_request     out   1      south   forced idle cycle wanted
scan_en          in    1      west    scan shift enable
scan_in          in    2      west    chain inputs
scan_out         out   2      west    chain outputs
================ ===== ====== ======= ==========================================

Every output is driven by a register. verdict_code and verdict_tag are zero
when verdict_valid is low.

Port budgets
~~~~~~~~~~~~

The slice's inputs come from registers in the top's bands, within about 20 um
of the slice edge, and its outputs go to such registers. The budgets are
shares of the period, counted from the mean clock arrival.

================================ ============= ======================================
ports                            outside share reason
================================ ============= ======================================
op_*, epoch, rst_n               40%           band register, about 200 um of bus
cpl_ready                        40%           merge's skid-buffer register
verdict_*, cpl_*, credit_*,      50%           band register after a short wire
clear_busy, queue_empty,
idle_request
scan_in, scan_out (shift)        40%           of the 10 ns shift period
================================ ============= ======================================

Floorplan
---------

===================== ============================================================
level                 plan
===================== ============================================================
frt_top               770 x 154 um (5.0:1); eight slices in one row with
                      channels of 11.2 um; a north band of about 14 um (input,
                      hash, dispatch, admission, configuration); a south band of
                      about 14 um (verdict, completion chain, output); margins of
                      about 10 um at the west end (timebase, reset synchronizers,
                      test pins) and at the east end
frt_slice             84 x 126 um at 54% utilization; four columns of three
                      abutted macros, one column for each role (key_hi, key_lo,
                      state_hi, state_lo from west to east), each holding ways 0,
                      1 and 2 from north to south; the key columns face the tag
                      compare between them and the state columns face the merge
                      network, and the two middle columns stand back to back;
                      keep-outs only on the pin side and at the column ends
===================== ============================================================

The plan was about 95 x 146 um for the slice and 860 x 175 um (4.9:1) for the
top, from an estimate of 27,000 cells a slice. The first synthesis gave 11,700
cells a slice and 15,900 for the top's own logic. The first floorplan kept
one column of four macros for each way, which fixed the slice's height at
146 um, so at the specification's 54% the slice was 72 um wide and the
top's outline 3.9:1. The slice's shape is free at a given area. Columns of
three macros make the slice 466 rows (125.8 um) tall and, at the same
utilization, 83.8 um wide, and the top's outline then comes to 5.0:1 with
the same channels and bands. The end bands above and below the columns
(12.5 um) hold rows of logic like the rest of the core, and the die is
rounded up to whole rows, so the top is 572 rows (154.44 um) with a north
band of 14.22 um. A column for each role keeps the three ways of
a key half at the same distance from the compare logic, and the hit that
selects the state crosses the middle pair on M6. The derivation of both
outlines is in the layout runs record (runs/README.rst).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a95ea67. Both levels had then reached GDS, and
the testbench, gate-level simulation, coverage and mutant checks passed on
it. The outline was changed after the freeze from 3.9:1 to 5.0:1, without
any change to the RTL, to meet the specification's outline of about 5:1.
The outlines, pins, macros and scan structure below are frozen with this
layout, for the timing ECO, and an RTL change needs a reason from a report,
a review or a failing test.

One such change followed release 1.1: the sweep deadline (Sweeper), whose
reason is the one-slice rate that the testbench measured. It enters the
routed 870 MHz slice as a functional ECO, which removes the old forced-idle
logic and adds its own gates and 14 registers (8 more than it removes) in
free sites, on the scan chains, without moving a cell of the base. The
revised slice is the base of both timing revisions, whose rounds still add
no register. The top's RTL and layout are unchanged. The base had no spare
cells, so the ECO needed base layers.

The second change gates the macros' write clocks (Clocks, resets and test).
Its reason is the power report: the macros' clock pins drew most of the
slice's 96.4 mW at 870 MHz in release 1.2, with the write clock toggling in
every cycle. No port changes cycle for cycle. Both levels are laid out again
from the current RTL as stepping 2, with release 1.2's outline, pins, pin
order, macro placement, channels and grid, and with spare cells for later
metal-only changes. The timing revisions start from this base.

The third change, in release 2.1, calls a fragment malformed when its
payload ends past octet 65,515, since a datagram is at most 65,535 octets
with a header of at least 20 (RFC 791); its reason is a failing test, the
locked testbench's hazards_classify run. It changes one term of the slice's
S2 register. Both levels are laid out again from the RTL on the same
outline, pins, macro places and grid.

============ ========================== ============== =========================================
level        die                        area           derivation
============ ========================== ============== =========================================
frt_slice    83.808 x 125.82 um         10,545 um2     466 rows for three abutted macros and two
                                        (core 10,517)  end bands of 12.5 um; width for 54%
                                                       utilization of cells, taps and macros over
                                                       the core, rounded to the macros' track
                                                       period
frt_top      769.824 x 154.44 um        118,892 um2    eight slices on a 95.04 um pitch (11.232
                                                       um channels), end margins of about 10 um,
                                                       a south band of 14.4 um and a north band
                                                       of 14.0 um around the slices' 125.82 um,
                                                       which rounding the die up to whole rows
                                                       makes 14.22 um. A slice has its own rows
                                                       and rails, so it need not sit on the
                                                       top's rows
============ ========================== ============== =========================================

The slice routes on M1 to M6 with its supply pins on M6. The top routes on M1
to M7, with M7 straps over the slices joined to their M6 pins. Inside the
bands the top can route horizontally only on M4 and M6, which sets the band
heights. The IR-drop limit of 3% per rail is shared as 2.0% in a slice and
1.0% at the top, with the specification's 3 mW a macro added to what the
macro's Liberty states (about 4.7 mW at 870 MHz), so the slice's grid is sized
for about 7.7 mW a macro. The write gates cut the macros' mean draw to about
5.5 mW on the workload, but the grid keeps its size, because the clear after
reset and a flush write the state words of every way in every cycle for 128
cycles, and scan shift opens every gate.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps
of setup and 10 ps of hold uncertainty and 5% OCV, and 10% on the macros,
which have only a typical view. About 200 ps of each cycle goes to
clock-to-output, setup, uncertainty and derate. The paths to watch are the S2
merge loop, the S1 key compare off the macros (their data arrives about 240
ps after the edge), and the dispatch and collection wires. SLVT cells are at
most 25% of each level's cells, and the base keeps its share near 15% to
leave the ECO room.

I/O budgets are the outside share of the period: desc_* 40.05%, verdict_* 45%
and cpl_* 49.95%. Every functional port is driven by BUFx4_ASAP7_75t_R and
loaded with 10 fF.
