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

With the slice's abstract written with every used layer closed, its M5
pins lay inside the M5 obstruction, which also reached 23 nm past the
slice's edge. The top's first detailed route rose past 9,000 markers, all on
M5, M6 and V6 along the slices' north and south edges, and was stopped. The
abstract now keeps the slice's shapes within 2 um of its edges, and the
route ended at 35 markers: six M5 shorts between the top's port pins and the
M5 strap ends at the middle of its north and south edges, and M5 spacing at
a few slice pins. Extraction refused the shorts, so fill was not reached.

The third run moved 49 of the top's port pins clear of the strap ends and
gave every input a buffer. The route ends at 18 markers, all M5 spacing
where the top's wires enter slice pins two tracks apart (x = 64, 146, 230,
314, 396, 480 and 564 um on the slices' edges), and extraction, fill and the
GDS went through. Setup misses at SS on seven ports of the scan chains alone,
which the functional constraints time at the clock's period:

::

   u_slice_7  -> scan_out[14]   -346.2 ps
   u_slice_7  -> scan_out[15]   -344.1 ps
   u_slice_6  -> scan_out[13]   -172.8 ps
   u_slice_5  -> scan_out[11]    -30.1 ps
   scan_in[15] -> g_merge[7].u_merge.tail_data[85]   -2.7 ps

After the tree these paths missed by 1.8 ps. On the global routes the repair
inserted 3,616 hold buffers and repair_design 6,535 buffers in 6,331 nets,
and the scan_out paths, 600 um long and held at the output's zero minimum
delay, came out 460 ps short. Every other path meets setup at SS. Hold is
+20.8 ps at SS and +3.4 ps at FF. The top holds 35,765 cells, 11,429 taps,
8 slices and 953,615 fillers, at 75.5% of the core. The tree's latency at
the registers is 394.5 to 421.7 ps at SS (27.2 ps of spread) and 211.6 to
238.6 ps at FF, with a largest clock-pin slew of 32.6 ps at TT. ref_clk's
nine registers are clocked straight from the port (10 ps at SS).

Open items
----------

- The slice is 72 um wide, not the planned 95 um, and the top 677 um, not
  860 um. The specification's floorplan table should follow the netlist.
- The top's route leaves 18 M5 spacing markers at slice pins.
- At the top, the scan ports miss setup in the functional mode by up to
  346 ps after the global-route repair. The slice's routed view gives 458 ps
  from clk to scan_out, against 365 ps in the placed view.
- repair_design at the top's global routes inserts 6,535 buffers. The nets
  it repairs have not been looked at.
- rebuffer3 in the slice is 11 ps over the SS slew limit by sign-off's
  reading.
- The tree builder leaves ref_clk's nine registers on the port's net, which
  sign-off's clocks and port-buffer checks fail. A buffer inserted on that
  net after the tree (insert_buffer -net) is not yet in the top's stage.
- The top's IR drop and the M6 to M7 cut pitch at sign-off's rules are
  unchecked.
- scan_in[15] reaches its first register, 600 um east, through eleven buffers
  (+20.8 ps in the functional mode).
