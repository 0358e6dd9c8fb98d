Ports against the neighbours' registers
=======================================

The uplink-fabric blocks beside Kerava-SRT are built to a clock insertion
delay of 380 ps at SS, so the register on the far side of each port is
clocked 380 ps after the edge at the chip's root. The sign-off constraints
count every port budget from this block's own mean register arrival
instead. ``scripts/neighbour_timing.tcl`` (``make neighbour-timing``) reads
``constraints/func.sdc`` as after the tree, moves each port budget onto a
virtual clock for the neighbour of its clock (``clk_core_neighbour``,
``clk_ingress_neighbour``) with an ideal latency of 380 ps at SS and the
real clock's uncertainty, and times every port group at SS, TT and FF.
Setup is judged at SS and hold at FF.

The run here is r54, release 2.2, timed with the script at commit
``c4b1395``::

    DESIGN=/var/cache/kerava/r54/6_final.def \
    SPEF_SLOW=/var/cache/kerava/r54/kerava_srt.slow.spef \
    SPEF_TYPICAL=/var/cache/kerava/r54/kerava_srt.slow.spef \
    SPEF_FAST=/var/cache/kerava/r54/kerava_srt.slow.spef \
    SRAM_VIEWS=/var/cache/kerava/r54/sram_views \
      openroad -no_init -exit -threads 1 scripts/neighbour_timing.tcl

The script at commit ``6f63ab7`` prints the same output on r54. The kit
gives one extraction, so the same SPEF serves all three corners. The run
took 214 s, with TT and FF side by side after SS. It ends with
``neighbour_timing: 3 failures`` and status 1.

Neighbour latency at TT and FF
------------------------------

Only the neighbours' latency at SS is known. At TT and FF it is assumed to
scale as this block's own tree does, that is 380 ps times the block's
register mean at the corner over its mean at SS, for each clock. The
script prints the assumption with its figures:

.. list-table::
   :header-rows: 1

   * - clock
     - register mean SS / TT / FF (ps)
     - neighbour SS / TT / FF (ps)
   * - clk_core
     - 306.4 / 231.2 / 189.3
     - 380.0 / 286.7 / 234.8
   * - clk_ingress
     - 181.4 / 135.0 / 109.1
     - 380.0 / 282.7 / 228.5

Results
-------

Each row is a port group with the clock of its budget. The judged figures
are marked with a star. The window is the range of latency at SS that the
group's registers may take when the whole tree moves by one amount, with
setup at SS and hold at FF still met. Hold at FF is taken to SS by the
ratio of the means (0.618 for clk_core, 0.601 for clk_ingress). Paths that
do not move with the tree, such as the bounds into the other domain, are
left out of the window. In ps:

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - setup SS*
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF*
     - window at SS
   * - ingress stream inputs
     - clk_ingress
     - +382.5
     - +579.4
     - +684.1
     - +265.4
     - +192.7
     - +148.1
     - up to 433.0
   * - ingress ready output
     - clk_ingress
     - +715.6
     - +838.5
     - +907.6
     - +113.6
     - +61.3
     - +29.7
     - 133.3 to 903.4
   * - timestamp inputs
     - clk_core
     - +3.6
     - +104.0
     - +155.9
     - +127.9
     - +101.3
     - +80.9
     - 303.7 to 444.0
   * - report stream outputs
     - clk_core
     - +182.8
     - +267.1
     - +314.2
     - +48.8
     - +22.8
     - +7.5
     - 293.9 to 492.1
   * - report ready input
     - clk_core
     - **-14.5**
     - +106.4
     - +170.5
     - +164.0
     - +118.7
     - +95.3
     - 320.5 to 466.2
   * - resets (rst_core_n)
     - clk_core
     - +49.9
     - +125.2
     - +166.9
     - +172.0
     - +128.2
     - +101.7
     - 257.5 to 472.0
   * - resets (rst_ingress_n)
     - clk_ingress
     - +402.5
     - +569.5
     - +661.8
     - +433.5
     - +305.5
     - +230.3
     - up to 569.4
   * - scan inputs
     - clk_core
     - +20.9
     - +116.8
     - +170.5
     - +190.3
     - +129.1
     - +89.0
     - 284.3 to 455.4
   * - scan inputs
     - clk_ingress
     - +551.7
     - +665.9
     - +730.2
     - +292.1
     - +216.9
     - +173.8
     - up to 471.0
   * - scan outputs
     - clk_core
     - +161.3
     - +213.7
     - +242.1
     - +34.3
     - +12.1
     - **-0.5**
     - 306.1 to 472.4
   * - scan outputs
     - clk_ingress
     - +827.0
     - +885.7
     - +917.3
     - +36.3
     - +11.6
     - **-3.6**
     - 187.5 to 1008.5

The port registers of r54 sit at 305.1 to 313.0 ps on clk_core and 181.2 to
187.8 ps on clk_ingress at SS. Taken together, the windows ask for the
clk_core port registers between 320.5 and 444.0 ps and the clk_ingress port
registers between 187.5 and 433.0 ps, under the 380 ps cap.

The three failures from the script:

.. code-block:: text

    FAIL: report_ready clk_core setup at the slow corner is -14.5 ps, from m_axis_tready to u_report.count[2]$_DFF_P_/D
    FAIL: scan_outputs clk_core hold at the fast corner is -0.5 ps, from u_parser.g_hold[7].data_register[4]$_DFF_P_/QN to scan_out[4]
    FAIL: scan_outputs clk_ingress hold at the fast corner is -3.6 ps, from u_ingress_port.skid_data[17]$_DFF_P_/QN to scan_out[7]
    neighbour_timing: 3 failures

Against the sign-off
--------------------

The sign-off column is release 2.2's sign-off run with the record
(``runs/release_2_2.rst``), with its slack at every endpoint sorted into the
same groups. In ps:

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - setup SS, sign-off
     - setup SS, neighbour
     - hold FF, sign-off
     - hold FF, neighbour
   * - ingress stream inputs
     - clk_ingress
     - +564.5
     - +382.5
     - +19.9
     - +148.1
   * - ingress ready output
     - clk_ingress
     - +533.6
     - +715.6
     - +157.9
     - +29.7
   * - timestamp inputs
     - clk_core
     - +52.9
     - +3.6
     - +20.4
     - +80.9
   * - report stream outputs
     - clk_core
     - +133.5
     - +182.8
     - +68.0
     - +7.5
   * - report ready input
     - clk_core
     - +34.9
     - -14.5
     - +34.8
     - +95.3
   * - resets (rst_core_n)
     - clk_core
     - +99.3
     - +49.9
     - +41.2
     - +101.7
   * - resets (rst_ingress_n)
     - clk_ingress
     - +556.2
     - +402.5
     - +102.1
     - +230.3
   * - scan inputs
     - clk_core
     - +70.2
     - +20.9
     - +28.4
     - +89.0
   * - scan inputs
     - clk_ingress
     - +733.7
     - +551.7
     - +45.7
     - +173.8
   * - scan outputs
     - clk_core
     - +112.0
     - +161.3
     - +60.0
     - -0.5
   * - scan outputs
     - clk_ingress
     - +645.0
     - +827.0
     - +124.6
     - -3.6

On the same path, every clk_core input loses 49.3 ps of setup at SS and
every clk_ingress input 182.0 ps. (The sign-off figure of the rst_ingress_n
row is its bound into the core domain. Its own synchronizer read +584.6 ps
in sign-off.) The sign-off launches each budget at the late clock arrival
of one reference register, the one whose midway latency lies nearest the
mean. On r54 that register sits behind a clock gate
(``u_track.g_ue[1].rate_setting_register[12]``), and its late arrival, which
carries the 5% derate, is 330.7 ps at SS against the 306.4 ps mean. The
neighbour launches at 380.0 ps with no derate, 49.3 ps later. The report
ready path shows it. From the sign-off run's setup report at SS, in ns:

.. code-block:: text

    0.0024    0.3307 ^ u_track.g_ue[1].rate_setting_register[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              0.2800    0.6107 v input external delay
                        0.9228   data arrival time
                        0.0349   slack (MET)

From the script's path report at SS (``neighbour.slow.paths.txt`` in its
result folder), in ps:

.. code-block:: text

       0.00    0.00   clock clk_core_neighbour (rise edge)
     380.00  380.00   clock network delay (ideal)
     280.00  660.00 v input external delay
             972.09   data arrival time
     -21.00  976.49   inter-clock uncertainty
             -14.48   slack (VIOLATED)

The outputs gain setup and lose hold by the same amounts. At FF the
neighbour captures at 234.8 ps on clk_core and 228.5 ps on clk_ingress, so
hold at FF falls by 60.5 ps on the clk_core outputs and by 128.2 ps on the
clk_ingress outputs, and both scan output groups fall below zero.

The bounds from each reset pin into the other domain's synchronizer do not
move with the tree, but they do read differently. They ignore clock latency,
and the timer drops the neighbour's ideal latency on them while the
sign-off counts its reference register's arrival. At SS the bound from
rst_ingress_n reads +754.2 ps against +556.2 ps in sign-off, and the bound
from rst_core_n +1,291.8 ps against +961.2 ps. Both are well positive either
way.

Stops on bad inputs
-------------------

With ``SPEF_FAST`` naming a file that does not exist, the script stops
before it starts a session. It was run through ``make neighbour-timing``
with ``NEIGHBOUR_DEF`` and ``FINAL_SPEF`` set to r54's files,
``NEIGHBOUR_SPEF_FAST`` to the missing file and ``SRAM_VIEWS`` to a copy of
r54's views:

.. code-block:: text

    FAIL: SPEF_FAST names /var/cache/kerava/r54/missing.spef, which cannot be read
    neighbour_timing: 1 failures
    make: *** [Makefile:472: neighbour-timing] Error 1

A copy of ``func.sdc`` that sets one more input delay against clk_core on
the clk_ingress port, past the change to the neighbours, fails at every
corner with ``FAIL: clk_ingress keeps a delay against clk_core at the slow
corner`` and the like, beside the three failures above.

What was not checked
--------------------

- Shift mode is not timed against the neighbours. Only func is, and in func
  scan_en and test_mode are held at 0 by case analysis and not timed.
- The neighbour latency is ideal. The neighbours' own 5% OCV is not
  modelled, which at 380 ps could move the launch by about 19 ps.
- The TT and FF neighbour latencies rest on the scaling assumption above.
  A neighbour tree that scales differently moves the hold at FF directly,
  and the scan outputs fail there by less than 4 ps.
- The windows assume that every register of a group moves by the same
  amount. They are not a bound for any one register.
- The SPEF is the same at every corner.
