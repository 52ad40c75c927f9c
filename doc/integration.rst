Integration notes
=================

``lqg_slice`` is placed eight times in a row, abutted east to west, with no routing between copies. Each copy's east slope and command pins lie at the same offsets, order and layer (Metal3) as its west pins, so the east pins of one copy touch the west pins of the next. The west pins of the first copy and the east pins of the last are the row's ends.

Clocks
------

Every copy takes ``clk`` (8 ns) and ``axi_clk`` (16 ns) on its south edge. ``axi_clk`` is divided on the chip from the source of ``clk``, and its rising edges must coincide with every second rising edge of ``clk``. The copy times the crossing between the two clocks as synchronous, so the chip must hold the skew between the ``clk`` and ``axi_clk`` pins of each copy within 0.20 ns, either sign. The view writer has no check between two clock pins, so the Liberty views do not carry this limit, and the chip's clock tree must be held to it from these notes.

Each copy's clock tree has an insertion delay of 2.2 to 3.0 ns from its clock pins at the slow corner, with at most 0.6 ns of skew, so that neighbours agree on the arrival at their port registers. Run 7 gives 2.29 to 2.65 ns on ``clk`` (skew 0.36 ns) and 2.57 to 2.62 ns on ``axi_clk``. At the fast corner the same trees give 1.01 to 1.22 and 1.11 to 1.13 ns, since every copy is equally faster there. The chip's clock tree should deliver ``clk`` to all eight copies with a skew that keeps the abutted port paths inside their budgets (2.8 ns input and output delay on either side of the boundary, minimum 0).

Views
-----

``make views`` writes the hand-off views of the routed macro into ``build/views/``: the LEF abstract ``lqg_slice.lef`` and one Liberty view for each corner (``lqg_slice_slow_1p08V_125C.lib``, ``lqg_slice_typ_1p20V_25C.lib`` and ``lqg_slice_fast_1p32V_m40C.lib``). The abstract has the stream pins on Metal3 at the west and east edges, the AXI4-Lite, clock, reset and scan pins on Metal4 at the south edge, and ``VDD`` and ``VSS`` on TopMetal1 at the north edge. It obstructs Metal1 to Metal5 and TopMetal1 over the whole die.

Each view is written in a session of its own with only its corner's libraries loaded, from the functional constraints without their driving cell, with the routed parasitics and the 5% early and late derates. The chip must time the macro instances with unit derate, because the derates are already in the arcs. The views cover the functional mode only, so ``scan_en`` and ``test_mode`` carry no arcs.

``make pair-check`` times two abutted copies flat (each copy's routed netlist with its own parasitics) and from the views, at the slow and fast corners, with one copy's port budgets at the pair's boundary. The worst slack through every pin of both copies and every port of the pair must agree within 100 ps. ``make pin-check`` checks that every east stream pin lies on its west partner's layer, width and offset, in the same order.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 pins on the north edge. The chip joins them from its north supply trunk. The copy uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 is free for the chip. The copy's own static drop, fed at the north pins only, is 1.80% on ``VDD`` and 1.49% on ``VSS`` (second full sign-off run in ``runs/signoff.rst``). The chip's drop from its pads to the north pins adds to it, so it must stay under 1.2% on ``VDD`` and 1.5% on ``VSS`` to keep the 3% per rail.

Bring-up
--------

1. Release ``rst_n`` and ``axi_rst_n`` (each at least its minimum length, 4 ``clk`` cycles and 2 ``axi_clk`` cycles).
2. Write the coefficient banks, the gain memory and the initial states and command history over AXI4-Lite, each 64-bit word as its low half then its high half.
3. Set ``CTRL.ENABLE`` and wait for ``STATUS.READY``.
4. Send frames. Frames whose last slopes lie at least 128 cycles apart are processed.

To change states, clear ``CTRL.ENABLE``, wait for ``STATUS.ENABLED`` to fall, write the states and enable again. Gains can be written at any time and take effect at the next turnaround.

Row behaviour
-------------

The head of the row is whichever enabled copy sees no command beat flagged first on its west pins in cycle 13 of its frame. A copy that is disabled, dropped a frame or is in reset passes the upstream stream on unchanged and adds nothing. A copy whose upstream stream breaks off gives up after a gap of 8 cycles, counts the frame in ``LATE`` and sends its own beats, and the copies east of it append to those beats as usual.
