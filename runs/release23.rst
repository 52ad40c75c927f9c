Release 2.3
===========

Release 2.3 mends one fault of release 2.2's function and lays the slice out again with release 2.1's flow, spare cells, outline and pins, as release 2.2 was. The mend is a patch in ``eco/release23/`` (RTL, model and bench) that ``make release23-sources`` applies to a copy of release 2.2's patched sources in ``build/release23/src/``. Run L2 was made in the working folder on 6 threads.

The fault
---------

A high-half memory write that the AXI slave refuses because the core is in reset left the write staging valid. The staging table of the interface makes every answer to a high-half write whose staging is valid for the same word, OKAY or SLVERR, end with the staging invalid, so a second high half of that word without a new low half must get SLVERR. In release 2.2 it got OKAY and wrote the word from the new high half and the old low half.

``axi_slave`` answers a completed write in two places. The answer that comes back from the core (``req``, then ``ack`` or the core's ready flag falling) cleared ``write_stage_valid`` for a memory address. The answer that the slave gives itself when the core is not ready set SLVERR and cleared the held flags only. The read side's matching branch already cleared the read staging. ``eco/release23/rtl.patch`` clears the write staging for a memory address in that branch too. Every write that reaches the branch with a memory address is a high half whose staging is valid for the same word, since the low halves and the unmatched high halves are answered earlier.

The reference model had the same fault in its own form: ``host_write`` refused every access during a core reset before it looked at the staging, so it never used up a staged low half, and ``host_read`` refused a low-half read without clearing the read staging. ``eco/release23/model.patch`` lets the staging be used first and the reset refuse the memory or register access after it, as the interface states. The vectors of every run but ``staging`` come out byte for byte as before.

The bench run ``staging`` now writes the low half of a coefficient word (0x2070), a gain word (0xA070) and a state word (0xA870), then the high half with ``rst_n`` falling in the ``clk`` cycle in which the valids rise, in the cycle after it (both handshakes on the first ``axi_clk`` edge after the fall), or in the cycle after the handshakes, while the slave still holds the write. The reset lasts 4 ``clk`` cycles. The same high half is written again at the first ``axi_clk`` edge after ``rst_n`` rises and must get SLVERR, the word read back must be unchanged, and a whole-word write after it must get OKAY and change the word. These nine cases add 726 cycles to the run. On release 2.2's RTL (``make release23-before``)::

    test=staging     FAIL           -      0.2
        BENCH FAIL: write 2074 response expected 10 got 00 (test staging, case 15, cycle 14058, segment 4 cycle 22)

Three more cases write ``CTRL`` (1, which would set ``ENABLE``) at the same three reset positions, with a low half of coefficient bank 1 staged before it. The refused register write must get SLVERR, ``CTRL`` must read 0 after the reset, and the staged low half must still make the high half OKAY and form the word. They came after run X4 (below), whose coverage showed the register side of the mended branch unexercised, and add 170 cycles. A copy of the RTL that clears the staging for every refused write, registers included, fails them (``write 10ac response expected 00 got 10 (test staging, case 24, ...)``).

Each of the nine memory cases, run alone, fails on release 2.2 at the repeated high half and passes on release 2.3. The planted fault ``stale_staging`` restores the stale staging in the RTL patch and fails the same line. Two model tests, which use up the write staging and clear the read staging in a core reset, fail on release 2.2's model, and a third holds the staging through a register write that the reset refuses.

The bench had read release 2.2's vectors by default: its case folder is written into ``lqg_slice_tb.sv``, and release 2.2's patch had set it to ``build/release22/src/tests/cases``. Release 2.3's bench patch names its own folder.

What the run leaves out: the ``rst_n`` fall is driven one eighth of the ``clk`` period after the edge (0.9375 ns at 7.5 ns), as every drive of the bench, not 1 ns after it. The handshake edge of the refused write is checked only through its outcome. A fall one cycle later, when the core is already serving the write, is not among the cases. That path cleared the staging in release 2.2 already, and the other runs reach it without repeating a high half. The ``resets`` run still accepts either answer and either word in every reset position and never repeats a high half after a reset, which is how the fault passed it.

Run L2: release 2.3's layout
----------------------------

``make release23-route`` and ``make release23-fill`` from the sources of ``e62f201`` in the working folder, with every setting of release 2.1. The RTL is that of the release commit, since the later commits change the bench and the model only. The flow took 6 minutes 36 seconds to the reset removal stage, and the fill 1 minute 30 seconds more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's timing)
     - release 2.2 (run L1)
     - release 2.3 (run L2)
   * - cells synthesized
     - 151,173
     - 151,475
   * - placement
     - 63.3% with the spares, WNS -0.005 ns
     - 63.1% with the spares, WNS -0.059 ns
   * - setup at slow, routed, and with fill
     - +0.120 and +0.118 ns
     - +0.123 and +0.122 ns
   * - hold at slow and fast, routed, and with fill
     - +0.243 / +0.046 and +0.252 / +0.042 ns
     - +0.214 / +0.037 and +0.247 / +0.038 ns
   * - insertion at slow with fill
     - ``clk`` 2.449 to 2.898 ns, ``axi_clk`` 2.626 to 2.726 ns
     - ``clk`` 2.326 to 2.740 ns, ``axi_clk`` 2.702 to 2.796 ns
   * - skew at slow and fast with fill
     - ``clk`` 0.449 and 0.220 ns, ``axi_clk`` 0.099 and 0.098 ns
     - ``clk`` 0.414 and 0.233 ns, ``axi_clk`` 0.094 and 0.066 ns
   * - global route overflow, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - reset delay cells of the reset removal stage
     - 0
     - 0

Synthesis restructures the logic around one added term, so the cell count and the placement differ from run L1 by more than the mend. The spare stage placed the same 155 clusters (43,422 um2), the floorplan check passes (62.5% without the spares, 63.1% with them), and the spare check finds every register within 200 um of a spare of each type on the placed and the final layout, while the layout without the west NAND spares fails as it must. The clear check passes on the synthesized and routed netlists (750 and 905 cells clear with ``rst_n``). ``make release23-equiv`` proves the synthesized netlist EQUIVALENT to release 2.3's RTL and the netlist of the reset removal stage EQUIVALENT to the synthesized one. Sign-off's early check on the placed layout passes.

.. image:: release23.png
   :alt: release 2.3's routed macro: the eight coefficient banks along the north and south edges, the gain and state memories about the centre line, TopMetal1 straps north to south

The picture is run L2's final layout, drawn by ``flow/image.tcl`` and scaled by ``make runs/release23.png``.

Run X4: release run of ``2f4f6a6``
----------------------------------

``make release23-run`` in a clean checkout of ``2f4f6a6`` (the RTL, model and nine memory cases), beside the locked files, on the pinned thread counts of release 2.2's run. It took 63 minutes and gave SIGNOFF OPEN lqg_slice_release23 with 30 checks passed, open on TM2.c alone, and every own check passed. Its GDS equals run L2's (sha256 ``a52ff7fa...``). The coverage check passed its 90% bar but showed one branch that no run took::

    PASS  coverage     5 of 5 items passed, 237 s
    branches 99.674 % (at least 90), 306 of 307 covered; not release23/src/rtl/axi_slave.sv:151 (else)

That is the register side of the mend: no run has a register write held in the slave when the core's ready flag falls. The three ``CTRL`` cases above were added for it in ``fdf1de1``, which brings the branches to 307 of 307 (``make release23-coverage``), and release 2.3 was run again from that commit (run X5). The figures of run X4 are not used.

Run X5: release run of ``fdf1de1``
----------------------------------

``make release23-run`` in a clean checkout of ``fdf1de1``, beside the locked files, at pinned thread counts (the layouts on 6 threads for release 2.3 and 8 for releases 1.0 to 1.2, sign-off with ``-j 8``). It built the layouts of releases 1.0 to 1.2 beside release 2.3's hand-off set, then ran sign-off on ``signoff/lqg_slice_release23.toml`` with ``--record`` and the own checks, in 68 minutes with no step reporting an error. The final DEF and the GDS equal runs L2's and X4's byte for byte (GDS sha256 ``a52ff7fa...``). The hand-off set has 34 files, and its manifest names ``fdf1de1`` with no uncommitted change. Sign-off::

    PASS  bench        16 of 16 items passed, 9 s
    PASS  coverage     5 of 5 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  slack        42 of 42 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 416 s
    PASS  crossings    6 of 6 items passed, 436 s
    PASS  frozen       4 of 4 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 516 s
    PASS  ir           2 of 2 items passed, 1149 s
    PASS  lvs          12 of 12 items passed, 1383 s
    OPEN  drc          3 of 4 items passed, 2255 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1650.96, 1031.94) in lqg_slice [open: ...]
    PASS  faults       6 of 6 items passed, 105 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lqg_slice_release23 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

Every check but ``drc`` passed, and ``drc`` is open on TM2.c alone, the row of ``signoff/pending`` under the new level. Coverage reached 792 of 792 lines and 307 of 307 branches. ``faults`` caught ``stale_staging`` in the run ``staging`` (``write 2074 response expected 10 got 00``) and the five faults of the earlier releases as before. The mutant check caught 30 of 30 and 19 of 20 control mutants, with release 2.2's survivor 108 (``gain_read_done``'s reset value stuck at 1). Every timing, power and IR figure equals run X4's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2 (run X3)
     - release 2.3 (run X5)
   * - setup at slow, 7.5 ns
     - +0.123 ns, the memory read of bank 6
     - +0.128 ns, the memory read of bank 6 (``g_bank[6].u_bank.dout[16]``)
   * - hold at slow and fast, both modes
     - +0.236 and +0.045 ns
     - +0.208 ns (``u_kalman.state_wdata[16]`` to the state memory's ``A_DIN[16]``) and +0.036 ns (``u_kalman.u_lane3.frame_prior[65]`` to the scan input of ``u_kalman.u_lane3.command[6]``)
   * - test mode: setup, recovery and removal at slow and fast
     - +17.629 / +21.241, +15.402 / +20.291, +0.352 / +0.105 ns
     - +16.092 / +20.746, +15.454 / +20.368, +0.606 / +0.210 ns
   * - with every fill shape grounded (``make release23-fill-timing``)
     - setup +0.119 ns, hold +0.250 and +0.032 ns
     - setup +0.095 ns (``u_csr.host_wdata[28]`` to bank 0's ``A_DIN[28]``), hold +0.258 and +0.036 ns
   * - ``clk`` insertion and skew (``make check-clock``, hand-off SPEF)
     - 2.449 to 2.898 ns, 0.449 ns at slow, 0.220 ns at fast
     - 2.325 to 2.739 ns, 0.414 ns at slow, 0.233 ns at fast
   * - ``axi_clk`` insertion and skew
     - 2.626 to 2.725 ns, 0.099 and 0.098 ns
     - 2.702 to 2.796 ns, 0.094 and 0.067 ns
   * - cells
     - 151,163 synthesized (sign-off's count), 179,272 in sign-off
     - 151,465 synthesized (sign-off's count), 175,527 in sign-off
   * - utilization in sign-off
     - 64.9%
     - 64.6%
   * - IR drop, ``VDD`` and ``VSS``
     - 2.50% and 1.61%
     - 2.62% (31.5 mV at ``u_axi.write_data[23]``, 102 um from the south edge) and 1.72%
   * - power in the bench's workload
     - 191.3 mW
     - 191.5 mW
   * - pair check, ``func`` and ``shift``
     - 24.3 / 15.7 and 24.1 / 15.7 ps
     - 19.8 / 12.1 ps in both modes (slow / fast)
   * - spare reach (``make release23-spare-check``)
     - 190.8 um
     - 191.5 um
   * - density (``scripts/density_report.py``)
     - Activ 37.25%, Metal1 45.95%, Metal2 35.64%, Metal3 35.37%, Metal4 37.78%, Metal5 42.08%, TopMetal1 31.68%
     - Activ 37.24%, Metal1 46.10%, Metal2 36.20%, Metal3 35.97%, Metal4 38.59%, Metal5 42.96%, TopMetal1 33.65%

The own checks after sign-off passed: ``check-clock`` (and its heavy case fails as it must), the scan shift through all 16 chains, the four-state reset check on the gate netlist and the RTL, the pin check against release 1.2's abstract (326 pins, every pin and the size equal), the pair checks of both modes, each with its bad view failing, the spare check on the placed and final layouts with its bad input failing, the strip DRC (no marker in the counted band, and one M2Fil.c marker with the moved fill shape) and the fill timing::

    mode   corner check      no fill     fill grounded  change  path
    func   slow   setup        0.128    0.128    0.095  -0.033  u_csr.host_wdata[28]$_DFFE_PP_ to g_bank[0].u_bank.u_sram.u_macro/A_DIN[28] (another path without fill)
    func   slow   recovery     0.649    0.649    0.438  -0.211  u_reset_core.sync_stage[1]$_DFF_PN0_ to g_bank[2].u_bank.access_3$_DFF_PN0_/RESET_B
    func   fast   hold         0.036    0.036    0.036  +0.000  u_axi.req_wdata[61]$_SDFFE_PP0P_ to u_csr.host_wdata[61]$_DFFE_PP_/D (another path without fill)

The worst path with every fill shape grounded is now the host's write data into a coefficient memory, 0.033 ns below the same layout without fill, where release 2.2's was the memory read of bank 6. The IR drop on ``VDD`` rose again, to 2.62%, at the same south channel under the AXI slave; its cause was not traced. The density figures were measured on run X5's GDS outside sign-off. The 19 rows of ``lqg_slice_release23`` in ``signoff.csv`` were written by this run.

CI
--

A dry run of ``.ci/run`` with an empty home folder in a clean clone of ``0d8c2aa`` (the RTL and the nine memory cases) passed in 17 minutes, and one of ``529157f`` (release 2.3's code, with records) in 25 minutes. Both proofs of ``make release23-equiv`` gave EQUIVALENT, the clear check passed on the synthesized and routed netlists, and ``make release23-before`` saw the run ``staging`` fail on release 2.2's function.
