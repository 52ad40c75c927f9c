Metal and Activ fill of release 1.2
===================================

Release 1.2 fills the routed database of release 1.1 (``build/eco1/flow/6_final.odb``) with metal on Metal1 to Metal5 and TopMetal1. ``flow/fill.tcl`` draws it with ``density_fill`` from ``flow/fill_rules.json`` and writes ``build/release12/flow/6_final.odb``, its DEF and its SPEF files. No cell, pin or wire changes: every section of the DEF but ``FILLS`` is identical to release 1.1's, byte for byte (compared section by section on the two files). ``scripts/merge_gds.py`` streams the DEF, and ``scripts/activ_fill.py`` then adds Activ fill to the streamed layout. ``make release12-fill`` runs all three steps in 45 s (the stage 20 s, of which ``density_fill`` takes 2.3 s, the merge 13 s, the Activ fill 11 s).

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - layer
     - filled in
     - reason
   * - Metal1 to Metal5, TopMetal1
     - the database
     - every minimum-density rule failed without fill; the DEF carries the fill as ``FILLS``, which the merge puts on datatype 22 of each layer
   * - Activ
     - the GDS only
     - 34.33% globally against AFil.g's 35%; the technology LEF has no Activ layer, so the database cannot hold it
   * - GatPoly
     - none
     - 21.79% against GFil.g's 15%, and no window rule
   * - TopMetal2
     - none
     - the chip's layer; TM2.c (25%) stays open

The streamed layout holds every fill shape of the DEF on datatype 22 of its layer, in the cell ``lqg_slice_DEF_FILL`` that the DEF reader makes for ``FILLS`` and places once in the top cell. The counts per layer equal the stage report's. The Activ squares are drawn directly in the top cell on 1/22.

Fill rules and keep-outs
------------------------

Metal shapes are 1 to 5 um on a side (MFil.a1, MFil.a2), ten sizes from 5 x 5 down to 1 x 1, the oblong ones laid along the layer's routing direction. They keep 0.42 um from other metal of their layer (MFil.c) and from each other (MFil.b), and 0.6 um from each other on Metal5, whose free area over the memories would otherwise take it past 50%. TopMetal1 shapes are 10 and 5 um squares (TM1Fil.a, TM1Fil.a1), 3 um from other TopMetal1 (TM1Fil.c) and 5 um from each other. Activ shapes are 5, 3, 2 and 1 um squares 0.42 um apart (AFil.a, AFil.a1, AFil.b).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - keep-out
     - um
     - derivation
   * - die edge, every layer
     - 3.0
     - An abutted copy's pins and wires reach the shared edge, so its metal lies at 0 um. TopMetal1 fill needs 3.0 um to it (TM1Fil.c) and Metal fill 0.42 um (MFil.c); fill of both copies then lies at least 6 um apart, against 3.0 and 0.42 um (TM1Fil.b, MFil.b). A chip cell placed against the north or south edge reaches 0.22 um across it on Metal1 and 0.39 um with its NWell, which needs 0.64 um for Metal fill and 1.39 um for Activ fill (AFil.d). The largest, 3.0 um, holds for every layer.
   * - pins, on their own layer
     - 3.0
     - The east and west pins (Metal3) and south pins (Metal4) reach 0.72 um into the die, the north supply pins (TopMetal1) 10 um. A 3 um margin beyond each pin leaves the chip's wire onto it room to be wider than the pin, and holds TM1Fil.c at the supply pins.
   * - clock and critical wires, their layer and the layer above
     - 1.0
     - Timing, see run F5 to F8: wires of the clock nets and of every net whose driver has less than 0.5 ns of setup slack at the slow corner on release 1.1's parasitics (10,349 nets, 5,945 of them by slack).
   * - Activ fill, from every cell and macro
     - 1.1
     - Measured from the drawn extent of each placed cell and memory in the stream, which holds the NWell that reaches 0.39 um past a cell's outline and 0.23 um past a memory's. AFil.c (1.1 um to GatPoly and Cont) is the largest spacing to a device layer; AFil.d (1.0 um to NWell) and AFil.c1 (0.42 um to Activ) are then met. No Activ fill lies over any cell, filler cells included.

The keep-outs are drawn as shapes of a scratch supply net, which ``density_fill`` steers around, and the net is deleted before the database is written. A measurement of the final GDS (in the build folder, not kept) found the nearest fill 3.00 um from the die edge on every metal layer and 3.68 um for Activ, no fill narrower than 1 um (5 um on TopMetal1), none longer than 5 um (10 um on TopMetal1), no two fill shapes closer than 0.42 um (3 um on TopMetal1), and every DEF coordinate on the 5 nm grid.

Runs
----

Density figures marked "estimate" add the fill area of the DEF to the drawn area that ``scripts/density_report.py`` measured on release 1.1's GDS, on the kit deck's 40 windows (800 um, stepped by 400 um, with an extra column and row flush with the east and north edges). The other figures come from ``scripts/density_report.py`` on the filled GDS, which is a figure for the record, not a check, and from the kit's density deck. Timing is the stage report's, on the flow's extraction at sign-off's RC corners, with ``scan_en`` free. Release 1.1 has +0.259 ns setup at slow and +0.047 ns hold at fast there, with the ``clk`` insertion at slow from 2.410 to 2.840 ns (mean 2.709).

F1, release 1.0's database. Squares of 5, 2 and 1 um, 1.2 um apart and 0.6 um from other metal, gave Metal2 14.4% of fill, so about 29% in all (estimate), under the 35% of M2.j. The grid of squares leaves the channels between routes empty.

F2, release 1.0's database. Ten sizes with oblong shapes along the routing direction, all spacings at the rule minimum of 0.42 um, gave (estimate) Metal2 39.9%, Metal3 40.4%, Metal4 45.6% and Metal5 52.9%, with one Metal5 window at 62.0%. Metal5 fill was spaced out to 1.5 um.

F3, release 1.1's database, 21 s. Every density rule passed with room (estimate: Metal1 46.2%, Metal2 39.6%, Metal3 40.0%, Metal4 45.2%, Metal5 43.9%, TopMetal1 46.2%), but timing fell: setup at slow from +0.259 to +0.035 ns, hold at fast from +0.047 to +0.023 ns, and the ``clk`` insertion at slow rose to 2.524 to 2.972 ns (mean 2.848), 28 ps inside the 3.0 ns limit. The flow's extraction counts fill as grounded metal, and the SPEF files stay the same size, since the fill's capacitance goes into the nets' ground capacitance.

F4. More space to other metal on Metal1 to Metal5 (0.8 and 1.2 um) gave setup +0.140 and +0.177 ns, but Metal2 fell to 31.4% and 27.0% (estimate), under 35%.

F5, one layer filled at a time, as F3:

.. list-table::
   :header-rows: 1

   * - layer filled
     - setup slow (ns)
     - hold fast (ns)
     - ``clk`` insertion mean, slow (ns)
   * - none (release 1.1)
     - +0.259
     - +0.047
     - 2.709
   * - Metal1
     - +0.254
     - +0.045
     - 2.709
   * - Metal2
     - +0.242
     - +0.045
     - 2.711
   * - Metal3
     - +0.236
     - +0.045
     - 2.720
   * - Metal4
     - +0.185
     - +0.045
     - 2.748
   * - Metal5
     - +0.238
     - +0.043
     - 2.749
   * - TopMetal1
     - +0.235
     - +0.046
     - 2.739

F6. Keep-outs drawn as routing obstructions (``dbObstruction``) changed nothing: ``density_fill`` does not read them. They are now shapes of a scratch special net, which it does read.

F7, a 1 um keep-out around the clock wires only. On the layer below, the same layer and the layer above, the insertion came back to 2.714 ns and hold to +0.047 ns, setup reached +0.090 ns, but Metal3 fell to 35.26% (estimate). On the same layer and the layer above only: insertion 2.734 ns, hold +0.049 ns, setup +0.080 ns, Metal2 37.3% and Metal3 37.4%. Keeping only the same layer clear took 0.047 ns off F3's insertion, only the layer above 0.079 ns.

F8, clock wires and critical nets, 1 um on the same layer and the layer above, Metal5 fill 0.6 um apart. With a slack bound of 0.4 ns (1,098 nets) setup was +0.096 ns. At 0.6 ns (11,857 nets) it was +0.247 ns but Metal3 fell to 33.2% and Metal4 to 34.9%. At 0.5 ns (5,945 nets) setup is +0.205 ns with Metal2 and Metal3 at 36.9% and 36.8%; keeping the layer below clear as well took Metal3 to 34.2%. This setting was taken.

F9, ``make release12-fill``, the release layout, 45 s. The kit's density deck (``run_drc.py --density_only --density_thr=4``, unchanged) ran on its GDS in 21 minutes and flagged one rule, TM2.c:

.. code-block:: text

   Activ      Density % = 37.13%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.79%  [Min = 15.00%]
   Metal1     Density % = 46.21%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.87%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.81%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 39.85%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 44.75%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 34.78%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM2.c'}

Density before (release 1.1) and after (F9), global and the range over the 40 windows, from ``scripts/density_report.py``; the global figures equal the deck's to 0.01 point:

.. list-table::
   :header-rows: 1

   * - layer
     - rules: global, window
     - release 1.1 global
     - release 1.1 windows
     - F9 global
     - F9 windows
   * - Activ
     - 35 to 55%, 25 to 65%
     - 34.33
     - 33.00 to 37.04
     - 37.13
     - 36.63 to 39.49
   * - GatPoly
     - at least 15%
     - 21.79
     - 20.49 to 23.47
     - 21.79
     - 20.49 to 23.47
   * - Metal1
     - 35 to 60%, 25 to 75%
     - 29.14
     - 28.21 to 30.24
     - 46.21
     - 45.14 to 47.58
   * - Metal2
     - 35 to 60%, 25 to 75%
     - 14.44
     - 8.41 to 16.64
     - 36.87
     - 33.09 to 38.96
   * - Metal3
     - 35 to 60%, 25 to 75%
     - 16.88
     - 9.34 to 21.49
     - 36.81
     - 31.73 to 39.85
   * - Metal4
     - 35 to 60%, 25 to 75%
     - 16.67
     - 7.83 to 19.42
     - 39.85
     - 30.56 to 45.82
   * - Metal5
     - 35 to 60%, 25 to 75%
     - 13.28
     - 6.29 to 18.99
     - 44.75
     - 30.15 to 52.89
   * - TopMetal1
     - 25 to 70%
     - 14.29
     - 13.75 to 15.00
     - 34.78
     - 29.07 to 38.15
   * - TopMetal2
     - at least 25%
     - 0.00
     - 
     - 0.00
     - 

Metal2 and Metal3 pass with under 2 points to spare globally. Without the timing keep-outs both reach 40% (F3), at the cost in setup, hold and insertion delay shown above.

Fill shapes of F9: 137,604 on Metal1, 226,002 on Metal2, 172,421 on Metal3, 165,603 on Metal4, 160,595 on Metal5, 20,529 on TopMetal1 (882,754 in the database), and 23,507 Activ squares in the GDS (5,732 of 5 um, 2,144 of 3 um, 4,238 of 2 um, 11,393 of 1 um; 190,941 um2, 2.80% of the die). A first Activ run took the extent of every cell of the stream as a keep-out, vias included, and gave 2.20%; only the cells that the DEF places are now kept out.

Timing of F9 against release 1.1, from the stage reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - F9
   * - setup, slow (ns)
     - +0.259
     - +0.205
   * - hold, slow (ns)
     - +0.230
     - +0.243
   * - setup, fast (ns)
     - +2.986
     - +3.028
   * - hold, fast (ns)
     - +0.047
     - +0.049
   * - ``clk`` insertion, slow (ns)
     - 2.410 to 2.840
     - 2.433 to 2.866
   * - ``clk`` skew, slow (ns)
     - 0.430
     - 0.433
   * - ``axi_clk`` insertion, slow (ns)
     - 2.608 to 2.664
     - 2.610 to 2.666

Checks on the filled layout
---------------------------

The stage's ``drt::check_drc`` and ``check_antennas`` on the filled database report no violation. Sign-off's routing check on the filled DEF (a scratch copy of the release 1.1 configuration pointing at it, ``--only routing``, 637 s) passed all six items: 0 router violations, 0 shorts, 0 opens of 175,484 signal nets, nothing outside the die and no net above its top layer.

Sign-off's DRC on the filled GDS, with the same scratch configuration, ``[decks] density = true`` and ``extra_rules = false`` (``--only drc``, 2,088 s), held the GDS to the database and ran the kit's 590 main rules and its density rules. The one marker is TopMetal2's global density, which the chip's fill must meet:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2088 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1650.96, 1031.94) in lqg_slice
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Its other items passed: no shape of the database is missing from the GDS and no cell differs, so the fill cell of the DEF and the Activ squares in the top cell are taken as added fill. The fill rules of the main deck (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, MFil.a2, MFil.c, TM1Fil.a1, TM1Fil.c) gave no marker.

Not run here: LVS with the fill, sign-off's timing on the filled layout, the kit's extra DRC rules (the fill's own width and spacing were only measured, above), and the abutted strip across two copies.

Pictures
--------

``fill.png`` (``make runs/fill.png``) is a 60 x 40 um crop at x 1,590 to 1,650 um and y 1,830 to 1,870 um, the east end of bank 1 and the logic beside it, drawn from the DEF by ``flow/image_crop.tcl`` with fill shown. The squares and oblongs are the fill of each metal layer; the DEF has no Activ, so the Activ fill is not in it. ``fill_layout.png`` (``make runs/fill_layout.png``) is the whole die drawn the same way, where the fill reads as texture only.
