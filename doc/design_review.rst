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
   * - Q1
     - A spare clock gate hangs on a leaf of the ``clk`` tree, so registers moved onto its gated clock arrive a gate and an unbuffered net later than their neighbours. Gating the 16 bits of ``u_frame.dropped`` through the nearest gate (farthest clock pin 216 um away) puts them at 3.113 to 3.128 ns at slow, outside the window of 2.2 to 3.0 ns, with ``clk`` skew at 0.791 ns, and hold into the group at fast falls from 0.271 to 0.005 ns (estimate). Eight registers give 2.90 ns and 0.564 ns, four give 2.80 ns and 0.460 ns.
     - medium
     - The plan limits a spare gate to eight registers. A fix that gates a larger group changes the enable of that group's own clock gate, which has its own subtree, with spare logic. A spare gate with a load of its own on the tree was also proposed; it was not built, since the group's load would still hang on one unbuffered gated net.
     - the review's 4, 8 and 16 register cases (estimate, release 2.1's layout); ``make check-clock`` on any fixed layout
   * - Q2
     - The 200 um reach costs 1.018 ns at slow by the plan's own table, more than the worst control register's slack (0.942 ns in release 2.0.1, 0.767 ns at ``u_csr.bank_req[3]`` in release 2.1, routed), so a fix at the bound on that register through the slowest spare misses by 0.25 ns. The same fix through the nearest o21ai (114 um) was timed at +0.096 ns (estimate). The plan's control figures were release 2.0.1's.
     - medium
     - The plan gives release 2.1's control figures, names the registers with less slack than a fix at the full reach costs and the length that their slack affords, and keeps the reach of 200 um for the rest. The check does not hold those registers to the shorter length; the README lists it.
     - ``make release21-reach`` on release 2.1's routed layout; fix case 1 of the review
   * - Q3
     - ``scripts/check_spares.py`` checked only the types that it found: with every XNOR2 spare taken out of the placed DEF it passed.
     - medium
     - The check takes the roles and masters from the settings and fails on an expected type with no spare, or a type that is not expected.
     - ``make release21-spare-check``; the placed DEF without its XNOR2 spares, which now fails (``runs/checks.rst``)
   * - Q4
     - No spare clock gate was on ``axi_clk``, so a fix that gates a group of AXI slave registers (as ``clockgate$_1`` to ``clockgate$_3`` gate ``u_axi.write_address``) had none to take, and moving a ``clk`` spare gate onto an ``axi_clk`` leaf is the late join of release 1.1's run E9.
     - low
     - Each host cluster holds an ``axi_clk`` clock gate on the ``axi_clk`` tree, held to the reach like the other types.
     - ``make release21-spare-check`` (type ``sg13g2_slgcp_1@axi_clk``); run K3
   * - Q5
     - The request puts ``axi_clk`` flops beside the registers as well as the AXI slave, but host clusters stopped south of the state memory while ``u_csr`` reaches the centre channel. Six ``u_csr`` registers lay more than 200 um from every ``axi_clk`` spare flop, ``u_csr.bank_req[0]`` at 390 um.
     - low
     - Host clusters are those within two columns of the channel's centre line and south of the gain memory, and the check holds every ``u_axi`` and ``u_csr`` register to the ``axi_clk`` flops and gates as well. Within one column, as first proposed, two ``u_csr`` registers at the east end of the unit stayed out of reach (run K3).
     - ``make release21-spare-check`` with ``spare_host_registers``; run K3
   * - Q6
     - No check covered the spare flops' resets: with one spare flop's reset moved onto its cluster's high tie, every check passed.
     - low
     - The check traces each spare flop's reset through buffers and inverters to the root of its domain's reset, as the function's flops have it, and each spare scan enable to ``scan_en``.
     - ``make release21-spare-check``; the placed DEF with the tied reset, which now fails (``runs/checks.rst``)
   * - Q7
     - The fix procedure as written cannot cut a spare input: the database refuses to disconnect a pin of a dont_touch instance (ODB-0370) or net (ODB-0372), and the spares, their ties and tie nets are dont_touch.
     - low
     - The plan's fix procedure clears dont_touch on the spares that a fix takes and on their tie net before it cuts, and sets it again on what stays tied.
     - the review's trial fixes in a scratch copy of the final database
   * - Q8
     - ``make release21-spare-check`` measured the placed layout alone, and passed, when no final layout was present.
     - low
     - The target fails when no final layout is present.
     - ``make release21-spare-check`` after ``release21-place`` alone

Checked and found sound by the first reading: SRAM sizes and timing against the kit files; the address map at 40 modes; the 40-bit accumulator at full scale; the number formats through the filter; passthrough of exactly four cycles; port budgets of 4.95 and 8.55 ns inside; pin counts on each edge; static drop with a north-only feed if TopMetal1 covers about 7% of the area per rail. The south channel was widened from 150 um to about 200 um to fit the south pins at more than a one-track pitch; the outline change brought it to 120 um, where one- and two-track gaps alternate. The reading of that change also found sound the pin counts (152 south, 86 west and east pairs), the channel's routing capacity (about 160 nets against some 370 tracks), the AXI budget of 8.55 ns over at most 700 um, passthrough hops of about 1.1 mm, the clock insertion and the static drop, which scales with the strap length and stays near 1.3%.

Fix cases of the spare plan
---------------------------

Each fix was made by database edits on a scratch copy of run K2's final database (release 2.1 before rows Q4 and Q5 were fixed). The chosen spare inputs were cut from their cluster's tie and joined to the nets of the fix, and the fix's loads were moved onto the spare outputs. Dont_touch was cleared on the spares and tie nets first (row Q7). Each spare taken is the nearest of its type to the register that the fix serves. A wire length is the Manhattan distance, from pin centre to pin centre, between a spare pin and the nearest other pin of the net that it joins, or between a spare output and each load.

Parasitics were estimated from placement with the platform's wire values, the capacitance scaled by 1.12 at slow and 0.88 at fast, as the flow scales its extraction. Setup was timed at slow and hold at fast, with one corner's libraries loaded in each session, in ``func`` (``constraints/func_133.sdc``) and in ``shift`` (``constraints/test.sdc``), with both clocks propagated. A slack is the worst of any path through the nets that the fix touches. The figure in parentheses is the same before the fix on the flow's extraction of the routed layout (run K2's ``6_final_slow.spef`` and ``6_final_fast.spef``). Before the fix, the estimate on these nets lies within 0.03 ns of the routed figure at fast. At slow it lies from 0.48 ns below it (case 3) to 0.17 ns above it (case 2), and 0.82 ns below it at the enables of case 3's gates. The worst path of the whole layout is -0.867 ns on the estimate against +0.210 ns routed, on paths far from the fixes (``scan_out[1]`` and the lanes of bank 6). The fixes were not routed or extracted, and sign-off did not time them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 12 9 9 9 9

   * - case
     - change
     - spares
     - added wire (um)
     - setup slow, func
     - setup slow, shift
     - hold fast, func
     - hold fast, shift
   * - 1, counter bit in ``u_csr``
     - ``u_csr.saturated[31]`` holds while ``u_csr.ctrl_enable`` is 0. The multiplexer takes the old D net ``_064085_`` (A1), the bit's own Q (A0) and ``u_csr.ctrl_enable`` (S), and drives the bit's D.
     - ``spare_c085_mux2_0`` at (1844.16, 669.06), 108 um from the register
     - A1 105.7, A0 36.8, S 149.7, X to D 106.2
     - 0.411 (1.017)
     - 32.911 (33.517)
     - 0.233 (0.220)
     - 0.233 (0.220)
   * - 2, decode term in ``u_axi``
     - ``u_axi.axi_bresp[1]`` (SLVERR) is also set when ``u_axi.write_address[13]`` and ``[12]`` are both 1. The AND-OR-invert takes both address bits and the old D net ``_123621_``, and the inverter drives D.
     - ``spare_c074_a21oi_0`` and ``spare_c074_inv_0`` at (1640.16, 491.4) and (1637.28, 491.4)
     - A1 51.9, A2 31.9, B1 103.4, a21oi to inverter 3.3, inverter to D 105.5
     - 2.640 (3.207)
     - 34.299 (34.197)
     - 0.334 (0.271)
     - 0.334 (0.271)
   * - 3, gated enable in ``u_frame``
     - The enable ``_076236_`` of ``clockgate$_51`` and ``clockgate$_52``, which gate ``u_frame.frame_cycle``, also needs ``u_frame.enabled``. The NAND2 takes both, and the inverter drives the enables of both gates.
     - ``spare_c076_nand2_0`` and ``spare_c076_inv_0`` at (1633.92, 808.92) and (1641.6, 808.92)
     - A 53.2, B 33.6, NAND2 to inverter 7.2, inverter to the gates 100.9 and 60.6
     - 0.749 (1.319)
     - 33.249 (33.819)
     - 0.331 (0.302)
     - 0.331 (0.302)
   * - 4, new flop in the Kalman control
     - ``u_kalman.state_select`` reaches the state memory's select logic (``_139306_``, and ``hold53268`` in front of ``A_MEN`` and ``A_WEN``) one cycle later, through a spare flop.
     - ``spare_c077_flop_clk`` at (1644.0, 1035.72), 66 um from ``u_kalman.state_select``
     - D 38.7, Q to the loads 57.7 and 52.6
     - 5.528 (5.499)
     - 38.028 (37.999)
     - 0.097 (0.090)
     - 0.097 (0.090)
   * - 5, new flop beside bank 4
     - ``u_bank4.access_3`` reaches the enable of ``u_bank4.u_dout_gate`` one cycle later, through a spare flop.
     - ``spare_c018_flop_clk`` at (467.04, 313.74), 118 um from ``u_bank4.access_3``
     - D 93.9, Q to the gate 139.5
     - 5.835 (6.041)
     - 38.335 (38.541)
     - 0.142 (0.100)
     - 0.142 (0.100)

Notes on the cases:

* Case 1 costs 0.557 ns at slow on the estimate (0.968 to 0.411 ns), on the carry path from ``u_csr.saturated_beat[0]`` through the old XNOR (``_192974_``) and the multiplexer. The plan's table gives 0.58 ns for a multiplexer and a NAND2 at 100 um.
* Case 2 is timed on the crossing from ``u_csr.ack`` to ``axi_clk``, a path of 7.5 ns between the clocks, on which the two spares cost 0.739 ns.
* In case 3 the worst path after the fix is the added load on ``u_frame.enabled`` (to ``u_slope.column[2].copy_last``). At the gates' enables the slack is 0.766 ns at slow, from 1.100 ns before on the estimate (1.922 ns routed), and 0.331 ns of hold at fast.
* In cases 4 and 5 the spare flop's clock arrives 0.03 to 0.05 ns after the source register's at slow (2.409 to 2.663 ns against 2.365 to 2.614 ns in case 4). Hold into the spare flop keeps 0.161 and 0.195 ns at fast, so no delay cell was needed, and setup into it keeps 6.432 and 6.420 ns at slow. Hold at the state memory's ``A_MEN`` stays at 0.097 ns through the hold buffer already in the path.
* Hold at fast is the same in ``func`` and ``shift`` for every case, because the paths and arrivals are the same.

Two further cases stand behind rows Q1 and Q2, timed the same way at slow and fast in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - case
     - spares and wire
     - figures
   * - worst control register through the slowest spare (row Q2)
     - ``spare_c095_o21ai_0`` as an inverter (A1 on the old D net ``_085489_``, 113.5 um; A2 left on its low tie; B1 moved to ``spare_c095_hi``, 20.2 um; Y to ``u_csr.bank_req[3]/D``, 114.6 um)
     - setup at slow 0.096 ns (0.831 ns before on the estimate, 0.767 ns routed); hold at fast 0.324 ns (0.121 ns routed). Through ``spare_c095_nand2_0`` and ``spare_c095_inv_0`` in its place, 0.291 ns and 0.210 ns.
   * - 16 registers gated through a spare gate (row Q1)
     - ``spare_c085_gate``, its enable on ``u_frame.enabled`` (281.9 um) and its gated clock on the clock pins of ``u_frame.dropped[15:0]`` (farthest 216.2 um)
     - group latency at slow 3.113 to 3.128 ns (2.511 to 2.569 ns before), ``clk`` sinks 2.336 to 3.128 ns, skew 0.791 ns (0.385 ns before); hold into the group at fast 0.005 ns (0.271 ns before); the gate's enable check 6.310 ns at slow and 0.177 ns at fast. With 8 registers 2.90 ns and 0.564 ns, with 4 registers 2.80 ns and 0.460 ns.
