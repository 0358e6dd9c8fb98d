Ports against the neighbours' registers
=======================================

The uplink-fabric blocks beside Kerava-SRT are built to a clock insertion
delay of 380 ps at SS, so the register on the far side of each port is
clocked 380 ps after the edge at the chip's root. The sign-off constraints
count every port budget from this block's own mean register arrival
instead. ``scripts/neighbour_timing.tcl`` (``make neighbour-timing``, part of
``make own-checks``) reads ``constraints/func.sdc`` as after the tree, moves
each port budget onto a virtual clock for the neighbour of its clock
(``clk_core_neighbour``, ``clk_ingress_neighbour``) and times every port
group in a session of its own for each corner. Setup is judged at SS and
hold at FF. The constraints for sign-off stay as they are.

The neighbour's latency is 380 ps at SS, as source latency taken 5% early
and 5% late, because its tree sees the same on-chip variation as the
block's. At TT and FF it scales by the ratios of release 2.2's own trees
(``NEIGHBOUR_SCALES``): 286.7 and 234.8 ps on clk_core, 282.8 and 228.5 ps
on clk_ingress. The scaling is an assumption (``doc/specification.rst``,
Port registers and the neighbours). Clock exceptions that name a real clock
are set once more with its neighbour, so that the ports' paths into the
other domain keep their bound and gain no hold check.

Besides each group's slack, the script gives the range of latency at SS in
which the group's block-side registers can lie when the whole tree moves by
one amount, with setup at SS and hold at FF met. Hold at FF is taken to SS by
the ratio of the block's means.

Release 2.2 (r54)
-----------------

The run used the script of commit ``aec0e16`` on release 2.2's final DEF
and its extraction, the same SPEF for all three corners, and took about
4 minutes. It fails, which is the script's failure on a bad input:

.. code-block:: text

    FAIL: timestamp clk_core setup at the slow corner is -15.4 ps, from timestamp[13] to timestamp_register[13]$_DFF_P_/D
    FAIL: report_stream clk_core hold at the fast corner is -4.3 ps, from u_report.m_axis_tdata[48]$_DFFE_PP_/QN to m_axis_tdata[48]
    FAIL: report_ready clk_core setup at the slow corner is -33.5 ps, from m_axis_tready to u_report.count[2]$_DFF_P_/D
    FAIL: scan_outputs clk_core hold at the fast corner is -12.2 ps, from u_parser.g_hold[7].data_register[4]$_DFF_P_/QN to scan_out[4]
    FAIL: scan_outputs clk_ingress hold at the fast corner is -15.0 ps, from u_ingress_port.skid_data[17]$_DFF_P_/QN to scan_out[7]
    neighbour_timing: 5 failures

The case of ``m_axis_tready`` to ``u_report.count[2]`` has +34.9 ps in
sign-off. Sign-off launches the budget at the late arrival of the register
nearest the mean, 330.7 ps with the derate, and the neighbour launches it at
399 ps (380 ps late by 5%), so the chip sees -33.5 ps. A neighbour at 380 ps
without the derate gives -14.5 ps. A run without the derate, on commit
``c4b1395``, read -14.5 ps there, and the same groups otherwise with about
19 ps more setup at SS and 12 ps more hold at FF.

The script also fails before any session when a SPEF is missing
(``FAIL: SPEF_FAST names ... which cannot be read``), and once per corner
when a port keeps a delay against a real clock (tried on a scratch copy of
the constraints).

Release 2.3 (r64)
-----------------

``make own-checks`` on r64 ran the same script and passed. In ps, against
r54, with the judged figures first:

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - setup SS, r54 / r64
     - hold FF, r54 / r64
     - setup TT, r64
     - hold TT, r64
     - window at SS, r54 / r64
   * - ingress stream inputs
     - clk_ingress
     - +363.5 / +534.8
     - +136.6 / +36.5
     - +694.9
     - +51.9
     - up to 413.9 / up to 432.9
   * - ingress ready output
     - clk_ingress
     - +696.6 / +492.1
     - +18.3 / +88.6
     - +671.7
     - +127.6
     - 152.3 to 884.4 / 221.2 to 864.6
   * - timestamp inputs
     - clk_core
     - -15.4 / +28.0
     - +69.2 / +32.0
     - +127.1
     - +41.4
     - 322.7 to 424.9 / 341.3 to 423.9
   * - report stream outputs
     - clk_core
     - +163.8 / +124.0
     - -4.3 / +39.4
     - +219.8
     - +64.3
     - 312.9 to 473.1 / 301.8 to 494.0
   * - report ready input
     - clk_core
     - -33.5 / +31.7
     - +83.5 / +37.7
     - +144.1
     - +53.9
     - 339.5 to 447.1 / 333.9 to 431.6
   * - resets, rst_ingress_n
     - clk_ingress
     - +355.2 / +245.4
     - +218.8 / +38.6
     - +475.6
     - +54.1
     - up to 550.4 / up to 436.5
   * - resets, rst_core_n
     - clk_core
     - +30.9 / +95.0
     - +89.9 / +38.0
     - +163.0
     - +58.8
     - 276.5 to 453.0 / 272.1 to 428.7
   * - scan inputs
     - clk_core
     - +1.9 / +32.5
     - +77.2 / +42.1
     - +134.9
     - +71.7
     - 303.3 to 436.4 / 331.4 to 439.3
   * - scan input 7
     - clk_ingress
     - +532.7 / +736.6
     - +162.4 / +34.7
     - +798.1
     - +41.2
     - up to 452.0 / up to 429.0
   * - scan outputs
     - clk_core
     - +142.3 / +69.2
     - -12.2 / +28.2
     - +154.7
     - +46.3
     - 325.1 to 453.4 / 318.4 to 446.8
   * - scan output 7
     - clk_ingress
     - +808.0 / +629.1
     - -15.0 / +86.4
     - +730.9
     - +122.9
     - 206.4 to 989.5 / 225.0 to 999.4

Every group now meets both judged checks. The least setup at SS is the
timestamp's +28.0 ps and the least hold at FF the core scan outputs'
+28.2 ps. On r54 the windows meet in 339.5 to 424.9 ps on clk_core and 206.4
to 413.9 ps on clk_ingress, and on r64 in 341.3 to 423.9 ps and 225.0 to
429.0 ps. The 360 to 380 ps window of the specification lies inside both.

Shift mode is not timed against the neighbours. scan_en and test_mode are
held by case analysis in func and are not timed either. The bounds from each
reset port into the other domain's synchronizer ignore clock latency, so the
neighbour's latency drops out of them, and the windows leave them out.
