Outline at 62% starting utilization
===================================

Runs 5 to 7 moved the outline from the wide floorplan of runs 1 to 4 (south channel 200 um, 59.4% at placement) to 62% of the measured placed area at 1.6:1. The netlist is that of ``4d031b7``, in which the reset synchronizers' ``test_mode`` bypass is a kit multiplexer (150,738 cells, proved equivalent to the RTL). The floorplan now takes the south channel from what the area leaves over the four bank columns. At 62% that is 119.2 um, under the floor of 120 um, so the floor sets a die of 3,301.92 by 2,063.88 um (1.600:1). That die is frozen in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ns), utilization
     - global route
   * - 5
     - 120 um channel, south pins spread between the middle halos
     - +0.440, 62.3%
     - 4 edges over capacity, stopped
   * - 6
     - 30 um strips at the ends of the gain and state memories, placement density 0.72 to 0.66
     - +0.411, 62.4%
     - 1 edge over capacity, stopped
   * - 7
     - grid stacks of four cuts a level
     - +0.408, 62.4%
     - 0 edges; routed, ECO, GDS

Run 5 overflowed by one track on four gcell edges, three at the state memory's south-east corner and one among the multipliers of Kalman lane 1::

   violation type: Vertical congestion
       comment: capacity:5 usage:6 congestion:1
       bbox = (1944.0000, 820.8000) - (1951.2000, 828.0000) on Layer -
   violation type: Vertical congestion
       comment: capacity:3 usage:4 congestion:1
       bbox = (1231.2000, 1584.0000) - (1238.4000, 1591.2000) on Layer -

Vertical capacities of 3 to 5 tracks in a 7.2 um gcell are far below the 30 that Metal2 and Metal4 give. Wires from the lanes turn round the memory's end to reach its pins on the centre-line side, and the multiplier groups had packed to the placement density of 0.72 while only about 53% of the free rows hold cells. Run 6 kept 30 um strips free at the ends of both middle memories and lowered the density to 0.66. One edge remained, in column 1 at x 1,166 um, again with a capacity of 5.

That edge lies under a TopMetal1 strap, as do the state memory's corner edges. The grid joined each Metal1 rail to each TopMetal1 strap with a stack as wide as the strap (10 um, 24 cuts a level) on every layer, so every Metal2 and Metal4 track under a strap met a pad every 3.78 um. Two straps of 10 um every 140 um took 14% of both vertical layers. A rail draws a few microamperes from each strap, so four cuts a level serve it (about 1.5 um of pad). Run 7 built the stacks so, and the global router's capacity rose from 1,070,753 to 1,212,387 on Metal2 and from 1,342,830 to 1,519,232 on Metal4. No edge overflowed, and the allowance of one edge that runs 4 to 6 carried is now 0.

.. list-table::
   :header-rows: 1

   * - run 7 stage
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
     - cells added
   * - clock tree
     - +0.403
     - +0.217
     - +0.100
     - 698 hold
   * - global route
     - +0.231
     - +0.205
     - +0.100
     - 201 hold
   * - detailed route, extracted
     - +0.281
     - +0.194
     - +0.077
     - 
   * - ECO, extracted
     - +0.281
     - +0.246
     - +0.104
     - 767 hold

The router and the ECO left no violation and no antenna fault. The worst setup paths are now Kalman lane partial products (``u_kalman.u_lane0.correction_partial[95]``, +0.28 ns), where run 4's were the coefficient read registers (+0.41 ns). The lower density spreads the lanes' multipliers, and their wires are longer. Insertion delay at the slow corner is 2.29 to 2.65 ns on ``clk`` (skew 0.36 ns) and 2.57 to 2.62 ns on ``axi_clk``, and at the fast corner 1.01 to 1.22 and 1.11 to 1.13 ns (listed in ``signoff/pending``).

The ECO stage (``flow/eco.tcl``) reads the routed database with its extraction at both corners, repairs slew, capacitance, fanout, setup and hold to 0.05 ns, legalizes only the new and resized cells and routes again only the nets that they touch. On run 7 it took about half a minute at eight threads. The router's hold repair also pads endpoints that are just above the margin, so the stage adds buffers even where nothing is under it.
