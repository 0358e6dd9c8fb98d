Scan chain ending on a synchronizer
===================================

The whole sign-off on r20 failed one item of ``crossings``. Chain 7, on
clk_ingress, ended on the first stage of a pointer synchronizer, which then
drove ``scan_out[7]`` as well as its second stage::

  FAIL  crossings    6 of 7 items passed
        fail synchroniser/u_ingress_fifo.rd_cleared: u_ingress_fifo.rd_gray[3] to
        u_ingress_fifo.u_sync_to_ingress.stage[3]: stage 1 of 2 must feed one flip-flop
        of its own clock and nothing else, and feeds scan_out[7], u_ingress_fifo.u_sync_to_ingress.q[3]

The stitch swaps a first stage at a chain's end with the flop before it.
The placement of r20, new with the parser change, ordered chain 7 so that
``stage[5]`` and ``stage[3]`` came last, and the swap left a first stage at
the end. r19 had passed the same check.

Fix in the stitch (r21)
-----------------------

The stitch was changed to move the chain's last ordinary flop behind the
trailing first stages. The change is in the netlist before global
placement, so the whole placement moved (HPWL +2%), and the tree builder,
with the same settings, built a different tree:

.. list-table::
   :header-rows: 1

   * - run
     - clock buffers
     - tree levels
     - clk_core insertion at SS (ps)
     - clk_ingress insertion at SS (ps)
     - sign-off hold at FF (ps)
   * - r20
     - 1,358
     - 7 to 10
     - 263.2 to 311.7
     - 165.2 to 171.6
     - +4.3
   * - r21
     - 3,066
     - 10 to 14
     - 318.4 to 371.5
     - 227.5 to 239.4
     - -5.7

r21's leaf clusters held 5 to 10 registers against r20's 20 to 26, with a
sharper slew at the registers (31.3 ps against 41.8 ps in the tree
builder's estimate). A slew aim of 45 or 60 ps, or a load ratio of 0.8,
given to the tree builder on both placements, made r20's tree worse too
(1,927 to 2,562 buffers, up to 392 ps), so the tree settings were left as
they are. r21 also missed hold at FF by 5.7 ps on a scan link
(``u_store.g_group[7].stage_one_register[139]`` to ``u_idft.pass[3]``/SI).

Fix after the tree (r22)
------------------------

The stitch was restored, and ``flow/post_cts.tcl`` now walks each chain
back from its ``scan_out`` port after the tree is built. Where first stages
end a chain, it moves the chain's last ordinary flop behind them by
reconnecting three pins. No cell moves, so the placement and the tree are
r20's, and the timing repair that follows sees the new links::

  post cts: u_ingress_fifo.u_sync_to_ingress.q\[4\]$_DFF_P_ moved to the end of the chain at scan_out[7], behind u_ingress_fifo.u_sync_to_ingress.stage\[3\]$_DFF_P_
  post cts: 1 chain ends moved off synchronizer first stages

The tree of r22 is r20's (1,358 buffers), and ``scripts/clock_report.tcl``
gives 263.2 to 313.3 ps at SS with 50.1 ps of skew. The scan shift
simulation and the whole sign-off on r22 are in ``runs/signoff_r22.rst``.

The tree builder's sensitivity to placement stays open: a change ahead of
placement can cost 60 ps of insertion with the same settings.
