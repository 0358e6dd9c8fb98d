Update deadline below three lanes
=================================

These runs decided how the block chooses its updates at one and two lanes
(design review S6). They are testbench runs of ``make throughput``: four UEs
on four ports, 512 REs a block, UE-by-UE order and one occasion every
352,500 core cycles (250 us), for occasions 200 to 211. The built design has
four lanes, where none of this logic exists, so its netlist and layout are
unchanged. Synthesis at four lanes gives a netlist byte for byte equal to
the one that r19 signed off.

Without the deadline every update runs. At one lane the writes of a UE then
wait behind its queued update, and the block takes one occasion every
792,800 cycles (562 us). At two lanes the lag grows by about 47,000 cycles
an occasion. The deadline drops a queued update once it can no longer end
before its UE's next occasion is due. Taken in queue order, the remaining
updates starved UE 1 at one lane, because every update of UE 0 ran across
UE 1's deadline. The least recently updated UE's update now starts first.

.. list-table::
   :header-rows: 1

   * - design
     - run
     - largest lag (cycles)
     - reports
     - worst run of occasions without a report
     - result
   * - no deadline
     - ``throughput_g1``
     - at least 3,019,489
     - 27
     - not reached
     - fails on the lag from occasion 201
   * - no deadline
     - ``throughput_g2``
     - 616,433
     - 48
     - 0
     - fails on the lag growth from occasion 203
   * - deadline, queue order
     - ``throughput_g1``
     - 230,895
     - 20
     - 12 (UE 1 never updated)
     - fails on the update window
   * - deadline, least recently updated first
     - ``throughput_g1``
     - 230,895
     - 20
     - 2
     - passes
   * - deadline, least recently updated first
     - ``throughput_g2``
     - 230,895
     - 42
     - 1
     - passes

Every report of every run equals the reference model's, run with the
updates that the block dropped. The lag of 230,895 cycles is the same as at
four lanes, where every update runs, so no store write waits for an update.

Not checked: a stream whose occasions come closer than 250 us still makes
store writes wait at one and two lanes, as the specification states, and no
run covers it. The paced load was run only in UE-by-UE order. The one-lane
design was synthesized only with the queue-order variant (56,553 cells),
and no design below four lanes was taken through the layout flow.
