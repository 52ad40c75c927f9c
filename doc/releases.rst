Releases of lqg_slice
=====================

``lqg_slice`` is hardened once, in release 1.0, from the frozen RTL. Releases 1.1 and 1.2 start from the routed database of the one before, and the later releases are laid out again in the same outline and with the same pins. Release 1.1 adds the ``SATURATED`` register by a functional ECO, release 1.2 adds metal fill and brings the test mode into sign-off, release 2.0 is a 133 MHz grade, release 2.1 adds spare cells, release 2.2 mends five faults of the function, and release 2.3 one more. Each release is signed off on its own configuration with the specification's limits. The README gives the targets of every release side by side, and ``runs/index.rst`` lists the runs behind the figures.

Release 1.0
-----------

Release 1.0 is commit ``debe722``, and it is **signed off**: ``make signoff`` from a clean checkout of it gives SIGNOFF PASS with 30 checks passed and no check failed, and every own check passes (``runs/signoff.rst``); ``make handoff`` builds the hand-off set there. The commits after it change records and documents only, up to release 1.1 (below), which adds its own files and touches release 1.0's bench runner, bench hook and Makefile. In clean checkouts of ``d67404a`` and ``e8f057b`` (release 1.1), ``make signoff`` still gives release 1.0's SIGNOFF PASS, with 31 checks passed: ``record`` compares the committed ``runs/signoff.csv`` and finds every release 1.0 figure unchanged, and the own checks pass (``runs/signoff.rst``, *Release 1.0 after the ECO work*). ``signoff/pending`` holds no row of release 1.0 (its one row belongs to release 1.2). The RTL is frozen at ``07bf234``, the flow is that of ``6a59a4b``, and the layout is run 9 of ``runs/index.rst``, which a clean checkout rebuilds exactly. The figures below come from that clean-checkout run of ``debe722`` and from the own checks on the same layout.

``make handoff`` builds the hand-off set for chip integration in ``build/handoff/``: the frozen RTL, the routed netlist (functional, and with supply connections for LVS), the merged GDS, the LEF abstract, Liberty views at the slow, typical and fast corners, a SPEF of each RC corner, the constraints of both modes as read on the layout, and ``MANIFEST.txt`` with each file's size, checksum and the commit. None of these files is committed. ``doc/integration.rst`` is the reference for the chip team.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - required
     - measured
   * - core clock, slow corner, 5% OCV
     - 8 ns
     - +0.346 ns worst setup slack in sign-off (routed, max RC)
   * - hold, slow and fast corners
     - 0 ns or more, 50 ps uncertainty
     - +0.221 ns slow, +0.042 ns fast (min RC) in sign-off
   * - AXI4-Lite clock, scan shift clock
     - 16 ns, 40 ns
     - met in both modes in sign-off's slack check (shift setup +16.03 ns at slow)
   * - slope and command passthrough
     - exactly 4 cycles
     - 4 on every beat of the bench
   * - loop latency, last slope to last own beat
     - 26 cycles at most
     - 24
   * - 512-slope frame, first slope to last own beat
     - 538 cycles at most
     - 536
   * - cells
     - about 105,000 (estimate)
     - 150,738 synthesized, 167,954 placed
   * - SRAM area
     - 1.364 mm2 at least
     - 1.365 mm2 (ten kit SRAMs)
   * - outline
     - 1.6:1, 62% starting utilization, frozen at RTL freeze
     - 3,301.92 x 2,063.88 um die (1.600:1, 6.815 mm2), 62.4% at placement
   * - placed area
     - about 4.7 mm2 (estimate)
     - 4.159 mm2 (2.794 cells, 1.365 SRAM)
   * - clock insertion delay and skew, slow corner
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.402 to 2.834 ns, skew 0.432 ns; ``axi_clk`` 2.608 to 2.664 ns, skew 0.056 ns (max RC)
   * - clock skew, fast corner
     - 0.6 ns
     - ``clk`` 0.252 ns, ``axi_clk`` 0.021 ns; insertion 1.05 to 1.31 ns (min RC, a figure only)
   * - abutted pair, views against flat timing
     - within 100 ps on every port path
     - 10.8 ps worst at slow, 5.7 ps at fast
   * - pins
     - west in, east out at equal offsets on one layer, south host and test, north power
     - held by ``scripts/check_floorplan.py`` on the placed design and ``make pin-check`` on the LEF
   * - router and antenna violations
     - none
     - 0 and 0 after detailed routing and after the ECO
   * - static IR drop
     - 3% per rail
     - 1.79% on VDD, 1.48% on VSS, fed at the north pins only
   * - DRC and LVS
     - clean
     - clean (kit's main rules; no extra or density rules)
   * - scan
     - full scan, clock gating
     - 16 chains stitched by location (15 on ``clk``, one on ``axi_clk``), all shifted in ``make scan-sim``; 340 clock gates written in the RTL and 65 inferred by synthesis
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
   * - power
     - (figure only)
     - 175.7 mW in the bench's sustained workload

Closed and open
~~~~~~~~~~~~~~~

Closed: the specification (``doc/spec.rst``) and interface (``doc/interface.rst``), the design review table (``doc/design_review.rst``), the reference model, the full RTL, the self-checking bench (ten runs, all passing in both simulators, one of them from random register contents), constraints of both modes, synthesis and the equivalence proofs of the synthesized and the routed netlists, the frozen floorplan at 62%, power grid, scan insertion, placement, clock trees, routing, the ECO stage, filler cells and the merged GDS at full size, all on sign-off's RC corners, the LEF abstract and Liberty views, the pair and pin checks, the scan shift simulation through all 16 chains, the four-state reset check, the hand-off set and the integration notes. The sign-off command passes every check that applies (``runs/signoff.rst``).

Open, and noted:

* the skew limit of 0.20 ns between the ``clk`` and ``axi_clk`` pins, which the Liberty views can't carry; the integration notes state it for the chip;
* one surviving mutant in sign-off's mutant check, ``coef_bank``'s ``last_stage[7] & measurement_load`` with ``last_stage[7]`` stuck at 1. The bench's measurement load check holds in every cycle of every run that ``measurement_load`` is 1 only with ``last_stage[7]`` at 1, which makes the mutant equivalent in those runs; sign-off refuses a bench that reaches into the design, so its own bench runs without that check and the mutant stays listed as a survivor;
* the random start of ``reset_start`` is partial: the reset synchronizers start random too, so in most seeds a domain resets itself before the bench's first reset, and the resets after the first see only leftover random registers and memories;
* no metal fill is drawn in the macro of release 1.0. Its sign-off's DRC leaves the density rules out; the kit's density check, run on its own, fails every minimum-density rule and passes every maximum-density rule (``runs/density.rst``), and the kit's fill script, which fills only inside a seal ring, could not fill it. Release 1.2 fills the macro (below).

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``07bf234`` (synthesis script ``4d031b7``), and with it the outline: a die of 3,301.92 by 2,063.88 um (6.815 mm2, 1.600:1) and a core of 3,277.92 by 2,033.64 um, sized at 62% of the measured placed area. The specification's locked limits hold the die area as a goal. The flow builds that die whatever the netlist's area gives, and ``make check-floorplan`` fails on any other. The same check holds the aspect ratio and the pin sides, and ``make pin-check`` holds every east pin on its west partner. The cell figure in the specification's limits (210,000) is a ceiling at twice the estimate, set so that synthesis settings alone cannot trip it. A later RTL change needs a reason from a report, a review finding or a failing test.

Release 1.1
-----------

Release 1.1 adds the read-only register ``SATURATED`` at 0xB01C, which counts this copy's commands that were clamped when rounded to 16 bits (``doc/interface.rst``, *Saturated commands*). It is made as a functional ECO on the routed database of release 1.0. The frozen RTL, bench, vectors and model of release 1.0 stay as they are, and ``make`` still builds release 1.0. The changes to the RTL, the model, the vector generator and the bench are patches in ``eco/`` that the build applies to a copy in ``build/eco1/``. ``scripts/eco_patch.py`` derives the netlist patch, and ``flow/eco1.tcl`` applies it to release 1.0's final database, with every cell of release 1.0 locked in place and the clock tree kept (``runs/eco1.rst``). ``signoff/lqg_slice_eco1.toml`` signs it off, with the locked limits, a ``[frozen]`` table against release 1.0's layout and its own goals.

Release 1.1 is built from commit ``e8f057b``, and it is **signed off**: ``make eco1-signoff`` in a clean checkout of it, beside the locked files, rebuilt release 1.0's layout and the ECO and gave SIGNOFF PASS on ``signoff/lqg_slice_eco1.toml`` with 32 checks passed and no check failed, among them ``faults`` (3 of 3 planted faults caught) and ``record``, which compares the figures with the rows of ``lqg_slice_eco1`` in ``runs/signoff.csv``; every own check on the ECO's layout passes, and ``make eco1-handoff`` built its hand-off set there (``runs/signoff.rst``, *Release 1.1 runs*). Those rows were written by ``make eco1-signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``d67404a``, the commit before the faults and the bound test were added, whose layout and figures are the same. The commits after ``e8f057b`` change records and documents only. The figures below come from these runs, and the ECO's own figures from run E11 of ``runs/eco1.rst``, whose layout both runs rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - required
     - release 1.1
   * - ``SATURATED`` at 0xB01C
     - own commands clamped in rounding, 0 to 4 a beat, wraps at 2^32, cleared by the core reset, SLVERR on write
     - checked against the model on every command in the bench's ``saturation`` run (both directions, and commands exactly on the limits that do not count) and by the counter reads of the other runs (``workload``, ``host``, ``core_reset`` and ``row`` among them), and a write to it answered with SLVERR in the ``staging`` and ``saturation`` runs, in both simulators; gate-level simulation of the ECO's netlist in sign-off (22 of 22)
   * - ECO start and hold
     - release 1.0's routed database with its filler cells; ports, pins, pin order, outline, placement and clock tree kept
     - sign-off's ``frozen``: 0 changes beyond the 137 removed cells and the 39 new clock sinks listed under except
   * - ECO size
     - ``cells_moved`` 0; ``cells_added`` and ``nets_rerouted`` from the patch's size (384 cells): 576 and 1,536
     - 0 moved, 0 resized, 543 added, 137 removed, 1,347 nets rerouted
   * - equivalence
     - ECO netlist equal to the patched copy's synthesized netlist and to the patched RTL
     - sign-off's ``equiv`` and ``rtl`` pass; the flow's ``equiv-eco1`` ends EQUIVALENT
   * - core clock, slow corner, 5% OCV
     - 8 ns
     - +0.346 ns worst setup slack in sign-off (routed, max RC), the MAC path of release 1.0
   * - hold, slow and fast corners
     - 0 ns or more, 50 ps uncertainty
     - +0.216 ns slow, +0.043 ns fast (min RC) in sign-off; the flow's fast hold after the ECO round +0.047 ns
   * - AXI4-Lite clock, scan shift clock
     - 16 ns, 40 ns
     - met in both modes in sign-off's slack check (shift setup +15.96 ns at slow)
   * - slope and command passthrough
     - exactly 4 cycles
     - 4 on every beat of the bench
   * - loop latency, last slope to last own beat
     - 26 cycles at most
     - 24
   * - 512-slope frame, first slope to last own beat
     - 538 cycles at most
     - 536
   * - cells
     - about 105,000 (estimate)
     - 150,773 synthesized (patched copy); 174,683 in the final layout in sign-off's count (release 1.0: 174,277)
   * - SRAM area, outline
     - 1.364 mm2 at least; release 1.0's die
     - 1.365 mm2; die 3,301.92 x 2,063.88 um unchanged, 63.9% utilization in sign-off
   * - clock insertion delay and skew, slow corner
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.409 to 2.839 ns, skew 0.431 ns (22,284 sinks); ``axi_clk`` 2.608 to 2.664 ns, skew 0.056 ns (max RC)
   * - clock skew, fast corner
     - 0.6 ns
     - ``clk`` 0.253 ns, ``axi_clk`` 0.021 ns; insertion 1.05 to 1.31 ns (min RC, a figure only)
   * - abutted pair, views against flat timing
     - within 100 ps on every port path
     - 10.8 ps worst at slow, 5.7 ps at fast
   * - pins
     - as release 1.0
     - ``make pin-check`` passes on the ECO's LEF; sign-off's ``frozen`` finds the ports, pins and their order unchanged
   * - router and antenna violations
     - none
     - 0 and 0 after the ECO
   * - static IR drop
     - 3% per rail
     - 1.80% on VDD, 1.48% on VSS, fed at the north pins only
   * - DRC and LVS
     - clean
     - clean (kit's main rules; no extra or density rules)
   * - scan
     - full scan; new flops on the chain of their clock
     - the 39 new flops stitched into ``clk`` chains 4, 6 and 7 (1,485, 1,485 and 1,516 flops); all 16 chains shifted by ``make eco1-checks``
   * - coverage
     - 90% of lines and branches
     - 100% and 100% on the patched RTL
   * - power
     - (figure only)
     - 175.9 mW in the bench's sustained workload

Open in release 1.1, beside the items of release 1.0:

* the wrap of ``SATURATED`` at 2^32 is tested in the model's unit tests only, since no bench run reaches it;
* the cause of the partial parasitics of the first ECO layout (E7) was not traced; the layout of release 1.1 passes that check;
* the saturation flag compares the feedback sum with two bounds in place of the rounded command. ``eco/test_saturation_bound.py`` holds the patched RTL's bounds against the model's rounding on sampled sums (every sum within 4,096 of each bound, sums next to the multiples of 2^20 near them, and 200,000 random sums). Since the rounding is monotone, each side is two half-lines, and agreement at and next to both bounds then gives agreement on all 2^42 sums; that step is an argument written here, not a check that runs;
* neither sign-off mode times the new flops' scan enable pins (``scan_en`` is a constant in both); the flow times them, with ``scan_en`` free, and meets hold there.

Release 1.2
-----------

Release 1.2 fills the routed layout of release 1.1 and brings the test mode into sign-off and the hand-off views, with no change to the logic. ``flow/fill.tcl`` draws metal fill on Metal1 to Metal5 and TopMetal1 into release 1.1's final database, and ``scripts/activ_fill.py`` adds Activ fill to the streamed GDS, since the technology LEF has no Activ layer (``runs/fill.rst``). Every cell, connection and wire of release 1.1 stays where it was. The mode ``shift`` now reads ``constraints/test.sdc``, which times ``scan_en`` from its pin with the 16 ns port budget and keeps only ``test_mode`` constant, so one mode times shift, capture, the ``scan_en`` tree and the reset bypass (``runs/test_mode.rst``, and the specification's *Test mode*). Views of the shift mode are written beside the functional ones. ``signoff/lqg_slice_release12.toml`` signs it off with the locked limits, a ``[frozen]`` table on release 1.1's layout that keeps ports, netlist, clock tree, placement, pins, pin order and outline, goals of 0 cells added, removed and moved, and the kit's density rules. Releases 1.0 and 1.1 keep their configurations, constraints and records.

Release 1.2 is built from commit ``2bef0d0``. ``make release12-release`` in a clean checkout of it, beside the locked files, rebuilt releases 1.0 and 1.1, drew the fill, ran sign-off on ``signoff/lqg_slice_release12.toml`` with ``--record`` (the rows of ``lqg_slice_release12`` in ``runs/signoff.csv``), ran the own checks on the filled layout and built the hand-off set with its manifest (``runs/signoff.rst``, *Release 1.2 run*). The commits after ``2bef0d0`` change no input of the layout or of sign-off: they change the strip check's and the fill timing's scripts, comments of the Makefile, ``tools/README.rst``, records and documents. At ``09a99b1`` the strip check passed again in the same clone, and ``make release12-handoff`` rebuilt the set with a clean manifest. In that clone, updated to ``a57aa3d``, ``make eco1-signoff`` and ``make signoff`` still gave the SIGNOFF PASS of releases 1.1 and 1.0, with their records equal and every own check passing (``runs/signoff.rst``, *Releases 1.0 and 1.1 after release 1.2*). A CI dry run (``.ci/run`` with an empty home folder in a clean clone of ``642d489``) passed in 26 minutes with the additions of release 1.2. Every check passed but one item of ``drc``, the kit's global TopMetal2 density rule TM2.c: TopMetal2 belongs to the chip, so the macro leaves it empty, at 0% against the rule's 25%. That item stands in ``signoff/pending``, and release 1.2's verdict is SIGNOFF OPEN on that row alone. Release 1.2 is therefore **not signed off**; it is the release for the chip, whose fill over the macro must meet the TopMetal2 rule. Every other density rule passes on the whole layout and in every window.

Sign-off's extraction does not count the fill: it reads the fill shapes as belonging to no net and leaves them out, so its timing figures below equal those of the layout without fill. The figure that stands in for the fill's effect on timing is the project's own (``runs/fill_timing.rst``): every fill shape made a wire of ``VSS`` in a copy of the filled layout, which bounds its capacitance from above, then extracted and timed as sign-off times. With that, the worst setup slack at slow falls from +0.346 to +0.210 ns in ``func``, and hold stays at +0.216 ns or more at slow and +0.042 ns or more at fast. The hand-off SPEF files and views come from the flow's extraction of the filled layout, which counts the fill as grounded metal near each wire.

The figures below come from that run (sign-off's report and the own checks on the filled layout), and the fill's own figures from run F9 of ``runs/fill.rst``, whose layout the run rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - required
     - release 1.2
   * - start and hold
     - release 1.1's routed database; ports, netlist, clock tree, placement, pins, pin order and outline kept; 0 cells added, removed, moved
     - sign-off's ``frozen``: 0 changes in each; 0 added, 0 removed, 0 moved, 0 resized. The DEF without its ``FILLS`` section equals release 1.1's byte for byte; sign-off still counts 1 net as rerouted, which was not traced
   * - density, every layer that the macro owns
     - the kit's density rules, on the whole layout and in every 800 um window
     - every rule passes: Activ 37.1%, GatPoly 21.8%, Metal1 46.2%, Metal2 36.9%, Metal3 36.8%, Metal4 39.9%, Metal5 44.8%, TopMetal1 34.8%, windows from 29.1% up to 52.9% (``doc/integration.rst``)
   * - TopMetal2 density
     - at least 25% globally (the kit's TM2.c)
     - 0%: TopMetal2 is the chip's layer; open in ``signoff/pending``
   * - abutment with fill
     - every spacing rule across two abutted copies
     - ``make release12-pair-drc``: the kit's main rules on a strip 50 um either side of the boundary, no marker; seen to fail with one fill shape moved 0.1 um from the neighbour's pin
   * - core clock, slow corner, 5% OCV
     - 8 ns
     - +0.346 ns worst setup slack in sign-off; +0.210 ns with every fill shape grounded (``runs/fill_timing.rst``)
   * - hold, slow and fast corners
     - 0 ns or more, 50 ps uncertainty
     - +0.216 ns slow, +0.043 ns fast in both modes; +0.234 and +0.042 ns with the fill grounded
   * - test mode (``shift``, 40 ns, ``scan_en`` timed)
     - setup, hold, recovery and removal at slow and fast
     - setup +16.687 and +20.942 ns, hold +0.216 and +0.043 ns, recovery +15.964 and +20.620 ns, removal +0.363 and +0.069 ns (slow and fast); 117,418 endpoints timed against 94,458 in release 1.1
   * - views of both modes against flat timing of the pair
     - within 100 ps on every port path, slow and fast
     - ``func``: 13.0 ps at slow, 6.5 ps at fast; ``shift``: 13.6 ps at slow, 6.5 ps at fast; both seen to fail on a view with one arc 200 ps late
   * - clock insertion delay and skew, slow corner
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.432 to 2.865 ns, skew 0.433 ns; ``axi_clk`` 2.610 to 2.666 ns, skew 0.056 ns (``make check-clock`` on the hand-off SPEF, which counts the fill)
   * - slope and command passthrough, loop latency, frame
     - exactly 4; 26 at most; 538 at most
     - 4 on every beat; 24; 536
   * - pins
     - east pins on their west partners
     - ``make pin-check`` passes on release 1.2's LEF, which is byte-identical to release 1.1's
   * - router and antenna violations
     - none
     - 0 and 0 in the fill stage and in sign-off's ``routing`` and ``antenna``
   * - static IR drop
     - 3% per rail
     - 1.80% on VDD, 1.48% on VSS
   * - DRC and LVS
     - clean
     - LVS clean; DRC clean on the kit's main rules and its density rules but TM2.c (no extra rules)
   * - scan
     - every chain shifts
     - all 16 chains shifted on the filled layout's netlist; no control output unknown after reset
   * - power
     - (figure only)
     - 175.9 mW in the bench's sustained workload

Open in release 1.2, beside the items of releases 1.0 and 1.1:

* the kit's global TopMetal2 density rule, the one row of ``signoff/pending``, which only the chip's own fill over the macro can meet;
* sign-off's extraction does not count fill, so sign-off's slacks are those of the layout without it. The project's grounded-fill estimate bounds the fill's capacitance from above, but leaves out coupling between signal nets through floating fill and the Activ fill;
* Metal2 and Metal3 pass their global minimum of 35% by under 2 points, because the fill keeps 1 um clear of the clock wires and of the 5,945 nets with less than 0.5 ns of setup slack;
* the kit's main deck has no rule for the spacing between two fill shapes (that rule is in its extra rules), so the strip check's bad input moves a fill shape next to a pin; a strip with the extra rules passed in one run outside the make target, and the whole macro was not run with them;
* markers of the strip check inside a memory's outline are not counted, because the memories' own layouts give 80 off-grid pin markers there;
* the typical views of both modes are written but not compared with flat timing.

Release 2.0
-----------

Release 2.0 is a 133 MHz speed grade of the slice: release 1.1's RTL, laid out again from synthesis with ``clk`` at 7.5 ns and ``axi_clk`` at 15 ns, in the die and with the pins of release 1.2, so that it drops into the same row. The specification's *The 133 MHz grade* derives its budgets and the one change that the period needs: each memory's clock pin is taken from the input of the clock gate of its read registers and trimmed to lead them by 0.25 ns, since the memory read takes 6.78 ns of the 7.5 ns. No RTL change is made, so every latency in cycles is release 1.1's. The grade's flow also repairs setup to a margin of 0.15 ns, for the fill that sign-off's extraction does not count, and cuts the Metal3 reserve of global routing to 5% (``flow/settings_133.tcl``). ``runs/grade133.rst`` records the runs that led there, G1 to G7. The plan was read by a reviewer who had no part in it (rows P1 to P9 of ``doc/design_review.rst``).

Release 2.0 is built from commit ``9f1d6ba``. ``make grade133-release`` in a clean checkout of it, beside the locked files, rebuilt releases 1.0 to 1.2, synthesized and laid out the grade, drew its fill, ran sign-off on ``signoff/lqg_slice_133.toml`` with ``--record`` (the rows of ``lqg_slice_133`` in ``runs/signoff.csv``), ran the own checks, the strip DRC and the fill timing, and built the hand-off set, in 83 minutes. Its layout is run G7's, byte for byte. Sign-off gave SIGNOFF FAIL with 26 checks passed. The failed check was ``gatesim``, on the bench's ``resets`` run on both netlists; the open ones were ``drc`` (TM2.c), ``bench``, ``coverage`` and ``mutants``, all on the same ``resets`` run but for TM2.c. The ``gatesim`` items were then listed as pending (``4d3662d``), and ``--only gatesim`` gives OPEN. Release 2.0 is therefore **not signed off**.

The bench's ``resets`` run fails at 7.5 ns in both simulators, on the RTL and on both netlists, because the bench drives and samples its pins period/8 after each clock edge, 0.9375 ns at 7.5 ns, and its 1 ps time precision rounds that, so that its AXI master samples ``axi_awready`` at the clock edge itself, misses a handshake and waits for a response that never comes. With the precision at 1 fs every run passes in both simulators (``make grade133-bench`` and ``make grade133-bench-verilator``). The bench is locked and is not changed, so the grade's coverage and mutants, which need every run to pass, are not judged; the same RTL and bench pass both at 8 ns in the sign-off of releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - required
     - measured
   * - core clock, slow corner, 5% OCV
     - 7.5 ns
     - +0.213 ns worst setup slack in sign-off, on the memory read of bank 6
   * - hold, slow and fast corners
     - 0 ns or more
     - +0.251 ns slow, +0.023 ns fast, on the crossing from ``axi_clk`` to ``clk``
   * - with every fill shape grounded (``make grade133-fill-timing``)
     - 0 ns or more
     - setup +0.212 ns at slow, hold +0.270 ns at slow and +0.024 ns at fast, in both modes
   * - test mode
     - setup, hold, recovery and removal at slow and fast
     - setup +16.799 and +20.949 ns, hold +0.251 and +0.023 ns, recovery +15.437 and +20.410 ns, removal +0.564 and +0.201 ns
   * - clock insertion and skew (``make check-clock``, hand-off SPEF)
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.374 to 2.772 ns, skew 0.398 ns at slow, 0.238 ns at fast; the memories from 2.374 to 2.489 ns; ``axi_clk`` 2.618 to 2.676 ns
   * - passthrough, loop latency, 512-slope frame
     - 4, 26 at most, 538 at most
     - 4, 24, 536
   * - cells, utilization
     - 
     - 151,858 synthesized, 172,361 in the final layout, 63.7%
   * - outline, pins
     - release 1.2's
     - sign-off's ``frozen``: 0 changes to ports, pins, pin order and outline; every pin and the size of the abstract equal release 1.2's
   * - abutted pair against the views
     - within 100 ps
     - 17.8 ps at slow, 10.4 to 10.5 ps at fast, 11.8 ps at typical, in both modes
   * - strip DRC across two copies
     - no marker
     - pass, and fails as it must with one fill shape moved 0.1 um from the neighbour's metal
   * - IR drop, power
     - 3% per rail
     - 1.79% on ``VDD``, 1.44% on ``VSS``; 186.8 mW in the bench's workload at 7.5 ns
   * - DRC, LVS, density
     - clean
     - LVS clean; DRC clean on the kit's main and density rules but TM2.c (no extra rules); Activ 37.11%, Metal1 46.25%, Metal2 36.83%, Metal3 36.88%, Metal4 40.52%, Metal5 45.55%, TopMetal1 35.82%
   * - equivalence with release 1.1's RTL
     - proved
     - synthesized and routed netlists EQUIVALENT
   * - scan and reset
     - every chain shifts; no unknown control output after reset
     - 16 chains shifted; the four-state check passes on the filled layout's netlist

The grade's abstract has release 1.2's size, pins and obstructions, but the file differs in the pins' antenna figures, which follow the new routing. Its hand-off set has 33 files: release 1.2's set without ``constraints/func.sdc`` and ``constraints/shift.sdc``, with ``constraints/func_133.sdc`` in their place (``doc/integration.rst``).

Releases 1.0 to 1.2 stay as they were. Their flows, rebuilt with the grade's scripts in this work, gave synthesized netlists and final DEFs byte-identical to those of release 1.2's run, and ``make release12-signoff`` in the clean checkout of ``4d3662d`` ran again after the grade: SIGNOFF OPEN lqg_slice_release12 with 31 checks passed, open on TM2.c alone, ``record`` 21 of 21 equal, and every own check passing. ``make signoff`` and ``make eco1-signoff`` were not run again after the grade.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the grade's bench run at a time precision of 100 fs, so that sign-off judges the grade's function at 7.5 ns. The RTL, the bench, the model, the constraints, the flow and the layout are release 2.0's. The grade's description (``eco/design_133.json``) gives the bench's ``timescale`` as 1 ns/100 fs, the coarsest precision at which every wait of the bench is exact at 7.5 and 15 ns, and sign-off's simulator then runs the whole model at 100 fs, although the bench's files state 1 ps. ``make grade133-bench`` and ``make grade133-bench-verilator`` read the same precision. Releases 1.0 to 1.2 keep 1 ns/1 ps. ``runs/release201.rst`` records the change, with the failing lines before it and the figures after it.

Release 2.0.1 is built from commit ``70eb86e``. ``make release-run`` in a clean checkout of it, beside the locked files, built the layouts of releases 1.0 to 1.2 and of the grade, the grade's hand-off set, and then ran the grade's release run, ``make signoff``, ``make eco1-signoff`` and ``make release12-signoff``, one after another, each with ``--record``, ``-j 8`` and its own checks. Every layout is byte for byte that of release 2.0's run and of the releases before it. The grade's sign-off gave SIGNOFF OPEN lqg_slice_133 with 30 checks passed, open on TM2.c alone, and its record equals the committed rows. Release 2.0.1 is therefore **not signed off**, for the same TopMetal2 rule as release 1.2, and it is the release of the grade for the chip. In the same checkout ``make signoff`` gave SIGNOFF PASS lqg_slice with 30 checks passed, ``make eco1-signoff`` gave SIGNOFF PASS lqg_slice_eco1 with 31 checks passed, and ``make release12-signoff`` gave SIGNOFF OPEN lqg_slice_release12 with 30 checks passed, open on TM2.c alone. Each record equals the committed rows of its release, and every own check passed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check of the grade
     - release 2.0 (1 ps)
     - release 2.0.1 (100 fs)
   * - bench, RTL
     - run ``resets`` fails
     - all 11 runs pass
   * - gate-level runs, synthesized and final netlists
     - ``resets`` fails on both
     - 22 of 22 items, each from three random starts and from all ones
   * - coverage of lines and branches
     - not judged
     - 100% and 100% (774 lines, 294 branches)
   * - mutants
     - not judged
     - release 1.1's draw: 30 of 30 caught, 2 equivalent; control 19 of 20, the survivor of release 1.0
   * - planted faults
     - 3 of 3, caught by ``workload`` and ``saturation``
     - 3 of 3, caught by the same runs, with ``resets`` now passing on every netlist
   * - verdict
     - SIGNOFF FAIL, then OPEN with the ``gatesim`` row
     - SIGNOFF OPEN on TM2.c alone

Every other figure of the grade is release 2.0's (setup +0.213 ns at slow, hold +0.251 ns at slow and +0.023 ns at fast, IR 1.79% and 1.44%, 186.8 mW). The grade's hand-off set was built before any record was written, and its manifest names ``70eb86e`` with no uncommitted change. Of its 33 files, 32 equal release 2.0's byte for byte. The GDS holds the same layout but differs in the time stamps of its library and structure headers, which the stream writer sets when it writes the file.

Release 2.1
-----------

Release 2.1 is the 133 MHz grade laid out again with 155 clusters of spare cells, so that a logic fix found after the chip's masks are made can be made in metal and vias alone. The RTL, the constraints and the bench are release 2.0.1's, and the outline and pins release 1.2's. The specification's *Spare cells* derives the plan: the cell mix from the logic that a fix is likely to touch, a reach of 200 um from every register to a spare of each type, and a grid of 196.12 by 180 um that meets it. The spare stage (``flow/spares.tcl``) runs between the floorplan and global placement. It places the clusters at fixed, legal sites found by query, ties every logic input to its cluster's tie low, and puts each spare flop and clock gate on its domain's clock, reset, scan enable and scan chain, so that a later fix needs no new cell and moves none. The 31 clusters of a band two columns each side of the south channel's centre line, up to the first row past the gain memory, also hold an ``axi_clk`` flop and clock gate for fixes in the AXI slave and the registers unit. The grade's flow then runs unchanged but for the Metal3 reserve of global routing, cut from 5% to 0% for the state memory's corner that run G3 met. A stage of release 2.1 (``flow/reset_removal.tcl``) then pads the reset pins whose removal in the test mode the spares' deeper ``axi_clk`` tree had cut below zero. ``runs/release21.rst`` records runs K1 to K7.

The spares are not part of the function. The function's cells are those of release 2.0.1's synthesis (151,858), and the layout adds 3,007 spare cells (43,422 um2, 0.65% of the core), which the floorplan check holds to their own limit of 45,000 um2 while it holds the function's cells to 62% of the core (62.5% at placement). ``signoff/lqg_slice_133_spares.toml`` signs it off with the grade's locked limits and a ``[frozen]`` table that keeps release 1.2's ports, pins, pin order and outline. Its GDS is written with its time stamps at zero by a step that only release 2.1 uses, so two builds of one layout give one checksum, while releases 1.0 to 2.0.1 keep their streams as they were.

The plan was read by a reviewer who had no part in it, who worked five fixes through it on run K2's layout (rows Q1 to Q8 of ``doc/design_review.rst``), after a first reading of the request (rows W1 to W5). Rows Q4 and Q5 changed the layout (runs K3 to K6), rows Q3, Q6 and Q8 the check, and rows Q1, Q2 and Q7 the plan.

Release 2.1 is commit ``7aede23``. ``make release21-run`` in a clean checkout of it, beside the locked files, built the layouts of releases 1.0 to 1.2 and release 2.1's hand-off set, and then ran release 2.1's sign-off with ``--record`` and ``-j 8`` and its own checks, and ``make signoff`` of release 1.0 the same way (``runs/release21.rst``, runs X1 and X2). Release 2.1's sign-off gave SIGNOFF OPEN lqg_slice_133_spares with 30 checks passed, open on TM2.c alone, the one row of ``signoff/pending`` under its name. Release 2.1 is therefore **not signed off**, for the same TopMetal2 rule as releases 1.2 and 2.0.1. ``structure``, ``equiv`` and ``rtl`` pass with the spares' open outputs and tied inputs, with no entry for them in the configuration. The 19 rows of ``lqg_slice_133_spares`` in ``runs/signoff.csv`` were written by that run; ``record`` is N/A in a run that writes. Release 1.0's sign-off in the same checkout gave SIGNOFF PASS lqg_slice (run X2).

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - target
     - required
     - release 2.0.1
     - release 2.1
   * - core clock, slow corner, 5% OCV
     - 7.5 ns
     - +0.213 ns, the memory read of bank 6
     - +0.174 ns, the Kalman store path (``u_kalman.store_slot[0]`` to ``u_kalman.u_lane1.store_data[0]``)
   * - hold, slow and fast corners, both modes
     - 0 ns or more
     - +0.251 ns slow, +0.023 ns fast
     - +0.245 ns slow, +0.068 ns fast (``u_kalman.walk_mode[1]`` to ``u_kalman.state_wdata[37]``)
   * - hold of the crossing from ``axi_clk`` to ``clk`` at fast
     - 0 ns or more
     - +0.023 ns
     - +0.104 ns (``u_axi.req_wdata[2]`` to ``u_csr.host_wdata[2]``)
   * - with every fill shape grounded (``make release21-fill-timing``)
     - 0 ns or more
     - setup +0.212 ns at slow, hold +0.270 and +0.024 ns
     - setup +0.094 ns at slow, hold +0.262 ns at slow and +0.062 ns at fast, in both modes
   * - test mode
     - setup, hold, recovery and removal at slow and fast
     - setup +16.799 and +20.949 ns, hold +0.251 and +0.023 ns, recovery +15.437 and +20.410 ns, removal +0.564 and +0.201 ns
     - setup +16.124 and +20.801 ns, hold +0.245 and +0.068 ns, recovery +15.766 and +20.576 ns, removal +0.464 and +0.151 ns
   * - clock insertion and skew (``make check-clock``, hand-off SPEF)
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.374 to 2.772 ns, skew 0.398 ns at slow, 0.238 ns at fast; ``axi_clk`` 2.618 to 2.676 ns
     - ``clk`` 2.361 to 2.736 ns, skew 0.375 ns at slow, 0.196 ns at fast; ``axi_clk`` 2.713 to 2.851 ns, skew 0.138 ns at slow, 0.112 ns at fast
   * - cells
     - 
     - 151,858 synthesized, 172,361 in the final layout
     - 151,858 synthesized for the function and 3,007 spare cells apart; 176,586 in the final layout
   * - utilization
     - 62% for the function, plus one point
     - 63.7% in sign-off
     - 62.5% for the function at placement, 63.2% with the spares; 64.8% in sign-off
   * - outline, pins
     - release 1.2's
     - ``frozen``: 0 changes
     - ``frozen``: 0 changes to ports, pins, pin order and outline; every pin and the size of the abstract equal release 1.2's
   * - spare reach (``make release21-spare-check``)
     - 200 um
     - no spares
     - 191.5 um at most on the placed and on the final layout; ``axi_clk`` flop 180.6 um and gate 176.3 um from every register of the AXI slave and of the registers unit
   * - abutted pair against the views
     - within 100 ps
     - 17.8 ps at slow, 10.5 ps at fast
     - ``func`` 13.8 ps at slow and 7.4 ps at fast; ``shift`` 14.0 and 7.4 ps (typical not run)
   * - strip DRC across two copies
     - no marker
     - pass
     - pass, and fails as it must with one fill shape moved 0.1 um from the neighbour's metal
   * - router and antenna violations
     - 0
     - 0 and 0
     - 0 and 0 through the reset stage and the fill; sign-off's ``routing`` finds 0 opens, 0 shorts and 0 violations
   * - IR drop, power
     - 3% per rail
     - 1.79% and 1.44%; 186.8 mW
     - 1.69% on ``VDD``, 1.46% on ``VSS``; 192.9 mW in the bench's workload at 7.5 ns
   * - DRC, LVS, density
     - clean
     - LVS clean; DRC clean but TM2.c
     - LVS clean; DRC clean on the kit's main and density rules but TM2.c (no extra rules); Activ 37.31%, Metal1 46.06%, Metal2 36.54%, Metal3 36.62%, Metal4 40.32%, Metal5 46.02%, TopMetal1 35.01%
   * - equivalence with release 1.1's RTL
     - proved
     - EQUIVALENT
     - sign-off's ``equiv`` and ``rtl`` pass on the final netlist with the spares; the equivalence checker gives EQUIVALENT on the synthesized netlist and on the netlist of the reset removal stage, whose cells the fill leaves as they are, in CI from ``f701018`` (before it CI proved the routed netlist ahead of the stage)
   * - scan and reset
     - every chain shifts
     - 16 chains shifted
     - 16 chains shifted with the 186 spare flops in them; the four-state check passes on the filled layout's netlist
   * - bench, gate level, coverage, mutants, faults
     - sign-off's checks
     - pass
     - pass: 15 of 15, 22 of 22, 100% of 774 lines and 294 branches, 30 of 30 mutants and control 19 of 20, faults 3 of 3

The hand-off set has 34 files: release 2.0.1's 33 and the spare list ``lqg_slice_spares.csv``. Its manifest names ``7aede23`` with no uncommitted change. The GDS was built twice from one layout, in the working folder and in the clean checkout, and both gave one sha256, ``0fa49942...``.

Inputs of the earlier releases since ``70eb86e``: ``git diff --stat 70eb86e 7aede23`` lists, besides release 2.1's own files, records and documents, ``Makefile`` (new targets; the CI target's second make now runs release 2.1's flow; release 2.1's fill timing), ``scripts/check_floorplan.py`` (several settings files, the spare part only with spare settings), ``scripts/eco_cells_def.py`` (a ``--prefix`` option for the spares' picture), ``scripts/pair_strip.py`` (the bad input of the strip check) and ``signoff/pending`` (the new row under ``lqg_slice_133_spares``). None of them is an input of the layout, the GDS, the views or the sign-off configuration of releases 1.0 to 2.0.1: no file under ``rtl/``, ``constraints/``, ``flow/`` other than release 2.1's new stages and settings, ``eco/``, ``tb/``, ``tests/``, ``tools/`` but its README, and no configuration of theirs under ``signoff/`` changed, and no make recipe that builds or signs them off changed. Releases 1.1, 1.2 and 2.0.1 were therefore not run again. The strip check's new bad input was seen to fail on release 1.2's layout (``runs/checks.rst``); on release 2.0.1's it was not run.

CI runs release 2.1's flow through detailed routing and the reset stage in place of release 2.0.1's flow, with the spare check, the floorplan check, the early sign-off check and the equivalence proof of the routed netlist with its spares. Release 2.0.1's flow stays buildable with ``make grade133-route`` and its release targets, and none of the inputs of releases 1.1, 1.2 and 2.0.1 changed since ``70eb86e`` (above).

Release 2.2
-----------

Release 2.2 mends five faults of release 2.1's function and lays the slice out again with release 2.1's flow, spare cells, constraints, outline and pins. The mends are patches in ``eco/release22/`` that ``make release22-sources`` applies to a copy of release 2.1's patched sources in ``build/release22/src/``, so that every earlier release still builds from its own files. They change the function in five points, and the interface document states each as it is now:

* Own beats of a processed frame that still wait when the next processed frame is decided (cycle 1) are discarded. In release 2.1 they went out in cycles 2 to 13 of the next frame.
* A one-slope frame that restarts an open frame is judged by its own state. In release 2.1 it took the cut of the frame that a disable had cut and was abandoned.
* At ``MODES`` = 16 the slice builds four coefficient banks and the engine computes 16 modes. In release 2.1 the engine still walked 32 modes, counted their clamps and wrote state words 64 to 127.
* A core reset clears the AXI readies at the next ``axi_clk`` edge, and only ``axi_rst_n`` clears them at once. In release 2.1 a core reset dropped them between edges, so a host could count a handshake that the slave never took.
* A core reset clears the registers behind every memory's select, write and address at the next ``clk`` edge. In release 2.1 it cleared them at once, and could move a memory's inputs inside its setup and hold window.

Each mend came with a bench run (``decisions`` and ``modes16``) or, for the two reset faults, ``scripts/check_async_clears.py``, which fail on release 2.1's function and pass on release 2.2's (``make release22-before``, and the planted faults ``stale_beats`` and ``restart_cut`` in sign-off). The layout is release 2.1's flow run again from synthesis in ``build/release22`` (``runs/release22.rst``, run L1). The reset removal stage runs as in release 2.1 and adds no cell, since ``rst_n`` no longer reaches a clear of the readies. ``signoff/lqg_slice_release22.toml`` signs it off with the grade's locked limits and a ``[frozen]`` table that keeps release 1.2's ports, pins, pin order and outline.

Release 2.2 is commit ``34d3b9a``. ``make release22-run`` in a clean checkout of it, beside the locked files, built the layouts of releases 1.0 to 1.2 and release 2.2's hand-off set, then ran sign-off with ``--record`` and ``-j 8`` and the own checks (``runs/release22.rst``, run X3). Sign-off gave SIGNOFF OPEN lqg_slice_release22 with 30 checks passed, open on TM2.c alone, the one row of ``signoff/pending`` under its name. Release 2.2 is therefore **not signed off**, for the same TopMetal2 rule as releases 1.2 to 2.1. The commits after ``34d3b9a`` make CI's equivalence proof go through the synthesized netlist, and add records and documents. Releases 1.0 to 2.1 were not signed off again: their sources and patches are unchanged, the Makefile builds release 2.1 with the same commands as before (``make -n`` prints them identically), and ``tests/run_bench.sh`` and the bench hook pass bench defines only from a description that lists them, which no earlier one does.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - target
     - required
     - release 2.1
     - release 2.2
   * - core clock, slow corner, 5% OCV
     - 7.5 ns
     - +0.174 ns
     - +0.123 ns, the memory read of bank 6
   * - hold, slow and fast corners, both modes
     - 0 ns or more
     - +0.245 ns slow, +0.068 ns fast
     - +0.236 ns slow, +0.045 ns fast (``u_axi.req`` to ``u_csr.orphan``)
   * - with every fill shape grounded (``make release22-fill-timing``)
     - 0 ns or more
     - setup +0.094 ns, hold +0.262 and +0.062 ns
     - setup +0.119 ns, hold +0.250 and +0.032 ns
   * - test mode
     - setup, hold, recovery and removal at slow and fast
     - setup +16.124 and +20.801 ns, recovery +15.766 and +20.576 ns, removal +0.464 and +0.151 ns
     - setup +17.629 and +21.241 ns, hold +0.236 and +0.045 ns, recovery +15.402 and +20.291 ns, removal +0.352 and +0.105 ns
   * - clock insertion and skew (``make check-clock``, hand-off SPEF)
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.361 to 2.736 ns, skew 0.375 and 0.196 ns; ``axi_clk`` 2.713 to 2.851 ns
     - ``clk`` 2.449 to 2.898 ns, skew 0.449 ns at slow and 0.220 ns at fast; ``axi_clk`` 2.626 to 2.725 ns, skew 0.099 and 0.098 ns
   * - outline, pins
     - release 1.2's
     - ``frozen``: 0 changes
     - ``frozen``: 0 changes; every pin and the size of the abstract equal release 1.2's
   * - abutted pair against the views
     - within 100 ps
     - 13.8 ps at slow, 7.4 ps at fast
     - ``func`` 24.3 ps at slow and 15.7 ps at fast; ``shift`` 24.1 and 15.7 ps (typical not run)
   * - IR drop, power
     - 3% per rail
     - 1.69% and 1.46%; 192.9 mW
     - 2.50% on ``VDD`` and 1.61% on ``VSS``; 191.3 mW
   * - equivalence
     - proved
     - sign-off's ``equiv`` and ``rtl``; the checker on the routed netlist
     - sign-off's ``equiv`` and ``rtl`` pass; the checker proves the synthesized netlist against the RTL and the routed netlist against the synthesized one
   * - bench, gate level, coverage, mutants, faults
     - sign-off's checks
     - 15 of 15, 22 of 22, 100%, 30 of 30 and 19 of 20, faults 3 of 3
     - 16 of 16, 24 of 24, 100% of lines and branches, 30 of 30 and 19 of 20 (a new survivor, ``runs/release22.rst``), faults 5 of 5; the 16-mode run ``modes16`` passes in both simulators outside sign-off

The hand-off set has 34 files, as release 2.1's, and its manifest names ``34d3b9a`` with no uncommitted change. ``make release22-before`` shows the runs ``decisions`` and ``modes16`` and the clear check failing on release 2.1's function. Release 2.1's flow stays buildable with ``make release21-route`` and its release targets.

Release 2.3
-----------

Release 2.3 mends one fault of release 2.2's function and lays the slice out again with release 2.1's flow, spare cells, constraints, outline and pins, as release 2.2 was. The mend is a patch set in ``eco/release23/`` (RTL, model and bench) that ``make release23-sources`` applies to a copy of release 2.2's patched sources in ``build/release23/src/``. It changes the function in one point, which the interface's staging table already stated:

* A high-half memory write that the AXI slave refuses because the core is in reset leaves the write staging invalid, as every other answer to a high-half write of a staged word does, so a second high half of that word without a new low half gets SLVERR. In release 2.2 the staging stayed valid, and that second high half was performed with the old low half.

The reference model had the same fault and is mended with it. The bench run ``staging`` writes such a high half of a coefficient, a gain and a state word at three positions of the reset, and a register write at the same positions, and fails on release 2.2's function (``make release23-before``, and the planted fault ``stale_staging`` in sign-off). The layout is run L2 of ``runs/release23.rst``. ``signoff/lqg_slice_release23.toml`` signs it off with the grade's locked limits and a ``[frozen]`` table that keeps release 1.2's ports, pins, pin order and outline.

Release 2.3 is commit ``fdf1de1``. ``make release23-run`` in a clean checkout of it, beside the locked files, built the layouts of releases 1.0 to 1.2 and release 2.3's hand-off set, then ran sign-off with ``--record`` and ``-j 8`` and the own checks (``runs/release23.rst``, run X5). Sign-off gave SIGNOFF OPEN lqg_slice_release23 with 30 checks passed, open on TM2.c alone, the one row of ``signoff/pending`` under its name. Release 2.3 is therefore **not signed off**, for the same TopMetal2 rule as releases 1.2 to 2.2. Releases 1.0 to 2.2 were not signed off again: their sources, patches and build commands are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - target
     - required
     - release 2.2
     - release 2.3
   * - core clock, slow corner, 5% OCV
     - 7.5 ns
     - +0.123 ns, the memory read of bank 6
     - +0.128 ns, the memory read of bank 6
   * - hold, slow and fast corners, both modes
     - 0 ns or more
     - +0.236 ns slow, +0.045 ns fast
     - +0.208 ns slow (the state memory's write data), +0.036 ns fast (a scan input in Kalman lane 3)
   * - with every fill shape grounded (``make release23-fill-timing``)
     - 0 ns or more
     - setup +0.119 ns, hold +0.250 and +0.032 ns
     - setup +0.095 ns (the host's write data into bank 0), hold +0.258 and +0.036 ns
   * - test mode
     - setup, hold, recovery and removal at slow and fast
     - setup +17.629 and +21.241 ns, recovery +15.402 and +20.291 ns, removal +0.352 and +0.105 ns
     - setup +16.092 and +20.746 ns, recovery +15.454 and +20.368 ns, removal +0.606 and +0.210 ns
   * - clock insertion and skew (``make check-clock``, hand-off SPEF)
     - 2.2 to 3.0 ns, 0.6 ns
     - ``clk`` 2.449 to 2.898 ns, skew 0.449 and 0.220 ns; ``axi_clk`` 2.626 to 2.725 ns, skew 0.099 and 0.098 ns
     - ``clk`` 2.325 to 2.739 ns, skew 0.414 and 0.233 ns; ``axi_clk`` 2.702 to 2.796 ns, skew 0.094 and 0.067 ns
   * - outline, pins
     - release 1.2's
     - ``frozen``: 0 changes; every pin and the size of the abstract equal release 1.2's
     - the same
   * - abutted pair against the views
     - within 100 ps
     - ``func`` 24.3 ps at slow and 15.7 ps at fast; ``shift`` 24.1 and 15.7 ps
     - ``func`` 19.8 ps at slow and 12.1 ps at fast; ``shift`` the same
   * - IR drop, power
     - 3% per rail
     - 2.50% on ``VDD`` and 1.61% on ``VSS``; 191.3 mW
     - 2.62% on ``VDD`` and 1.72% on ``VSS``; 191.5 mW
   * - equivalence
     - proved
     - sign-off's ``equiv`` and ``rtl``; the checker through the synthesized netlist
     - the same
   * - bench, gate level, coverage, mutants, faults
     - sign-off's checks
     - 16 of 16, 24 of 24, 100% of lines and branches, 30 of 30 and 19 of 20, faults 5 of 5
     - 16 of 16, 24 of 24, 100% of lines and branches, 30 of 30 and 19 of 20 (release 2.2's survivor), faults 6 of 6; ``modes16`` passes outside sign-off

The hand-off set has 34 files, as release 2.2's, and its manifest names ``fdf1de1`` with no uncommitted change. CI runs release 2.3's checks and flow in place of release 2.2's, with ``make release23-clear-check`` and ``make release23-before``. Release 2.2's flow stays buildable with ``make release22-route`` and its release targets.
