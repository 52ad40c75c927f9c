Integration notes
=================

``lqg_slice`` is placed eight times in a row, abutted east to west, with no routing between copies. Each copy's east slope and command pins lie at the same offsets, order and layer (Metal3) as its west pins, so the east pins of one copy touch the west pins of the next. The figures below come from the sign-off run recorded in ``runs/signoff.rst`` and the layout of the same commit.

Hand-off set
------------

``make handoff`` builds every file of the set from a clean checkout into ``build/handoff/`` and writes ``MANIFEST.txt`` there, with the size and SHA-256 checksum of each file and the commit that it was built from. None of these files is committed.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - contents
   * - ``rtl/*.sv``
     - the frozen RTL, one module per file
   * - ``lqg_slice.v``
     - gate-level netlist of the routed macro without supply pins; it lists every instance, filler and antenna cells included
   * - ``lqg_slice_power.v``
     - the same netlist with ``VDD`` and ``VSS`` connected on every cell and memory, for the chip's LVS
   * - ``lqg_slice.gds``
     - merged layout with the kit's cell and memory layouts
   * - ``lqg_slice.lef``
     - abstract: pins, size and obstructions
   * - ``lqg_slice_slow_1p08V_125C.lib``, ``lqg_slice_typ_1p20V_25C.lib``, ``lqg_slice_fast_1p32V_m40C.lib``
     - Liberty views of the functional mode, one for each corner
   * - ``lqg_slice_slow_1p08V_125C.spef``, ``lqg_slice_typ_1p20V_25C.spef``, ``lqg_slice_fast_1p32V_m40C.spef``
     - parasitics of the routed macro at max RC, nominal and min RC, as sign-off extracts them
   * - ``lqg_slice_func.sdc``, ``lqg_slice_shift.sdc``
     - constraints of each mode as read on the routed macro, with every port budget's reference pin written out
   * - ``constraints/*.sdc``
     - the committed constraints; they source the sign-off command's helper for the port budgets, so outside this machine the written SDC above stands in for them

The views and the SPEF files belong together: a chip timing run that reads the netlist and SPEF of one copy (flat timing) must use the same corner's SPEF as its libraries.

Release 1.1
-----------

Release 1.1 adds the read-only register ``SATURATED`` (interface document, *Saturated commands*) by a functional ECO on the routed database of release 1.0. ``make eco1-handoff`` builds its set into ``build/eco1/handoff/``, with the same file names and its own ``MANIFEST.txt``. From release 1.0 to release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - change
   * - ``rtl/*.sv``
     - ``csr.sv``, ``kalman_lane.sv``, ``kalman_mem.sv`` and ``lqg_slice.sv`` change; the other eleven modules are those of release 1.0
   * - ``lqg_slice.v``, ``lqg_slice_power.v``
     - new cells, removed cells and new connections of the ECO
   * - ``lqg_slice.gds``
     - new cells, fill and wires; the die, the pins and every cell of release 1.0 that the ECO kept stand where they stood
   * - ``lqg_slice.lef``
     - identical, byte for byte: both manifests give it the same size and checksum (both sets built in clean checkouts of ``d67404a`` and of ``e8f057b``, ``runs/signoff.rst``)
   * - Liberty views, SPEF
     - rebuilt from the ECO's layout, and different files; the arcs were not compared one by one, and the pair check on the views of release 1.1 gives the same worst differences as on those of release 1.0 (10.8 ps at slow, 5.7 ps at fast)
   * - ``lqg_slice_func.sdc``, ``lqg_slice_shift.sdc``
     - identical, byte for byte
   * - ``constraints/*.sdc``
     - identical, byte for byte

The ports, the pin shapes and their order, the outline, the place of every kept cell and the clock tree of release 1.0 are held by the ECO and checked by sign-off's ``frozen`` check. The 39 new flops hang on leaf nets of the ``clk`` tree that had room under the fanout limit, and no tree cell was added, moved or resized. They are scan flops, stitched into the ``clk`` chains at the nearest flop, so the lengths of those chains change (see the table under Scan). ``make eco1-checks`` shifts every chain of the ECO's layout.

Release 1.2
-----------

Release 1.2 adds fill to the routed layout of release 1.1 and times and models the test mode, with no change to the logic: every cell, connection and wire of release 1.1 stays, and sign-off's ``frozen`` check holds the ports, netlist, clock tree, placement, pins, pin order and outline to release 1.1's layout. ``make release12-handoff`` builds its set into ``build/release12/handoff/``, with the file names of release 1.1, the views of the shift mode, and its own ``MANIFEST.txt``. From release 1.1 to release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - change
   * - ``rtl/*.sv``
     - identical to release 1.1's
   * - ``lqg_slice.v``, ``lqg_slice_power.v``
     - identical to release 1.1's, byte for byte (same checksum in both manifests), since fill belongs to no net and adds no instance
   * - ``lqg_slice.gds``
     - metal fill on Metal1 to Metal5 and TopMetal1 (datatype 22, in the cell ``lqg_slice_DEF_FILL``) and Activ fill (1/22, in the top cell); every other shape is release 1.1's
   * - ``lqg_slice.lef``
     - identical to release 1.1's, byte for byte: the abstract already obstructs Metal1 to TopMetal1 over the whole die, and fill changes no pin, so the abstract written from the filled layout is the same file
   * - ``lqg_slice_slow_1p08V_125C.lib``, ``lqg_slice_typ_1p20V_25C.lib``, ``lqg_slice_fast_1p32V_m40C.lib``
     - functional views, rewritten from the filled layout's parasitics
   * - ``lqg_slice_shift_slow_1p08V_125C.lib``, ``lqg_slice_shift_typ_1p20V_25C.lib``, ``lqg_slice_shift_fast_1p32V_m40C.lib``
     - new: views of the shift mode, with ``scan_en`` timed (see *Views and the abutted pair*)
   * - SPEF
     - extracted from the filled layout by the flow, which counts the fill as grounded metal (see *Metal fill and density*)
   * - ``lqg_slice_func.sdc``
     - identical to release 1.1's
   * - ``lqg_slice_shift.sdc``
     - written from ``constraints/test.sdc``; it differs from release 1.1's by the missing case analysis on ``scan_en`` alone
   * - ``constraints/*.sdc``
     - ``test.sdc`` added; the others are identical

Release 2.0, the 133 MHz grade
------------------------------

Release 2.0 is the same slice closed with ``clk`` at 7.5 ns and ``axi_clk`` at 15 ns. Its function, ports, register map, latencies in cycles, outline and pins are release 1.2's, so it drops into the same row, but a row runs at one clock, so every copy of a row clocked at 7.5 ns must be of this grade. ``make grade133-handoff`` builds its set into ``build/grade133/handoff/``, with the file names of release 1.2 and its own ``MANIFEST.txt``. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - item
     - release 2.0 against release 1.2
   * - clocks
     - ``clk`` 7.5 ns and ``axi_clk`` 15 ns, divided from it as before; the 0.20 ns limit on the skew between the two pins of each copy holds unchanged, and so do the port budgets in nanoseconds (2.8 ns on the stream ports, 7.2 ns on AXI4-Lite, 16 ns on every port in test at 40 ns)
   * - insertion delay at slow (hand-off SPEF)
     - ``clk`` 2.374 to 2.772 ns, mean 2.663 ns, skew 0.398 ns; ``axi_clk`` 2.618 to 2.676 ns, mean 2.634 ns, skew 0.058 ns. The earliest ``clk`` sinks are the memories (2.374 to 2.489 ns), which lead their read registers by 0.25 ns inside the macro.
   * - insertion delay at fast
     - ``clk`` 1.059 to 1.297 ns, mean 1.203 ns, skew 0.238 ns; ``axi_clk`` 1.081 to 1.110 ns, mean 1.090 ns, skew 0.029 ns
   * - ``lqg_slice.lef``
     - the size, every pin and the obstructions of release 1.2; the file differs in the pins' antenna figures, which follow the new routing, so the chip's antenna check must read this abstract
   * - ``lqg_slice.v``, ``lqg_slice_power.v``, ``lqg_slice.gds``, SPEF
     - new: a new synthesis and layout
   * - Liberty views
     - both modes at slow, typical and fast, written from the grade's layout; the functional views carry the constraints at 7.5 ns
   * - ``lqg_slice_func.sdc``
     - written from ``constraints/func_133.sdc``
   * - ``constraints/*.sdc``
     - ``func_133.sdc``, ``test.sdc`` and ``common.sdc``; ``func.sdc`` and ``shift.sdc`` of the 8 ns releases are left out
   * - ``rtl/*.sv``
     - identical to release 1.2's
   * - abutted pair
     - views against flat timing within 17.8 ps at slow, 10.5 ps at fast and 11.8 ps at typical in both modes; stream paths between two copies keep 1.881 ns of setup at slow and 0.401 ns of hold at fast
   * - supply
     - 186.8 mW in the bench's workload at 7.5 ns; static drop 1.79% on ``VDD`` and 1.44% on ``VSS``, fed at the north pins only, within the 3% limit that the chip shares between its levels

Release 2.0.1 hands off the grade again, built from a clean checkout of ``70eb86e`` with a manifest that names that commit. Nothing changes for the chip. Of the 33 files, 32 equal release 2.0's byte for byte, and the GDS holds the same layout and differs only in the time stamps of its headers. What release 2.0.1 adds is that sign-off now judges the grade's function at 7.5 ns with its bench, gate-level, coverage and mutant checks.


Release 2.1, the grade with spare cells
---------------------------------------

Release 2.1 is the 133 MHz grade laid out again with 155 clusters of spare cells, so that a logic fix found after the chip's masks are made can be made in the macro's metal and vias alone. Its function, ports, register map, latencies, outline and pins are those of release 2.0.1, and a copy of either drops into the same row. ``make release21-handoff`` builds its set into ``build/release21/handoff/``, with the file names of release 2.0.1, the spare list ``lqg_slice_spares.csv`` and its own ``MANIFEST.txt``. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - item
     - release 2.1 against release 2.0.1
   * - ``lqg_slice.lef``
     - the size, every pin and the obstructions of release 1.2, as before (``make pin-check`` against release 1.2's abstract)
   * - ``lqg_slice.v``, ``lqg_slice_power.v``, ``lqg_slice.gds``, SPEF, Liberty views
     - new: a new layout. The netlists hold the 3,007 spare cells with the function's cells, and the GDS draws them
   * - ``lqg_slice.gds``
     - written with the time stamps of its library and structure headers at zero, so two builds of one layout give one checksum
   * - ``lqg_slice_spares.csv``
     - new: one row a spare cell, with its instance, cell, place (lower left corner, um), orientation and the net on each pin
   * - scan chains
     - 0 to 14 on ``clk`` with 1,495 to 1,497 flops each, 15 on ``axi_clk`` with 312, the spare flops included
   * - clock sinks
     - ``clk`` 22,439 (155 spare flops more), ``axi_clk`` 312 (31 more), and 155 spare clock gates on ``clk`` and 31 on ``axi_clk``
   * - insertion delay at slow (hand-off SPEF)
     - ``clk`` 2.361 to 2.736 ns, skew 0.375 ns (release 2.0.1: 2.374 to 2.772 ns, 0.398 ns); ``axi_clk`` 2.713 to 2.851 ns, skew 0.138 ns (2.618 to 2.676 ns, 0.058 ns): the ``axi_clk`` tree reaches the host band's 31 spare flops and gates and lands about 0.1 ns later. The pins' skew limit between ``clk`` and ``axi_clk`` stands as before
   * - ``rtl/*.sv``, constraints
     - identical to release 2.0.1's

The spares are named by a common prefix, ``spare_``. A cluster's cells are ``spare_cNNN_ROLE``, and its two ties drive ``spare_cNNN_lo`` and ``spare_cNNN_hi``. Every logic input of a cluster is on ``spare_cNNN_lo``, and every logic output is open. Each cluster holds two each of nand2, nor2, inv and buf_2 cells and of the dlygate4sd3 delay cell, one each of a21oi, a22oi, o21ai, mux2 and xnor2, a scan flop (``spare_cNNN_flop_clk``) and a clock gate (``spare_cNNN_gate_clk``) on ``clk``. The 31 clusters within two columns of the south channel's centre line, from the south edge to past the gain memory, by the host interface and the registers, also hold a scan flop and a clock gate on ``axi_clk`` (``spare_cNNN_flop_axi_clk``, ``spare_cNNN_gate_axi_clk``). Each spare flop has its clock on its domain's tree, its reset on the domain's reset, its scan enable on ``scan_en`` and its place in a scan chain, and only its data input is tied low. Each spare clock gate has its clock on its clock's tree, its enable tied low and its test enable on ``scan_en``, and it can clock at most eight registers near it, since it hangs at a leaf of the tree. Every register of the macro has a spare of each type within 200 um, Manhattan, and a spare flop and clock gate of its own clock within that distance; the registers of the AXI slave and of the registers unit have both an ``axi_clk`` and a ``clk`` flop and gate within it.

A chip flow must keep the spares: they are marked dont_touch in the macro's database, and a chip tool that reads the netlist must not remove cells whose outputs are open. A fix is made on the macro's final database: the fix script clears dont_touch on the spares it takes and on their tie net, cuts the chosen inputs from ``spare_cNNN_lo``, joins them and the outputs to the nets of the fix and routes only the touched nets, under sign-off's ``frozen`` check with the base layers kept. The chip then takes a new GDS that differs in metal and via layers alone, with new views, SPEF and netlists. The spare list says which cells a fix has used, since a used spare's pins are no longer on its cluster's tie.

Ends of the row
---------------

The first copy's west inputs and the last copy's east outputs are the row's ends.

* The first copy's ``slope_in_*`` inputs take the front end's slope stream, and its ``cmd_in_valid`` must be held at 0 (``cmd_in_first``, ``cmd_in_last`` and ``cmd_in_data`` may be tied to 0). That copy then heads the command stream in every frame.
* Every west input of the first copy must meet the same budget as an abutted neighbour gives: valid from 2.8 ns after the mean clock arrival at most, and held until the mean arrival of the next edge (minimum delay 0), on ``clk``.
* The last copy's ``slope_out_*`` and ``cmd_out_*`` outputs carry the forwarded slopes and the row's whole command stream, valid 2.8 ns before the next ``clk`` edge at the mean arrival. Each output drives 10 fF in the constraints; a longer route to the consumer needs its own buffer next to the pins.

Clocks
------

Every copy takes ``clk`` (8 ns) and ``axi_clk`` (16 ns) on its south edge. ``axi_clk`` is divided on the chip from the source of ``clk``, and its rising edges must coincide with every second rising edge of ``clk`` at the copy's pins. Either phase of the divider serves the copy, since it times every crossing against the nearest edges of the two clocks, but the AXI4-Lite interconnect that drives the copy's host ports must run on the same ``axi_clk`` and phase. The copy times the crossing between the two clocks as synchronous. The chip must therefore hold the skew between the ``clk`` and ``axi_clk`` pins of each copy within 0.20 ns, either sign. This limit is in the constraints of the copy as extra uncertainty on every crossing path, but the Liberty views can't carry a check between two clock pins, so the chip's clock tree must be held to it from these notes alone.

Each copy's tree starts with a delay chain at each clock pin and is balanced below it. Insertion delay and skew at the register and memory clock pins, from ``make check-clock`` on the hand-off SPEF of each corner (slow with max RC, fast with min RC, extracted as sign-off extracts them). On sign-off's own extraction of the same layout every figure lies within 16 ps of these (``runs/corners.rst``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
   * - ``clk``
     - slow
     - 2.402
     - 2.706
     - 2.834
     - 0.432
   * - ``axi_clk``
     - slow
     - 2.608
     - 2.630
     - 2.664
     - 0.056
   * - ``clk``
     - fast
     - 1.053
     - 1.201
     - 1.305
     - 0.252
   * - ``axi_clk``
     - fast
     - 1.106
     - 1.119
     - 1.127
     - 0.021

The specification's window of 2.2 to 3.0 ns, with at most 0.6 ns of skew, is a slow-corner target, so that neighbours agree on the arrival at their port registers. At the fast corner every copy is equally faster. The Liberty views carry these latencies in their arcs. The chip's tree should deliver ``clk`` to the eight copies with a skew that keeps the abutted port paths inside their budgets (2.8 ns input and output delay on either side of each boundary, minimum 0); two copies timed flat have 0.365 ns of hold slack at the boundary at the fast corner with no skew between them.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 pins on the north edge, and the chip joins them from its north supply trunk. The copy uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 is free for the chip over the whole copy. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die, so the chip routes nothing through the copy on those layers, and reaches its pins only from outside the edge.

The copy's own static drop, fed at the north pins only, is 1.79% on ``VDD`` and 1.48% on ``VSS`` at 175.7 mW (sign-off's workload run). The chip's drop from its pads to the north pins adds to it, so the chip's share is at most 1.2% on ``VDD`` and 1.5% on ``VSS`` to keep the 3% per rail.

Scan
----

Scan is full: every flop is a scan flop and every clock gate has its test enable on ``scan_en``. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain and stitched by location:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each, release 1.0
     - flops in each, release 1.1
   * - 0 to 14
     - ``clk``
     - 1,482 or 1,483 (22,235 in all)
     - 1,482 or 1,483, except chains 4 and 6 with 1,485 and chain 7 with 1,516 (22,274 in all)
   * - 15
     - ``axi_clk``
     - 281
     - 281

A test holds ``test_mode`` at 1 throughout, with both clocks at 25 MHz (40 ns). A pattern is shifted in with ``scan_en`` at 1 and captured by one clock pulse with ``scan_en`` at 0 (the specification's *Test mode*). ``test_mode`` bypasses the three reset synchronizers (``rst_n`` on ``clk`` and on ``axi_clk``, ``axi_rst_n`` on ``axi_clk``), so ``rst_n`` and ``axi_rst_n`` act directly from the pins and must be held at 1 while shifting. In functional mode both are 0. Releases 1.0 and 1.1 time the shift mode with ``scan_en`` held at 1, which leaves the ``SCE`` pins of the scan flops and clock gates untimed. From release 1.2 the mode ``shift`` times ``scan_en`` from its pin with the 16 ns port budget, so one mode covers shift, capture, the ``scan_en`` tree and the reset bypass (``runs/test_mode.rst``). ``make scan-sim`` shifts a pattern through every chain of the routed netlist.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (host interface) are asserted asynchronously and released through a two-flop synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles

Either may be asserted alone. What each reset clears and what the other domain sees during it is given in the interface document (*Interface of lqg_slice*, Resets). The memories keep their contents through both.

Bring-up
--------

1. Release ``rst_n`` and ``axi_rst_n``, each after at least its minimum length.
2. Write the coefficient banks, the gain memory and the initial states and command history over AXI4-Lite, each 64-bit word as its low half then its high half.
3. Set ``CTRL.ENABLE`` and wait for ``STATUS.READY``.
4. Send frames. Frames whose last slopes lie at least 128 cycles apart are processed.

To change states, clear ``CTRL.ENABLE``, wait for ``STATUS.ENABLED`` to fall, write the states and enable again. Gains can be written at any time and take effect at the next turnaround.

The SRAMs' BIST ports are tied off inside the copy (BIST inputs to 0, ``A_DLY`` to 1, bit masks to ones). Memory test goes through the AXI4-Lite path, which reads and writes every word.

Row behaviour
-------------

The head of the row is whichever enabled copy sees no command beat flagged first on its west pins in cycle 13 of its frame. A copy that is disabled or dropped a frame passes the upstream stream on unchanged and adds nothing. A copy in reset forwards nothing, and after the reset it forwards neither stream until a beat flagged first arrives on it, so the copies east of it see the streams break off. A copy whose upstream stream breaks off gives up after a gap of 8 cycles, counts the frame in ``LATE`` and sends its own beats, and the copies east of it append to those beats as usual.

Views and the abutted pair
--------------------------

Each Liberty view is written in a session of its own with only its corner's libraries loaded, from the functional constraints without their driving cell, with that corner's parasitics and the 5% early and late derates. The chip must time the copies with unit derate, because the derates are already in the arcs. Each view carries the setup and hold arcs of every clocked input, the clock-to-output arcs of every output, the pin capacitances, the transition and capacitance limits, the minimum period and pulse width of both clocks, and the insertion delay of both trees (``max_clock_tree_path`` and ``min_clock_tree_path``). It carries no check between the ``clk`` and ``axi_clk`` pins, so the 0.20 ns limit above must be held from these notes alone. The views of releases 1.0 and 1.1 cover the functional mode only. Release 1.2 adds views of the shift mode (``lqg_slice_shift_*.lib``), written the same way from ``constraints/test.sdc``. They carry the setup and hold arcs of ``scan_in``, ``scan_en`` and both resets, the clock-to-output arcs of ``scan_out`` and every other output, and the clocks' pulse width and insertion delay. The resets' recovery and removal appear as setup and hold arcs, ``test_mode`` has no arc since it is a constant, and the 40 ns test period stands in the written SDC alone, since Liberty has no clock period. A chip timing its functional mode reads the functional views with ``lqg_slice_func.sdc``; a chip timing its scan test, shift and capture alike, reads the shift views with ``lqg_slice_shift.sdc``.

``make pair-check`` times two abutted copies flat (each copy's routed netlist with its own parasitics) and from the views, at the slow and fast corners. The worst difference through every pin of both copies and every port of the pair is 10.8 ps at slow and 5.7 ps at fast, against the limit of 100 ps. ``make release12-pair-check`` does the same on release 1.2's layout for both modes. The worst difference is 13.0 ps at slow and 6.5 ps at fast in ``func``, and 13.6 ps and 6.5 ps in ``shift``, in the release run of ``runs/signoff.rst``. ``make pin-check`` checks that every east stream pin lies on its west partner's layer, width and offset, in the same order.

Metal fill and density
----------------------

Releases 1.0 and 1.1 have no metal or Activ fill. Release 1.2 fills the routed layout: metal on Metal1 to Metal5 and TopMetal1 in the database, from which the GDS is streamed, and Activ in the GDS alone, since the technology LEF has no Activ layer. GatPoly needs no fill, and TopMetal2 stays empty for the chip (``runs/fill.rst``). The kit's density rules run in sign-off of release 1.2. Every rule on a layer that the macro owns passes, on the whole layout and in every 800 um window. The global TopMetal2 minimum of 25% cannot pass inside a macro that leaves the layer to the chip, and the chip's own fill over the macro must meet it.

.. list-table::
   :header-rows: 1

   * - layer
     - rules: whole layout, 800 um windows
     - release 1.1
     - release 1.2
     - windows, release 1.2
   * - Activ
     - 35 to 55%, 25 to 65%
     - 34.33%
     - 37.13%
     - 36.6 to 39.5%
   * - GatPoly
     - at least 15%
     - 21.79%
     - 21.79%
     - 20.5 to 23.5%
   * - Metal1
     - 35 to 60%, 25 to 75%
     - 29.14%
     - 46.21%
     - 45.1 to 47.6%
   * - Metal2
     - 35 to 60%, 25 to 75%
     - 14.44%
     - 36.87%
     - 33.1 to 39.0%
   * - Metal3
     - 35 to 60%, 25 to 75%
     - 16.88%
     - 36.81%
     - 31.7 to 39.9%
   * - Metal4
     - 35 to 60%, 25 to 75%
     - 16.67%
     - 39.85%
     - 30.6 to 45.8%
   * - Metal5
     - 35 to 60%, 25 to 75%
     - 13.28%
     - 44.75%
     - 30.2 to 52.9%
   * - TopMetal1
     - 25 to 70%
     - 14.29%
     - 34.78%
     - 29.1 to 38.2%
   * - TopMetal2
     - 25 to 70%
     - 0%
     - 0%
     - (the chip's)

The figures are those of the kit's density deck on run F9's GDS, which the release run rebuilt byte for byte, with the windows from ``scripts/density_report.py``. Chip fill added over the macro must keep every maximum. Metal2 and Metal3 pass the global minimum by under 2 points, because the fill keeps clear of the clock and critical wires.

The fill keeps out of these places:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - keep-out
     - um
     - reason
   * - every die edge, every layer
     - 3.0
     - an abutted copy's pins and wires reach the common edge, and TopMetal1 fill needs 3.0 um to other TopMetal1, so the fill of two copies lies at least 6 um apart
   * - every pin, on its layer
     - 3.0
     - room for the chip's wire onto the pin, wider than the pin if need be
   * - clock wires and nets with less than 0.5 ns of setup slack, on their layer and the one above
     - 1.0
     - the coupling that fill adds to them
   * - Activ fill from every cell and memory
     - 1.1
     - the kit's Activ fill spacing to GatPoly and contacts, from the drawn cell

``make release12-pair-drc`` runs the kit's main DRC rules on a strip 50 um either side of the boundary between two abutted copies of the filled GDS, and finds no marker there.

Sign-off's extraction does not count fill: it reads the fill as shapes of no net and leaves them out, so its timing of release 1.2 equals that of the layout without fill. The figure that stands in for the fill's effect is the project's own (``runs/fill_timing.rst``, ``make release12-fill-timing``): every fill shape is made a wire of ``VSS`` in a copy of the filled layout, which bounds the fill's capacitance from above, and that copy is extracted and timed as sign-off times. The worst setup slack at slow then falls from +0.346 to +0.210 ns in ``func`` and from +16.687 to +16.597 ns in ``shift``, and hold stays at +0.216 ns or more at slow and +0.042 ns or more at fast. The flow's own extraction counts the fill as grounded metal where it lies near a wire, and the hand-off SPEF files and views come from it, so they include the fill's capacitance. Coupling through floating fill between signal nets is in no figure.

Checks not run on the hand-off views
------------------------------------

The sign-off command checks the routed layout (DRC with the kit's main rules, LVS, antennas, timing, IR drop) and not the hand-off files themselves. The following were not run:

* the kit's DRC and LVS on ``lqg_slice.gds`` inside a chip, and the chip's LVS against ``lqg_slice_power.v``;
* a timing run of the chip with the three views, beyond the two-copy pair check at slow and fast (the typical view is written the same way but not compared);
* any check of the written SDC files beyond reading them back; sign-off times the committed constraints;
* the kit's extra DRC rules on the whole macro (release 1.2 runs its density rules in sign-off, and the strip across two copies passes the extra rules in one run outside the make target);
* LVS of the macro with the chip's own fill over it.
