Density of the unfilled layout
==============================

The flow draws no metal or active fill, and sign-off's DRC leaves the density rules out. The kit's own density check was run once on the merged GDS, to give the chip team the figures that its fill must reach and the limits that it must keep. The deck is the kit's density deck, unchanged, through its runner::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=6_final.gds --density_only --density_thr=4 --run_dir=DIR

The GDS has no boundary layer, so the deck takes the layout's extent (3,301.92 by 2,063.88 um) as the chip and steps 800 um windows by 400 um (40 windows). The check was run on the GDS of run 9, the release layout (54 minutes, 2.7 GB, with a sign-off run beside it), and once before on run 7's, which gave the same failing rules with global figures within 0.1 point.

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - rule on the whole layout
     - 800 um windows
   * - Activ
     - 34.32%
     - at least 35%: fails; at most 55%: passes
     - 25 to 65%: no window fails (33.0 to 37.0% on run 7)
   * - GatPoly
     - 21.81%
     - at least 15%: passes
     - 
   * - Metal1
     - 29.11%
     - at least 35%: fails; at most 60%: passes
     - 25 to 75%: no window fails (28.2 to 30.2% on run 7)
   * - Metal2
     - 14.41%
     - at least 35%: fails; at most 60%: passes
     - at least 25%: all 40 fail (8.4 to 16.7% on run 7)
   * - Metal3
     - 16.83%
     - at least 35%: fails; at most 60%: passes
     - at least 25%: all 40 fail (9.3 to 21.5% on run 7)
   * - Metal4
     - 16.61%
     - at least 35%: fails; at most 60%: passes
     - at least 25%: all 40 fail (7.8 to 19.3% on run 7)
   * - Metal5
     - 13.25%
     - at least 35%: fails; at most 60%: passes
     - at least 25%: all 40 fail (6.5 to 18.7% on run 7)
   * - TopMetal1
     - 14.29%
     - at least 25%: fails; at most 70%: passes
     - 
   * - TopMetal2
     - 0.00%
     - at least 25%: fails; at most 70%: passes
     - 

The violated rules are AFil.g, M1.j, M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c.

Every failure is a minimum-density rule, which fill is meant to meet, and every maximum-density rule passes with a wide margin. The deck reports windows only where a rule fails; the window ranges in parentheses come from a separate count on run 7's GDS on the same grid, which is no part of the kit's check. The kit's fill script (``filler.py``) fills only inside a seal ring, which the macro has none of, and on a copy of the full GDS it ran out of memory after 15 minutes at 25 GB, so no filled copy was checked.
