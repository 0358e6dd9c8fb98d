Lane count from the cell counts
===============================

The lane count G was set from a synthesis of the whole design at each
candidate value, on the same RTL (commit ``5ae5237``), at the slow corner with
every register kept. You can repeat it with ``make synth LANES=3
BUILD=build/lanes_cmp3`` and ``make synth LANES=4 BUILD=build/lanes_cmp4``.

.. list-table::
   :header-rows: 1

   * - G
     - cells
     - registers
     - area (um2, macros included)
     - MAC cycles per update
   * - 3
     - 62,661
     - 19,181
     - 35,408
     - 65,536
   * - 4
     - 67,909
     - 20,180
     - 36,545
     - 49,152

A lane with its share of the selector and maximum costs about 5,250 cells.
G = 4 comes nearest the planned 82,000 cells, so it is the built value. The
first synthesis at G = 3 on an earlier RTL snapshot (``runs/cells_lanes3.rst``)
gave 58,983 cells, and the retiming of the IDFT and despreader since then
added about 3,700. Neither value was padded or cut to reach the size.

G = 4 adds a 44th macro (the fourth phasor bank) and a 48th macro clock pin
to the tree, and shortens an update from 65,699 to 49,315 cycles in the
workload run.
