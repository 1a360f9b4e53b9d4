Layout runs
===========

Both levels are laid out by the stage scripts in flow/ (floorplan, place and,
for the slice, views). The router tool and its command line are named in
tools/. Every stage writes its database, a DEF, a netlist and reports under
build/LEVEL/, and the placement stage also writes a layout picture and a
congestion map (reports/place_layout.png, reports/place_congestion.png).

Floorplan sizes
---------------

Slice
~~~~~

The slice is 540 rows (145.8 um) tall: one column of four abutted
fakeregfile_128x64 macros (4 x 33.6 = 134.4 um) and an end band of 5.7 um at
each column end for the port registers. Its width follows from the netlist at
54% utilization counted over the core, after the scan swap, with 1.2 points
kept for taps and 2 for repair buffers:

.. math::

   W = \frac{A_\mathrm{cells} + A_\mathrm{scan} + A_\mathrm{macros}}{(0.54 - 0.012 - 0.02) \cdot 145.8\ \mathrm{um}}

With 1,726 um² of cells, 228 um² of scan growth and 3,371 um² of macros this
gives a core of 71.93 um, and the die is 72.14 um wide with two sites at each
side. The specification planned about 95 um from an estimate of 27,000 cells,
and the synthesized slice has 11,675.

The pin-side keep-out of 1.08 um leaves 30 M3 tracks for the M4 pins to turn
down before the rows begin. The column ends keep 1.08 um (four rows).

Top
~~~

Slices stand on a pitch of 83.376 um (the slice's 72.144 um and an 11.232 um
channel), a multiple of 0.432 um so that sites and M5 tracks stay in step
with each slice's pins. The first slice starts at 10.368 um. The south band
is 14.4 um and the north band 14.22 um, which gives a die of 676.9 x 174.4 um
against the planned 860 x 175 um.

Power grid
~~~~~~~~~~

=============== ======================= =============== ==============================
level           layer                   width, pitch    use
=============== ======================= =============== ==============================
slice           M1, M2                  0.018, 0.54     rails
slice           M5                      0.12, 5.4       core straps
slice           M5 over each macro      0.12, 2.16      onto the macro's M4 supply bars
slice           M6                      0.288, 5.4      straps and supply pins
top             M5                      0.12, 5.4       band and channel straps
top             M6                      0.288, 10.8     band straps, kept sparse
top             M7                      0.544, 5.4      straps and supply pins, over the slices
=============== ======================= =============== ==============================

A macro draws 7.7 mW, 11 mA at 0.7 V. Over a macro, four M5 straps a net
carry 2.75 mA each between M6 straps 5.4 um apart, which drops about 1.1 mV
along the strap and 0.7 mV in the V5 cuts. The placed slice was analyzed at the
typical corner with each macro set to 7.7 mW (flow/slice/ir.tcl, sources on
the M6 straps):

===== =========== ========== ===========
net   total power worst drop share of 0.7 V
===== =========== ========== ===========
VDD   96.4 mW     5.32 mV    0.76%
VSS   96.4 mW     4.26 mV    0.61%
===== =========== ========== ===========

Both are within the 2.0% of the slice. The top's drop was not analyzed yet.

Placement runs
--------------

Setup is read at SS with ideal clocks, 30 ps of uncertainty and 5% OCV (10% on
the macros), after detailed placement and again after the first global route.
The netlists changed between runs as the RTL was revised.

========================================== ======== ======== ========= ======= ========
run                                        level    WNS (ps) TNS (ps)  util.   overflow
========================================== ======== ======== ========= ======= ========
first netlist, no dont-use list            slice    +37.3    0         52.5%   0
scan flops joined to the grid, dont-use    slice    +155.5   0         52.6%   0
chains grown from both pins                slice    +52.9    0         52.6%   0
first netlist                              top      +24.3    0         74.7%   0
revised netlist and slice views            top      -159.0   -459.3    74.7%   0
chains grown from both pins                top      +11.9    0         74.8%   0
========================================== ======== ======== ========= ======= ========

Slack is after the first global route. Utilization counts cells, taps and
macros (slices at the top) over the core. Overflow is that of the last global
routing iteration.

Scan chains
~~~~~~~~~~~

The top's scan_out ports are timed on clk in the functional constraints. The
slices' own chains had been ordered from their input pin alone, and the east
chain of a slice ended about 70 um from its west-edge pin. Its clock to
scan_out was then 365 ps in the slice view, and with about 450 ps of buffered
wire to the top's west edge the east slices missed the 40% budget:

::

   u_slice_6/scan_out[1] (frt_slice)          365.0  365.0 v
   scan_out_13__scan_buffer/Y (BUFx6f)          34.6  637.8 v
   scan_out[13] (out)                            3.5  818.6 v
   data required time                                 659.6
   slack (VIOLATED)                                  -159.0

Each chain now grows from both of its pins and is joined in the middle. The
worst top path is u_slice_6 to scan_out[12] at +11.9 ps. The worst path
between functional registers runs from u_config.secret[136] to
u_admission.credits[27], at +62.9 ps.

Slice paths
~~~~~~~~~~~

The worst slice paths end in the completion queue's state (queue_empty and
count from u_merge.s3_state, +52.9 ps) and in the S2 registers from S1's set
compare and forwarding (s1_set to s2_state, +67.9 ps). The key compare off the
macros (g_way[2].u_key_lo to s2_state) has +88.6 ps. The congestion map shows
the tightest cells over the middle column, where M6 is the only horizontal
layer and channel traffic crosses way 1 (121% of what detailed routing can
fill at (37.6, 75.2) um, 4.1% of the die above 100%). Spacing the M6
straps at 10.8 um over the macros would free about 6% of M6 there, for a drop
estimated by hand at about 6 mV (0.9%), which has not been run.

Band cuts at the first global route
-----------------------------------

Nets that cross each 5 um cut of a band on horizontal guides
(reports/place_band_cuts.rpt):

===== ============= ==== ==== ==== ==== ==================
band  busiest cut   nets M2   M4   M6   M4 and M6 tracks
===== ============= ==== ==== ==== ==== ==================
north x = 325 um    399  126  162  102  518
south x = 350 um    340  80   156  102  525
===== ============= ==== ==== ==== ==== ==================

Both peaks lie at the centre, where the input, dispatch and output registers
stand, and both bands keep at least a fifth of their M4 and M6 tracks free.

Open items
----------

- The slice is 72 um wide, not the planned 95 um, and the top 677 um, not
  860 um. The specification's floorplan table should follow the netlist.
- Hold (-9 ps before the clock tree) and the tree itself belong to the next
  stages, which are not written yet.
- The top's IR drop and the M6 to M7 cut pitch at sign-off's rules are
  unchecked.
- scan_in[15] reaches its first register, 600 um east, through eleven buffers
  (+20.8 ps in the functional mode).
