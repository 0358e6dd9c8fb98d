Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. A second reading of the plan added
cases S1 to S6. Each row gives the failing case, its severity, the fix now
in the specification, and the testbench run (``+test=NAME``) or flow run that
covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A UE at +500 Hz. With the phasor ``exp(-j 2 pi (h-48) a / 128)`` the rotation doubles instead of cancelling, so every Doppler is reported with the wrong sign and +1,500 Hz has no hypothesis.
     - high
     - The phasor is ``exp(+j 2 pi (h-48) a / 128)`` and age 0 is the newest slot.
     - ``doppler``: +500 Hz reports hypothesis 64, -1,000 Hz reports 16.
   * - R2
     - rst_core_n at beat 100 of a 256-beat block. Holding tready low until a packet boundary stops the stream for good, because the source cannot reach the boundary.
     - high
     - tready is low only while a FIFO side is stopped. After rst_core_n alone the ingress side discards the rest of the cut packet.
     - ``reset_ingress``, ``reset_core``, ``reset_both``: each reset in mid-packet at the minimum length, then a packet accepted in the first cycle that tready is high.
   * - R3
     - rst_ingress_n alone with both pointers at 13. The write pointer returns to 0 while the core still holds 13 and reads stale beats.
     - high
     - Either reset stops both FIFO sides. A side clears its pointer only after it sees the other side stopped, and starts again only with both pointer copies at zero.
     - ``crossing``: a reset in each cycle of a beat's crossing, then a checked block and report.
   * - R4
     - Blocks sent port by port across UEs complete each UE's occasion late, and with a rebuild in every update the backlog grows.
     - high
     - UE-by-UE order is the interface rule for full throughput. Other orders are processed correctly with backpressure. The phasor rebuild is off the update path.
     - ``interleaved``: port-by-port order, nothing lost; ``workload`` meets the update budget.
   * - R5
     - A bank rebuild of 512 x G cycles in each update puts the update above 196,608/G cycles.
     - medium
     - Banks depend only on the lane's hypotheses and are written after each ingress table load, and before each pass only at G below 3. The update goal at the built three lanes is 66,000 cycles, against 65,536 MAC cycles.
     - ``workload`` prints ``FIGURE update_cycles``, held by the goal of the sign-off limits.
   * - R6
     - Port 3 of one occasion is lost. The slot still looks valid, so 16 updates sum an old port 3 sample with the wrong phasor.
     - medium
     - One valid bit per slot and port, set only when the port's whole block is written. Invalid samples are zeroed at the selector, and skipped occasions clear their slots.
     - ``missing``: a dropped port block and a whole missed occasion. ``skipped``: occasion steps of 8, 10 and 24 onto slots that held older occasions, the first with a port missing.
   * - R7
     - Configuration and valid bits behind clock gates whose enables come from logic in reset never see a clock edge and survive the reset.
     - medium
     - Each domain's synchronized reset opens every clock gate of that domain.
     - Reset runs from a random start state in gate-level simulation; the four-state simulation after reset.
   * - R8
     - rst_ingress_n at beat 40 of a sine-table load leaves most of the table stale with nothing marking it.
     - medium
     - Register packets commit at their last beat. Each table has a valid bit, cleared at a load's header and set at a well-formed last beat.
     - ``reset_table``: a reset during a table load and during a register packet, then checked reports after the reload.
   * - R9
     - A packet that starts UE 1's track again is applied while UE 1's earlier blocks are still in the IDFT, and the following update overwrites the new track.
     - medium
     - A configuration packet waits at the parser until the pipeline is idle.
     - ``reinit``: a track start packet right after a UE's blocks.
   * - R10
     - The profile macros have two owners in the plan.
     - medium
     - The array writes the profile, and reads it at G below 3. The detector reads the other macro of the ping-pong pair.
     - Every run that checks reports.
   * - R11
     - The band between the store tiers, about 26 um high, cannot hold a phasor bank and the lane logic at a placeable density.
     - high
     - Only the last bus stage, the operand register and the selector stay in the band. Lanes, banks, profile macros, detector and controller go east.
     - Runs p3, p4 and r1 to r19 (``runs/runs.rst``): the band was the global-route hot spot until the lanes were held east during placement, and r19 routed at four lanes with no DRC. The three-lane outline narrows the band to 31.61 um. The release 2.0 layout (r28) routed globally with no overflow on any layer and in detail with no router DRC violation (sign-off routing, ``runs/floorplan_lanes3.rst``).
   * - R12
     - A load parked in the last bus stage reaches the operand register about 1,020 cycles after its address and can miss a later store write.
     - medium
     - Loads are issued on the update's fixed schedule and never wait on the bus.
     - An assertion in the array checks that every load reaches the operand register four cycles after its address, in every run.
   * - R13
     - Macro clock pins joined to a built tree delay everything below the joint by about 45 ps, so the macros cannot be early and the skew window breaks.
     - medium
     - Macro clock pins are sinks of the register tree from the start, with their load counted and a target 20 to 40 ps early.
     - ``scripts/clock_report.tcl`` on every layout. On r19, at four lanes with 48 macro clock pins, it gave 330.1 ps insertion, 39.2 ps skew and macros 22.9 ps early at SS. On r28, the release 2.0 layout at three lanes with 47 macro clock pins, it gives 262.7 to 312.5 ps, 49.9 ps of skew and macros 29.5 ps early at SS.
   * - R14
     - scan_en and test_mode at half the period must reach about 9,000 pins over 340 um in func mode.
     - medium
     - Both are held at 0 by case analysis in func. In shift a test session holds test_mode at 1 and both resets inactive, so those are held by case analysis too, and scan_en keeps the half-period budget behind its own port buffer.
     - Sign-off timing and electrical checks in both modes on the final run (``runs/test_ports.rst``), and ``make scan-sim`` through all eight chains.
   * - S1
     - The ramp moved at every track update. After a path step of 10 bins the old slots keep the old alignment, and the measured arrival runs away by 5 bins an update until the path leaves the window.
     - high
     - The ramp follows a base, a drift and a base occasion that change only when the track starts or is re-centred. A re-centring invalidates the UE's older slots.
     - ``recentre``: a step of the path, checked against the model.
   * - S2
     - A block waits for a sine table that is not valid, and the reload packet behind it on the same stream never arrives.
     - high
     - Blocks are dropped and counted while either table is not valid. rst_core_n clears both valid bits, and the tables are loaded again after every core reset.
     - ``bad_packets`` (a block before the tables) and ``reset_table``.
   * - S3
     - Occasions found by arrival time split one occasion in two when the block's own backpressure delays its last port by more than half a period.
     - high
     - Every block header carries a 16-bit occasion number, which alone decides new, current, skipped and late occasions.
     - ``interleaved`` and ``missing``.
   * - S4
     - An asynchronously asserted reset copy drops tready in mid-cycle, so the source and the packet tracker disagree about the last beat.
     - high
     - Both reset pins are synchronized for assertion as well as release, in both domains, and the minimum reset length counts those cycles.
     - ``crossing``, ``reset_core``.
   * - S5
     - Three ports of a UE, then a configuration packet, then port 3. Nothing says when the occasion closes, and the packet can wait for an update that needs port 3.
     - medium
     - An occasion closes at four valid ports, at its UE's next occasion or when a configuration packet reaches the parser. A partial occasion is updated and reported, at G below 3 unless its update is dropped at its deadline (S6).
     - ``reinit`` and ``missing``.
   * - S6
     - At G = 1 or 2 store writes wait behind updates, and the block accepts an occasion only every 282 to 564 us.
     - medium
     - At G below 3 a queued update is dropped, with no track change and no report, once more than 352,500 cycles less its array time (198,207 cycles at G = 1 and 99,890 at G = 2 since the SRAM pin registers, row P1) have passed since its occasion's first header was taken. Of the rest, the least recently updated UE's update starts first, because queue order starved UE 1 at G = 1. The built design has G = 3, where neither is built.
     - ``make throughput`` (runs ``throughput_g1`` and ``throughput_g2``).

Found in layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan's grid has no M7 straps, so the M6 straps over a macro reach M8 only past its edge. A profile macro, 6 um tall and drawing 5.4 mW, dropped 69 mV (9.9%) in r11.
     - high
     - M7 straps join M6 to M8 everywhere, M8 is at 5.4 um, and the profile macros and RE buffers get a dense grid of their own.
     - ``make ir-estimate`` and sign-off's IR check (``runs/power_grid.rst``).

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - UE 0 has ports 0 to 2 of occasion 12 stored, then a short block of occasion 13 arrives, then port 3 of occasion 12. The specification let the short block's header close occasion 12 at once, so port 3 would be late and the report would carry three ports. The RTL starts an occasion only at a complete block's end and reports four. The model refused such cases, so no test compared the two.
     - medium
     - The specification and the model follow the RTL: a block that would start an occasion acts only when it ends with the right length, so a cut or wrong-length block changes nothing but the counters.
     - ``bad_packets``, which sends that case.

Review of the SRAM pin registers
--------------------------------

The change that registers the SRAM pins (``doc/specification.rst``, RTL
freeze) was reviewed against the specification and the change alone, by
working cases through the six changed modules cycle by cycle and by
simulating them against their state before the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At G = 1 and 2 an update holds the array 7 and 5 cycles longer than before: each pass's bank rewrite waits a cycle more for the table, the prime a cycle more for the store, and the last pass's compare a cycle more for the profile. ``UPDATE_SPAN`` stayed at 198,200 and 99,885 cycles, so an update started on its last allowed cycle would hold the array past its UE's next occasion, against the deadline rule that is exact to the cycle.
     - medium
     - ``UPDATE_SPAN`` is 198,207 and 99,890 cycles, in the specification's table and in the track controller, and the table's rows give the new stages.
     - An assertion in the track controller compares every update's span with ``UPDATE_SPAN`` in ``make throughput`` at one and two lanes.

The same reading found sound: the store's load latency of four cycles from
the pins and the prime, the store's write machine against a load in each of
its eight states, the IDFT with blocks of eight REs and back-to-back passes
with the tag moved on at the last read, the hand-over from the despreader
to the IDFT, a table load followed at once by a block, the builder's direct
reads at three lanes and its copy fill below three, the phasor bank reads
and writes, the profile's read-modify-write and its hand-over to the
detector, both detector scans, a reset at points across the prime, the run
and a pass rebuild, and that every input pin is driven by a register and
every read word but the phasor bank's reaches a register first.

Review of the raised clock trees
--------------------------------

The change that raises both trees to the neighbours' latency
(``doc/specification.rst``, Port registers and the neighbours, and Trunk
delay) was reviewed against the specification and the change alone, by
working the chain's sizing, the trim of early port registers, the window
check and the neighbour timing through with numbers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The chain's steps are coarser than the window and its result was not checked. A tree 8 ps under its target got no stage, a gap of 9.5 ps got one stage of at least 18 ps, and sizing only the last two of an all-``BUFx4`` chain could leave it 9 ps late, with the flow passing each time.
     - high
     - The flow stops (FLW 937) when the predicted mean misses the target by more than 5 ps, and a chain may have one stage. The chain one stage shorter is still not compared, so such a case now stops the flow instead of being mended.
     - The flow's own stop, and the window check of ``scripts/clock_report.tcl`` on the final layout.
   * - C2
     - A tree already inside the window but 0.5 ps over its target stopped the flow, while one 8 ps under passed.
     - medium
     - The stop depends only on the distance from the target, on both sides.
     - The flow's own stop.
   * - C3
     - A register moved to a leaf net that made it late (10 ps under the mean to 5 ps over) was still given a buffer, which could put it past the cap.
     - high
     - A moved register is buffered only while it is still more than the limit under the mean.
     - The window check on the final layout.
   * - C4
     - The window check passed unchecked without the slow corner or without port registers, and skipped a port register with no clock.
     - medium
     - Each of these now fails the clock report.
     - ``scripts/clock_report.tcl``
   * - C5
     - The specification gave 363.8 ps as the clk_core target where the flow had 366.8 ps, and the flow's comment named a section that does not exist.
     - medium
     - The specification gives 366.8 ps with how it was set, and the comment names Trunk delay.
     - Review of the documents.
   * - C6
     - The neighbours' latency at TT and FF scaled with this block's own tree, whose ingress delay is now mostly a buffer chain, so the assumed neighbour moved with the chain.
     - medium
     - The neighbour latency scales by fixed ratios, those of release 2.2's own trees (``NEIGHBOUR_SCALES``).
     - ``make neighbour-timing``
   * - C7
     - One offset and one late-to-mid ratio, measured on r58, size the chains of both clocks and any later tree. A ratio of 1.05 on the ingress chain would put its mean 4 ps later.
     - medium
     - None in the flow. On r64 the means came out 1.6 ps and 2.8 ps over their targets, inside the window.
     - The window check on the final layout.
   * - C8
     - The leaf nets' walk returned one name for both clock ports and for any driver that is not a buffer, inverter or gate, so a trimmed register could in principle be moved to the other clock's tree.
     - low
     - The walk returns the clock port's net or the driving cell.
     - The equivalence check of the final netlist.
   * - C9
     - A corner that gave no timed path was dropped from the neighbour timing's judgement.
     - low
     - Such a corner now fails.
     - ``make neighbour-timing``
   * - C10
     - Each chain stage is placed farther north but inserted nearer the buffer, so the last stage drives back over the chain, and the specification placed the ingress chain differently from the code.
     - low
     - The specification describes the placement as built. The order is kept, because changing it changes the release layout for about 1 ps.
     - None.

The same reading found sound: the lead and the skew with macro pins
counted are unchanged by a chain in the shared trunk, an inverted leaf net is
never chosen by the trim, registers on derived clocks drop out of the port
registers, the window check's bounds, the neighbour model's derates and
exceptions, the mapping of hold at FF back to SS, and the gate fit.

Checked and sound
-----------------

The same reading found these parts of the plan sound: the despreader's rate
against the stream's peak, the FIFO depth against the pointer round trip, the
RE buffer halves, the IDFT time per occasion, the store word layout and its
read-modify-write, the four-cycle operand load with two bus stages, the MAC
count, the bank capacity of 32 hypotheses by 16 ages, the macro area and
power, the SRAM read paths at SS, the hold-buffer share and the IR-drop budget.
