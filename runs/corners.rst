Flow on sign-off's RC corners
=============================

Run 7's routed stages extracted once and read that one SPEF at both corners. Sign-off extracts the slow corner with max RC and the fast corner with min RC, and it read run 7 differently: worst setup +0.178 ns against the flow's +0.281, fast hold +0.049 against +0.104, and the latest ``clk`` sink at 2.916 ns against 2.648. The views, the pair check and the insertion figures of the README all rested on the flow's extraction.

Cause
-----

Two differences were found by extracting run 7's final database both ways and comparing the SPEF files net by net.

* The platform's RC script sets every cut layer to a tenth of the technology LEF's resistance (2 ohm a cut on Via1 to Via4 against 20), and the database keeps that value, so the flow's extraction had 22% of sign-off's total resistance. With the LEF's values put back, the two agree within 0.4% on resistance, and the flow has 2.7% more total capacitance.
* Sign-off scales the capacitance of one extraction by 1.12 for the slow corner and 0.88 for the fast one. The flow used the nominal values at both.

Fix
---

``flow/parasitics.tcl`` puts the LEF's cut resistances back, extracts once, and writes a typical SPEF with slow (x1.12) and fast (x0.88) copies. The routed stage, the ECO and the final stage read each corner's own SPEF, and so do ``check-clock``, the views, the pair check and the hand-off set.

With the new parasitics run 7's tree would have put the latest ``clk`` sink at 2.92 ns, close to the 3.0 ns limit. The root delay chains now centre the midpoint of the earliest and latest sink at slow in the window, less the offset of each clock between the placement estimate and sign-off's extraction measured on run 7 (0.28 ns on ``clk``, 0.04 ns on ``axi_clk``). The ``clk`` chain lost one buffer.

The ECO's hold repair had padded endpoints that already met its margin. Of run 7's 767 ECO cells, 661 drove scan data inputs (``SCD``), 58 flop data inputs and 26 SRAM data inputs, and the rest other cells and output ports, all on a layout whose worst fast hold was 0.077 ns against a margin of 0.05 ns. The repair pads every endpoint that meets hold narrowly unless its margin is below zero (``tools/README.rst``). The ECO now adds its margin to the hold uncertainty and repairs with a margin just under zero, so that cells go only where the corner's SPEF leaves hold short of the margin. The margin is 10 ps, from the correlation below (4.4 ps at the worst endpoint). Run 8 used 20 ps; no endpoint lay under either.

Correlation
-----------

Run 8 (flow of ``6a59a4b``) against sign-off's slack check on the same layout, and ``scripts/check_clock.tcl`` with sign-off's SPEF files in place of the flow's. Setup and hold are sign-off's functional mode. Times in ns.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 12

   * - figure
     - corner
     - flow
     - sign-off
     - difference
   * - worst setup slack
     - slow
     - +0.259
     - +0.346
     - -0.087
   * - worst hold slack
     - slow
     - +0.233
     - +0.221
     - +0.012
   * - worst setup slack
     - fast
     - +2.989
     - +3.711
     - -0.722
   * - worst hold slack
     - fast
     - +0.046
     - +0.042
     - +0.004
   * - ``clk`` mean arrival
     - slow
     - 2.706
     - 2.698
     - +0.008
   * - ``clk`` latest arrival
     - slow
     - 2.834
     - 2.827
     - +0.007
   * - ``clk`` mean arrival
     - fast
     - 1.201
     - 1.198
     - +0.003
   * - ``clk`` latest arrival
     - fast
     - 1.305
     - 1.303
     - +0.002

The worst slow setup and the worst fast hold lie on the same endpoints in both (``u_bank6.lane[3].u_mac.partial_low[23]`` and the scan data input of ``u_kalman.gain_select``). Two differences exceed 20 ps, both with the flow on the safe side.

* Slow setup, 87 ps. Sign-off removes 0.126 ns of clock reconvergence pessimism on that path, which the router's timer keeps (``tools/README.rst``). The rest was not traced.
* Fast setup, 0.72 ns. The flow leaves ``scan_en`` free so that its repairs see the shift paths too, and its worst fast setup path runs from ``scan_en`` to the test enable of a clock gate in ``u_kalman.u_lane2`` (+2.99 ns). Sign-off's functional mode holds ``scan_en`` at 0, so that path is not in its table, and its shift mode times it at 40 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - ``clk`` at slow on sign-off's parasitics (ns)
     - 2.497 to 2.916, skew 0.419
     - 2.396 to 2.827, skew 0.431
   * - ``axi_clk`` at slow on sign-off's parasitics (ns)
     - 2.597 to 2.648
     - 2.598 to 2.648
   * - hold cells: clock tree, global route, ECO
     - 698, 201, 767
     - 691, 165, 1
   * - sign-off worst setup, slow (ns)
     - +0.178
     - +0.346
   * - sign-off worst hold, fast (ns)
     - +0.049
     - +0.042
   * - pair check, worst difference at slow and fast (ps)
     - 10.0, 2.9
     - 10.8, 5.7
   * - cells in the final layout, fillers left out
     - 174,612
     - 174,287
   * - cell area in sign-off (mm2)
     - 2.888
     - 2.891
   * - power in sign-off's workload window (mW)
     - 175.6
     - 175.7

Sign-off's figures of run 8 come from its slack check and those of run 9 from the fourth full run (``signoff.rst``); run 9's layout equals run 8's. The hold cells fell by 809 in all (1,666 to 857), but cell area rose by 0.09%, because the clock-tree stage's setup repair on the new tree sized more cells up (``signoff.rst``, fourth full run).
