Release 2.0 timed with the SRAM corner views (r28v)
===================================================

Release 2.0 signed off with the kit's typical SRAM views at every corner and a
10% derate on the macros. Run r28v times its layout, unchanged, with the SS
and FF views of ``scripts/sram_views.py`` and the cells' 5% derate on the
macros (commit ``1236770``; ``doc/specification.rst``, SRAM timing views). The
layout is r28 with its ECO, built by commit ``6c02bac``. The run was::

    signoff run signoff/kerava_srt.toml -D build=R20 --only timing --out OUT -j 8

where R20 held the release 2.0 build folder's synthesized netlist, final DEF
and GDS, and the views written by the generator. The command's timing groups
took 10 min 11 s. Its constraint check passed with the 5% derate on the
macros, and only slack failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 205 s
           fail setup/func/SS: -0.074343 ns (at least 0), u_despreader.u_sine.u_ram/rd_out[18] to u_despreader.operand_high_digits[2][10]$_DFF_P_/D; 96 of 41513 endpoints miss, by 3.083 ns in all
   PASS  sdc          21 of 21 items passed, 610 s
   figures: period_ns=0.7092 setup_slack_ns=-0.074343 hold_slack_ns=0.007376 ...

By class
--------

``scripts/path_classes.py`` classed the endpoints of this run and of the
release 2.0 record run (``--checks setup:SS hold:FF hold:SS hold:TT``). Each
figure is the class's worst slack in ps, func mode, with the number of
endpoints under 10 ps in parentheses where there are any.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, 2.0
     - setup SS, r28v
     - hold FF, 2.0
     - hold FF, r28v
     - hold SS, 2.0
     - hold SS, r28v
   * - SRAM read to register
     - +53.7
     - -74.3 (117)
     - +141.1
     - +82.8
     - +112.7
     - +248.1
   * - register to SRAM input
     - +53.8
     - +3.4 (2)
     - +13.6
     - +14.3
     - +77.4
     - +49.8
   * - multiplier or IDFT arithmetic
     - +40.7
     - +40.7
     - +15.6
     - +15.6
     - +44.6
     - +44.6
   * - accumulate loop
     - +80.9
     - +80.9
     - +51.7
     - +51.7
     - +116.4
     - +116.4
   * - operand bus
     - +76.2
     - +76.2
     - +13.0
     - +13.0
     - +38.7
     - +38.7
   * - port
     - +34.6
     - +34.6
     - +16.8
     - +16.8
     - +49.5
     - +49.5
   * - scan chain
     - +116.2
     - +116.2
     - +7.4 (74)
     - +7.4 (74)
     - +24.9
     - +24.9
   * - control and other
     - +40.8
     - +40.8
     - +12.1
     - +12.1
     - +44.5
     - +44.5

Only the classes with a macro at one end moved. Hold at TT moved only on
SRAM reads (+132.4 to +143.3 ps), since the TT view is the kit's own and
only the derate changed.

Paths that moved
----------------

The worst setup paths are the reads of the two sine tables into the
recoded twiddle registers of the despreader and the IDFT (117 endpoints under
10 ps, all of them from these two macros). The worst, from
``u_despreader.u_sine.u_ram/rd_out[18]`` to
``u_despreader.operand_high_digits[2][10]``, went from +53.7 to -74.3 ps.
Its read grew from 240.0 ps (218 ps and 10%) to 364.5 ps (347.1 ps and 5%),
which is 124.5 ps of the 128.0, and the slower output edge took the rest.
The read is followed by 377 ps of quadrant fold and Booth recoding in ten
SLVT gates, so neither a lead that the 60 ps window allows nor threshold
swaps could close it on this layout.

Register-to-SRAM setup fell by the longer setup at SS (100.4 ps for
50 ps). The worst, ``u_array.best_entry[0]`` to the write enable of profile
macro 0, went from +53.8 to +3.4 ps. The SRAM input hold at SS fell by the
longer hold there (77.6 ps for 50 ps), from +77.4 to +49.8 ps, and at FF it
rose slightly, as the FF hold is 49.3 ps. SRAM read hold at FF fell from
+141.1 to +82.8 ps with the earlier read (138.6 ps against 196.2 ps), and
rose at SS with the later one.

What followed
-------------

The flow's repair had never been asked to work on these paths, because it
timed the macros with the typical view. Run r29 builds the same RTL,
outline and scripts with the corner views in the flow's slow and fast
library sets, and its repair closed both classes (``runs/release_2_1.rst``).
