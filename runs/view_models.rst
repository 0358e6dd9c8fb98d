Timing models against the block
===============================

``make views`` ends with ``scripts/check_models.tcl``, which holds each
corner's timing model ``kerava_srt.CORNER.lib`` to the routed block. In one
session per corner it reads the routed netlist view with that corner's SPEF
and cell libraries and the functional constraints without
``set_driving_cell`` (``view_work/func_undriven.sdc``). It finds the worst
setup and hold at every input group for each clock, the earliest and latest
clock-to-output at every output group, and the earliest and latest clock
arrival over all register clock pins. It then looks up the same figures in
the model's tables at the block's own conditions, which are zero slew at the
ports and an output load of the model pin's capacitance plus the 5 fF of the
constraints. Every bit and edge must agree within 2 ps or 1%, whichever is
larger.

The check follows the definitions of the layout tool's model writer. The OCV
derates stay in the setup and hold figures and are left out of the
clock-to-output and insertion figures. The early clock-to-output arc is the
one that carries ``sdf_cond : "1'b1"`` and the late arc has none, and each is
compared with the block on its own side. Exceptions with ``-to`` or
``-through`` are left out, as the writer leaves them out. A missing group,
corner, file, session or early arc, a Liberty line that the parser does not
know, or an arc type that it does not compare fails the check.

First run, with the layout tool's writer
----------------------------------------

The first models were written by the layout tool from its final database of
that time (85,550 netlist instances). 35 of the 38 groups agreed within
0.8 ps at every corner, and the check failed on three ports:

.. code-block:: text

   FAIL: slow: setup at m_axis_tready (clk_core) differs at 1 of 2 bits and edges, worst m_axis_tready rise: block 58.12 ps, model 55.73 ps, block's worst at u_report.count[1]$_DFF_P_/D
   FAIL: slow: clock-to-output max at s_axis_tready (clk_ingress) differs at 1 of 2 bits and edges, worst s_axis_tready fall: block 543.73 ps, model 550.26 ps
   FAIL: slow: hold at s_axis_tvalid (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tvalid fall: block 42.85 ps, model 46.66 ps, block's worst at u_ingress_port.skid_valid$_DFFE_PP_/D
   check models: 6 failures

The worst setup path at ``m_axis_tready`` passes a full adder's ``CON`` to
``SN`` arc, a timing group that the ASAP7 library hangs on an output pin. The
layout tool's timer reported that path, but its writer dropped the arc, so
the model was 2.2 to 2.7 ps optimistic. At ``s_axis_tready`` the writer adds
the chip's load at the driver, while the port's 5 fF sits behind 2.7 ps of
wire, so the late clock-to-output was 6.5 ps pessimistic at SS. The hold at
``s_axis_tvalid`` was 3.8 ps pessimistic at SS and TT, and its cause was not
found in that run.

Second run, with OpenSTA's writer
---------------------------------

The models were then written by ``write_timing_model`` in openroad from the
netlist view, with the check changed to that writer's definitions (no
derates anywhere, one clock-to-output arc per edge). A first fast model had
every late clock-to-output 7 ps high. The writer takes the port loads out
before it times the outputs, but the reduced parasitics of each output net
keep the 5 fF, so the chip's load was counted twice. The workaround was a copy
of the constraints without ``set_load`` for the writer alone.

On r22 (85,674 instances) every setup, hold and insertion group then agreed
to 0.00 ps, but the check failed on 21 of 114 groups:

.. code-block:: text

   FAIL: slow: clock-to-output min at s_axis_tready (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tready fall: block 370.95 ps, model 493.35 ps
   FAIL: fast: clock-to-output max at scan_out (clk_ingress) differs at 2 of 2 bits and edges, worst scan_out[7] fall: block 227.60 ps, model 224.08 ps
   check models: 21 failures

The writer keeps only the late arrival at each output, so a chip timer reads
the late figure for hold as well. The model was therefore optimistic for
hold at every output, by 7.9 ps to 113 ps. At ``scan_out`` the late figure
was also up to 3.5 ps low, because the writer adds the chip's load at the
driver, while in the block the 5 fF sits at the end of a long wire.

Choice of writer
----------------

The hand-off models are written by the layout tool again. Its errors are a
few picoseconds and mostly pessimistic, and its models carry an early
clock-to-output arc. OpenSTA's models are optimistic for hold at every
output by up to 113 ps, so a chip team would have to correct every output. The
check keeps its tolerance, and the model check was brought back to the
layout tool's definitions. The copy of the constraints without ``set_load``
was dropped with OpenSTA's writer.

Layout tool's writer on r22
---------------------------

The run took the final layout of r22 in ``build/kerava_srt``::

    make views

It took 5 min 50 s. The three model sessions took about 7 s each,
``check_views.tcl`` and ``check_abstract.tcl`` passed, and the model check's
sessions took 190 s side by side. The check does not pass. It fails on one
port group at every corner:

.. code-block:: text

   FAIL: slow: hold at s_axis_tvalid (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tvalid fall: block 55.34 ps, model 63.86 ps, block's worst at u_ingress_port.in_packet$_DFFE_PP_/D
   FAIL: typical: hold at s_axis_tvalid (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tvalid rise: block 45.75 ps, model 51.45 ps, block's worst at u_ingress_port.in_packet$_DFFE_PP_/D
   FAIL: fast: hold at s_axis_tvalid (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tvalid rise: block 45.69 ps, model 49.45 ps, block's worst at u_ingress_port.in_packet$_DFFE_PP_/D
   check models: 3 failures

The other 37 groups agree at every corner. Apart from the late
clock-to-output at ``s_axis_tready``, they agree within 0.56 ps, and every
early clock-to-output within 0.44 ps. The three ports of the first run, as
block and model in ps (the block's figures come from OpenSTA in openroad,
the timer that the sign-off command runs):

.. list-table::
   :header-rows: 1

   * - port
     - quantity
     - corner
     - block
     - model
     - model less block
     - limit
   * - s_axis_tvalid
     - hold
     - SS, TT, FF
     - 55.34, 57.52, 55.34
     - 63.86, 62.76, 58.99
     - +8.52, +5.24, +3.65
     - 2.00 (fails)
   * - s_axis_tready
     - clock-to-output max
     - SS, TT, FF
     - 494.28, 352.31, 274.61
     - 497.96, 354.91, 276.96
     - +3.68, +2.60, +2.35
     - 4.94, 3.52, 2.75
   * - m_axis_tready
     - setup
     - SS, TT, FF
     - 60.12, 23.99, 7.18
     - 60.26, 23.97, 7.13
     - +0.14, -0.02, -0.05
     - 2.00

The hold at ``s_axis_tvalid`` ends at ``u_ingress_port.in_packet`` in both
timers, along the same cells. The layout tool's timer gives the AO33x2
``u_ingress_port._361_`` (``B2`` to ``Y``, falling) 17.10 ps at FF, while
OpenSTA gives it 20.66 ps at the same input slew and load. The model equals
the layout tool's own timing exactly, for example 111.53 ps latency less
53.27 ps data plus 0.73 ps library hold, 58.99 ps at FF, and 63.86 ps at SS.
The model is therefore pessimistic by the difference in that cell's delay.
The layout of the first run is no longer at hand, so whether its deviation
at this port had the same cause is not known.

The other two faults lie in the same writer, but their effect stays inside
the tolerance on r22. The ``count[1]`` path through the full adder's ``CON``
to ``SN`` arc gives 39.49 ps at SS, 20.6 ps below the worst path at
``count[2]``, so the dropped arc does not set the port's figure on this
layout. The lumped load at ``s_axis_tready`` leaves the model 2.35 to
3.68 ps high.

All three deviations are faults of the layout tool's model output, not of
the block. Two lie in its model writer (the dropped arc and the lumped
load) and the hold at ``s_axis_tvalid`` lies in the delay calculation that
the writer takes over. None of them can be mended in the project. A chip
team can correct the models at these ports with the block's figures above.

Run on a bad model
------------------

A fast model was written by the layout tool behind a scratch wrapper that
reads each slow cell library right after its fast twin, as a session with
both corners loaded would. The model equals the hand-off slow model apart
from its name and its nominal conditions. The check on it, with the model
in a scratch folder::

    VIEWS=build/kerava_srt/views MODELS=$SCRATCH CORNERS=fast \
      SDC=build/kerava_srt/view_work/func_undriven.sdc WORK=$SCRATCH/check \
      openroad -no_init -exit -threads 1 scripts/check_models.tcl

It ran for 3 min 21 s and failed at all 38 groups, with exit code 1:

.. code-block:: text

   FAIL: fast: insertion max at clk_core (clk_core) differs at 2 of 2 bits and edges, worst clk_core fall: block 207.30 ps, model 322.95 ps, block's worst at u_array.g_operand[4].slot_data[39]$_DFF_P_/CLK
   FAIL: fast: setup at s_axis_tdata (clk_ingress) differs at 128 of 128 bits and edges, worst s_axis_tdata[60] fall: block 8.82 ps, model 67.40 ps, block's worst at u_ingress_port.wr_data[60]$_DFF_P_/D
   fast     s_axis_tready    clock-to-output min   clk_ingress      1     207.90     370.83   +162.93
   check models: 38 failures

The same command on the fast model of the second run failed on 30 groups in
3 min 27 s. Each early clock-to-output group failed as missing, and every
setup and hold group failed by 5.9 to 16.7 ps, because that model has no
derates:

.. code-block:: text

   FAIL: fast: clock-to-output min at s_axis_tready (clk_ingress) differs at 2 of 2 bits and edges, worst s_axis_tready fall: missing in the model
   FAIL: fast: setup at s_axis_tdata (clk_ingress) differs at 128 of 128 bits and edges, worst s_axis_tdata[60] fall: block 8.82 ps, model 0.02 ps, block's worst at u_ingress_port.wr_data[60]$_DFF_P_/D
   check models: 30 failures

Third run, with each gate input timed alone
-------------------------------------------

The hold at ``s_axis_tvalid`` was traced once more at FF, this time through
the delay calculation of each cell on the path, in both timers on the
release 1.0 layout (r22). The two timers agree within 0.01 ps on each cell
ahead of the AO33x2 ``u_ingress_port._361_``. For its ``B2`` to ``Y``
falling arc both start from the same input slew, reduced load and table, but
the layout tool then takes 3.74 ps off the table's delay. The cell's inputs
``B2`` and ``A2`` carry one signal, ``A2`` through an inverter, and the
layout tool's timer times such inputs as switching together. OpenSTA, which
the sign-off command runs, times each arc alone, as the cell tables were
characterized. The path therefore gave 17.10 ps for that arc in the layout
tool and 20.66 ps in OpenSTA, and the model took the shorter delay into its
hold.

The fix is a timer setting of the layout tool in ``tools/timing_view.tcl``,
which has it time each input of a gate alone. ``scripts/timing_view.tcl``
sources that file after the constraints, and ``make views`` passes it in
through ``VIEW_TIMER_SETTINGS``. In a trial session with the setting, the
layout tool gave the arc 20.65 ps. This attempt keeps the layout tool's
writer, with its early clock-to-output arcs and its derates, and moves its
delay calculation to the sign-off timer's. It needs no second source of
figures, as a generator that adds early arcs to OpenSTA's model from the
block's timing would, and no change to the check.

The run took the release 1.0 layout (r22) in a copy of its build folder::

    make views BUILD=BUILD_FOLDER

It took 5 min 57 s. Each model session took about 7 s, ``check_views.tcl`` and
``check_abstract.tcl`` passed, and the model check's sessions took 189 s side
by side. The check passes at every corner:

.. code-block:: text

   slow     s_axis_tvalid    hold                  clk_ingress      1      55.34      55.35     +0.01
   typical  s_axis_tvalid    hold                  clk_ingress      1      57.52      57.55     +0.03
   fast     s_axis_tvalid    hold                  clk_ingress      1      55.34      55.35     +0.01
   slow     s_axis_tready    clock-to-output max   clk_ingress      1     494.28     493.50     -0.78
   check models: pass

All 38 groups now agree within 0.78 ps at every corner. Just before, the
same make call with the earlier ``scripts/timing_view.tcl`` had given the
three failures of the previous run, equal to the hundredth of a picosecond.
Four groups changed, all of them at the ingress port. In ps:

.. list-table::
   :header-rows: 1

   * - port
     - quantity
     - corner
     - block
     - model before
     - model after
     - before less block
     - after less block
     - limit
   * - s_axis_tvalid
     - hold
     - SS, TT, FF
     - 55.34, 57.52, 55.34
     - 63.86, 62.76, 58.99
     - 55.35, 57.55, 55.35
     - +8.52, +5.24, +3.65
     - +0.01, +0.03, +0.01
     - 2.00
   * - s_axis_tready
     - clock-to-output max
     - SS, TT, FF
     - 494.28, 352.31, 274.61
     - 497.96, 354.91, 276.96
     - 493.50, 351.71, 274.41
     - +3.68, +2.60, +2.35
     - -0.78, -0.60, -0.20
     - 4.94, 3.52, 2.75
   * - s_axis_tlast
     - hold
     - SS, TT, FF
     - 69.29, 61.92, 56.49
     - 69.77, 62.32, 56.64
     - 69.30, 61.95, 56.49
     - +0.48, +0.40, +0.15
     - +0.01, +0.03, +0.00
     - 2.00
   * - s_axis_tdata
     - setup
     - SS, TT
     - 67.46, 30.31
     - 67.40, 30.31
     - 67.39, 30.30
     - -0.06, +0.00
     - -0.07, -0.01
     - 2.00

The rising edge at ``s_axis_tvalid``, which the group's worst hides, went
from 52.84, 51.45 and 49.45 ps to 44.46, 45.78 and 45.71 ps, against the
block's 44.51, 45.75 and 45.69 ps.

The late clock-to-output at ``s_axis_tready``, which the earlier runs put
down to the chip's load at the driver, had the same cause. Its worst path
runs from the ingress reset synchronizer through an AO32x1 whose ``A2`` and
``A3`` share one net. The earlier models marked that pin with an attribute
of the layout tool's own for such paths, and the new models carry no such
mark (``tools/log_excerpts.rst``). The earlier run on r22 was therefore
wrong to place these faults beyond the project's reach. The full adder's arc
that the writer drops is still missing, but on r22 it lies 20.6 ps behind
the worst setup path at ``m_axis_tready``.

``scripts/check_models.tcl`` is unchanged, so the runs on a bad model above
still stand for it. The models written before the fix are a bad input too,
and the check failed on them with three failures and exit code 1.

Not run: the sign-off command, since the layout is unchanged and the models
are not among its checks, and ``make signoff``. The arc was traced at FF
only. The SRAM macros have typical views only, so every figure at SS and FF
of a path that starts or ends at a macro is an estimate, in the block as in
the model. The worst paths of the four groups above start or end at
registers of the ingress port and its FIFO, and none passes a macro.

Release 1.1
-----------

``make views`` on the layout of release 1.1 (the ECO's result, run r23)
took 8 min 33 s, with a sign-off run beside it, and passed every check. The
four groups above have the same block and model figures as on r22, since
the ECO touched none of their paths, and the worst of all 38 groups is
again the late clock-to-output at ``s_axis_tready`` at SS, 0.78 ps under
the block:

.. code-block:: text

   slow     s_axis_tready    clock-to-output max   clk_ingress      1     494.28     493.50     -0.78
   fast     timestamp        hold                  clk_core        32     157.69     157.76     +0.07
   check models: pass

Of the three attempts, the layout tool's writer with its default timer
failed at s_axis_tvalid by up to 8.5 ps, OpenSTA's writer lacked the early
clock-to-output arcs, and the layout tool's writer with each gate input
timed alone passes within 0.78 ps.

Not checked
-----------

- The tables at any point but the block's own (zero slew at the ports and
  5 fF of load). The slopes of the clock-to-output tables against load are
  not compared.
- Arcs from an input to an output. The block has none, and a path that no
  clock launches at an output fails the check.
- scan_en and test_mode, which the functional constraints hold at 0. They
  have no figure in the block or the model.
- The minimum period and minimum pulse width arcs. With the fix, the
  minimum period of ``clk_ingress`` fell by 2.5 to 4.0 ps at each corner and
  that of ``clk_core`` by up to 0.4 ps. At FF, OpenSTA's
  ``report_clock_min_period`` on the block, with the timing view's
  constraints, gives 481.45 and 411.63 ps against 481.56 and 410.94 ps in
  the new model.
- The hold at ``s_axis_tvalid`` at TT was not traced in the layout tool's
  timer before the fix, and the third run traced the arc at FF only.
