GPM search array interface
==========================

The GPM search array scores geometric-partition (GPM) hypotheses for one coding unit (CU) at a time. You load the CU's merge candidates and its source block on the west ports, send a job on the north job port, and receive the three cheapest hypotheses on the result port. Control, status and event counters are reached over AXI4-Lite. This document describes everything that can be seen at the ports and registers. The scoring itself is defined in the specification (GPM search array specification, section "Scoring").

All data ports use a valid/ready handshake on the core clock ``clk``. A transfer takes place at a rising edge of ``clk`` at which both valid and ready are high. A sender never withdraws valid before its transfer, and never changes the data while valid is high.

Ports
-----

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================================
``clk``                in     1      Core clock, 709 ps
``rst_n``              in     1      Core-domain reset, active low
``s_axi_aclk``         in     1      AXI4-Lite clock, 1418 ps, divided by two from ``clk`` at the chip top
``s_axi_aresetn``      in     1      AXI-domain reset, active low
``pred_valid``         in     1      Prediction row valid
``pred_ready``         out    1      Prediction row ready
``pred_data``          in     128    Prediction row: eight 14-bit samples and a tag
``src_valid``          in     1      Source row valid
``src_ready``          out    1      Source row ready
``src_data``           in     80     Source row: eight 10-bit samples
``job_valid``          in     1      Job beat valid
``job_ready``          out    1      Job beat ready
``job_data``           in     64     Job header or group beat
``res_valid``          out    1      Result beat valid
``res_ready``          in     1      Result beat ready
``res_data``           out    64     Result beat
``s_axi_awaddr``       in     12     Write address
``s_axi_awvalid``      in     1
``s_axi_awready``      out    1
``s_axi_wdata``        in     32     Write data
``s_axi_wstrb``        in     4      Write strobes
``s_axi_wvalid``       in     1
``s_axi_wready``       out    1
``s_axi_bresp``        out    2      Write response
``s_axi_bvalid``       out    1
``s_axi_bready``       in     1
``s_axi_araddr``       in     12     Read address
``s_axi_arvalid``      in     1
``s_axi_arready``      out    1
``s_axi_rdata``        out    32     Read data
``s_axi_rresp``        out    2      Read response
``s_axi_rvalid``       out    1
``s_axi_rready``       in     1
``test_mode``          in     1      Test mode: clock gates open, AXI domain on ``clk``, reset synchronizers bypassed
``scan_en``            in     1      Scan shift enable
``scan_in``            in     16     Scan chain inputs
``scan_out``           out    16     Scan chain outputs
=====================  =====  =====  ==========================================================

``pred_``, ``src_``, ``job_`` and ``res_`` are timed on ``clk``. ``s_axi_`` is timed on ``s_axi_aclk``, whose rising edges coincide with every other rising edge of ``clk``. ``test_mode`` must be held low in functional operation, and ``scan_en`` must be held low while ``test_mode`` is low.

Rows and samples
----------------

A row is eight horizontal samples. The rows of a W x H CU are stored and streamed in block order: the eight rows of the first 8x8 block from top to bottom, then the next 8x8 block in raster order. Row ``r`` therefore lies in block ``r / 8`` at vertical offset ``r % 8`` within the block. Block ``b`` covers columns ``8 * (b % (W/8))`` to ``8 * (b % (W/8)) + 7`` and rows ``8 * (b / (W/8))`` to ``8 * (b / (W/8)) + 7`` of the CU. A CU has ``R = W * H / 8`` rows, from 8 (8x8) to 512 (64x64).

Sample ``i`` of a row (``i`` = 0 to 7, left to right) is held in bits ``[14*i+13 : 14*i]`` of ``pred_data`` and in bits ``[10*i+9 : 10*i]`` of ``src_data``. Prediction samples are unsigned 14-bit values at the interpolation's internal precision (a 10-bit sample shifted left by four at an integer position). Source samples are unsigned 10-bit values.

Prediction tag
~~~~~~~~~~~~~~

==============  ========  ===================================================================
Bits            Field     Meaning
==============  ========  ===================================================================
``[120:112]``   row       Row index ``r``, 0 to ``R - 1``
``[123:121]``   cand      Candidate index, 0 to ``N - 1``
``[124]``       last      This is the last row sent for this candidate in this CU
``[127:125]``   reserved  Ignored
==============  ========  ===================================================================

Job beats
---------

A job is one header beat followed by its group beats. Bits ``[63:62]`` give the beat type: ``01`` for a header and ``10`` for a group. Reserved bits are ignored.

The job port feeds a queue of four beats. Behind it the sequencer holds the group that it is splitting into passes and the next pass. It takes a job's header from the queue, and then each group beat once the group before it has been split into passes. A group that is not evaluated (one that sets ``ERR_STATUS`` bit 2, or any group of a job whose header is invalid) is not split: the sequencer drops it at the core edge after taking it. The later group beats of a job are therefore taken while its earlier passes run. At rest, or while the previous CU's result beats are held, the block takes a job's header and five group beats, or six when the first group has at most ``LANES`` modes, not counting dropped groups, and then waits for the passes. A job whose header is invalid is therefore taken whole. Result beats must be taken without waiting for ``job_ready``: while they are held the next CU's evaluation does not start, so a controller that holds ``res_ready`` low until its next job has been taken can deadlock on a job of more than five groups.

Header
~~~~~~

==============  ============  ==================================================================
Bits            Field         Meaning
==============  ============  ==================================================================
``[1:0]``       log2w         log2(W) - 3, so W = 8, 16, 32 or 64
``[3:2]``       log2h         log2(H) - 3
``[6:4]``       candidates    Candidate count N, 2 to 6
``[7]``         et            Early termination enable
``[12:8]``      groups        Group count minus one, 1 to 32 groups
``[15:13]``     reserved
``[31:16]``     lambda        Lagrange multiplier, unsigned, four fraction bits
``[47:32]``     tag           Unit tag, returned in every result beat
``[61:48]``     reserved
``[63:62]``     type          ``01``
==============  ============  ==================================================================

Group
~~~~~

==============  ============  ==================================================================
Bits            Field         Meaning
==============  ============  ==================================================================
``[47:0]``      modes         Partition mode ``k`` (0 to 63) in bits ``[6*k+5 : 6*k]``
``[50:48]``     cand_a        Candidate of the first partition (merge_gpm_idx0)
``[53:51]``     cand_b        Candidate of the second partition
``[56:54]``     count         Mode count minus one, 1 to 8 modes
``[61:57]``     reserved
``[63:62]``     type          ``10``
==============  ============  ==================================================================

The hypotheses of a job are numbered in job order: group by group, and within a group from mode 0 to mode ``count``. This order breaks ties between equal costs, the earlier hypothesis ranking first.

Result beats
------------

Every job returns exactly three result beats, rank 0 (the cheapest) first.

==============  ============  ==================================================================
Bits            Field         Meaning
==============  ============  ==================================================================
``[31:0]``      cost          Cost of the hypothesis, ``FFFFFFFF`` for an empty rank
``[37:32]``     mode          Partition mode, 0 for an empty rank
``[40:38]``     cand_a        Candidate of the first partition, 0 for an empty rank
``[43:41]``     cand_b        Candidate of the second partition, 0 for an empty rank
``[45:44]``     rank          0, 1 or 2
``[46]``        empty         No hypothesis holds this rank
``[47]``        error         The job or its load had an error (see "Errors")
``[63:48]``     tag           Unit tag from the header
==============  ============  ==================================================================

A rank is empty when the job had fewer than three scored hypotheses, for example because its groups were invalid. Early termination never empties a rank that would be filled with early termination off.

Operation
---------

Loading a CU
~~~~~~~~~~~~

``pred_ready`` and ``src_ready`` are low until the header of the next CU has been taken from the job port and the banks are free, that is, until the last pass of the previous CU has read its last row. The load then accepts:

* exactly ``R`` source rows, in block order, on ``src_``;
* prediction rows for candidates 0 to ``N - 1`` on ``pred_``, in any order and interleaved in any way, each written at its tagged candidate and row.

``src_ready`` falls after the ``R``-th source row. A candidate's load ends with its row marked ``last``. ``pred_ready`` falls once every candidate 0 to ``N - 1`` has sent its last-marked row. Both ports take one row a cycle at full rate. Each port is independent, so you can send source and prediction rows in any relative order. Rows sent before their CU's header has been taken are not accepted; they wait at the port.

Evaluation
~~~~~~~~~~

Evaluation of a CU starts when its load is complete, when the weight masks of its first pass are built, and when the result buffer has taken the previous CU's results. Hypotheses are evaluated in passes. A pass takes one group's candidate pair and up to ``LANES`` of its modes, in job order, and reads the CU's ``R`` rows in ``R`` consecutive cycles. A pass can end early when early termination has stopped every one of its hypotheses.

Results
~~~~~~~

After the last pass of a CU has drained, its best three hypotheses are moved into a three-beat result buffer and leave on ``res_``. While ``res_ready`` is held low, the buffer keeps its beats, the next CU can still be loaded, but its evaluation does not start.

Throughput
~~~~~~~~~~

A 64x64 CU whose 64 hypotheses are grouped ``LANES`` modes to a pair takes ``ceil(64 / LANES)`` passes of 512 cycles, 8,192 cycles with four lanes. Its ``cu64_cycles`` count from the edge at which the CU's last row is taken to the edge at which its third result beat is taken, with every port at full rate, and are at most ``ceil(64 / LANES) * 512 + 108``, which is 8,300 with four lanes. Because the candidate banks hold exactly one CU, the next CU's 3,072 prediction rows (six candidates) enter only after the last row read, so back-to-back 64x64 CUs follow each other at about 11,300 cycles.

A full pass of ``R`` rows takes ``R`` cycles when ``R`` is 16 or more. Full passes of an 8x8 CU start 11 cycles apart.

Errors
------

The block never stops on a malformed input. Each error below sets a bit in ``ERR_STATUS`` and the ``error`` bit of the affected job's three result beats, and counts once per job in ``CNT_JOB_ERRORS``.

===========================================  ======================================================================  ============
Input                                        Outcome                                                                 ERR_STATUS
===========================================  ======================================================================  ============
A beat of type other than ``01`` where a     The beat is discarded. The block waits for a header.                    bit 0
header is expected
A header with N outside 2 to 6, or W and H   The CU is loaded with ``R`` source rows and candidates 0 to             bit 1
more than 4:1 apart (8x64 or 64x8)           ``min(N, 6) - 1``. Its groups are taken and none is evaluated, so its
                                             three result beats are empty.
A group of type other than ``10``, with      The group is taken and none of its hypotheses is evaluated. The         bit 2
``cand_a`` equal to ``cand_b``, or with a    other groups of the job are evaluated as usual.
candidate not below N
A prediction row whose candidate is not      The row is accepted and discarded, and its ``last`` mark is ignored.    bit 3
below the loaded candidate count, or whose
candidate has already sent its last row in
this CU
A prediction row whose row is not below      The row is accepted and discarded. It does not count toward ``R``,      bit 3
``R``                                        but its ``last`` mark still ends its candidate's load.
A last-marked row after which its            The candidate's load ends as usual. Rows that were not sent hold        bit 4
candidate has not sent exactly ``R`` rows    what the bank last held at that candidate and row: data of an
                                             earlier CU, or any value after power-up.
===========================================  ======================================================================  ============

A row's error sets its bit at the second core edge after the row is taken. A job beat's error sets its bit at the core edge after the sequencer takes the beat from the job port's queue. At rest that is the second core edge after the beat's transfer, and it can be much later when beats wait ahead of it (see "Job beats").

A job's beats are counted by its header: the block always takes ``groups + 1`` group beats after an accepted header, whatever their type. The groups of a job whose header is invalid are taken without being checked. A discarded beat where a header is expected belongs to no job, so it sets only ``ERR_STATUS`` bit 0 and no result beat's error bit.

Registers
---------

The registers are 32 bits wide at word-aligned addresses. ``s_axi_awready`` and ``s_axi_wready`` are high while no write response is waiting. An address or a data beat that arrives alone is held, its own ready falls until its partner arrives, and the write takes effect at the edge at which the second of the two is accepted. ``s_axi_arready`` is high while no read response is waiting. A ready never depends on a valid in the same cycle, because the AXI4-Lite budget of 710 ps outside each way leaves no time for a path from an input to an output. Each response follows one AXI clock cycle after its request was accepted. An access to an address that is not listed gets ``SLVERR`` (``10``), a read returns 0, and a write changes nothing. Write strobes are ignored: every write writes all 32 bits. Writes to read-only registers are ignored and get ``OKAY``.

=========  ====================  ======  ===========================================================================
Offset     Name                  Access  Description
=========  ====================  ======  ===========================================================================
``0x000``  ``ID``                RO      ``0x47504D04``
``0x004``  ``CONFIG``            RO      ``[3:0]`` LANES
``0x008``  ``CTRL``              RW      ``[0]`` write 1 to clear every counter, reads 0
``0x00C``  ``STATUS``            RO      ``[0]`` loading, ``[1]`` evaluating, ``[2]`` result beats waiting, ``[3]`` core domain in reset, ``[4]`` errors pending
``0x010``  ``ERR_STATUS``        W1C     Sticky error bits 0 to 4 (see "Errors")
``0x014``  ``SCRATCH``           RW      Free for software
``0x020``  ``CNT_CU``            RO      CUs whose result beats were loaded into the result buffer
``0x024``  ``CNT_HYP_DONE``      RO      Hypotheses that reached a final cost
``0x028``  ``CNT_HYP_STOPPED``   RO      Hypotheses stopped by early termination
``0x02C``  ``CNT_RES_BEATS``     RO      Result beats taken on ``res_``
``0x030``  ``CNT_BUSY``          RO      Core cycles in which a pass read a row
``0x034``  ``CNT_JOB_ERRORS``    RO      Jobs with at least one error, counted as their result beats enter the result buffer, with ``CNT_CU``
``0x038``  ``CNT_RES_STALL``     RO      Core cycles in which ``res_valid`` is high and ``res_ready`` is low
=========  ====================  ======  ===========================================================================

Bits that the table does not name read 0. ``SCRATCH`` resets to 0. The counters count core-clock events, wrap at 2^32 and are cleared by their domain's reset.

``STATUS`` bit 0 (loading) is 1 from the start of a CU's load, when its header has been taken and the banks are free, until its load is complete. Bit 1 (evaluating) is 1 from the start of the CU's first pass until its results enter the result buffer. Bit 2 (result beats waiting) is 1 while ``res_valid`` is high.

``STATUS`` bit 4 (errors pending) is 1 while any bit of ``ERR_STATUS`` is 1, so that software can poll one register for both state and errors. Like ``ERR_STATUS``, it reads 0 while the core domain is in reset. Like the other bits, it is sampled at the AXI edge at which the read is accepted.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A read accepted at the edge at which a write to the same register takes effect returns the value from before the write.
* A counter clear and a counted event in the same core cycle: the clear wins and the event is not counted. A clear acts in both core cycles of the AXI cycle that follows the write, so events in those two core cycles are not counted.
* A write to ``ERR_STATUS`` clears the bits written as 1 at one core edge, the first core edge of the AXI cycle that follows the write. That AXI cycle starts at the AXI edge at which the write takes effect. Its first core edge lies halfway through it, and its second coincides with the next AXI edge. ``STATUS`` bit 4 follows ``ERR_STATUS``.
* A new error and the clear of its bit at the first core edge: the error wins and the bit stays set. A new error at the second core edge, or at any later edge, also stays set, because nothing clears the bit there. A new error at an earlier edge, including the AXI edge at which the write takes effect, has set the bit before the clear acts and is cleared with it.
* A read of ``ERR_STATUS`` or ``STATUS`` accepted at the AXI edge at which the clearing write takes effect returns the value from before the write, with the bits and bit 4 still set. A read accepted at the next AXI edge returns the value after the first core edge: the cleared bits read 0 unless a new error set them at that edge, and bit 4 reads 0 once no bit is set. An error that sets its bit at the second core edge shows from a read accepted one AXI edge later.
* A clear of one bit leaves the other bits alone, so an error of another bit at either core edge stays set and keeps bit 4 at 1.
* Software that must not miss an error can also compare ``CNT_JOB_ERRORS`` before the clear and after it, because the count takes every job with an error, including one whose bit was set just before the clear acted. An error of bit 0 outside a job is not counted.
* A read of a counter returns its value at the AXI edge at which the read was accepted.
* Two prediction rows with the same candidate and row in one CU: the later row is kept. Both count toward the candidate's ``R`` rows, so its last-marked row then sets ``ERR_STATUS`` bit 4.
* The order in which ``pred_`` and ``src_`` rows arrive relative to each other is free.

Resets
------

``rst_n`` resets the core domain: the banks' load state, the sequencer, the lanes, the weight generator, the rank and result buffer, the counters, ``STATUS`` and ``ERR_STATUS``. ``s_axi_aresetn`` resets the AXI domain: the AXI4-Lite port, ``CTRL`` and ``SCRATCH``. Each reset can be asserted alone, at any time, and leaves the other domain running. SRAM contents are not cleared. A CU reads only the rows that its own load wrote, except the rows that a short load left unsent (``ERR_STATUS`` bit 4).

Each reset is asserted asynchronously and synchronized inside, in both directions, by two flip-flops on its own clock. The reset takes effect at the second rising edge of its clock after the reset input falls (edge ``E``):

* Transfers up to and including edge ``E`` complete normally.
* From just after edge ``E``, every ready and valid output of that domain is low, and it changes only from a clock edge.
* At edge ``E + 1`` every register of the domain is reset, including those behind clock gates, which the reset holds open.
* After the reset input rises, the domain leaves reset at the second rising edge of its clock. ``job_ready`` and the AXI readies rise exactly one cycle later, and ``pred_ready`` and ``src_ready`` once a header has been taken. A transfer offered in that first cycle is accepted.

The minimum reset pulse is three periods of the domain's own clock: 2.127 ns for ``rst_n`` and 4.254 ns for ``s_axi_aresetn``. That covers one edge lost to a pulse that starts within the synchronizer's setup window, two synchronizer edges, and the clearing edge.

A core reset alone discards every job, row and result that the block holds. A job beat, row or result beat that completed at or before edge ``E`` counts as transferred and is discarded. The mode-decision controller and motion compensation must restart their traffic for the CU in progress. While the core domain is in reset, an AXI read of ``STATUS`` returns bit 3 set and its other bits clear, and counters and ``ERR_STATUS`` read 0.

An AXI reset alone abandons any AXI transaction in progress. The AXI manager must be reset with the port. A counter clear or an ``ERR_STATUS`` clear whose write took effect at or before edge ``E`` still acts as if there were no reset. A write not yet taken at edge ``E`` is abandoned and clears nothing.

A core reset holds ``ERR_STATUS`` at 0, so a clear that acts while the core domain is in reset has no effect and is not kept. If the core domain leaves reset between the two core edges of a clear's AXI cycle, the clear has acted at the first edge, and a new error at the second edge stays set. A core reset that takes effect after a clear was accepted clears every bit in any case.

Test mode
---------

Change ``test_mode`` only while ``clk`` and ``s_axi_aclk`` are both low, so that the AXI domain's clock mux passes no short pulse. With ``test_mode`` high every clock gate is open, the AXI domain is clocked from ``clk``, and each reset input drives its domain's reset directly, bypassing the synchronizers. ``scan_en`` high shifts the 16 scan chains from ``scan_in`` to ``scan_out`` on ``clk``. It does so whatever ``test_mode`` is, because it drives the scan enable of every flip-flop, so a high ``scan_en`` in functional operation corrupts the block's state. Each ``scan_out`` is gated by ``test_mode`` and is low in functional mode. The chains hold every flip-flop except the four reset synchronizer flip-flops. Scan data passes through each flip-flop inverted, because the kit's scan flip-flop has only an inverted output.
