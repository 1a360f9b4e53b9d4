Layout runs
===========

Both levels are laid out by the stage scripts in flow/ (floorplan, place,
cts, route and finish, and for the slice, views). The router tool and its
command line are named in tools/. Every stage writes its database, a DEF, a
netlist and reports under build/LEVEL/, and the placement and finishing
stages also write a layout picture and a congestion map
(reports/place_layout.png, reports/finish_layout.png).

Floorplan sizes
---------------

Slice
~~~~~

The slice is 466 rows (125.82 um) tall: columns of three abutted
fakeregfile_128x64 macros (3 x 33.6 = 100.8 um) and an end band of about
12.5 um at each column end. Its width follows from the netlist at 54%
utilization counted over the core, after the scan swap, with 1.2 points kept
for taps and 2 for repair buffers:

.. math::

   W = \frac{A_\mathrm{cells} + A_\mathrm{scan} + A_\mathrm{macros}}{(0.54 - 0.012 - 0.02) \cdot 125.82\ \mathrm{um}}

With 1,726 um² of cells, 228 um² of scan growth and 3,371 um² of macros this
gives a core of 83.31 um. The core is then widened by whole sites until the
east column, flush with the core's east edge, stands on its track offset
(below), which gives 83.592 um, and the die is 83.808 um wide with two sites
at each side. The specification planned about 95 um from an estimate of
27,000 cells, and the synthesized slice has 11,675.

The height was chosen for the top's outline. With eight slices of width W
and height H at the same area (W H of about 10,500 um²), channels of
11.232 um, end margins of about 10.4 um and bands of 28.4 um in all, the top
is 8 W + 91.3 um wide and H + 28.4 um tall, and 5:1 needs H of about 126 um.
The first floorplan, with columns of four macros, was 145.8 um tall and gave
3.9:1.

The pin-side keep-out of 1.08 um leaves 30 M3 tracks for the M4 pins to turn
down before the rows begin. The column ends keep 1.08 um (four rows).

The router reaches a column's M4 pins only at some x offsets within the
0.144 um period of the M2 to M6 tracks: 0.136 um for a mirrored column (whose
pins then clear the M5 tracks), and 0.028 or 0.090 um for an unmirrored one,
as the first floorplan's three columns showed. The west column (key_hi,
mirrored) starts 28 nm east of the core edge, the east column (state_lo) ends
on the core edge at offset 0.028, and the middle pair (key_lo and state_hi)
stands 38 nm apart at offsets 0.090 and 0.136, which leaves no room for a
wire or a row between them.

The port pins on the north and south edges are M5 pins, four tracks
(0.192 um) apart, and none lies within 0.3 um of an M5 strap end, where a pin
has no way in beside the strap. At two tracks the top's wires that entered
neighbouring pins broke M5 spacing.

Top
~~~

The eight slices stand in one row on a pitch of 95.04 um (channels of
11.232 um), between a south band of 14.4 um and a north band of 14.0 um, so
the die is 769.824 um by 154.44 um (4.98:1). The north and south ports are
M5 pins within 20 um of the die's centre line, at the default spacing of two
tracks and, as in the slice, clear of the M5 strap ends.

Runs
----

Each row is a run of one level to GDS. Setup is the worst slack at SS and
hold the worst at FF, both on the extracted routed layout as the finishing
stage reports them. Markers are the detailed router's count at the end of
the route.

======= ======== ============ =========== ======== ============ ===============
run     level    setup (ps)   hold (ps)   markers  fill cells   other instances
======= ======== ============ =========== ======== ============ ===============
first   slice    +76.8        +11.9       0        150,732      16,979
first   top      -346.2       +3.4        18       953,615      47,202
second  slice    +92.8        +10.1       0        38,382       17,138
second  top      +39.5        +7.4        2        133,359      45,279
third   top      -1.5         +5.2        2        131,778      47,781
fourth  top      +95.0        +6.7        2        131,040      47,345
third   slice    +54.2        +11.4       0        38,543       16,517
fifth   top      +112.5       +9.9        0        115,293      35,598
======= ======== ============ =========== ======== ============ ===============

Other instances are the cells, taps and blocks. The top's taps and end caps
are 11,429 in every run.

First run
~~~~~~~~~

With the slice's abstract written with every used layer closed, its M5
pins lay inside the M5 obstruction, which also reached 23 nm past the
slice's edge. The top's first detailed route rose past 9,000 markers, all on
M5, M6 and V6 along the slices' north and south edges, and was stopped. The
abstract now keeps the slice's shapes within 2 um of its edges. The run
that the table records moved 49 of the top's port pins clear of the strap
ends in the tree stage and gave every input a buffer. Its route ended at 18
markers, 16 of them M5 spacing where the top's wires enter slice pins two
tracks apart, and setup missed at SS on the scan ports alone:

::

   u_slice_7  -> scan_out[14]   -346.2 ps
   u_slice_7  -> scan_out[15]   -344.1 ps
   u_slice_6  -> scan_out[13]   -172.8 ps
   u_slice_5  -> scan_out[11]    -30.1 ps
   scan_in[15] -> g_merge[7].u_merge.tail_data[85]   -2.7 ps

Sign-off read 12 pins of the slice over the 320 ps slew limit at SS
(rebuffer37/A at 343.5 ps) and, in the top, ref_clk driving its nine
registers with no tree or port buffer.

Second run and after
~~~~~~~~~~~~~~~~~~~~

The slice's slew misses all lay in the scan-enable tree (scan_en through
rebuffer1484 and the INVx1 rebuffer3 into eleven inverters). The functional
constraints hold scan_en at 0, and the router's timer gives a constant net
no slew at all, so repair_design passed the tree over while sign-off, which
times it, read 331 ps to 343 ps. repair_design now runs with the case on
scan_en lifted, and scan_en, which buffer_ports leaves out as a constant
port, gets a port buffer of its own. Sign-off's electrical items now pass
on the slice at every corner and in both modes:

::

   pass slew/func/SS     0 pins over; worst rebuffer120/A 0.2647 ns (at most 0.32)
   pass slew/shift/SS    0 pins over; worst rebuffer120/A 0.2647 ns (at most 0.32)
   pass port_buffers     0 ports meet logic with no buffer or pad between

The column shifts and the pins' clearance of the strap ends, which the first
run applied in the tree stages, are now part of the floorplans and of
place_pins (-exclude), and the slice's pins stand four tracks apart. The 16
M5 markers are gone. The two markers left are M6 spacing between the top's
VSS strap at y = 16.056 to 16.344 um and u_slice_5 and u_slice_6, 2 um inside
their south edge, and were in the first run too:

::

   Metal Spacing  net:VSS inst:u_slice_5  (429.248, 16.344) - (429.680, 16.400) on M6
   Metal Spacing  net:VSS inst:u_slice_6  (580.336, 16.344) - (580.768, 16.400) on M6

Each of the top's sixteen clk chains now begins and ends at the top register
nearest to its scan pins (87 um to 93 um from them in the fourth run, since
no clk register stands nearer the west edge), so the long hops to and from
the slices run between registers on the full period. At SS the worst paths
are:

=================================== ============ ============
path                                first run    fourth run
=================================== ============ ============
scan_in to its first element        -2.7 ps      +253.2 ps
last element to scan_out            -346.2 ps    +250.3 ps
slice scan_out to the last register none         +182.9 ps
register to slice scan_in           unrecorded   +538.9 ps
=================================== ============ ============

The chains hold 341 or 342 elements, and none ends on a synchronizer's first
stage. ref_clk now drives a port buffer beside its pin, which drives one
clock buffer amid the nine registers (73.0 ps of latency and 0.1 ps of spread
at SS). The clk tree's spread at the registers is 40.5 ps at SS in the fourth
run, against 27.2 ps in the first.

The 6,535 buffers that repair_design inserted on the global routes of the
first run were not on the scan nets. They are the router's own cures for
nets into or over the slices (RSZ-9972, "into or over blocks that need
sharper edges": 6,912 nets then), which no limit of the specification asks
for. In the second run repair_design found 2 slew violations and inserted
7,138 buffers, 6,389 of them under that cure (load_slew), all after the
setup repair. The setup that they cost was never repaired, and the top
came out at +39.5 ps in the second run and -1.5 ps in the third
(u_admission.desc_ready). From the fourth run on, repair_design comes first
on the global routes: it found 1 slew violation and inserted 6,940 buffers
for 6,816 such nets, and the setup repair after it left +53.8 ps on the
global routes, where the third run had -157.7 ps.

Sign-off's routing check on the second run read 8 M4 end-of-line keep-out
markers where the top's wires end on the scan_in[1] pin of four slices. The
slice's abstract held an M4 obstruction equal to that pin, which read as
another net at the pin. The views now drop obstructions that lie within a
pin's own shape, and the third and fourth runs were laid out against them.

Sign-off's checks of slack, electrical rules, clocks, routing and placement
pass on the second slice and the fourth top. Each still reports its pending
row, under which nothing fails any more. At the top they read:

::

   pass setup/func/SS    0.11427 ns (at least 0), cpl_ready to u_centre.u_tail_gate.u_icg/ENA
   pass hold/func/FF     0.009577 ns (at least 0)
   pass slew/func/SS     0 pins over; worst u_slice_7/verdict_code[3] 0.09066 ns (at most 0.32)
   pass port_buffers     0 ports meet logic with no buffer or pad between
   pass tree/func        5470 clock pins
   pass rules            0 violations

The router's two M6 markers do not show in sign-off's routing check.

Decaps of five sizes and the plain fillers now fill the rows ahead of the
detailed route, largest first, so that the router keeps its wires clear of
the decaps' metal. The second top run held 75,295 DECAPx10 and 133,359 fill
cells in all, against 953,615 fillers, and every row is filled.

Third slice and fifth top run: four columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice was laid out again in four columns of three macros (one column
for each role) for the top's outline of 5.0:1, and the router's crosstalk
cures were turned off at both levels (tools/). The slice's worst path runs
from a key macro through the tag compare and the hit select into
u_lookup.s2_state, across the middle pair on M6: at the placement's global
routes it read -94.2 ps (u_lookup.s2_state[61]), after the tree's repair
+40.7 ps, and +54.2 ps extracted. The first floorplan's slice came out at
+92.8 ps. The slice's route is the same at eight threads from synthesis on
(route.def hashes equal), and the flow now pins that thread count.

Without the cures the top holds 162 load_slew buffers where it held 7,416,
and 25,335 cells where it held 34,238 (the slices 14,677 where they held
14,996); the hold buffers rose from 4,222 to 5,926. Setup and hold still
close at the finishing stage, and sign-off's slack and electrical checks
pass on both levels.

The top's own M6 straps had reached up to 2 um into the slices, where their
M6-M7 via arrays stood 34 nm from the slices' grid arrays under the same M7
strap. A halo on the slices' grid keeps them out, and no two V6 arrays of
the grid stand closer than 45 nm. The router's two M6 markers at u_slice_5
and u_slice_6 went with them.

Sign-off's trial run on this top (not recorded) passed DRC's V6 rule and
read two other faults:

::

   fail rules/Lef58EolKeepOut/M5: 16 ... _06832_ and inst:u_slice_4 at 397.680 140.118 um ...
   fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (147.90, 14.44) in frt_top, (52.86, 14.44)

The first are the top's wires ending on op_key[98] of each slice, where the
slice's own wire leaves the pin on M5 through a 35 nm stub that the
abstract listed as an obstruction. Such stubs of a pin's own metal now
leave the abstract. The second are the top's M4 wires landing a via on the
M5 pin cpl_key[2] of u_slice_0 and u_slice_1, 12 nm inside the slice, 24 nm
from the slice's own V4 cut under the pin, which the abstract did not show:
write_abstract_lef writes no cut layers. The abstract now carries the cuts
of the slice's signal vias within 2 um of its edges (2,007 cuts on V1 to V5)
as obstructions. Strips of M4 and M6 inside the slices' edges were tried
first at the top and left 16 router markers (shorts of V5 landings with the
strips and M5 spacing at the north pins), so they were taken out again.

Sign-off runs
-------------

Whole sign-off runs, with their status lines kept in runs/signoff/.

======== ======== ================ ========== ========= ========== ===============================================
run      level    verdict          setup (ps) hold (ps) IR drop    failures other than stale pending rows
======== ======== ================ ========== ========= ========== ===============================================
1        slice    FAIL             +62.6      +10.3     n/a        gatesim (assertions before reset), 12 slew pins
                                                                   over, 9 ports without a buffer
2        slice    FAIL             +102.4     +9.8      0.61%      none (the record row was stale)
3        slice    PASS             +102.4     +9.8      0.61%      none
1        top      FAIL             +114.3     +9.6      1.40%      IR drop, spare constant outputs, rewired slice
                                                                   scan inputs, level (slice run 2), record
2        top      FAIL             +154.3     +8.4      0.75%      DRC: 40 V6 spacing markers in the grid's M6-M7
                                                                   via arrays, record
4        slice    FAIL             +71.0      +10.7     1.18%      record (first run on four columns, figures
                                                                   not yet recorded)
3        top      FAIL             +123.3     +9.4      n/a        M5 end-of-line keep-out (16), DRC V4 spacing
         (trial)                                                   (2); power, IR and level ran before the slice's
                                                                   report existed; record
5        slice    PASS             +71.0      +10.7     1.18%      none (release run, commit 0e6e540)
4        top      PASS             +133.5     +9.5      0.87%      none (release run, commit 0e6e540)
6        slice    PASS             +71.0      +10.7     1.18%      none (release run, commit 310eaba)
5        top      PASS             +133.5     +9.5      0.87%      none (release run, commit 310eaba)
7        slice    PASS             +71.0      +10.7     1.18%      none (release 1.0, commit 51838c0)
6        top      PASS             +133.5     +9.5      0.87%      none (release 1.0, commit 51838c0)
======== ======== ================ ========== ========= ========== ===============================================

The release run, make signoff from a clean checkout of commit 0e6e540, gave
SIGNOFF PASS for both levels (runs/signoff/frt_slice-run4.txt and
frt_top-run3.txt) and PASS for every check of the project's own, in 71
minutes on 15 cores with THREADS=8, 46 of them in the top's DRC. Its slice
route is the same as that of the recorded layouts (equal route.def hashes).
From the top's report:

::

   drop/VDD          0.86514 % (at most 1), 6.06 mV at u_slice_0 (52.272, 76.884)
   setup/func/SS     0.13354 ns (at least 0), cpl_ready to u_centre.u_tail_gate.u_icg/ENA
   hold/func/SS      0.028297 ns (at least 0), scan_in[16] to u_reset.u_timebase_sync.first_stage$_DFF_P_/SI
   mutants all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   deck              ran 258 rules; the deck ran on 247 of the die's 1232 windows

The top's first run read its worst drop at the middle of u_slice_6 (VDD,
9.5 mV) and u_slice_1 (VSS, 9.8 mV), where each slice's 96 mW enters through
the crossings of the top's M7 straps with the slice's M6 pins. The M7 pitch
was halved from 5.4 um to 2.7 um, which doubles the crossings, and the top
was laid out again (5 minutes, setup and hold still met at the finishing
stage). The constant spare bits cpl_data[135:133] were listed under
[[allow]], and the slices' scan inputs, which the chain stitching rewires,
are held at 0 with scan_en in the equivalence checks; both then passed in
runs with --only. The whole run took 54 minutes, 49 of them in DRC.

Revision at 900 MHz
-------------------

The revision is made by one ECO round on each routed base (eco/round.tcl,
make eco), which times the base at 1,111.1 ps at SS, FF and TT with the
base's extracted parasitics. The worst paths at that period are the base's:
in the slice, from u_merge.s3_state through the queue's count
(u_queue.count[3], +15.9 ps), at the top, the statistics counters of
u_config (+112.8 ps). Both levels meet the revision's period as routed, so
neither round changes a cell, and each revision's database is its base's.
The top's round, its views and its GDS take the slice revision's own views,
which are written from the slice's revised database at the revision's
period. Written so from this base, they match the base's views but for the
last digits of the slice's minimum-period arc at SS (1,095.20032 against
1,095.20020 ps).

===== ===== ========= ======== ========= ===== ======= ======= ======= ======== ====== ============ ============
level round WNS (ps)  TNS (ps) hold (ps) added removed resized moved   share    SLVT   equivalence  sign-off
===== ===== ========= ======== ========= ===== ======= ======= ======= ======== ====== ============ ============
slice 1     +15.9     0        +11.4     0     0       0       0       0%       0.9%   EQUIVALENT   OPEN
top   1     +112.8    0        +10.1     0     0       0       0       0%       0.9%   EQUIVALENT   OPEN
===== ===== ========= ======== ========= ===== ======= ======= ======= ======== ====== ============ ============

WNS, TNS and hold are the round's own timing at the revision's period
(reports/eco_start_summary.rpt). Sign-off at 1.1111 ns reads the slice at
+32.7 ps setup and +10.7 ps hold (IR 1.22%, 98.3 mW) and the top at
+114.4 ps and +9.5 ps (IR 0.88%, 795 mW), and every check passes at both
levels but two, which leave the verdict OPEN (runs/signoff/
frt_slice_eco-run1.txt, frt_top_eco-run1.txt). The top's level check reads
the slice's revision run as OPEN, and the equivalence of the top was proved
with the slices as boxes after a flat proof with the slices' netlists ran out
of its 900 s budget undecided. The cells are counted by
checks/eco_touched.py against the base's DEF. Sign-off's frozen check would
count them too, but it refuses a start that equals the final layout, which
a round without changes gives (listed in signoff/pending).

Revision at 950 MHz
-------------------

The revision is made by timing ECO rounds on each routed base
(eco/speed_round.tcl, make eco-950). A round reads the base's database and
its extracted parasitics, times them at 1,052.6 ps at SS, FF and TT, and
changes cells only on the late paths. The clock tree, registers, clock gates
and macros are left alone.

Paths at the start
~~~~~~~~~~~~~~~~~~

On the base, the router's timer reads the slice at -42.6 ps with 81 ends
failing (TNS -480.5 ps) and hold at +11.4 ps (reports/eco_start_paths.rpt).
The failing ends form two groups. 64 lie in the lookup stage (u_lookup.s2_key
and s2_state), reached from u_merge.s3_set through the key compare, and 17 in
the queue (u_queue.count, g_entry, queue_empty and cpl_valid), reached from
u_merge.s3_state. The worst path runs from u_merge.s3_state[6] through 20
gates to u_queue.count[3]. Its first three stages take 322 ps: an RVT SDFHx2
(129 ps from clock to output), an RVT INVx3 that drives 22.5 fF at 129 ps of
slew, and an RVT AO32x1 that drives ten loads at 138 ps. Most of the rest is
SLVT already. The launching register's clock also arrives 56 ps after the
capturing register's (274.3 against 218.0 ps), which the frozen tree keeps.
The cone is wide: the state bits each reach the count through an AO32x1 of
their own (s3_state[6] through _13055_, s3_state[36] through _13119_), so
many paths miss by nearly the same amount.

The top, timed against the revised slice's views, meets with +54.3 ps of
setup (u_config's statistics counters, as at 900 MHz) and +10.1 ps of hold at
FF, so the top's round changes no cell and its database is its base's.

Attempts
~~~~~~~~

Each was tried on the base's loaded database and taken back.

========================================================== ======= =========== =========
attempt                                                    cells   WNS (ps)    hold (ps)
========================================================== ======= =========== =========
the router's own setup repair, Vt swaps only               9       -24.1       +11.4
the router's own setup repair, sizing, Vt and buffers,     0       -42.6       +11.4
logic and pins kept
SLVT for every cell on the worst path of each failing end, 240     -32.7       +0.8
registers included
upsizing of drivers over 60 ps of slew with three loads    632     +10.9       +11.4
or more, then SLVT for every cell on paths under 10 ps,
three passes
the round's search (below), on the base's parasitics       252     +15.1       +11.4
========================================================== ======= =========== =========

The router's repair priced each change above its gain on the extracted
wires and took back every sizing step. Swapping registers to SLVT shortens
the hold paths that they start, and fixing one path to each end leaves the
next path of the wide cone. Upsizing every slow driver spends cells on paths
that a shared earlier stage already mends.

Round 1
~~~~~~~

The search tries each stage cell of the late paths (ten paths to each end
under the aimed slack) as its SLVT twin and at its next drive in SLVT, keeps
the eight changes that gain the most TNS, and repeats. It aims 15 ps past the
period and undoes a change that takes hold under 10 ps. It stopped after 34
passes with 252 cells changed, all now SLVT: 206 swapped on the same
footprint and 46 grown to the next drive (AND5x1 to x2, AO221x1 to x2, INVx3
to x4 and others). Of the 252, 107 were RVT, 125 LVT and 20 SLVT before.
The fill within 3 um of each grown cell (3,107 fill cells) was removed, the
other cells were locked, and the grown cells were legalized in place, so no
cell moved. The 170 nets of the grown cells were routed again in an
incremental session, with no marker, antenna or wiring fault, plain fillers
closed the gaps, and the slice was extracted again
(reports/eco_round1.rpt, eco_round1_cells.rpt).

============== ========= ======== ========= ======= ========
slice          WNS (ps)  TNS (ps) hold (ps) failing SLVT
============== ========= ======== ========= ======= ========
base           -42.6     -480.5   +11.4     81      0.9%
after round 1  +15.2     0        +11.4     0       2.5%
============== ========= ======== ========= ======= ========

The round met the router's target of +5 ps, so no second round ran.

.. image:: eco_950_slice.png
   :width: 400

The picture (eco_950_slice.png, from reports/eco_layout.png of the round)
shows the slice with the changed cells highlighted: the merge and queue
logic between the state columns, and the lookup's key compare between the
key columns.

===== ===== ========= ======== ========= ===== ======= ======= ===== ====== ====== ============ ============
level round WNS (ps)  TNS (ps) hold (ps) added removed resized moved share  SLVT   equivalence  sign-off
===== ===== ========= ======== ========= ===== ======= ======= ===== ====== ====== ============ ============
slice 1     +15.2     0        +11.4     0     0       252     0     1.72%  2.5%   EQUIVALENT   PASS
top   1     +54.3     0        +10.1     0     0       0       0     0%     0.9%   EQUIVALENT   OPEN
===== ===== ========= ======== ========= ===== ======= ======= ===== ====== ====== ============ ============

WNS, TNS and hold are the router's, after the round's extraction. Sign-off
at 1.0526 ns reads the slice at +28.6 ps setup and +10.8 ps hold (IR 1.28%,
101.8 mW), and every check passes, frozen too (6 of 6 items, 0 changes to
ports, logic, clock tree, pins, pin order and outline), SIGNOFF PASS
(runs/signoff/frt_slice_950-run1.txt). The top, unchanged and timed against
the revised slice's views, reads +71.4 ps setup and +9.5 ps hold (IR 0.91%,
824 mW), its level check reads the slice's PASS, and every check passes but
frozen, which refuses the top's start because it equals the final layout:
SIGNOFF OPEN (runs/signoff/frt_top_950-run1.txt, listed in
signoff/pending). Both runs wrote their figures to runs/signoff.csv with
--record. Both rounds were proved EQUIVALENT to the RTL (the top with the
slices as boxes), and the own checks pass on the revision: flat timing
+15.2 ps setup and +10.1 ps hold, scan shift, reset simulation, utilization
53.60%, SLVT 2.5% and 0.9%, clock trees unchanged (insertion 449.5 ps at SS
at the top), and 252 of 14,677 slice cells touched (1.72%), none at the top.

Release 1.0
-----------

Release 1.0 is commit 51838c0. ``make signoff THREADS=7`` from a clean
checkout of it built both levels and both revisions, then ran the four
sign-off runs two at a time, the own checks of each revision, the proofs of
both rounds and the hand-off views, in 78 minutes on 15 cores. The status
lines are in runs/signoff/ (frt_slice-run6.txt, frt_top-run5.txt,
frt_slice_eco-run3.txt, frt_top_eco-run3.txt).

========= ======== ============= ========== ========= ======= ========= ===================================
level     revision verdict       setup (ps) hold (ps) IR drop power     open
========= ======== ============= ========== ========= ======= ========= ===================================
frt_slice 870 MHz  SIGNOFF PASS  +71.0      +10.7     1.18%   96.3 mW   none
frt_top   870 MHz  SIGNOFF PASS  +133.5     +9.5      0.87%   779 mW    none
frt_slice 900 MHz  SIGNOFF OPEN  +32.7      +10.7     1.22%   98.3 mW   frozen (tool, signoff/pending)
frt_top   900 MHz  SIGNOFF OPEN  +114.4     +9.5      0.88%   795 mW    frozen (tool), levels (the slice's
                                                                        OPEN)
========= ======== ============= ========== ========= ======= ========= ===================================

Every own check passed on both revisions (flat timing +54.2/+10.1 ps at
870 MHz and +15.9/+10.1 ps at 900 MHz, 0 cells touched by the rounds), and
both rounds were proved EQUIVALENT. The figures equal those of the earlier
layouts (record check, 17 and 18 items passed).

The first statement of release 1.0 was commit 310eaba, whose release run
gave the same verdicts and figures (frt_slice-run5.txt, frt_top-run4.txt,
frt_slice_eco-run2.txt, frt_top_eco-run2.txt, and
``runs/signoff/*-release-310eaba.txt`` for its --release runs). The commits
after it share the flow's repeated steps as procs and write the slice
revision's views from its own database. The layouts of 51838c0 are those of
310eaba byte for byte (finish DEF, SPEF, netlist and GDS of both levels and
of the top's revision), and its slice revision's views differ from the
copied ones only in the last digits of the minimum-period arc at SS.

A first run of the same kind on commit b4df776 gave the same sign-off
verdicts and failed one own check on the revision: the clock tree check read
the revision's SPEF as older than its database, since the round copied it
with the base's date. Commit e8edc70 touches the copy, and the check then
passed.

``signoff run --release`` on the checkout of 51838c0, the slices first and
then the tops, gave SIGNOFF PASS for frt_slice and frt_top, and SIGNOFF FAIL
for frt_slice_eco and frt_top_eco (``runs/signoff/*-release-51838c0.txt``).
Each revision fails its frozen check, because a release counts no pending
row, and the top's revision also fails its level check, which reads the
slice revision's FAIL. Every other check of the revisions passed, with the
figures of the make signoff run.

Release 1.1
-----------

Release 1.1 is commit 49f957b. ``make signoff THREADS=4`` from a clean
checkout of it built both levels of the base and of both revisions in
14 minutes: the layouts of the base and the 900 MHz revision are byte for
byte those of release 1.0, and those of the 950 MHz revision those of the
runs above (DEF, SPEF, GDS, netlists and slice views compared by SHA-1). It
then proved all four rounds EQUIVALENT, built the hand-off views of the
three revisions, and ran the six sign-off runs and the three sets of own
checks, which all passed (runs/signoff/frt_slice-run8.txt, frt_top-run7.txt,
frt_slice_eco-run5.txt, frt_top_eco-run5.txt, frt_slice_950-run3.txt,
frt_top_950-run2.txt, cut from the run's log by runs/excerpt.py). The whole
run took 206 minutes, on a machine shared with the --release runs below.

========= ======== ============= ========== ========= ======= ========= ===================================
level     revision verdict       setup (ps) hold (ps) IR drop power     open
========= ======== ============= ========== ========= ======= ========= ===================================
frt_slice 870 MHz  SIGNOFF PASS  +71.0      +10.7     1.18%   96.3 mW   none
frt_top   870 MHz  SIGNOFF PASS  +133.5     +9.5      0.87%   779 mW    none
frt_slice 900 MHz  SIGNOFF OPEN  +32.7      +10.7     1.22%   98.3 mW   frozen (tool, signoff/pending)
frt_top   900 MHz  SIGNOFF OPEN  +114.4     +9.5      0.88%   795 mW    frozen (tool), levels (the slice's
                                                                        OPEN)
frt_slice 950 MHz  SIGNOFF PASS  +28.6      +10.8     1.28%   101.8 mW  none
frt_top   950 MHz  SIGNOFF OPEN  +71.4      +9.5      0.91%   824 mW    frozen (tool, signoff/pending)
========= ======== ============= ========== ========= ======= ========= ===================================

The figures equal those of release 1.0 and of the 950 MHz runs above (record
check passed in each run). The own checks of the 950 MHz revision passed
with the figures recorded above: flat timing +15.2 ps setup and +10.1 ps
hold, scan shift, reset simulation, utilization 53.60%, SLVT 2.5% in the
slice and 0.9% at the top, the clock trees within 0.5 ps of the base's, and
252 slice cells and 0 top cells touched (1.72% and 0%).

``signoff run --release`` ran on all six configurations, on a second clean
checkout of 49f957b whose build folders took the layouts of the working
build (the same files by SHA-1), four threads each, slices before tops.
frt_slice, frt_top and frt_slice_950 gave SIGNOFF PASS. frt_slice_eco and
frt_top_950 gave SIGNOFF FAIL on frozen alone, and frt_top_eco on frozen and
on levels, which reads the slice revision's FAIL; a release counts no pending
row (``runs/signoff/*-release-49f957b.txt``).

Release 1.1 was first stated at 34eea77. Its release run, at the same
layouts, had finished five of the six sign-off runs with the same verdicts
and figures (frt_slice-run7.txt, frt_top-run6.txt, frt_slice_eco-run4.txt,
frt_top_eco-run4.txt, frt_slice_950-run2.txt) when it was ended, before the
950 MHz top's sign-off and own checks. 49f957b makes both
revisions from one template in the Makefile and opens both round scripts
with eco/base.tcl, and changes no built file.

DRC over more of the die
------------------------

Sign-off's DRC runs the deck on a draw of windows: 36 of the slice's 117 and
247 of the top's 1,232. Further draws were run on the released base layouts,
which the 900 MHz revision shares, with ``signoff run --only drc --seed N``
and a folder of its own for each (build/drc/LEVEL-seedN), at commit 7c579f0's
layouts (byte for byte those of release 1.0), six threads each and two at a
time.

========= ==== ============= ============ =============================
level     seed windows       verdict      markers in stock-block rules
========= ==== ============= ============ =============================
frt_top   1    247 of 1,232  PASS (3/3)   160,782 in 13 rules
frt_top   2    247 of 1,232  PASS (3/3)   161,707 in 13 rules
frt_top   3    247 of 1,232  PASS (3/3)   156,021 in 13 rules
frt_top   4    247 of 1,232  PASS (3/3)   158,367 in 13 rules
frt_slice 1    36 of 117     PASS (3/3)   17,084 in 11 rules
frt_slice 2    36 of 117     PASS (3/3)   16,991 in 11 rules
frt_slice 3    36 of 117     PASS (3/3)   17,274 in 11 rules
frt_slice 4    36 of 117     PASS (3/3)   17,613 in 11 rules
frt_slice 5    36 of 117     PASS (3/3)   17,525 in 11 rules
frt_slice 6    36 of 117     PASS (3/3)   16,476 in 11 rules
========= ==== ============= ============ =============================

Each draw checks that the GDS holds every wire, via, pin and cell of the
database and runs the deck's 258 rules. The markers in rules that stock
blocks break too are not judged by sign-off and were not read here. Which
windows the draws share is not reported, so the windows covered in all are
not counted. No draw found a marker in a judged rule, so the base needed no
change for DRC. The status lines of the ten draws are in
runs/signoff/drc-draws.txt. The top's draws took 46 to 108 minutes each and
the slice's 20 to 64, depending on the load beside them.

The revised slices of release 1.2, whose functional ECO and 950 MHz round
routed some nets again, got draws of their own, with the same command on
the working build (whose layouts equal release 1.2's release run's by
SHA-1), at commit be43dd7: seeds 1 to 3 of frt_slice at five threads, then
seeds 4 to 6 of frt_slice and 1 to 3 of frt_slice_950 at two threads, six
at a time. Then, at commit fec2e9d, seeds 1 and 2 of frt_top, whose GDS
holds the revised slice, at seven threads, two at a time.

============= ==== ============= ============ =============================
configuration seed windows       verdict      markers in stock-block rules
============= ==== ============= ============ =============================
frt_slice     1    36 of 117     PASS (3/3)   17,287 in 11 rules
frt_slice     2    36 of 117     PASS (3/3)   17,021 in 11 rules
frt_slice     3    36 of 117     PASS (3/3)   17,313 in 11 rules
frt_slice     4    36 of 117     PASS (3/3)   17,635 in 11 rules
frt_slice     5    36 of 117     PASS (3/3)   17,569 in 11 rules
frt_slice     6    36 of 117     PASS (3/3)   16,512 in 11 rules
frt_slice_950 1    36 of 117     PASS (3/3)   17,276 in 11 rules
frt_slice_950 2    36 of 117     PASS (3/3)   17,053 in 11 rules
frt_slice_950 3    36 of 117     PASS (3/3)   17,307 in 11 rules
frt_top       1    247 of 1,232  PASS (3/3)   160,852 in 13 rules
frt_top       2    247 of 1,232  PASS (3/3)   161,713 in 13 rules
============= ==== ============= ============ =============================

No draw found a marker in a judged rule. The counts in the stock-block
rules differ from the base's draws of the same seed by 6 to 203; they
were not read. As above, which windows the draws share is not reported,
and a window that no draw took is not checked. The status lines are in
runs/signoff/drc-draws-revised.txt, cut from the draws' logs by
``runs/excerpt.py --sections``.
The slice's draws took 7 minutes each at five threads, three at a time, and
16 to 17 minutes at two threads, six at a time; the top's took 39 minutes
each.

Functional ECO: sweep deadline
------------------------------

The sweep deadline (Paju-FRT specification, Sweeper) changes the slice's RTL
after release 1.1, and enters the routed 870 MHz slice of release 1.1 as a
functional ECO (eco/functional.tcl, make feco). The start is the base slice,
which the Makefile still builds from the released sweeper and slice
(rtl/base) and checks by SHA-1 against release 1.1's files
(runs/release-1.1-base.sha1, make check-base-unchanged). The top's RTL and
layout are unchanged.

Cells read
~~~~~~~~~~

The old forced-idle logic is the busy counter (u_sweeper.busy_cycles[0] to
[5]) and the next state of u_sweeper.idle_request. The script walks back
from their D pins to registers and ports, and keeps the gates whose every
load is removed as well: 16 gates and the six counter registers. The
idle_request register stays, with a new D net. The counter's registers sat
in one chain, so the register after them (u_lookup.s0_set[3]) takes the net
that fed the first of them.

The new logic comes from a synthesis of the changed RTL with the project's
synthesis settings (build/feco/frt_slice/synth.v, also sign-off's files.synth).
eco/patch.py cuts from it the fan-in of the new registers (u_sweeper.debt,
debt_timer and counted) and of idle_request's D pin, back to the outputs of
registers that the base already holds (u_lookup.s2_visit, s2_set, s2_due,
s2_same_set, s2_epoch and timeout, u_merge.s3_write and s3_state[123:127],
u_queue.expired, u_sweeper.sweep_set and sweep_clear) and to rst_n: 132 gates
and 15 registers. The due-way terms of visit_empty account for most of the
gates. The script finds each of these registers in the routed base by its
RTL name, and joins rst_n on the reset tree's net of the right polarity
nearest to the removed cells (net181, past two inverters).

Placement, scan and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell aims at the mean of the pins that it joins. The fill within
4 um of the aims goes (1,269 fill cells), every base cell is locked, and the
new cells are legalized into the free sites, within 5.6 um of their aims.
No base cell moved (the script fails if one does). The new registers are
SDFHx1 scan flops on the clock leaves of the sweeper's own registers
(clknet_leaf_11_clk and clknet_leaf_12_clk, now 26 and 42 pins). Each joins
the chain link ahead of the nearest register, on the shorter chain where
the two would differ by more than two: 11 go into chain 0 and 4 into chain 1,
which now hold 1,572 and 1,571 registers (1,567 each before, less the six
removed). Each takes the scan enable net of the nearest base register, three
new pins a net at most. A first try put all fifteen on idle_request's enable
net, and sign-off's electrical check found 32 pins of that net over the
320 ps slew limit at SS. 207 nets were routed again in an incremental
session, with no marker, antenna or wiring fault, and the slice was
extracted again.

A first placement and routing of the new logic timed the path from
u_merge.s3_state[123] through the due-way compare, the count and the debt to
idle_request at -5.9 ps at SS; the count is now registered (u_sweeper.counted),
and the slice meets as before. A second try joined rst_n at the port
buffer's output, which missed hold at FF by 8.6 ps on the new registers; the
tree's deeper net meets it.

.. image:: feco_slice.png
   :width: 400

The picture (feco_slice.png, from reports/feco_layout.png) shows the revised
slice with the added cells highlighted, in the logic between the key columns
beside the lookup stage and the sweeper.

============================ ======== ========== ========= ========= ========
slice at 870 MHz, router     setup SS hold SS    setup FF  hold FF   ends
============================ ======== ========== ========= ========= ========
base (release 1.1)           +54.2 ps +30.8 ps   +382.6 ps +11.4 ps  0 failing
after the functional ECO     +54.2 ps +30.8 ps   +382.6 ps +11.4 ps  0 failing
============================ ======== ========== ========= ========= ========

============================ ======= ======= ======= ===== ============ =========
change                       added   removed resized moved nets routed  chains
============================ ======= ======= ======= ===== ============ =========
functional ECO, slice        147     22      0       0     207          1,572 and
                                                                        1,571
top                          0       0       0       0     0            as before
============================ ======= ======= ======= ===== ============ =========

checks/eco_touched.py counts 169 of the base's 14,677 slice cells touched
(1.15%, 147 added and 22 removed) and none at the top. Sign-off's frozen
check counts the same cells and 256 nets rerouted, where the script counts
the 207 nets whose wires it destroyed. The other 49 are likely nets beside
them that the detailed router moved while it cleared its markers; that was
not checked net by net. The slice now holds
14,802 cells. The base had no spare cells, so the change needed base layers
(cells, fill and wires); the next functional change will too.

Revisions on the revised base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both rounds ran again, unchanged, from the revised slice and the unchanged
top. At 900 MHz the router reads the revised slice at +15.9 ps setup and
+11.4 ps hold and the top at +112.8 ps and +10.1 ps, so neither round changes
a cell and the frozen rows of signoff/pending stay. At 950 MHz the revised
slice starts at -42.6 ps with 98 ends failing (TNS -621.6 ps, against 81 ends
and -480.5 ps on the released base, the extra ends in the same lookup and
queue cones), and round 1 changes 261 cells (all resized or swapped to SLVT,
41 grown and legalized again in free sites, 10 of which the legalizer
shifted, by sign-off's frozen count, which checks/eco_touched.py counts as
resized alone) to +15.0 ps setup and
+11.4 ps hold, SLVT 2.6%, 1.76% of the revised slice's 14,802 cells. The
950 MHz top again meets as routed (+54.3 ps, +10.1 ps) and changes no cell.

===== ======== ===== ======== ======== ========= ======= ===== ===== ====
level revision round WNS (ps) TNS (ps) hold (ps) resized moved share SLVT
===== ======== ===== ======== ======== ========= ======= ===== ===== ====
slice 900 MHz  1     +15.9    0        +11.4     0       0     0%    0.9%
top   900 MHz  1     +112.8   0        +10.1     0       0     0%    0.9%
slice 950 MHz  1     +15.0    0        +11.4     261     10    1.76% 2.6%
top   950 MHz  1     +54.3    0        +10.1     0       0     0%    0.9%
===== ======== ===== ======== ======== ========= ======= ===== ===== ====

Release 1.2
-----------

Release 1.2 is commit e14eae3. ``make signoff THREADS=6`` from a clean
checkout of it rebuilt release 1.1's base and found its 18 listed files
(synthesized netlists, DEF, netlists, SPEF, GDS and views of both levels)
equal to release 1.1's by SHA-1, made the functional ECO and the two
revisions, and ran the sign-off runs, own checks, proofs and hand-off views
two at a time. It was stopped in the 900 MHz top's sign-off, at DRC. That
run and the 950 MHz top's were then run in the same checkout and build by
the same command at five threads (``signoff run -j 5``), followed by the own
checks of the three revisions (``make signoff-checks``,
``check-feco-touched``, ``signoff-checks-eco``, ``signoff-checks-950``) and
``make handoff``, which the stop had cut off. Every layout file of this
build (59 files: netlists, DEF, SPEF, GDS and views of the base, the revised
base and both revisions) equals the working build's of the runs above by
SHA-1.

A first release run, of commit 268eb0a, failed sign-off's record check in
frt_slice_eco (runs/signoff/frt_slice_eco-run6.txt): the runs one_slice and
deadline print FIGURE lines that runs/signoff.csv had no rows for. It was
stopped, the rows were written with ``signoff run --only bench --record``
for each configuration (the other figures were within 2% of their rows),
and e14eae3 holds them.

========= ======== ============ ========== ========= ======= ======== =====================================
level     revision verdict      setup (ps) hold (ps) IR drop power    excerpt
========= ======== ============ ========== ========= ======= ======== =====================================
frt_slice 870 MHz  SIGNOFF PASS +71.0      +10.7     1.18%   96.4 mW  frt_slice-run9.txt
frt_top   870 MHz  SIGNOFF PASS +133.5     +9.5      0.87%   779 mW   frt_top-run8.txt
frt_slice 900 MHz  SIGNOFF OPEN +32.7      +10.7     1.22%   98.4 mW  frt_slice_eco-run7.txt (frozen, tool)
frt_top   900 MHz  SIGNOFF OPEN +114.4     +9.5      0.88%   796 mW   frt_top_eco-run6.txt (frozen, tool;
                                                                      levels)
frt_slice 950 MHz  SIGNOFF PASS +26.5      +10.7     1.29%   101.8 mW frt_slice_950-run4.txt (working
                                                                      build, the same verdict and figures
                                                                      as the release run's)
frt_top   950 MHz  SIGNOFF OPEN +71.4      +9.5      0.91%   824 mW   frt_top_950-run3.txt (frozen, tool)
========= ======== ============ ========== ========= ======= ======== =====================================

The revised slice passed every check, frozen included (4 of 4 items:
ports, pins, pin order and outline; 147 cells added, 22 removed, none
resized or moved, 256 nets rerouted), with mutants at 96.7% and 90% and
the runs one_slice (1.0000 descriptors a cycle, 0 forced idle cycles) and
deadline in its bench. The unchanged top passed every check against the
revised slice's views, its levels check reading the slice's PASS, with
mutants at 96.7% and 100%. The 900 MHz slice is OPEN on frozen alone, as in
release 1.1. The 950 MHz slice reads +26.5 ps setup at 1.0526 ns (+28.6 ps
on release 1.1's base). The 900 MHz and 950 MHz tops passed every check
but frozen, whose start equals their final layout (their rows in
signoff/pending), and the 900 MHz top's levels check, which reads its
slice's OPEN. Their setup, hold and IR drop equal release 1.1's, and their
power is within 0.2 mW of it (795.6 and 823.8 mW against 795.4 and
823.6 mW), each slice counting with its own run. The record check passed
in all six runs.

``signoff run --release`` ran on a second clean checkout of e14eae3 whose
build held the release run's layouts, the slices before the tops: frt_slice,
frt_top and frt_slice_950 SIGNOFF PASS, frt_slice_eco SIGNOFF FAIL on frozen
alone, frt_top_eco SIGNOFF FAIL on frozen and on levels (which reads the
900 MHz slice's FAIL), and frt_top_950 SIGNOFF FAIL on frozen alone
(``runs/signoff/*-release-e14eae3.txt``). A --release run counts no pending
row, so the tool: rows of the frozen check stand as failures there.

The own checks ran in the release run's build, with the constraints of its
top sign-offs, and in the working build, whose layouts equal the release
run's, with the same figures. All pass:

======== ==================== ================ ========== ============ ============ =====================
revision flat timing          scan shift       reset sim  utilization  SLVT         cells touched
======== ==================== ================ ========== ============ ============ =====================
870 MHz  +54.2 ps, +10.1 ps   1,571 to 1,572   pass       53.71%       0.9%, 0.9%   169 slice (1.15%),
                              slice, 9 to                                           0 top (functional)
                              1,913 top
900 MHz  +15.9 ps, +10.1 ps   the same         pass       53.71%       0.9%, 0.9%   0 and 0
950 MHz  +15.0 ps, +10.1 ps   the same         pass       53.73%       2.6%, 0.9%   261 slice (1.76%), 0
======== ==================== ================ ========== ============ ============ =====================

The clock trees are within 0.5 ps of release 1.1's at both levels (slice
skew 18.5 ps at SS with the new sinks, top insertion 449.5 ps at SS). The
equivalence checker proved the revised slice (make equiv-feco-slice) and
the four rounds' netlists (equiv-eco-slice, equiv-eco-top, equiv-950-slice,
equiv-950-top) EQUIVALENT in the release run, and make handoff wrote the
three revisions' views there.


Open items
----------

- The hold repair at the top's global routes inserts about 6,000 buffers
  (5,926 in the fifth run).
- The first and last register of each top chain is 87 um to 93 um from its
  scan pins, because no clk register stands nearer the west edge.
- The slice's route stage still repairs design rules after timing. It
  inserts few buffers there, and its order was left as it was.
- The decaps add leakage that no power figure has counted yet.
- The functional ECO needed base layers, because the routed slice had no
  spare cells; the next functional change will need them too.
- DRC reads a draw of windows at each level. The further draws of the
  section above add to what is seen, but a marker in a window that no draw
  took is not seen.
