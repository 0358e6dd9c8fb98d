Abstract and GDS against the layout
===================================

``check_views.tcl`` reads the abstract back with the kit's LEF files and
checks that the supply pins lie on M9 alone, that no signal pin lies above
M7, that M1 to M8 are blocked over the whole outline and M9 is not, and that
the GDS top cell spans the abstract's outline. It does not look at the
layout the abstract was written from. ``make views`` therefore also runs
``scripts/check_abstract.tcl``, which reads the final DEF and holds the
abstract and the GDS to it:

- Every pin of the layout, signal and supply, is in the abstract with the
  same use, direction, layers and rectangles, and the abstract has no other
  pin.
- The abstract's SIZE equals the die and its origin is the die's lower left
  corner.
- Every routing layer that carries signal wires, supply wires, vias, cell or
  macro shapes or pins is blocked over the whole die apart from the pins,
  unless all its shapes lie inside the abstract's supply pins, as on M9.
- The GDS has the die area, every pin rectangle of the layout on the pin
  layer of the kit's layer map and no other, and a label for every pin
  inside one of its rectangles.

The layers, pins and cells are found by query, so the check follows a
rebuilt layout. The pin and obstruction statements are also counted in the
LEF text, because the LEF reader only warns on a statement that it cannot
read.

Run on the hand-off views
-------------------------

The check was written on the layout r20 and passed there. The run below is
``make views`` on the final layout r22 in ``build/kerava_srt``, which runs it
as::

    DESIGN=build/kerava_srt/results/asap7/kerava_srt/base/6_final.def \
      LEF=build/kerava_srt/views/kerava_srt.lef GDS=build/kerava_srt/views/kerava_srt.gds \
      openroad -no_init -exit -threads 1 scripts/check_abstract.tcl

It passed in 28 s:

.. code-block:: text

   abstract check: read 6_final.def, die 309.420 x 208.440 um
   abstract check: outline equals the die
   abstract check: 190 layout pins, 190 abstract pins, 190 equal in type, direction and shape
   abstract check: 264 cell and macro masters, shapes on M6 M5 M4 M3 M2 M1 M7 M8 M9

   layer  layout shapes              pins obstructions     open_um2  verdict
   M1     cell,signal,supply            0            1          0.0  blocked
   M2     cell,signal,supply            0            1          0.0  blocked
   M3     cell,signal,supply            0            1          0.0  blocked
   M4     cell,pin,signal,supply      136            1          0.0  blocked
   M5     pin,signal,supply            52            1          0.0  blocked
   M6     signal,supply                 0            1          0.0  blocked
   M7     signal,supply                 0            1          0.0  blocked
   M8     supply                        0            1          0.0  blocked
   M9     pin,supply                   56            0      46398.3  supply pins only
   Pad                                  0            0      64495.5  open, unused

   abstract check: GDS has 244 pin shapes and 190 labels for 244 layout pin shapes
   check abstract: pass

The signal wires use M1 to M7, the supply rails and straps M1 to M3 and M5
to M9 with vias through M4, and the cells and macros M1 to M4. Each of M1 to
M8 has one obstruction over the whole die. On M9 every supply shape lies
inside the 56 supply pin straps, which leave 46,398 of the die's 64,496 um2
open.

Runs on bad inputs
------------------

A scratch copy of the abstract had ``m_axis_tdata[0]`` moved 1 um north and
the M6 obstruction deleted. A scratch copy of the GDS had the M5 pin
rectangle of ``clk_core`` deleted. Each was checked with the same command
and its own ``LEF`` or ``GDS``, and each failed with exit code 1 in 29 s:

.. code-block:: text

   FAIL: pin m_axis_tdata[0] differs: layout shapes missing in the abstract {{M4 309.336 84.576 309.420 84.600}}, abstract shapes not in the layout {{M4 309.336 85.576 309.420 85.600}}
   FAIL: M6 carries signal, supply shapes but the abstract has no obstruction on it
   M6     signal,supply                 0            0      64495.5  no obstruction
   check abstract: 2 failures

   FAIL: 1 pin shapes of the layout are missing in the GDS, first {M5 154.704 208.248 154.728 208.440}
   check abstract: 1 failures

Not checked
-----------

- Cut layers. The abstract blocks no via layer, and the metal obstructions
  above and below keep chip vias away.
- The GDS beyond its pins, labels and die area. The layout's other shapes
  are left to the DRC and LVS of sign-off.
- Polygon pins and obstructions, which neither view holds now. A polygon in
  the abstract fails the check.
