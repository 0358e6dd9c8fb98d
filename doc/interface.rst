Kerava-SRT interface
====================

This document gives everything that is seen at the ports of ``kerava_srt``,
fully enough to verify the block from. The arithmetic behind the reported
figures is in ``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - side
     - function
   * - clk_core
     - 1
     - in
     -
     - north
     - core clock, 1.41 GHz
   * - rst_core_n
     - 1
     - in
     - async
     - north
     - core reset, active low
   * - timestamp
     - 32
     - in
     - clk_core
     - north
     - occasion timestamp, latched at an occasion's first block
   * - clk_ingress
     - 1
     - in
     -
     - west
     - ingress clock, 491.52 MHz, asynchronous to clk_core
   * - rst_ingress_n
     - 1
     - in
     - async
     - west
     - ingress reset, active low, shared with the stream source
   * - s_axis_tdata
     - 64
     - in
     - clk_ingress
     - west
     - ingress stream data
   * - s_axis_tvalid
     - 1
     - in
     - clk_ingress
     - west
     - ingress stream valid
   * - s_axis_tlast
     - 1
     - in
     - clk_ingress
     - west
     - last beat of a packet
   * - s_axis_tready
     - 1
     - out
     - clk_ingress
     - west
     - ingress stream ready
   * - m_axis_tdata
     - 64
     - out
     - clk_core
     - east
     - report stream data
   * - m_axis_tvalid
     - 1
     - out
     - clk_core
     - east
     - report stream valid
   * - m_axis_tlast
     - 1
     - out
     - clk_core
     - east
     - last beat of a report
   * - m_axis_tready
     - 1
     - in
     - clk_core
     - east
     - report stream ready
   * - scan_en
     - 1
     - in
     - clk_core, clk_ingress
     - south
     - scan shift enable, 0 in func
   * - test_mode
     - 1
     - in
     - static
     - south
     - forces clock gates open and bypasses the reset synchronizers, 0 in func
   * - scan_in
     - 8
     - in
     - clk_core, clk_ingress
     - south
     - scan chain inputs, chain 7 on clk_ingress
   * - scan_out
     - 8
     - out
     - clk_core, clk_ingress
     - south
     - scan chain outputs, chain 7 on clk_ingress

Both streams follow AXI4-Stream: a beat transfers in a cycle with valid and
ready high, valid does not wait for ready, and data and last hold while valid
is high and ready is low.

Ingress packets
---------------

The header's ``tdata[63:60]`` gives the type. Bits that are not listed are
ignored.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - header fields
     - payload beat j
   * - 1
     - SRS block
     - [57:56] UE, [55:54] port, [53:38] occasion, [37:28] M (0 means 512)
     - RE 2j in [31:0], RE 2j+1 in [63:32], each ``{Q[31:16], I[15:0]}``
   * - 2
     - register write
     - none
     - [47:40] address, [31:0] data; 1 to 8 beats
   * - 3
     - ingress sine table load
     - none
     - entry 2j in [31:0], entry 2j+1 in [63:32], each ``{S[31:16], C[15:0]}``; 128 beats
   * - 4
     - IDFT sine table load
     - none
     - as type 3

A block has exactly M/2 payload beats, with M even from 8 to 512. The
register map is in the specification.

Report packets
--------------

Each update that runs gives one report of five beats, with tlast on beat 4.
At G = 3 and 4 reports leave in the order that the update queue takes their
occasions (see the specification, Occasions and valid bits).
At G below 3 the waiting update of the least recently updated UE starts
first, and an update that waits past its deadline is dropped and gives no
report (see the specification, Update deadline at G below 3).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [63:60]
     - type, 1
   * - 0
     - [59:58]
     - UE
   * - 0
     - [57:54]
     - ports valid in the updated occasion, bit p for port p
   * - 0
     - [53]
     - detected
   * - 0
     - [52]
     - re-centred
   * - 0
     - [51:36]
     - occasion number
   * - 0
     - [31:0]
     - timestamp latched at the occasion's first block
   * - 1
     - [56:32]
     - arrival A after the update, 2^-16 bin
   * - 1
     - [23:0]
     - rate V after the update, signed, 2^-16 bin per occasion
   * - 2
     - [62:56]
     - Doppler hypothesis of the peak, 0 to 95
   * - 2
     - [53:48]
     - peak window index wp
   * - 2
     - [45:40]
     - first-path window index wf
   * - 2
     - [20:0]
     - peak power, packed
   * - 3
     - [59:42]
     - cycles from the update's start to the detector's result
   * - 3
     - [41:21]
     - first-path power, packed
   * - 3
     - [20:0]
     - noise floor, packed
   * - 4
     - [31:16]
     - cut packets since the core reset, saturating
   * - 4
     - [15:0]
     - dropped packets since the core reset, saturating

Every bit that is not listed is 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - seen at the ports
   * - rst_ingress_n low
     - s_axis_tready low within 3 clk_ingress cycles; the packet in progress at the parser, from the cycle that its header reaches the parser, and while it waits there, to its last beat, is counted as cut, not as dropped; reports continue
   * - rst_core_n low
     - s_axis_tready low within 3 clk_ingress cycles; m_axis_tvalid low within 4 clk_core cycles; a packet cut by it is not counted
   * - both resets high again
     - s_axis_tready high within 24 clk_ingress cycles; after rst_core_n alone, the rest of a cut packet is accepted and discarded up to its last beat

Each reset must be held for at least 16 clk_ingress cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - symbol store macro
     - operand load and a read-modify-write
     - the load goes first, the write follows
   * - symbol store slot
     - an update of UE u and a write of UE u's next occasion
     - the write waits until the update ends. At G below 3 a waiting update is dropped at its deadline, and the write goes on.
   * - Doppler array
     - updates of several UEs
     - they start in the order that the update queue takes their occasions. At G below 3 the least recently updated UE's update starts first, and one that waits past its deadline is dropped.
   * - configuration registers
     - a configuration packet and earlier blocks or updates
     - the packet waits until the pipeline is idle
   * - RE buffer half
     - despreader and IDFT
     - each half has one owner, handed over when a block is complete or consumed
   * - ingress sine table
     - despreader and phasor builder
     - the builder has priority; blocks wait at the parser while it runs
   * - sine table load
     - a table load and a running IDFT or update
     - the packet waits until the pipeline is idle, then the banks are rebuilt
   * - phasor bank
     - phasor builder and lane
     - written only between updates or passes
   * - profile macro
     - array and detector
     - ping-pong; the array waits if the scan is not done
   * - track state
     - track update and an occasion's ramp latch
     - the ramp is latched at the occasion's first block; a re-centring applies from the first occasion whose ramp is latched after the track write
   * - occasion
     - a block of a closed occasion
     - the block is late and dropped
