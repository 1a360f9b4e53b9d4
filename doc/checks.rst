Own sign-off checks
===================

The sign-off command judges each level on its own, with the slice as a
timing view at the top. A few checks of the final layouts stand beside it for
what it does not measure: timing across the hierarchy, the scan chains and
the reset behaviour of the routed netlists, and some figures that the
specification sets for this design. ``make signoff`` runs them after the
command through ``make signoff-checks``, which runs every check even after one
fails and fails if any did. Each check is also a make target of its own.

``make signoff-checks-eco`` runs the same checks on the 900 MHz revision
(build/eco), with clk at 1,111.1 ps and the reference registers of the
revision's top sign-off, and then ``check-eco-touched``.
``make signoff-checks-950`` does the same for the 950 MHz revision
(build/eco_950, clk at 1,052.6 ps), followed by ``check-950-touched``.
Sign-off's own frozen check counts the cells touched too, but it refuses a
start that equals the final layout, which a round without changes gives.

Three checks stand beside the layout checks. ``make check-pins`` holds
both levels' outline and pins to the pin lists written from release 1.2's
layouts (runs/pins), ``make check-macro-clocks`` counts the macros' clock
edges against their enables in the workload run of the RTL, and ``make
check-write-gate`` proves the gated macro wrapper equal to the ungated one.
``make power-breakdown`` splits a slice sign-off run's power into its parts,
for the record, and judges only that the parts add up.

Every check reads the final files of both levels as they stand in build/
(``finish.v``, ``finish.def``, ``finish.spef``, ``finish.odb`` and the slice's
views), and prints one line that starts with PASS or FAIL and gives its
figure. A missing file, a tool that stops, or a report that cannot be read
gives FAIL. The router and the simulator are the commands that the make
include in tools/ defines.

Checks
------

========================== ========================================== ==================================== ========
target                     measures                                   passes when                          run time
========================== ========================================== ==================================== ========
``check-flat-timing``      setup and hold WNS of both levels linked   no slack is negative                 50 s
                           flat, func and shift modes, SS and FF
``check-scan-shift``       length and polarity of the top's 17 chains traced and simulated chains agree,   20 s
                           and the slice's 2, traced and simulated    every flop but the spares is on one
                                                                      chain
``check-reset-sim``        control outputs and idle data after both   no unknown control output, data zero 5 s
                           resets at their minimum lengths            while its valid is low
``check-utilization``      slice utilization from its final DEF       54% within 1.5 points                3 s
``check-slvt``             SLVT share of each level's final netlist   at most 25% at each level            2 s
``check-clock-trees``      clock skew and insertion delay of each     the figures can be measured          30 s
                           level at SS and FF
``check-macro-clock-skew`` each macro's rclk and wclk arrival against the figures can be measured and no   40 s
                           the registers that launch into and capture slack is negative
                           from it, and the worst slacks at its pins,
                           at SS and FF
``check-pins``             die, core and every pin of both levels'    no difference                        5 s
                           final DEFs against runs/pins
``check-eco-touched``      cells added, removed, resized and moved by at most 5% at each level, outline,   5 s
                           the 900 MHz rounds, against the base's DEF pins, macros and slices unchanged
``check-950-touched``      the same for the 950 MHz rounds            as above                             5 s
``check-macro-clocks``     wclk and rclk edges of all 96 macros       every wclk edge in a cycle with      90 s
                           against their enables in the workload run  wen_in high, and one in every such
                           of the RTL                                 cycle
``check-write-gate``       the gated frt_sram against the ungated     proved unbounded                     50 s
                           one, with the macro's write model
========================== ========================================== ==================================== ========

The set of layout checks takes about two minutes with four threads.

``make check-docs``, which is part of ``make ci``, parses every document
(README, doc/, runs/ and tools/) as reStructuredText with the system's
docutils and fails on the first warning in any of them, such as a table whose
text runs into a column margin.

Flat timing
~~~~~~~~~~~

Each corner and mode is timed in a session of its own, with the router's
timer. The top's netlist and the slice's are linked from Liberty as one
design. The slice's SPEF is read once for every ``u_slice_N`` with
``read_spef -path``, and the top's own SPEF after it. When the top's SPEF is
missing or older than its database, it is extracted from the final database
with the kit's rules. The constraints are the top's (``frt_top.func.sdc`` and
``frt_top.shift.sdc``) with the clocks propagated. The register files inside
the slices have a typical view only, so the flat run gives them the same
derate of 10% that the slice's own constraints do.

A good run leaves about 400 drivers without parasitics: carry outputs that
drive nothing and tie cells, which have no wire. The outputs of the spare
cells (1,274 in stepping 2) have no wire either, and are counted apart by
their names (spare_*). More than 1,000 others means that a SPEF was not
read, and the check fails, as it does when the listed drivers do not add up
to the count that the timer prints.

The port budgets count from the register whose clock arrives nearest the
mean clock arrival of the registers (Paju-FRT specification, Port budgets),
which ``at_mean_arrival`` picks from the registers that the session sees. The
top's own sign-off reads the slices as views, so its mean covers the top's
registers alone. Linked flat, the mean would also take in the slices'
registers. At FF these are clocked about 29 ps after the top's own, and the
top's ports would be judged against a reference about 24 ps later than in the
top's own sign-off, with the hold slack of the output ports lower by about as
much.

The flat run therefore takes its reference registers from the top's own
sign-off. For each mode and corner it reads the constraints as the sign-off
run applied them (``timing/MODE/CORNER/effective.sdc`` under the top's
sign-off folder, ``build/signoff/frt_top`` by default) and takes the register
named as the reference of clk and of ref_clk. The flat session replaces
``at_mean_arrival`` with a lookup of these registers as soon as the
constraints have sourced the sign-off's SDC procedures, so the rest of the constraints is read
unchanged. The sign-off's own timer picks the register, because the router's
timer computes the mean differently and picked another register (on an
earlier layout, 30 ps apart at FF). The register differs between SS and FF.
A missing sign-off run, a clock without a single reference register, a
register that is not in the flat design, or constraints that never ask for
one all give FAIL, so the check runs after the top's sign-off.

For each corner and mode the check also prints the worst hold inside the
slices, across their boundary (from a register of the top to one of a slice,
or back) and at the output ports.

Scan shift
~~~~~~~~~~

The chains are first traced in each final netlist. Each starts at
``scan_in[n]`` and follows buffers, inverters and scan flops (SI to QN) to
``scan_out[n]``. At the top a chain enters a slice at its ``scan_in`` pin and
continues from the same chain's ``scan_out`` pin, with the slice's traced
length and polarity. SDFH has only QN, so every flop inverts, as does every
inverter on the way. The trace also requires every flop of the level to lie
on exactly one chain, the spare flops (spare_*) aside.

The simulator then runs each level in shift mode, with scan_en at 1, both
clocks from one 10 ns clock, the resets inactive and the other inputs at 0.
Every chain gets random bits for 64 cycles more than the longest chain, and
the response at each ``scan_out`` must equal the stimulus delayed by the
traced length and inverted where the traced chain inverts. The delay and
polarity that fit the response are also searched for on their own and
printed. The kit's RVT cell models are copied at run time into build/checks
under the LVT and SLVT names, with fill, tap and decap cells as empty
modules, and the register file is the project's model. The runs have no
specify paths, and the flops' outputs get 10 ps, so that a clock tree without
delays cannot race the data.

Reset
~~~~~

The testbench ``checks/reset_bench.sv`` drives the top's final netlist, with
the slice's netlist inside, from an unknown state. clk runs at 1.1494 ns and
ref_clk at 8 ns. rst_n is held low for 16 rising edges of clk and ref_rst_n
for 4 of ref_clk, the minimum lengths (Paju-FRT interface, Resets). scan_en,
desc_valid and the other inputs are held at 0, and cpl_ready at 1.

From edge 4, counted as in the interface, the outputs are sampled at every
falling edge of clk until 64 cycles after desc_ready has risen. desc_ready,
verdict_valid and cpl_valid must be 0 or 1. verdict_data must be zero
whenever verdict_valid is not 1, and cpl_data whenever cpl_valid is not 1.
desc_ready must rise within 1,000 edges, which marks the end of the table
clear. The plusargs ``+core_reset_cycles`` and ``+timebase_reset_cycles``
change the reset lengths.

Utilization and SLVT share
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's utilization is the area of its cells, taps and macros over the
core, read from the final DEF with OpenROAD. Cells of LEF class CORE SPACER
(fill and decap) are left out. The core is the bounding box of the rows.

The SLVT share counts the standard cells of each level's final netlist,
without fill, tap and decap cells. The top counts only its own cells, since
the slices are instances of their own netlist.

Clock trees
~~~~~~~~~~~

Each level is timed at SS and at FF, a session each, from its final netlist
and SPEF under its functional constraints, with the clocks propagated. The
top reads the slice's views. For every clock the check prints the number of
registers, the least, mean and largest insertion delay at their clock pins,
the skew (largest less least) and the worst slew there. Clock gates and
macros are not counted as registers. The targets of the project set no bound
on skew or insertion delay, so the check fails only when it cannot measure
them.

Clock slew
~~~~~~~~~~

The constraints of neither level limit slew (no ``set_max_transition``,
with ``-clock_path`` or without), so there is no separate measurement of slew
on clock pins against a limit. The clock tree check prints the worst slew at
the registers' clock pins, and the sign-off command's own slew limit applies
to every pin.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan`` runs in CI on the slice's placed DEF and holds it
and the flow's settings to the floorplan: utilization, height, the four
macro columns (roles, way order, orientation, abutment, track offsets, pins
facing the logic, keep-outs, the middle pair's gap with no row in it), the
pins by edge and their spacing, taps, routing layers, supply pins and the
scan chains, which must hold every scan flop but the spares. It also
computes the top's outline from the slice's die and the top's settings, with the same procedure as the top's floorplan
(``frt_top_outline``), and holds its aspect ratio between 4.75 and 5.25 and
every channel and end margin at 12 um or less.

Results
-------

In the release run of release 2.1 (make signoff from a clean checkout of
7fb9ee4), on the base:

===================== ====== ==================================================================
check                 result figure
===================== ====== ==================================================================
flat timing           PASS   setup 65.0 ps (func, SS), hold 4.5 ps (FF, both modes,
                             u_slice_2/u_lookup.history_key[44]'s scan input); hold inside the
                             slices 4.5 ps at FF, across their boundary 40.7 ps, at the outputs
                             42.5 ps; 1,661 drivers without wires, 1,261 of them spare outputs
scan shift            PASS   slice 2 chains of 1,571 and 1,572 flops; top 17 chains of 9 to
                             1,913 flops
reset simulation      PASS   desc_ready rose after edge 155; no unknown control output and no
                             data without valid from edge 4 to 219
slice utilization     PASS   54.69%
SLVT share            PASS   slice 1.0% (162 of 15,893), top 0.8% (201 of 25,713)
clock trees           PASS   slice skew 26.4 ps (SS) and 19.7 ps (FF), insertion 231.7 and
                             138.3 ps; top clk skew 55.6 and 57.4 ps, insertion 444.9 and 245.8
                             ps; ref_clk skew 0.3 ps, insertion 75.9 and 39.2 ps
macro clock skew      PASS   SS: wclk - write launch -71.8 ps, rclk - read launch -69.3 ps,
                             capture - rclk +74.1 ps; FF: -42.3, -38.0 and +40.4 ps; worst
                             macro hold +19.8 ps at FF
pins                  PASS   349 and 374 pins and both outlines as listed
macro clocks          PASS   13,754 wclk edges for 13,754 write cycles, no open or closed gate
write gate            PASS   64 of 64 lanes proved, 34 s
===================== ====== ==================================================================

The 900 MHz revision gives flat setup +26.7 ps and the 950 MHz revision
+16.0 ps, with the same hold. Their other figures are the base's, but for
SLVT (1.8% in the 950 MHz slice), the macros' worst setup at SS (+88.3 ps
and +81.7 ps, against +126.6 ps; the 950 MHz slice's clock tree figures
differ by 0.1 ps) and the cells touched (0 and 127).

Failures on bad inputs
----------------------

Each check was run once on a deliberately bad input, with the router and
simulator command lines of the make include in ``ROUTER`` and
``GATE_SIMULATOR``:

=================== ================================================= ===========================================================
check               command                                           failing line
=================== ================================================= ===========================================================
flat timing         ``SLICE_SPEF=bad/header_only.spef``               ``FAIL flat timing: func SS stopped, see
                    ``checks/flat_timing.sh``, with only the first    build/checks/flat/func_ss.log`` (STA-1670, syntax error at
                    15 lines of the slice's SPEF                      the end of the file)
flat timing         ``SLICE_SPEF=bad/half.spef                        ``FAIL flat timing: 92392 drivers without parasitics in
                    checks/flat_timing.sh``, with the slice's SPEF    func SS, besides 1434 spare outputs``
                    cut before its 5,000th net
flat timing         ``TOP_SIGNOFF=/nonexistent``                      ``FAIL flat timing: missing
                    ``checks/flat_timing.sh``                         /nonexistent/timing/func/SS/effective.sdc``
flat timing         ``TOP=bad/frt_top checks/flat_timing.sh``, both   ``FAIL flat timing: worst setup 92.8 ps, worst hold -135.4
                    levels from a layout of an earlier floorplan,     ps over func and shift at SS and FF`` (from
                    with the clk buffer of ``u_slice_2`` and          ``u_dispatch.band[2][184]`` to
                    ``u_slice_3`` (``clkbuf_leaf_1_clk``) changed to  ``u_slice_3/u_lookup.s0_set[5]`` at SS, -75.2 ps at FF)
                    ``HB4xp67_ASAP7_75t_R`` in the top's netlist
scan shift          ``python3 checks/scan_shift.py --slice``          ``FAIL scan shift: ... wrong: frt_slice scan_in[1],
                    ``bad/slice_se_low.v``, with one flop's SE tied   frt_top scan_in[1], frt_top scan_in[3], ...`` (the slice's
                    to 0                                              chain 1 and every top chain through it, 64 wrong bits each)
reset simulation    ``checks/reset_sim.sh +core_reset_cycles=1``      ``FAIL reset simulation: checked edges 4 to 204, desc_ready
                                                                      rose after edge 140, 199 unknown control samples, 198 data
                                                                      samples without valid``
floorplan check     ``FRT_BUILD=bad/frt_slice FRT_STAGE=floorplan``   ``FAIL  top_aspect_ratio: 676.512 x 174.420 um, 3.88:1,
                    ``checks/floorplan_check.tcl``, on the floorplan  planned 4.75 to 5.25`` (22 of 45 checks failed, the column
                    of the three-column slice (72.1 x 145.8 um)       checks among them)
floorplan check     ``checks/floorplan_check.tcl`` on the placed      ``FAIL  top_channels: between slices 12.528 um, west end
                    slice, with the top's channel set to 12.528 um in 10.368, east end 10.368, at most 12`` (1 of 45 failed)
                    a copy of its settings
ECO cells touched   ``checks/eco_touched.py --limit 0.005``, on a     ``FAIL ECO cells touched: frt_slice 2 of 14677 cells (0.01%:
                    copy of the slice's DEF with one BUFx2 resized    0 added, 0 removed, 1 resized, 1 moved), limit 0.005%``
                    to BUFx4 and one INVx1 moved by a site
ECO cells touched   ``checks/eco_touched.py``, on a copy with the     ``FAIL ECO cells touched: frt_slice 0 of 14677 cells
                    pin op_key[98] moved by 0.192 um                  (0.00%: ...), outline or pins changed, limit 5%``
slice utilization   ``FRT_DEF=build/frt_slice/floorplan.def``         ``FAIL slice utilization: 51.37% of the core (13805 cells,
                    ``openroad -exit checks/utilization.tcl``         taps and macros; 0 fill and decap left out), target 54%
                                                                      within 1.5 points``
SLVT share          ``python3 checks/slvt_share.py``                  ``FAIL SLVT share: frt_slice 92.1% (13810 of 14996),
                    ``frt_slice=bad/slice_all_slvt.v ...``, with      frt_top 4.7% (1582 of 33842), cap 25%``
                    every RVT cell renamed SLVT
clock trees         ``SLICE=bad/frt_slice checks/clock_tree.sh``,     ``FAIL clock trees: unreadable clock report
                    with every clock pin of the slice left open       build/checks/clocks/frt_slice_ss/reports/finish_clocks.rpt``
document check      ``make check-docs`` on the documents of commit    ``FAIL doc/design_review.rst``, also integration, interface
                    4127a82, four of which held a malformed table     and spec (``Malformed table. Text in column margin``)
pins                ``checks/pin_list_test.py`` on copies of release  ``FAIL pins: frt_slice 1 difference from
                    1.2's DEFs with the first north pin moved by one  runs/pins/frt_slice.pins`` (the moved pin and the die
                    M5 track, the die widened by a site, and two      each), 3 differences for the swap; the same at the top
                    north pins swapped                                (runs/pins/release-1.2-test.txt)
macro clocks        ``make check-macro-clocks`` on a copy of commit   ``FAIL macro clocks: 96 macros over 3336 cycles, 320256
                    7d20bc3, whose write clocks are tied to clk       wclk edges for 13754 write cycles; 306502 open-gate edges
                                                                      in 96 macros``
macro clock skew    ``checks/macro_clocks_skew.sh`` with ``SLICE``    ``FAIL macro clocks: SS stopped, see .../frt_slice_ss.log``
                    naming a copy of the slice whose SPEF holds only
                    its first 2,000 bytes
power breakdown     ``checks/power_breakdown.py`` on a copy of        the sum 0.990% below report.json's figure, beyond the 0.5%
                    release 1.2's slice run with power_mw raised by   allowed, and a FAIL line
                    1%
write gate          ``checks/write_gate/prove.py --cell`` with the    ``FAIL write gate: 64 of 64 lanes differ, in traces from 2
                    clock gate's enable inverted, and again with a    steps; 0 undecided`` for each
                    falling-edge flop in place of its latch
=================== ================================================= ===========================================================

``bad/`` stands for build/checks/bad.

Not covered
-----------

- Flat timing reads the slice's SPEF as extracted for the slice alone, so
  coupling to the top's wires over the slices is not counted.
- The scan shift run checks shift only. Capture, and the chains' timing,
  are left to the sign-off command's shift mode and to flat timing.
- The reset run starts from one unknown state in four states and drives no
  traffic. It covers the top with the slices inside, not the slice alone.
- The cell models are the kit's typical RVT models, renamed for the other
  threshold voltages, and timing is not simulated.

Write clock gate proof
----------------------

Since commit 043485e, frt_sram gates each register file's write clock (wclk)
with write_enable through the kit's clock gate ICGx1_ASAP7_75t_R, with
scan_en as its test enable. The read clock runs free. ``make
check-write-gate`` proves that the gated wrapper behaves at the register file
as the ungated wrapper of commit 7d20bc3 did. For every sequence of clk,
scan_en, read_enable, read_address, write_enable, write_address and
write_data, from any start state in which both wrappers hold the same 128
words and the same read data with clk low, the two give the same read_data
and hold the same words at every step. The check reads the RTL and the locked
model only, needs no layout, and takes about 45 seconds with four threads.

Model
~~~~~

The miter (``checks/write_gate/miter.sv``) drives both wrappers from the same
inputs. The gated wrapper is ``rtl/frt_sram.sv`` as it stands, renamed
frt_sram_gated when the proof runs, with ``rtl/frt_clock_gate.sv``. The
ungated wrapper is a copy of commit 7d20bc3's, named frt_sram_ungated.

The register file model also holds the testbench's bookkeeping, a package of
shared variables that each instance writes from its path name, and this
cannot be elaborated for a proof. The runner therefore keeps only the model's
port list, its memory and its two processes (the read on rclk with ren_in,
the write on wclk with wen_in and wmask_in), copied line for line from
``model/fakeregfile_128x64.sv``. It gives FAIL when the model holds other than
one memory and two such processes, or when a dropped line drives the memory
or rdata_out. The memory thus behaves exactly as in the locked model. The
bookkeeping only reads the memory.

The clock gate is the testbench's model of the kit's cell
(``tb/cells/ICGx1_ASAP7_75t_R.sv``): a latch that is open while CLK is low
holds ENA or SE, and GCLK is CLK and the latch. Yosys builds one model in
which every clock edge and the latch are logic on a global step. clk and
every other input may change at any step, in the low phase as in the high
phase. Its rewriting of latch-based clock gates into flops is turned off.

Proof
~~~~~

Bit b of the read data and of all 128 words of both wrappers make lane b. No
lane depends on another, so each of the 64 lanes is proved on its own
sequential cone (about 520 of the model's 33,000 registers) by ABC's PDR,
which proves the property for every step and not to a bound. A lane must agree
at every step of a run in which it agreed at the first step with clk low.
The start state is otherwise free, the latch included. A lane that PDR does
not decide within 300 seconds counts as undecided, and the check passes only
when all 64 lanes are proved. A failing lane is reported with the length of
the trace that PDR found, which need not be the shortest. On the whole model without lanes, SymbiYosys's
k-induction and PDR had not finished after 15 minutes.

The equivalence checker cannot give this proof (tools/README.rst). With the
register file as a macro it compares the macro's pins, where wclk differs by
design. With the memory model built into registers in both designs it proves
read_data equal under free registers, where each start of the gated wrapper
is matched by some start of the ungated one, and leaves the words unpaired.
Paired register by register, as the memory contents need, it gives no
answer, because the clock gate's latch has no partner.

Results
~~~~~~~

Each gate was run with ``python3 checks/write_gate/prove.py --cell GATE
--work build/checks/write_gate_NAME``, and the kit's gate with ``make
check-write-gate``. The bad gates are kept in build/checks/bad.

=================================== ====== ============================================ =====
clock gate                          result line                                         time
=================================== ====== ============================================ =====
the kit's cell, latch (make)        PASS   ``64 of 64 lanes proved by PDR for every     47 s
                                           step``
enable inverted, !ENA or SE latched FAIL   ``64 of 64 lanes differ, in traces from 2    32 s
                                           steps; 0 undecided``
falling-edge flop for the latch     FAIL   ``64 of 64 lanes differ, in traces from 2    33 s
                                           steps; 0 undecided``
the same flop, starting at 1        FAIL   ``64 of 64 lanes differ, in traces from 4    35 s
                                           steps; 0 undecided``
rising-edge flop for the latch      PASS   ``64 of 64 lanes proved by PDR for every     43 s
                                           step``
kit's cell, ``--lane-timeout 1``    FAIL   ``64 of 64 lanes undecided``                 44 s
=================================== ====== ============================================ =====

The falling-edge flop also fails when it starts at 1, so its failure does not
rest on its free start value. The last row shows that a lane left undecided
fails the check.

Not covered
~~~~~~~~~~~

- Glitches and timing. The model has no delays, and a gate whose output would
  glitch passes. A rising-edge flop in place of the latch gives the same
  gated clock here, although in silicon its output changes just after CLK
  rises and can cut or add a pulse. The equivalence checker gave no answer on
  such a flop (tools/README.rst). The setup and hold of ENA and SE at the
  gate and the skew between clk and the gated clock are left to sign-off's
  timing.
- Scan shift. Writes with scan_en at 1 are covered, since scan_en is a free
  input, but not the shift mode's timing on the gated clock, nor unknown
  values, because the model is two-state.
- The register file itself. The proof holds for the project's model of it,
  which writes only on a rising edge of wclk with wen_in high, not for the
  kit's macro.
- The slice. How frt_slice connects scan_en and the enables to its twelve
  wrappers is not part of the proof.
