Power grid and IR drop
======================

Cause
-----

Sign-off on r11 read a static drop of 9.86% on VDD and 9.59% on VSS, against
the specification's 2%. The worst points were the two profile macros, then
the store macros and the RE buffers. The standard cells away from the macros
dropped about 2 mV.

The macros draw 5.4 to 10.2 mW each at the typical corner (the
specification's macro power plus the Liberty figures), 326 mW of the block's
357 mW. The analysis feeds each macro's current into the middle of its M4 pin
stripes. In the r11 grid that current went up M5 straps to the core grid's M6
and then sideways along M6, because the core grid joined M6 to M8 only through
stacked vias on its own M5 straps, and those stop at each macro's halo. A
profile macro is 6 um tall, so one or two M6 straps carried its whole current
out to the nearest core M5 strap.

The same stacked vias caused the 429 M6.W.2 markers. Each stack from a 0.12 um
M5 strap to a 1.6 um M8 strap left an M6 pad 1.54 um tall on a horizontal
layer, where the deck allows at most 640 nm across the preferred direction.

Fix
---

``flow/pdn.tcl`` now has M7 straps (0.544 um, 10.8 um pitch for each net), so
every strap crossing is a single via array: M5 to M6, M6 to M7 and M7 to M8.
M8 straps are 1.2 um wide at 5.4 um, so that both nets cross even a profile
macro. The profile macros and the RE buffers, which draw the most current for
their size, get a grid of their own with M5 straps every 1.08 um, M6 every
2.16 um and M7 every 2.7 um, joined to M8. The other macros keep M5 straps
every 2.7 um. M7 straps take about 12% of the M7 tracks.

Designs were compared with ``scripts/ir_estimate.tcl`` (``make ir-estimate``).
It takes the database, rebuilds the grid from a grid script, loads the macros
and cells with the powers of the r11 sign-off run and solves each net in about
a second. On r17, whose grid is r11's, it read 9.84% and 68.9 mV at the same
profile macro where sign-off read 9.86% and 69.0 mV, and it failed there. The
figures are estimates, because the macros have typical views only.

.. list-table::
   :header-rows: 1

   * - grid (on the r17 placement)
     - profile
     - RE buffer
     - phasor bank
     - store
     - worst, VDD
   * - r11 grid, M5 to M8 stacks
     - 68.9 mV
     - 38.5 mV
     - 20.6 mV
     - 53.1 mV
     - 9.84%
   * - M7 straps at 10.8 um
     - 27.5 mV
     - 19.9 mV
     - 8.6 mV
     - 6.8 mV
     - 3.9%
   * - and dense macro grids
     - 4.2 mV
     - 6.4 mV
     - 8.6 mV
     - 6.8 mV
     - 1.23%
   * - and M8 at 5.4 um (r18)
     - 4.0 mV
     - 4.0 mV
     - 8.1 mV
     - 4.9 mV
     - 1.16%

Without the denser M8, the VSS straps missed one profile macro, which then
dropped 45.6 mV on VSS. The routed r18 read 1.15% on VDD and 0.98% on VSS in
the estimate, both at a phasor bank.

Sign-off's own IR check, with the powers of each run's workload, read 1.35%
on VDD (9.44 mV at a clock buffer on the south edge, at 70.2, 3.51 um) and
0.93% on VSS (6.51 mV at the profile macro ``u_array.u_profile_0``) on r18,
and the same figures on r19 (``runs/signoff_r19.rst``). Both rest on the
macros' stated powers and are estimates.
