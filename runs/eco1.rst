Release 1.1: the saturation count as a functional ECO
=====================================================

Release 1.1 adds ``SATURATED`` (0xB01C) to the routed and filled database of release 1.0 (layout run 9, ``build/flow/6_final.odb``). The RTL change is ``eco/saturation_rtl.patch``. The ECO stage (``flow/eco1.tcl``) reads the patch that ``scripts/eco_patch.py`` derives from the two synthesized netlists. Every run below started from the same release 1.0 database, and each took about a minute on 8 threads. Runs E1 to E4 used an earlier RTL patch whose flag came from the rounded command, and E1 to E7 an earlier patch script. Slacks are the flow's, on its own extraction at sign-off's RC corners, with ``scan_en`` free.

Finding the patch
-----------------

A first patch script compared the cones of both netlists by structure. It found 14,658 changed register inputs, because the synthesis of the patched RTL inferred 55 clock gates where release 1.0 has 65, and numbers them in order, so most gated registers differed by name alone. The script was rewritten to compare functions. Both netlists are simulated on 4,096 random patterns, with every port, register output and macro output given the pattern of its name. A register differs when its next state (its data under its clock enable), its reset or its clock root differs. This found no changed register at all, because the new register value reaches ``ack_rdata`` only when the read address decodes to 0xB01C, in about one pattern in 16,000. Every net that the new registers reach is now taken as changed, whatever its pattern. This gives the 32 bits of ``u_csr.ack_rdata`` and the 39 new registers.

The cone of each changed input is copied from the new netlist down to nets whose pattern the old netlist has, which are then reused. Of the old netlist's nets, 8,714 are no longer in the layout on their driver of synthesis (the flow's repair rebuilt them), so a net is reused only where the layout's DEF shows it on that driver. A pattern with fewer than 64 ones or zeros is never matched. Holding ``test_mode`` at 0 in the simulation first matched the reset of the new flops to the synchronizer's output ahead of its test bypass, ``u_reset_core.sync_stage[1]``. Only ``scan_en`` is now held at 0, and the reset comes from the bypass multiplexer's output, as for every other core flop.

Reusing nets on equal patterns alone proved wrong (run E7 below). In lane 2, a net of the new saturation comparison matched a bit of release 1.0's rounding adder on every pattern, though the two differ for sums in a narrow range. The patch is now taken against the gate netlist of the routed layout itself (written from its DEF), and a net is reused only where the layout has a net of the same structure (the same cells over the same ports, registers and macro outputs, drive strength aside and buffers and delay cells looked through), or of the same pattern with exactly the same support. Structure alone (run E8) copied 699 cells, among them release 1.0's whole read multiplexer of the coefficient banks. With both rules the patch has 345 gates and 39 flops, and reuses 357 nets of the layout, 60 of them by pattern and support.

The equivalence checks prove the result, not this script: sign-off's ``equiv`` and ``rtl`` and the flow's ``equiv-eco1``.

ECO runs
--------

.. list-table::
   :header-rows: 1
   :widths: 5 44 10 10 10 21

   * - run
     - change
     - setup slow
     - hold fast
     - start cells moved
     - what it showed
   * - E1
     - first ECO: new loads on full start nets left to repair
     - +0.013
     - +0.027
     - 11
     - repair moved start cells; lane 3's reset recovery from +0.45 to +0.01
   * - E2
     - start cells locked for the whole session; a full net gets a new buffer that takes one load (split)
     - +0.014
     - +0.031
     - 0
     - the new flops' reset came from ahead of the test bypass
   * - E3
     - patch with ``test_mode`` free
     - \-0.007
     - +0.029
     - 0
     - repair rebuffered the reset tree
   * - E4
     - start nets held too, so repair touches only new nets
     - \-0.611
     - \-0.004
     - 0
     - new resets on the trunk of the reset tree; the lane flag on the rounding adder
   * - E5
     - flag compares the sum with two bounds; loads only on leaf nets of a buffer tree
     - \-0.099
     - \-0.010
     - 0
     - flag flops' recovery -0.10
   * - E6
     - flags and beat sum without reset
     - +0.108
     - \-0.007
     - 0
     - new ``SCE`` pins on the port's own net
   * - E7
     - delay cells looked through in buffer trees, no load on a port's own net
     - +0.141
     - +0.036
     - 0
     - met the flow's bars; failed at sign-off (below)

Release 1.0's routed layout has +0.259 ns setup at slow and +0.046 ns hold at fast in the same flow. The setup column is the worst of all path groups, recovery included.

E1 to E3. In E1, 57 new loads landed on start nets that already had eight loads, the library's fanout limit, and repair buffered them. The repair of the timing round also legalized around its new cells and moved 11 start cells by one site. From E2 on, start cells stay locked through every step, and a full net gets a new ``sg13g2_buf_2`` that takes one of its loads, a new cell's where possible and a clock gate's never, and has room for the new loads. E2 showed the new flops' reset on ``u_reset_core.sync_stage[1]``, ahead of the test bypass, which came from the patch script's ``test_mode`` held at 0 (see above). E3 fixed that and still left lane 3's reset recovery at -0.01 ns, against +0.45 ns in release 1.0. The path had gained seven buffers of the round's ``repair_design`` (``fanout63431``, ``load_slew63432``, ``load_slew63445``, ``load_slew63451``, ``load_slew63452``, ``load_slew63453`` and ``load_slew63454``), which ran on placement estimates of every net and rebuffered the reset tree's long start nets. From E4 on, repair holds every start cell and net, so it works only on the new ones.

E4 and E5. E4 put the new flops' resets on the trunk of the reset tree, where four buffers then drove six to eight loads, and delayed every far leaf, lane 3's by 1.07 ns:

.. code-block:: text

   release 1.0   load_slew59962/X (sg13g2_buf_1)   fanout 1   3.468
   E4            load_slew59962/X (sg13g2_buf_1)   fanout 8   3.794
   release 1.0   rebuffer44958/X  (sg13g2_buf_2)   fanout 8   9.714
   E4            rebuffer44958/X  (sg13g2_buf_2)   fanout 8  10.783

Loads now go only to leaf nets, those that feed no buffer of the tree. E4 also showed the lane flag as a new failing path (-1.10 ns at the routed stage), since synthesis took the flag from the rounding adder's carry chain. The RTL patch now compares the 42-bit feedback sum with the two bounds at which the rounded command leaves the 16-bit range (2^36 - 2^20 and -(2^36 + 2^20)). A comparison of both forms in Python on the boundary values and 240,000 random sums found them equal; that comparison was run once and not kept. ``eco/test_saturation_bound.py`` (in ``make eco1-model-test``, so in CI) now reads the bounds and the comparison from the patched RTL and holds them against the model's rounding on the sums next to both bounds and on random sums. The bench checks the count against the model on every command, with commands on and next to both limits.

E5 and E6. E5's new flag flops missed recovery by 0.10 ns on leaves far from the reset synchronizer. Since ``frame_valid`` clears the flags at the first edge of a core reset, and the beat sum is clear at the second, neither needs a reset, and only the 32-bit count keeps one. E6 met setup. Its hold miss of 7 ps at fast was on the new flops' ``SCE`` pins, whose loads had gone onto the ``scan_en`` port's own net. That net feeds the tree through a delay cell, which the leaf search had not looked through. Neither sign-off mode times ``SCE`` (``scan_en`` is a case constant in both), but the flow times it, and E7 meets it.

E7 met every flow bar: setup +0.141 ns at slow, hold +0.233 ns at slow and +0.036 ns at fast, 357 cells added, 137 removed, none moved, and no router or antenna violation. The clean-checkout sign-off of ``0c39687`` then failed on it, and was stopped after about 26 minutes:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 960 s
           fail slow_1p08V_125C: 120 of 175294 loaded nets have no or partial parasitics (unrouted or open?):
           clknet_leaf_181_clk, clknet_leaf_187_clk, clknet_leaf_190_clk, clknet_leaf_191_clk, clknet_leaf_212_clk and 115 more
   FAIL  gatesim      16 of 22 items passed, 1013 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: read b01c expected
           00000c30 (mask ffffffff) got 00000c44 (test workload, case 0, cycle 181078, segment 2 cycle 102592)
   ERROR power        0 of 1 items passed, 1382 s
           error run: the workload test=workload fails on the final netlist
   ERROR ir           0 of 1 items passed, 1447 s

The flow's equivalence check of the same netlist ended with no answer (exit 2) and named one point that differs, the data of ``u_kalman.u_lane2.command_saturated``. The count of the ECO's netlist was too high, from the false match of patterns described above. The clock leaf ``clknet_leaf_181_clk`` is one that took a new flop, and its extracted connections lack that flop's clock pin. The cause of the partial parasitics was not traced further. In E7 a new flop took the leaf whose driver lay nearest, wherever its sinks were. E11 places each new flop among the sinks of its leaf, and ``parasitics`` passes on E11.

.. list-table::
   :header-rows: 1
   :widths: 5 44 10 10 10 21

   * - run
     - change
     - setup slow
     - hold slow, fast
     - start cells moved
     - what it showed
   * - E8
     - nets reused on equal structure only, against the routed netlist
     - \-0.891
     - \-0.061, +0.021
     - 0
     - 699 copied cells load the banks' read data, MAC paths late
   * - E9
     - reused also on equal pattern and support
     - +0.259
     - \-0.108, +0.004
     - 0
     - hold at ``u_cmd.own_pending`` (scan data)
   * - E10
     - a delay cell at each end of a stitched scan group
     - +0.259
     - \-0.099, +0.008
     - 0
     - the same hold miss: it is in the clock
   * - E11
     - each new flop moves to the sinks of the clock leaf that takes it
     - +0.259
     - +0.230, +0.047
     - 0
     - the ECO of release 1.1

E9's hold miss came from a new flop that had taken a leaf whose sinks lay far from it:

.. code-block:: text

   release 1.0   clkbuf_leaf_197_clk/X (sg13g2_buf_2)   4 sinks   0.021 pF   slew 0.081   2.893
   E10           clkbuf_leaf_197_clk/X (sg13g2_buf_2)   5 sinks   0.177 pF   slew 0.566   3.231

The leaf's other sinks, ``u_cmd.own_pending`` among them, then took their clock 0.34 ns late. In E11 a new flop takes the leaf with room whose sinks lie nearest, and is placed in the middle of those sinks (12 to 362 um from its first place, 60 um for the median flop). The delay cells of E10 stay. They keep the shift paths into and out of each group of new flops clear of hold, since repair does not touch the start flops' scan pins.

E11, the ECO of release 1.1:

.. code-block:: text

   eco1: 384 cells created, 39 of them registers
   eco1: 137 cells swept that the change left without loads
   eco1: 15 loads in all found every copy of their start net full
   eco1: after the eco, setup slack 0.259 ns at slow
   eco1: after the eco, hold slack 0.230 ns at slow
   eco1: after the eco, hold slack 0.047 ns at fast
   eco1: cells_added 543
   eco1: cells_removed 137
   eco1: cells_moved 0
   eco1: 0 router and 0 antenna violations

Before and after the ECO (ns; the flow on its own extraction at sign-off's RC corners, and sign-off's slack check on the layout of the clean-checkout runs, ``signoff.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, flow
     - E11, flow
     - release 1.0, sign-off
     - release 1.1, sign-off
   * - setup, slow
     - +0.259
     - +0.259
     - +0.346
     - +0.346
   * - setup, fast
     - +2.989
     - +2.986
     - +3.711
     - +3.697
   * - hold, slow
     - +0.233
     - +0.230
     - +0.221
     - +0.216
   * - hold, fast
     - +0.046
     - +0.047
     - +0.042
     - +0.043

Nets rerouted: 981 in the flow's count (nets whose pins or cells changed) and 1,347 in sign-off's ``frozen``. For E1 to E10 this record keeps the slacks and cells named above; their logs were in a build folder that is no longer on the machine, so their counts of rerouted nets are not given.

The picture ``eco1_cells.png`` shows the macros of E11's layout and the 543 cells that the ECO added, and nothing else (drawn from the final DEF by ``make runs/eco1_cells.png``). Most of them lie in one group south of the state memory, and the rest in four smaller groups between the middle memories and the banks.

Worst setup is on the same MAC path as in release 1.0. Insertion delay at slow is 2.410 to 2.840 ns on ``clk`` (release 1.0: 2.402 to 2.834), with skew 0.430 ns and 22,284 sinks. Sign-off's ``frozen``, ``equiv``, ``parasitics`` and ``gatesim`` pass on E11 in the working tree, and the flow's equivalence check proves its netlist equal to the patched RTL.

Bounds of the ECO
-----------------

The patch has 384 cells: 345 gates copied from the new netlist and 39 flops. The ECO configuration bounds the figures of sign-off's ``frozen`` check from it:

* ``cells_moved`` at 0;
* ``cells_added`` at 576, the patch and half as many again for buffers, splits and delay cells (E11 adds 543: the 384 cells, 15 splits, 34 scan delay cells and 110 buffers of the repair);
* ``nets_rerouted`` at 1,536, four nets for each patch cell, that is its output and up to three start nets whose loads change (sign-off counts 1,347 for E11 and the flow 981, since sign-off's count also takes nets whose wires the router moved).

Fill is not counted there. E11 took 835 fill cells of release 1.0 out from under new cells and added 549 new ones.

Scan chains
-----------

The 39 new flops went into the ``clk`` chains at the nearest flop whose scan data does not come from a synchronizer's first stage, in 17 groups. Chains 4 and 6 now have 1,485 flops and chain 7 has 1,516, and the other chains are as in release 1.0 (1,482 or 1,483). Chains 0 to 14 on ``clk`` hold 22,274 flops in all, and chain 15 on ``axi_clk`` 281.
