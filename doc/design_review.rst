Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it. Each row gives the failing case they showed, its severity, the change made to the plan, and the test or run that covers it. Rows R1 to R12 come from the first reading, S1 to S4 from a second one, and F1 to F4 from a reading of the outline change that brought the south channel from 200 to 120 um for 62% starting utilization. Rows H1 to H3 are not from these readings: they are gaps in release 1.1's hand-off set, found by reading it as a chip team reads a hand-off, and release 1.2 closes them. Rows P1 to P9 come from a reading of the plan for the 133 MHz grade (the specification's *The 133 MHz grade*) by a reviewer who had no part in it and was given the requirements, the grade's targets and the specification only. Rows W1 to W5 come from a reading of the request for spare cells in release 2.1, before the plan was written, and rows Q1 and on from a reading of the plan (the specification's *Spare cells*) by a reviewer who had no part in it, who worked five fixes through it on release 2.1's layout. "Bench" names a run of the top-level testbench (``tb/lqg_slice_tb.sv``, plusarg ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The unit estimate summed to 123,300 cells. A rule that sets ``MODES`` nearest the 105,000-cell estimate would pick 24 or 28 modes, giving 8 or 9 SRAMs, 192 or 224 modes over the row, and a missed SRAM area goal.
     - high
     - ``MODES`` is 32, the only value that gives ten SRAMs and 256 modes over eight copies. The first synthesis count replaces the estimate.
     - first synthesis count by unit in runs/
   * - R2
     - The Kalman engine (about 56,000 cells) could not fit at the east end of a horizontal band, and moving the measurements across the die added an uncounted register (last beat in cycle 25).
     - high
     - Column floorplan with each Kalman lane between its two banks, and a mode mapping that keeps every lane's measurements in its column. Last beat in cycle 24.
     - placed floorplan picture; bench ``workload`` figure ``loop_latency``
   * - R3
     - Write-back followed by load took about 216 cycles, so back-to-back frames of 128 slopes would all overrun.
     - medium
     - The next time update is computed from the lanes' context, the state memory is written once a frame and gains are read in parallel. Minimum spacing 128 cycles between last slopes.
     - bench ``frames128`` (128-slope frames, one at 127 cycles counted as an overrun)
   * - R4
     - Host accesses to a coefficient bank wait for a slope-free cycle. Back-to-back 512-slope frames leave none, so the read never completes and every later AXI access hangs behind it.
     - medium
     - An access that waits 1,024 core cycles completes with SLVERR.
     - bench ``host``
   * - R5
     - A 48-bit state word read as two 32-bit halves can be torn by a write-back between them (0x0000FF then 0x000100 reads as 0x0001FF).
     - medium
     - 64-bit staging on the host side. A low-half read captures the whole word and a high-half write commits the whole word. State writes while enabled end in SLVERR.
     - bench ``host`` and ``staging``
   * - R6
     - A core reset of one copy in mid-frame drops slopes from the forwarded stream. Copies further east see first, a gap and last, accept the frame and index later slopes wrongly.
     - high
     - After its own core reset a copy forwards nothing until a beat flagged first arrives, and a first flag inside an open frame drops that frame and counts it.
     - bench ``core_reset``
   * - R7
     - A static "upstream present" setting stalls the row when the head copy is disabled or in reset: the next copy waits for an upstream last that never comes.
     - high
     - Upstream presence is decided each frame from a first flag on the west command pins in cycle 13, and a copy stops waiting after a gap of 8 cycles or at cycle 80.
     - bench ``row``
   * - R8
     - A core reset alone left the enable set over a cleared context: the next frame gives zero commands and writes zero states back.
     - high
     - Enable and counters are core registers cleared by ``rst_n``. A frame that ends before the context is loaded is dropped and counted, with no write-back.
     - bench ``core_reset``, ``enable`` and ``reset_start`` (from random register contents)
   * - R9
     - Asynchronous reset on registers that feed the other clock domain lets that domain sample a half-cleared request, so a pending write can land at a wrong address.
     - medium
     - Registers that feed the other domain take a synchronous reset from their own domain's synchronizer. The crossing is a four-phase handshake that a reset on either side ends cleanly.
     - bench ``resets``, and ``reset_start`` with each reset at its minimum length from random register contents
   * - R10
     - With port registers anywhere in the 0.6 ns skew window, the east output of one copy into the west input of the next can miss hold by 0.14 to 0.19 ns although each copy passes alone.
     - high
     - Minimum port delays are 0 on both sides, so outputs change no earlier than the mean clock arrival, and port registers hang on one balanced branch.
     - sign-off port budgets and hold at slow and fast; ``make pair-check``: abutment hold 0.94 ns slow, 0.34 ns fast, flat
   * - R11
     - Liberty views written with 5% OCV on a 2.6 ns tree put the model 130 to 155 ps off flat timing at the slow corner, over the 100 ps limit.
     - medium
     - Views are written per corner, each in its own session, with the derates applied, and the pair is timed from them with unit derate on the macro instances.
     - ``make pair-check``: worst difference 13.9 ps at slow and fast
   * - R12
     - SRAM data-input hold is 1.05 to 1.08 ns at the slow corner, so about 1,250 data pins need about 0.9 ns of delay each, some 2,500 uncounted cells.
     - medium
     - Budget 1.1 ns on data inputs, with delay on the write bus ahead of its fan-out, and count the cells.
     - hold at slow and fast in sign-off (+0.200 and +0.028 ns); 940 hold buffers, ``runs/routing.rst``
   * - S1
     - The clock crossing was timed as if ``clk`` and ``axi_clk`` arrived together at the pins. With ``axi_clk`` 0.3 ns late on the chip, a crossing path that signed off with 20 ps of hold slack fails by 0.23 ns, and the Liberty views hide it.
     - high
     - The integration notes allow at most 0.20 ns of skew between the two clock pins, and the constraints add it to the setup and hold uncertainty of every crossing path.
     - sign-off timing of the crossing paths with the allowance; the Liberty views can't carry a check between two clock pins, so the limit stands in the integration notes
   * - S2
     - A disable during the turnaround either let the write-back overwrite a host's new state, or stopped it with some modes from this frame and some from the last. In the last copy a disable could also remove own beats after the upstream last flag was cleared.
     - high
     - A disable takes effect only when ``BUSY`` is 0 (no load, turnaround or own beat pending). State writes get SLVERR while ``CTRL.ENABLE`` or ``STATUS.ENABLED`` is 1.
     - bench ``enable``
   * - S3
     - One staging register served reads and writes, so a read between the two halves of a write replaced the held low half and committed a mixed word with OKAY.
     - high
     - Separate read and write staging registers, each with its word address. A high-half access to another word gets SLVERR.
     - bench ``staging``
   * - S4
     - After a lost upstream last, every later copy reached its wait bound in the cycle in which the timed-out copy's beats arrived, and both claimed the output register.
     - medium
     - The wait ends after a gap of 8 cycles on the west command pins, longer than the 4-cycle passthrough, so the next copy sees the timed-out copy's beats and its last before its own limit. Own beats never take a cycle that a forwarded beat needs.
     - bench ``row`` (chain case generated from four modelled copies)
   * - F1
     - The outline was recomputed from the netlist's area in every run. About 0.11% more cell area (some 195 cells) would widen the die by one site, move four bank columns and the east pins by 0.48 um and change the hand-off LEF, with every check still passing.
     - medium
     - The frozen die (3,301.92 by 2,063.88 um) stands in the flow settings and is built whatever the area gives. The floorplan check compares the die with it.
     - ``make check-floorplan``; seen to fail on a die 0.48 um wider
   * - F2
     - The pending list still held the 59.4% utilization miss of the wide outline, so the floorplan check would report a later placement at 60.5% as open, not as a miss.
     - medium
     - The entry is removed, with the figures in the specification and README.
     - ``make check-floorplan`` (62.4% at placement, run 7)
   * - F3
     - The Metal1-to-TopMetal1 stacks under the two straps that cross the south pins were as wide as the straps (10 um) on Metal2 to Metal4 at every rail, so 32 south pins had no straight track north and the channel lost 44 of its 250 tracks on Metal2 and Metal4.
     - low
     - The stacks take four cuts a level (about 1.5 um), which frees the tracks under every strap, 13% more Metal2 and Metal4 capacity over the die.
     - detailed route of run 7 with no violation at the south pins
   * - F4
     - The flow let one global-route overflow edge through with a reason tied to the state memory's corner, while the edge that overflowed on the new outline lay elsewhere, under a strap in column 1.
     - low
     - The cause (the wide stacks) is removed and the allowance is 0 edges.
     - global route of run 7: 0 edges over capacity
   * - H1
     - Sign-off's ``shift`` mode held ``scan_en`` at 1, so the ``SCE`` pins of 22,555 scan flops and 405 clock gates, the ``scan_en`` tree that drives them, and the change from shift to capture were timed by no sign-off mode. The flow timed them only at the functional clocks.
     - medium
     - Release 1.2's ``shift`` mode (``constraints/test.sdc``) times ``scan_en`` from its pin with the 16 ns port budget and keeps only ``test_mode`` constant. The specification's test-mode section states how capture is clocked and what the resets do with ``test_mode`` high.
     - sign-off of ``signoff/lqg_slice_release12.toml``, slack in mode ``shift`` at slow and fast; ``runs/test_mode.rst``
   * - H2
     - The Liberty views covered the functional mode only, so the chip could not time its scan ports, its ``scan_en`` or its resets in test from them.
     - medium
     - Views of the shift mode at the slow, typical and fast corners, written as the functional ones are, and the written constraints of the new mode.
     - ``make release12-pair-check``: the shift-mode pair against flat timing at slow and fast, and a view with one arc 200 ps late seen to fail
   * - H3
     - The macro had no fill, so every minimum-density rule of the kit failed on it, the chip would have to fill under a full obstruction, and no timing figure held the coupling that fill adds.
     - medium
     - A fill stage on release 1.1's routed database (metal in the database, Activ in the stream), 3 um inside the die and the pins, and kept 1 um from clock and critical wires. The kit's density rules run in sign-off; the views and SPEF come from the filled layout.
     - sign-off's ``drc`` with ``density = true`` (every rule but the global TopMetal2 minimum); ``make release12-pair-drc``; ``runs/fill.rst`` and ``runs/fill_timing.rst``
   * - P1
     - The plan's clock to DOUT of 6.78 ns was not traced to the kit: the budget of release 1.0 used 6.56 ns plus 0.33 ns of derate, which leaves 0.01 ns before the lead and +0.01 ns after it, and -0.13 ns with 0.14 ns of fill. The lead was measured to the mean of the read registers, and run G1's +0.057 ns without a lead did not fit the budget.
     - high
     - The figure is traced: 6.46 ns in the memory's slow table at the load of one read register, 6.78 ns with the derate; 6.56 ns is the table's value at its largest load (0.064 pF). The read registers of a memory spread by 0.01 to 0.06 ns, so the earliest sees 0.19 ns of lead or more. G1's memories had leads of 0.01 to 0.36 ns from the tree. The read is timed on the routed and filled layout.
     - run G7: SRAM read +0.208 ns at slow with fill (flow's extraction); sign-off's setup at slow; ``make grade133-fill-timing``
   * - P2
     - The margins of 0.2 ns against 0.14 ns of fill came from the flow's extraction and from release 1.2 at 8 ns, and no run or check timed the grade with fill counted, for setup or for hold.
     - medium
     - The grade's flow repairs setup to a margin of 0.15 ns after the clock tree. ``make grade133-fill-timing`` times the filled layout as sign-off does, with the fill left out and with every fill shape grounded, for setup and hold in both modes at slow and fast, and the grade is held to 0 ns or more there.
     - ``make grade133-fill-timing`` in the grade's release run
   * - P3
     - The budget table left out the passthrough hops, the own commands to the east output, the slope and address fan-out, the host paths to the memories, and the gain and state distribution to the lanes, so "every class but the SRAM read holds 0.2 ns" was not shown for them.
     - medium
     - Rows added with the worst slack of each class in runs G1 and G7, from ``flow/path_classes.tcl``.
     - the specification's grade budget table; run G7 with fill
   * - P4
     - The skew argument (0.3 ns of register skew and a 0.25 ns lead against 0.6 ns) left 0.05 ns, with no measured skew, no tolerance on the lead and an offset of 0.28 ns between the placement estimate and sign-off measured on another tree.
     - medium
     - The lead is trimmed to within one buffer (0.21 to 0.29 ns), the worst case is stated as 0.59 ns, and the skew and insertion are measured on the routed and filled layout: 0.40 ns at slow and 0.24 ns at fast, ``clk`` from 2.375 to 2.773 ns (run G7).
     - ``make check-clock`` on the grade's filled layout, slow and fast
   * - P5
     - The chain centres ``clk`` with the memories as its earliest sinks, so the ``clk`` registers may sit later than the ``axi_clk`` registers, which costs hold on the crossing from ``axi_clk`` to ``clk``, and the plan gave no crossing hold figure.
     - low
     - Measured: at slow the register means agree within 0.04 ns, at fast the ``axi_clk`` registers lead by 0.11 ns, and the crossing keeps 0.032 ns of hold at fast (runs G4 and G7). Chains of buffers in place of delay cells (run G6) did not change the lead, which comes from the wires of the ``clk`` tree, and were dropped. Hold on the crossing is met by repair.
     - sign-off's hold at fast; run G6 in the grade's records
   * - P6
     - Each side of a stream port is budgeted 4.45 ns against a 7.25 ns pair path, so two copies that each use their budget miss by 1.65 ns, and the plan showed no pair timing at 7.5 ns.
     - medium
     - The port slacks of run G7 (1.180 ns out, 1.247 ns in) leave the pair path 0.78 ns in hand. The pair is timed flat at 7.5 ns at slow and fast.
     - ``make pair-check`` in the grade's checks
   * - P7
     - The size of the synthesis at 7.5 ns was not given, while sign-off fits about 150,000 cells at this kit.
     - low
     - 151,868 cells synthesized, 62.5% of the frozen core at placement.
     - synthesis of run G1; sign-off's cell count
   * - P8
     - The power section gave the drop as near 1.3% while the grade cited 1.80% on the same grid, and gave no figure for ``VSS``.
     - low
     - The power section gives the measured drop of both rails (1.79 to 1.80% on ``VDD``, 1.48% on ``VSS``) and the grade scales both.
     - sign-off's IR drop on the grade
   * - P9
     - The south pins cannot have strictly alternating one- and two-track gaps: 152 pins so spaced need 108.96 um against 100 um.
     - low
     - The specification states the gaps as counted on the abstract: 93 one-track and 58 two-track gaps.
     - ``make pin-check`` with every pin compared with release 1.2's abstract
   * - W1
     - Spare flops with a tied scan enable that the stitch picks up load their tied data on every shift, so their chain carries a constant; left out of the stitch, they fail the check that every flop lies on a chain.
     - high
     - Spare flops are stitched like any other flop, scan enable on ``scan_en``, with only the data pin tied.
     - ``make scan-sim`` through all 16 chains of release 2.1; the floorplan check's chain count
   * - W2
     - A spare flop with a tied clock can't be clocked later in metal alone. Joining it to a distant leaf late skewed that leaf's sinks by 0.34 ns and failed hold in release 1.1's run E9, a full leaf of 8 sinks needs a new buffer, and a spare on ``clk`` can't serve a fix in the AXI slave on ``axi_clk``.
     - high
     - Spare flops and the spare clock gate are sinks of their domain's tree at their fixed places, and the host clusters carry ``axi_clk`` flops.
     - ``make check-clock`` counting the spare sinks; ``make release21-spare-check`` per clock
   * - W3
     - The placed design leaves about 35,000 um2 under the floorplan check's 63%, and a 200 um pitch with one tie per input would exceed it.
     - high
     - Ties are shared within a cluster. The check holds the function's cells to 62% within a point and the spares to their own 45,000 um2, because the outline is frozen and the spares (41,132 um2) need the pitch that the reach sets.
     - ``make release21-floorplan`` in CI
   * - W4
     - A cluster with one buffer and no delay cell can't serve a fix between leaves at fast (0.238 ns of skew, worst hold +0.023 ns), which can need hold repair, and no cell can be added under ``base_layers``.
     - medium
     - Two delay cells and two buffers in each cluster.
     - the specification's cell mix; rows Q1 to Q5
   * - W5
     - The merge and the Activ fill step write the GDS time stamps and are inputs of every release's GDS, so removing the stamps there would change and rerun releases 1.0 to 2.0.1.
     - medium
     - A step that only release 2.1's rule uses writes its stream again with the stamps at zero.
     - ``make release21-gds-repeat``: two builds, one checksum

Checked and found sound by the first reading: SRAM sizes and timing against the kit files; the address map at 40 modes; the 40-bit accumulator at full scale; the number formats through the filter; passthrough of exactly four cycles; port budgets of 4.95 and 8.55 ns inside; pin counts on each edge; static drop with a north-only feed if TopMetal1 covers about 7% of the area per rail. The south channel was widened from 150 um to about 200 um to fit the south pins at more than a one-track pitch; the outline change brought it to 120 um, where one- and two-track gaps alternate. The reading of that change also found sound the pin counts (152 south, 86 west and east pairs), the channel's routing capacity (about 160 nets against some 370 tracks), the AXI budget of 8.55 ns over at most 700 um, passthrough hops of about 1.1 mm, the clock insertion and the static drop, which scales with the strap length and stays near 1.3%.
