Hold ECO of release 1.1
=======================

Release 1.0 (layout r22) closed hold at FF with +2.5 ps at
``timestamp_register[21]`` and +5.5 ps on the scan links, although the flow
repairs hold to a 6 ps margin. The flow's repair works on the layout tool's
own extraction and delays, while sign-off extracts again and times each arc
in OpenSTA. The six copies of the block are timed flat with their
neighbours, and hold inside a block reads 4 to 6 ps worse there than in the
block alone. Release 1.1 therefore gives every hold endpoint at least 6 ps
at TT and FF in both modes, by an ECO on the routed database of release 1.0
with its placement and clock tree held.

The stage
---------

``make eco`` (``doc/integration.rst``, ECOs) takes the routed database of
``make finish`` and has the sign-off command extract it
(``--only parasitics``). ``flow/eco_timing.tcl`` times that SPEF in OpenSTA
in each mode and corner, one session each, with copies of the sequential
libraries whose clock gates carry no enable condition on the clock arc.
Without those copies, shift (which holds SE at 1) lost every register
behind a clock gate, and its worst hold read 5.1 ps against sign-off's
2.5 ps. With them, the twelve worst setup and hold figures of the start
layout equal those of the whole sign-off run on r22, and those of the result
equal run r23's, to the femtosecond.

``flow/eco_hold.tcl`` then puts a ``BUFx2_ASAP7_75t_R``, the cell that the
flow's hold repair uses most, in front of each load pin under 7 ps at TT or
FF. The 1 ps of guard above the target covers the neighbours of the
rerouted nets. ``flow/eco.tcl`` removes the fill cells next to each new
cell, locks every other instance around ``detailed_placement``, takes the
wires off the changed nets, and routes them in an incremental global route
and a detailed route. It then fills the gaps and connects the supplies, and
the flow's final report and GDS merge run on the result.

Round 1
-------

One round was run, on commit ``ea44a42``. The whole stage took 5 min 48 s,
and the round in the layout tool took 4 s:

.. code-block:: text

   eco hold: 237 endpoints listed, target 7 ps
   eco hold: timestamp_register[21]$_DFF_P_/D (port, 2.506 ps at func FF) gets eco_hold20771 on eco_hold_net20569
   eco hold: u_track.g_ue[0].record_mask_register[16]$_DFF_P_/SI (scan_link, 5.642 ps at func FF) gets eco_hold20777 on eco_hold_net20575
   eco:    2 s  edits of eco_hold.tcl: 10 cells added, 20 nets changed
   eco:    2 s  75 fill cells removed
   [INFO DRT-0199]   Number of violations = 0.
   eco:    4 s  wrote .../results/asap7/kerava_srt/eco/6_1_fill.odb

Ten endpoints were under 7 ps, one port input and nine scan links, and each
got one cell. No endpoint under the target had less than 40 ps of setup at
SS, so none was left for setup. The legalizer moved the new cells by at
most 0.6 um, and no other cell moved. The detailed route met one M2 spacing
violation in its first pass and none after. The DEF of the result differs
from the start in 21 nets: the ten new ones, the ten that were split, and
``net1268``, which the router rerouted as well.
``runs/eco_cells.png`` shows where the cells stand. The one at
``timestamp_register[21]`` lies at its register in the north-east. Eight of
the nine scan links lie in the east half, four of them in the track records
at the south-east corner, and one lies beside the symbol stores.

The round left no endpoint under 6 ps, so no second round was needed.

Before and after
----------------

Figures come from the whole sign-off runs r22 (release 1.0) and r23 (the
ECO result, commit ``ea44a42``), sorted by path class in the same way as
the ECO's lists. The clock figures are from ``scripts/clock_report.tcl`` on
each layout with the flow's extraction, and the area from
``scripts/check_cells.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r22)
     - release 1.1 (r23)
   * - cells added (port, scan link, register to SRAM, other)
     - none
     - 1, 9, 0, 0
   * - worst hold at FF, port / scan link / register to SRAM / other (ps)
     - +2.51 / +5.48 / +14.74 / +11.23
     - +8.56 / +7.11 / +14.74 / +11.23
   * - worst hold at TT, same classes (ps)
     - +6.70 / +14.25 / +39.26 / +22.29
     - +12.79 / +14.25 / +39.26 / +22.29
   * - endpoints under 6 ps, TT and FF, both modes
     - 3 (1 port, 2 scan links)
     - 0
   * - worst hold, func and shift, SS / TT / FF (ps)
     - +9.91 / +6.70 / +2.51
     - +15.73 / +12.79 / +7.11
   * - worst setup at SS, func / shift (ps)
     - +15.23 / +3,150.45
     - +15.23 / +3,150.45
   * - hold buffers
     - 9,161 cells, 5.00% of cell area
     - 9,171 cells, 718.8 um2, 5.00% of 14,375.2 um2
   * - clk_core insertion at SS; skew SS / TT / FF (ps)
     - 263.2 to 313.3; 50.1 / 37.1 / 32.8
     - 263.2 to 313.3; 50.1 / 37.1 / 32.8
   * - clk_ingress insertion at SS; skew SS / TT / FF (ps)
     - 165.6 to 172.7; 7.1 / 7.1 / 6.6
     - 165.6 to 172.7; 7.1 / 7.1 / 6.6
   * - macro lead SS / TT / FF (ps)
     - 29.8 / 21.5 / 17.1
     - 29.8 / 21.5 / 17.1

The clock report gives the same insertion, skew and lead to 0.1 ps. The
worst hold is now +7.11 ps at FF in both modes, on the scan link into
``u_track.g_ue[0].record_mask_register[9]``, which was +7.1 ps before and
got no cell. The port class at FF is now set by another timestamp bit,
``timestamp[15]``, at +8.56 ps, and ``timestamp[21]`` has +13.5 ps.

The worst setup at SS is unchanged. The setup of the mended port path
itself, ``timestamp[21]`` to ``timestamp_register[21]/D``, fell from
+169.8 ps to +141.7 ps at SS, because the new cell adds about 28 ps there.
That is the only endpoint that lost more than 5 ps. The other 272 endpoints
of the SS list whose setup moved changed by at most 1.1 ps.

Frozen
------

The sign-off configuration names the release 1.0 DEF as the ``[frozen]``
start and keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``logic``,
``placement`` and ``clock_tree``. Run r23:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 288 s
   cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

The check takes the delay cells as buffers, which ``logic`` allows, and it
counts no fill cells. A trial with ``except`` naming the new cells and the
fill cells failed, because an entry that matches no change fails the check
(``3 frozen.except names that match no change``). The table therefore has
no ``except``, and its reason says why.

Report on bad lists
-------------------

``scripts/eco_table.py``, which ``make eco-report`` runs, failed with exit
code 1 on a copy of the result's lists with one list missing, and on a copy
with one slack replaced by ``x.y``:

.. code-block:: text

   FAIL: eco table: /tmp/badends holds 5 endpoint lists, not 6
   FAIL: eco table: /tmp/badends/ends_func_FF.tsv:3 is not understood: hold	func	FF	u_report.g_entry[3].entry_register[112]$_DFF_P_/SI	...	x.y

Not done
--------

Only the hold fixes have been through the round, and no endpoint took the
branch that leaves an endpoint unmended for its setup. The edits file for a
functional change is described in ``doc/integration.rst`` but has not been
run. Flat timing of the six copies with their neighbours is the chip's, and
the 6 ps margin rests on the 4 to 6 ps seen elsewhere.
