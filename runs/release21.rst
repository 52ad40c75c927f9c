Release 2.1
===========

Release 2.1 is the 133 MHz grade laid out again with 155 clusters of spare cells, so that a logic fix found after the masks are made can be made in metal and vias alone. The RTL, the constraints and the grade's settings are release 2.0.1's. The specification's *Spare cells* derives the plan. These runs were made in the working folder, on 6 threads as the grade's flow runs.

The spare stage
---------------

``flow/spares.tcl`` reads the floorplan that ``flow/floorplan.tcl`` writes in ``build/release21/floorplan/``, places the clusters and writes the floorplan database from which the grade's placement runs. Its log in run K6 (``build/release21/flow/2_spares.log``)::

    spares: clk flops reset by _015920_ (780 flops)
    spares: axi_clk flops reset by _040619_ (43 flops)
    spares: 38 keep-outs
    spares: south channel 120.32 um wide, centre line at x 1651.04 um
    spares: 17 columns by 11 rows, 155 clusters placed, 32 grid points with no room within half a pitch
    spares: 155 clusters, 43422 um2 of spare cells against a limit of 45000 um2

The 32 grid points without a cluster lie inside the memories and their halos. The reset nets are the net that the ``clk`` synchronizer's bypass multiplexer drives, and for ``axi_clk`` the net behind the inverter pair after its multiplexer, each the reset net of most flops of its domain.

.. image:: spares.png
   :alt: the ten memories and the 155 spare clusters on their grid, one column up the south channel, none inside a memory or its halo

The picture shows run K6's placed layout with the memories and the spares alone (``make runs/spares.png``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.1 (run G7)
     - release 2.1 (run K6)
   * - spare cells, clusters
     - none
     - 3,007 in 155 clusters, 31 of them with an ``axi_clk`` flop and clock gate
   * - spare area
     - none
     - 43,422 um2 (41,172 um2 without the ties), 0.65% of the core
   * - cell area at placement, function and spares
     - 2,800,160 um2
     - 2,802,736 um2 of function, 2,846,159 um2 in all
   * - utilization at placement, memories in
     - 62.5%
     - 62.5% for the function, 63.2% with the spares
   * - scan chains
     - 15 of 1,485 or 1,486 flops on ``clk``, 281 on ``axi_clk``
     - 15 of 1,495 to 1,497 on ``clk``, 312 on ``axi_clk``
   * - clock sinks (registers and memories)
     - ``clk`` 22,284, ``axi_clk`` 281
     - ``clk`` 22,439, ``axi_clk`` 312

Reach
-----

``scripts/check_spares.py`` measures, on the placed and on the final DEF, the largest Manhattan distance from any standard-cell register to the nearest spare of each type, the flops and clock gates by the clock that their clock pin traces back to, and the registers of the AXI slave and of the registers unit to the ``axi_clk`` types as well. It takes the expected types from the settings and traces every spare flop's reset and scan enable. On run K6's final DEF::

    sg13g2_buf_2 count 310 largest distance 190.6 um (bound 200) at u_kalman.u_lane3.g_slot[7].states[66]$_DFF_P_
    sg13g2_sdfrbpq_1@axi_clk count 31 largest distance 180.6 um (bound 200) at u_csr.host_wdata[11]$_DFFE_PP_
    sg13g2_slgcp_1@axi_clk count 31 largest distance 176.3 um (bound 200) at u_csr.saturated[13]$_DFF_PN0_
    sg13g2_slgcp_1@clk count 155 largest distance 191.5 um (bound 200) at u_kalman.u_lane3.g_slot[4].history[8]$_DFF_P_
    check_spares: build/release21/fill/6_final.def has every register within 200 um of a spare of each type

Every other type lies between 186.5 and 190.6 um, close to the half-pitch sum of 188 um of the specification. With the two-input NAND spares west of the die's middle left out, the check fails as it must (``spares_bad.txt``)::

    left out 166 spares of sg13g2_nand2_1 west of x 1650.96 um
    sg13g2_nand2_1 count 144 largest distance 1913.7 um (bound 200) at u_bank4.lane[0].u_mac.accumulator[6]$_DFF_P_
    MISS sg13g2_nand2_1: 11268 registers lie beyond 200 um of the nearest spare, the farthest u_bank4.lane[0].u_mac.accumulator[6]$_DFF_P_
    check_spares: 1 misses in build/release21/flow/3_place.def

The reach bound comes from ``scripts/spare_reach.tcl`` (``REACH_STEP=cells``, and ``REACH_STEP=control`` on a routed layout). Of 587 control registers, timed at slow on release 2.0.1's routed layout, the worst has 0.942 ns of setup slack, the 5th percentile 1.190 ns, the 10th 1.412 ns and the median 3.883 ns; on run K6's, 0.616, 1.168, 1.383 and 4.240 ns. A fix at 200 um costs about 1.02 ns at slow with the slowest spare.

Run K1: the spare stage on the grade's flow
-------------------------------------------

The first run put the spare stage in front of the grade's placement with every setting of release 2.0.1. Placement gave +0.017 ns (release 2.0.1: -0.015 ns) and 63.1% with the spares, and the tree +0.203 ns, with hold +0.223 ns at slow and +0.100 ns at fast and ``clk`` from 2.147 to 2.463 ns at the placement estimate. Global routing stopped on the flow's bar::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1929.6, 950.4) (1958.4, 979.2) um: 117% of what detailed routing can fill; 0.3% of the die is above 100%.
    global_route: 1 gcell edges over their adjusted capacity

The edge is the one that run G3 met, (1944.0, 943.2) to (1951.2, 950.4) um, at the north-east corner of the state memory: its gcell row straddles the memory's top edge, so most of its horizontal tracks are over the memory, and the nets that pass it (lane 1's feedback gains and the state memory's write data among them, and two ``clk`` tree nets) are not spares' nets. The nearest clusters stand 80 um and more away. In release 2.0.1 the 5% reserve left the edge one track under. With the spares, which add 1.4% to the cell area, the same edge went one track over again. Two trials of global routing on run K1's tree judged the change:

* Metal3 reserve of 3%: the same edge one track over. The edge's capacity is set by the memory's obstruction, not by the reserve alone.
* Metal3 reserve of 0%: no edge over, the tightest area at 118%, and +0.262 ns after repair on the global routes with hold +0.232 and +0.100 ns.

A third trial let one edge over pass and routed: 0 router and 0 antenna violations, +0.195 ns, hold +0.225 and +0.050 ns. It showed that the edge routes, but a bar that lets an edge over pass was not kept. Release 2.1's settings cut the Metal3 reserve to 0% (``flow/settings_21.tcl``), the same step as run G3's.

Run K2: release 2.1's flow
--------------------------

The flow of ``c530015``, rebuilt from the floorplan by make. Placement and the tree are run K1's. Every figure is the flow's, on its extraction at sign-off's RC corners; "with fill" is the fill stage's extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage and figure
     - release 2.0.1 (run G7)
     - release 2.1 (run K2)
   * - placement, worst setup
     - -0.015 ns
     - +0.017 ns
   * - clock tree, worst setup and hold slow / fast
     - +0.096, +0.238 / +0.100 ns, 514 hold cells
     - +0.203, +0.223 / +0.100 ns, 562 hold cells
   * - global route, overflow, setup
     - 0 edges, +0.227 ns
     - 0 edges, +0.262 ns, 193 hold cells
   * - detailed route, setup, hold slow / fast
     - +0.210, +0.256 / +0.028 ns
     - +0.210, +0.189 / +0.051 ns
   * - router and antenna violations
     - 0 and 0
     - 0 and 0, 2 nets rerouted by the ECO stage
   * - with fill, setup and hold slow / fast
     - +0.203, +0.271 / +0.032 ns
     - +0.181, +0.197 / +0.049 ns
   * - ``clk`` at slow with fill
     - 2.375 to 2.773 ns, skew 0.398 ns
     - 2.382 to 2.769 ns, skew 0.386 ns
   * - ``axi_clk`` at slow with fill
     - 2.618 to 2.676 ns, skew 0.058 ns
     - 2.658 to 2.697 ns, skew 0.039 ns
   * - skew at fast with fill
     - ``clk`` 0.238, ``axi_clk`` 0.029 ns
     - ``clk`` 0.190, ``axi_clk`` 0.025 ns

The worst hold at fast is the crossing from ``axi_clk`` to ``clk`` into the registers' host address and data (``u_csr.host_addr[4]``, +0.05 ns in the final report), as in release 2.0.1. The ``axi_clk`` tree now lands 0.02 ns later at slow and the ``clk`` tree is 0.05 ns shorter at fast, which leaves the crossing 0.02 ns more. The worst setup paths are those of release 2.0.1: the memory reads and, with fill, lane 0's gain read.

Sign-off checks on run K2 in the working folder (``--only`` with ``-j 8``, before the release run)::

    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  crossings    6 of 6 items passed, 252 s
    PASS  frozen       4 of 4 items passed, 420 s
    PASS  electrical   19 of 19 items passed, 520 s
    PASS  slack        42 of 42 items passed, 527 s
    PASS  rtl          7 of 7 items passed, 785 s

The spares, with their open outputs and tied inputs, needed no entry in the configuration: ``structure``, ``equiv`` and ``rtl`` pass with them. The routed netlist with the spares is proved equal to release 1.1's RTL by the equivalence checker as well (``make release21-equiv``, EQUIVALENT, exit 0). The own checks on the filled layout all passed: ``check-clock`` (the numbers above), the scan shift through all 16 chains with the spare flops in them, the four-state reset check, the pin check against release 1.2's abstract, and both pair checks within 33.3 ps at slow and 25.5 ps at fast, at ``scan_in[14]``.

Run K3: host clusters by the registers, and an ``axi_clk`` clock gate
----------------------------------------------------------------------

The review of the plan (rows Q1 to Q8 of ``doc/design_review.rst``) was worked on run K2. Two of its rows changed the layout. Row Q5: host clusters stopped south of the state memory, while the registers unit reaches the centre channel, and six of its registers lay more than 200 um from every ``axi_clk`` flop (``u_csr.bank_req[0]`` at 390 um). Row Q4: no spare clock gate was on ``axi_clk``. In run K3 host clusters are those within one column of the channel's centre line and south of the gain memory, and each holds an ``axi_clk`` clock gate beside its ``axi_clk`` flop (``spare_host_cells``). The clock gate's role is renamed ``gate_clk``. Rows Q3 and Q6 changed the check, which now expects every type that the settings give, holds the registers of the AXI slave and of the registers unit to the ``axi_clk`` types, and traces every spare flop's reset and scan enable.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - run K2
     - run K3
   * - host clusters, spare cells, spare area
     - 10, 2,955, 41,132 um2
     - 16, 2,977, 42,007 um2
   * - utilization at placement, function and all
     - 62.5%, 63.1%
     - 62.4%, 63.1%
   * - ``axi_clk`` sinks, chain 15
     - 291, 291 flops
     - 297, 297 flops
   * - clock tree, setup and hold slow / fast
     - +0.203, +0.223 / +0.100 ns, 562 hold cells
     - +0.154, +0.209 / +0.100 ns, 724 hold cells
   * - global route
     - 0 edges, +0.262 ns
     - 0 edges, +0.166 ns, tightest area 117%
   * - detailed route, setup, hold slow / fast
     - +0.210, +0.189 / +0.051 ns
     - +0.151, +0.214 / +0.037 ns, 0 router and 0 antenna violations
   * - with fill, setup and hold slow / fast
     - +0.181, +0.197 / +0.049 ns
     - +0.150, +0.227 / +0.036 ns
   * - ``clk`` at slow with fill
     - 2.382 to 2.769 ns, skew 0.386 ns
     - 2.415 to 2.817 ns, skew 0.402 ns
   * - ``axi_clk`` at slow with fill
     - 2.658 to 2.697 ns, skew 0.039 ns
     - 2.693 to 2.770 ns, skew 0.077 ns

The worst setup paths are bank reads into their read registers (``u_bank6.dout[32]``, +0.15 ns in the flow's final report), as in release 2.0.1. The ``axi_clk`` tree took a chain of ten cells for its 297 flops and 16 spare gates. The control registers of run K3, timed by ``make release21-reach``, give the figures of the specification's *Reach and pitch*: the worst 0.591 ns, at ``u_csr.ack_rdata[59]``, and five bits of that word under the 1.02 ns that a fix at the full reach costs.

The check, with the registers unit now held to the ``axi_clk`` types, failed run K3 at the unit's east end::

    MISS sg13g2_sdfrbpq_1@axi_clk: 2 registers lie beyond 200 um of the nearest spare, the farthest u_csr.bank_req[3]$_DFFE_PN0P_
    MISS sg13g2_slgcp_1@axi_clk: 1 registers lie beyond 200 um of the nearest spare, the farthest u_csr.bank_req[3]$_DFFE_PN0P_

``u_csr.bank_req[3]`` and ``[7]`` stand at x 2,029 and 2,031 um, 380 um east of the channel's centre line, and the nearest ``axi_clk`` flop lay 261.5 um away. Host clusters were widened to two columns each side (``spare_host_columns``, run K4).

Run K4: two host columns each side
----------------------------------

With host clusters within two columns of the channel's centre line and south of the gain memory, 26 clusters carried the ``axi_clk`` flop and gate (2,997 spare cells, 42,950 um2), and the flow closed better than run K3: +0.209 ns routed and +0.207 ns with fill, hold +0.265 and +0.053 ns (+0.276 and +0.050 ns with fill), ``clk`` from 2.384 to 2.773 ns with fill. The new placement then put one bank request of the registers unit beside the bank that it serves, north of the gain memory::

    sg13g2_sdfrbpq_1@axi_clk count 26 largest distance 222.2 um (bound 200) at u_csr.bank_req[0]$_DFFE_PN0P_
    sg13g2_slgcp_1@axi_clk count 26 largest distance 235.1 um (bound 200) at u_csr.bank_req[0]$_DFFE_PN0P_

``u_csr.bank_req[0]`` stood at (1438, 1254) um, while the rest of the unit lies south of the centre channel. The registers of the unit follow their loads, so the host band runs the full height of the die (run K5).

A sign-off run on run K2's layout
---------------------------------

Before the review's rows Q4 and Q5 changed the layout, ``make release21-run`` ran in a clean checkout of ``4e31fdd``, whose release 2.1 layout is run K2's byte for byte (the same final DEF, and the GDS with the same checksum, ``bbaff96c...``, as the working folder's). Its sign-off with ``--record`` and ``-j 8`` took 57 minutes::

    PASS  lvs          12 of 12 items passed, 2400 s
    OPEN  drc          3 of 4 items passed, 3380 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1650.96, 1031.94) in lqg_slice
    PASS  faults       3 of 3 items passed, 55 s
    SIGNOFF OPEN lqg_slice_133_spares (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

Every other check passed, among them ``structure``, ``equiv``, ``rtl``, ``frozen``, ``slack``, ``clocks``, ``ir``, ``routing`` and ``lvs`` with the spares in the layout. The run was stopped after the sign-off, before its own checks and release 1.0's sign-off, since the layout was to change. Its record rows were not kept.

Run K5: the host band over the whole height
-------------------------------------------

Host clusters within two columns of the centre line over the whole height of the die (46 clusters, 44,932 um2) gave a placement in which 0.9% of the die was over 100% of what detailed routing can fill, against 0.4% in run K2. The router ended with no violation, but the ECO stage found the layout open::

    [WARNING DRT-9953] Not marked, though sign-off can fail a finished layout for them: ... 250 open(s), dead end(s) or other faults of wiring (check_wiring).
    [ERROR RCX-0577] 250 faults of the layout; no parasitics are kept.

The open nets (``_047011_`` among them, in lane 0's logic at (700, 800) um) lie far from the host band. A second run of the same routing gave the same faults, so the result repeats. The route stage counts the router's violations, not opens, and its extraction reports them as warnings only; the ECO stage's extraction stops on them, which held the run to its bar. The cause in the router was not traced.

Run K6: the host band to the first row past the gain memory
------------------------------------------------------------

Host clusters within two columns of the centre line, up to the first grid row past the gain memory, take the bank request of run K4 in and leave the north of the die as in run K4. Beside it, the layout of run K5's band with a placement density of 0.65 in place of 0.66 routed too (+0.172 ns, hold +0.249 and +0.034 ns), but its ``clk`` tree reached 2.984 ns at slow with 0.528 ns of skew, so it was not kept. Run K6 is release 2.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0.1 (run G7)
     - release 2.1 (run K6)
   * - spare cells, area
     - none
     - 3,007 in 155 clusters, 31 host clusters; 43,422 um2, 0.65% of the core
   * - utilization at placement
     - 62.5%
     - 62.5% for the function, 63.2% with the spares
   * - clock tree, setup and hold slow / fast
     - +0.096, +0.238 / +0.100 ns, 514 hold cells
     - +0.170, +0.226 / +0.100 ns, 919 hold cells
   * - global route
     - 0 edges, +0.227 ns
     - 0 edges, +0.193 ns, 276 hold cells; 1.2% of the die over 100%
   * - detailed route, setup, hold slow / fast
     - +0.210, +0.256 / +0.028 ns
     - +0.182, +0.257 / +0.067 ns, 0 router and 0 antenna violations, no fault of wiring
   * - with fill, setup and hold slow / fast
     - +0.203, +0.271 / +0.032 ns
     - +0.159, +0.265 / +0.064 ns
   * - skew at slow and fast with fill
     - ``clk`` 0.398 and 0.238 ns, ``axi_clk`` 0.058 and 0.029 ns
     - ``clk`` 0.375 and 0.197 ns, ``axi_clk`` 0.138 and 0.112 ns
   * - scan chain 15, ``axi_clk`` sinks
     - 281
     - 312

The worst setup path with fill is a bank read into its read register (``u_bank6.dout[32]``), as before. The ``axi_clk`` tree now reaches 31 spare flops and 31 spare gates along the host band, from the south edge to past the gain memory, so its skew grew from 0.04 to 0.14 ns at slow; it lands later than the ``clk`` registers at fast (means 1.194 and 1.189 ns), so the crossing from ``axi_clk`` to ``clk`` gains hold. Every register has a spare of each type within 191.5 um on the final layout, the ``axi_clk`` flop within 180.6 um and the ``axi_clk`` gate within 176.3 um of every register of the AXI slave and of the registers unit. The control registers of run K6 (``make release21-reach``) give the specification's figures: the worst 0.616 ns at ``u_csr.ack_rdata[59]``, and nine registers under the 1.02 ns of a fix at the full reach.

Sign-off of run K6: the test mode's reset removal
--------------------------------------------------

``make release21-run`` in a clean checkout of ``0628bfe`` rebuilt run K6 byte for byte (the same final DEF, and the GDS with the checksum of the working folder's, ``2fafb075...``) and built the hand-off set, 34 files with the spare list, its manifest naming ``0628bfe``. Its sign-off failed one item::

    FAIL  slack        41 of 42 items passed, 732 s
            fail removal/shift/fast_1p32V_m40C: -0.060663 ns (at least 0), rst_n to u_axi.axi_wready$_DFF_PN0_/RESET_B; 1 of 1018 endpoints miss, by 0.06066 ns in all

In ``shift`` the reset synchronizers are bypassed, so ``rst_n``, an input timed against ``clk``, reaches the AXI ready flags through the host reset's multiplexer. The flag's ``axi_clk`` arrives at 1.226 ns at fast, through one more level of the tree than in release 2.0.1, which now reaches the host band's spare flops and gates past the gain memory, while the reference ``clk`` register sees 1.120 ns; with the 0.25 ns of uncertainty between the clocks and a removal time of 0.069 ns, the reset edge at 1.347 ns is 0.061 ns early. Release 2.0.1's ``axi_clk`` registers led by 0.11 ns at fast and its removal there had +0.201 ns. The flow times the resets with ``test_mode`` at 0 and never saw the path. The run was stopped there.

Run K7: delay cells on the short reset pins
-------------------------------------------

``flow/reset_removal.tcl`` runs on the flow's final layout of release 2.1. It times ``constraints/test.sdc`` at fast on the layout's extraction, puts an sg13g2_dlygate4sd3_1 in front of every reset pin whose removal is under 0.1 ns, legalizes the new cells with the rest locked, places the fillers again and routes the touched nets; the fill stage then starts from its database. On run K6's layout::

    reset_removal: u_axi.axi_wready$_DFF_PN0_/RESET_B removal -0.053 ns at fast
    reset_removal: u_axi.axi_arready$_DFF_PN0_/RESET_B removal 0.018 ns at fast
    reset_removal: u_axi.axi_awready$_DFF_PN0_/RESET_B removal 0.073 ns at fast
    reset_removal: u_reset_axi.sync_stage[1]$_DFF_PN0_/RESET_B removal 0.098 ns at fast
    reset_removal: u_reset_axi.sync_stage[0]$_DFF_PN0_/RESET_B removal 0.098 ns at fast
    reset_removal: 5 delay cells
    reset_removal: 5 cells placed, 9 nets to route again
    reset_removal: test mode, worst min slack 0.067 ns at fast

The stage took 30 seconds, with 0 router and 0 antenna violations, and left the functional figures of run K6 (setup +0.182 ns, hold +0.257 and +0.067 ns). Sign-off's ``slack`` check on the filled layout in the working folder then passed, 42 of 42 items (``--only slack,clocks,electrical,structure``).

A first release run, at ``48c2934``
-----------------------------------

``make release21-run`` in a clean checkout of ``48c2934`` rebuilt run K7 (the GDS with the checksum ``0fa49942...`` of the working folder's) and its hand-off set, 34 files with its manifest naming ``48c2934``, and release 2.1's sign-off with ``--record`` gave SIGNOFF OPEN lqg_slice_133_spares, 30 passed, open on TM2.c alone, in 59 minutes. Of the own checks that followed, the strip DRC's bad input passed where it must fail::

    pair_strip: 30/22 shape (3297.725,1412.625;3298.725,1413.625) moved to (3312.675,985.66;3313.675,986.66), 0.1 um from copy 1's 30/0 shape (3313.775,986.06;3314.065,986.26)
    pair_strip: pass, no marker in the counted band, in 169 s
    release12-pair-drc: FAIL, a strip with a misplaced fill shape passed

The target shape was a via pad 11.9 um inside the east copy, and the moved fill shape lay over the Metal3 wire that the pad sits on, so it joined that wire and broke no rule. The strip itself passed (no marker in the counted band). ``88b12c8`` makes the bad input pass over any target with another shape of either copy, drawn or fill, within 0.5 um of the moved shape, and keeps it in the counted band; it then gives one M2Fil.c marker on release 2.1's and on release 1.2's layout (``checks.rst``). The fill timing of that run compared the filled layout with the flow's layout before the reset removal stage, so its removal rows mixed the stage's delay cells with the fill (``none`` at -0.061 ns in ``shift`` at fast); ``7aede23`` compares with the stage's layout. The run was stopped before release 1.0's sign-off, and its record rows were not kept.

Run X1: release 2.1's release run
---------------------------------

``make release21-run`` in a clean checkout of ``7aede23``, beside the locked files, at pinned thread counts (the layouts on 6 threads for release 2.1 and 8 for releases 1.0 to 1.2, sign-off with ``-j 8``). The layouts of releases 1.0 to 1.2 and release 2.1's hand-off set were built side by side in 14 minutes; the hand-off set's manifest names ``7aede23`` with no uncommitted change::

    write_manifest: 34 files in build/release21/handoff/MANIFEST.txt, commit 7aede23
    0fa49942cd411a549c2740e9f191313d90598de025b6a70d97f03edf420d934d  build/release21/handoff/lqg_slice.gds

The GDS has the checksum of the working folder's and of the run at ``48c2934``: three builds of run K7's layout, one checksum. Sign-off on ``signoff/lqg_slice_133_spares.toml`` with ``--record`` and ``-j 8`` took 58 minutes::

    PASS  slack        42 of 42 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  routing      6 of 6 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1650.96, 1031.94) in lqg_slice [open: ...]
    PASS  faults       3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lqg_slice_133_spares (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

The slack items, against release 2.0.1's run V1::

    setup/func/slow     0.17383 ns  u_kalman.store_slot[0] to u_kalman.u_lane1.store_data[0]      (V1 +0.213)
    hold/func/slow      0.2452 ns   u_kalman.gain_wdata[49] to u_kalman.u_gain.u_macro/A_DIN[49] (V1 +0.251)
    hold/func/fast      0.068203 ns u_kalman.walk_mode[1] to u_kalman.state_wdata[37]/SCD         (V1 +0.023)
    setup/shift/slow    16.124 ns   hold/shift/slow 0.24519 ns  hold/shift/fast 0.068189 ns
    recovery/shift      15.766 ns slow, 20.576 ns fast; removal/shift 0.46413 ns slow, 0.15122 ns fast (V1 +0.201 at fast)
    drop/VDD 1.6928 %, drop/VSS 1.4571 %; total 192.9 mW on the run test=workload
    size: 151858 synthesized cells; placement: 176586 placed cells, 64.8% utilisation
    frozen: ports, pins, pin_order, outline 0 changes against release 1.2

The crossing from ``axi_clk`` to ``clk`` at fast, from the run's timing table (``timing/func/fast_1p32V_m40C/sta.tsv``), has +0.104 ns at ``u_csr.host_wdata[2]`` from ``u_axi.req_wdata[2]``, where release 2.0.1 had +0.023 ns. The density report gives Activ 37.31%, GatPoly 21.66%, Metal1 46.06%, Metal2 36.54%, Metal3 36.62%, Metal4 40.32%, Metal5 46.02%, TopMetal1 35.01% and TopMetal2 0%. The faults were caught by the runs that caught them in release 2.0.1 (``workload``, ``saturation``).

The own checks on the filled layout then passed, each seen to fail on its bad input in the same run::

    clk       22439     10    2.361    2.636    2.736    0.375 2.361-2.499  pass          (slow)
    axi_clk     312      0    2.713    2.749    2.851    0.138        -  pass
    clk       22439     10    1.057    1.189    1.253    0.196 1.057-1.146  pass          (fast)
    axi_clk     312      0    1.167    1.194    1.279    0.112        -  pass
    check-clock: pass, and a tree over the window fails as it must
    shift PASS in 1.9 s (16 chains, 0 mismatches, chain 15 with 312 axi_clk flops)
    gate PASS in 0.7 s; rtl PASS in 0.2 s (four-state reset check)
    check_pins: pass, the 326 pins and the size of build/release21/views/lqg_slice.lef equal those of build/release12/views/lqg_slice.lef
    pin-check: pass, and an abstract with one pin moved fails as it must
    func pair:  slow -13.8 ps setup, +7.5 ps hold; fast -7.4 ps setup, +5.8 ps hold; compare_pair: pass
    shift pair: slow -14.0 ps setup, +7.4 ps hold; fast -7.4 ps setup, +5.8 ps hold; compare_pair: pass
    check_spares: build/release21/flow/3_place.def has every register within 200 um of a spare of each type
    check_spares: build/release21/fill/6_final.def has every register within 200 um of a spare of each type
    release21-spare-check: pass, and the layout without the west NAND spares fails as it must
    pair_strip: pass, no marker in the counted band, in 126 s
    pair_strip: FAIL 1 markers in the counted band (M2Fil.c), in 120 s
    release12-pair-drc: pass, and a strip with one fill shape moved onto the boundary fails as it must

The fill timing (``make release21-fill-timing``), with every fill shape grounded, against the layout of the reset removal stage::

    mode   corner check      no fill     fill grounded  change  path
    func   slow   setup        0.174    0.174    0.094  -0.080  u_kalman.store_slot[0]$_DFF_PN0_ to u_kalman.u_lane1.store_data[0]$_DFF_P_/D
    func   slow   hold         0.245    0.245    0.262  +0.017  u_kalman.gain_wdata[49]$_DFF_P_ to u_kalman.u_gain.u_macro/A_DIN[49]
    func   fast   hold         0.068    0.068    0.062  -0.006  u_kalman.walk_mode[1]$_DFFE_PN0P_ to u_kalman.state_wdata[37]$_DFF_P_/SCD
    shift  slow   setup       16.124   16.124   15.897  -0.227  rst_n to u_csr.ack_rdata[31]$_SDFFE_PP0P_/D
    shift  fast   hold         0.068    0.068    0.062  -0.006  u_kalman.walk_mode[1]$_DFFE_PN0P_ to u_kalman.state_wdata[37]$_DFF_P_/SCD
    shift  fast   removal      0.151    0.151    0.152  +0.001  rst_n to u_reset_core.sync_stage[0]$_DFF_PN0_/RESET_B

Grounded fill costs the Kalman store path 0.080 ns, against 0.001 ns on release 2.0.1's memory read: release 2.1's worst path is a different one, the decode of the Kalman store slot into lane 1's store data, on which one sg13g2_nand4_1 drives 78 fF in 1.25 ns and an sg13g2_a22oi_1 35 fF in 0.90 ns (``timing/func/slow_1p08V_125C/setup.rpt``), so the added capacitance weighs more; it keeps +0.094 ns. Every slack of both modes stays at 0 or more with the fill grounded. The 19 rows of ``lqg_slice_133_spares`` that the run wrote are those of ``signoff.csv``.

Inputs of releases 1.1, 1.2 and 2.0.1
-------------------------------------

``git diff --stat 70eb86e 7aede23 -- rtl constraints flow eco tb tests tools signoff Makefile scripts``::

    Makefile                          | 236 +++++++++++++++++-
    flow/reset_removal.tcl            | 131 ++++++++++
    flow/settings_21.tcl              |  51 ++++
    flow/spares.tcl                   | 355 ++++++++++++++++++++++++++
    scripts/check_floorplan.py        |  25 +-
    scripts/check_spares.py           | 512 ++++++++++++++++++++++++++++++++++++++
    scripts/control_cells.py          |  92 +++++++
    scripts/eco_cells_def.py          |  22 +-
    scripts/gds_without_time.py       |  51 ++++
    scripts/pair_strip.py             |  30 ++-
    scripts/spare_list.py             |  72 ++++++
    scripts/spare_reach.tcl           | 139 +++++++++++
    signoff/lqg_slice_133_spares.toml |  94 +++++++
    signoff/pending                   |   1 +
    tools/README.rst                  |  32 ++-
    15 files changed, 1821 insertions(+), 22 deletions(-)

The new files are release 2.1's alone. Of the changed ones, the Makefile's removed lines are the two of the CI target's second make, which now runs release 2.1's flow; its other changes add release 2.1's targets and variables. ``scripts/check_floorplan.py`` takes several settings files and checks the spares only under spare settings, ``scripts/eco_cells_def.py`` gains a ``--prefix`` option for the spares' picture, ``scripts/pair_strip.py`` changes only the strip check's bad input, ``signoff/pending`` gains the row of ``lqg_slice_133_spares``, and ``tools/README.rst`` is a document. No file under ``rtl/``, ``constraints/``, ``eco/``, ``tb/`` or ``tests/``, no flow stage or settings of theirs and no configuration of theirs under ``signoff/`` changed, so releases 1.1, 1.2 and 2.0.1 were not run again. Release 1.0 ran in the same checkout (run X2).

Run X2: release 1.0 in the same checkout
----------------------------------------

After run X1, the release run's ``make signoff`` with ``--record`` and ``-j 8`` on release 1.0's layout, which the same checkout had rebuilt::

    PASS  faults       2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lqg_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
    setup/func/slow 0.34627 ns; hold/func/slow 0.22075 ns; hold/func/fast 0.041577 ns
    clk       22245     10    2.402    2.706    2.834    0.432 2.402-2.613  pass
    axi_clk     281      0    2.608    2.630    2.664    0.056        -  pass
    check-clock: pass, and a tree over the window fails as it must
    shift PASS in 1.6 s
    compare_pair: pass, every slack within 100 ps (10.8 ps at slow, 5.7 ps at fast)
    pin-check: pass, and an abstract with one pin moved fails as it must

The rows of ``lqg_slice`` that it wrote equal the committed ones, so ``signoff.csv`` changed only by release 2.1's 19 new rows. The whole release run, layouts included, took 2 hours 11 minutes and ended with exit status 0.
