Kerava-SRT specification
========================

Kerava-SRT tracks the uplink sounding reference signal (SRS) of up to four
user equipments (UEs), the onboard relays of a high-speed train. Each UE
sounds every 250 us on four beam ports. For every UE the block estimates the
arrival time of the first path, the peak, the noise floor and the Doppler
shift, keeps a track of them, and sends a report on an AXI4-Stream port.

The block is one flat level, ``kerava_srt``, in ASAP7 with a 1.41 GHz core
clock and 43 SRAM macros at the built lane count of three. The SoC carries
six copies, one per carrier. This document is the specification.
``doc/interface.rst`` gives what is seen at the ports, and ``doc/design_review.rst`` the faults
found in the plan and their fixes.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - range
     - built value
     - meaning
   * - ``LANES`` (G)
     - 1 to 4
     - 3
     - Doppler lanes, each with two complex multipliers and one phasor bank
   * - ``SCAN_CHAINS``
     - fixed
     - 8
     - scan chains, 7 on clk_core and 1 on clk_ingress

Number formats
--------------

All samples are two's complement. A complex value is written (I, Q). A
resource element (RE) is 16-bit I and 16-bit Q, packed as ``{Q, I}`` in 32
bits. ``x >> n`` on a signed value is the arithmetic shift (floor). ``sat16``
and ``sat8`` clamp to the signed 16-bit and 8-bit range.

Angles are fractions of a turn. A sine table holds one quadrant at 1,024
points per turn: entry ``e`` (0 to 255) is ``{S[31:16], C[15:0]}`` with C and S
the 16-bit cosine and sine of ``2 pi e / 1024``, as written by the host. A
10-bit angle index ``i`` is looked up with the quadrant ``q = i[9:8]`` and the
entry ``e = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - (c, s)
   * - 0
     - (C, S)
   * - 1
     - (-S, C)
   * - 2
     - (-C, -S)
   * - 3
     - (S, -C)

The negations are exact (17 bits), so the result is defined for every
table content.

A power value ``P`` (unsigned) is packed into 21 bits as a 5-bit exponent and
a 16-bit mantissa, written ``f21(P)``. If ``P < 2^16`` the exponent is 0 and the
mantissa is P. Otherwise the exponent is ``msb(P) - 15`` and the mantissa is
``P >> exponent`` (truncated). Every power that the block forms is below
``2^47``. The linear value of a packed power is ``lin(x) = mantissa << exponent``.
Packed powers compare as 21-bit unsigned numbers, which is the same order as
their linear values.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ingress_port
     - clk_ingress
     - AXI4-Stream slave with a skid register, packet tracking, write side of the FIFO
   * - ingress_fifo
     - both
     - 8-entry asynchronous FIFO of 65-bit beats (tdata and tlast), Gray-coded pointers
   * - packet_parser
     - clk_core
     - splits blocks from configuration packets, applies table and register writes
   * - despreader
     - clk_core
     - removes the Zadoff-Chu sequence and applies the delay ramp, one RE per cycle
   * - idft
     - clk_core
     - 512-point inverse DFT across REs, 64 bins around the predicted arrival
   * - symbol_store
     - clk_core
     - 32 macros holding 16 occasions per UE and port, 2,048-bit operand bus
   * - doppler_array
     - clk_core
     - operand selector, G lanes, maximum over hypotheses, profile writes
   * - doppler_lane
     - clk_core
     - two complex multipliers, carry-save accumulation, power over ports
   * - phasor_builder
     - clk_core
     - writes every lane's phasor bank from the ingress sine table
   * - detector
     - clk_core
     - scans a profile for peak, noise floor, first path and Doppler
   * - track_controller
     - clk_core
     - occasions, valid bits, update scheduling, track update, registers
   * - report_port
     - clk_core
     - report queue and AXI4-Stream master

Data enters on the west edge, flows east and leaves on the east edge. The
despreader takes one RE per core cycle (1.41 GRE/s), above the 983 MRE/s peak
of the 64-bit stream at 491.52 MHz, so it never throttles the stream.
``s_axis_tready`` can still drop for a few cycles while a block's header is
classed.

Ingress stream and packets
--------------------------

Every packet starts with a header beat, and ``s_axis_tlast`` marks its last
beat. The header's type is ``tdata[63:60]``.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - payload
   * - 1
     - SRS block
     - M/2 beats of two REs each
   * - 2
     - register write
     - 1 to 8 beats, one register write each
   * - 3
     - ingress sine table load
     - 128 beats of two table entries each
   * - 4
     - IDFT sine table load
     - 128 beats of two table entries each

A block header holds the UE (``[57:56]``), the port (``[55:54]``), the occasion
number (``[53:38]``, 16 bits) and the RE count M (``[37:28]``). M is even, from 8
to 512, and M = 0 also stands for 512. A block with another M is dropped. Payload beat ``j`` carries RE ``2j`` in ``[31:0]``
and RE ``2j+1`` in ``[63:32]``. A register write beat holds the address in
``[47:40]`` and the data in ``[31:0]``. A table beat ``j`` holds entry ``2j`` in
``[31:0]`` and entry ``2j+1`` in ``[63:32]``. Header bits not named are ignored.

A packet is dropped, and counted in the dropped counter, when its type is
unknown, when its length does not match its header (tlast early or late),
when it is a block of a disabled UE, when it is a block that arrives while
either sine table is not valid, or when it is a block of an occasion that is
older than, or equal to a closed, current occasion of its UE (a late block).
A dropped packet is read to its last beat and changes nothing, except that a
table load of the wrong length leaves its table not valid.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Register writes are held in the parser and applied in order at the packet's
last beat, so the later of two writes to one address stands and a cut packet
changes nothing. A table load clears the table's valid bit when its header
is taken, writes the entries as they arrive, and sets the valid bit at its
last beat if the packet has exactly 128 payload beats.

A configuration packet (types 2, 3 and 4) closes every open occasion (see
below) and then waits at the parser until the pipeline is idle: no block in
the despreader, the RE buffers or the IDFT, no pending or running update, no
phasor build and no detector scan. Only then is it taken. This is stricter
than the rule that a packet waits for the work it affects, and it cannot
deadlock, because an idle pipeline needs nothing from the stream.

After the ingress sine table is loaded, the phasor builder rewrites every
lane's bank, one phasor a cycle, 16 x H x G cycles in all (H in the table of
passes below). At G below 3 it instead copies the 32 table entries that
phasors use into registers of its own, so that the rebuilds before each
pass never need the table while the despreader runs. Blocks wait at the
parser while the builder reads the table, and updates wait until it ends.

Registers
~~~~~~~~~

Every register clears with rst_core_n. An address that is not listed is
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - meaning
   * - 0x00
     - IDFT_SHIFT
     - [3:0]
     - IDFT output shift, see the IDFT section
   * - 0x01
     - TRACK_GAIN
     - [3:0] alpha, [7:4] beta
     - track gains as right shifts
   * - 0x02
     - DETECT
     - [3:0] fp, [7:4] det
     - first-path and detection thresholds as shifts
   * - 0x03
     - RECENTRE
     - [8:0]
     - re-centring threshold in whole bins
   * - 0x10 + 16u
     - UE_ENABLE
     - [0]
     - UE u is tracked; blocks of a disabled UE are dropped, and its occasion, slots and track are kept
   * - 0x11 + 16u
     - UE_ZC_STEP
     - [24:0]
     - Zadoff-Chu phase step of UE u, in 2^-25 turn
   * - 0x12 + 16u
     - UE_ARRIVAL
     - [24:0]
     - arrival, in 2^-16 bin modulo 512 bins; a write starts the track again
   * - 0x13 + 16u
     - UE_RATE
     - [23:0]
     - signed arrival drift per occasion, in 2^-16 bin; a write starts the track again

Occasions and valid bits
------------------------

The track controller keeps, for each UE, the current occasion number, whether
the UE has a current occasion, and whether the current occasion is closed.
A block whose header reaches the parser is classed by ``d``, the difference
between its occasion number and the UE's current one as a signed 16-bit value:

- With no current occasion, the block starts one. All 16 slots of the UE
  become not valid.
- ``d > 0`` starts a new occasion. The current one is closed if it is open.
  The slots of the new occasion and of every occasion skipped since the
  current one (all 16 if ``d`` is 16 or more) become not valid.
- ``d = 0`` belongs to the current occasion, unless it is closed, in which
  case the block is late and dropped.
- ``d < 0`` is late and dropped.

The timestamp at the ``timestamp`` port is latched in the cycle that the
header of an occasion's first block is taken. The slot of occasion ``n`` is
``n mod 16``. Each slot has one valid bit per port, set only when that
port's whole block has been written to the store. An occasion closes when a
block of each of its four ports has been taken with the right length, when
its UE's next occasion starts, or when a configuration packet reaches the
parser. A closed occasion is queued for an update once every block of it
that reached the parser earlier has been written or dropped, and only if at
least one of its ports is valid, so a partial occasion is updated and
reported too. At G below 3 this holds only if the update is not dropped at
its deadline (see Update deadline at G below 3). A block of a port that the
current occasion already holds overwrites it.

A block that starts an occasion waits at the parser until every earlier
block of its UE has been written. Only then is its header taken, and its
timestamp and ramp latched. It closes the current occasion, clears the slots
and starts its own occasion only when its last beat is taken with the right
length. A block that is cut, or that proves too short or too long, therefore
changes nothing but the counters of cut and dropped packets. A configuration
header, by contrast, takes effect when it is read, before the rest of its
packet, and closes the open occasions even if its packet is dropped later.
Occasions closed together by one configuration packet are queued as their
blocks are written. At G = 3 and 4 the update queue takes one queued
occasion a cycle, lowest UE first, from the cycle after it is queued, and
updates run in the order it takes them. At G below 3 some are dropped, and
the rest run least recently updated UE first (see Update deadline at G below
3).

The delay ramp
~~~~~~~~~~~~~~

Each UE has a ramp base ``B``, a ramp drift ``D`` and a base occasion ``n0``. The
ramp of occasion ``n`` is latched at its first block:
``R(n) = B + D * (n - n0)`` modulo 2^25, with ``n - n0`` taken modulo 2^16 as an
unsigned number. B, D and n0 change only when the track starts again or is
re-centred, so every stored slot of a UE was taken with the same alignment.

A write of UE_ARRIVAL or UE_RATE starts the track again: ``B`` and the arrival
become UE_ARRIVAL, ``D`` and the rate become UE_RATE, the UE has no current
occasion, and all its slots become not valid. ``n0`` and the track's occasion
are set to the number of the UE's next first block.

Blocks, despreading and the IDFT
--------------------------------

The despreader multiplies RE ``k`` (k = 0 to M-1) by ``exp(+j 2 pi theta(k))``,
where ``theta(k) = Z * k * (k+1) + R * k`` modulo 2^25, Z is UE_ZC_STEP and R is
the occasion's ramp, both in 2^-25 turn. The angle index is ``theta(k)[24:15]``.
With (c, s) from the ingress sine table and the RE (a, b):

- ``yI = sat16((a*c - b*s + 2^14) >> 15)``
- ``yQ = sat16((a*s + b*c + 2^14) >> 15)``

The ZC term removes the UE's sequence ``exp(-j pi u k (k+1) / N)`` when the host
sets Z to ``u / (2 N)`` turn. The ramp term moves a path at arrival R to bin 0.

The despreader writes the block into one half of the RE buffers. The four
128x64 buffers form two halves of 512 REs. RE ``k`` of half ``h`` lies in buffer
``2h + k[8]``, word ``k[7:1]``, bits ``[32 k[0] +: 32]``, written with the bit
mask. A half is handed to the IDFT when its block is complete, and back when
the IDFT has written its last bin, so the despreader fills one half while the
IDFT reads the other. A block that is cut or dropped is never handed over.

The IDFT computes 64 bins ``b = -32 .. 31``:
``Y(b) = sum over k of y(k) * W(k, b)``. For b from 1 to 31 the twiddle of
``+b`` is ``(c + j s)`` and that of ``-b`` is ``(c - j s)``, with (c, s) from the IDFT
sine table at angle index ``(2 k b) mod 1024``. Bin -32 uses the conjugate of
the twiddle at index ``(64 k) mod 1024``. Bin 0 uses exactly 1, so its term is
``(a << 15, b << 15)``. The sums are exact. Each output is
``sat16((Y + 2^(t-1)) >> t)`` for I and Q, with ``t = 15 + IDFT_SHIFT``.

The IDFT runs 32 passes of M cycles. Pass ``p`` from 0 to 30 computes bins
``p+1`` and ``-(p+1)`` from one table read a cycle; pass 31 computes bins -32 and
0. Each bin is written to the store as soon as its pass ends.

Symbol store
------------

Slot ``s`` uses macro ``2s`` for ports 0 and 1 and macro ``2s+1`` for ports 2 and 3.
The address is ``{UE[1:0], w[5:0]}``, with the window index ``w = b + 32``. A word
holds port ``2m`` in ``[31:0]`` and port ``2m+1`` in ``[63:32]`` of macro ``2s+m``. The
macros have no write mask, so a bin write is a read-modify-write of one
word. An operand load and a write can meet on one macro: the load goes
first and the write follows.

A full operand load applies one address to all 32 macros and returns one bin
of one UE for 4 ports and 16 slots on a 2,048-bit bus. The address, chip
enable and write enable come from registers beside the macros, one address
register for each group of four. The array's load request reaches them a
cycle after it is issued, and a bin write's request is taken only in a
cycle without a load request. The bus has two pipeline stages between the
macros and the operand register, so the operand register holds the bin four
cycles after the address is at the macros' pins. Loads are issued on the
update's fixed schedule and never wait.

Writes of a UE's blocks to the store wait while an update of that UE is
queued or running, because the update reads all 16 of its slots.

Update deadline at G below 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At G = 3 and 4 four updates take less than an occasion, so every closed
occasion is updated. At G = 1 and 2 they take longer. If every occasion were
updated there, the writes of a UE's next occasion would wait behind its
queued update, and the stream would fall further behind with every
occasion. At G below 3 the block therefore drops an update that can no
longer end before its UE's next occasion is due:

- A free-running 24-bit count of core cycles is latched for each UE in the
  cycle that the header of an occasion's first block is taken.
- A queued update is dropped as soon as more than
  ``SOUNDING_PERIOD - UPDATE_SPAN`` cycles have passed since that latch.
  ``SOUNDING_PERIOD`` is 352,500 cycles (250 us at 1.41 GHz) and
  ``UPDATE_SPAN`` is the array time of one update, derived below.
- A dropped update changes no track and gives no report. The slots of its
  occasion stay valid and take part in later updates.
- Of the updates that are not dropped, the one whose UE was updated least
  recently starts first. Out of reset the order is UE 0, 1, 2 and 3.

The rule is exact to the cycle. If the header was taken in cycle ``t0``, the
update can start in cycle ``t`` only if ``t - t0`` is at most
``SOUNDING_PERIOD - UPDATE_SPAN``, and from the next cycle on it is dropped,
which releases its UE's store writes a cycle later. The latched count goes
with the occasion when it closes, so a waiting update is timed from its own
occasion's first header even after its UE's next occasion has started. A
passed deadline is remembered, so the 24-bit count cannot bring back an
occasion that stays open for more than 2^24 cycles (11.9 ms). An update that
waits for a free report entry is dropped in the same way.

``UPDATE_SPAN`` counts the cycles from the cycle that the track controller
starts an update to the first cycle in which it can start the next one. An
update runs Q passes (see Lanes and passes). Before each pass the phasor
builder rewrites every bank from its own copy of the table, one phasor a
cycle, and the array primes the operand register. The copy of the table is
filled only after a table load, so it is not part of the span.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - G = 1
     - G = 2
   * - start register and array accept
     - 2
     - 2
     - 2
   * - bank rewrite, each pass
     - 16 H G + 7
     - 519
     - 775
   * - bank handshake and operand prime, each pass
     - 6
     - 6
     - 6
   * - MAC cycles, each pass
     - 2,048 H
     - 65,536
     - 49,152
   * - last bin through the lanes and the pass compare to an idle array
     - 22
     - 22
     - 22
   * - ``UPDATE_SPAN``
     - Q (16 H G + 2,048 H + 13) + 24
     - 198,207
     - 99,890
   * - ``SOUNDING_PERIOD - UPDATE_SPAN``
     -
     - 154,293
     - 252,610

The seven cycles of a rewrite beyond its phasors are the builder's start and
its six pipeline stages. The prime waits for the operand load through the
store's pin registers, and the pass compare reads the profile through its
pin and read registers (SRAM interfaces). After the array is idle, the detector's two scans
and the track write take about 170 more cycles before the report is queued
and the UE's store writes are released.

An update that starts in time therefore leaves the array free before its
UE's next occasion is due. Under a sustained load of four UEs in UE-by-UE
order, one occasion every 250 us, no store write waits for an update and
every occasion is stored. A store write can still wait for the last 170
cycles of an update if its block reaches the store that soon after its
header, which only a short block can. Each UE is then updated at least
once in every four occasions at G = 1 and in every two at G = 2. Taken in
queue order, the updates would starve a UE at G = 1: with UE 0's blocks
first in each occasion, every update of UE 0 would run across UE 1's
deadline, and UE 1 would never be updated. An occasion that closes only
at its UE's next occasion, because a port is missing, is always dropped at G
below 3.

A stream that sends a UE's occasions closer together than 250 us, such as
two occasions back to back, still makes store writes wait at G below 3,
because the deadline assumes the next occasion 250 us after the last one.

Updates
-------

An update of occasion ``n`` of UE ``u`` computes, for each of the 64 window bins
and each hypothesis ``h`` = 0 to 95, the power over the four ports of the
coherent sum over the 16 slots. Hypothesis ``h`` is ``(h - 48) x 31.25 Hz``.
The valid bits of the UE are captured when the occasion is queued. A sample
whose slot and port are not valid counts as zero. Age ``a`` is
``(n - slot) mod 16``, so age 0 is the newest occasion.

The phasor of hypothesis h and age a is ``exp(+j 2 pi (h - 48) a / 128)``. It
is read from the ingress sine table at angle index ``8 * (((h - 48) * a) mod 128)``
and rounded to 8 bits: ``pI = sat8((c + 128) >> 8)``, ``pQ = sat8((s + 128) >> 8)``.

For each port ``p`` the sum is ``Y = sum over a of x(a) * phi(h, a)`` in exact
complex arithmetic, with ``x(a)`` the 16-bit sample. Then ``Yr = Y >> 8`` for I
and Q, and the power is ``P(h) = sum over p of (YrI^2 + YrQ^2)``. The profile
entry of a bin is the smallest h whose ``f21(P(h))`` is largest, with that
packed power.

Lanes and passes
~~~~~~~~~~~~~~~~

The update runs in ``Q`` hypothesis passes with ``H`` hypotheses a lane:

.. list-table::
   :header-rows: 1

   * - G
     - Q
     - H
     - MAC cycles
   * - 1
     - 3
     - 32
     - 196,608
   * - 2
     - 2
     - 24
     - 98,304
   * - 3
     - 1
     - 32
     - 65,536
   * - 4
     - 1
     - 24
     - 49,152

In pass q, lane l holds hypotheses ``q G H + l H`` to ``q G H + l H + H - 1``.
The built three lanes run one pass, and each lane holds 32 of the 96
hypotheses, as many as its bank can hold. For each bin the lanes step
through their hypotheses, and for each hypothesis through the four ports,
eight cycles a port. Multiplier A takes age ``2i`` and multiplier B age
``2i+1`` in cycle i. Both products and the accumulator meet in a carry-save
adder, so the accumulate loop closes in one cycle, and one carry-propagate
add ends each eight-cycle sum.

A phasor bank word holds four phasors ``{Q8, I8}`` of one hypothesis, ages
``4j`` to ``4j+3`` from the low bits up, at address ``4 hl + j`` for the lane's
hypothesis ``hl``. The lane reads its bank in every cycle of an update, and
the read data reaches the multiplier input register through a half-select
in the read cycle. No lane relies on a held read output.

At G below 3 the phasor builder rewrites the banks before each pass, and a
pass compares its result with the entry of the earlier pass by
read-modify-write of the profile: the new entry replaces the old only if its
packed power is larger. The read reaches the profile's pins a cycle after
the lanes' result, its word is registered beside the macro two cycles
later, and the write enable that the compare decides is registered again
before the pins, four cycles after the result. The next result of the pass,
for the next bin, comes at least 4 x 8 x H cycles later, and a pass begins
only after every bin of the earlier pass has been written, so no access to
a bin meets its own pending write. The profile therefore has neither a
bypass nor a stall, and an assertion in the array fails if a result arrives
while a compare is still in flight.

The array writes the profile of update ``k`` into profile macro ``k mod 2`` and
the detector scans it while the next update writes the other one. The array
waits if the scan is not done.

Detector
~~~~~~~~

The detector reads the 64 entries ``E(w)`` of a profile twice. The first scan
finds the peak ``wp``, the smallest w whose packed power is largest, and the
noise floor ``N = (sum over w of lin(E(w))) >> 6``. The detection holds if
``lin(E(wp)) >= N << DETECT.det``. The second scan finds the first path ``wf``,
the smallest w with ``lin(E(w)) >= lin(E(wp)) >> DETECT.fp``. The Doppler is the
hypothesis of the peak entry.

Track update
~~~~~~~~~~~~

Each UE keeps the arrival ``A`` (25 bits, 2^-16 bin, modulo 512 bins), the rate
``V`` (24-bit signed) and the track's occasion ``nA``. For the update of
occasion n with ramp ``R(n)``:

- the prediction is ``P = A + V * ((n - nA) mod 2^16)`` modulo 2^25
- the measurement is ``Mz = R(n) + ((wf - 32) << 16)`` modulo 2^25
- the residual ``r`` is ``Mz - P`` as a signed 25-bit value
- if detected: ``A = P + (r >> alpha)`` and ``V = sat24(V + (r >> beta))``
- if not detected: ``A = P``, and V is unchanged
- ``nA = n``

The track is re-centred when the arrival leaves the window's centre: if
``|A - R(n)|`` as a signed 25-bit value exceeds ``RECENTRE << 16``, then
``B = A``, ``D = V``, ``n0 = n``, and every slot of the UE becomes not valid. If
the ramp of the UE's next occasion was latched before the track write, that
occasion's blocks are processed but set no valid bit, and it does not close
on its four ports. The report marks the re-centring.

Reports
-------

Each update that runs gives one report of five beats on the report stream,
after the detector's second scan and the track update. Reports wait in a queue of four;
when the queue is full the next update's result waits. The report carries the
cycles from the update's start to the detector's result, which the workload
run records as ``update_cycles``. The formats are in ``doc/interface.rst``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
     - derivation
   * - core clock period
     - 709.2 ps
     - 1.41 GHz at SS, 0.63 V, 100 C
   * - ingress clock period
     - 2,034.5 ps
     - 491.52 MHz
   * - stream peak against the despreader
     - 983 against 1,410 MRE/s
     - two REs a beat at 491.52 MHz, one RE a core cycle
   * - IDFT time per block of 512 REs
     - 16,400 cycles, 16,404 from one block to the next
     - 32 passes of 512 cycles and the pipeline fill
   * - IDFT time per occasion
     - 262,464 cycles, 186 us of 250 us
     - 16 blocks, one every 16,404 cycles
   * - MAC cycles per update
     - 65,536 at G = 3
     - 64 bins x 96 hypotheses x 4 ports x 8 cycles / G
   * - update, start to detector result
     - at most 66,000 cycles (46.8 us)
     - MAC cycles, pipeline fill and the two detector scans
   * - array time per occasion
     - 4 x 65,704 cycles, 186 us
     - four UEs at G = 3, each update as long as in the workload run at three lanes with registers at the SRAM pins
   * - operand load latency
     - 4 cycles
     - address at the macros' pins, macro, two bus stages, operand register
   * - minimum reset length
     - 16 clk_ingress cycles
     - see below

Release 2.0 is built at the planned three lanes. Releases 1.0 and 1.1 were
built at four, chosen when a synthesis of the frozen RTL gave 62,661 cells at
three lanes and 67,909 at four (``runs/lanes.rst``), because four came nearer
the planned 82,000 cells as placed. Four lanes then placed 85,640 cells
(sign-off placement of release 1.1, run r23) and needed a 44th macro and a
48th macro clock pin. Synthesis of release 2.0 at three lanes gives 62,381
cells, of which 19,181 are registers, and 35,389 um2 with the macros
(commit ``574960a``). The final layout places 77,375 cells without taps and
fill, 5.6% under the plan, where four lanes were 4.4% over it
(``runs/lanes.rst``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``5ae5237``. From then on an RTL change needs a
reason from a sign-off report, a review or a failing test.

The outline is derived from the built netlist at 63% starting utilization
of cells and macros, 3:2 and wider east-west. It was first fixed at the
freeze from the four-lane netlist, with a die of 309.42 x 208.44 um
(64,496 um2), and releases 1.0 and 1.1 kept it. For release 2.0 it is fixed
again by the same rule from the three-lane netlist. Its 11,801 um2 of cells,
with all 19,181 flops counted at their scan size, and 25,557 um2 of macros
need a core of 59,298 um2, which is 198.8 um high at 3:2. The core height
moves in steps of eight rows (2.16 um), which keep the store tiers' pins on
M4 tracks, so the nearest height is 199.80 um (740 rows) and the starting
utilization is 62.4%. A margin of 3.24 um on every side holds the pins. The
die must not exceed 63,160 um2, which holds this outline.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 306.18
     - 206.28
     - 63,159
   * - core
     - 299.70
     - 199.80
     - 59,880

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - commits
     - change
     - reason
   * - ``c36c2cf`` to ``37a7450``
     - the update deadline and the least-recently-updated order, built only below three lanes
     - design review S6, and ``throughput_g1`` and ``throughput_g2`` failing on the frozen RTL
   * - ``7cc70c2``
     - the parser tests a block's early or missing end ahead of ``final_taken`` in ``PARSE_STREAM``
     - a surviving mutant showed that the test of ``final_taken`` ahead of the branch that loads ``abort_to_drain`` decided nothing; a proof of the parser against its frozen copy finds every register and output equal
   * - ``574960a``
     - the built lane count from four to three
     - three lanes is the planned size and gives the planned 43 macros and the planned update of 65,536 MAC cycles. No RTL line changes except the default of ``LANES`` in the top module.
   * - ``f1523e9``, ``5bff238``, ``b631c70``
     - a register at every SRAM macro pin whose latency is free, and a register after every such read (SRAM interfaces)
     - ``runs/worst_paths.rst`` and the margin table of ``doc/integration.rst`` for release 2.1: the SRAM classes kept about 21 ps at SS on scaled views, in logic between macro pins and their registers, which a real view about 6% slower would take. The change was reviewed against the specification alone (``doc/design_review.rst``, row P1), whose fault ``5bff238`` mends
   * - ``9aa5572``
     - a stop counts the packet as cut in every parser state that holds its header, ``PARSE_CLASSIFY`` in its first stopped cycle only; below three lanes an occasion is queued in the cycle that it is captured
     - ``reset_waiting`` and ``least_recent_g1`` failing on the frozen RTL: a packet cut while its header waited at the parser or was classed went uncounted, and at one lane occasions closed together started lowest UE first, so UE 0 took every round

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup / hold uncertainty
   * - clk_core
     - 709.2 ps
     - 10 ns
     - 21 ps / 8 ps
   * - clk_ingress
     - 2,034.5 ps
     - 10 ns
     - 60 ps / 8 ps

The modes are ``func`` and ``shift``. In func, scan_en and test_mode are 0.
test_mode forces every clock gate open and takes every reset synchronizer
from its reset pin.

Both reset pins are asynchronous and active low. Each is synchronized into
both domains by two flops, for assertion and release alike, so no register
sees a reset change within a cycle. Each domain's synchronized reset also
opens every clock gate of that domain.

Either reset stops both sides of the FIFO. A stopped side neither writes nor
reads, and clears its own pointer only after it sees the other side stopped.
A side starts again when neither reset is asserted, its own pointer is zero,
and it has seen the other side either cleared with a zero pointer copy or
already running again. ``s_axis_tready`` is low while
the ingress side is stopped, and ``m_axis_tvalid`` is low while the core is in
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what survives
   * - rst_ingress_n
     - ingress port, packet tracking, both FIFO sides, and the packet in progress at the parser, which is counted as cut (see ``doc/interface.rst``, Resets)
     - configuration, tables, tracks, valid bits, counters, the store and reports
   * - rst_core_n
     - every core register, both FIFO sides, both table valid bits
     - the ingress packet tracking; SRAM contents (not valid until reloaded)

``rst_ingress_n`` is the stream's own reset, so after it the stream starts at a
packet boundary. After ``rst_core_n`` alone the ingress side keeps its place in
the packet and discards the rest of a cut packet up to its last beat. The
sine tables must be loaded again after every core reset.

Each reset must be held low for at least 16 clk_ingress cycles (32.6 ns).
This covers three cycles of synchronization into the slower domain, three for
the other side to see the stop, and the pointer clear, with margin.

Clock gates
-----------

Registers that load on an enable sit behind clock gates of their own, in
particular the operand register, the bus stages, the lane registers and the
report queue.

Floorplan
---------

The die is a 3:2 rectangle, wider east-west, at 63% starting utilization of
cells and macros over the core, with the outline given under RTL freeze. The
symbol store sits in the middle in a north and a south tier of 16 macros,
each tier four column pairs two macros high, with the left column mirrored
so that both columns' pins face a shared 8 um channel. The tiers are
165.76 um wide and flush with the core's north and south edges. The band
between them is 31.61 um high and holds the last bus stage, the operand
register and the selector.

The rest of the core width is shared between the west and east regions in
proportion to the cell and macro area of their units, which gives 51.9 um
west and 82.0 um east at three lanes. The west region holds the ingress
logic, the ingress sine table, the four RE buffers and the IDFT with its
sine table. The east region holds the three phasor banks in one column, each
centred on a third of the core height with its pins toward its lane to the
west. The lanes are held between the store and their banks. The profile
macros face the detector, the track controller and the report port, which
share a strip along the east edge.

The write side of the ingress FIFO and the ingress port's registers, all
on clk_ingress, are placed in a box on the west edge as tall as the ingress
pins' window and filled to half its area. They are moved there after global
placement and legalized with the rest, keeping their order in x and y. No
region holds them, because a region that stays through the tree keeps the
clock buffers out, and one during global placement pushes the IDFT and the
despreader away from their macros (``runs/ingress_fifo.rst``). The FIFO's
read side, on clk_core, stays where global placement puts it.

SRAM interfaces
---------------

Every macro input pin is driven by a register beside the macro, and every
read word goes into a register with no logic between, except where the
requirements fix a latency that leaves no cycle for it. Only wire and
buffers lie between such a register and its pins. A register may drive the
same pin of several macros of one interface, such as the store's write word
or the address of a group of four store macros. The table gives, for each
interface, the logic that release 2.1 (layout r29) had between a pin group
and its register, and what release 2.2 has.

.. list-table::
   :header-rows: 1

   * - interface
     - pin group
     - logic on r29
     - release 2.2
     - latency
   * - symbol store (32 ``fakeram_256x64``)
     - ``ce_in``, ``we_in``, ``addr_in``
     - the choice between the array's load and a bin write, and the write state decode
     - registers, one address register for each group of four macros
     - a load is fixed at four cycles from the address at the pins to the operand register, a bin write is free
   * - symbol store
     - ``wd_in``
     - none, the merged word register
     - unchanged
     - free
   * - symbol store
     - ``rd_out``
     - none, the first bus stage
     - unchanged
     - fixed, as for ``addr_in``
   * - RE buffers (4 ``fakeregfile_128x64``)
     - ``wen_in``, ``wmask_in``
     - the buffer decode and the mask decode
     - registers
     - free
   * - RE buffers
     - ``waddr_in``, ``wdata_in``
     - none, the despreader's output registers
     - registers beside the buffers
     - free
   * - RE buffers
     - ``ren_in``, ``raddr_in``
     - the IDFT's issue logic and the buffer decode for ``ren_in``
     - registers
     - free
   * - RE buffers
     - ``rdata_out``
     - the buffer and half selects ahead of the operand registers
     - a register for each buffer, the selects after it
     - free
   * - IDFT sine table (``fakeram7_256x32``)
     - ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``
     - the issue logic, and the choice between a table write and a read
     - registers
     - free
   * - IDFT sine table
     - ``rd_out``
     - the quadrant fold, a 17-bit negation, and the Booth recoding ahead of the operand registers
     - a register, the fold and the recoding after it
     - free
   * - ingress sine table (``fakeram7_256x32``)
     - ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``
     - the despreader's accept logic, and the choice between the builder, a table write and the despreader
     - registers
     - free
   * - ingress sine table
     - ``rd_out``
     - the quadrant fold and the Booth recoding ahead of the despreader's operand registers, and none into the builder's read register
     - one register for both readers, the fold and the recoding after it
     - free
   * - phasor banks (3 ``fakeram7_128x64``)
     - ``ce_in``, ``we_in``, ``addr_in``
     - the choice between the builder's write and the lane's read
     - registers, one set for each bank
     - a read is fixed, a write is free
   * - phasor banks
     - ``wd_in``
     - none, the builder's word register
     - a register that holds the word for the pins' cycle
     - free
   * - phasor banks
     - ``rd_out``
     - the half-select ahead of the multiplier input register
     - unchanged
     - fixed, the word reaches the multiplier input register in the read cycle
   * - Doppler profiles (2 ``fakeram7_64x28``)
     - ``ce_in``, ``we_in``, ``addr_in``
     - the ping-pong choice between the array and the detector, the pass check, and at G below 3 the 21-bit power compare into ``we_in``
     - registers, one set for each macro
     - free
   * - Doppler profiles
     - ``wd_in``
     - none, the array's best-entry register
     - unchanged
     - free
   * - Doppler profiles
     - ``rd_out``
     - the ping-pong choice ahead of the detector's entry register and the array's compare register
     - a register for each macro, the choice after it
     - free

The phasor banks' reads keep the half-select, because the requirements put
the read word in the multiplier input register in the read cycle. Each bank
has its own pin registers in the array's select stage, so that the read is
at the pins in the same cycle as before and the fixed latency holds. The
store's reads already went straight into the first bus stage, and its pin
registers take the place of the cycle that the array's load request spends
on its way to them.

The registers add two cycles to the reads of the RE buffers and both sine
tables, and one to the table and buffer writes, the bank writes and the
profile writes. The IDFT's pipeline from an issue to its operands is four
cycles, and a pass of eight REs would overwrite its tag before its total
takes it, so the tag moves to a second register with the pass's last read.
The phasor builder waits one cycle more for its table words, and the
detector two more for its profile words. An update takes five cycles more in the workload run, 65,704
against 65,699, within the 66,000 of the locked goal.

The slack of each interface's paths on r29 in the release 2.1 sign-off run
is given below, as ``scripts/sram_paths.py`` prints it from the run's timing
facts, at SS and at FF. Read setup and hold end at a register fed by a macro
output, input setup and hold at a macro input. An entry reads none where no
endpoint has its worst path through those pins. These figures rest on the
scaled SRAM views and are estimates. Release 2.2's figures are in
``runs/release_2_2.rst``.

At SS:

.. list-table::
   :header-rows: 1

   * - interface
     - macro
     - read setup
     - input setup
     - input hold
     - read hold
   * - symbol store
     - ``fakeram_256x64``
     - +161.3 (``rd_out``)
     - +56.2 (``addr_in``)
     - +44.9 (``wd_in``)
     - +241.4 (``rd_out``)
   * - RE buffers
     - ``fakeregfile_128x64``
     - +86.2 (``rdata_out``)
     - +109.1 (``wmask_in``)
     - +52.1 (``raddr_in``)
     - none
   * - IDFT sine table
     - ``fakeram7_256x32``
     - +21.6 (``rd_out``)
     - +114.3 (``wd_in``)
     - +81.8 (``wd_in``)
     - none
   * - ingress sine table
     - ``fakeram7_256x32``
     - +25.2 (``rd_out``)
     - +88.1 (``ce_in``)
     - +70.6 (``wd_in``)
     - +259.9 (``rd_out``)
   * - phasor banks
     - ``fakeram7_128x64``
     - +102.0 (``rd_out``)
     - +102.0 (``addr_in``)
     - +61.2 (``wd_in``)
     - none
   * - Doppler profiles
     - ``fakeram7_64x28``
     - +166.8 (``rd_out``)
     - +20.7 (``we_in``)
     - +66.4 (``wd_in``)
     - none

At FF:

.. list-table::
   :header-rows: 1

   * - interface
     - macro
     - read setup
     - input setup
     - input hold
     - read hold
   * - symbol store
     - ``fakeram_256x64``
     - +400.6 (``rd_out``)
     - +223.8 (``addr_in``)
     - +17.0 (``wd_in``)
     - +79.9 (``rd_out``)
   * - RE buffers
     - ``fakeregfile_128x64``
     - +399.0 (``rdata_out``)
     - +362.0 (``wmask_in``)
     - +21.2 (``wdata_in``)
     - none
   * - IDFT sine table
     - ``fakeram7_256x32``
     - +366.5 (``rd_out``)
     - +376.1 (``addr_in``)
     - +25.6 (``wd_in``)
     - none
   * - ingress sine table
     - ``fakeram7_256x32``
     - +367.7 (``rd_out``)
     - +352.7 (``ce_in``)
     - +22.1 (``wd_in``)
     - +91.7 (``rd_out``)
   * - phasor banks
     - ``fakeram7_128x64``
     - none
     - +411.7 (``addr_in``)
     - +16.3 (``wd_in``)
     - +113.1 (``rd_out``)
   * - Doppler profiles
     - ``fakeram7_64x28``
     - +462.3 (``rd_out``)
     - +323.7 (``we_in``)
     - +18.6 (``wd_in``)
     - none

SRAM timing views
-----------------

The kit gives each SRAM macro one Liberty view, characterized at 0.7 V and
25 C. Its read takes 218 ps and its setup and hold are 50 ps, whatever the
slew and load. The block is timed at SS and FF with views scaled from that
view by ``scripts/sram_views.py``. ``make sram-views`` writes them into the
build folder as ``sram_views/NAME_SS.lib`` and ``NAME_FF.lib``, beside
``NAME_TT.lib``, an unchanged copy of the kit's view, so that every timing
session of the layout, the ECO, the views and sign-off reads its corner's
view from one folder. Synthesis reads the kit's view, because a trial with
the SS views gained no slack after layout (``runs/release_2_1.rst``). Each
file names the script that wrote it. No view is committed.

The factors come from the kit's own cells at SS, TT and FF. For each table
the ratio of the corner's value to the TT value is taken at every point with
an input slew up to 80 ps and a load up to 11.52 fF, the first five points of
each index, which covers the clock slews and the read data loads that the
macro pins see in the layout. Setup and hold tables use both slews up to
80 ps. Points whose TT value is under 10 ps are left out, because a setup or
hold near zero changes sign between corners and its ratio means nothing. The
cells are DFFHQNx1_ASAP7_75t_R (clock-to-output, and setup and hold at D),
BUFx2_ASAP7_75t_R and INVx1_ASAP7_75t_R. The table gives the range of the
ratios over the rise and fall tables of each cell, with the number of points
in parentheses. It is printed by ``python3 scripts/sram_views.py --table``.

.. list-table::
   :header-rows: 1

   * - corner
     - table
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
     - factor
   * - SS
     - delay
     - 1.414 to 1.533 (50)
     - 1.305 to 1.523 (40)
     - 1.268 to 1.592 (44)
     - 1.592
   * - SS
     - transition
     - 1.507 to 1.634 (50)
     - 1.421 to 1.611 (37)
     - 1.235 to 1.622 (46)
     - 1.634
   * - SS
     - setup
     - 0.969 to 2.008 (23)
     -
     -
     - 2.008
   * - SS
     - hold
     - 1.155 to 1.551 (21)
     -
     -
     - 1.551
   * - FF
     - delay
     - 0.700 to 0.731 (50)
     - 0.709 to 0.770 (40)
     - 0.669 to 0.781 (44)
     - 0.669
   * - FF
     - transition
     - 0.685 to 0.728 (50)
     - 0.686 to 0.773 (37)
     - 0.680 to 0.839 (46)
     - 0.680
   * - FF
     - setup
     - 0.528 to 0.999 (23)
     -
     -
     - 0.999
   * - FF
     - hold
     - 0.535 to 0.985 (21)
     -
     -
     - 0.985

Each factor is the end of the spread that is pessimistic for the check that
the corner signs off:

- SS is the setup corner. The largest delay, transition and setup ratios are
  taken, because a later read, a slower edge into the read cone and a longer
  setup each cut setup slack. The largest hold ratio is taken for hold at SS.
  The large delay is optimistic for hold at SS only on SRAM read paths,
  which keep more than 240 ps of hold slack there.
- FF is the hold corner. The smallest delay and transition ratios are taken,
  because an earlier read and a sharper edge cut the hold slack of the read
  paths, and the largest setup and hold ratios, because a longer hold
  requirement cuts the hold slack of the macro inputs.

A view scales the delay tables and ``min_period`` by the delay factor, the
transition tables by the transition factor and the setup and hold tables by
their own. Power, leakage, pin capacitance and the transition limit stay
typical. The SS views give a read of 347.1 ps, a setup of 100.4 ps and a
hold of 77.6 ps, and the FF views a read of 145.8 ps, a setup of 50.0 ps and
a hold of 49.3 ps. The script stops on a factor outside 1.0 to 2.5 at SS or
0.5 to 1.0 at FF, and on any table, timing type or attribute that it cannot
scale. ``make sram-views-test`` shows both stops on the inputs in
``tests/cases/sram_views/``.

With views of their own at each corner the macros take the same 5% early and
late derate as every cell, in place of the 10% that stood in for the missing
corners. The difference between corners is already covered by the
pessimistic end of the kit's spread, and variation across the die at one
corner acts on the macros' periphery as it does on the cells. The
constraints set no derate of their own on the macros, and the sign-off
command's constraint check passes with them.

The views rest on the kit's cells, not on a characterization of the macros,
so every figure through a macro is an estimate. The chip must time the
block again with the memories' own views (``doc/integration.rst``).

Clock tree
----------

clk_core enters at the middle of the north edge. A trunk on M5 and above
reaches the centre of the band and branches to the tiers and the regions.
The tree has 47 macro clock pins at G = 3 (both ports of each RE
buffer count). Every flop and macro clock pin sees at most 380 ps of
insertion delay at SS, within a 60 ps window. The macro clock pins are sinks
of the register tree from the start and are clocked ahead of the register
mean, by the lead given below. Clock buffers are LVT. clk_ingress has its own
small tree from the west edge.

The layout is timed before the tree as the tree will leave it. Every
session before the tree gives each register clock pin the register mean
of a measured tree, each macro clock pin the mean less the measured lead,
and each clock gate an earlier arrival that grows with the reach of its
registers, fitted over a built tree. The derates of the tree's two paths
are taken as 30 ps more setup uncertainty. The clock gates are moved to
the centre of their registers before the repair, where the tree builder
will put them, so that their enable wires are as long as after the tree.
The figures and the runs that measured them stand in ``flow/config.mk``.
None of this reaches the tree builder or any session after the tree, and
the constraints and sign-off keep propagated clocks. A gate whose
registers lie far apart is not split, because the equivalence check could
not prove the copies equal to the RTL (``runs/placed_timing.rst``).

Port registers and the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The uplink-fabric blocks around Kerava-SRT build their trees to 380 ps at
SS, so the register on the far side of each port is clocked 380 ps after
the edge at the chip's root. Port registers meet a neighbour's without skew
adjustment only if they are clocked close to 380 ps themselves. Every
register on a port path of either clock (the data, ready and reset ports
and the scan chains' ends) must therefore lie from 360 to 380 ps at SS. The
upper end is the insertion cap. The lower end keeps the chip's skew across
any port within 20 ps, a third of the 60 ps window, which the derates of the
two trees and the routes between them take up.

The port budgets alone ask for less. ``scripts/neighbour_timing.tcl``
(``make neighbour-timing``) times every port group against a neighbour
register at 380 ps instead of the block's mean, and gives for each group the
range of port register latency at SS in which its setup at SS and its hold
at FF stay met when the whole tree moves by one amount. On r54, the release
2.2 layout, these ranges meet in 339.5 to 424.9 ps on clk_core and 206.4 to
413.9 ps on clk_ingress (``runs/neighbour_timing.rst``), so the window above
binds.

Only the neighbours' latency at SS is known. At TT and FF the neighbours are
assumed to scale as a tree of buffers does, by the ratios of release 2.2's
own trees (r54), whose register means at TT and FF are 0.755 and 0.618 of
the SS figure on clk_core and 0.744 and 0.601 on clk_ingress. A neighbour is
then at 286.7 and 234.8 ps on clk_core and at 282.8 and 228.5 ps on
clk_ingress. This block's own raised trees are no measure of the
neighbours, because their trunk chains scale otherwise. The neighbours'
trees are taken to see the same 5% early and late derates as the block's
own. Both are assumptions, and the chip must check them against the
neighbours' own figures (``doc/integration.rst``).

Trunk delay
~~~~~~~~~~~

On r98, the release 2.4 layout, the tree builder leaves the clk_core port
registers at about 311 ps and the clk_ingress ones at about 162 ps at SS.
Both trees are raised to the window in the part that every sink shares,
ahead of the point where the tree branches, so that internal paths keep the
added delay in their common path and lose none of it to the derates. A
chain of LVT buffers is inserted at the input of the trunk's last buffer for
clk_core, in the band north of the trunk's end, and at the input of the root
buffer at the west edge for clk_ingress, placed by ``flow/clock_tree.tcl``
from that buffer's own position. Each stage is placed one step farther north
than the one before it, although it is inserted nearer the buffer, so the
last stage drives back over the chain (about 10 um on clk_ingress, worth
about 1 ps). The chain is added after the tree is built, so that the tree
builder sees the design as without it. Built ahead of the tree (r55), the
chain changed the tree, which then spread the clk_core port registers over
14.3 ps instead of 7.9.

The chain is sized on the built tree. Stages of ``BUFx4_ASAP7_75t_L`` are
added until the port registers' mean reaches its target, and the last three
stages are then sized to come nearest it, each time on the estimate of the
placed wires. Sizing only the last two left a gap between 53.9 ps, the most
that two stages give, and 61.4 ps, the least that three give (r90). The
estimate reads the port registers later than the final extraction by an
offset that was measured once (r58), and the chain's late delay in it is
1.07 times the delay that it adds at the end. The flow stops when the chain
cannot bring the predicted mean within 5 ps of its target.

The targets for the port registers' mean at SS are 362.7 ps on clk_core and
363.0 ps on clk_ingress. They were set from the trees built on the release
netlist (r87 to r98), whose final means came out 3.2 to 4.2 ps over the
clk_core target and 5.4 to 8.4 ps over the clk_ingress one. On clk_core the
range from the earliest port register to the latest register of the tree
is 17 to 19 ps of the window's 20, because the chain moves every sink and
the latest registers lie 12 to 14 ps above the port registers' mean. On r98
the range keeps 1.8 ps to the window's lower end and 1.2 ps to the cap. The
clk_core chain has three cells (``BUFx12f_ASAP7_75t_L`` and two
``BUFx16f_ASAP7_75t_L``, 55.8 ps late in the estimate) and the clk_ingress
chain eight ``BUFx4_ASAP7_75t_L`` (215.3 ps). The ingress chain is the
longer because the ingress tree serves only its 681 registers beside the
west pins. A chain that is sized after the tree follows a tree that moves,
since a tree that comes out later gets a shorter chain. It cannot follow a
tree that comes out later than the window on its own, and it cannot narrow
the tree's own spread.

A port register that the tree leaves more than 2 ps under the port
registers' mean in the estimate is moved to the leaf net within 30 um,
behind the same clock gate, that brings it nearest the mean. Where no such
net serves, a ``BUFx12f_ASAP7_75t_L`` is put in front of its clock pin if
that brings the register nearer the mean. The cell adds about 20 ps, so it
stays out of a register that is only a few ps early. On r98 two clk_core
port registers are moved, ``u_store.g_macro[24].chip_enable`` and the scan
chain's first register ``u_parser.reg_wr_data[12]``, to the same leaf net,
which lies about 29 um from the second, and none gets a cell.

Macro clock lead
~~~~~~~~~~~~~~~~

The lead is the register mean's clock arrival minus the macros' mean. It adds
to the slack of SRAM read setup and of SRAM input hold, and it takes the same
amount from register-to-SRAM setup and from SRAM read hold. It comes from
fewer buffer stages ahead of the macros, so it shrinks with the buffers'
delay. On r54 the lead at TT is 0.75 and at FF 0.63 of the SS figure, on r29
0.71 and 0.55, and in four trial trees at four lanes these were 0.72 to 0.78 and 0.58 to 0.67
(``runs/clock_tree.rst``). A fixed lead at every corner is therefore not
possible, and the rule is set for each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - lead
     - set by
   * - SS
     - 20 to 40 ps
     - at least the SRAM input hold need and 8 ps; at most what the 60 ps window and register-to-SRAM setup leave
   * - TT
     - at least 14 ps
     - 20 ps scaled by 0.71, the smallest ratio seen
   * - FF
     - at least 11 ps
     - 20 ps scaled by 0.55, the smallest ratio seen, above the 8.3 ps that SRAM input hold needs

With the corner views the macros' checks differ by corner. At SS the setup
is 100.4 ps and the hold 77.6 ps, and at FF 50.0 and 49.3 ps. The needs come
from the sign-off slack of each kind of SRAM path on r54, the release 2.2
layout, where the lead is 30.6, 23.0 and 19.3 ps at SS, TT and FF
(``runs/release_2_2.rst``). A path whose slack is S at a lead L needs a lead
of at least L - S where the lead adds to it, and allows at most L + S where
the lead takes from it:

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - slack (ps)
     - bound on the lead at that corner (ps)
   * - SRAM read setup
     - SS
     - +88.3
     - none
   * - register-to-SRAM setup
     - SS
     - +77.1
     - at most 107.7
   * - SRAM input hold
     - SS
     - +21.8
     - at least 8.8
   * - SRAM input hold
     - TT
     - +25.9
     - none
   * - SRAM input hold
     - FF
     - +11.0
     - at least 8.3
   * - SRAM read hold
     - FF
     - +77.0
     - at most 96.3

With a register at every SRAM pin whose latency is free, the reads no longer
set the floor: the tightest read is the phasor bank's, whose fixed latency
keeps its half-select, at +88.3 ps. SRAM input hold now sets it, because a
register beside a macro reaches its pin through wire and hold buffers alone.
The SS floor of 20 ps keeps 8 ps over the 8.8 ps that input hold needs and
rounds up, and the FF floor of 11 ps keeps 2.7 ps over its 8.3 ps. The
window binds first from above: at SS the skew is 50.1 ps with 30.6 ps of
lead on r54, and a trial tree at four lanes with 39.6 ps of lead had 62.1 ps
of skew. The rule therefore keeps its figures, with SRAM input hold as the
reason for its floors. On release 2.1 read setup set the SS floor at 9.4 ps
and input hold at FF needed 0.7 ps. ``scripts/clock_report.tcl`` checks the
lead at each corner and fails outside the rule. The tree is asked for 35 ps
(``CLOCK_MACRO_LEAD_PS``). These figures rest on the scaled SRAM views and
are estimates.

Power grid
----------

The cells take their supply from M1 and M2 rails. M5 and M6 straps run over
cells and macros at a pitch of 5.4 um for each net, M7 straps at 10.8 um
carry them up to an M8 mesh at 5.4 um, and the block's supply pins are M9
straps at 10.8 um. Signals may use M7 between its straps, and M8 and M9
carry supply only.

The limit is a static drop of 2% of the supply on each rail, with the
macro powers of the requirements added to the Liberty figures. The drop is
worst at the macros, because each one draws 5 to 10 mW through the middle of
its M4 pin stripes. The macros with the most current for their size, the
two profile macros and the four RE buffers, therefore get a grid of their own
with M5 straps every 1.08 um, M6 every 2.16 um and M7 every 2.7 um, joined to
M8. The other macros have M5 straps every 2.7 um up to the core grid's M6.
