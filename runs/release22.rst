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
