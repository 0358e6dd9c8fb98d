Release 2.2
===========

Release 2.2 is the design of release 2.1 with a register at every SRAM pin
whose latency the specification leaves free, a layout that meets setup
before the clock tree, and the ingress FIFO's write side beside its pins.
Outline, die and pin sides are release 2.1's. The layout is r54 with its
ECO, built by commit ``1fb8ddb`` and by every later commit. These runs
decided it.

Registers at the SRAM pins
--------------------------

On release 2.1 the SRAM classes kept about 21 ps at SS in logic that lay
between a macro pin and its register where the specification fixes no
latency: the quadrant fold and Booth recoding after both sine tables, and
the 21-bit power compare and ping-pong choice before the profiles' write
enable (``runs/worst_paths.rst`` of release 2.1). Commits ``f1523e9`` and
``5bff238`` put a register at every input pin and after every read whose
latency is free (``doc/specification.rst``, SRAM interfaces). The operand
load keeps its four cycles from the store's pins, because the array issues
its request a cycle earlier, and the phasor bank reads keep their
half-select into the multiplier input register.

The change was reviewed against the specification alone. The review worked
the six changed modules through cycle by cycle and simulated them against
their state before the change, and found one fault (``doc/design_review.rst``,
P1): below three lanes an update now takes 7 and 5 cycles longer, and
``UPDATE_SPAN`` had not followed. It now does, and an assertion compares each
update's span with it. With the old figure the assertion fails at the first
update of ``throughput_g1``.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1
     - release 2.2
   * - bench, twelve runs
     - pass
     - pass
   * - update cycles, workload run
     - 65,699
     - 65,704
   * - mutants, all and control (sign-off)
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - throughput at one and two lanes
     - pass
     - pass
   * - four-state reset simulation
     - pass
     - pass
   * - equivalence, placed netlist with the RTL
     - equivalent
     - equivalent
   * - synthesized cells, registers
     - 62,385, 19,181
     - 64,067, 20,032

The mutant figures are sign-off's, from each release's whole run with the
record: release 2.1's as its README gives them at ``84b33ba``, and release
2.2's from the run on ``1fb8ddb`` below, which its release run repeated.
The two new mutants that survive change no register that a port can see
(``tb/README.rst``).

The slack of each SRAM interface in func mode, from ``scripts/sram_paths.py``
on each release's sign-off run with the record, in ps. Each entry is the
worst of its kind, with the pin group that sets it in the specification's
table (``doc/specification.rst``, SRAM interfaces). These rest on the scaled
SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - interface, macro
     - read setup SS, 2.1 / 2.2
     - input setup SS, 2.1 / 2.2
     - input hold FF, 2.1 / 2.2
     - read hold FF, 2.1 / 2.2
   * - symbol store, ``fakeram_256x64``
     - +161.3 / +212.9
     - +56.2 / +77.1
     - +17.0 / +11.0
     - +79.9 / +77.0
   * - RE buffers, ``fakeregfile_128x64``
     - +86.2 / +270.7
     - +109.1 / +107.5
     - +21.2 / +12.8
     - none / +87.7
   * - IDFT sine table, ``fakeram7_256x32``
     - +21.6 / +290.2
     - +114.3 / +255.8
     - +25.6 / +16.4
     - none / +87.0
   * - ingress sine table, ``fakeram7_256x32``
     - +25.2 / +270.3
     - +88.1 / +160.9
     - +22.1 / +22.7
     - +91.7 / +100.6
   * - phasor banks, ``fakeram7_128x64``
     - +102.0 / +88.3
     - +102.0 / +192.2
     - +16.3 / +15.1
     - +113.1 / +115.5
   * - Doppler profiles, ``fakeram7_64x28``
     - +166.8 / +283.3
     - +20.7 / +216.2
     - +18.6 / +17.4
     - none / +93.5

The full tables of r54, in the same form as the specification gives
release 2.1's, with setup and hold at both corners:

At SS:

.. list-table::
   :header-rows: 1

   * - interface
     - macro
     - read setup
     - input setup
     - input hold
     - read hold
   * - symbol store
     - ``fakeram_256x64``
     - +212.9 (``rd_out``)
     - +77.1 (``wd_in``)
     - +41.9 (``wd_in``)
     - +246.4 (``rd_out``)
   * - RE buffers
     - ``fakeregfile_128x64``
     - +270.7 (``rdata_out``)
     - +107.5 (``wmask_in``)
     - +21.8 (``wmask_in``)
     - +243.0 (``rdata_out``)
   * - IDFT sine table
     - ``fakeram7_256x32``
     - +290.2 (``rd_out``)
     - +255.8 (``wd_in``)
     - +61.8 (``addr_in``)
     - +251.7 (``rd_out``)
   * - ingress sine table
     - ``fakeram7_256x32``
     - +270.3 (``rd_out``)
     - +160.9 (``wd_in``)
     - +68.5 (``wd_in``)
     - +273.4 (``rd_out``)
   * - phasor banks
     - ``fakeram7_128x64``
     - +88.3 (``rd_out``)
     - +192.2 (``wd_in``)
     - +54.8 (``wd_in``)
     - none
   * - Doppler profiles
     - ``fakeram7_64x28``
     - +283.3 (``rd_out``)
     - +216.2 (``wd_in``)
     - +65.4 (``wd_in``)
     - +259.7 (``rd_out``)

At FF:

.. list-table::
   :header-rows: 1

   * - interface
     - macro
     - read setup
     - input setup
     - input hold
     - read hold
   * - symbol store
     - ``fakeram_256x64``
     - +443.4 (``rd_out``)
     - +279.8 (``wd_in``)
     - +11.0 (``addr_in``)
     - +77.0 (``rd_out``)
   * - RE buffers
     - ``fakeregfile_128x64``
     - +495.1 (``rdata_out``)
     - +359.3 (``wmask_in``)
     - +12.8 (``wmask_in``)
     - +87.7 (``rdata_out``)
   * - IDFT sine table
     - ``fakeram7_256x32``
     - +515.2 (``rd_out``)
     - +471.3 (``wd_in``)
     - +16.4 (``wd_in``)
     - +87.0 (``rd_out``)
   * - ingress sine table
     - ``fakeram7_256x32``
     - +497.9 (``rd_out``)
     - +402.9 (``addr_in``)
     - +22.7 (``wd_in``)
     - +100.6 (``rd_out``)
   * - phasor banks
     - ``fakeram7_128x64``
     - +434.1 (``rd_out``)
     - +446.1 (``wd_in``)
     - +15.1 (``wd_in``)
     - +115.5 (``rd_out``)
   * - Doppler profiles
     - ``fakeram7_64x28``
     - +510.0 (``rd_out``)
     - +464.1 (``wd_in``)
     - +17.4 (``addr_in``)
     - +93.5 (``rd_out``)

The reads of both sine tables gained about 250 ps and the profiles' write
enable about 195 ps. The tightest SRAM read is now the phasor bank's,
whose half-select the fixed latency keeps. Input hold at FF fell by up to
8 ps, because a register beside a macro reaches its pin through wire and
hold buffers alone, and the hold repair stops at its margin. The macro
clock lead rule is derived again from these figures
(``doc/specification.rst``, macro clock lead): SRAM input hold now sets its
floors, and its figures stay.

Setup before the clock tree
---------------------------

``runs/placed_timing.rst`` reads r29's placed and after-tree paths by class
and says where their time goes. The operand selector lost it in gates and
wire, register-to-SRAM paths in the wire from the parser's table address to
the despreader's sine table, the SRAM reads in the read and its cone, and
the clock gates' enables in the gates' early clock. The tree builder moves
every clock gate to the centre of its registers, and the placer had left
many beside their enable logic, up to 164 um away, so placement never saw
that wire. ``make placed-timing`` measures r29 at -184.3 ps placed with
ideal clocks, where the flow's detailed placement report reads -176.5 ps
with the stage's own constraints.

Every session before the tree now times the clocks as a measured tree
leaves them (``flow/clock_budget.tcl``), the clock gates are moved to their
registers before the repair before the tree (``flow/pre_tree.tcl``), and
setup is repaired there with the SS views (``doc/specification.rst``, Clock
tree). Run r32 also split ten gates whose registers lie far apart, which
gained 10.5 ps after the tree, but the layout tool's equivalence proof of
the split gates stayed undecided in every form tried, so no gate is split.
The budget's figures come from r53's tree, which has the pin registers and
the ingress write side beside its pins.

On r54, at SS in func, from ``make placed-timing``, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - r29, release 2.1
     - r54, release 2.2
   * - placed, ideal clocks
     - -184.3
     - +38.2
   * - placed, with the clock budget
     - -214.3
     - +8.2
   * - after the tree, before its repair
     - -299.8 (the flow's log: -293.3)
     - -6.2 (the flow's log: -10.0)
   * - after the repair after the tree, the flow's estimate
     - +2.0
     - +18.9
   * - final, sign-off
     - +13.1
     - +29.3
   * - cells that the repair after the tree changes, without hold buffers
     - 21,578 of 71,019 (30.4%)
     - 7,640 of 71,510 (10.7%): 2,570 resized, 4,298 to another threshold, 402 added, 370 removed
   * - hold buffers that the repair after the tree adds
     - 4,239
     - 4,934

The bar is placed setup within 5% of the period, at least -35.5 ps, with
scan flops, clock gates, 5% OCV, 21 ps of uncertainty and the SS SRAM
views, and r54 keeps +8.2 ps against the budget, which adds 30 ps of
uncertainty for the tree's derates. After the tree the worst end is
``u_idft.total[1][41]`` at -6.2 ps, with three other arithmetic ends, the
array's profile write enable and the ingress FIFO's output clock gate,
whose registers spread over 175 um, under zero.

The ingress FIFO at its port
----------------------------

``runs/ingress_fifo.rst`` finds why trial r31 cost the core tree. Its
inclusive region held both ingress units, the FIFO's clk_core read side
among them. The placer kept the IDFT and the despreader out of it, away
from their macros, which set the placed worst path, and the region stayed
through the tree, which then put no clock buffer inside it and reached its
clk_core sinks 12 to 21 ps late. ``flow/ingress_entries.tcl`` instead moves
the clk_ingress registers and clock gates of the port and the FIFO, found by
query, into a box beside the ingress pins after global placement, and
leaves the read side and every other cell where global placement put them.
No region remains for the tree.

On r54 the FIFO's 520 entry flops lie within x = 3.3 to 18.3 um and y =
59.9 to 100.2 um, beside the pin window, against x = 41 to 199 um on r29,
and clk_ingress reaches its registers at 179.1 to 187.8 ps at SS, against
303.5 to 312.5 ps. On r29's netlist (r46) the move cost the core tree about
7 ps of insertion, 11 buffers and 89 um of wire, and gave the ingress tree
89 fewer buffers and 5,358 um less wire. The FIFO's read-side flops are then
among the core tree's latest sinks.

Flow runs
---------

Runs r50 to r54 took the new RTL through the layout, with the flow changes
of the two records above. The flow figures are the final report's after the
ECO, at SS for setup and at FF for hold, in ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - clk_core skew at SS
     - what it decided
   * - r50
     - the pin registers on release 2.1's flow
     - +12.8
     - +7.1
     - 54.7
     - placed -114.6 ps and -154.4 ps after the tree; hold buffers 6.22% and clk_ingress 341 to 351 ps, so the flow changes were needed
   * - r51
     - the clock budget of r29 with seven gates split, and the ingress write side
     - +7.8
     - +8.3
     - 59.1
     - sign-off's rtl check read the RE buffers' read words, on gated clocks in one array, as a memory it cannot map; they moved to generate blocks of their own (commit ``b631c70``). The ECO changed nothing, which sign-off's frozen check cannot judge, so the ECO now aims at the flow's 8 ps
   * - r52
     - r51 with those two fixes
     - +12.1 (sign-off +12.2)
     - +8.8
     - 50.0
     - the layout tool's equivalence proof of the split gates stayed undecided, and setup at the end stayed under release 2.1's, with the repair after the tree stopping at zero
   * - r53
     - r52's placement and tree with a 15 ps setup margin in the repair after the tree and after global routing
     - +31.0
     - +8.2
     - 49.6
     - the margin, with 6,144 cells resized after the tree; its tree gave the budget's figures
   * - r54
     - the budget of r53's tree, gates moved and none split, the ingress write side and the 15 ps margin
     - +29.5
     - +8.1
     - 50.1
     - release 2.2

Against release 2.1
-------------------

Both columns come from each release's sign-off run with the record, with
the command's own extraction and the scaled SRAM views, in func mode. Each
slack is the worst of its class in ps, from ``scripts/path_classes.py``, and
a figure in parentheses counts the endpoints under 10 ps. Crossings have no
hold check.

Setup:

.. list-table::
   :header-rows: 1

   * - class
     - 2.1, SS
     - 2.2, SS
     - 2.1, TT
     - 2.2, TT
     - 2.1, FF
     - 2.2, FF
   * - SRAM read to register
     - +21.6
     - +88.3
     - +243.9
     - +303.8
     - +366.5
     - +434.1
   * - register to SRAM input
     - +20.7
     - +77.1
     - +182.4
     - +224.3
     - +223.8
     - +279.8
   * - multiplier or IDFT arithmetic
     - +13.1
     - +29.3
     - +218.7
     - +223.8
     - +319.2
     - +321.9
   * - accumulate loop
     - +89.5
     - +73.3
     - +292.7
     - +276.1
     - +395.2
     - +384.1
   * - operand bus
     - +54.6
     - +74.0
     - +245.1
     - +238.3
     - +345.1
     - +321.8
   * - crossing
     - +325.3
     - +146.7
     - +444.6
     - +335.6
     - +506.6
     - +436.0
   * - port
     - +42.4
     - +34.9
     - +135.8
     - +141.9
     - +185.9
     - +186.4
   * - scan chain
     - +153.5
     - +177.5
     - +334.7
     - +344.1
     - +437.9
     - +439.0
   * - control and other
     - +30.2
     - +45.2
     - +214.2
     - +220.0
     - +295.2
     - +308.0

Hold:

.. list-table::
   :header-rows: 1

   * - class
     - 2.1, SS
     - 2.2, SS
     - 2.1, TT
     - 2.2, TT
     - 2.1, FF
     - 2.2, FF
   * - SRAM read to register
     - +241.4
     - +243.0
     - +138.6
     - +139.6
     - +79.9
     - +77.0
   * - register to SRAM input
     - +44.9
     - +21.8
     - +36.2
     - +25.9
     - +16.3
     - +11.0
   * - multiplier or IDFT arithmetic
     - +46.1
     - +33.2
     - +27.7
     - +23.9
     - +14.8
     - +15.8
   * - accumulate loop
     - +115.0
     - +99.6
     - +76.2
     - +64.9
     - +54.3
     - +46.9
   * - operand bus
     - +39.7
     - +44.5
     - +22.9
     - +25.8
     - +9.0 (1)
     - +11.2
   * - port
     - +45.6
     - +29.9
     - +36.5
     - +28.0
     - +23.7
     - +19.9
   * - scan chain
     - +28.2
     - +23.3
     - +16.9
     - +14.6
     - +7.0 (111)
     - +8.0 (80)
   * - control and other
     - +41.0
     - +41.1
     - +22.4
     - +26.4
     - +13.4
     - +11.2


The other figures, from ``scripts/clock_report.tcl`` and
``scripts/check_cells.tcl`` on each final layout and from each sign-off run
with the record:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r29)
     - release 2.2 (r54)
   * - placed setup at SS, ideal clocks / with the clock budget
     - -184.3 / -214.3 ps
     - +38.2 / +8.2 ps
   * - setup after the tree, before its repair
     - -299.8 ps
     - -6.2 ps
   * - cells that the repair after the tree changes, without hold buffers
     - 21,578 (30.4%)
     - 7,640 (10.7%)
   * - macro clock lead, SS / TT / FF
     - 31.0 / 21.9 / 17.0 ps
     - 30.6 / 23.0 / 19.3 ps
   * - clk_core insertion at SS
     - 266.4 to 322.2 ps
     - 268.7 to 318.8 ps
   * - clk_core skew, SS / TT / FF
     - 55.7 / 42.3 / 35.3 ps
     - 50.1 / 43.4 / 41.2 ps
   * - clk_ingress insertion at SS
     - 303.5 to 312.5 ps
     - 179.1 to 187.8 ps
   * - clk_ingress skew, SS / TT / FF
     - 9.0 / 10.0 / 13.0 ps
     - 8.7 / 6.6 / 5.2 ps
   * - hold buffers, share of cell area: scan links / data paths
     - 4.19%: 3.18% / 1.01% (7,066 cells)
     - 4.56%: 3.70% / 0.86% (7,639 cells)
   * - SLVT share of cells
     - 16.18%
     - 11.02%
   * - placed cells, without taps and fill
     - 78,308
     - 79,150
   * - synthesized cells (sign-off)
     - 62,385
     - 64,024
   * - cell area
     - 13,398.5 um2
     - 13,431.2 um2
   * - ECO cells
     - 4
     - 6
   * - power at the workload
     - 349.5 mW
     - 351.9 mW
   * - static IR drop, VDD / VSS
     - 1.18% / 1.16%
     - 1.35% / 1.13%
   * - update cycles, workload run
     - 65,699
     - 65,704

Setup at SS gained 16.2 ps, hold at FF 1.0 ps and clk_core skew at SS fell
by 5.6 ps, so release 2.2 keeps every figure of release 2.1 that the
targets name. Skew at FF rose by 5.9 ps, within the window. The repair now
does most of its work before the tree, which also needs fewer SLVT cells.
Hold buffers rose by 0.37 points, mostly on scan links, and the IR drop on
VDD by 0.17 points, at a clock leaf buffer near the north edge. Power and IR
drop take the macros' typical power and are estimates.

ECO round
---------

``make eco`` found no end under the 6 ps goal and six under the round's
8 ps aim, and gave each a delay cell. The worst hold at FF rose from 7.59 to
8.05 ps. Sign-off's ``[frozen]`` check found no port, pin, outline, logic or
placement change beyond the six cells.

Whole sign-off with the record
------------------------------

The run took the main build folder on commit ``1fb8ddb``, beside the locked
limits, and renewed ``runs/signoff.csv``::

    signoff run signoff/kerava_srt.toml --record --out OUT -j 8

It took 42 min 32 s, beside the CI trial and the hand-off views:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 280 s
    PASS  bench        16 of 16 items passed, 300 s
    PASS  frozen       7 of 7 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  clocks       16 of 16 items passed, 742 s
    PASS  routing      5 of 5 items passed, 1113 s
    PASS  power        4 of 4 items passed, 1316 s
    PASS  rtl          6 of 6 items passed, 1612 s
    PASS  macros       23 of 23 items passed, 1637 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  gatesim      24 of 24 items passed, 2350 s
    PASS  drc          3 of 3 items passed, 2395 s
    PASS  mutants      2 of 2 items passed, 2543 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=65704 synth_cells=64024 die_area_um2=63159 core_area_um2=59880 cell_area_um2=13431 wire_length_um=8.8569e+05 power_mw=351.86 period_ns=0.7092 setup_slack_ns=0.029346 hold_slack_ns=0.008046 timed_endpoints=1.0661e+05 exceptions=14 excepted_endpoints=40378 max_delays_ns=12.744
    SIGNOFF PASS kerava_srt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 65,704 cycles (at most 66,000), 63,159 um2 (at most 63,160)
and 0.008046 ns (at least 0.006). Shift mode keeps +3,272 ps of setup at SS
and +8.0 ps of hold at FF. Coverage is 98.8% of lines and 96.9% of branches,
and the mutants 28 of 30 and 18 of 20. The DRC deck left no judged marker,
with 88,120 markers in the 14 rules that stock blocks break too. The bench's
runs took 45 s together, over the command's 40 s guide, which it notes.
The combined ``--release --record`` is refused by the command, which wants
the record in a run of its own.

Release run
-----------

The release run takes every check, compares the main figures with
``runs/signoff.csv`` and asks that nothing be open. It ran on commit
``6a424f8``, with the record committed and ``signoff/pending`` empty, beside
the locked limits on the same build folder::

    signoff run signoff/kerava_srt.toml --release --out OUT -j 8

It took 43 min 45 s, beside the start of the fresh build below:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  frozen       7 of 7 items passed, 317 s
    PASS  macros       23 of 23 items passed, 352 s
    PASS  clocks       16 of 16 items passed, 710 s
    PASS  ir           2 of 2 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 2480 s
    PASS  mutants      2 of 2 items passed, 2624 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the run with the record. The commits after
``1fb8ddb`` change documents, pictures and ``runs/signoff.csv``, which no
stage of the build reads.

Own scripts and views
---------------------

On the same layout, in the main build folder, ``make own-checks`` passed:
``scripts/clock_report.tcl`` (insertion, skew and lead above),
``scripts/check_cells.tcl`` (hold buffers, SLVT, starting utilization
63.03%), ``scripts/check_floorplan.tcl``, ``make scan-sim`` (eight chains
of 2,765, 2,765, 2,765, 2,765, 2,765, 2,765, 2,761 and 681 flops, each
inverted) and ``make xcheck``. ``make throughput`` passed at one and two
lanes in the CI trial below. ``make views`` wrote the hand-off views and
passed its three checks: the abstract (190 pins, 244 shapes), the views
(263 port register clock pins) and the models at SS, TT and FF, whose worst
figure lies within 0.63 ps of the block's, at scan_out[7]'s clock-to-output
at SS.

CI from a clean clone
---------------------

``.ci/run`` in a clean clone of commit ``1fb8ddb``, with an empty home
folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in
the environment, passed all twelve steps in 30 min 2 s, beside the run with
the record:

.. code-block:: text

    ci: bench PASS in 363 s
    ci: throughput PASS in 366 s
    ci: synth PASS in 13 s
    ci: finish PASS in 217 s
    ci: eco PASS in 177 s
    ci: equiv PASS in 23 s
    ci: early PASS in 177 s
    ci: routed-check PASS in 422 s
    ci: check-floorplan PASS in 16 s
    ci: 12 passed, 0 failed

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``96c5405``, beside the
locked limits, with an empty build folder. It rebuilt every stage from
synthesis to the ECO, wrote the views, ran the whole sign-off (``-j 4``),
the own scripts, the throughput runs and the views' checks, and ended with
status 0 in 95 min 16 s, the first 23 minutes beside the release run:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 4333 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kerava_srt: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clock_report: pass
    check_cells: pass
    check_floorplan: pass
    xcheck: pass, no control output unknown once the reset has acted
    throughput: 2 passed, 0 failed
    check views: pass
    check abstract: pass
    check models: pass

Its sign-off figures equal the record, and so the README's. Its base and ECO
DEFs, final netlist, LEF, Liberty models and port register latencies equal
the main build's byte for byte. Its GDS has the same size, and 1,520 of its
120.7 MB differ from the main build's, which were not examined further; the
DEF that both are streamed from is equal.

Release 2.1 rebuilt
-------------------

Commit ``84b33ba``, the last of release 2.1, was checked out in a worktree
of its own with an empty build folder and built with ``make eco``. Its base
and ECO DEFs equal byte for byte those of the fresh build of release 2.1
(``runs/release_2_1.rst``), and its flow figures are release 2.1's: setup
+13.13 ps at SS and hold +7.04 ps at FF.

Not run or open
---------------

- The SRAM views are scaled from the kit's cells, not characterized, so
  every figure through a macro is an estimate. Power and IR drop take the
  macros' typical power.
- No clock gate is split, because the layout tool's equivalence proof of
  split gates stayed undecided. Sign-off's own equivalence and rtl checks
  passed on r52, which had seven split gates.
- The gates' early arrival in the clock budget is r29's fit, and the
  register means and lead are r53's. After the tree r54's ingress FIFO
  output gate and a few arithmetic ends are still a few ps under zero
  before the repair.
- The ingress registers are clocked at about 185 ps at SS, 192 to 199 ps
  under the 380 ps of the neighbouring blocks, which the chip must balance
  or take out of the port budgets (``doc/integration.rst``).
- The five surviving mutants change nothing that a port shows
  (``tb/README.rst``).
- No flat timing of the chip was run, and the three SPEF views are one
  extraction.
