Stages redone by content
========================

The build decided what to redo from file dates alone. The flow's rules
name four hooks as prerequisites (``flow/macros.tcl``, ``flow/taps.tcl``,
``flow/pdn.tcl`` and ``flow/global_route.tcl``) and the other hooks and
``flow/config.mk`` not at all. A changed ``flow/post_cts.tcl`` therefore
left the old clock tree in place, while a fresh clone or a ``git checkout``
gave every file a new date and redid synthesis and the whole layout.

Cause
-----

Dry runs (``make -n``) on a complete build show the old rules. The
Makefile of the commit before the change, in a checkout whose files are
newer than the build, started over from synthesis, copied the new netlist
into the flow and removed ``1_synth.odb``, so every layout stage followed.
The flow's own ``finish`` target, after one file was touched, listed these
steps:

.. list-table::
   :header-rows: 1

   * - touched file
     - steps of the flow's finish target
   * - none
     - GDS merge, which the flow redoes on every call
   * - ``flow/post_cts.tcl``, ``flow/config.mk``, ``flow/floorplan.tcl``
     - GDS merge only
   * - ``flow/global_route.tcl``
     - global route onward
   * - ``flow/pdn.tcl``
     - power grid onward

Fix
---

Each stage (synthesis, floorplan, place, cts, route, finish) now keeps a
stamp in ``stamps/`` of the build folder. The stamp holds a SHA-256 digest
of each file that the stage reads first and the digest of the stamp before
it, as ``flow/stages.mk`` lists them. ``flow/stages.py`` compares the
files with the stamp before a stage runs. It keeps the stage when they
match, and otherwise removes the stamps of that stage and the ones after
it and runs the stage. The new stamp is written only when the stage's
commands have passed, and it records the files as they were when the stage
started.

The Makefile runs each layout stage through the flow's ``do-`` targets,
which skip the flow's date checks, so the stamps alone decide what runs.
The GDS merge has no such target. Its rule gets the final DEF as an old
file (``-o``), so make does not follow the dates back into the earlier
stages. Touching the kept results in order would also have worked, but it
must name every result of the flow in the order of its steps, and it
rewrites the dates of the build folder on every call.

``flow/stages.py`` also stops when a ``flow/*.tcl`` file belongs to no
stage, so that a new hook cannot go unnoticed. ``flow/picture.tcl`` is
listed as read by no stage. The list ends with the ECO stage, which reads
``flow/eco*.tcl`` and ``constraints/shift.sdc`` besides the finish results.
The runs below were made before the ECO stage was added to the Makefile.

Runs
----

Every run was ``make finish BUILD=BUILD_FOLDER NUM_CORES=4`` in a scratch
build folder, one at a time, unless the row names another command. The
first began with an empty folder, as CI's clean clone does:

.. code-block:: text

    stage synth: redo, no stamp
    stage synth: stamped after 10 s
    stage floorplan: redo, no stamp
    stage floorplan: stamped after 12 s
    stage place: redo, no stamp
    stage place: stamped after 46 s
    stage cts: redo, no stamp
    stage cts: stamped after 50 s
    stage route: redo, no stamp
    stage route: stamped after 37 s
    stage finish: redo, no stamp
    stage finish: stamped after 29 s

Its final database, DEF, SPEF and netlist are byte for byte r22's, and
``strmcmp`` finds its GDS equal to r22's. The GDS files differ only in
their time stamps. The flow's finish report is r22's, with a worst setup
slack of +10.45 ps.

With one byte added to a comment in ``flow/post_cts.tcl``:

.. code-block:: text

    stage synth: kept
    stage floorplan: kept
    stage place: kept
    stage cts: redo, flow/post_cts.tcl changed
    stage cts: stamped after 52 s
    stage route: redo, no stamp
    stage route: stamped after 43 s
    stage finish: redo, no stamp
    stage finish: stamped after 27 s

A later stage reports "no stamp" because the redo of an earlier one has
removed its stamp.

.. list-table::
   :header-rows: 1

   * - run
     - what was changed
     - stages redone
     - time
   * - 1
     - empty build folder
     - all six
     - 3 min 6 s
   * - 2
     - nothing
     - none
     - 0.9 s
   * - 3
     - every file of the checkout touched, ``flow/floorplan.tcl`` among them
     - none
     - 1.0 s
   * - 3b
     - a copy of the checkout in another folder with new dates, on the same build folder
     - none
     - 1.0 s
   * - 4
     - a comment in ``flow/post_cts.tcl``, one byte
     - cts, route, finish
     - 2 min 2 s
   * - 5
     - that byte taken out again
     - cts, route, finish
     - 2 min 12 s
   * - 6
     - a comment in ``constraints/func.sdc``, one byte
     - synthesis started and was stopped
     - 2 s
   * - 7
     - that byte taken out again
     - all six
     - 2 min 55 s
   * - 8, 9
     - a comment in ``flow/config.mk``, then taken out, with ``make floorplan``
     - floorplan, each time
     - 12 s, 13 s
   * - 10
     - nothing after run 9
     - place, cts, route, finish
     - 2 min 41 s

Taking a change out again is a change of content too, so run 5 redid the
same three stages as run 4. In run 6 the synthesis process was ended by its
process id once synthesis had started. Make stopped with an error, no
stamp was left, and run 7 therefore redid every stage although the file
was back to its committed content. Each layout of runs 5, 7 and 10 is r22's
byte for byte again.

``make ci CI_STEPS="synth finish equiv"`` on the complete build passed the
three steps in 23 s, with every stage kept and the equivalence of the final
netlist proved.

A file ``flow/extra_hook.tcl`` that no stage lists stopped the build at
once:

.. code-block:: text

    stages: flow/extra_hook.tcl belongs to no stage, list it in flow/stages.mk
    make: *** [Makefile:26: synth] Error 1

A file ``flow/eco_trial.tcl`` was taken as an ECO input and redid nothing.

ECO stage
---------

Once the ECO stage was in the Makefile (commit ``25c6663`` with the edits
of ``flow/eco_hold.tcl`` at that time), ``make eco BUILD=BUILD_FOLDER``
ran on an empty scratch folder with the flow's default of 8 threads. It
redid all seven stages in 9 min 31 s, and the ECO stage took 383 s of it,
most of that in the sign-off command's extraction and the six timing
sessions. Its base and ECO DEF files are byte for byte those of the main
build folder. Two further runs on the same folder:

.. list-table::
   :header-rows: 1

   * - run
     - what was changed
     - stages redone
     - time
   * - e1
     - nothing
     - none
     - 1.3 s
   * - e2
     - a space at the end of the first line of ``flow/eco_hold.tcl``
     - eco
     - 6 min 24 s

.. code-block:: text

    stage finish: kept
    stage eco: redo, flow/eco_hold.tcl changed
    stage eco: stamped after 383 s

The ECO DEF of run e2 equals that of the first run byte for byte.

Not checked
-----------

A change to an RTL file was not run, and it goes through the same
synthesis stage as ``constraints/func.sdc``. ``make signoff`` and the whole
``make ci`` were not run. Their stage targets are the ones run here. A
build folder from before this change has no stamps, so its first
``make finish`` redoes every stage once.
