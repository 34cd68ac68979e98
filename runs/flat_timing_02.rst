Flat timing 02: drivers named where parasitics are short
=========================================================

The flat timing, the DEF annotation at the end of ``make flat-timing`` and the path classes share one check of the parasitic annotation (``flow/parasitic_annotation.tcl``). It reads the report of ``report_parasitic_annotation -report_unannotated`` and fails when a driver with a load has no parasitics, or when a driver has parasitics on only part of its net. Until now it took every line of the report's second section for a driver. Once loads were listed there the count no longer matched, and the check failed on the count instead of naming the drivers. On the flow's own DEF it stopped with this line, which names no net:

.. code-block:: text

   DEF annotation: FAIL, parasitic annotation: the report counts 5687 partial drivers and lists 59924

OpenSTA and OpenROAD list each partially annotated driver one space in, and under it, two spaces in, every load that the parasitics leave out. The 59,924 lines are 5,687 drivers and 54,237 loads. The layout tool lists the drivers alone, unsorted. The check now reads both forms, and it fails with a message that names the first ten drivers of each kind, sorted, with the total count of each. As before, it fails on a report that it cannot read (a count that differs from the list, a line that fits neither section, or a missing section), and it now also fails on a load before any driver and on a driver listed twice. ``make flat-timing`` writes every driver that is short of parasitics to ``unannotated_<mode>_<corner>.txt`` before the check fails, so the whole list is kept.

The layout and the views were built from ``75f8290``, and the check was run from the working tree on top of it.

The flow's DEF
--------------

The DEF annotation session was run on ``build/pnr/final.def``, a copy of ``6_final.def``, with the hand-off SPEF, the kit's LEFs, the TT libraries and the SRAM views, as the record Flat timing 01 describes under Names in the SPEF and the DEF. It fails and names the drivers:

.. code-block:: text

   DEF annotation: FAIL, parasitic annotation: 78305 of the 79754 drivers without parasitics have a load, and 5687 drivers have parasitics on part of their net
   DEF annotation: FAIL, loaded and without parasitics, the first 10 of 78305 drivers: g_lane\[0\].u_lane/_18304_/Y, g_lane\[0\].u_lane/_18305_/Y, g_lane\[0\].u_lane/_18306_/Y, g_lane\[0\].u_lane/_18309_/Y, g_lane\[0\].u_lane/_18310_/Y, g_lane\[0\].u_lane/_18311_/Y, g_lane\[0\].u_lane/_18313_/Y, g_lane\[0\].u_lane/_18314_/Y, g_lane\[0\].u_lane/_18316_/Y, g_lane\[0\].u_lane/_18317_/Y
   DEF annotation: FAIL, parasitics on part of their net, the first 10 of 5687 drivers, with 54237 loads left out: _11187_/Y to g_lane\[0\].u_lane/_18785_/B and 1 more, _11190_/Y to g_lane\[0\].u_lane/_18799_/A and 2 more, _11197_/Y to g_lane\[0\].u_lane/_18824_/A and 1 more, _11198_/Y to g_lane\[0\].u_lane/_18822_/B and 2 more, _11208_/Y to g_lane\[0\].u_lane/_18650_/A2 and 7 more, _11213_/Y to g_lane\[0\].u_lane/_18684_/A and 1 more, _11217_/Y to g_lane\[0\].u_lane/_18861_/B and 1 more, _11218_/Y to g_lane\[0\].u_lane/_31088_/B2 and 7 more, _11466_/Y to g_lane\[0\].u_lane/input_a\[43\]$_DFF_P_/D, _11471_/Y to g_lane\[0\].u_lane/input_a\[44\]$_DFF_P_/D
   DEF annotation: FAIL, check that the SPEF was extracted from this layout and that its net and pin names match the design's

The names show the cause at once. Every driver named in the first kind lies inside a lane, and so does every load named in the second. Each has a bare ``/`` inside its instance name (``g_lane\[0\].u_lane/_18304_``), which OpenROAD keeps as written in the DEF and cannot reach from the SPEF. Of the 5,687 partially annotated drivers, 4,103 sit at the top, where their nets are found, and 53,708 of the 54,237 loads left out lie inside the lanes. The remaining 1,449 drivers without parasitics have no load, as on the hand-off DEF.

To read the flow's DEF yourself, start ``flow/views/def_annotation.tcl`` in ``openroad`` with the environment that ``make flat-timing`` gives it and ``DEF_ANNOTATION_DEF`` set to ``build/pnr/final.def``. The target has no variable that selects the DEF.

The path classes read the same DEF and SPEF (``PATH_CLASSES_DEF`` and ``PATH_CLASSES_SPEF``, func at the slow corner) and fail with the same counts. The layout tool's report lists no loads, so only the drivers are named:

.. code-block:: text

   Path classes: FAIL, parasitics on part of their net, the first 10 of 5687 drivers: _11187_/Y, _11190_/Y, _11197_/Y, _11198_/Y, _11208_/Y, _11213_/Y, _11217_/Y, _11218_/Y, _11466_/Y, _11471_/Y

The hand-off SPEF with the 40 nets ``g_lane[2].u_lane/_00001_`` to ``_00040_`` removed, the failing input of Flat timing 01, gives this in flat timing at SS in the functional mode:

.. code-block:: text

   Flat timing: ss func FAIL, parasitic annotation: 40 of the 1489 drivers without parasitics have a load, and 0 drivers have parasitics on part of their net
   Flat timing: ss func FAIL, loaded and without parasitics, the first 10 of 40 drivers: g_lane\[2\].u_lane\/block_pass\[7\]\[0\]$_DFF_P_/QN, ...

The hand-off views
------------------

On the hand-off DEF the DEF annotation passes as before:

.. code-block:: text

   DEF annotation: 1449 drivers without parasitics, 0 of them with a load, 0 with parasitics on part of their net
   DEF annotation: PASS

The nine flat-timing sessions pass with the slack of Flat timing 01 in every mode and at every corner, and each writes the same list of 1,449 unconnected drivers as before. The nine path-class sessions on the routed database pass with the figures of the clock report:

.. code-block:: text

   Path classes: parasitics on every loaded net, 1449 unconnected drivers without
   Path classes: func slow worst setup 13.8 ps, in res in
   Path classes: func slow worst hold 20.4 ps, in scan chain
   Path classes: func slow PASS

=======================================  =========================================================  ==========================================
Input                                    Before                                                     After
=======================================  =========================================================  ==========================================
Hand-off SPEF on ``final.def``           FAIL, "counts 5687 partial drivers and lists 59924"        FAIL, 78,305 and 5,687 drivers, ten named
SPEF without 40 lane nets, flat timing   FAIL, 40 drivers, ten named                                FAIL, 40 drivers, ten named
Hand-off SPEF on ``gpm_array.def``       PASS, 1,449 unconnected                                    PASS, 1,449 unconnected
Flat timing, 9 sessions                  PASS                                                       PASS, same slack
Path classes, 9 sessions                 PASS                                                       PASS, same slack
=======================================  =========================================================  ==========================================

Not checked
-----------

``make flat-timing`` and ``make path-classes`` were not run as targets. In this build the routed database was rewritten after the views and the clock report, unchanged (``cmp`` with the delivered ``gpm_array.odb``), so the age check of the flat timing would have failed, and ``make path-classes`` would have rebuilt the layout first. Their sessions were started one by one with the targets' inputs, and the age check was measured against each session's clock report instead of the routed database. The report's error paths (a wrong count, a stray line, a missing section, a driver listed twice) were tried on made-up reports in a scratch session, not on a tool's output.
