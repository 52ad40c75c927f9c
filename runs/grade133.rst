Runs of the 133 MHz grade
=========================

The grade of release 2.0 runs release 1.1's RTL through the whole flow again with ``clk`` at 7.5 ns and ``axi_clk`` at 15 ns (``constraints/func_133.sdc``), in the outline and with the pins of release 1.2. Each run below started from synthesis or from the stage that its change touched, in ``build/grade133``. Slacks are the flow's, on its own extraction with both clocks propagated, at the slow corner for setup and at both corners for hold, with ``scan_en`` free as in every stage of the flow. "With fill" means after the fill stage, whose extraction counts the fill as grounded metal. The worst slack of each class of paths comes from ``flow/path_classes.tcl``. Runs G1 to G3 ran on 8 threads, the later ones on the grade's pinned 6.

Run G1: release 1.1's flow at 7.5 ns
------------------------------------

Release 1.1's RTL, flow and settings, with the functional constraints at the grade's periods and nothing else changed. Synthesis gave 151,868 cells (150,783 at 8 ns). Placement missed by 0.015 ns on one memory read and met everything else::

    u_bank6.u_sram.u_macro/A_DOUT[32]   6.783   (clock to DOUT, 5% derate)
    u_bank6.dout[32]/D                  6.928   arrival
    required (7.5 - 0.25 - 0.337)       6.913   slack -0.015

The routed layout met with +0.038 ns, hold +0.240 ns at slow and +0.042 ns at fast, 0 router and 0 antenna violations. Its worst routed classes:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - class
     - worst (ns)
     - endpoints under 0.6 ns
   * - memory DOUT to the read registers
     - +0.057
     - 512
   * - read register to a MAC partial product
     - +0.209
     - 51
   * - Kalman posterior or feedback operand to the feedback partial product
     - +0.213
     - 87
   * - Kalman correction operand or innovation to the correction partial product
     - +0.272
     - 73
   * - every other class
     - +0.355 or more
     - 29

752 endpoints had less than 0.6 ns. Every logic class met 7.5 ns with 0.2 ns or more, so no RTL change is called for. The memory read is short because the tree gave the memories leads of 0.01 to 0.36 ns on their read registers by chance, and the memory and its registers share the tree only near the root, so the derate acts on most of both clock paths.

Run G2: memory clocks at their read gates
-----------------------------------------

Each memory's clock pin was moved after the tree to the input of its read registers' clock gate (``memory_clock_tap read_gate``). The lead became 0.68 to 0.76 ns, and the skew 0.784 ns at slow (memories from 1.960 ns, registers to 2.744 ns), over the 0.6 ns limit. Global routing stopped on one edge over its capacity. The lead was then trimmed.

Run G3: lead trimmed to 0.25 ns
-------------------------------

Buffers in front of each memory's clock pin cut the lead to 0.25 ns, within one buffer (``memory_clock_lead``)::

    cts: u_bank0.u_sram.u_macro clocked at the input of u_bank0.u_dout_gate.u_cell, lead 0.676 ns, 4 buffers, lead 0.269 ns at slow against 0.250
    cts: u_bank5.u_sram.u_macro clocked at the input of u_bank5.u_dout_gate.u_cell, lead 0.711 ns, 5 buffers, lead 0.211 ns at slow against 0.250
    cts: u_kalman.u_state.u_macro clocked at the input of u_kalman.u_state_dout_gate.u_cell, lead 0.757 ns, 5 buffers, lead 0.272 ns at slow against 0.250

After the tree the worst slack rose from +0.061 to +0.217 ns and the skew fell to 0.312 ns (estimate). The first global route had one Metal3 edge at the north-east corner of the state memory, (1944.0, 943.2) to (1951.2, 950.4) um, one track over the 10% reserve with free tracks left, so the reserve on Metal3 was cut to 5% for the grade; the route then had no edge over. Routed: +0.168 ns, hold +0.217 and +0.062 ns, memory read +0.200 ns. The worst path became the gain memory's read data to lane 0, through a string of the smallest inverters that the repair had left, since the path met::

    u_kalman.gain_dout[17]/Q             3.102
    rebuffer28499/Y (sg13g2_inv_1)       3.932   load 0.178 pF, slew 1.115 ns
    rebuffer28501/Y (sg13g2_inv_1)       5.190
    rebuffer28500/Y (sg13g2_inv_1)       6.581
    u_kalman.u_lane0.g_slot[2].estimator_gain[17]/D   9.166   slack +0.168

With fill this path fell to +0.085 ns, and the fill took 0.083 ns from the layout's worst slack.

Run G4: repair margin of 0.15 ns
--------------------------------

Setup repair after the tree, on global routes and in the ECO now aims at 0.15 ns (``setup_repair_options``), on the pinned 6 threads. The gain distribution rose to +0.915 ns with fill. After the tree the flow's worst path was ``scan_en`` to a clock gate's test enable (+0.096 ns), a path that only the flow times at the functional clock. Routed +0.210 ns, hold +0.256 ns at slow and +0.028 ns at fast, skew 0.399 ns at slow and 0.238 ns at fast. The settings file was edited for run G5 while this run was in its ECO stage, which then read the changed constraints and added 4 cells, so its layout after routing is not used; run G7 repeats its settings from synthesis. With fill it had +0.203 ns and +0.032 ns of hold at fast, on the crossing from ``u_axi.req_addr`` to ``u_csr.bank_req``. The density of the filled layout, counted on the stream by ``scripts/density_report.py``, is 37.11% Activ, 46.25% Metal1, 36.80% Metal2, 36.84% Metal3, 40.47% Metal4, 45.45% Metal5 and 35.59% TopMetal1.

Run G5: scan_en relaxed in the flow (dropped)
---------------------------------------------

To keep the flow from sizing the ``scan_en`` tree for the 2.8 ns port budget at 7.5 ns, a flow-only constraint gave ``scan_en`` the whole period. After the tree the worst slack fell to +0.019 ns, on ``scan_en`` to the test enable of ``u_bank7.lane[3].u_mac.u_product_gate``: the setup repair no longer sized the tree, and the hold repair then put 0.93 ns of delay cells into it. The change was dropped, and the run stopped after the tree.

Run G6: delay chains of buffers (dropped)
-----------------------------------------

At fast, the ``axi_clk`` registers of G4 led the ``clk`` registers by 0.11 ns (means of 1.090 and 1.203 ns), which costs hold on the crossing from ``axi_clk`` to ``clk``. With both delay chains built of buffers in place of delay cells, the means agreed after the tree (1.087 and 1.082 ns, estimate) but not after routing (1.103 and 1.214 ns), so the lead comes from the wires of the ``clk`` tree, whose delay falls less at the fast corner than that of cells. Routed +0.226 ns, hold -0.012 ns at fast before the ECO and +0.023 ns after, +0.020 ns with fill: worse than G4 on hold. The change was dropped.

Run G7: the grade as released
-----------------------------

The settings of G4, from synthesis, on 6 threads, with no other run touching its files. Every stage report up to routing equals G4's; the ECO found nothing to repair. Release 1.0's flow, rebuilt with the same scripts, gave a final DEF byte-identical to the one signed off in release 1.2's run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - stage
     - setup
     - hold slow
     - hold fast
     - ``clk`` skew slow
     - ``clk`` skew fast
     - overflow, DRC
   * - clock tree (estimate)
     - +0.096 (``scan_en``)
     - +0.238
     - +0.100
     - 0.313
     - 0.166
     -
   * - global route
     - +0.227
     - +0.240
     - +0.100
     - 0.352
     - 0.190
     - 0 edges
   * - routed and ECO
     - +0.210
     - +0.256
     - +0.028
     - 0.399
     - 0.236
     - 0 router, 0 antenna
   * - with fill
     - +0.203
     - +0.271
     - +0.032
     - 0.398
     - 0.238
     - 0 router, 0 antenna

With fill, ``clk`` spans 2.375 to 2.773 ns at slow (mean 2.664 ns) and ``axi_clk`` 2.618 to 2.676 ns (mean 2.634 ns); at fast the means are 1.203 and 1.090 ns. The fill stage drew 893,732 metal shapes (138,824 on Metal1, 227,928 on Metal2, 177,855 on Metal3, 167,096 on Metal4, 160,763 on Metal5, 21,266 on TopMetal1) and kept 1 um from 6,366 clock and critical nets. The worst classes with fill are the MAC's first stage (+0.203 ns), the memory read (+0.208 ns), the Kalman partial products (+0.402 ns) and the own commands to the east output (+0.466 ns); the gain distribution has +0.915 ns.

The bench at 7.5 ns
-------------------

Run ``resets`` of the bench fails at 7.5 ns in both simulators, and passes at 8 ns::

    BENCH FAIL: write to 2144 not answered in 1200 axi_clk cycles (test resets, case 1, cycle 17824, segment 3 cycle 2452)

The traces of both periods agree pin for pin up to cycle 15419. In cycle 15420 the AXI master at 7.5 ns still holds ``axi_awvalid`` after a handshake. A print of its sample times showed that it sampled ``axi_awready`` at 115,653,751 ps, 1 ps after the clock edge, where at 8 ns it samples 1 ns before the edge. The bench drives and samples its pins period/8 after each edge, 0.9375 ns at 7.5 ns, which its ``timescale`` of 1 ns/1 ps rounds, and one host wait lands on the edge itself. Built with the precision at 1 fs (Verilator's ``--timescale-override``, the same option in the other simulator), every run passes at 7.5 ns in both simulators. The bench is locked, so sign-off runs it as it stands, and its bench, gate-level, coverage and mutant checks of the grade stand open on that run (``signoff/pending``). In release 2.0 ``make grade133-bench`` and ``make grade133-bench-verilator`` ran all eleven runs at 1 fs. Release 2.0.1 sets the bench's precision to 100 fs in the grade's description, for sign-off and for both targets (``release201.rst``).

Release run
-----------

``make grade133-release`` in a clean checkout of ``9f1d6ba`` took 83 minutes. Its layout equals run G7's (the same final DEF of the flow and of the fill stage). Sign-off's summary::

    OPEN  bench        14 of 15 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  slack        42 of 42 items passed
    FAIL  gatesim      20 of 22 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  drc          3 of 4 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF FAIL lqg_slice_133 (not signed off): 26 passed; failed: gatesim; open: bench, coverage, mutants, drc

    setup/func/slow_1p08V_125C   0.21325 ns, u_bank6.u_sram.u_macro/A_DOUT[32] to u_bank6.dout[32]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.022656 ns, u_axi.req_addr[15]$_SDFFE_PP0P_/Q to u_csr.bank_req[1]$_DFFE_PN0P_/D
    drop/VDD                     1.785 %, drop/VSS 1.4418 %
    rule/TM2.c                   1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The ``gatesim`` items are the ``resets`` run on the synthesized and the final netlist, which the pending list did not yet name; with the row added (``4d3662d``), ``--only gatesim`` on the same layout gives OPEN. The faults were caught by runs ``workload`` and ``saturation``. Sign-off's worst setup (+0.213 ns) lies 3 ps above the flow's, and its fast hold (+0.023 ns) 5 ps below.

Own checks on the filled layout, in the same run: ``check-clock`` passes (``clk`` 2.374 to 2.772 ns, skew 0.398 ns at slow, 0.238 ns at fast), all 16 chains shift, the four-state check passes, ``pin-check`` passes with every pin and the size equal to release 1.2's abstract, and the pair checks of both modes pass (17.8 ps at slow, 10.5 ps at fast), each seen to fail on its bad input. The typical pair check, run after the release run on the same layout, gives 11.8 ps in both modes. The fill timing:

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14

   * - mode, corner
     - check
     - no fill
     - fill as sign-off extracts it
     - every fill shape grounded
     - change
   * - func, slow
     - setup
     - +0.213
     - +0.213
     - +0.212
     - -0.001
   * - func, slow
     - hold
     - +0.251
     - +0.251
     - +0.270
     - +0.019
   * - func, fast
     - hold
     - +0.023
     - +0.023
     - +0.024
     - +0.001
   * - shift, slow
     - setup
     - +16.799
     - +16.799
     - +16.673
     - -0.126
   * - shift, fast
     - hold
     - +0.023
     - +0.023
     - +0.024
     - +0.001

The fill costs the worst setup path 1 ps, against 136 ps in release 1.2, because the repair margin left the paths near fill with more slack and the keep-outs cover 6,366 clock and critical nets.

The strip DRC of the release run passed on the abutted strip, but its bad input passed too: the fill shape was moved 0.1 um from copy 1's Metal3 pin at y 1057.88 um, whose partner pin of copy 0 lies in the same gap, so the shape joined the abutted pin pair and broke no rule. The bad input now passes over copy 1 shapes whose gap holds copy 0's own metal. Run again on the grade's layout, the strip passes and the moved shape gives one M3Fil.c marker, as it must.
