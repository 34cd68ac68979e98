Power 03: scan chains by clock leaf, and smaller leaf buffers
=============================================================

Release 2.1's layout carries 3,065 buffers and hold cells on scan paths (260.5 um2, "Cells 01"), most of them on links between two flip-flops that hang on different leaf buffers of the tree, whose skew the hold repair pads. The chains are stitched after global placement, before any tree exists, so neighbours in a chain share a leaf only by chance.

The change
----------

``flow/scan_order.tcl`` runs in the clock tree stage, after the tree is built and before its repair (``SCAN_ORDER_LEAF``). It groups the scan flip-flops by the net on their clock pin, keeps the 16 west-to-east strips of the stitch by filling the chains with whole leaf groups in the order of their centres (a group is split only at a chain boundary), climbs each chain's west half and comes back down its east half group by group, and takes the flip-flops of a group nearest first. It relinks every scan input, removes the cells that fed only the old links, and writes the chain file that the scan shift simulation reads. The spare flip-flops stay in the chains, and the chains stay balanced within one flip-flop. The same trial (t6) also added the strap pairs at the row ends of review finding H2 and the spare groups of H4.

.. code-block:: text

   Scan order: 13989 flip-flops on 619 leaf nets
   Scan order: leaf-net changes along the chains 5479 before, 617 after
   Scan order: 16 chains of 874 to 875 flip-flops

Trial t7 then limited the tree builder to buffers up to ``BUFx12f`` (from ``BUFx4`` to ``BUFx24``), because release 2.1's ``BUFx16f`` and ``BUFx24`` leaves draw the most of the clock group.

Results
-------

=====  ======================  ==========  ================  =============  ================  =============
Trial  Setup SS, hold FF (ps)  Area (um2)  Scan cells (um2)  Workload (mW)  Clock group (mW)  Port timing
=====  ======================  ==========  ================  =============  ================  =============
t4     +28.9, +8.3             13,891      n/a               58.99          9.80              not run
t6     +17.9, +6.9             13,556      90.7              58.84          10.33             pass, 24.1 ps
t7     +30.4, +7.1             13,751      n/a               58.87          9.50              pass, 25.1 ps
=====  ======================  ==========  ================  =============  ================  =============

The order cut the scan paths' cells from 3,065 (260.5 um2) in release 2.1 to 972 (90.7 um2), and the ``hold`` cells from 4,191 to 2,172. t6's cell area of 13,556 um2 is 2.5% under release 2.1's 13,905 um2, under the target of 13,627 um2. The power barely moved. Hold cells on scan links draw little ("Power 01"), and the sequential group rose from 25.5 to 26.0 mW, a change whose cause was not traced.

The smaller leaves took the clock group from 10.33 to 9.50 mW, but t7's post-route optimization added 7,453 repair buffers against t6's 4,394, so its area rose to 13,751 um2 and its power stayed. The repair's count moves this much between two draws that differ only in the tree, so the leaf list was judged by the clock group alone, and kept for the next trials.

Port timing (``flow/port_timing.tcl``, neighbours at 380 ps, slow corner) passed on both, with the worst input at 24.1 and 25.1 ps.

Not covered: each figure is one draw of placement. The scan shift simulation of the reordered chains ran in the release run only.
