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

    make finish
    make views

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
same extraction. They are named by corner so that you can read each with
that corner's libraries.

``make views`` ends by reading every view back. It reads the abstract and
the netlist with the kit's LEF and Liberty files, each SPEF onto the
netlist, both constraint files and the GDS, and it reads each timing model
in the static timer. It compares the ports across the views and checks the
pin layers, the obstructions, the conditions of each model and that the
latency table has a value at every corner. It then lists the files with
their sizes, and fails on any fault.

Outline and pins
----------------

The block is a rectangle of 309.42 um by 208.44 um, wider east-west, with
its origin at the lower left corner. The abstract blocks M1 to M8 over the
whole outline. M8 carries the block's supply straps and is blocked with the
signal layers, so chip wires must go around the block. Every signal pin
sits on the outline, on M4 on the east and west edges and on M5 on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
     - position on the current layout (um)
   * - clk_core
     - north
     - M5
     - x = 154.7
   * - timestamp[31:0], rst_core_n
     - north
     - M5
     - x = 171.6 to 174.6
   * - clk_ingress, rst_ingress_n, s_axis_tdata[63:0], s_axis_tvalid, s_axis_tlast, s_axis_tready
     - west
     - M4
     - y = 95.0 to 101.6
   * - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - M4
     - y = 84.3 to 124.2
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - x = 134.8 to 174.6

The floorplan keeps each group in a window of 40 um. The core clock sits at
the middle of the north edge, the core group within 20 um of it, the ingress
group on the west edge below the ingress sine table, and the report and test
groups at the middle of their edges. The abstract gives the exact shape of
every pin.

Power
-----

The supply pins are on M9 alone. They are straps 1.6 um wide that run
north-south from y = 3.231 um to y = 205.209 um.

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
     - 29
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
     - 1
     - 100 MHz on both

test_mode opens every clock gate and passes each reset pin straight to its
registers, past the synchronizers. You must therefore hold both resets high
while you shift. The shift constraints hold neither scan_en nor test_mode at
a constant, so every path from them is timed.

Scan chains
-----------

The block has eight chains of SDFH scan flops, stitched by location after
placement. No chain crosses between the clocks, so the chains need no
lockup latch. The lengths and polarities below are those that the scan
trace of the scan shift simulation (``make scan-sim``) reads from the
current layout. Because the flops have an inverting output, the polarity of
a chain can change with each layout.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flops
     - output pattern
   * - 0 to 6
     - scan_in[0] to scan_in[6]
     - scan_out[0] to scan_out[6]
     - clk_core
     - 2,758 each
     - as shifted in
   * - 7
     - scan_in[7]
     - scan_out[7]
     - clk_ingress
     - 681
     - inverted

Timing models
-------------

Each model is written in the functional mode, in a session that has only
that corner's libraries loaded. With several corners loaded, the fast model
would get the slow clock-to-output delay, which hides hold faults at the
chip. The constraints are read without their ``set_driving_cell`` lines,
because the model would otherwise count the clock port's driver into every
arc. Note the following when you use the models:

- The models already contain the block's 5% OCV derate and the 10% derate
  on the SRAM macros. Do not derate their arcs again.
- scan_en and test_mode are held at 0, so the models have no checks on them.
  Time the shift mode with the netlist, the SPEF and ``shift.sdc``.
- The models leave out the bounds on the paths from each reset pin into the
  other domain's synchronizer. Those paths are therefore checked as ordinary
  paths of one cycle, which is tighter than the block's own constraints.

SRAM macros
-----------

Every macro of the block has a typical Liberty view only, which stands in at
SS and FF with a 10% derate. The figures that rest on these views are
estimates: the timing models at SS and FF, the slack of paths through the
macros at those corners, and the IR drop. The GDS holds each macro as an
empty cell of its own name, and the chip's GDS merge must supply its layout.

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
     - 4
     - phasor bank, one for each Doppler lane
   * - fakeram7_256x32
     - 2
     - ingress and IDFT sine tables
   * - fakeram7_64x28
     - 2
     - detector profiles
