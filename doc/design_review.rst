Design review
=============

The plan was reviewed against the requirements before design work started, and again later with cases worked through the plan. Each row gives a failing case, its severity, the fix that the specification now carries or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64x64 pass whose four lanes all stop about 30 cycles in ends while the next pass's masks are only 30 of 256 words written, so the next pass blends with stale weights and the results differ from a run with early termination off.
     - high
     - Each weight slice flags a complete next mask. The sequencer swaps masks and starts a pass only when every lane active in it has its flag set.
     - ``early_term`` (results equal with early termination on and off, later groups stopping within two blocks) and the sequencer's assertion that no swap happens on an incomplete mask.
   * - R2
     - An 8x8 CU finishes while ``res_ready`` is low for 100 cycles. The next CU's costs merge into the unsent best three, or its lanes terminate against the old CU's third-best cost.
     - high
     - ``gpm_rank`` moves each CU's best three into a three-beat result buffer and clears its running set. The next CU's first pass starts only after the buffer has taken the previous results.
     - ``stalls`` (three back-to-back small CUs, ``res_ready`` low for thousands of cycles, early termination on and off).
   * - R3
     - Source rows of two 8x8 CUs arrive before the first header. Untagged, they are all taken as the first CU's.
     - high
     - ``pred_ready`` and ``src_ready`` stay low until the CU's header is taken and the banks are free. A load ends after ``R`` source rows and each counted candidate's last row.
     - ``rows_first`` (headers trailing their rows over back-to-back small CUs).
   * - R4
     - The fakeram Liberty views carry about 3.9 mW a macro of their own, which sign-off adds to the estimates, so the IR run sees about 124 mW of SRAM power instead of 37.6 mW.
     - high
     - The flow makes run-time copies of both views with the power groups removed and the timing unchanged, named in the sign-off configuration as each macro's only (typical) view, so the 10% typical-only derate still applies.
     - ``tests/test_sram_views.py`` (timing arcs equal to the kit's, no power group left) and the full sign-off runs: ``macro_power_mw`` reads 38.7, the 37.6 mW estimate plus 1.1 mW of switching on the nets that the macros drive, with no power from the views.
   * - R5
     - ``rst_n`` falls 300 ps after edge k while a row is offered. The neighbor counts the row as taken at edge k+1 while the write path resets and drops it.
     - medium
     - Every ready and valid output is gated by its domain's synchronized reset. The second review (S3 below) made assertion synchronous too: ports close at the second edge after the reset input falls, one cycle before the registers reset, so a transfer at or before that edge is taken by live logic and then discarded with the rest of the CU.
     - ``reset_core``, ``reset_axi`` and ``reset_min`` (resets asserted between edges, a check every cycle that no handshake completes after the edge at which the reset takes effect).
   * - R6
     - A one-cycle core event falls between two AXI edges and a counter in the AXI domain misses it.
     - medium
     - Counters and error bits run in the core domain and are read over the synchronous paths.
     - ``axi`` (counters read over AXI against the bench's own counts, ``res_ready`` released on odd and even core cycles).
   * - R7
     - With eight groups of eight modes, three lanes take 24 passes (12,288 cycles) and fail a goal of 8,300 that the lane range allows.
     - medium
     - The throughput workload groups its 64 hypotheses ``LANES`` modes to a pair, so it takes ``ceil(64 / LANES)`` passes. The goal is re-set at RTL freeze as ``ceil(64 / LANES) * 512 + 108``.
     - ``workload`` (``FIGURE cu64_cycles``) against the goal on ``bench_cu64_cycles`` and the reference model's count.
   * - R8
     - Two 64x64 CUs with six candidates back to back: the second CU's 3,072 rows enter only after the first CU's last row read, so each CU occupies about 11,300 cycles, not 8,192.
     - medium
     - None to the design, since the requirements fix 12 candidate banks. The specification states that ``ceil(64 / LANES) * 512`` cycles is the evaluation time, and the workload prints the CU-to-CU interval.
     - ``workload`` (``FIGURE cu64_interval_cycles``) against the reference model's count.
   * - R9
     - Sign-off allows 1.5 times the locked ``cells = 160000``, so a netlist of 240,000 cells passes the size check, which one level of this machine's sign-off cannot hold.
     - medium
     - None to the locked limit, which is a ceiling at twice the estimate. ``LANES`` holds the design near 80,000 placed cells, and one level fits about 110,000 synthesized cells.
     - Cell counts at trial synthesis and placement for each ``LANES`` tried, in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tree reaches the port registers at 250 to 300 ps, within the 380 ps cap. The neighbors launch at 380 ps, so west data arrives 105 ps later than sign-off assumed, and results captured at 380 ps can break hold.
     - high
     - The port registers of each clock get a target arrival just under the cap (specification, "Port timing"), which is published to the neighbors, and a project script checks the achieved mean arrival at every corner.
     - ``make clock-report`` on the routed database: the mean arrival at the port registers at every corner and mode, failing outside the target (362.5 ps on ``clk`` and 377.1 ps on ``axi_clk`` at SS in the first routed layout).
   * - S2
     - A weight slice finishes its mask, its clock gate closes, and ``rst_n`` is asserted. The slice sees no edge, keeps its complete flag, and the next job starts on a stale mask.
     - high
     - Every clock gate's enable includes its domain's synchronized reset, and the minimum reset length counts the gate's latch and the clearing edge.
     - ``reset_core`` and ``reset_min`` (a reset during and after mask builds, then a job checked against the model).
   * - S3
     - ``rst_n`` falls within the neighbor's setup window, and a ready gated by an asynchronously cleared synchronizer changes at the neighbor's sampling edge, so its registers disagree or go metastable.
     - high
     - Reset assertion is synchronized as well as release. Ready and valid are gated by the second synchronizer flop, a timed path, so they fall in a timed cycle before the logic resets.
     - ``reset_core``, ``reset_axi`` and ``reset_min`` (outputs change only just after clock edges), and sign-off's timing of the gated outputs.

Floorplan change
----------------

The first placement showed that the plan's floorplan did not fit its outline, so the floorplan was changed and the change was reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan's floorplan at the frozen outline: seven bank pairs with channels for cells take 199 um of the 283 um core, so four lane columns get about 21 um each against about 40 um that a lane needs. The placer spread the lanes over the die, and the first placement missed by 232 ps on paths that were mostly wire.
     - high
     - The bank array has narrow channels and a street at mid-height for the read mux and the write path, and the lanes stand east of it as 2x2 blocks, each in a region of its own with its masks at its far end (specification, "Floorplan").
     - Placement runs 01 to 05 in the run records, and the placement check in CI (orientations, regions, utilization, aspect).
   * - F2
     - With port buffers at every port, the result pins at the north-east and the rank between the lane blocks 100 um south of them: paths from ``res_ready`` into the result buffer missed setup by 54 ps at SS.
     - high
     - The result pins stand on the north edge over the bank array, and the result buffer's registers are drawn into the strip under them (specification, "Floorplan").
     - Route runs 06 and 07, the routed check in CI (slack at every corner and mode), and the full sign-off run.

Review of the signed-off layout
-------------------------------

A reading of the first signed-off layout (commit ``bfea2d5``, sign-off run 05) raised the cases below. The fix column says what was done, and the last column the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The port registers arrive at 362 to 365 ps at SS and the budgets count from that mean, while both neighbours launch and capture at 380 ps. A west input path that uses its whole inside budget has 15 to 18 ps less in the chip than sign-off gave it, and the tolerance of +15/-25 ps allows up to 40 ps.
     - high
     - Fixed. The port timing script times every port path of ``func`` on the routed database at SS, TT and FF with virtual neighbour clocks at 380 ps (scaled at TT and FF like the target, with 5% on-chip variation early and late) and fails on negative slack. No path failed, so no path or arrival was changed: the worst is ``res_ready`` into the result buffer with 7.9 ps of setup at SS.
     - ``make port-timing``, in ``make signoff`` and CI, and "Port timing 01" in the run records, which shows it failing with the neighbours 35 ps late.
   * - C2
     - The paths between ``clk`` and ``axi_clk`` were timed with both clocks rising together at the ports, but the chip's divider and trees set the offset of ``s_axi_aclk`` and no tolerance was published. A lag of a few ps could break a crossing path with little hold slack at FF.
     - high
     - Fixed. The crossing paths allow 30.2 ps of lead and 27.3 ps of lag at the clock pins, both bound by hold at FF on scan connections between the domains, with the clock ports driven as in the constraints or from ideal pins. The specification's clocking section publishes 30 ps of lead and 25 ps of lag, which needs no hold buffer. In shift mode the AXI domain runs on ``clk``.
     - ``make port-timing`` at both ends of the window (``flow/clock_offset.tcl``), failing on negative slack or on a window wider than the paths give, shown failing at 35 ps in "Port timing 01".
   * - C3
     - Three mutants survive: bit 1 of an ``or`` in the logic of ``u_sequencer.cu_load_started_q``, ``write_valid`` stuck at 1 under reset in the weight generator, and a lane's clock-gate enable ``row_valid & active`` stuck at 1.
     - medium
     - None to the design, the sign-off configuration or the draw. The load-started survivor is proved to change no output: the inverted bit is slot 1's flag at a load start, and the next load start of slot 0, which is also when slot 1 becomes the next slot to load, sets it back before the sequencer reads it. The lane survivor is proved to change no output of the lane while ``test_mode`` is low, which the interface document asks in functional operation, under the row control that the sequencer is proved to give: a lane with its gate held open clocks its pipeline while idle, but ``lane_active`` changes only with ``row_first``, so no row is taken. With ``test_mode`` free the proof finds the mutant observable, when test mode rises in the middle of a pass and opens the original's gate, so no bench that keeps to the interface can kill it. The weight-generator survivor is proved to change neither the slice's complete flag where the sequencer reads it nor the weights of any row that the sequencer reads: the mutant writes one word of its next mask in reset and in the cycle after, the complete flag that this raises is cleared by the next build start before the sequencer reads it, and the next build rewrites the word before a row of it is read. The proof runs the sequencer with lane 0's slice and its mutant side by side, each mask macro reduced to one watched word at a free address (which covers every address), every other read returning free data, each copy starting from any state in reset, and ``rst`` free after the first cycle, so a reset during a build or a pass is included. Test mode is held low and scan is outside it. That a lane uses its weights only in the rows that it takes rests on the lane's row control and is not part of the proof, and only lane 0's slice, the one that the mutation names, is in it.
     - ``make proofs`` (``tests/proofs``): ``load-started`` proves the sequencer equal to its mutant at every output with every input free, ``load-started-control`` holds the bit at 0 and must give a counterexample, ``row-control`` proves the row control that the lane argument rests on, ``lane-gate`` proves the lane equal to its mutant by k-induction, ``lane-gate-control`` holds the enable at 0 and must give a counterexample, ``lane-gate-test-mode`` must give one with ``test_mode`` free, ``weight-gen`` proves the two slices equal where they are read by k-induction (46 s), ``weight-gen-cover`` reaches a read of the watched word after a reset write on it, after a reset during a build and after one during a pass, ``weight-gen-control`` (a slice that writes each word a cycle early) must give a counterexample, and so must ``weight-gen-unguarded`` (the complete flag compared in every cycle) and ``weight-gen-free-read`` (reads and swaps free of the sequencer). ``signoff/pending`` keeps what the proofs leave out. The mutants check stays within its bars (27 of 30 and 20 of 20 caught).
   * - C4
     - The second review's case S2 (a core reset after a weight slice has finished its next mask and closed its gate) is reached only by resets that usually land there.
     - medium
     - A directed phase of ``reset_core`` places the reset from the ports. ``CNT_BUSY`` counts read cycles and full passes follow each other with no idle cycle, so one read of it fixes the pass, and a second read checks that no idle cycle came between. ``rst_n`` falls after row 384 of the second of three passes of a 64x64 CU, 124 cycles after every slice has finished the third pass's mask (R / 2 + 4 = 260 cycles) and closed its gate, and 128 before the pass ends. A 64x64 job offered in the first cycle after the reset is checked against the reference model, with the counters and error bits. The phase fails with the rank's reset removed. It does not fail with the slice gate's forced opening removed, because a slice's complete flag and mask select run on the free-running clock, so a stopped slice holds nothing that the reset must clear and case S2 cannot arise in this RTL.
     - ``reset_core`` (phase "core reset behind closed gates").
   * - C5
     - The IR figures count the pads over the block's edges, shared with the neighbours, and assume that the block's origin stands on a VSS bump site of the 50 um grid with the VDD array 25 um off. Nothing outside the block guarantees either.
     - medium
     - Stated as requirements on the chip in the specification's IR section and the integration notes. Without the edge pads the drop at the virus power is 2.27% on VDD and 1.78% on VSS, under the 2.5% limit, so the edge pads are not required. No design change.
     - "IR 02" in the run records (the sign-off command's power and IR checks on a scratch configuration without the edge bumps).
   * - C6
     - No record says which classes of path hold the worst setup and hold slack after routing, or what limits them.
     - medium
     - Recorded. On the router's parasitics setup at SS is held within 25 ps by the result and west port inputs (13.8 and 17.5 ps) and the lane arithmetic (16.5 ps in the sum of four, all nine stages within 36 ps), and hold at FF by scan connections at the repair's 5 ps margin (6.9 ps). The record names the next step for each class at a faster speed grade. No design change.
     - "Paths 01" in the run records, made by ``make path-classes`` at every corner and mode.
   * - C7
     - The DRC deck ran on 134 of the die's 667 windows.
     - low
     - Three more draws of the sign-off command's DRC check (seeds 11, 12 and 13) and the default draw again, 134 windows each, all with no violation. Nothing needed a fix. The draws overlap, so they cover at most 536 of the 667 windows.
     - "DRC 01" in the run records.

Review of the release 1.0 hand-off
----------------------------------

A reading of the release 1.0 hand-off from the chip's side (commit ``9880dd5``, rebuilt from a clean checkout) raised the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Scan capture (``test_mode`` high, ``scan_en`` low) was timed by no mode. In capture the paths between the core and AXI domains run on one clock whose AXI branch passes the clock mux, and the reset inputs drive the resets past the synchronizers, so a hold miss there would fail a stuck-at pattern set on the tester.
     - high
     - The mode ``capture`` (``constraints/gpm_array_capture.sdc``: ``scan_clk`` on ``clk``, ``test_mode`` 1, ``scan_en`` timed as data, the margins and derates of the other modes, 3 ns on every port, the resets as tester-driven inputs, no exception between the domains) is timed by sign-off at SS, TT and FF, reported by the clock report and the path classes, and written as hand-off constraints at each corner. Hold was met without a repair, so the layout did not change: 29.4 ps into the AXI domain and 50.9 ps out of it at FF, 8.4 ps from the reset ports and 81.6 ps through the bypass, with the AXI branch 9.2 ps after the core tree's mean.
     - Sign-off's ``slack`` in capture at every corner, the routed check in CI, ``make path-classes``, and "Capture 01" in the run records.
   * - D2
     - The delivered netlist, SPEF and constraints had never been timed together. The SPEF, written with ``*DIVIDER /``, kept a bare ``/`` inside flat names, OpenROAD could not annotate it on the DEF, and OpenSTA reported 1,449 drivers without parasitics that nothing listed or checked.
     - medium
     - The hand-off SPEF and DEF escape every divider inside a name (``flow/views/spef_names.py``, ``def_names.py``); one SPEF serves all corners. ``make flat-timing``, the last step of ``make views`` and so of ``make signoff``, times the delivered netlist, SPEF and hand-off constraints of each mode at SS, TT and FF in OpenSTA alone, fails on a loaded driver without parasitics or an untimed endpoint, lists the unconnected outputs by cell pin (1,449, none loaded), reads the SPEF on the DEF in OpenROAD, and prints each worst slack beside the layout tool's. Each difference over 2 ps comes from the hand-off constraints (ideal clock pins and the published window of ``s_axi_aclk``), path by path in the record; with the sign-off constraints the two tools agree within 0.5 ps but on one reset path whose common clock credit differs. OpenSTA disables the clock gates' ``CLK`` to ``GCLK`` arc with ``SE`` held at 1, which left 21,848 registers untimed in the test modes, so the flat timing reads the gates with the condition of that arc removed.
     - ``make flat-timing``, shown failing on a SPEF without 40 lane nets and on the flow's DEF, and "Flat timing 01" in the run records.
   * - D3
     - A run record printed an absolute folder of the build machine, and the README named the machine rather than the tools that the build needs.
     - low
     - The records give folders relative to the repository, and the README names the tools with their versions and points to ``tools/README.rst``, which lists every tool and the version that the build ran with.
     - The README and the run records.

Review of release 1.1
---------------------

A reading of release 1.1, rebuilt from a clean checkout of commit ``75f8290``, raised the cases below, and the first late change to the block came with it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - When the annotation report lists partially annotated drivers, the annotation check failed with "counts N and lists M" (5,687 and 59,924 on the flow's own DEF) and named none of them, so the reader of a failure could not tell which nets lack parasitics.
     - low
     - ``flow/parasitic_annotation.tcl`` reads each partially annotated driver with the loads listed under it, and fails naming the first ten drivers of each kind with the counts. It raises the failure for the flat timing, the DEF annotation and the path classes alike.
     - "Flat timing 02" in the run records: the message on the flow's DEF, and the flat timing and path classes passing on the delivered views.
   * - E2
     - 307 buffers and inverters left by the timing repair (213 ``BUFx2``, 94 ``INVx1``) drive no load.
     - low
     - They stay in the start database while the layout of release 1.1 is the start of an ECO, and stay listed. The ECO adds none: it fails on an added cell that drives no load.
     - ``signoff/pending``, the ECO stage's own check, and "ECO 01" in the run records.
   * - E3
     - The flow's final report printed a static drop of 3.91% on ``VDD`` and 3.56% on ``VSS`` at 329 mW, above the 3% limit, beside sign-off's 1.32% and 1.57%, and no record said what it assumed.
     - low
     - The report fed each rail at every node of its M9 pins and took the slow corner's power at the default activity without the SRAMs. Its drop analysis is left out of the flow (``flow/layer_rc.tcl``), and sign-off's ``ir`` check is the drop figure.
     - "IR 04" in the run records.
   * - E4
     - Chip performance analysis cannot see how long the mode-decision controller holds off the result beats, and software cannot tell this revision from the last.
     - change
     - ``CNT_RES_STALL`` at ``0x038`` and ``ID`` ``0x47504D02``, as a functional ECO on the routed layout of release 1.1 (the specification, RTL freeze). The build makes the frozen RTL from a patch and rebuilds release 1.1's routed DEF byte for byte, and ``flow/functional_eco.tcl`` adds the synthesized patch without moving a start cell.
     - The bench's ``stalls`` run and every run that reads the counters, the mutants, sign-off's ``frozen``, ``equiv`` and ``rtl``, "ECO 01" and "Release 1.2" in the run records.

Review of release 1.2
---------------------

A reading of release 1.2, rebuilt from a clean checkout of commit ``81d891a`` with an empty build folder and an empty ``HOME``, raised the cases below. The rebuild gave release 1.1's start DEF byte for byte, and ``frozen``, ``equiv`` and ``rtl`` passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``signoff/pending``'s ``res_ready_margin`` row gave 7.7 and 8.7 ps, figures of an ECO trial, where the release run gave 6.8 and 7.8 ps.
     - low
     - Every row of ``signoff/pending`` now carries the figure of the release run of release 2.0, and names it. ``res_ready`` has 34.7 ps of setup from ideal pins on the layout of release 2.0 in its release run, so the row is gone, as is E2's row of unloaded cells.
     - ``signoff/pending`` and "Release 2.0" in the run records.
   * - G2
     - The README gave 78,275 synthesized cells, the synthesis of the frozen RTL, where the release run's ``synth_cells`` was 77,993.
     - low
     - Each cell figure in the README and the records names its netlist and the run that the table names: the synthesized netlist of the design's RTL, the placed cells and the routed cells of the release run.
     - The README's table and "Release 2.0".
   * - G3
     - The trials table of the record of the flow's drop figure came from scripts kept outside the project.
     - low
     - The figures are taken out, and the record says in words what the trials showed. The trials of release 2.0's layout ran with the project's make targets, and their record names the settings of each.
     - "IR 04" and "Route 08" in the run records.
   * - G4
     - The IR maps, the drop without the shared edge pads and the power-virus vectors were not made again on the ECO'd layout.
     - low
     - All three are made on the layout of release 2.0 from its release run: ``make ir-maps``, ``make ir-without-edge-pads`` (now a target) and ``make virus``.
     - "Release 2.0" in the run records and the pictures in ``doc/images``.
   * - G5
     - A closure record quoted a sign-off line that named the folder of the locked limits outside the repository.
     - low
     - The quote is cut to what the repository holds.
     - "Sign-off 03" in the run records.
   * - G6
     - The block had no spare cells, so a fix after the base layers needed new masks for every layer. 307 unloaded repair cells (E2) stayed in it, and the ECO left 4 ps under the core tree's 380 ps cap.
     - medium
     - Release 2.0 is a whole new layout with 89 groups of spare cells (the specification, Floorplan, Spare cells). The scan stitch removes the cells that placement's repair left without a load, and the flow trims the core tree to a latest sink of 365.0 ps. ``make spare-check`` fails on a spare that drives anything, an untied spare input, or any other cell without a load.
     - ``make spare-check`` and ``make spare-check-bad-inputs``, "Spares 01", "Route 08" and "Release 2.0" in the run records.

Review of release 2.0
---------------------

A reading of release 2.0, rebuilt from a clean checkout of commit ``48b57ad`` with an empty build folder and an empty ``HOME``, raised the cases below. The rebuild gave the routed DEFs of releases 1.1, 1.2 and 2.0 byte for byte and ``SIGNOFF PASS``. H6 was found while release 2.1 was made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``flow/eco.tcl`` reads the capture constraints as a second ``read_sdc -mode`` in one session, and the layout tool then keeps timing the first mode, so the capture step of the post-route optimization's hold repair timed shift in releases 1.1, 1.2 and 2.0, while its comment said each mode takes the place of the one before.
     - medium
     - ``set_mode`` makes each test mode the timed one before its figure is printed and its hold repaired, and the steps after the repair time shift as before. Shift holds ``scan_en`` at 1 and capture leaves it free, and the kit's scan flip-flop has, beside its checks conditioned on the scan enable, a setup and hold check on D and on SI that holds in either case, so capture times the paths of shift and, beyond them, only those from ``scan_en``. The capture step prints the figures that it printed before: 6.9 ps on release 1.1's layout and 7.1 ps on release 2.0's, with no end under zero. The routed DEFs of releases 1.1, 1.2 and 2.0 keep their sha256. The layout tool gives the capture mode no scene in that session, so the figure that the capture step prints is still shift's, and the step repairs nothing in capture (run record "Scan enable 01"). Sign-off times capture at every corner in a session of its own and finds its hold met on every released layout, so none needed a capture repair.
     - ``make release-1-2`` and ``make release-2-0``, "Metal ECO 01" and "Release 2.1" in the run records.
   * - H2
     - With 1.5% more power on the same grid and bumps, the drop went from 1.32% ``VDD`` and 1.57% ``VSS`` on release 1.1's layout to 1.13% and 1.09% on release 2.0's, and ``VSS`` without the shared edge pads no longer moved (1.09%, against 1.78%).
     - medium
     - ``flow/ir_hotspot.py`` now names the cells of the worst point and of the hottest 20 um area from the power table, and reports any given area. The cause is in the layout, not in an input of the analysis: the bumps, supply pins, straps, feed points, activity and the powered instances were checked equal for both layouts. Release 1.1's peak stood at a rail end in the strips east of the lanes' mask macros, where the first via stack to M5 is 4.5 to 4.7 um from the row's start, and its clock tree put a ``BUFx16f`` there. Release 2.0 has no strong cell at those rail ends, its worst points lie over lane 0 among the inner bumps, about 130 um from any edge pad, so ``VSS`` without the edge pads does not move. The average drop rose with the power (about 2%). The rail-end hazard stayed in the grid of releases 1.1 to 2.1. Release 3.0 adds an M5 strap pair at every row end more than 1 um from a strap (four pairs, beside the empty bank slot, the bank array and both columns of mask macros), so that each row end has a via stack within 0.33 um. In the 20 um areas at the row ends east of the far mask macros the mean drop fell from 3.43 to 2.17 mV on ``VDD`` and from 4.49 to 2.98 mV on ``VSS`` in the north, and from 1.59 to 1.23 mV and 3.10 to 2.62 mV in the south, on a layout that also changed; the worst points of both rails now lie among the inner bumps over lanes 0 and 3, at 1.05% and 1.01%.
     - "IR 05" and "Release 3.0" in the run records, ``flow/ir_hotspot.py --at`` on the sign-off voltages of release 2.1 and 3.0.
   * - H3
     - Release 2.0 has 92,101 routed logic cells without spares against 88,367 in release 1.2, put down to hold buffers without a count.
     - low
     - ``make buffer-classes`` counts the buffers, delay cells and added inverters of both layouts by the path that they sit on. The 3,734 cells are mostly setup repair's buffers inside the lanes, which the post-route optimization added for its 25 ps setup margin (+3,105 ``rebuffer`` cells), and hold cells on scan links between leaf nets (+951). The ports and the paths between the domains hold 113 fewer than in release 1.2. The release records' words are corrected.
     - "Cells 01" in the run records.
   * - H4
     - The weight slices of lanes 1 and 3 and the east registers of lanes 2 and 3 are up to 74 um from a spare, and the strip east of the mask macros has no group, because groups stand only on grid points.
     - low
     - A metal-only release cannot add cells, so release 2.1 only stated the gap. Release 3.0 adds groups off the grid until every register lies within 40 um of a group with a spare of every kind: five groups, east of the mask macros, south of the first mask macros and at the bank array's edges. The worst register is 37.3 um from one (lane 3), against 75.1 um in release 2.1's layout.
     - ``make spare-reach`` (in ``make signoff`` and CI), which fails on release 2.1's DEF with 855 registers beyond 40 um. "Release 3.0" in the run records.
   * - H5
     - A flow change landed after the release record (``48b57ad``, ``flow/eco.tcl``) with only its commit message as evidence that the DEFs were unchanged.
     - low
     - The run records list every flow change after a release run with the run that showed the released DEFs unchanged ("Runs", Flow changes after a release), and the README says which commit its figures come from.
     - "Runs" and "Release 2.1" in the run records, and the README.
   * - H6
     - A new error of an ``ERR_STATUS`` bit that is being cleared is lost when it sets the bit at the first of the two core edges at which the clear acts, while the interface document said such an error stays set. The RTL has behaved so since release 1.0. The bench written from the document for release 2.1 found it.
     - medium
     - Release 2.1's interface document gave the hardware's rule, and its model and bench checked it. Release 3.1 fixes the RTL: the clear acts at the first core edge of its AXI cycle only, marked by a new flip-flop, ``err_clear_seen_q``, so a new error at either core edge stays set, as a metal-only ECO on release 3.0's spares ("Metal ECO 02"). The interface document gives the new rule and its outcomes with reads and resets.
     - The bench's ``errors`` run, directed for each of the five bits at W-1 to W+3 and around an AXI reset and a core reset, fails on a copy of the RTL with the old rule. ``tests/test_model.py`` and the unit bench of ``gpm_regs`` check the rule too. Sign-off's ``equiv`` and ``rtl`` on the ECO'd layout ("Release 3.1"). Closed.

A reading of release 2.1, rebuilt from a clean checkout of commit ``001a661`` with an empty build folder and an empty ``HOME``, raised the cases below. The rebuild gave the routed DEFs of releases 1.1 to 2.1 byte for byte and ``SIGNOFF PASS``. Release 3.0 handles them, together with H2 and H4 above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - ``flow/eco.tcl`` was headed "Metal ECO on the routed design", and the make includes, "Cells 01" and rows H1 and H3 above called the flow's post-route repair stage the metal ECO, though it adds and resizes cells (3,529 buffers and 593 resized cells in release 2.0), while release 2.1 is a metal-only change under the same name.
     - low
     - The stage is the post-route optimization in its script, its messages, the settings files, the make includes, "Cells 01", "Route 08" and rows H1 and H3. "Metal ECO" names changes on the spares alone. Comments and messages only, so the released layouts are unchanged.
     - ``make releases`` in the working build gave the routed DEFs of releases 1.1, 1.2, 2.0 and 2.1 byte for byte after the rename ("Runs", Flow changes after a release), and so did the release run of release 3.0.
   * - J2
     - Release 2.1 spends power on nothing that the specification asks for: 11.2 mW of the virus's 97.3 mW in 8,926 repair buffers, 3,105 of them from a 25 ps post-route margin that bought 9 ps, and 2,623 hold cells on scan links between two leaf buffers.
     - medium
     - Release 3.0 is new base layers: post-route margin 15 ps, slack spent for power at placement and after routing, port budgets read again on the routed tree, and scan chains ordered by leaf once the tree is built. The cell area without the spares fell by 2.5%, the repair buffers from 8,926 to 4,394 and the scan paths' cells from 3,065 to 972. The workload's power fell by 1.6%, short of the 5% target after three attempts; clock gates from synthesis reached 5.3% but no gated draw kept the port timing.
     - "Power 01" to "Power 04" and "Release 3.0" in the run records. The power target stays open.
   * - J3
     - Release 2.1's spare for ``read_take`` stood 75 um from its net, and its branch moved the timing model's setup of ``s_axi_arvalid`` by up to 31.7 ps at SS, so the chip had to re-time its AXI interface for a change inside the register block.
     - low
     - The specification (Floorplan, Spare cells) now asks that a metal-only change hang a new load on a net that a port's timing crosses only behind a spare buffer at the net's end nearest the load, or that its record show why not, and that the integration notes give each port's change. Release 3.0 puts every register within 40 um of a whole spare group (H4).
     - The specification, Spare cells. No metal-only change has been made since.
   * - J4
     - "Spares 01" quoted ``rebuffer34030`` for the spare check's failing copy with an unloaded buffer, while the check picks ``rebuffer5393`` on the released layout.
     - low
     - The record names the layout that its lines come from (release 2.0's DEF, ``9b252d27``), and its lines are renewed from ``make releases``.
     - "Spares 01" in the run records.

Review of release 3.0
---------------------

A reading of release 3.0, rebuilt from a clean checkout of commit ``7c984a4`` with an empty build folder and an empty ``HOME``, raised the cases below. The rebuild gave release 2.1's and release 3.0's routed DEFs byte for byte and ``SIGNOFF PASS``, and ``make releases`` rebuilt releases 1.1 to 2.1 byte for byte. Release 3.1 handles K1 and K4 to K6, together with H6 above. K2 and K3 wait for the next whole layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The hand-off views timed flat give hold 6.0 ps at SS in ``shift`` and ``capture`` against the layout tool's 19.1 ps, and setup 11.1 ps (TT) and 9.0 ps (FF) over it in ``func``, while release 3.0's record quotes only "flat-timing: PASS" and the integration notes say each difference over 2 ps is explained in a record.
     - medium
     - "Flat timing 03" quotes every flat-timing line of release 3.0 and names the path and cause of each difference over 2 ps and how it moved from release 2.1. The SS hold is ``s_axi_aresetn`` to ``u_rst_sync_axi.sync_0_q``, launched at the published 322.2 ps in the hand-off constraints while the synchronizer's clock arrives at 375.4 ps, behind one hold cell where release 2.1 had three. The release record of release 3.1 quotes every line of its run and how each moved from release 3.0.
     - "Flat timing 03" and "Release 3.1" in the run records.
   * - K2
     - "Power 04"'s gated draws missed on input ports whose paths carry chains of hold cells that a zero minimum input delay asks for, and the step that puts them there was not found.
     - medium
     - None yet. The workload power target stays in the pending list after three attempts. A later power job starts by finding that step.
     - ``signoff/pending`` (``workload_power``). Open.
   * - K3
     - The post-route optimization's buffer count moved by about 3,000 between two draws that differ only in the tree, so the area figure of release 3.0 rests on one draw.
     - low
     - None yet. The next whole layout reads the repaired paths of two such draws by class before a settings change.
     - Open. Release 3.1 is a metal-only change and keeps release 3.0's cells.
   * - K4
     - The sequential group at the workload rose from 25.86 to 26.04 mW, and the result outputs' hold from ideal pins fell from 21.3 to 12.3 ps, with no trace.
     - low
     - "Power 05" traces both. The flip-flops' switching rose by 0.45 mW, because 1,238 fewer of them drive a buffer and more drive their loads and scan links themselves, and their internal power fell by 0.27 mW, mostly from 1,701 ``SDFHx1`` moved from LVT to RVT. The result outputs' worst hold moved from ``u_rank.beat_job_q[10]`` to ``u_rank.beat_q[14]``, whose clock arrives 8.7 ps earlier and whose output cells are SLVT.
     - "Power 05" in the run records.
   * - K5
     - ``flow/views/compare_views.py`` found release 3.0's abstract identical to release 2.1's, but release 2.1's views came from the working build, not from the release run.
     - low
     - ``make compare-views`` writes release 3.0's views from the database that the same run rebuilds and checks by sha256 (``make views-3-0``) and compares release 3.1's with them. ``make signoff`` runs it.
     - "Release 3.1" in the run records.
   * - K6
     - ``flow/scan_order.tcl`` repeats ``flow/scan_stitch.tcl``'s port-net lookup and pruning loop, ``flow/spares.tcl``'s reach loop repeats the clearance test of ``spare_near_point``, and ``flow/eco.tcl``'s POST_ROUTE_BUDGETS step extracts and writes the SPEF a second time.
     - low
     - ``flow/scan_nets.tcl`` holds one port-net lookup (one port buffer followed, as the stitch did) and one pruning loop for both scripts, ``spare_clear`` takes the distances as arguments, and the budgets step re-reads the constraints and reports on the parasitics already loaded.
     - ``make final`` and ``make releases`` in an empty build folder gave the routed DEFs of releases 1.1, 1.2, 2.0, 2.1 and 3.0 byte for byte ("Runs", Flow changes after a release), and so did the release run of release 3.1.
