Setup before the clock tree
===========================

Release 2.1 (r29) closed setup only in the repair after the tree. Placed,
with ideal clocks, its worst setup at SS in func was -184.3 ps. After the
tree, before the repair, it was -293.3 ps, and the repair changed 21,578 of
71,019 cells to close it. From r35 on, every session before the tree times
the clocks as the tree will leave them, the clock gates stand where the tree
builder will put them, and the repair before the tree works against that
budget. Placed, r35 reads +8.7 ps with ideal clocks and +7.1 ps with the
budget, well inside 5% of the period (-35.5 ps). The tree then leaves
-15.9 ps for its repair, which changes 1,985 cells, and the final setup at
SS is +17.3 ps in sign-off.

How it was measured
-------------------

All figures are at SS in func on placement estimates unless a row says
otherwise. ``make placed-timing`` times the placed database with ideal
clocks and with the clock budget, builds the tree on a copy of it as the cts
stage does but without the setup and hold repair of ``flow/post_cts.tcl``,
times that copy with propagated clocks and the committed constraints, and
counts the cells that the flow's own repair changed against it. The copy of
r29 got the same tree as the flow (281.7 to 335.0 ps, 53.3 ps of skew in
the tree builder's estimate). It reads -299.8 ps where the hook's log reads
-293.3 ps, because the copy is timed after the hook's legalization of the
slew buffers. ``scripts/placed_timing.py`` sorts the end points into the
classes of ``runs/worst_paths.rst``, with the clock gates' enables as a
class of their own, and splits each class's worst path into its launch
(clock to output, or the macro's read), gates, wire, setup and the capture
clock against the launch clock (skew).

r29 by path class
-----------------

The placed column has no skew, since the clocks are ideal. In ps:

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - after the tree
     - skew after the tree
     - launch
     - gates
     - wire
     - where the time goes
   * - SRAM read to register
     - -98.5
     - -75.1
     - +19.5
     - 364.5
     - 355.6
     - 26.4
     - the read and the gates of the read cone; the macro lead gives 19.5 ps back
   * - register to SRAM input
     - -147.8
     - -210.8
     - -57.0
     - 88.4
     - 418.1
     - 235.1
     - wire from the parser's table address to the despreader's sine table (648 um of net for 115 um), then the macro lead
   * - multiplier or IDFT arithmetic
     - -59.1
     - -77.3
     - -18.5
     - 80.8
     - 543.6
     - 81.7
     - gates of the lanes' partial sums
   * - accumulate loop
     - +15.4
     - -22.9
     - -21.6
     - 97.1
     - 396.8
     - 150.6
     - gates, and the tree's derates
   * - operand bus
     - -184.3
     - -230.5
     - -39.6
     - 77.9
     - 560.4
     - 211.9
     - gates and wire of the operand selector, from ``index_odd`` at a fanout of 18
   * - port
     - +90.2
     - +59.1
     - -39.8
     - 355.0
     - 110.5
     - 48.5
     - the timestamp's input budget
   * - crossing
     - none under 1 ns
     - none under 1 ns
     -
     -
     -
     -
     -
   * - scan chain
     - -43.1
     - -62.8
     - -43.5
     - 97.0
     - 427.8
     - 138.1
     - gates, and the tree's derates
   * - control and other
     - -76.1
     - -116.6
     - -39.8
     - 54.3
     - 487.3
     - 188.2
     - wire and buffers from the FIFO's ``rd_stopped`` to the parser's ``cut_count``
   * - clock gate enable
     - +62.5
     - -299.8
     - -167.8
     - 52.9
     - 474.5
     - 235.0
     - the gate's early clock, and the enable net that the tree made long

Three things move every path after the tree. The derates of 5% part the early
and late arrival of each clock pin, and pessimism removal gives back only the
shared part of the tree, so a critical register path loses about 30 ps (the
median skew of r29's critical register paths is -30.6 ps). The macros come
31 ps ahead of the registers, which helps the SRAM reads and costs the SRAM
inputs. A clock gate's clock pin comes 58 to 172 ps ahead of the register
mean, by the depth of the branch behind it.

The clock gates take a further loss that placement never sees. The tree
builder moves each gate to about the centre of its registers, a median of
7 um from it on r29, while the placer had left many beside their enable
logic in the band. The ingress FIFO's output gate went from (46.2, 130.8) to
(118.5, 49.1) um. Its enable NAND then drove 14.3 fF through a new buffer in
place of 0.5 fF, and its clock came 139 ps ahead of the register mean::

   post cts: before repair
   worst slack max -293.30
   tns max -23208.38

   Fanout    Cap   Slew  Delay   Time   Description
        1   14.3  116.7   47.6  966.6 v u_ingress_fifo.u_out_gate._02_/Y (NAND2x1_ASAP7_75t_SL)
        1   19.4  116.2  114.6 1081.3 v load_slew10412/Y (BUFx2_ASAP7_75t_R)
                  126.5   19.0 1100.3 v u_ingress_fifo.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                         159.4  868.6   clock network delay (propagated)
                               -299.8   slack (VIOLATED)

Clock budget
------------

``flow/clock_budget.tcl`` runs before global placement, before resizing and
in the repair before the tree (``flow/pre_tree.tcl``). It sets ideal
latencies with ``set_clock_latency``: the register mean on each clock and
on every register clock pin, the macro pins at the lead ahead of it, and
each clock gate's pin ahead of it by its reach. The derates' part is added
to the setup uncertainty alone, because a latency spread would cost hold as
much and nothing before the tree repairs hold. The figures were measured on
r29's final layout and its OpenRCX SPEF by ``make clock-budget``
(``scripts/clock_budget_measure.tcl``), each arrival midway between early
and late:

.. list-table::
   :header-rows: 1

   * - setting in ``flow/config.mk``
     - value
     - measured on r29
   * - ``CLOCK_BUDGET_CORE_PS``
     - 307.6 ps
     - mean of clk_core's 18,500 register clock pins
   * - ``CLOCK_BUDGET_INGRESS_PS``
     - 308.0 ps
     - mean of clk_ingress's 681 register clock pins
   * - ``CLOCK_BUDGET_MACRO_LEAD_PS``
     - 31.0 ps
     - the lead of ``scripts/clock_report.tcl`` (276.5 ps mean over the 43 macro pins that check setup)
   * - ``CLOCK_BUDGET_GATE_BASE_PS``, ``CLOCK_BUDGET_GATE_PS_PER_UM``
     - 64.3 ps, 0.431 ps/um
     - lead of each of the 133 gates on the register mean, fitted to the distance from the centre of its registers to the farthest of them (rms 14 ps, worst 39 ps)
   * - ``CLOCK_BUDGET_SPREAD_PS``
     - 15 ps
     - half of the -30.6 ps median skew of r29's critical register paths; the setup uncertainty grows by twice this

The fit uses the reach from the registers' centre because that is where the
tree builder puts the gate. Timed with the budget, r29's placement reads
-214.3 ps and -24,150 ps of TNS, against -299.8 ps and -23,918 ps behind its
tree. The other classes lie within 22 ps of their figures behind the tree,
on both sides, because the budget takes the median of the tree's skew. The
clock gates' enables read -123.1 ps, because the budget still sees the
enable nets as the placer left them.

No budget reaches the tree. The placed database keeps no constraint, and
the cts stage reads ``3_place.sdc``, the floorplan's constraints.
``flow/clock_tree.tcl`` checks that no register clock pin has a latency
before it builds the tree, which passed in r32 to r36, and the sessions
after it time propagated clocks.

Clock gates
-----------

``flow/pre_tree.tcl`` moves every clock gate to the centre of its registers
after detailed placement and legalizes it, so that the enable net is as long
before the tree as after it. The repair before the tree then runs with the
budget. In r35, 132 of the 133 gates moved by more than 5 um. The tree
builder then moved them a median of 4.7 um (29 gates more than 20 um, up to
64 um), and the tree kept r29's shape (283.9 to 337.0 ps and 53.1 ps of skew
in its estimate).

r32 also split every gate whose enable missed the budget with its registers
more than 100 um from their centre. The registers were parted into two
groups around two centres, and the second group got a copy of the gate with
the same clock, enable and test inputs. Ten gates were split, the ingress
FIFO's output gate among them (reach 175 um, then 101 and 103 um). The
split gained 10.5 ps after the tree over r35, but the equivalence check could
not relate the copies to the RTL's single gates. It stopped inconclusive in
every mode tried (replace and settled with free registers, reset with both
resets named, paired registers, each with copies of gates allowed), the
longest after its 1,800 s budget. The flow therefore moves the gates and
splits none.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r32
     - r33
     - r35
   * - what the run tried
     - release 2.1
     - budget, gates moved, ten gates split, repair before the tree
     - budget and repair before the tree, gates left where the placer put them
     - budget, gates moved, repair before the tree
   * - placed setup, ideal clocks (ps)
     - -184.3
     - +7.2
     - +10.9
     - +8.7
   * - placed setup, with the budget (ps)
     - -214.3
     - +4.2
     - +9.8
     - +7.1
   * - after the tree, before its repair (ps, TNS)
     - -293.3, -23,208
     - -5.4, -13
     - -170.7, -352
     - -15.9, -24
   * - cells the repair after the tree changes, without hold buffers
     - 21,578 of 71,019 (30.4%): 5,337 resized, 13,342 to another threshold, 1,554 added, 1,345 removed
     - 3,655 of 70,563 (5.2%): 975 resized, 2,680 to another threshold
     - 7,133 of 70,779 (10.1%)
     - 1,985 of 70,867 (2.8%): 418 resized, 1,565 to another threshold, 2 added
   * - hold buffers of that repair
     - 4,239
     - 4,184
     - 5,019
     - 5,151
   * - final setup at SS, flow after finish / after the ECO (ps)
     - +13.13 / +13.13
     - +22.40 / +22.40
     - not routed
     - +17.53 / +17.53
   * - sign-off slack, setup at SS / hold at FF (ps)
     - +13.1 / +7.0
     - +22.5 / +7.76
     - not routed
     - +17.3 / +7.08
   * - ECO cells
     - 4
     - 0
     - not routed
     - 0
   * - clk_core insertion and skew at SS (ps)
     - 266.4 to 322.2, 55.7
     - 267.6 to 319.0, 51.4
     - not routed
     - 269.7 to 320.7, 51.0
   * - macro lead at SS / TT / FF (ps)
     - 31.0 / 21.9 / 17.0
     - 32.0 / 23.3 / 18.8
     - not routed
     - 32.4 / 24.1 / 19.6
   * - clk_ingress insertion and skew at SS (ps)
     - 303.5 to 312.5, 9.0
     - 272.2 to 282.3, 10.1
     - not routed
     - 294.5 to 303.1, 8.6
   * - SLVT cells, hold buffers of cell area
     - 16.18%, 4.19%
     - 7.05%, 4.31%
     - not routed
     - 6.73%, 4.80%
   * - equivalence of the final netlist
     - equivalent
     - inconclusive
     - not routed
     - equivalent

r34 rebuilt r32 from its commit with the scripts as committed and gave the
same figures to the last digit. Its final netlist was the one that the
equivalence check could not prove. r36 rebuilt r35 from the commit that
drops the split (`r36`_).

The repair before the tree sizes most cells, on paths that meet too. In r36
it made 57,948 changes, 32,800 of them to another threshold, 13,689 up and
11,459 down in size, and it left SLVT at 6.73% of cells against 16.18% on
r29.
The hold repair after the tree added about 900 more hold buffers than on
r29 (4.80% of cell area against 4.19%), mostly on scan links, within the
7% limit. Setup, hold at FF and the clk_core skew all keep or improve on
r29's figures.

r35 after the tree
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - placed, budget
     - after the tree
     - skew after the tree
   * - SRAM read to register
     - +9.7
     - +20.1
     - +4.0
   * - register to SRAM input
     - +7.1
     - -1.0
     - -65.1
   * - multiplier or IDFT arithmetic
     - +8.5
     - -3.2
     - -38.7
   * - accumulate loop
     - +70.6
     - +78.7
     - -19.6
   * - operand bus
     - +9.3
     - +5.8
     - -38.3
   * - port
     - +39.5
     - +31.2
     - -41.0
   * - scan chain
     - +140.1
     - +137.8
     - -30.3
   * - control and other
     - +10.6
     - +8.5
     - -51.4
   * - clock gate enable
     - +13.0
     - -18.6
     - -178.0

The ingress FIFO's output gate still misses by 18.6 ps after the tree. Its
65 registers lie 175 um from their centre at the farthest, and the tree
clocked the gate 148 ps ahead of the register mean, 8 ps earlier than the
budget's fit. Of the 37 ps that the gate lost against its budgeted +18.3 ps,
the rest lies in the enable path. The other paths that miss, by 1 to 3 ps,
take 4 to 9 ps more skew than the budget's median, as the tail of the
derates' spread.

r36
~~~

r36 rebuilt the committed flow, which moves the gates and splits none, from
synthesis's netlist through the ECO. Every figure equals r35's: +8.7 ps
placed with ideal clocks, -15.85 ps after the tree, 1,985 cells changed by
the repair after it, +17.53 ps of setup at SS and +7.08 ps of hold at FF in
the final report, and no ECO cell. ``make equiv`` proved its final netlist
equal to the RTL, ``make check-floorplan`` passed on it, and sign-off's
slack and electrical checks passed::

   PASS  electrical   13 of 13 items passed, 391 s
   PASS  slack        36 of 36 items passed, 393 s
   figures: period_ns=0.7092 setup_slack_ns=0.01731 hold_slack_ns=0.007077

What is left
------------

- The budget's gate rule is a fit with an rms error of 14 ps, and the
  earliest gates, whose registers are spread widest, come up to 39 ps
  earlier than it says. The ingress FIFO's output gate misses by 18.6 ps
  after the tree for that reason. Holding the FIFO's output registers
  together would shorten its branch.
- Splitting gates gained 10.5 ps after the tree, but needs an equivalence
  proof that relates a gate's copies to the RTL's gate.
- The budget was measured on r29's tree. ``make clock-budget`` on r36
  gives a clk_core register mean of 309.0 ps (r29 307.6), macros 32.2 ps
  ahead (31.0) and a clk_ingress mean of 298.4 ps (308.0). A budget
  measured on r36 was not tried.
- No whole sign-off was run on r35 or r36. Sign-off's slack and electrical
  checks passed, as did the own clock, cell, floorplan and equivalence
  checks. Sign-off's clocks, routing, DRC and the other checks were not run,
  and the README's status table still gives release 2.1.
