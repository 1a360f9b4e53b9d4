Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below is a failing case worked through the plan, with the fix
that the specification now carries and the run that covers it. Runs are the
testbench runs of the Paju-FRT verification plan (doc/verification.rst),
named by their +test value.

First review
------------

==== ================================================= ======== ================================================== ==========================
id   failing case                                      severity fix                                                covered by
==== ================================================= ======== ================================================== ==========================
R1   Expired notices and idle sweeps returned credits   serious  Queue entries carry a credited mark; only credited  credits, aging (queue
     they never took; after four expiries drain, four            entries and operations that queued nothing return   overflow assertion in the
     more completing descriptors are admitted than               a credit                                           RTL, CREDITS reads 12
     the queue holds                                                                                                when idle)
R2   A fragment one slot behind the sweep that expires  serious  Verdict code new entry; verdicts refer to the key's aging (fragment at distances
     its key opens a new entry, and its verdict comes            newest entry, each notice closes the key's oldest  1 to 4 behind the sweep)
     before the expired notice                                   open entry, in order within the slice
R3   A descriptor in the input register and one on the  serious  desc_ready needs three credits in every slice       credits (one slice driven
     bus are unseen by the credit test, so three                                                                    to its last credits)
     fragments can be admitted against one credit
R4   The descriptor right behind a flush is admitted    serious  desc_ready falls for a cycle after every            flush (descriptor offered
     and allocates before the clear reaches its set              configuration packet, then stays low while the      in every cycle)
                                                                 flush is pending
R5   Configuration answers under cpl_ready low have     serious  The answer buffer has credits in the admission     config (back-to-back reads
     nowhere to go                                               rule                                               under cpl_ready low)
R6   Two last fragments with different ends, offset     serious  Outcome malformed, with its cases in the           classify
     8191 with length 65,535, and a 13-byte non-last             interface's Classification section
     fragment complete with wrong data
R7   The bands could not carry a bus per slice          serious  One dispatch bus and one verdict and completion    first top global route
     (444 wires at the busiest south cut)                        chain a half, bands of about 14 um                 (runs table)
R8   Four macros and the default halos do not fit a     minor    Abutted macros, keep-outs only on the pin side and  floorplan check in CI
     140 um slice                                                at column ends, slice about 146 um tall
R9   The top had no room at the west end for the        minor    Margins of about 10 um at both ends                 floorplan check in CI
     timebase and test pins
R10  The macros draw about 4.7 mW by their Liberty on   minor    The slice grid is sized for the sum, 7.7 mW         slice sign-off, ir check
     top of the 3 mW that sign-off adds                          a macro
R11  Resetting the level or the synchronizer made one   minor    The edge detector loads the synchronized level      reset_ref, reset_both
     false epoch tick                                            while the core is in reset
R12  An entry due while the expired reserve is full     minor    The sweeper waits on its set, the timeout is at     aging (cpl_ready low
     could age past 15 and back                                  most 8 epochs                                      across epochs)
==== ================================================= ======== ================================================== ==========================

Second review
-------------

==== ================================================= ======== ================================================== ==========================
id   failing case                                      severity fix                                                covered by
==== ================================================= ======== ================================================== ==========================
C1   A flush leaves old notices queued behind           serious  The flush answer waits until every slice queue and  flush (notices queued at
     cpl_ready. The key rehashes to another slice,               the chain are empty, desc_ready stays low until     the flush, answer last)
     whose complete notice passes the old expired                the answer is transferred, and the answer closes
     notice, so the wrong entry is closed                        every open entry
C2   A tiny fragment that misses gets the same code as  serious  Codes 9 (whole), 10 (tiny miss) and 11 (malformed   classify, aging
     a hit, so the user cannot tell whether a dropped            miss); a verdict with no entry never queues a
     notice will follow, and closes the wrong entry              notice
C3   The first fragment of a datagram meets a full set  minor    After a slow-path verdict the policy engine sends   hazards (full set, then a
     and goes to the slow path; a later fragment opens           every later fragment of the datagram to the slow    free way)
     an entry that never completes                               path; the rule is in the interface
C4   ref_rst_n clears a level of 1 to 0, the edge       serious  The level is set at the prescaler's wrap and        reset_ref (reset at each
     detector counts the fall, and the epoch ticks               cleared 32 cycles later; only its rising edge       of the 64 prescaler
     early                                                       ticks                                              phases)
==== ================================================= ======== ================================================== ==========================
