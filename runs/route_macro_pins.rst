Router violations at the macro pins
===================================

Every router violation of the first routed runs lay at a macro edge. Two
causes were found, and each was cured in the macro placement
(``flow/macros.tcl``).

RE buffer pins
--------------

The first route left 448 violations, all within 0.1 um of the east edge of
the four RE buffers (M4 spacing, end-of-line spacing and shorts to VDD and
VSS). The register file's M4 obstruction stops 0.1 um inside its edges, while
its M4 supply pins run to 0.048 um from them. The router reached each pin
with a via from the nearest M5 track, which lay 2 nm inside the pin's inner
edge, and the via's M4 patch (0.046 um long) ran into that gap against the
end of a supply pin.

A first attempt closed the gap with a routing obstruction. Obstructions count
as metal, so every wire ending on a pin now broke spacing to it, and the
count rose to 3,897. It was taken out again. The fix that held puts the RE
buffers' pin edge on an M5 track, so that the nearest via stays on the pin.

Stacked store macros
--------------------

With the RE buffers clean, 22 violations remained, two in each store column,
at the seam between its two macros. The lower macro's edge pin lies 0.048 um
from the macro above, whose obstruction counts as wide metal and needs
0.072 um. A gap of one track pitch (0.048 um) moved the pin wires clear, but
the two obstructions then faced each other 0.048 um apart and gave 28
violations. A gap of two track pitches (0.096 um) clears both, keeps the
upper macro's pins on their tracks and takes 0.19 um from the band.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
   * - r1
     - first route
     - 448, at the RE buffers' pins
   * - r2
     - routing obstruction in the RE buffers' edge gap
     - 3,897, at the same edges
   * - r7
     - RE buffers' pin edge on an M5 track
     - 22, at the store column seams
   * - r8
     - 0.048 um between stacked store macros
     - 28, between the stacked macros
   * - r9 to r13
     - 0.096 um between stacked store macros
     - 0

The count is the router's own after its last round. The sign-off routing
check, DRC and LVS have not been run on these layouts.
