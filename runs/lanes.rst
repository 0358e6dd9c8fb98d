Lane count from the cell counts
===============================

The plan puts the design at about 82,000 cells as placed, with 43 SRAM
macros and G = 3. Releases 1.0 and 1.1 were built at four lanes, chosen when
a synthesis of the frozen RTL (commit ``5ae5237``) gave 62,661 cells at three
lanes and 67,909 at four, and four came nearer 82,000. That comparison set
synthesized cells against a placed figure. Scan, placement, the clock tree
and the repairs then added 18,017 cells at four lanes. Release 2.0 is built
at the planned three lanes, and the table compares the placed counts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, G = 4
     - release 2.0, G = 3
   * - cells synthesized
     - 67,623 (sign-off, r23)
     - 62,338 (sign-off, r28; synthesis itself counts 62,381)
   * - cells placed, without taps and fill
     - 85,640 (sign-off, r23)
     - 77,375 (``scripts/check_cells.tcl`` on r28 with its two ECO cells, commit ``6c02bac``)
   * - cells added after synthesis
     - 18,017
     - 15,037
   * - SRAM macros
     - 44
     - 43
   * - MAC cycles per update
     - 49,152
     - 65,536
   * - update cycles, workload run
     - 49,315 (sign-off bench, r23)
     - 65,699 (sign-off bench, 0e2825e)

Three lanes land further from 82,000 than four did: 4,625 cells under it
(5.6%), against 3,640 over it (4.4%). With the flow of release 1.1 the same
netlist placed 80,312 cells (r26 before its ECO, 2.1% under). The release 2.0 flow estimates
wires from the extraction rules (``runs/flow_timing.rst``), and its repairs
need 2,862 fewer hold buffers, nearly all of the 2,939 cells between the
two. No logic is added or removed to reach a size, and the build
stays at the planned three lanes with its 43 macros.

You can repeat the synthesis with ``make synth``, or at another count with
``make synth LANES=4 BUILD=build/lanes4``. A lane with its share of the
selector and maximum costs about 5,250 cells in synthesis.
