Sign-off runs
=============

First full run
--------------

``signoff run signoff/lqg_slice.toml -j 8`` on run 4's routed layout (``6_final.def`` and ``.gds``), the synthesized netlist of ``e156d70`` and the bench of ``fb4c3a2``. The run was started before the byte address bits were allowed under ``[[allow]]``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     6 of 6 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
           axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  crossings    3 of 4 items passed
           fail reset/rst_n: axi_rst_n to u_axi.req_wdata[10]: stage 1 of 2 (u_axi.req_wdata[10])
           must feed one flip-flop of its own clock and nothing else, and feeds u_axi.req_wdata[10],
           u_csr.host_wdata[10] ... and 12 more
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lqg_slice: run once with --record, and commit it
   SIGNOFF FAIL lqg_slice (not signed off): 27 passed; failed: structure, crossings, record

Figures read from the run: setup slack 0.373 ns and hold slack 0.028 ns (worst over modes and corners); power 175.9 mW in the workload window; wire length 9.64 m; static drop 16.0 mV on ``VDD`` (1.33%) and 14.7 mV on ``VSS`` (1.23%) with the supply fed at the north-edge pins only, against 3%.

The structure miss is the byte address bits 1 and 0, which the interface ignores; they are now allowed with that reason. The crossings miss is listed in ``signoff/pending``: the check traces the raw ``axi_rst_n`` through 21 of the 64 host write-data registers on ``axi_clk`` (``u_axi.req_wdata``) to their loads in the core, as if each were the first stage of a reset synchronizer. In the RTL these registers are reset synchronously from the synchronized ``axi_rst_n``, and the raw reset reaches them only through the synchronizer's ``test_mode`` bypass, which is held at 0 in ``func``. Why the check sees a path in the final netlist is not yet found.

DRC ran the kit's main rules without the extra rules (``[decks] extra_rules = false``, as a release of a design this size does) and without the density rules; the SRAMs are black boxes to both decks. The run took about an hour at eight cores.

The record check needs a row in ``runs/signoff.csv``. A partial run with ``--record`` (``--only size,placement,goals``) wrote the area and cell figures; the full run with ``--record`` that adds power and slack is still to be made, and the item is listed in ``signoff/pending``. ``runs/signoff.csv`` is written by the sign-off command's ``--record``.

Second full run
---------------

``signoff run signoff/lqg_slice.toml --record -j 8`` on run 7 (RTL ``07bf234``, flow ``e8be2aa``), 01:25 to 02:30.

.. code-block:: text

   FAIL  coverage     5 of 6 items passed
           fail exclude/reset_sync/assign_rst_n_sync_=_test_mode_?_rst_n_:_sync_stage[1];: this exclusion matches 0 points
   PASS  structure    7 of 7 items passed
   FAIL  crossings    4 of 5 items passed
           fail pending/reset/rst_n: nothing fails under the pending row lqg_slice:crossings:reset/rst_n: remove the row
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           ir drop/VDD pass 1.8019 % (at most 3), 21.6 mV at clkbuf_8_13_0_clk (1694.84, 199.887)
           ir drop/VSS pass 1.4935 % (at most 3), 17.9 mV at rebuffer28429 (3012.93, 234.572)
   PASS  lvs          12 of 12 items passed
           lvs top/lqg_slice pass compared 398674 instances, 175404 nets and 326 ports
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row lqg_slice:record: remove the row
   SIGNOFF FAIL lqg_slice (not signed off): 27 passed; failed: coverage, crossings, record

Every check of the design passed. The three misses are the project's own bookkeeping: a coverage exclusion of the old bypass line, which the kit cell replaced, and the pending rows of the crossings and record misses that this run closed. All three are removed (``961c36a`` and ``92167a5``), and a third run from a clean checkout (``make signoff``) is the one that gives the verdict.

Worst slack by mode and corner, from the run's timing tables:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.178 (``u_bank3.dout[48]`` to a MAC partial product)
     - +0.251 (state memory ``A_DIN[18]``)
   * - func, typical
     - +2.793
     - +0.145
   * - func, fast
     - +3.681
     - +0.049 (scan data input of ``u_kalman.gain_read_done``)
   * - shift, slow
     - +15.052
     - +0.251
   * - shift, typical
     - +18.410
     - +0.145
   * - shift, fast
     - +20.265
     - +0.049

Power is 175.6 mW in the workload window at the typical corner, and wire length 9.70 m. The static drop rose from 1.33% to 1.80% on ``VDD``: its worst point is now a clock buffer in the south channel, whose rails between the two middle banks reach the grid over a narrower channel than before.

Clean-checkout run
------------------

``make signoff`` in a fresh clone of ``86fdfd6`` with an empty home folder rebuilt synthesis, the flow through the ECO, fill and the GDS, ran the sign-off command and then the own checks, in 83 minutes at eight threads. The layout's figures equal those of run 7, and the record check compares them with ``runs/signoff.csv``.

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 37 s
   PASS  crossings    4 of 4 items passed, 654 s
   PASS  slack        42 of 42 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 2413 s
   PASS  lvs          12 of 12 items passed, 3372 s
   PASS  drc          3 of 3 items passed, 3672 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lqg_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   check_clock: pass                 (slow; fast open as clock_insertion_fast)
   shift PASS in 4.7 s               (16 chains)
   gate PASS, rtl PASS               (four-state reset check)
   compare_pair: pass, every slack within 100 ps
   pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must

The lock check is not applicable in a clone that has no copy of the locked limits beside it; in the working checkout it passes. DRC ran the kit's main rules without the extra and density rules (``[decks] extra_rules = false``), with the SRAMs as black boxes to DRC and LVS.

Fourth full run
---------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in the working checkout on run 9 (RTL ``07bf234``, flow ``6a59a4b``, bench ``c88ae0c``), 06:05 to 07:20. The flow now extracts at sign-off's RC corners, the ECO adds no hold padding, and the bench has the measurement load check and the ``reset_start`` run (``corners.rst``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 29 s
   PASS  coverage     5 of 5 items passed, 51 s
   PASS  crossings    4 of 4 items passed, 488 s
   PASS  slack        42 of 42 items passed, 952 s
   PASS  corners      12 of 12 items passed, 954 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  clocks       16 of 16 items passed, 1747 s
   PASS  gatesim      20 of 20 items passed, 1968 s
   PASS  power        4 of 4 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2622 s
           note: survivor 92 (control): rtl/coef_bank.sv:140: u_bank2.last_stage[7] stuck at 1 in
           'last_stage[7] & measurement_load', in the logic of u_bank2.lane[2].u_mac.measurement_load
   PASS  ir           2 of 2 items passed, 3027 s
           ir drop/VDD pass 1.7946 % (at most 3), 21.5 mV at clkbuf_8_13_0_clk (1694.84, 199.887)
           ir drop/VSS pass 1.4796 % (at most 3), 17.8 mV at rebuffer28429 (3012.93, 234.572)
   PASS  lvs          12 of 12 items passed, 3228 s
   PASS  drc          3 of 3 items passed, 3505 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 61 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lqg_slice: 30 passed; not applicable: frozen, rebuilt, levels, record

   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 4.2 s               (16 chains)
   gate PASS in 1.1 s, rtl PASS      (four-state reset check)
   compare_pair: pass, every slack within 100 ps
   pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must

The lock check applies here (the locked limits are beside the checkout) and passes, with the die area among the goals. The faults check planted ``tests/faults/early_measurement_load.patch`` in two copies: sign-off's bench caught it on wrong commands, and ``tests/run_bench.sh frames128`` on its measurement load check. The record check writes rather than compares under ``--record``.

Worst slack by mode and corner, from the run's timing tables:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.346 (``u_bank6.dout[50]`` to a MAC partial product)
     - +0.221
   * - func, typical
     - +2.839
     - +0.120
   * - func, fast
     - +3.711
     - +0.042 (scan data input of ``u_kalman.gain_select``)
   * - shift, slow
     - +16.027
     - +0.221
   * - shift, typical
     - +18.988
     - +0.121
   * - shift, fast
     - +20.639
     - +0.042

Against the clean-checkout run of run 7, worst setup rose from +0.178 to +0.346 ns and fast hold fell from +0.049 to +0.042 ns. The layout has 1,569 fewer ``buf_1`` hold cells (-11,387 um2), yet cell area rose from 2.888 to 2.891 mm2, since the other cells add 13,922 um2. The placement is the same, and on the new clock tree the clock-tree stage's setup repair sized 5,709 cells up against 5,018 and added 1,990 buffers against 1,932. Why the repair chose so was not traced. Power is 175.7 mW (175.6 before) and wire length 9.67 m (9.70). The port registers of ``clk`` lie within 0.09 ns of the mean arrival at slow (limit 0.5).

Clean checkout of the release candidate
---------------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of ``5f85032`` beside the locked limits, with an empty home folder, rebuilt synthesis, the flow, fill and the GDS, and ran the sign-off command and the own checks in 87 minutes. The final DEF equals run 9's, and the record it wrote equals the committed ``runs/signoff.csv`` in every figure.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 2669 s
   PASS  lvs          12 of 12 items passed, 3271 s
   PASS  drc          3 of 3 items passed, 3573 s
   PASS  faults       2 of 2 items passed, 60 s
   SIGNOFF PASS lqg_slice: 30 passed; not applicable: frozen, rebuilt, levels, record

   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 4.7 s
   gate PASS in 1.1 s, rtl PASS
   pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must

``make handoff`` then failed in that clone: the list of written SDC files was expanded before the views folder was named (``No rule to make target '/lqg_slice_func.sdc'``). With the list expanded on use, the target built the set of 30 files and its manifest in the same clone. The release commit carries that fix, and its own clean-checkout run follows.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` and then ``make handoff`` in a fresh clone of ``debe722`` (release 1.0) beside the locked limits, with an empty home folder: 93 minutes for the sign-off and its own checks, 25 seconds for the hand-off set. The record equals the committed ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 3132 s
   PASS  lvs          12 of 12 items passed, 3299 s
   PASS  faults       2 of 2 items passed, 58 s
   SIGNOFF PASS lqg_slice: 30 passed; not applicable: frozen, rebuilt, levels, record

   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 4.4 s
   gate PASS in 1.2 s, rtl PASS
   pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must
   write_manifest: 30 files in build/handoff/MANIFEST.txt, commit debe722

Release 1.0 after the ECO work
------------------------------

Release 1.1 changes three files that release 1.0's sign-off also reads: ``tests/run_bench.sh`` (the bench folder now comes from the design description), the bench hook and the Makefile. ``make signoff`` ran in a clean clone of ``0c39687`` beside the locked files. The flow rebuilt release 1.0's final DEF byte for byte (the same checksum as run 9's). The sign-off command passed its first 25 checks and was then killed by the machine's out-of-memory killer, while a second sign-off run and an equivalence check shared the machine:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        14 of 14 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 614 s
   PASS  gatesim      20 of 20 items passed, 1447 s
   PASS  slack        42 of 42 items passed, 1597 s
   PASS  rtl          7 of 7 items passed, 2448 s
   PASS  ir           2 of 2 items passed, 2581 s
   Killed

So ``routing``, ``drc``, ``lvs``, ``goals`` and ``record`` were not run on it, and that run gives no verdict. The own checks that ``make signoff`` runs after the command all passed in that clone (check-clock, scan shift, reset check, pair check with 10.8 ps at slow and 5.7 ps at fast, pin check). ``signoff run signoff/lqg_slice.toml --only faults`` then passed in the same clone (2 of 2), with the changed ``tests/run_bench.sh``. The layout is that of the release run above, whose DRC, LVS, routing and record checks passed. A complete clean-checkout run of release 1.0 at the current commit followed (below).

``make signoff`` then ran in the fresh clone of ``d67404a`` of the release 1.1 run (next section), after that run, on the release 1.0 layout that the clone had built (its final DEF has the same checksum as that of a CI run of the same commit in another clone). Sign-off took 27 minutes and compared the record with the committed ``runs/signoff.csv``: every figure of release 1.0 is as recorded. The own checks passed, and ``make handoff`` built release 1.0's set beside that of release 1.1 for the comparison in the integration notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        14 of 14 items passed, 20 s
   PASS  slack        42 of 42 items passed, 527 s
   PASS  gatesim      20 of 20 items passed, 583 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  lvs          12 of 12 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 40 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lqg_slice: 31 passed; not applicable: frozen, rebuilt, levels

   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 2.5 s
   gate PASS in 0.6 s, rtl PASS in 0.1 s
   slow: worst setup difference -10.8 ps, fast: -5.7 ps; pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must

In the fresh clone of ``e8f057b`` (the second release 1.1 run below), ``make signoff`` ran again after ``make eco1-signoff`` and ``make eco1-handoff``, with the same result: SIGNOFF PASS lqg_slice, 31 passed (``faults`` 2 of 2, ``record`` 21 of 21), in 39 minutes, and every own check passed (pair check 10.8 ps at slow and 5.7 ps at fast). ``make handoff`` and ``make eco1-handoff`` then wrote manifests that name ``e8f057b`` with no uncommitted change. Between the two sets the LEF, the written SDC files, the constraints and eleven RTL modules have equal checksums; the GDS, both netlists, the Liberty views, the SPEFs and ``csr.sv``, ``kalman_lane.sv``, ``kalman_mem.sv`` and ``lqg_slice.sv`` differ. (The manifests of the ``d67404a`` clone said "with uncommitted changes", since ``--record`` had just written ``runs/signoff.csv`` there.)

Release 1.1 runs
----------------

``make eco1-signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``d67404a`` beside the locked files (home folder as set) rebuilt release 1.0's layout, the patched copy, its synthesis, the ECO patch and the ECO to the merged GDS, ran the sign-off command on ``signoff/lqg_slice_eco1.toml`` and then the own checks on the ECO's layout, in 45 minutes in all (31 for the sign-off command). The record wrote the 19 rows of ``lqg_slice_eco1`` in ``runs/signoff.csv`` and left the rows of ``lqg_slice`` as they were. ``make eco1-handoff`` then built the set of 30 files and its manifest in the same clone.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 14 s
   PASS  coverage     5 of 5 items passed, 18 s
   PASS  mutants      2 of 2 items passed, 229 s
           note: survivor 92 (control): coef_bank.sv:140: u_bank2.last_stage[7] stuck at 1 in 'last_stage[7] & measurement_load'
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  parasitics   3 of 3 items passed, 512 s
   PASS  slack        42 of 42 items passed, 532 s
   PASS  gatesim      22 of 22 items passed, 534 s
   PASS  frozen       7 of 7 items passed, 776 s
           note: placement: frozen.except allows 137 changes
           note: clock_tree: frozen.except allows 39 changes
   PASS  routing      6 of 6 items passed, 1231 s
   PASS  rtl          7 of 7 items passed, 1241 s
   PASS  ir           2 of 2 items passed, 1321 s
   PASS  lvs          12 of 12 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1839 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lqg_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

   check_clock slow: clk 22284 sinks 2.409 2.708 2.839 skew 0.431 pass; axi_clk 281 sinks 2.608 2.630 2.664 skew 0.056 pass
   check_clock fast: clk 1.054 1.203 1.307 skew 0.253; axi_clk 1.106 1.119 1.127 skew 0.021 pass (skew; insertion is a figure here)
   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 2.5 s (chains 4 and 6: 1,485 flops, chain 7: 1,516, every chain 0 mismatches)
   gate PASS in 0.6 s, rtl PASS in 0.1 s
   slow: worst setup difference -10.8 ps, fast: -5.7 ps; compare_pair: pass, every slack within 100 ps
   pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must
   write_manifest: 30 files in build/eco1/handoff/MANIFEST.txt

Items of the goals, slack and frozen checks:

.. code-block:: text

   goals cells_moved     0 (at most 0)
   goals cells_added     543 (at most 576)
   goals nets_rerouted   1347 (at most 1536)
   frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   frozen listed         0 frozen.except names that match no change
   setup/func/slow_1p08V_125C     0.3463 ns, u_bank6.dout[50]$_DFF_P_/Q to u_bank6.lane[3].u_mac.partial_low[23]$_DFF_P_/D
   recovery/func/slow_1p08V_125C  0.41853 ns, u_reset_core.sync_stage[1]$_DFF_PN0_/Q to u_kalman.u_lane3.update_valid[6]$_DFF_PN0_/RESET_B
   hold/func/slow_1p08V_125C      0.21649 ns, u_kalman.state_wdata[6]$_DFF_P_/Q to u_kalman.u_state.u_macro/A_DIN[6]
   ir drop/VDD  1.7977 % (at most 3), 21.6 mV at clkbuf_8_13_0_clk
   ir drop/VSS  1.4808 % (at most 3), 17.8 mV at rebuffer28429

.. list-table:: worst slack in sign-off, release 1.1 against release 1.0 (ns)
   :header-rows: 1

   * - mode, corner
     - setup 1.1
     - hold 1.1
     - setup 1.0
     - hold 1.0
   * - func, slow
     - +0.346
     - +0.216
     - +0.346
     - +0.221
   * - func, typical
     - +2.817
     - +0.125
     - +2.839
     - +0.120
   * - func, fast
     - +3.697
     - +0.043
     - +3.711
     - +0.042
   * - shift, slow
     - +15.964
     - +0.216
     - +16.027
     - +0.221
   * - shift, typical
     - +18.952
     - +0.125
     - +18.988
     - +0.121
   * - shift, fast
     - +20.620
     - +0.043
     - +20.639
     - +0.042

The worst setup path is the MAC path of release 1.0 (``u_bank6.dout[50]`` to ``u_bank6.lane[3].u_mac.partial_low[23]``). Worst slow hold is on the state memory's data input in both releases (bit 11 in release 1.0, bit 6 in release 1.1, 5 ps less), and worst fast hold on the same path, ``u_kalman.state_addr[1]`` to the scan data input of ``u_kalman.gain_select`` (+0.042 and +0.043 ns). Sign-off counts 174,683 cells in the final layout against release 1.0's 174,277, which is 543 added and 137 removed, and 63.9% utilization against 63.8%. Power is 175.9 mW (175.7 in release 1.0), wire length 9.73 m (9.67) and cell area 2.897 mm2 (2.891). Sign-off's ``frozen`` counts 1,347 rerouted nets where the flow counts 981, since it also counts nets whose wires the router moved beside the changed ones.

``make eco1-signoff`` (without ``--record``) then ran in a fresh clone of ``e8f057b``, which adds the three planted faults to the ECO configuration and the bound test to ``make eco1-model-test``, beside the locked files. It rebuilt both layouts with the same final DEFs as the run of ``d67404a`` (checksums of ``build/flow/6_final.def`` and ``build/eco1/flow/6_final.def`` equal), and its figures equal the committed record, in 53 minutes while a CI run shared the machine:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 944 s
   PASS  lvs          12 of 12 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2123 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 42 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lqg_slice_eco1: 32 passed; not applicable: rebuilt, levels

   faults early_measurement_load: caught by bench:run/test=workload: BENCH FAIL: cmd_out_data expected 0032fee901ee0097 got 0031feef01e9009b
   faults saturation_low: caught by bench:run/test=saturation: BENCH FAIL: read b01c expected 0000000e (mask ffffffff) got 00000013
   faults saturation_tie: caught by bench:run/test=saturation: BENCH FAIL: read b01c expected 0000002d (mask ffffffff) got 0000002c
   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 2.4 s
   gate PASS in 0.5 s, rtl PASS in 0.1 s
   slow: worst setup difference -10.8 ps, fast: -5.7 ps; pair-check: pass, and a view with one arc 200 ps late fails as it must
   pin-check: pass, and an abstract with one pin moved fails as it must

CI
--

``HOME= bash .ci/run`` in a fresh clone of ``e8f057b`` passed in 26 minutes, while the run above shared the machine: the release 1.0 targets as before, then ``make eco1-model-test`` (49 passed), the eleven-run bench of release 1.1, sign-off's lock, design and bench checks on the ECO configuration, the ECO through detailed routing with 0 router and 0 antenna violations, and ``equiv-eco1`` (EQUIVALENT). A CI run of ``d67404a`` had passed in 21 minutes.

Release 1.2 run
---------------

``make release12-release`` in a fresh clone of ``2bef0d0`` beside the locked files rebuilt release 1.0's layout, release 1.1's ECO and release 1.2's fill (the filled DEF equal to run F9's byte for byte), ran the sign-off command on ``signoff/lqg_slice_release12.toml`` with ``--record``, then the own checks on the filled layout, then ``make release12-handoff``, in 69 minutes in all. In the sign-off command, DRC with the density rules ran beside the other checks and ended last, 2,884 s after the start. The record wrote the 19 rows of ``lqg_slice_release12`` in ``runs/signoff.csv`` and left the other rows as they were.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  coverage     5 of 5 items passed, 30 s
   PASS  placement    3 of 3 items passed, 116 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 203 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  macros       15 of 15 items passed, 371 s
   PASS  crossings    6 of 6 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 458 s
   PASS  electrical   19 of 19 items passed, 462 s
   PASS  slack        42 of 42 items passed, 507 s
   PASS  corners      12 of 12 items passed, 514 s
   PASS  gatesim      22 of 22 items passed, 532 s
   PASS  exceptions   3 of 3 items passed, 746 s
   PASS  clocks       16 of 16 items passed, 749 s
   PASS  constrained  19 of 19 items passed, 749 s
   PASS  sdc          21 of 21 items passed, 751 s
   PASS  frozen       7 of 7 items passed, 821 s
   PASS  power        4 of 4 items passed, 1198 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  routing      6 of 6 items passed, 1298 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  lvs          12 of 12 items passed, 1819 s
   OPEN  drc          3 of 4 items passed, 2884 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 36 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lqg_slice_release12 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

The one open item is the kit's global TopMetal2 density, which the row of ``signoff/pending`` lists:

.. code-block:: text

   OPEN  drc          3 of 4 items passed
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 590 KLayout rules, density
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1650.96, 1031.94) in lqg_slice
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Items of the frozen, goals and slack checks, and the own checks:

.. code-block:: text

   frozen ports, netlist, clock_tree, placement, pins, pin_order, outline: 0 changes
   figures cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 1
   setup/func/slow_1p08V_125C      0.3463 ns, u_bank6.dout[50]$_DFF_P_/Q to u_bank6.lane[3].u_mac.partial_low[23]$_DFF_P_/D
   hold/func/fast_1p32V_m40C       0.042568 ns, u_kalman.state_addr[1]$_DFF_P_/Q to u_kalman.gain_select$_DFF_PN0_/SCD
   setup/shift/slow_1p08V_125C     16.687 ns, rst_n to u_csr.ack_rdata[8]$_SDFFE_PP0P_/D
   recovery/shift/slow_1p08V_125C  15.964 ns, rst_n to u_kalman.u_lane3.update_valid[6]$_DFF_PN0_/RESET_B
   removal/shift/fast_1p32V_m40C   0.069471 ns, rst_n to u_axi.axi_awready$_DFF_PN0_/RESET_B
   hold/shift/fast_1p32V_m40C      0.042568 ns, u_kalman.state_addr[1]$_DFF_P_/Q to u_kalman.gain_select$_DFF_PN0_/SCD
   ir drop/VDD 1.7977 %, drop/VSS 1.4808 % (at most 3)

   check_clock slow: clk 22284 sinks 2.432 2.733 2.865 skew 0.433 pass; axi_clk 281 sinks 2.610 2.633 2.666 skew 0.056 pass
   check_clock fast: clk 1.060 1.209 1.315 skew 0.255; axi_clk 1.107 1.119 1.128 skew 0.021 pass (skew; insertion is a figure here)
   check-clock: pass, and a tree over the window fails as it must
   shift PASS in 2.2 s (16 chains, 0 mismatches); gate PASS in 0.4 s, rtl PASS in 0.1 s
   pin-check: pass, and an abstract with one pin moved fails as it must
   func pair:  slow -13.0 ps setup, -5.3 ps hold; fast -6.5 ps setup, +3.9 ps hold; compare_pair: pass
   pair-check: pass, and a view with one arc 200 ps late fails as it must
   shift pair: slow -13.6 ps setup, -5.3 ps hold; fast -6.5 ps setup, +3.9 ps hold; compare_pair: pass
   shift-pair-check: pass, and a view with one scan output arc 200 ps late fails as it must
   pair_strip: pass, no marker in the counted band, in 131 s
   pair_strip: FAIL 1 markers in the counted band (M3Fil.c), in 128 s
   release12-pair-drc: pass, and a strip with one fill shape moved onto the boundary fails as it must
   write_manifest: 34 files in build/release12/handoff/MANIFEST.txt, commit 2bef0d0 with uncommitted changes

The manifest names uncommitted changes because ``--record`` had just rewritten ``runs/signoff.csv`` in that clone. Sign-off's timing equals release 1.1's in every figure (setup +0.346 and +3.697 ns, hold +0.216 and +0.043 ns in ``func``), since its extraction leaves the fill out (``fill_timing.rst``). The shift mode now times 117,418 endpoints against release 1.1's 94,458, the ``SCE`` pins of every scan flop and clock gate added, with the same worst slacks (``test_mode.rst``). Sign-off counts one rerouted net although the DEF outside its ``FILLS`` section is identical to release 1.1's; which shapes it counted was not traced. The pair check's figures differ from release 1.1's (10.8 and 5.7 ps) because the hand-off SPEF comes from the flow's extraction of the filled layout, which counts the fill.

In the same clone, updated to ``09a99b1`` (which changes the strip check's script, the fill timing's scripts, records and documents, and no input of the layout or of sign-off), ``make release12-pair-drc`` passed again and failed on its bad input as it must, and ``make release12-handoff`` rebuilt the set of 34 files with a clean manifest at ``09a99b1``. The LEF and both netlists of the set have the checksums of release 1.1's set, and the GDS, the views and the SPEF files differ.

Releases 1.0 and 1.1 after release 1.2
--------------------------------------

In the same clone, updated to ``a57aa3d``, ``make eco1-signoff`` gave SIGNOFF PASS on ``signoff/lqg_slice_eco1.toml`` with 32 checks passed (``faults`` 3 of 3, ``record`` 21 of 21 equal to the committed rows), and every own check on release 1.1's layout passed, the pair check with its recorded 10.8 ps at slow and 5.7 ps at fast (40 minutes). ``make signoff`` then gave SIGNOFF PASS on ``signoff/lqg_slice.toml`` with 31 checks passed (``record`` 21 of 21), and every own check on release 1.0's layout passed (36 minutes). Both layouts were those that the release run had rebuilt from ``2bef0d0``; the commits between change no input of them.

.. code-block:: text

   SIGNOFF PASS lqg_slice_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS lqg_slice: 31 passed; not applicable: frozen, rebuilt, levels

Release 2.0 run
---------------

``make grade133-release`` in a clean checkout of ``9f1d6ba``, beside the locked files, in 83 minutes: SIGNOFF FAIL lqg_slice_133 with 26 checks passed, failed ``gatesim`` and open ``bench``, ``coverage``, ``mutants`` and ``drc``. Every failing item is the bench's ``resets`` run, which fails at 7.5 ns for the bench's time precision, or TM2.c. The ``gatesim`` rows were added after the run (``4d3662d``), and ``signoff run signoff/lqg_slice_133.toml --only gatesim`` on the same layout then gave OPEN. The excerpts, the own checks and the fill timing are in ``grade133.rst``. The run wrote the 19 rows of ``lqg_slice_133`` in ``signoff.csv``.

Release 1.2 after release 2.0
-----------------------------

``make release12-signoff`` in the clean checkout of ``4d3662d``: SIGNOFF OPEN lqg_slice_release12, 31 passed, open ``drc`` (TM2.c), ``record`` 21 of 21 items passed; check-clock, pin, both pair checks and the strip DRC pass. ``make signoff`` and ``make eco1-signoff`` were not run again after release 2.0.

Release 2.0.1 run
-----------------

``make release-run`` in a clean checkout of ``70eb86e``, beside the locked files, ran the four sign-off runs one after another, each with ``--record`` and ``-j 8`` and each followed by its own checks: SIGNOFF OPEN lqg_slice_133 (30 passed, open on TM2.c alone), SIGNOFF PASS lqg_slice (30 passed), SIGNOFF PASS lqg_slice_eco1 (31 passed) and SIGNOFF OPEN lqg_slice_release12 (30 passed, open on TM2.c alone). ``record`` is not applicable in a run that writes the record, and every record that the four runs wrote equals the committed rows, so ``signoff.csv`` did not change. The excerpts are in ``release201.rst``.

Release 2.1 run
---------------

``make release21-run`` in a clean checkout of ``7aede23``, beside the locked files: release 2.1's sign-off with ``--record`` and ``-j 8`` gave SIGNOFF OPEN lqg_slice_133_spares (30 passed, open on TM2.c alone; ``record`` not applicable in a run that writes it) and wrote the 19 rows of ``lqg_slice_133_spares`` in ``signoff.csv``; every own check passed. Release 1.0's ``make signoff`` in the same checkout then gave SIGNOFF PASS lqg_slice (30 passed), and the 19 rows of ``lqg_slice`` that it wrote equal the committed ones. A first run at ``48c2934`` had given the same sign-off verdict and figures, and was stopped after the strip check's bad input passed. The excerpts are in ``release21.rst`` (runs X1 and X2).
