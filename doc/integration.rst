Paju-FRT integration notes
==========================

Paju-FRT is delivered as one hardened block, frt_top, which holds eight
placements of the hardened slice frt_slice. It sits between the packet parser
on its north edge and the policy engine on its south edge. Three revisions
are delivered from the same layout: the base at 870 MHz, the revision at
900 MHz, made from the base by a timing ECO that changed no cell, and the
950 MHz speed grade, whose ECO round resized or swapped to SLVT 127 cells of
the slice and left the top unchanged (Layout runs, Release 2.1). The ports,
fields and ordering rules are in the Paju-FRT interface.

Changes in release 2.1
----------------------

Release 2.1 corrects one classification rule and is laid out again. A
fragment whose payload ends past octet 65,515 (e = 8o + n > 65,515) is now
malformed: code 11 (malformed miss) with no entry stored, or code 6
(malformed) with a dropped notice when its key has an entry. Release 2.0
took ends from 65,516 to 65,535 as legal, so such a fragment could open an
entry, be stored, or close a datagram as complete. A datagram is at most
65,535 octets including a header of at least 20 (RFC 791), so no legal
fragment is affected, and the largest legal datagram is 8,190 fragments
(Paju-FRT interface, Classification and Aging). Nothing else at the ports
changes.

Both levels are laid out again from the RTL with release 1.2's outline,
pins, pin order, macro places, channels and supply grid, so release 2.1
integrates as release 2.0 does; the timing views differ in their figures.
The slice's abstract (frt_slice.lef) now closes, within 2 um of each edge,
every metal layer but that edge's pin layer (M5 on the north and south
edges, M4 on the west edge, none on the east), and shows the slice's shapes
on the pin layer as drawn. A parent reaches each pin on the pin's own layer
from outside the slice; vias onto a pin from the layers above or below are
not open to it.

Changes in release 2.0
----------------------

Release 2.0 is stepping 2, a new layout of both levels from RTL in which each
register file's write clock is gated by its write enable. It keeps release
1.2's outline, pins, pin order, macro placement, channels and supply grid,
so it integrates as release 1.2 does, and nothing at the ports changes cycle
for cycle. What changes is power: on the workload at 870 MHz a slice draws
69.4 mW, against 96.4 mW in release 1.2, and the tracker 563 mW, against
779 mW (Estimates). The timing views differ in their figures only.

Each level now holds spare cells for metal-only changes (150 in the slice,
270 at the top in release 2.0 and 255 in release 2.1; Spare cells), tied
through tie cells with their outputs open. The hand-off views list them
(LEVEL_spares.txt). Shift writes the register files, so both resets must
be asserted for their minimum lengths after scan shift and before traffic
(Paju-FRT interface, Test).

Changes in release 1.2
----------------------

Release 1.2 changes when desc_ready falls for a forced idle cycle, and
nothing else at the ports. In release 1.1 a slice that had taken an
operation in each of 64 cycles asked for one, so a stream into one slice
alone (the fragments of one large datagram) was refused once in every 70
cycles. Each slice now keeps a debt of sweeper visits and asks only when the
sweep falls behind its deadline (Paju-FRT interface, Aging and Flow
control):

- After ordinary traffic, a stream into one slice alone is accepted in every
  cycle for at least 16,128 cycles, which holds every fragment of a largest
  datagram (8,190), and then with at most one refused cycle in every 64.
- A forced idle cycle is still one cycle of desc_ready low, two edges after
  the slice's request, and it still frees a cycle in every slice.
- The parser must keep taking desc_ready as it comes, with no assumption
  about where the refused cycles fall.
- For the policy engine, a due entry is now freed within 49,160 cycles of
  falling due while cpl_ready is high, where release 1.1 gave 36,864. Both
  are within the eight epochs that the smallest EPOCH.divider allows.
  Notices, verdicts and their order are as before.

The change is made in the slice by a functional ECO on the routed slice. The
slice's ports, pins and outline, and the top's RTL and layout, are those of
release 1.1, and the slice's timing views differ only in their figures. The
routed slice held no spare cells, so the ECO added cells and changed fill and
wires on the base layers, and a later functional change will need base
layers too.

Outline and pins
----------------

========= ======================= =============================================================
level     die                     pins
========= ======================= =============================================================
frt_top   769.824 x 154.44 um     north: desc_valid, desc_ready, desc_data, clk, rst_n, within
                                  20 um of the centre line (clk at the centre); south:
                                  verdict_valid, verdict_data, cpl_valid, cpl_ready, cpl_data,
                                  within 20 um of the centre line; west: ref_clk, ref_rst_n,
                                  scan_en, scan_in, scan_out. Signal pins on M4 (west) and M5
                                  (north and south)
frt_slice 83.808 x 125.82 um      north: clk, rst_n, op_*, epoch; south: verdict_*, cpl_*,
                                  credit_*, clear_busy, queue_empty, idle_request; west: scan_*.
                                  M5 pins four tracks (0.192 um) apart, M4 on the west edge
========= ======================= =============================================================

The top routes on M1 to M7 and the slice on M1 to M6. Nothing of the top
lies above M7. The outline, pins, pin order, macros, clock trees and scan
chains are the same in every revision.

Port budgets
------------

Budgets are shares of the clk period outside the block, counted from the
mean clock arrival of the top's registers (the constraints' reference
register), with no hold requirement beyond zero.

================================= ======= ============== ============== ==============
ports                             share   870 MHz (ps)   900 MHz (ps)   950 MHz (ps)
================================= ======= ============== ============== ==============
desc_valid, desc_data (in),       40.05%  460.3          445.0          421.6
desc_ready (out)
verdict_valid, verdict_data (out) 45.0%   517.2          500.0          473.7
cpl_ready (in), cpl_valid,        49.95%  574.1          555.0          525.8
cpl_data (out)
scan_in, scan_out (shift)         40%     4,000          4,000          4,000
================================= ======= ============== ============== ==============

rst_n and ref_rst_n are asynchronous and are timed only by a maximum delay of
one clk period to their synchronizers.

Inputs are timed with a BUFx4 driver and outputs with a 10 fF load.

Clocks and resets
-----------------

========= ================== ===================================================================
clock     period             notes
========= ================== ===================================================================
clk       1.1494 ns (base),  enters at the north centre; insertion delay at the top's registers
          1.1111 ns (900     444.9 ps at SS and 245.8 ps at FF, spread 55.6 and 57.4 ps, in every
          MHz), 1.0526 ns    revision
          (950 MHz)
ref_clk   8 ns               west end; asynchronous to clk; insertion 75.9 ps at SS and 39.2 ps
                             at FF, spread 0.3 ps
shift     10 ns              both clock pins in shift mode
========= ================== ===================================================================

========== =================== ======================================================================
reset      minimum length      notes
========== =================== ======================================================================
rst_n      16 cycles of clk    asynchronous; desc_ready stays low until the table clear ends
ref_rst_n  4 cycles of ref_clk asynchronous; stops the timebase only
========== =================== ======================================================================

Both clocks must run during a reset. The clock figures are from the release
run's clock tree check.

Scan
----

Scan is full. scan_en held at 1 selects shift mode, in which both clock pins
take the 100 MHz shift clock. The top has 17 chains: chains 0 to 15 run
through a share of the top's clk registers and then one chain of a slice (9
to 1,913 flops each), and chain 16 holds the 9 ref_clk registers. The chains
invert, because the kit's scan flops have only an inverted output. scan_en is
0 in functional mode: every clock gate's test enable is then inactive and each
gate follows its own enable; only scan_en at 1 opens them all. The spare flops of the next section are on no chain.

Spare cells
-----------

Both levels hold spare cells for changes on the metal and via layers alone,
about 1% of each level's standard cells: 150 in the slice and 255 at the
top. They stand in islands of 15 RVT cells:

=========== ===== ===============================================================
master      count use
=========== ===== ===============================================================
INVx2       2     inverter, or the select inverter of a mux
BUFx2       1     buffer
BUFx8       1     buffer for a long or heavily loaded net
NAND2x1     1     inputs tied high, so that one input rewired makes an inverter
NOR2x1      1
AOI21x1     1
OAI21x1     1
AO22x1      1     a 2:1 mux with an inverter on the select, since the kit has no
                  mux cell
AND2x2      1     inputs tied high, so that one input rewired makes a buffer
OR2x2       1
XOR2x1      1
SDFHx1      1     scan flop, on no chain
TIELOx1     1     holds every other input low, the flop's clock among them
TIEHIx1     1     holds the NAND2 and AND2 inputs high
=========== ===== ===============================================================

Every input is tied and every output is left open. The cells are named
spare_ISLAND_MASTER_N (spare_c1r3_NAND2x1_0) and the tie nets
spare_ISLAND_low and spare_ISLAND_high. The place stage inserts them after
placement and repair, legalizes them beside their island's point, fixes
them and marks them and their tie nets do-not-touch, so the clock trees,
repairs, routing and the rounds of both revisions leave them where they
were placed. A change that uses a spare cell moves its inputs from the tie
net to the nets it needs and connects its output.

The island points stand on a lattice. In the slice its columns are the
centres of the two standard-cell channels between the macro columns
(x = 21.1 um and 63.2 um) and its five rows are evenly spaced over the core
(y = 12.6 um to 113.3 um). At the top its columns are the centres of the
seven channels between the slices and of the two end margins, and its rows
are the middles of the two bands and the slices' mid-height. A point that is
the nearest one for fewer than 20 logic cells at placement gets no island,
which leaves 17 of the top's 27. The channels other than the middle one
hold only a few repeaters.

========= ======= ====== ============================ ======================
level     islands spares largest distance to an       95% of the logic cells
                         island                       within
========= ======= ====== ============================ ======================
frt_slice 10      150    23.8 um                      19.9 um
frt_top   17      255    79.5 um                      46.6 um
========= ======= ====== ============================ ======================

Distances are Manhattan, from a logic cell's centre to its nearest island
point, at placement (reports/place_spares.rpt), in the layouts of release 2.1.
In the slice the largest is from a repeater at (51.8, 75.5) um. At the top the
islands in each band are one slice pitch (95.04 um) apart, and the largest
distance is from a repeater in the north band's west end to the island at the
west margin's mid-height.

Supply
------

The supplies are VDD and VSS. The top's supply pins are its M7 straps (285
pin shapes a rail), which cross the slices' M6 pins. The static IR-drop limit
of 3% a rail is shared as 2.0% in a slice and 1.0% at the top. Release
2.1's release run read 0.54% in the slice and 0.62% at the top, with the
specification's 3 mW a macro added to the macro's own Liberty power, and
its 950 MHz revision's runs read 0.60% and 0.65%. Release 1.2, whose write
clocks ran in every cycle, read 1.18% and 0.87%.

Views
-----

make handoff writes, for each revision (build/handoff/870mhz,
build/handoff/900mhz and build/handoff/950mhz) and each level:

============================== ==============================================================
file                           contents
============================== ==============================================================
LEVEL.gds                      the layout, with the register file as an empty cell
LEVEL.lef                      the abstract. The slice's shows its shapes within 2 um of the
                               edges as drawn, closes every metal layer but the edge's pin layer
                               there, and holds the cuts of its vias there, but for those on its
                               pins
LEVEL_ss.lib, _tt.lib, _ff.lib the timing views, each written in a session of its own corner
LEVEL.v                        the final netlist
LEVEL_spares.txt               the spare cells, from the final DEF (flow/spare_list.py): name,
                               master, lower-left corner in um, orientation and island
LEVEL_ss.spef, _tt, _ff        the parasitics; one set of extraction rules serves every
                               corner, so the three files are the same extraction
LEVEL.func.sdc, .shift.sdc     the constraints of each mode; a revision's first line sets its
                               period. They source the sign-off command's SDC procedures for
                               the reference register
============================== ==============================================================

Estimates
---------

The register file fakeregfile_128x64 has a typical Liberty view only and no
layout. Paths through it carry twice the cells' derate (10%), and every
figure that rests on it is an estimate: the macros' timing at SS and FF, the
power (69.4 mW a slice, 563.8 mW in all, from the workload run at 870 MHz,
and 72.4 mW and 588.3 mW at 950 MHz, in release 2.1) and the IR drop.
