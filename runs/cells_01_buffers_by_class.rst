Cells 01: buffers and delay cells by path class
===============================================

Release 2.0's routed layout holds 92,101 logic cells besides its 1,992 spares, 3,734 more than release 1.2's 88,367. Both figures count logic cells without fill, taps, decap and macros, as sign-off's ``placed_cells`` does. The release record put the difference down to hold buffers of the port and window margins and of the ECO's sizing, without a count. This record counts the buffers, delay cells and added inverters of both layouts by the path that they sit on and by the step that named them, as the base for a later recovery of area and power.

In short, the added cells are not mostly hold buffers of the ports. About 3,100 of them are setup repair's buffers inside the lanes, which by the flow's logs the post-route optimization added for its 25 ps setup margin, and about 950 are hold cells on scan connections. The ports and the paths between the clock domains account for 113 fewer cells than in release 1.2.

Layouts
-------

Every figure below names the DEF that it came from by the first eight digits of its sha256.

===================  ===========================================================  ========  ====================================================  ========
Layout               DEF                                                          sha256    Netlist                                               sha256
===================  ===========================================================  ========  ====================================================  ========
Release 1.2          ``build/pnr/release_1_2.def``                                da1e3de9  ``build/pnr/results/asap7/gpm_array/eco/6_final.v``   3768143e
Release 2.0          ``build/pnr/final.def`` of the release run                   9b252d27  ``build/pnr/final.v`` of the release run              4ec639be
Release 1.1          ``build/pnr/start.def``                                      564234e0  ``build/pnr/results/asap7/gpm_array/base/6_final.v``  fbb6fe76
Release 1.1, placed  ``build/pnr/results/asap7/gpm_array/base/3_place.odb.def``   f29baca8  none                                                  n/a
Release 2.0, placed  ``build/pnr/results/asap7/gpm_array/spare/3_place.odb.def``  344068e7  none                                                  n/a
===================  ===========================================================  ========  ====================================================  ========

The DEFs of releases 1.2 and 2.0 have the sha256 that ``eco/release_1_2_def.sha256`` and "Release 2.0" give. The placed DEFs are those of the builds that made release 1.1's and release 2.0's routed DEFs, which came out with the sha256 above. Every file was copied to ``build/h3/inputs`` before it was read. Each netlist holds exactly its DEF's cells, masters and cell connections (88,389 cells and macros with 338,693 connections in release 1.2, 94,115 with 349,771 in release 2.0, and 87,894 with 337,014 in release 1.1), so the counts hold for the delivered netlists too.

How the cells are classified
----------------------------

``flow/buffer_classes.py`` reads a routed DEF with the kit's LEFs, and optionally the netlist, which it compares with the DEF. It counts every cell whose master is a buffer (``BUF*``), a delay cell (``HB*``), or an inverter (``INV*``, ``CKINV*``) that a step after synthesis added. Synthesis names its cells like ``_12345_`` or after their registers, and a later step names a cell by a prefix of its own, such as ``hold`` or ``rebuffer``. The synthesized inverters are logic and are not counted. Inverters are counted one by one, whether or not they form a pair. The cells of the clock trees are counted apart, and the spare cells (``spare_*``) are left out of every table.

The clock trees are traced from ``clk`` and ``s_axi_aclk`` through buffers, inverters, clock gates and the AXI clock mux. A register that ``s_axi_aclk`` reaches, through the mux, is in the AXI domain, and every other one in the core domain. That gives 127 AXI and 13,646 core flip-flops in release 1.2, and 135 and 13,850 in release 2.0 with the spares.

For every net the script then collects the kinds of start point in its fan-in cone through gates (an input port by interface, a register or SRAM by domain) and the kinds of end point in its fan-out cone (a data pin by domain, a scan input, a scan enable, a clock gate's enable, an output port by interface). A cell takes the first class whose rule its input net's starts and its output net's ends meet:

=====================  ================================================================================================
Class                  Rule
=====================  ================================================================================================
unloaded               its chain of buffers and inverters reaches no load
scan                   it starts only at ``scan_in``, ``scan_en`` or ``test_mode``, or ends only at scan inputs, scan
                       enables, ``scan_out`` or the test pins of the clock gates and the clock mux
input ports            it starts at a ``pred_``, ``src_``, ``job_``, ``res_`` or ``s_axi_`` input, or only at a reset port
output ports           it ends at an output of those interfaces
between the domains    it starts at a register of one domain and ends at a data pin of the other
lanes                  it is named inside ``g_lane[*]``, or it lies between cells of one lane
other                  every other cell, split into SRAM read, reset tree, from a lane, into the lanes, control and
                       constant
=====================  ================================================================================================

The reset ports and ``test_mode`` reach the logic beyond the synchronizers only through the test bypass, which is off in ``func``, so a cell counts for them only where nothing else starts. A cell that sits on paths of two classes takes the first. Instance names alone would miss 2,355 cells of release 2.0 that the repair names at the top level although their driver and loads all stand in one lane, so such a cell counts as the lane's.

The script also traces every counted cell through its chain of buffers and inverters to the driving pin and the loaded pins, and writes both into its list of cells (``build/h3/cells/buffer_classes_1.2.tsv`` and ``_2.0.tsv``).

By class
--------

Counts and areas of the buffers, delay cells and added inverters, from DEFs da1e3de9 (1.2) and 9b252d27 (2.0):

===================================  =========  =======  =========  ========  ======
Class                                1.2 count  1.2 um2  2.0 count  2.0 um2   Change
===================================  =========  =======  =========  ========  ======
input ports, job                     191        14.43    179        14.46     -12
input ports, pred/src                697        58.77    555        46.03     -142
input ports, res                     40         3.34     28         3.47      -12
input ports, reset                   4          0.31     6          0.44      +2
input ports, s_axi                   323        21.84    318        21.72     -5
output ports, job                    1          0.09     4          0.32      +3
output ports, pred/src               2          0.16     5          0.44      +3
output ports, pred/src+job           1          0.09     0          0.00      -1
output ports, res                    69         5.32     102        7.14      +33
output ports, s_axi                  44         3.19     42         3.12      -2
between the domains, axi_clk to clk  37         2.45     62         5.03      +25
between the domains, clk to axi_clk  95         5.60     90         6.46      -5
scan, scan input                     1,364      106.20   2,315      184.01    +951
scan, scan_en                        656        66.83    655        67.77     -1
scan, scan_in                        50         4.04     52         4.52      +2
scan, scan_out                       31         2.95     31         3.13      +0
scan, test_mode                      13         1.05     12         1.06      -1
lanes, u_lane                        2,712      189.86   5,755      400.44    +3,043
lanes, u_weight                      998        79.04    1,360      108.15    +362
other, SRAM read                     648        52.60    590        51.22     -58
other, constant                      20         0.95     1          0.04      -19
other, control                       1,516      115.55   1,808      133.26    +292
other, from a lane                   24         1.55     46         2.90      +22
other, into the lanes                217        15.37    259        18.87     +42
other, reset tree                    44         3.99     83         5.38      +39
unloaded, drives nothing             307        19.64    0          0.00      -307
unloaded, drives unloaded cells      247        12.41    0          0.00      -247
clock trees                          549        132.08   576        142.33    +27
Total                                10,900     919.69   14,934     1,231.73  +4,034
===================================  =========  =======  =========  ========  ======

The classes in sum:

===================  =========  =======  =========  ========  ======
Class                1.2 count  1.2 um2  2.0 count  2.0 um2   Change
===================  =========  =======  =========  ========  ======
input ports          1,255      98.69    1,086      86.12     -169
output ports         117        8.85     153        11.02     +36
between the domains  132        8.05     152        11.49     +20
scan                 2,114      181.07   3,065      260.50    +951
lanes                3,710      268.90   7,115      508.59    +3,405
other                2,469      190.01   2,787      211.67    +318
unloaded             554        32.05    0          0.00      -554
clock trees          549        132.08   576        142.33    +27
Total                10,900     919.69   14,934     1,231.73  +4,034
===================  =========  =======  =========  ========  ======

The 307 cells of release 1.2 that drive nothing are exactly the 213 ``BUFx2`` and 94 ``INVx1`` of review item E2, and 247 more drive only those. The scan stitch of release 2.0 removes them all. Of the lanes' 7,115 cells in release 2.0, 2,174 are delay cells, against 30 in release 1.2.

By name prefix
--------------

The prefix names the step that added a cell. From DEFs da1e3de9 (1.2) and 9b252d27 (2.0):

=================  =============================================================  =========  =======  =========  ========  ======
Prefix             Added by                                                       1.2 count  1.2 um2  2.0 count  2.0 um2   Change
=================  =============================================================  =========  =======  =========  ========  ======
``rebuffer``       the repair's rebuffering, in placement and later stages        5,821      414.74   8,926      639.11    +3,105
``hold``           hold repair after the tree, after global routing, in the ECOs  3,054      245.08   4,191      336.19    +1,137
``scan_enable``    the scan stitch's tree of ``scan_en``                          601        61.95    620        63.87     +19
``clkbuf``         the clock tree builder                                         535        130.68   564        141.12    +29
``input``          port buffering in placement                                    332        26.99    326        27.05     -6
``eco``            release 1.2's functional ECO                                   193        12.42    0          0.00      -193
``load_slew``      the repair of slew and load                                    114        11.04    105        10.05     -9
``output``         port buffering in placement                                    109        8.31     109        8.09      +0
``remap``          the timing repair, which names gates so too                    106        4.94     61         3.00      -45
``port``           the port buffers of the post-route optimization                21         2.14     20         2.04      -1
``*_root_delay``   the trim of each tree at its root, at the clock tree stage     13         1.29     11         1.14      -2
``clk_eco_delay``  the trim of each tree at its root, post-route optimization     1          0.10     1          0.07      +0
Total                                                                             10,900     919.69   14,934     1,231.73  +4,034
=================  =============================================================  =========  =======  =========  ========  ======

The change by prefix and class, same DEFs:

=================  ===========  ============  ===================  ====  ======  =====  ========  ===========
Prefix             input ports  output ports  between the domains  scan  lanes   other  unloaded  clock trees
=================  ===========  ============  ===================  ====  ======  =====  ========  ===========
``rebuffer``       -9           +7            +94                  +4    +3,127  +436   -554      +0
``hold``           -135         +29           +23                  +951  +319    -50    +0        +0
``eco``            -22          +0            -97                  -37   +0      -37    +0        +0
other prefixes     -3           +0            +0                   +33   -41     -31    +0        +27
Total              -169         +36           +20                  +951  +3,405  +318   -554      +27
=================  ===========  ============  ===================  ====  ======  =====  ========  ===========

Where the 3,734 cells went
--------------------------

Every logic cell without the spares and macros, by origin, from DEFs da1e3de9 (1.2) and 9b252d27 (2.0):

=================  =========  =========  =========  =========  ======
Origin             1.2 count  1.2 um2    2.0 count  2.0 um2    Change
=================  =========  =========  =========  =========  ======
synthesis          76,179     12,551.76  76,291     12,573.89  +112
``rebuffer``       5,821      414.74     8,926      639.11     +3,105
``hold``           3,054      245.08     4,191      336.19     +1,137
``remap``          1,133      122.27     921        101.07     -212
``eco``            438        40.62      0          0.00       -438
other prefixes     1,742      243.91     1,772      254.83     +30
Total              88,367     13,618.38  92,101     13,905.09  +3,734
=================  =========  =========  =========  =========  ======

By master family the buffers (``BUF``, +2,275) and the delay cells (``HB``, +2,237) carry the change. The next largest changes are the synthesis's mapping of its wide AND-OR gates (``AO222`` +501, ``AO332`` -496), and no other family moves by more than 238 cells. Of the 2,710 delay cells of release 2.0, 2,239 are ``HB1xp67`` cells named ``rebuffer``, and 2,161 of those stand in the lanes. Release 1.2 has no such cell.

The cells were added after placement. The same count on the placed DEFs of both builds (f29baca8 and 344068e7) against their routed DEFs (564234e0 and 9b252d27) gives:

===================  ==========  ==========  ==========  ==========
Class                1.1 placed  1.1 routed  2.0 placed  2.0 routed
===================  ==========  ==========  ==========  ==========
input ports          488         1,229       492         1,086
output ports         116         117         122         153
between the domains  32          34          35          152
scan                 723         2,061       741         3,065
lanes                2,722       3,710       2,563       7,115
other                2,167       2,428       2,603       2,787
unloaded             574         554         0           0
clock trees          0           549         0           576
Total                6,822       10,682      6,556       14,934
===================  ==========  ==========  ==========  ==========

Placed, release 2.0 has 266 of these cells fewer than release 1.1, and 5,351 ``rebuffer`` cells against 5,610. Routed, it has 3,575 ``rebuffer`` cells more than placed, where release 1.1 gained 211. The flow's logs of the two builds (``build/pnr/logs/asap7/gpm_array/base``, ``spare`` and ``eco``) say where. Their counts of hold cells add up to the ``hold`` cells of each routed DEF:

===========================================  ===========  ===========
Step                                         Release 1.2  Release 2.0
===========================================  ===========  ===========
Hold repair after the clock tree             1,290        2,185
Hold repair after global routing             1,292        1,535
Hold repair in the post-route optimization   447          471
Hold repair in the functional ECO            25           n/a
Setup repair in the post-route optimization  0            3,529
===========================================  ===========  ===========

Release 1.2's column is release 1.1's build with the functional ECO on top. The post-route optimization of release 2.0 repairs setup with a margin of 25 ps (``ECO_SETUP_MARGIN``) and a price of area of 10 ("Route 08"), and its log counts 3,529 buffers added there and 593 cells resized. Release 1.1's post-route optimization, with a margin of 10 ps, found no setup path to repair. The ``HB1xp67`` cells named ``rebuffer`` belong to that repair. They are the smallest cells with a buffer's function (0.058 um2, against 0.073 um2 for ``BUFx2``), 1,791 of them drive one load, and the hold steps, whose counts add up to every ``hold`` cell, named none of them. The lanes' ``rebuffer`` cells grew by 3,127 and 215.9 um2 (from 2,904 and 202.6 um2). "Route 08" records that the price of 10 took the lanes' worst setup from 13.1 ps, at the default price, to 22.0 ps. How many cells the repair adds at the default price was not counted, so the 9 ps cost up to those 3,127 cells.

The hold cells rose by 1,137, and 951 of them are on scan connections. The ports added few. The margins of "Route 08" show as 29 delay cells on the result outputs, which have an output hold margin of 30 ps, and 23 hold cells between the domains, where the flow times the window of ``s_axi_aclk``. The input ports lost 135 hold cells. The scan connections that gained are those between flip-flops on two leaf nets of the clock tree. From DEFs da1e3de9 (1.2) and 9b252d27 (2.0):

=====================  =========  ==============  =========  =========  ==============  =========
Flip-flops on          1.2 links  1.2 with cells  1.2 cells  2.0 links  2.0 with cells  2.0 cells
=====================  =========  ==============  =========  =========  ==============  =========
one leaf net           8,989      287             439        9,078      377             539
two leaf nets          4,764      1,030           1,653      4,887      1,453           2,623
=====================  =========  ==============  =========  =========  ==============  =========

A link is a scan input fed from a flip-flop's output, through any buffers. The number of links between two leaf nets hardly changed, but 30% of them carry hold cells in release 2.0 against 22% in release 1.2, at 1.8 cells against 1.6. The skew between leaves at FF that this points to was not timed.

What a recovery would try first
-------------------------------

These are pointers from the counts, and none of them was tried:

* A lower setup margin or price of area in the post-route optimization would save the most, since the lanes hold 6,031 ``rebuffer`` cells in release 2.0.
* A stitch that keeps neighbours in a chain on one leaf net would need fewer hold cells, since the links between two leaf nets carry 2,623 of the 3,162 cells on scan links.

Commands
--------

The script ran on the working tree at commit ``48b57ad`` with ``flow/buffer_classes.py`` as committed with this record. The inputs were copied first:

.. code-block:: text

   mkdir -p build/h3/inputs
   cp build/pnr/release_1_2.def build/h3/inputs/release_1_2.def
   cp build/pnr/results/asap7/gpm_array/eco/6_final.v build/h3/inputs/release_1_2.v
   cp build/pnr/start.def build/h3/inputs/release_1_1.def
   cp build/pnr/results/asap7/gpm_array/base/6_final.v build/h3/inputs/release_1_1.v
   cp build/pnr/results/asap7/gpm_array/base/3_place.odb.def build/h3/inputs/placed_1_1.def
   cp build/pnr/results/asap7/gpm_array/spare/3_place.odb.def build/h3/inputs/placed_2_0.def

Release 2.0's ``final.def`` and ``final.v`` were copied in the same way to ``release_2_0.def`` and ``release_2_0.v``. The two runs:

.. code-block:: text

   python3 flow/buffer_classes.py --def 1.2 build/h3/inputs/release_1_2.def --netlist 1.2 build/h3/inputs/release_1_2.v \
       --def 2.0 build/h3/inputs/release_2_0.def --netlist 2.0 build/h3/inputs/release_2_0.v \
       --rst build/h3/tables.rst --cells build/h3/cells
   buffer_classes: 1.2: the netlist holds the DEF's 88389 cells and macros and its 338693 cell connections
   buffer_classes: 2.0: the netlist holds the DEF's 94115 cells and macros and its 349771 cell connections
   buffer_classes: PASS, 1.2 10900 cells classified, 2.0 14934 cells classified

   python3 flow/buffer_classes.py --def 1.1-placed build/h3/inputs/placed_1_1.def \
       --def 1.1 build/h3/inputs/release_1_1.def --netlist 1.1 build/h3/inputs/release_1_1.v \
       --def 2.0-placed build/h3/inputs/placed_2_0.def --def 2.0 build/h3/inputs/release_2_0.def --rst build/h3/stages.rst
   buffer_classes: 1.1: the netlist holds the DEF's 87894 cells and macros and its 337014 cell connections
   buffer_classes: PASS, 1.1-placed 6822 cells classified, 1.1 10682 cells classified, 2.0-placed 6556 cells classified, 2.0 14934 cells classified

The first takes about 20 s and the second 35 s. The tables above are those of ``build/h3/tables.rst`` and ``build/h3/stages.rst``, with the rows of the smaller prefixes summed. The count of ``HB1xp67`` cells named ``rebuffer`` comes from the list of cells:

.. code-block:: text

   awk -F'\t' '$4 == "rebuffer" && $3 == "delay" {n++; l += $6 == "lanes"; one += $10 == 1} END {print n, l, one}' build/h3/cells/buffer_classes_2.0.tsv
   2239 2161 1791

The script fails, with a message and exit status 1, on a line that it cannot read, on a file that it cannot read and on a netlist that differs from its DEF. The bad copies were made from release 1.2's files:

.. code-block:: text

   cd build/h3
   awk 'NR == 330434 {sub(/^    - /, "    = ")} {print}' inputs/release_1_2.def > bad/unparsed_net.def
   awk 'NR == 330433 {print "      garbage here"} {print}' inputs/release_1_2.def > bad/wiring_line.def
   sed '1000s/.*/FOO bar ;/' inputs/release_1_2.def > bad/unknown_statement.def
   awk 'NR == 1548 {$0 = "    - broken_cell"} {print}' inputs/release_1_2.def > bad/broken_component.def
   head -c 50000000 inputs/release_1_2.def > bad/truncated.def
   sed '0,/^ wire _00001_;/s//  frobnicate _00001_;/' inputs/release_1_2.v > bad/unknown_netlist_statement.v
   sed '0,/\.A(_00001_)/s//.A(_00002_)/' inputs/release_1_2.v > bad/changed_connection.v

From the repository's root, each run exited with status 1:

.. code-block:: text

   python3 flow/buffer_classes.py --def 1.2 build/h3/inputs/missing.def
   buffer_classes: FAIL, cannot read build/h3/inputs/missing.def: No such file or directory
   python3 flow/buffer_classes.py --def 1.2 build/h3/bad/unparsed_net.def
   buffer_classes: FAIL, line 330434: cannot read '= _00002_ ( _12869_ A3 ) ( _11072_ A ) ( u_regs.bresp_q\[1\]$_SDFFE_PP0P_ QN ) (' in NETS
   python3 flow/buffer_classes.py --def 1.2 build/h3/bad/wiring_line.def
   buffer_classes: FAIL, line 330433: cannot read 'garbage here' in net _00001_
   python3 flow/buffer_classes.py --def 1.2 build/h3/bad/unknown_statement.def
   buffer_classes: FAIL, line 1000: cannot read 'FOO bar ;'
   python3 flow/buffer_classes.py --def 1.2 build/h3/bad/broken_component.def
   buffer_classes: FAIL, line 1548: cannot read component '- broken_cell - ECO_FILLER_407_3042 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ('
   python3 flow/buffer_classes.py --def 1.2 build/h3/bad/truncated.def
   buffer_classes: FAIL, NETS has no END
   python3 flow/buffer_classes.py --def 1.2 build/h3/inputs/release_1_2.def --netlist 1.2 build/h3/bad/unknown_netlist_statement.v
   buffer_classes: FAIL, cannot read 'frobnicate _00001_' in build/h3/bad/unknown_netlist_statement.v
   python3 flow/buffer_classes.py --def 1.2 build/h3/inputs/release_1_2.def --netlist 1.2 build/h3/bad/changed_connection.v
   buffer_classes: FAIL, 2 connections differ between the netlist and the DEF, (('_11071_', 'A'), '_00001_') first

Not done
--------

* No timing was run. A cell's class says which paths it sits on, not which path made the repair add it, and a cell on paths of several classes is counted once, in the first.
* The power of the classes was not summed, because no sign-off power table of either layout was at hand. The release record's 2 mW rise is therefore not split.
* That the setup repair of the post-route optimization added the lanes' ``rebuffer`` cells rests on the logs' counts and on the placed DEFs. The routed database before that ECO was not read.
* The skew between leaf nets, which the scan connections' hold cells point to, was not timed on either layout.
* The script has no make target yet.
