Kerava-SRT integration
======================

Kerava-SRT is one flat, hardened ASAP7 block, ``kerava_srt``. It takes SRS
resource elements and configuration packets on an AXI4-Stream port clocked
at 491.52 MHz, tracks up to four UEs on a 1.41 GHz core clock, and sends its
reports on a second AXI4-Stream port. The SoC carries six copies, one per
carrier, and every copy uses the same layout and views. The function is
given in the Kerava-SRT specification and the behaviour at the ports in the
Kerava-SRT interface. This guide gives what you need to place, power, clock,
time and test the block in the chip.

Hand-off views
--------------

You build the views from the final layout with::

    make eco
    make views

``make eco`` runs the flow to the routed layout first, if it has not run,
and then the ECO round of `ECOs`_, whose result is the final layout.

They are written to ``build/kerava_srt/views/``, or to ``$(BUILD)/views``
when you give another ``BUILD``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kerava_srt.gds``
     - layout, with the SRAM macros as empty cells of their own names
   * - ``kerava_srt.lef``
     - abstract with pins, obstructions and supply pins
   * - ``kerava_srt.v``
     - routed netlist, without tap and fill cells
   * - ``kerava_srt.slow.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``kerava_srt.typical.lib``
     - timing model at TT, 0.70 V, 25 C
   * - ``kerava_srt.fast.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``kerava_srt.slow.spef``, ``kerava_srt.typical.spef``, ``kerava_srt.fast.spef``
     - parasitics of the routed layout, one file for each corner
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``port_register_latency.csv``
     - clock latency at every port register, at each corner

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. It is the OpenRCX extraction of the final layout that the
flow's final report writes (``flow/extract.tcl``), and it equals the
sign-off extraction but for its date line. The files are named by corner so
that you can read each with that corner's libraries.

``make views`` ends by reading every view back. It reads the abstract and
the netlist with the kit's LEF and Liberty files, each SPEF onto the
netlist, both constraint files and the GDS, and it reads each timing model
in the static timer. It compares the ports across the views and checks the
pin layers, the obstructions, the conditions of each model and that the
latency table has a value at every corner. It then lists the files with
their sizes, and fails on any fault. Two further checks hold the views to
the final layout. ``scripts/check_abstract.tcl`` compares the abstract and
the GDS with the final DEF (`Outline and pins`_), and
``scripts/check_models.tcl`` times the routed netlist at each corner and
compares it with the timing models (`Timing models`_).

Outline and pins
----------------

The block is a rectangle of 306.18 um by 206.28 um, wider east-west, with
its origin at the lower left corner. The abstract blocks M1 to M8 over the
whole outline, because the block's own wires use each of them: signals on
M1 to M7, rails and straps on M1 to M3 and M5 to M8, and the cells and
macros on M1 to M4. Chip wires on M1 to M8 must therefore go around the
block. M9 carries only the supply pins, straps 1.6 um wide in VSS and VDD
pairs 1 um apart, one pair every 10.8 um, and the abstract leaves M9 open
between them. You can cross the block on M9 in the 6.6 um channels between
the pairs, at the layer's spacing from the straps, where your grid does not
use those tracks to join the straps. Every signal pin sits on the outline,
on M4 on the east and west edges and on M5 on the north and south edges.

``make views`` holds the abstract to the final database
(``scripts/check_abstract.tcl``): every signal and supply pin with its layer
and shapes, the outline against the die, and an obstruction on every layer
that the layout uses. It passed on r98, the layout of release 2.4 (the flow
and the views of commit ``ebbc43a``, with the RTL of commit ``9aa5572``),
with all 190 pins and their 244 shapes. ``runs/view_abstract.rst``
describes the check and its first runs.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
     - position in r98 (um)
   * - clk_core
     - north
     - M5
     - x = 153.1
   * - timestamp[31:0], rst_core_n
     - north
     - M5
     - x = 169.9 to 173.0
   * - clk_ingress, rst_ingress_n, s_axis_tdata[63:0], s_axis_tvalid, s_axis_tlast, s_axis_tready
     - west
     - M4
     - y = 93.9 to 100.4
   * - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - M4
     - y = 83.1 to 123.1
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - x = 133.2 to 173.0

The floorplan keeps each group in a window of 40 um. The core clock sits at
the middle of the north edge, the core group within 20 um of it, the ingress
group on the west edge below the ingress sine table, and the report and test
groups at the middle of their edges. The abstract gives the exact shape of
every pin.

Power
-----

The supply pins are on M9 alone. They are straps 1.6 um wide that run
north-south from y = 3.231 um to y = 203.049 um.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - first strap (x, um)
     - pitch (um)
   * - VDD
     - 28
     - 7.04 to 8.64
     - 10.8
   * - VSS
     - 28
     - 4.44 to 6.04
     - 10.8

The block's drop is analysed with every M9 strap held at the supply, so
your grid must join every strap, not a few of them. The specification's
limit for the block is a static drop of 2% per rail (12.6 mV at 0.63 V),
counted from the M9 pins to the cells. The drop of the chip grid up to those
pins adds to it, so the chip's own grid must keep within the chip's limit
less these 2%.

The analysis gives each 256x64 macro 3.5 mW, each 128x64 macro 2.5 mW and
each smaller macro 1.5 mW, as the specification states. These are planning
figures, so the block's drop is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - side
     - functional period
     - shift period
     - setup / hold uncertainty
   * - clk_core
     - north
     - 709.2 ps (1.41 GHz)
     - 10 ns
     - 21 ps / 8 ps
   * - clk_ingress
     - west
     - 2,034.5 ps (491.52 MHz)
     - 10 ns
     - 60 ps / 8 ps

The two clocks are asynchronous. Every crossing inside the block goes
through the ingress FIFO or a two-flop synchronizer, so you need no timing
between them at the chip.

The clock tree holds the insertion delay to at most 380 ps at SS at every
flop and macro clock pin, with a skew of at most 60 ps. For each register
behind a port, ``port_register_latency.csv`` gives the clock pin, its clock,
whether it takes an input or drives an output, the ports it serves, and its
latency in ps at each corner. The latency is taken midway between the early
and the late arrival, so the symmetric OCV derate is left out. The timing
models carry the same insertion as the clock pins' minimum and maximum clock
tree paths. Use the table to balance the chip registers that exchange data
with the block.

Port register latency
~~~~~~~~~~~~~~~~~~~~~

The table gives, for each port group and clock, the least and greatest
latency at its port registers at each corner, how far they lie under the
380 ps to which the neighbouring uplink-fabric blocks are built, and the
worst hold slack inside the block at FF between the port and its registers
(func mode, and shift mode for the scan ports). It is written by
``scripts/port_latency_table.py`` from ``port_register_latency.csv`` and the
timing at FF of a sign-off run, whose output folder is given as ``OUT``::

    python3 scripts/port_latency_table.py build/kerava_srt/views/port_register_latency.csv OUT

The figures are those of r98, the layout of release 2.4, with the latency
and the hold both timed on the SPEF of the views.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - slow (ps)
     - typical (ps)
     - fast (ps)
     - 380 ps less SS (ps)
     - hold at FF (ps)
   * - m_axis_tdata
     - clk_core
     - 364.4 to 368.1
     - 276.7 to 279.7
     - 227.6 to 230.4
     - 11.9 to 15.6
     - +74.3
   * - m_axis_tlast
     - clk_core
     - 365.3 to 365.3
     - 277.1 to 277.1
     - 227.6 to 227.6
     - 14.7 to 14.7
     - +95.1
   * - m_axis_tready
     - clk_core
     - 364.4 to 368.1
     - 276.7 to 279.7
     - 227.4 to 230.4
     - 11.9 to 15.6
     - +38.7
   * - m_axis_tvalid
     - clk_core
     - 365.2 to 365.2
     - 277.0 to 277.0
     - 227.4 to 227.4
     - 14.8 to 14.8
     - +87.0
   * - rst_core_n
     - clk_core
     - 367.0 to 367.0
     - 277.6 to 277.6
     - 227.6 to 227.6
     - 13.0 to 13.0
     - +34.8
   * - rst_core_n
     - clk_ingress
     - 368.4 to 368.4
     - 276.7 to 276.7
     - 224.2 to 224.2
     - 11.6 to 11.6
     - +34.8
   * - rst_ingress_n
     - clk_core
     - 367.0 to 367.0
     - 277.5 to 277.5
     - 227.5 to 227.5
     - 13.0 to 13.0
     - +39.7
   * - rst_ingress_n
     - clk_ingress
     - 369.8 to 369.8
     - 278.0 to 278.0
     - 225.4 to 225.4
     - 10.2 to 10.2
     - +39.7
   * - s_axis_tdata
     - clk_ingress
     - 367.7 to 371.0
     - 272.3 to 275.1
     - 218.0 to 220.3
     - 9.0 to 12.3
     - +19.9
   * - s_axis_tlast
     - clk_ingress
     - 367.8 to 371.5
     - 272.4 to 279.3
     - 218.1 to 226.5
     - 8.5 to 12.2
     - +26.0
   * - s_axis_tready
     - clk_ingress
     - 367.1 to 371.6
     - 275.0 to 279.3
     - 222.1 to 226.5
     - 8.4 to 12.9
     - +102.6
   * - s_axis_tvalid
     - clk_ingress
     - 371.3 to 371.6
     - 278.6 to 279.3
     - 225.2 to 226.5
     - 8.4 to 8.7
     - +32.1
   * - scan_in
     - clk_core
     - 362.0 to 373.4
     - 275.4 to 283.6
     - 226.2 to 233.6
     - 6.6 to 18.0
     - +28.5
   * - scan_in
     - clk_ingress
     - 370.6 to 370.6
     - 275.3 to 275.3
     - 220.5 to 220.5
     - 9.4 to 9.4
     - +28.5
   * - scan_out
     - clk_core
     - 361.8 to 371.9
     - 274.1 to 281.8
     - 225.0 to 231.5
     - 8.1 to 18.2
     - +60.1
   * - scan_out
     - clk_ingress
     - 368.0 to 368.0
     - 272.9 to 272.9
     - 218.9 to 218.9
     - 12.0 to 12.0
     - +60.1
   * - timestamp
     - clk_core
     - 362.0 to 370.4
     - 274.5 to 280.6
     - 224.2 to 231.0
     - 9.6 to 18.0
     - +26.0

Every port register of both clocks lies in the window of 360 to 380 ps at
SS under the neighbours' 380 ps: 361.8 to 373.4 ps on clk_core and 367.1 to
371.6 ps on clk_ingress, 6.6 to 18.2 ps under the neighbours. Both trees
were raised to it by a delay chain in the part that every sink shares
(``doc/specification.rst``, Trunk delay), so you need no skew adjustment at
the ports.

The chip's view of each port group, timed against a neighbour register at
380 ps at SS by ``make neighbour-timing`` on r98, in ps:

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - setup at SS
     - hold at FF
   * - ingress stream inputs
     - clk_ingress
     - +630.9
     - +32.7
   * - ingress ready output
     - clk_ingress
     - +579.9
     - +67.0
   * - timestamp inputs
     - clk_core
     - +44.6
     - +39.9
   * - report stream outputs
     - clk_core
     - +113.2
     - +37.0
   * - report ready input
     - clk_core
     - +19.1
     - +52.5
   * - resets, rst_ingress_n
     - clk_ingress
     - +428.2
     - +52.4
   * - resets, rst_core_n
     - clk_core
     - +81.1
     - +48.7
   * - scan inputs
     - clk_core
     - +37.9
     - +42.4
   * - scan input 7
     - clk_ingress
     - +707.9
     - +46.1
   * - scan outputs
     - clk_core
     - +108.4
     - +22.7
   * - scan output 7
     - clk_ingress
     - +633.9
     - +80.3

These figures take each neighbour's tree with the same 5% derates as the
block's and scale it to TT and FF by release 2.2's own tree ratios (286.7
and 234.8 ps on clk_core, 282.8 and 228.5 ps on clk_ingress). You must
still check both against the neighbours' own figures, and time the ports
flat with their views, since a neighbour that scales otherwise at FF moves
the output hold by the difference. The ranges of port register latency at
SS that the budgets allow on r98 are 345.3 to 434.6 ps on clk_core and
254.6 to 426.4 ps on clk_ingress, from the windows that
``make neighbour-timing`` reports (``runs/neighbour_timing.rst``).

Port budgets
------------

Each port delay counts from the mean clock arrival at the block's own
registers. The constraints take it from the register nearest that mean. A
chip register whose clock arrives at that latency therefore sees the budget
as given. Every minimum delay is 0. The constraints assume a
``BUFx4_ASAP7_75t_L`` driver on every input and a 5 fF load on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - budget outside the block
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast
     - west
     - clk_ingress
     - 920 ps input delay
   * - s_axis_tready
     - west
     - clk_ingress
     - 920 ps output delay
   * - timestamp
     - north
     - clk_core
     - 355 ps input delay
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - east
     - clk_core
     - 280 ps output delay
   * - m_axis_tready
     - east
     - clk_core
     - 280 ps input delay
   * - rst_core_n, scan_en, test_mode, scan_in[6:0], scan_out[6:0]
     - north, south
     - clk_core
     - half the period
   * - rst_ingress_n, scan_in[7], scan_out[7]
     - west, south
     - clk_ingress
     - half the period

In the shift mode every port has half the 10 ns period, and scan_en is
budgeted against both clocks.

Resets
------

Both resets are asynchronous and active low. Each is synchronized into both
clock domains by two flops, for assertion and release alike, so both clocks
must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - side
     - clears
     - minimum length
   * - rst_core_n
     - north
     - every core register, both sides of the ingress FIFO and both sine table valid bits
     - 16 clk_ingress cycles (32.6 ns)
   * - rst_ingress_n
     - west
     - the ingress port, its packet tracking and both sides of the ingress FIFO
     - 16 clk_ingress cycles (32.6 ns)

No port takes a transfer while the logic behind it is in reset. The
Kerava-SRT interface gives what the ports show during and after each reset.
After every core reset, the host must load both sine tables again.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - scan_en
     - test_mode
     - clocks
   * - functional
     - ``func.sdc``
     - 0, held by case analysis
     - 0, held by case analysis
     - 1.41 GHz and 491.52 MHz
   * - scan shift
     - ``shift.sdc``
     - 1 while shifting
     - 1, held by case analysis
     - 100 MHz on both

test_mode drives the SE pin of every clock gate, which opens the gate, and
the bypass of every reset synchronizer, which passes the reset pin straight
to its registers. You must therefore hold both resets high while you shift.
The shift constraints hold test_mode and both resets at 1 by case analysis,
and the functional ones hold test_mode at 0, so no mode times a path from
test_mode. You must change test_mode only while both clocks are stopped.

Scan chains
-----------

The block has eight chains of SDFH scan flops, stitched by location after
placement. No chain crosses between the clocks, so the chains need no
lockup latch. The lengths and polarities below are those that the scan
trace of the scan shift simulation (``make scan-sim``) reads from the final
layout of run r98, release 2.4. Because the flops have an inverting output,
the polarity of a chain can change with each layout.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flops
     - output pattern
   * - 0 to 5
     - scan_in[0] to scan_in[5]
     - scan_out[0] to scan_out[5]
     - clk_core
     - 2,765 each
     - inverted
   * - 6
     - scan_in[6]
     - scan_out[6]
     - clk_core
     - 2,760
     - not inverted
   * - 7
     - scan_in[7]
     - scan_out[7]
     - clk_ingress
     - 681
     - inverted

Timing models
-------------

Each model is written by the layout tool in the functional mode, in a
session that has only that corner's libraries loaded. With several corners
loaded, the fast model would get the slow delays, which hides hold faults at
the chip. The constraints are read without their ``set_driving_cell`` lines,
because the model would otherwise count the clock port's driver into every
arc.

The setup and hold values at each input contain the block's 5% OCV derate,
which the SRAM macros take too, and each model reads the macros' view of its
corner. The clock-to-output arcs and the
minimum and maximum clock tree paths contain no derate. Each output has two
clock-to-output arcs for each clock edge. The early arc carries
``sdf_cond : "1'b1"`` and holds the earliest arrival, and the late arc holds
the latest. Note the following when you use the models:

- Read each model with the libraries of its own corner.
- Derate the clock-to-output and clock tree arcs as you derate your own
  cells. Do not derate the setup and hold values, because they already
  contain the block's derates.
- scan_en and test_mode are held at 0, so the models have no checks on them.
  Time the shift mode with the netlist, the SPEF and ``shift.sdc``.
- The models leave out the bounds on the paths from each reset pin into the
  other domain's synchronizer. Those paths are therefore checked as ordinary
  paths of one cycle, which is tighter than the block's own constraints.

``make views`` holds each model to the routed block within 2 ps or 1%,
whichever is larger (``scripts/check_models.tcl``, ``runs/view_models.rst``).
On r98 the check passed at every corner, and the worst figure of every
group in the models lies within 0.58 ps of the block's (the early
clock-to-output of s_axis_tready at SS). On r64 that was 0.78 ps and on r54
0.63 ps. The layout tool writes the models with each input of a gate timed
alone, as the sign-off timer times it. Its default times the inputs that
carry one signal as switching together, which on r22 made the model's hold
at s_axis_tvalid up to 8.5 ps larger than the block's. The table gives the
block's figures, which are the sign-off timer's, and the model's on r98. It
lists the groups that came nearest the tolerance on r54, and s_axis_tready,
the nearest on r98. Each figure is the worst over the group's bits and
edges:

.. list-table::
   :header-rows: 1

   * - port
     - quantity
     - SS block / model (ps)
     - TT block / model (ps)
     - FF block / model (ps)
   * - clk_core
     - earliest clock insertion
     - 314.99 / 315.05
     - 238.82 / 238.88
     - 196.06 / 196.10
   * - m_axis_tdata
     - late clock-to-output
     - 614.08 / 614.59
     - 440.70 / 440.91
     - 344.26 / 344.54
   * - m_axis_tready
     - setup
     - -12.33 / -12.35
     - -27.62 / -27.64
     - -32.90 / -32.90
   * - s_axis_tready
     - early clock-to-output
     - 589.69 / 589.11
     - 423.13 / 422.95
     - 327.56 / 327.32
   * - scan_out[7]
     - late clock-to-output
     - 642.48 / 642.61
     - 457.42 / 457.10
     - 354.94 / 354.87

The model writer drops a full adder's arc from one output of the cell to the
other. On r29 the worst setup path from m_axis_tready at SS passed that arc,
and the model's setup at that port was 1.19 ps under the block's. On r98 the
two agree within 0.02 ps. After any new layout, read the check's report
before you use the models.

SRAM macros
-----------

The kit gives every macro one Liberty view, characterized at 0.7 V and 25 C.
The block was signed off with that view at TT and with SS and FF views scaled
from it by the kit's own cells, each with the 5% OCV derate of the cells
(``doc/specification.rst``, SRAM timing views). ``make sram-views`` writes
them into the build folder's ``sram_views/`` from the kit's view, and
sign-off reads them through the ``[[macro]]`` entries of
``signoff/kerava_srt.toml``.

.. list-table::
   :header-rows: 1

   * - corner
     - read (clock to rd_out)
     - setup
     - hold
     - output transition, delay tables
   * - SS
     - 347.1 ps
     - 100.4 ps
     - 77.6 ps
     - typical times 1.634
   * - TT (the kit's view)
     - 218 ps
     - 50 ps
     - 50 ps
     - typical
   * - FF
     - 145.8 ps
     - 50.0 ps
     - 49.3 ps
     - typical times 0.680

The figures that rest on these views are estimates: the slack of paths
through the macros, the timing models at SS and FF, and the IR drop, which
takes the macro powers of the specification. The GDS holds each macro as an
empty cell of its own name, and the chip's GDS merge must supply its layout.

When the memories' own corner views arrive, put them in ``sram_views/`` under
the same names (``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``), or point
the ``[[macro]]`` entries at them, and time the block again with
``signoff run signoff/kerava_srt.toml --only timing`` and
``scripts/clock_report.tcl``. The table gives the margin that each macro
type keeps on the release 2.4 layout (r98), in func mode, against the scaled
views, from ``scripts/sram_paths.py`` on the sign-off run with the record
(``runs/release_2_4.rst``). Each entry is the worst slack of that kind of
path over the macro's interfaces, in ps. A real view that moves a figure by
more than its margin needs a new layout, and a change of the macros' clock
pin capacitance needs the clock report again, because the macro lead and
the 60 ps window rest on it.

.. list-table::
   :header-rows: 1

   * - macro
     - read setup, SS
     - input setup, SS
     - input hold, SS / TT / FF
     - read hold, FF
   * - fakeram_256x64
     - +183.2
     - +100.2
     - +49.1 / +35.8 / +12.4
     - +83.0
   * - fakeregfile_128x64
     - +275.6
     - +118.6
     - +33.2 / +34.4 / +15.6
     - +103.1
   * - fakeram7_256x32
     - +295.9
     - +185.0
     - +60.0 / +43.5 / +15.7
     - +100.5
   * - fakeram7_128x64
     - +128.5
     - +127.4
     - +52.1 / +36.5 / +12.5
     - +108.7
   * - fakeram7_64x28
     - +281.2
     - +241.8
     - +71.4 / +48.6 / +20.4
     - +87.5

Every macro input is driven by a register beside the macro, and every read
but the phasor banks' goes into a register first (``doc/specification.rst``,
SRAM interfaces). The smallest setup margin is the phasor bank read, whose
fixed latency keeps its half-select: it allows a read about 122 ps longer
than 347.1 ps, about 35%, after the 5% derate. The register-to-SRAM paths
allow a setup of about 200 ps at SS. The smallest hold margins are at the
macro inputs at FF, where the store's 12.4 ps and the phasor banks' 12.5 ps
allow a hold of about 62 ps against 49.3 ps. Hold buffers mend a larger
hold at the cost of a new ECO round.

The macros are:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
   * - fakeram_256x64
     - 32
     - symbol store
   * - fakeregfile_128x64
     - 4
     - RE buffers of the IDFT, two ports
   * - fakeram7_128x64
     - 3
     - phasor bank, one for each Doppler lane
   * - fakeram7_256x32
     - 2
     - ingress and IDFT sine tables
   * - fakeram7_64x28
     - 2
     - detector profiles

ECOs
----

The final layout is the routed layout of ``make finish`` with a round of
engineering changes on top. ``make eco`` starts from that routed database
(``results/asap7/kerava_srt/base/6_final.odb`` in the build folder), which
it leaves as it is, and writes the result as the flow variant ``eco``
(``results/asap7/kerava_srt/eco/``). A round runs these steps:

1. ``flow/eco_timing.tcl`` times the start layout in each mode (func,
   shift) and corner (SS, TT, FF), one session each, on the SPEF that the
   final report of ``make finish`` wrote
   (``results/asap7/kerava_srt/base/6_final_open.spef``). That SPEF is the
   OpenRCX extraction of ``flow/extract.tcl``, which ``flow/final_timing.tcl``
   runs, and it equals the sign-off extraction but for its date line. Each
   session lists the endpoints under 10 ps of hold and under 200 ps of
   setup.
2. The edits file, ``flow/eco_hold.tcl`` by default (``ECO_EDITS``), makes
   the changes. It puts a ``BUFx2_ASAP7_75t_R`` in front of each load pin
   whose hold at TT or FF is under 8 ps (the 6 ps target and 2 ps of
   guard), unless the endpoint has less than 40 ps of setup at SS.
3. ``flow/eco.tcl`` removes the fill cells next to each new cell, locks every
   other instance, legalizes the new cells, takes the old wires off the
   changed nets and routes them again in an incremental global route and a
   detailed route. It then fills the gaps and connects the supplies.
4. The flow's final report and GDS merge run on the result.

``make eco-report`` times the result in the same way, on the SPEF that the
final report of the result wrote
(``results/asap7/kerava_srt/eco/6_final_open.spef``), and prints the worst
hold by path class before and after. The sign-off configuration holds the
start layout under ``[frozen]``. The ports, pins, outline, the
place of every existing instance and the clock tree must stay as they
were, and the logic may differ only by buffers.

The round aims at 8 ps, the hold margin of the flow's own repair, which
routing still moves a few ends under. The round of release 2.4 (r98) added
three cells on the three ends under 8 ps at FF, all of them scan links at
+7.1 to +7.3 ps, which sign-off reads at +19.7 to +20.5 ps after the round.
The least hold at FF in sign-off is then +8.0 ps. The round of release 2.3
(r64) added one cell and that of release 2.2 (r54) 6 cells. The round of
release 2.1 (r29), aimed at 7 ps, added 4. ``runs/eco_hold.rst`` records the
round of release 1.1, which added 10 cells to r22.

A later functional change can take the same round. Write its netlist patch
as an edits file that adds and connects the cells with OpenROAD's database
commands, and that appends every new instance to ``eco_cells`` and every net
whose pins it changed to ``eco_nets``. Keep the file and the RTL change in
``eco/``, and give it as ``ECO_EDITS``. The edits file is the only part that
changes. No functional patch has been run through the round so far.

What the chip must supply or check
----------------------------------

The block cannot check the following items itself. Each is given in this
guide, and you must supply or check it at the chip:

.. list-table::
   :header-rows: 1

   * - item
     - what you do
     - where
   * - SRAM layouts
     - Supply the layout of each macro in the GDS merge, because the block's
       GDS holds every macro as an empty cell of its own name.
     - `SRAM macros`_
   * - IR drop
     - Join every M9 strap, and hold the chip grid's own drop up to the
       block's pins within the chip's limit less the block's 2% per rail.
     - `Power`_
   * - sine tables
     - Load both sine tables after power-up and after every core reset. Blocks
       wait until both are loaded, and SRAM contents survive no reset.
     - `Resets`_
   * - scan chains
     - Take the chain lengths and output polarities of the final layout into
       the chip's test patterns. They can change with each layout.
     - `Scan chains`_
   * - clock latency
     - Build the neighbours' trees to 380 ps at SS as planned, and check that
       they scale to TT and FF as assumed (286.7 and 234.8 ps on clk_core,
       282.8 and 228.5 ps on clk_ingress). Time the ports flat with the
       neighbours' own views. The block's port registers need no balancing.
     - `Port register latency`_
   * - timing models
     - Read each corner's model with that corner's libraries, and time the
       shift mode with the netlist, the SPEF and ``shift.sdc``.
     - `Timing models`_
