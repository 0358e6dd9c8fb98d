Test ports and the final routed runs
====================================

Runs r12 to r17 took the committed RTL at four lanes (67,909 cells and
20,180 registers after synthesis) from synthesis to the GDS with
``make finish``. The sign-off timing check on r11 had left five misses, all
in the test inputs' paths (``runs/signoff_r11.rst``). Each run below was
checked with::

    signoff run signoff/kerava_srt.toml --only slack,electrical,clocks -D build=build/backend/rN

test_mode and the resets in shift
---------------------------------

In shift, test_mode reached s_axis_tready through the reset bypass, a
port-to-port path through logic that the half-period budgets at both ends
cannot hold (-1,386 ps at SS in r11). Freeing test_mode alone only moved
the miss: with the bypass open, rst_ingress_n (-533 ps) and rst_core_n
(-918 ps) reach the same port. A test session holds test_mode at 1 and both
resets inactive for the whole shift, so ``constraints/shift.sdc`` now holds
all three by case analysis. func still times the reset pins.

scan_en
-------

func holds scan_en at 0 and the flow times func alone, so neither the
missing port buffer nor the hold of the SE pins in shift was repaired
(-65 ps at SS in r11). ``flow/post_cts.tcl`` now puts a buffer on the port,
frees scan_en for the repairs and declares its setup false in the flow
only, so that hold repair sees the SE pins with no minimum input delay, as
shift does.

The test_mode tree
------------------

test_mode drives every clock gate's SE pin. Held at 0 in func, its tree was
never repaired for slew: 27 pins over the 320 ps limit at SS in r11, worst
564 ps at a clock gate. Three steps were needed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slew misses at SS (worst)
   * - r11
     - none
     - 27 (564 ps)
   * - r13
     - test_mode freed for one repair after the tree
     - 9 (555 ps): the setup repair that follows removed the new buffers
   * - r14
     - the repaired tree kept from later repairs
     - 15 (464 ps): an x1 inverter kept as it was
   * - r15
     - the tree's buffers and inverters raised to at least x4
     - 9 (371 ps, the project's own check on the flow's parasitics)
   * - r16
     - a second repair on the global routes with 30% of the limit in hand
       (``flow/test_nets.tcl``)
     - 0

The global routes foretold 327 ps where the extracted layout gave 371 ps,
hence the margin. The repair changed 24 nets.

Hold at the scan inputs
-----------------------

With a hold margin of 4 ps in the flow, r13 missed hold from scan_in[6] to
its first flop by 5.3 ps at FF. A margin of 6 ps closed it in r14 (hold
buffers 5.32% of cell area).

Hold at the data inputs
-----------------------

The inputs' minimum delay counts from the register nearest the mean clock
arrival. After routing, capture registers moved against that register by
a few ps more than the flow's 6 ps margin covered. A CI build of the r11
flow missed hold from timestamp[9] by 6.6 ps at FF, and r18 missed from
s_axis_tdata[50] by 2.3 ps at FF (1.0 ps at TT)::

  fail hold/func/FF: -0.002268 ns (at least 0), s_axis_tdata[50] to u_ingress_port.skid_data[50]$_DFF_P_/D; 2 of 43506 endpoints miss

From r19, ``flow/post_cts.tcl`` repairs the data inputs' hold with their
minimum delay 10 ps earlier than the constraints give. scan_en and
test_mode keep theirs. r19 then holds +4.8 ps at FF, with 25 more hold
buffers than r18.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - func setup SS (ps)
     - hold FF (ps)
     - shift
     - slew misses
     - clock skew SS (ps)
     - hold buffers
   * - r11
     - +20.1
     - +2.6
     - fails
     - 27
     - 53.1
     - 3.61%
   * - r13
     - +18.6
     - -5.3
     - setup met, hold -5.3 ps
     - 9
     - 48.5
     - 4.73%
   * - r14
     - +22.6
     - +2.7
     - met
     - 15
     - 52.8
     - 5.32%
   * - r16
     - +16.8
     - +0.5
     - met
     - 0
     - 51.6
     - 5.36%
   * - r17
     - +10.3
     - +3.0
     - met
     - 0
     - 54.6
     - 5.41%
   * - r18
     - +16.3
     - -2.3
     - hold -2.3 ps at an s_axis_tdata input
     - 0
     - not measured
     - not measured
   * - r19
     - +13.9
     - +4.8
     - met
     - 0
     - 39.2
     - 4.36%

r17 is r16 with the clock rule's double width dropped
(``runs/clock_tree.rst``). r19 adds the M7 power grid and the data inputs'
hold repair. Its whole sign-off run passes every timing, electrical and
clock item in both modes (``runs/signoff_r19.rst``), and the four shift and
electrical rows that r11 had left in ``signoff/pending`` are gone.

Not checked
-----------

r13 to r18 were judged by the timing, electrical and clock checks alone, with
the IR and DRC checks added in r18. Only r19 went through the whole sign-off.
The SRAM views are typical only, so every path through a macro is an
estimate.
