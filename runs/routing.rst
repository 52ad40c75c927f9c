Routed run
==========

Run 4 took run 3's placement through the clock trees, global and detailed routing, fill and the GDS merge at eight threads. Clock tree synthesis took about 2.5 minutes, global routing 30 s, detailed routing under a minute, and the finish 40 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
     - hold buffers added
   * - clock tree
     - +0.404
     - +0.210
     - +3.020
     - +0.100
     - 631
   * - global route
     - +0.404
     - +0.208
     - +3.137
     - +0.100
     - 309
   * - detailed route, extracted
     - +0.408
     - +0.194
     - +3.203
     - +0.066
     - 

The router left no violation and no antenna fault; it added 480 jumpers and one diode, and global routing six diodes. Wire length is 9.64 m, most of it on Metal3 (2.85 m) and Metal4 (2.41 m).

Clock trees
-----------

Each clock has a chain of buffers (``clk``) or delay cells and buffers (``axi_clk``) at its south pin, ahead of a tree balanced to fanout 8. Measured by ``scripts/check_clock.tcl`` with the flow's extraction (min, mean, max in ns):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - skew
   * - ``clk`` (22,245 sinks, the ten SRAM clock pins at 2.31 to 2.61)
     - slow
     - 2.310, 2.611, 2.673
     - 0.363
   * - ``axi_clk`` (281 sinks)
     - slow
     - 2.598, 2.632, 2.662
     - 0.064
   * - ``clk``
     - fast
     - 1.057, 1.194, 1.254
     - 0.197
   * - ``axi_clk``
     - fast
     - 1.104, 1.127, 1.147
     - 0.043

The window of 2.2 to 3.0 ns is met at the slow corner, where the requirements set their targets. At the fast corner every cell is about 2.2 times faster, while the window allows a ratio of 1.36, so no tree meets it at both corners; ``check_clock`` fails there, and the item is open.

Causes and changes
------------------

The first global route with the layer adjustments that the tool notes suggest for IHP (0.65 on Metal2, 0.5 on Metal3, 0.15 above) overflowed by 1,012 edges in the centre-line channel between the gain and state memories. The adjustments were cut to 0.2 on Metal2, 0.1 on Metal3 and none above, which left one edge over by one track just off the state memory's south-east corner, under a grid strap. The flow lets exactly that one edge through; detailed routing then finished without a violation. The likely cause is the via stacks from Metal1 to TopMetal1 under the strap there, and the fix belongs in the grid.

The first routed report showed a hold slack of -0.72 ns, because the extraction had not reached the timer; the routed stages now write the SPEF and read it back before reporting.

Sign-off's own extraction puts the slow mean arrival of ``clk`` at 2.86 ns against the flow's 2.61, so the latest sink may sit near 3.0 ns under its parasitics, and its fast hold slack is 0.028 ns against the flow's 0.066.

Not checked in this run: KLayout DRC and LVS of the GDS (the sign-off run was started on it), the stricter antenna deck, and the placement of the port registers beyond the sign-off's clocks check.
