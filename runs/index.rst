Runs
====

Each row is a run of the flow at full size (``MODES`` = 32, ten SRAMs). Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty, scan flops and clock gates in, and ideal clocks until the clock tree is built. From the clock tree on, the flow's extraction is read back for timing, and hold is at the slow and fast corners. Area is standard-cell area as placed, without the 1.365 mm2 of SRAM.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 9 8 14 8 18

   * - run
     - RTL and flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm2), utilization
   * - 1
     - ``eb0726e``, first placement script
     - placement
     - -1.178
     - -13.297
     - not timed
     - not routed
     - not routed
     - 2.793, 58.8%
   * - 2
     - ``88b8ca6``, read-register bands
     - placement
     - -0.518
     - -1.547
     - not timed
     - not routed
     - not routed
     - 2.804, 59.6%
   * - 3
     - ``e156d70`` with the flow of ``47b4290``
     - placement
     - +0.433
     - 0
     - not timed
     - 2 tracks in a trial global route
     - not routed
     - 2.793, 59.4%
   * - 4
     - ``e156d70`` with the flow of ``dd95249``
     - detailed routing, fill, GDS
     - +0.408 (fast +3.203)
     - 0
     - +0.194 slow, +0.066 fast
     - 1 global-route edge, 1 track
     - 0 router, 0 antenna
     - placement as run 3, 940 hold buffers
   * - 5
     - ``4d031b7`` with the 120 um south channel
     - global route, stopped
     - +0.440 placed
     - 0
     - not timed
     - 4 global-route edges
     - not routed
     - 2.790, 62.3%
   * - 6
     - as run 5, memory end strips, density 0.66
     - global route, stopped
     - +0.384 at global route
     - 0
     - +0.231 slow, +0.100 fast
     - 1 global-route edge
     - not routed
     - 2.797, 62.4%
   * - 7
     - ``4d031b7`` with the flow of ``e8be2aa``: four-cut grid stacks, ECO stage
     - detailed routing, ECO, fill, GDS
     - +0.281 (fast +3.022)
     - 0
     - +0.246 slow, +0.104 fast
     - 0
     - 0 router, 0 antenna
     - 2.794, 62.4%; 899 hold buffers in the flow and 767 in the ECO
   * - 8
     - ``07bf234`` with the flow of ``6a59a4b``, ECO margin 20 ps: sign-off's RC corners, centred delay chains, ECO hold repair without padding
     - detailed routing, ECO, fill, GDS
     - +0.259 (fast +2.989)
     - 0
     - +0.233 slow, +0.046 fast
     - 0
     - 0 router, 0 antenna
     - 2.794, 62.4%; 856 hold buffers in the flow and 1 cell in the ECO
   * - 9
     - ``07bf234`` with the flow of ``6a59a4b`` (ECO margin 10 ps)
     - detailed routing, ECO, fill, GDS
     - as run 8
     - 0
     - as run 8
     - 0
     - 0 router, 0 antenna
     - the final DEF equals run 8's
   * - E1 to E6
     - release 1.1: ECO runs on run 9's final database, each deciding one change to the ECO stage or the RTL patch
     - ECO, routing
     - +0.013 to -0.611
     - 
     - -0.010 to +0.031 fast
     - 0
     - 0 router, 0 antenna
     - see ``eco1.rst``
   * - E7
     - release 1.1: ``flow/eco1.tcl`` of ``0c39687`` on run 9
     - ECO, routing, fill, GDS; sign-off failed (gate simulation, parasitics)
     - +0.141 (fast +2.986)
     - 0
     - +0.233 slow, +0.036 fast
     - 0
     - 0 router, 0 antenna
     - 357 cells added, 137 removed, 0 moved
   * - E8 to E10
     - release 1.1: exact reuse of the layout's nets, scan delay cells
     - ECO, routing
     - \-0.891 to +0.259
     - 
     - \-0.108 to -0.061 slow
     - 0
     - 0 router, 0 antenna
     - see ``eco1.rst``
   * - E11
     - release 1.1: ``flow/eco1.tcl`` and ``scripts/eco_patch.py`` of ``d67404a`` on run 9
     - ECO, routing, fill, GDS
     - +0.259 (fast +2.986)
     - 0
     - +0.230 slow, +0.047 fast
     - 0
     - 0 router, 0 antenna
     - 543 cells added, 137 removed, 0 moved
   * - F1 to F8
     - release 1.2: fill rules, spacings and keep-outs on run 9 and run E11
     - fill
     - +0.035 to +0.254
     - 0
     - +0.023 to +0.049 fast
     - 0
     - 0 router
     - see ``fill.rst``
   * - F9
     - release 1.2: ``flow/fill.tcl`` of ``2bef0d0`` on run E11
     - fill, GDS with Activ fill
     - +0.205 (fast +3.028)
     - 0
     - +0.243 slow, +0.049 fast
     - 0
     - 0 router, 0 antenna
     - no cell changed; 882,754 metal and 23,507 Activ fill shapes
   * - G1
     - release 2.0: release 1.1's RTL and the flow of ``92fe7a1``, clocks at 7.5 and 15 ns
     - synthesis to final
     - +0.038
     - 0
     - +0.240 slow, +0.042 fast
     - 0
     - 0 router, 0 antenna
     - 2.800, 62.5%; memory read +0.057
   * - G2
     - release 2.0: memory clocks at their read gates
     - global route (stopped)
     - +0.048 (clock tree)
     - 0
     - +0.238 slow
     - 1 edge
     - not routed
     - skew 0.784 ns, over 0.6
   * - G3
     - release 2.0: lead trimmed to 0.25 ns, Metal3 reserve 5%
     - final, fill
     - +0.168 (+0.085 with fill)
     - 0
     - +0.217 slow, +0.062 fast
     - 0
     - 0 router, 0 antenna
     - gain distribution lost 0.083 ns to fill
   * - G4
     - release 2.0: setup repair margin 0.15 ns, 6 threads
     - final, fill
     - +0.210 (+0.203 with fill)
     - 0
     - +0.256 slow, +0.028 fast
     - 0
     - 0 router, 0 antenna
     - ECO read settings changed during the run
   * - G5
     - release 2.0: ``scan_en`` relaxed in the flow (dropped)
     - clock tree (stopped)
     - +0.019
     - 0
     - +0.234 slow
     - not routed
     - not routed
     - see ``grade133.rst``
   * - G6
     - release 2.0: delay chains of buffers (dropped)
     - final, fill
     - +0.226 (+0.224 with fill)
     - 0
     - +0.227 slow, +0.023 fast
     - 0
     - 0 router, 0 antenna
     - ``axi_clk`` still 0.11 ns ahead at fast
   * - G7
     - release 2.0: the flow and settings of ``d12237c``
     - final, fill, GDS with Activ fill
     - +0.210 (+0.203 with fill)
     - 0
     - +0.256 slow, +0.028 fast (+0.032 with fill)
     - 0
     - 0 router, 0 antenna
     - 2.800, 62.5% at placement; 893,732 metal fill shapes
   * - V1
     - release 2.0.1: the grade's release run in the clean checkout of ``70eb86e``, bench at 100 fs
     - sign-off, SIGNOFF OPEN (TM2.c)
     - +0.213
     - 0
     - +0.251 slow, +0.023 fast
     - 0
     - TM2.c only
     - run G7's layout; 63.7%
   * - V2
     - release 1.0 (``make signoff``) in the same checkout
     - sign-off, SIGNOFF PASS
     - +0.346
     - 0
     - +0.221 slow, +0.042 fast
     - 0
     - clean
     - run 9's layout
   * - V3
     - release 1.1 (``make eco1-signoff``) in the same checkout
     - sign-off, SIGNOFF PASS
     - +0.346
     - 0
     - +0.216 slow, +0.043 fast
     - 0
     - clean
     - run E11's layout
   * - V4
     - release 1.2 (``make release12-signoff``) in the same checkout
     - sign-off, SIGNOFF OPEN (TM2.c)
     - +0.346
     - 0
     - +0.216 slow, +0.043 fast
     - 0
     - TM2.c only
     - run F9's layout
   * - K1
     - release 2.1: the spare stage in front of the grade's flow of ``d12237c``
     - global route, stopped (one gcell edge over)
     - +0.203 after the tree
     - 0
     - +0.223 slow, +0.100 fast after the tree
     - 1 edge, 1 track, at the state memory's north-east corner
     - not routed (a trial routed clean)
     - 2.840 with 0.041 of spares; 62.5% for the function, 63.1% in all
   * - K2
     - release 2.1: the flow of ``c530015``, Metal3 reserve at 0%
     - final, fill, GDS with Activ fill and no time stamps
     - +0.210 (+0.181 with fill)
     - 0
     - +0.189 slow, +0.051 fast (+0.049 with fill)
     - 0
     - 0 router, 0 antenna
     - as run K1; 2,955 spare cells in 155 clusters, every register within 190 um of each type
   * - K3
     - release 2.1: host clusters to the gain memory, with an ``axi_clk`` clock gate
     - final, fill, GDS with Activ fill and no time stamps
     - +0.151 (+0.150 with fill)
     - 0
     - +0.214 slow, +0.037 fast (+0.036 with fill)
     - 0
     - 0 router, 0 antenna
     - 2,977 spare cells in 155 clusters, 16 host clusters; 62.4% for the function, 63.1% in all
   * - K4
     - release 2.1: host clusters two columns each side, south of the gain memory
     - final, fill, GDS
     - +0.209 (+0.207 with fill)
     - 0
     - +0.265 slow, +0.053 fast (+0.050 with fill)
     - 0
     - 0 router, 0 antenna
     - 2,997 spare cells, 26 host clusters; the check missed ``u_csr.bank_req[0]`` by 22 um
   * - K5
     - release 2.1: host band over the whole height
     - ECO stage, stopped (250 faults of wiring)
     - +0.101 routed
     - 0
     - +0.231 slow, +0.033 fast
     - 0
     - 0 router violations, but 250 opens
     - 44,932 um2 of spares; 0.9% of the die over routing capacity
   * - K6
     - release 2.1: host band to the first row past the gain memory, the flow of ``0628bfe``
     - final, fill, GDS with Activ fill and no time stamps
     - +0.182 (+0.159 with fill)
     - 0
     - +0.257 slow, +0.067 fast (+0.064 with fill)
     - 0
     - 0 router, 0 antenna
     - 3,007 spare cells, 43,422 um2; 62.5% for the function, 63.2% in all
   * - K7
     - release 2.1: run K6 with the reset removal stage, the flow of ``42e3677``
     - final, reset delays, fill, GDS with Activ fill and no time stamps
     - +0.182 (+0.159 with fill)
     - 0
     - +0.257 slow, +0.067 fast (+0.064 with fill); removal in test mode +0.1 ns or more at fast
     - 0
     - 0 router, 0 antenna
     - as run K6, with 5 delay cells on reset pins
   * - X1
     - release 2.1: its release run in the clean checkout of ``7aede23``
     - sign-off, SIGNOFF OPEN (TM2.c)
     - +0.174 (+0.094 with every fill shape grounded)
     - 0
     - +0.245 slow, +0.068 fast in both modes; the crossing from ``axi_clk`` +0.104 fast
     - 0
     - TM2.c only
     - run K7's layout; 176,586 cells, 64.8%
   * - X2
     - release 1.0 (``make signoff``) in the same checkout
     - sign-off, SIGNOFF PASS
     - +0.346
     - 0
     - +0.221 slow, +0.042 fast
     - 0
     - clean
     - run 9's layout
   * - L1
     - release 2.2: release 2.1's flow on the mended function, the sources of ``8508a5d``
     - final, reset stage (0 delay cells), fill, GDS with Activ fill and no time stamps
     - +0.120 (+0.118 with fill)
     - 0
     - +0.243 slow, +0.046 fast (+0.252 and +0.042 with fill)
     - 0
     - 0 router, 0 antenna
     - 151,173 synthesized; 3,007 spare cells; 63.3% at placement
   * - X3
     - release 2.2: its release run in the clean checkout of ``34d3b9a``
     - sign-off, SIGNOFF OPEN (TM2.c)
     - +0.123 (+0.119 with every fill shape grounded)
     - 0
     - +0.236 slow, +0.045 fast in both modes
     - 0
     - TM2.c only
     - run L1's layout; 179,272 cells, 64.9%
   * - L2
     - release 2.3: release 2.1's flow on release 2.3's function, the sources of ``e62f201``
     - final, reset stage (0 delay cells), fill, GDS with Activ fill and no time stamps
     - +0.123 (+0.122 with fill)
     - 0
     - +0.214 slow, +0.037 fast (+0.247 and +0.038 with fill)
     - 0
     - 0 router, 0 antenna
     - 151,475 synthesized; 3,007 spare cells; 63.1% at placement
   * - X4
     - release 2.3: its release run in the clean checkout of ``2f4f6a6``
     - sign-off, SIGNOFF OPEN (TM2.c); branch coverage 306 of 307
     - +0.128 (+0.095 with every fill shape grounded)
     - 0
     - +0.208 slow, +0.036 fast in both modes
     - 0
     - TM2.c only
     - run L2's layout; 175,527 cells, 64.6%
   * - X5
     - release 2.3: its release run in the clean checkout of ``fdf1de1``
     - sign-off, SIGNOFF OPEN (TM2.c)
     - +0.128 (+0.095 with every fill shape grounded)
     - 0
     - +0.208 slow, +0.036 fast in both modes
     - 0
     - TM2.c only
     - run L2's layout; 175,527 cells, 64.6%

From run 8 on, the routed stages read sign-off's RC corners (slow with max RC, fast with min RC), so their slacks and the hold column are on the parasitics that sign-off times. Runs G1 to G7 are timed at 7.5 ns; "with fill" is the fill stage's extraction, which counts the fill as grounded metal. Runs V1 to V4, X1 to X4 are sign-off runs, and their slacks are sign-off's.

Records: synthesis (``synthesis.rst``), the placement runs (``placement.rst``), the first routed run (``routing.rst``), the outline at 62% (``outline.rst``, runs 5 to 7), the flow on sign-off's RC corners with its correlation table (``corners.rst``, runs 7 to 9), the sign-off runs (``signoff.rst``), the ECO of release 1.1 (``eco1.rst``, runs E1 to E11), the fill of release 1.2 (``fill.rst``, runs F1 to F9), the timing of the test mode (``test_mode.rst``, sign-off runs T1 and T2 on run E11), the timing with fill (``fill_timing.rst``, run FT1), the runs of the 133 MHz grade of release 2.0 (``grade133.rst``, runs G1 to G7), the bench's precision and the verdicts of every release from one checkout in release 2.0.1 (``release201.rst``, runs V1 to V4), the spare cells of release 2.1 with its release run (``release21.rst``, runs K1 to K7, X1 and X2), the mends of release 2.2 with its layout and release run (``release22.rst``, runs L1 and X3), the mend of release 2.3 with its layout and release run (``release23.rst``, runs L2 and X4) and the checks seen to fail (``checks.rst``). The picture ``place.png`` is run 7's placement, drawn by ``flow/image.tcl`` and scaled by ``make runs/place.png``; ``layout.png`` is run 9's routed macro, drawn the same way and scaled by ``make runs/layout.png``. ``eco1_cells.png`` is run E11's macros and added cells, drawn the same way and scaled by ``make runs/eco1_cells.png``. ``fill.png`` is a 60 by 40 um crop of run F9's metal fill and ``fill_layout.png`` the whole filled die, drawn by ``flow/image_crop.tcl`` with fill shown and scaled by ``make runs/fill.png`` and ``make runs/fill_layout.png``. ``spares.png`` is run K6's memories and spare cells, drawn by ``flow/image.tcl`` and scaled by ``make runs/spares.png``. ``release22.png`` is run L1's routed macro, drawn the same way and scaled by ``make runs/release22.png``. ``release23.png`` is run L2's, scaled by ``make runs/release23.png``.
