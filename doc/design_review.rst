Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below is a failing case worked through the plan, with the fix
that the specification now carries and the run that covers it. Runs are the
testbench runs of the Paju-FRT verification plan, named by their +test
value.

First review
------------

==== ================================================= ======== =================================================== ============================
id   failing case                                      severity fix                                                 covered by
==== ================================================= ======== =================================================== ============================
R1   Expired notices and idle sweeps returned credits  serious  Queue entries carry a credited mark; only credited  credits, aging (queue
     they never took; after four expiries drain, four           entries and operations that queued nothing return   overflow assertion in the
     more completing descriptors are admitted than              a credit                                            RTL, CREDITS reads 12
     the queue holds                                                                                                when idle)
R2   A fragment one slot behind the sweep that expires serious  Verdict code new entry; verdicts refer to the key's aging (fragment at distances
     its key opens a new entry, and its verdict comes           newest entry, each notice closes the key's oldest   1 to 4 behind the sweep)
     before the expired notice                                  open entry, in order within the slice
R3   A descriptor in the input register and one on the serious  desc_ready needs three credits in every slice       credits (one slice driven
     bus are unseen by the credit test, so three                                                                    to its last credits)
     fragments can be admitted against one credit
R4   The descriptor right behind a flush is admitted   serious  desc_ready falls for a cycle after every            flush (descriptor offered
     and allocates before the clear reaches its set             configuration packet, then stays low while the      in every cycle)
                                                                flush is pending
R5   Configuration answers under cpl_ready low have    serious  The answer buffer has credits in the admission      config (back-to-back reads
     nowhere to go                                              rule                                                under cpl_ready low)
R6   Two last fragments with different ends, offset    serious  Outcome malformed, with its cases in the            classify
     8191 with length 65,535, and a 13-byte non-last            interface's Classification section
     fragment complete with wrong data
R7   The bands could not carry a bus per slice         serious  One dispatch bus and one verdict and completion     first top global route
     (444 wires at the busiest south cut)                       chain a half, bands of about 14 um                  (runs table)
R8   Four macros and the default halos do not fit a    minor    Abutted macros, keep-outs only on the pin side and  floorplan check in CI
     140 um slice                                               at column ends, slice about 146 um tall
R9   The top had no room at the west end for the       minor    Margins of about 10 um at both ends                 floorplan check in CI
     timebase and test pins
R10  The macros draw about 4.7 mW by their Liberty on  minor    The slice grid is sized for the sum, 7.7 mW         slice sign-off, ir check
     top of the 3 mW that sign-off adds                         a macro
R11  Resetting the level or the synchronizer made one  minor    The edge detector loads the synchronized level      reset_ref, reset_both
     false epoch tick                                           while the core is in reset
R12  An entry due while the expired reserve is full    minor    The sweeper waits on its set, the timeout is at     aging (cpl_ready low
     could age past 15 and back                                 most 8 epochs                                       across epochs)
==== ================================================= ======== =================================================== ============================

Second review
-------------

==== ================================================= ======== =================================================== ============================
id   failing case                                      severity fix                                                 covered by
==== ================================================= ======== =================================================== ============================
C1   A flush leaves old notices queued behind          serious  The flush answer waits until every slice queue and  flush (notices queued at
     cpl_ready. The key rehashes to another slice,              the chain are empty, desc_ready stays low until     the flush, answer last)
     whose complete notice passes the old expired               the answer is transferred, and the answer closes
     notice, so the wrong entry is closed                       every open entry
C2   A tiny fragment that misses gets the same code as serious  Codes 9 (whole), 10 (tiny miss) and 11 (malformed   classify, aging
     a hit, so the user cannot tell whether a dropped           miss); a verdict with no entry never queues a
     notice will follow, and closes the wrong entry             notice
C3   The first fragment of a datagram meets a full set minor    After a slow-path verdict the policy engine handles hazards (full set, then a
     and goes to the slow path; a later fragment opens          the whole datagram in the slow path; the entry a    free way); the held way
     an entry that never completes                              later fragment opens ends by expiry (open)          stays listed as open
C4   ref_rst_n clears a level of 1 to 0, the edge      serious  The level is set at the prescaler's wrap and        reset_ref (reset at each
     detector counts the fall, and the epoch ticks              cleared 32 cycles later; only its rising edge       of the 64 prescaler
     early                                                      ticks                                               phases)
==== ================================================= ======== =================================================== ============================

Review of the changed plan
--------------------------

The plan with the fixes above was reviewed again, by a reader who had only
the requirements and the plan.

==== ================================================= ======== =================================================== ============================
id   failing case                                      severity fix                                                 covered by
==== ================================================= ======== =================================================== ============================
D1   A completing descriptor accepted one cycle before serious  The configuration unit samples the status no        flush (completing
     a flush: the unit sees no clear running and empty          earlier than 16 cycles after dispatching the        descriptor right before
     queues at edges 1 to 5, answers at edge 4, and             flush                                               the packet)
     the descriptor's notice follows the answer
D2   With cpl_ready low and 12 credited entries, three serious  The free is decided in S2 against the reserve       aging (cpl_ready low,
     sweeper visits in flight to one set each free a            left after the queue and S3; a visit with no room   three due ways in a set)
     way, and the queue needs 15 entries                        frees nothing
D3   With EPOCH.divider 0, TIMEOUT 8 and all traffic   serious  Forced idle cycle after 64 busy cycles,             aging
     into one slice, a sweep takes about 134,000                EPOCH.divider at least 15, bound restated as a
     cycles, longer than 16 epochs, so an age wraps             full sweep of at most 512 visits
     and an entry expires a whole sweep late
D4   rst_n falls, desc_ready was loaded before the     serious  desc_ready is cleared from the synchronizer's       reset_core, reset_both
     synchronizer output fell, and a descriptor is              output, the core logic one edge later; the
     accepted at the core's first reset edge and lost           interface gives the edges and states what a reset
                                                                drops
D5   The slow-path rule cannot stop the parser from    minor    The interface states the real behaviour: a later    hazards (full set, then a
     offering later fragments, so an entry can still            fragment can open an entry, which ends by expiry    free way)
     open and hold its way until it expires                     or drop
D6   credit_op read as any operation in S3 would turn  minor    credit_op is for dispatched operations only, and    credits (CREDITS reads 12
     every idle sweep into a credit, and settings or            slices give no verdict for settings or flush        when idle)
     flush operations would give eight verdicts
D7   The kit's Verilog model of the register file is   minor    The project has its own model with the Liberty's    every run (the model is
     single-port and ORs writes, so a cleared word              pins and masked writes                              in every build)
     would keep its valid bit
D8   A write of a smaller EPOCH.divider while the tick minor    The divider counter compares with greater or        aging
     count is above it would wait for the counter to            equal, so the new value takes effect at the next
     wrap                                                       tick
==== ================================================= ======== =================================================== ============================

Review of the changed floorplan
-------------------------------

The plan with the slice in four columns of three macros and the top at
5.0:1 was reviewed by a reader who had only the requirements, the
specification and the interface. The reader recomputed the outline (slice
83.808 x 125.82 um, 10,545 um2, top 769.824 x 154.44 um, 4.98:1, channels and
end margins of 11.232 and 10.368 um), the pin density at each column edge,
the dispatch and verdict wires over half the outline, the compare-to-select
path across the middle pair, the credits and queue, aging and the SLVT room
for the ECO, and found no fault in these.

==== ================================================= ======== =================================================== ============================
id   failing case                                      severity fix                                                 covered by
==== ================================================= ======== =================================================== ============================
F1   The bands of 14.0 and 14.4 um and the slice's     minor    The specification states that the die is rounded    floorplan check (outline
     125.82 um add to 154.22 um, but the die is 572             up to whole rows, so the north band is 14.22 um     from the slice and the
     rows (154.44 um)                                                                                               top's settings)
F2   The end bands grew from 5.7 um to 12.5 um, so the minor    None in the layout. The slice's area is set by      floorplan check (54%
     5.0:1 rests on a height that no cell count                 54% utilization over the whole core and its         utilization, height of
     derives                                                    height by the outline; the end bands hold rows of   466 rows)
                                                                logic like the rest of the core. The specification
                                                                now says so
F3   The grid is sized for 7.7 mW a macro (the         minor    None. A grid that meets its share of the drop at    sign-off IR drop at both
     Liberty's 4.7 mW plus the specification's 3 mW),           7.7 mW a macro meets it at 3 mW, since the drop     levels
     not for the specification's 3 mW alone                     grows with the current
F4   A datagram of 8,192 fragments, all into one       serious  Closed by the sweep deadline (review below), made   one_slice (every fragment
     slice: every 65th cycle is a forced idle cycle,            in the routed slice by a functional ECO. A forced   accepted in the cycle it is
     so one slice accepts 64 descriptors in 65 cycles           idle cycle now comes only when the sweep falls      offered, 0 forced idle
     (98.5%), against the specification's one a cycle           behind its deadline. The run one_slice measured     cycles, in sign-off's runs),
     for back-to-back fragments                                 69 descriptors in 70 cycles before the change and   deadline
                                                                measures 1.0000 with it
==== ================================================= ======== =================================================== ============================

Review of the sweep deadline
----------------------------

The change that replaces the forced idle cycle after 64 busy cycles with a
debt of visits (Paju-FRT specification, Sweeper; Paju-FRT interface, Aging
and Flow control) was reviewed by a reader who had only the requirements, the
specification, the interface and the change to the RTL. The reader checked
the arithmetic (49,160 cycles against eight epochs of 57,016, 58,982 and
62,259 cycles at 870, 900 and 950 MHz, 16,128 cycles for a largest datagram),
the claim that a counted visit frees a due way or moves the sweeper on and
that no free is counted twice, the debt's widths, saturation and reset, and
requests from several slices at once, and found no fault in these. The reader
also ran a slice-level testbench of its own (a five-cycle loop from
idle_request to a free cycle, no credits): three largest datagrams into one
slice met the first forced idle cycle at cycle 16,311 and then 63 in 64, and
384 entries due at once with a stream into the slice were all freed within
48,859 cycles.

==== ================================================= ======== =================================================== ============================
id   failing case                                      severity fix                                                 covered by
==== ================================================= ======== =================================================== ============================
G1   The RTL change lands while the testbench still    serious  The testbench's forced-idle rule is restated as     every run
     holds the old rule (no slice takes 72 operations           the debt rule in the same release
     in a row), so classify, credits and one_slice
     fail
G2   The timing revisions may add no register, but     serious  The specification's RTL freeze section states that  sign-off of the revised
     the change adds eight to each slice, and the               the change enters the 870 MHz slice as a            slice; the rounds of both
     documents did not say how the frozen layout                functional ECO that adds its registers in free      revisions run again on it
     takes it                                                   sites and on the chains, and that both revisions
                                                                start from the revised slice
G3   A visit that finds no due way moves the sweeper   minor    Such a visit counts whatever the reserve holds      deadline
     on even with the reserve full, but was not
     counted: with cpl_ready low and two expired
     notices queued the debt ran to its bound while
     the sweep went on, and a largest datagram then
     met a forced idle cycle from its third fragment
G4   The one-slice figures left out the debt that      minor    The documents state the precondition (a debt of     one_slice (after ordinary
     earlier traffic leaves: a second largest                   two or less), what a second datagram meets, and     traffic)
     datagram straight after the first, or one after            how fast free cycles pay the debt off
     a stretch with four free cycles in 64, meets
     forced idle cycles near its end, and 16,128 is
     not twice 8,192
G5   The interface put the freed cycle six edges       minor    Reworded: three edges after the cycle in which      deadline
     after the missed acceptance, and "with the debt            nothing is accepted, six after the request, and a
     at 255" did not say whether before or after the            request when the debt stands at 255 after a visit
     visit falls due                                            falls due
G6   With TIMEOUT 1 an entry can fall due one cycle    minor    The bound counts at most WAYS extra visits for      deadline (no entry freed
     after it opens, so "each takes an epoch or more"           each epoch advance, 24 in the window (1,536         late)
     does not hold                                              cycles), within the margin of 7,856 cycles
G7   "An age is never seen to wrap" lost the           minor    The condition (cpl_ready high, visits finding       aging (cpl_ready low runs)
     condition on cpl_ready: with three due entries in          room) is stated again
     a set and cpl_ready low for over eight epochs an
     age wraps (as before the change)
G8   An RTL comment named a parameter that does not    minor    Comment corrected                                   none needed
     exist
==== ================================================= ======== =================================================== ============================

The reader did not check whether a settings operation can take the cycle that
a forced idle cycle frees. It can: a configuration packet accepted in the
cycle before holds desc_ready low, and its settings operation fills the next
slot. The specification now counts 64 cycles for each TIMEOUT or TINY write
in the bounds. The reader also left out the phase of the timers across slices
(every slice leaves reset at the same edge, so their timers run in step) and
the timing of the new logic, which the functional ECO's reports give
(Layout runs, Functional ECO: sweep deadline). After the review, the timing of the
first placement of the new logic led to one more change: the counted visit is
registered before it meets the debt.

Review of the write clock gates
-------------------------------

The change that gates each macro's write clock with its write enable
(Paju-FRT specification, Clocks, resets and test, and RTL freeze) was
reviewed by a reader who had only the requirements, the specification and
the interface. The reader worked the write pins' hold, scan shift, the clear
after reset and flush, the gates' enable timing at SS and FF, and the grid
through the plan as it stood when the gate still hung on the macro's leaf
buffer.

==== ================================================= ======== =================================================== ============================
id   failing case                                      severity fix                                                 covered by
==== ================================================= ======== =================================================== ============================
H1   The gate's delay comes out of the lead that pays  serious  The gate hangs on the column buffer's net, a stage  sign-off slack (hold at SS
     the macros' 50 ps hold at the write pins. At FF            ahead of the read clock's leaf buffer, and the flow and FF, both modes); macro
     the lead is about 45 ps, so hold fails without             sizes it to the kit's strongest clock gate, whose   clock report (Layout runs,
     repair, and a repair on 72 pins a macro would not          delay matches that buffer's. The write and read     Stepping 2)
     fit an ECO round                                           clocks of a macro arrive within 3 ps at SS and FF
H2   The RTL, the clock tree and the scan chains       serious  Stepping 2 is a new base, stated in the RTL freeze  release run of stepping 2
     change after the netlist freeze, so a clean make           section. Releases 1.x are built from their own
     no longer rebuilds release 1.2, and the revisions          commits, and both timing revisions restart from the
     lose their base                                            new base, whose DEF their frozen check reads
H3   A mutant that ties a gate's enable to 1 changes   minor    The macro clock check counts every write clock edge make check-macro-clocks
     no port, so no testbench run can catch it                  against the write enables in the workload run
H4   An equivalence check of release 1.2 against       minor    The gated and ungated wrappers are proved equal at  make check-write-gate; sign-
     stepping 2 with the macros as boxes fails on               the macro with its write model, and the locked      off bench on the gated RTL
     every write clock pin, so "no port changes" has            testbench passes unchanged on the gated RTL
     no proof
H5   Shift writes scanned data into the tables, and a  minor    The interface asks for a reset after shift. The     sign-off gatesim (random
     valid word left there without a reset would later          clear after reset rewrites every state word         start states, then reset)
     give an expired notice for a key never opened (as
     before the change)
H6   The grid is sized for 7.7 mW a macro at 870 MHz,  minor    None. Release 1.2's ungated slice, whose macros     sign-off IR drop of each
     but the same case is 7.9 and 8.1 mW at 900 and             drew their full clock power in every cycle, met the revision
     950 MHz, and no margin is stated                           2.0% share at 950 MHz with 1.28%
H7   The outline table's bands (14.0 and 14.4 um) and  minor    The table now gives the rounded north band of 14.22 floorplan check in CI
     the slices' 125.82 um add up to 154.22 um, not             um. The slices need not sit on the top's rows,
     the die's 154.44 um, and neither band is a whole           because a slice's rows and rails are its own
     number of rows
==== ================================================= ======== =================================================== ============================
