Release 2.2
===========

Release 2.2 mends five faults of release 2.1's function and lays the slice out again with release 2.1's flow, spare cells, outline and pins. The mends are patches in ``eco/release22/`` (RTL, model, bench) that ``make release22-sources`` applies to a copy of release 2.1's patched sources in ``build/release22/src/``. Each came with a bench run or, for the two reset faults, a check of the project's own, which fails on release 2.1's function and passes on release 2.2's (``make release22-before``, and sign-off's planted faults). Run L1 was made in the working folder on 6 threads, as the grade's flow runs.

The faults
----------

Own beats at the next decision. ``cmd_pipe`` emptied its own-beat buffer only in cycle 14 of the next processed frame, so beats of a frame that still waited when the next processed frame was decided went out in its cycles 2 to 13. With frame A's own beats held back by forwarded beats until A's cycle 160 and frame B ending in A's cycle 163, A's beats 0 to 7 reached the east pins in B's cycles -3 to 4, beat 7 flagged last, and B's block followed with a second first and last. ``frame_seq`` now passes its decision of cycle 1 (``frame_decided``) to ``cmd_pipe``, which sends no own beat in that cycle and empties the buffer. The model discarded one cycle early: it dropped beat 4, which leaves in B's cycle 1, before the decision. It now runs the command edge of a step before the slope edge. On release 2.1's RTL the run ``decisions`` fails at that beat::

    BENCH FAIL: cmd_out_valid expected 0 got 1 (test decisions, case 1, cycle 5569, segment 2 cycle 235)

A one-slope restart. ``frame_seq`` abandoned an ending frame on ``~enabled | cut``, and a one-slope frame that restarts an open frame ends in the cycle of the restart, so it was judged with the cut of the frame that a disable had cut: ``DROPPED`` + 1, ``FRAMES`` + 0, no beat and no write-back, and ``DROPPED`` + 1 for + 2 while ``READY`` was 0. The restarting cycle now leaves ``cut`` out. With this mend alone undone (the planted fault ``restart_cut``) the run ``decisions`` fails at the restart's first own beat::

    BENCH FAIL: cmd_out_valid expected 1 got 0 (test decisions, case 4, cycle 8449, segment 4 cycle 27)

The 16-mode build. Only the beat count of ``cmd_pipe`` and the host decode took ``MODES``, so at 16 modes ``kalman_mem`` still walked 32 modes, counted the clamps of modes 16 to 31 and wrote back state words 64 to 127. ``lqg_slice`` now builds ``MODES``/4 coefficient banks in a generate loop, and ``kalman_mem`` and ``kalman_lane`` take their mode and step counts from ``MODES``. The run ``modes16`` (``make release22-bench16``, from ``eco/design_22_modes16.json``, which defines ``BENCH_MODES`` for the bench) gives the filed input. On release 2.1's RTL::

    BENCH FAIL: read b01c expected 00000000 (mask ffffffff) got 00000020

The four-state simulator returned ``xxxxxxxx`` there, which the bench's reads had let pass: they now compare with ``!==``.

The AXI readies at a core reset. The readies were cleared asynchronously through ``axi_rst_n & host_core_rst_n``, so a core reset dropped them between ``axi_clk`` edges, and a host could sample a ready of 1 that the slave's own flags never took. Only ``axi_rst_n`` clears them asynchronously now. The core reset clears them at the next ``axi_clk`` edge, through the synchronizer of ``rst_n`` on ``axi_clk``, and a handshake on that edge is answered with SLVERR. The bench's AXI checker had flagged any handshake while ``rst_n`` was 0 at two successive samples; it now flags those from the second ``axi_clk`` edge of the reset on, and it still fails on a copy of the RTL whose readies ignore the core reset.

The memories' controls at a core reset. The registers behind every memory's select, write and address cleared asynchronously: ``state_select``, ``state_write``, ``gain_select`` and ``gain_write`` in ``kalman_mem``, the column read flags of ``slope_pipe``, ``host_issued`` and ``host_done`` of each bank, and the bank request of ``csr``. A core reset could therefore move a memory input inside its setup and hold window. They now take the core reset at the next ``clk`` edge.

``scripts/check_async_clears.py`` classifies every cell from the Liberty and marks every net that can change asynchronously with ``rst_n`` through combinational cells and clear or preset pins. It fails when a memory input or an AXI ready lies on such a net. On release 2.1's synthesized netlist (``make release22-before``)::

    VIOLATION u_kalman.u_state.u_macro/A_MEN: u_kalman.state_select$_DFF_PN0_ RESET_B from rst_n > u_reset_core.sync_stage[1]$_DFF_PN0_ (sg13g2_dfrbpq_1 clear) > u_reset_core.u_bypass (sg13g2_mux2_1)
    check_async_clears: FAIL, 105 endpoints of 3 readies and 2752 input pins of 10 memories can change asynchronously with rst_n, from 35 registers; 787 cells clear with rst_n

On release 2.2's it passes, with 750 cells that clear with ``rst_n``. The bad inputs that it was seen to fail on are listed in ``checks.rst``.

What the check leaves out: it does not follow data, scan or enable pins. The select, write and request registers and the readies now sample ``core_rst_n`` and ``host_core_rst_n`` on their data paths, and these still fall asynchronously with the pin. A fall inside such a register's own setup and hold window can leave it metastable for a moment after the edge. Timing covers those paths only as a signal launched by the synchronizer's clock (or, in the test mode, from the ``rst_n`` pin within its input budget). The check also ignores ``test_mode``'s case analysis and reads only flat netlists.

Run L1: release 2.2's layout
----------------------------

``make release22-route`` and ``make release22-fill`` from the sources of ``8508a5d`` in the working folder, with every setting of release 2.1. The whole flow took 6 minutes 49 seconds to the reset removal stage, and the fill one minute more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's timing)
     - release 2.1 (run K7)
     - release 2.2 (run L1)
   * - cells synthesized
     - 151,858
     - 151,173
   * - placement
     - 63.2% with the spares
     - 63.3% with the spares, WNS -0.005 ns
   * - setup at slow, routed, and with fill
     - +0.182 and +0.159 ns
     - +0.120 and +0.118 ns, the memory read of bank 6
   * - hold at slow and fast, routed, and with fill
     - +0.257 / +0.067 and +0.265 / +0.064 ns
     - +0.243 / +0.046 and +0.252 / +0.042 ns
   * - insertion at slow with fill
     - 
     - ``clk`` 2.449 to 2.898 ns, ``axi_clk`` 2.626 to 2.726 ns
   * - skew at slow and fast with fill
     - ``clk`` 0.375 and 0.197 ns, ``axi_clk`` 0.138 and 0.112 ns
     - ``clk`` 0.449 and 0.220 ns, ``axi_clk`` 0.099 and 0.098 ns
   * - global route overflow, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - reset delay cells of the reset removal stage
     - 5
     - 0

The spare stage placed the same 155 clusters (43,422 um2) and the floorplan and spare checks pass: every register lies within 188.6 um of a spare clock gate and 189.4 um of a spare XNOR, and the layout without the west NAND spares fails as it must. Setup is 0.062 ns below run K7's, and the ``clk`` tree's skew at slow 0.074 ns above it, inside the 0.6 ns limit. The worst paths are the memory reads of banks 6 and 0 and the MAC partial products, none of them on the logic that the mends touched. ``frame_decided`` runs from the slope path's west register through ``frame_seq`` into the command path's east register, and it is not among the ten worst endpoints. The reset removal stage finds no pin under 0.1 ns of removal at fast in the test mode, since ``rst_n`` no longer reaches the readies' clear, so the stage adds nothing.

Sign-off's ``structure``, ``electrical``, ``slack`` and ``clocks`` checks on run L1's filled layout (``--only``, in the working folder) passed, 7, 19, 42 and 16 items. Its timing tables give setup +0.123 ns at slow (``g_bank[6].u_bank.dout[19]``), hold +0.236 ns at slow and +0.045 ns at fast (``u_csr.orphan``, from the AXI side), recovery +0.185 ns and removal +0.105 ns.

.. image:: release22.png
   :alt: release 2.2's routed macro: the eight coefficient banks along the north and south edges, the gain and state memories about the centre line, TopMetal1 straps north to south

The picture is run L1's final layout, drawn by ``flow/image.tcl`` and scaled by ``make runs/release22.png``.

Run X3: release 2.2's release run
---------------------------------

``make release22-run`` in a clean checkout of ``34d3b9a``, beside the locked files, at pinned thread counts (the layouts on 6 threads for release 2.2 and 8 for releases 1.0 to 1.2, sign-off with ``-j 8``). It built the layouts of releases 1.0 to 1.2 beside release 2.2's hand-off set, then ran sign-off on ``signoff/lqg_slice_release22.toml`` with ``--record`` and the own checks. The whole run took 80 minutes, and no step reported an error. The final DEF and the GDS equal run L1's byte for byte (GDS sha256 ``7f0a6a8d...``). The hand-off set has 34 files, as release 2.1's, and its manifest names ``34d3b9a`` with no uncommitted change. Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  coverage     5 of 5 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  crossings    6 of 6 items passed, 487 s
    PASS  slack        42 of 42 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 538 s
    PASS  gatesim      24 of 24 items passed, 706 s
    PASS  frozen       4 of 4 items passed, 772 s
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  lvs          12 of 12 items passed, 1887 s
    OPEN  drc          3 of 4 items passed, 2836 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1650.96, 1031.94) in lqg_slice [open: ...]
    PASS  faults       5 of 5 items passed, 100 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lqg_slice_release22 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

Every check but ``drc`` passed, and ``drc`` is open on TM2.c alone, the row of ``signoff/pending`` under the new level. ``faults`` caught the planted faults ``stale_beats`` and ``restart_cut`` in the run ``decisions`` with the lines above, and the three of release 2.1 as before. The mutant check caught 30 of 30 and 19 of 20 control mutants. Its survivor is new, since the draw follows the RTL's lines::

    survivor 108 (control): kalman_mem.sv:277: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_kalman.gain_read_done

With it, the gain memory's read register loads the memory's output in every cycle of a core reset. That register is loaded again by every read before a lane or the host takes it, and the memory is not selected during the reset, so no port can show the difference. No bench run can kill it, and sign-off's prover did not find it equivalent.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (run X1)
     - release 2.2 (run X3)
   * - setup at slow, 7.5 ns
     - +0.174 ns
     - +0.123 ns, the memory read of bank 6 (``g_bank[6].u_bank.dout[19]``)
   * - hold at slow and fast, both modes
     - +0.245 and +0.068 ns
     - +0.236 and +0.045 ns (``u_axi.req`` to ``u_csr.orphan``, the crossing from ``axi_clk``)
   * - test mode: setup, recovery and removal at slow and fast
     - +16.124 / +20.801, +15.766 / +20.576, +0.464 / +0.151 ns
     - +17.629 / +21.241, +15.402 / +20.291, +0.352 / +0.105 ns
   * - with every fill shape grounded (``make release22-fill-timing``)
     - setup +0.094 ns, hold +0.262 and +0.062 ns
     - setup +0.119 ns, hold +0.250 and +0.032 ns, recovery at slow +0.121 ns
   * - ``clk`` insertion and skew (``make check-clock``, hand-off SPEF)
     - 2.361 to 2.736 ns, 0.375 ns at slow, 0.196 ns at fast
     - 2.449 to 2.898 ns, 0.449 ns at slow, 0.220 ns at fast
   * - ``axi_clk`` insertion and skew
     - 2.713 to 2.851 ns, 0.138 and 0.112 ns
     - 2.626 to 2.725 ns, 0.099 and 0.098 ns
   * - cells
     - 151,858 synthesized, 176,586 in sign-off
     - 151,163 synthesized (sign-off's count), 179,272 in sign-off
   * - utilization in sign-off
     - 64.8%
     - 64.9%
   * - IR drop, ``VDD`` and ``VSS``
     - 1.69% and 1.46%
     - 2.50% (30 mV at ``u_axi.write_data[29]``, 118 um from the south edge) and 1.61%
   * - power in the bench's workload
     - 192.9 mW
     - 191.3 mW
   * - pair check, ``func`` and ``shift``
     - 13.8 / 7.4 and 14.0 / 7.4 ps
     - 24.3 / 15.7 and 24.1 / 15.7 ps (slow / fast), at ``scan_out[11]``
   * - spare reach (``make release22-spare-check``)
     - 191.5 um
     - 190.8 um
   * - density (``scripts/density_report.py``)
     - Metal2 36.54%, Metal3 36.62%
     - Activ 37.25%, Metal1 45.95%, Metal2 35.64%, Metal3 35.37%, Metal4 37.78%, Metal5 42.08%, TopMetal1 31.68%

The own checks after sign-off passed: ``check-clock`` (and its heavy case fails as it must), the scan shift through all 16 chains, the four-state reset check on the gate netlist and the RTL, the pin check against release 1.2's abstract (326 pins, every pin and the size equal), the pair checks of both modes, each with its bad view failing, the spare check on the placed and final layouts with its bad input failing, the strip DRC (no marker in the counted band, and one M2Fil.c marker with the moved fill shape) and the fill timing::

    mode   corner check      no fill     fill grounded  change  path
    func   slow   setup        0.123    0.123    0.119  -0.004  g_bank[6].u_bank.u_sram.u_macro to g_bank[6].u_bank.dout[19]$_DFF_P_/D
    func   slow   recovery     0.185    0.185    0.121  -0.064  u_reset_core.sync_stage[1]$_DFF_PN0_ to spare_c154_flop_clk/RESET_B
    func   fast   hold         0.045    0.045    0.032  -0.013  u_axi.req$_SDFFE_PP0P_ to u_csr.orphan$_DFFE_PN0P_/D

The IR drop on ``VDD`` rose from 1.69% to 2.50%, under the 3% limit; its worst point is in the south channel under the AXI slave, the furthest place from the north feed. The reason for the rise was not traced. Metal2 and Metal3 now pass their global minimum of 35% by 0.64 and 0.37 points. The 19 rows of ``lqg_slice_release22`` in ``signoff.csv`` were written by this run.

Equivalence in CI
-----------------

The first CI dry run of release 2.2 (``.ci/run`` in a clean clone of ``8508a5d``) passed every step up to ``make release22-equiv``, whose proof of the routed netlist against the RTL was still searching after 40 minutes of its hour and was stopped. The synthesized netlist proves against the RTL in 144 seconds with the synthesis hints and in 86 seconds without, and release 2.1's synthesized netlist in 77 seconds, so the search is slow only between the routed netlist and the RTL. The routed netlist proves EQUIVALENT against the synthesized one in under a minute. ``make release22-equiv`` now runs both proofs (``af42d1c``), and with one ``nand2`` of the routed netlist made a ``nor2`` the second gives points that differ and exit 2. Why the direct proof does not end was not traced.

A second CI dry run, in a clean clone of ``af42d1c`` with an empty home folder, passed in 23 minutes 16 seconds: both proofs of ``make release22-equiv`` gave EQUIVALENT, the clear check passed on the synthesized and routed netlists (750 and 905 cells clear with ``rst_n``), and ``make release22-before`` saw the runs ``decisions`` and ``modes16`` and the clear check fail on release 2.1's function.
