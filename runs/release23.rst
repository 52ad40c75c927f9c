Release 2.3
===========

Release 2.3 mends one fault of release 2.2's function and lays the slice out again with release 2.1's flow, spare cells, outline and pins, as release 2.2 was. The mend is a patch in ``eco/release23/`` (RTL, model and bench) that ``make release23-sources`` applies to a copy of release 2.2's patched sources in ``build/release23/src/``. Run L2 was made in the working folder on 6 threads.

The fault
---------

A high-half memory write that the AXI slave refuses because the core is in reset left the write staging valid. The staging table of the interface makes every answer to a high-half write whose staging is valid for the same word, OKAY or SLVERR, end with the staging invalid, so a second high half of that word without a new low half must get SLVERR. In release 2.2 it got OKAY and wrote the word from the new high half and the old low half.

``axi_slave`` answers a completed write in two places. The answer that comes back from the core (``req``, then ``ack`` or the core's ready flag falling) cleared ``write_stage_valid`` for a memory address. The answer that the slave gives itself when the core is not ready set SLVERR and cleared the held flags only. The read side's matching branch already cleared the read staging. ``eco/release23/rtl.patch`` clears the write staging for a memory address in that branch too. Every write that reaches the branch with a memory address is a high half whose staging is valid for the same word, since the low halves and the unmatched high halves are answered earlier.

The reference model had the same fault in its own form: ``host_write`` refused every access during a core reset before it looked at the staging, so it never used up a staged low half, and ``host_read`` refused a low-half read without clearing the read staging. ``eco/release23/model.patch`` lets the staging be used first and the reset refuse the memory or register access after it, as the interface states. The vectors of every run but ``staging`` come out byte for byte as before.

The bench run ``staging`` now writes the low half of a coefficient word (0x2070), a gain word (0xA070) and a state word (0xA870), then the high half with ``rst_n`` falling in the ``clk`` cycle in which the valids rise, in the cycle after it (both handshakes on the first ``axi_clk`` edge after the fall), or in the cycle after the handshakes, while the slave still holds the write. The reset lasts 4 ``clk`` cycles. The same high half is written again at the first ``axi_clk`` edge after ``rst_n`` rises and must get SLVERR, the word read back must be unchanged, and a whole-word write after it must get OKAY and change the word. The nine cases add 726 cycles to the run. On release 2.2's RTL (``make release23-before``)::

    test=staging     FAIL           -      0.2
        BENCH FAIL: write 2074 response expected 10 got 00 (test staging, case 15, cycle 14058, segment 4 cycle 22)

Each of the nine cases, run alone, fails on release 2.2 at the repeated high half and passes on release 2.3. The planted fault ``stale_staging`` restores the stale staging in the RTL patch and fails the same line. Two model tests, which use up the write staging and clear the read staging in a core reset, fail on release 2.2's model.

The bench had read release 2.2's vectors by default: its case folder is written into ``lqg_slice_tb.sv``, and release 2.2's patch had set it to ``build/release22/src/tests/cases``. Release 2.3's bench patch names its own folder.

What the run leaves out: the ``rst_n`` fall is driven one eighth of the ``clk`` period after the edge (0.9375 ns at 7.5 ns), as every drive of the bench, not 1 ns after it. The handshake edge of the refused write is checked only through its outcome. A fall one cycle later, when the core is already serving the write, is left to the path that release 2.2 already cleared. The ``resets`` run still accepts either answer and either word in every reset position and never repeats a high half after a reset, which is how the fault passed it.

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
