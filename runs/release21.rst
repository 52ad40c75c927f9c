Release 2.1
===========

Release 2.1 is the 133 MHz grade laid out again with 155 clusters of spare cells, so that a logic fix found after the masks are made can be made in metal and vias alone. The RTL, the constraints and the grade's settings are release 2.0.1's. The specification's *Spare cells* derives the plan. These runs were made in the working folder, on 6 threads as the grade's flow runs.

The spare stage
---------------

``flow/spares.tcl`` reads the floorplan that ``flow/floorplan.tcl`` writes in ``build/release21/floorplan/``, places the clusters and writes the floorplan database from which the grade's placement runs. Its log in run K2 (``build/release21/flow/2_spares.log``)::

    spares: clk flops reset by _015920_ (780 flops)
    spares: axi_clk flops reset by _040619_ (43 flops)
    spares: 38 keep-outs
    spares: south channel 120.32 um wide, centre line at x 1651.04 um
    spares: 17 columns by 11 rows, 155 clusters placed, 32 grid points with no room within half a pitch
    spares: 155 clusters, 41132 um2 of spare cells against a limit of 45000 um2

The 32 grid points without a cluster lie inside the memories and their halos. The reset nets are the net that the ``clk`` synchronizer's bypass multiplexer drives, and for ``axi_clk`` the net behind the inverter pair after its multiplexer, each the reset net of most flops of its domain.

.. image:: spares.png
   :alt: the ten memories and the 155 spare clusters on their grid, one column up the south channel, none inside a memory or its halo

The picture shows run K2's placed layout with the memories and the spares alone (``make runs/spares.png``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.1 (run G7)
     - release 2.1 (run K2)
   * - spare cells, clusters
     - none
     - 2,955 in 155 clusters, 10 of them with an ``axi_clk`` flop
   * - spare area
     - none
     - 41,132 um2 (38,883 um2 without the ties), 0.62% of the core
   * - cell area at placement, function and spares
     - 2,800,160 um2
     - 2,799,059 um2 of function, 2,840,191 um2 in all
   * - utilization at placement, memories in
     - 62.5%
     - 62.5% for the function, 63.1% with the spares
   * - scan chains
     - 15 of 1,485 or 1,486 flops on ``clk``, 281 on ``axi_clk``
     - 15 of 1,495 to 1,497 on ``clk``, 291 on ``axi_clk``
   * - clock sinks (registers and memories)
     - ``clk`` 22,284, ``axi_clk`` 281
     - ``clk`` 22,439, ``axi_clk`` 291

Reach
-----

``scripts/check_spares.py`` measures, on the placed and on the final DEF, the largest Manhattan distance from any standard-cell register to the nearest spare of each type, the flops and clock gates by the clock that their clock pin traces back to. On run K2 both layouts give the same bound-setting figures (``make release21-spare-check``, final DEF)::

    sg13g2_mux2_1 count 155 largest distance 189.8 um (bound 200) at u_kalman.u_lane1.g_slot[5].feedback_gain[9]$_DFF_P_
    sg13g2_xnor2_1 count 155 largest distance 188.4 um (bound 200) at u_kalman.u_lane2.g_slot[3].feedback_gain[52]$_DFF_P_
    sg13g2_sdfrbpq_1@clk count 155 largest distance 188.2 um (bound 200) at u_kalman.u_lane1.feedback_partial[167]$_DFF_P_
    sg13g2_sdfrbpq_1@axi_clk count 10 largest distance 179.2 um (bound 200) at u_axi.req_wdata[3]$_SDFFE_PP0P_
    sg13g2_slgcp_1@clk count 155 largest distance 188.2 um (bound 200) at u_kalman.u_lane2.g_slot[0].feedback_gain[52]$_DFF_P_
    check_spares: build/release21/fill/6_final.def has every register within 200 um of a spare of each type

Every other type lies between 185.8 and 188.4 um. The largest distances come close to the half-pitch sum of 188 um of the specification, and none is set by a memory. With the two-input NAND spares west of the die's middle left out, the check fails as it must (``spares_bad.txt``)::

    left out 166 spares of sg13g2_nand2_1 west of x 1650.96 um
    sg13g2_nand2_1 count 144 largest distance 1907.2 um (bound 200) at u_bank4.lane[0].u_mac.partial_low[7]$_DFF_P_
    MISS sg13g2_nand2_1: 11303 registers lie beyond 200 um of the nearest spare, the farthest u_bank4.lane[0].u_mac.partial_low[7]$_DFF_P_
    check_spares: 1 misses in build/release21/flow/3_place.def

The reach bound comes from ``scripts/spare_reach.tcl`` (``REACH_STEP=cells``, and ``REACH_STEP=control`` on release 2.0.1's routed layout in ``build/grade133/flow/6_final.def``). Of 587 control registers, timed at slow on that layout's extraction, the worst has 0.942 ns of setup slack, the 5th percentile 1.190 ns, the 10th 1.412 ns and the median 3.883 ns. A fix at 200 um costs about 1.02 ns at slow with the slowest spare.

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
