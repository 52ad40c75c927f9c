Density of the unfilled layout
==============================

The flow draws no metal or active fill, and sign-off's DRC leaves the density rules out. The kit's own density check was run once on the merged GDS, to give the chip team the figures that its fill must reach and the limits that it must keep. The deck is the kit's density deck, unchanged, through its runner::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=6_final.gds --density_only --density_thr=4 --run_dir=DIR

The GDS has no boundary layer, so the deck takes the layout's extent (3,301.92 by 2,063.88 um) as the chip and steps 800 um windows by 400 um (40 windows). The run was made on run 7's GDS and took 46 minutes at 2.7 GB. Run 7 and the release layout (run 9) have the same placement and grid and differ in the clock chain and the hold cells.

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - rule on the whole layout
     - 800 um windows
   * - Activ
     - 34.29%
     - at least 35%: fails; at most 55%: passes
     - 33.0 to 37.0%: pass (25 to 65%)
   * - GatPoly
     - 21.80%
     - at least 15%: passes
     - 
   * - Metal1
     - 29.09%
     - at least 35%: fails; at most 60%: passes
     - 28.2 to 30.2%: pass (25 to 75%)
   * - Metal2
     - 14.46%
     - at least 35%: fails
     - 8.4 to 16.7%: all 40 under 25%
   * - Metal3
     - 16.79%
     - at least 35%: fails
     - 9.3 to 21.5%: all 40 under 25%
   * - Metal4
     - 16.61%
     - at least 35%: fails
     - 7.8 to 19.3%: all 40 under 25%
   * - Metal5
     - 13.34%
     - at least 35%: fails
     - 6.5 to 18.7%: all 40 under 25%
   * - TopMetal1
     - 14.29%
     - at least 25%: fails; at most 70%: passes
     - 
   * - TopMetal2
     - 0.00%
     - at least 25%: fails
     - 

Every failure is a minimum-density rule, which fill is meant to meet, and every maximum-density rule passes with a wide margin. The deck reports windows only where a rule fails; the window ranges of the passing rules come from a separate count on the same grid, which is no part of the kit's check. The kit's fill script (``filler.py``) fills only inside a seal ring, which the macro has none of, and on a copy of the full GDS it ran out of memory after 15 minutes at 25 GB, so no filled copy was checked.
