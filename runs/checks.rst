Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed there.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.py``
     - run 3's placed DEF with ``slope_out_data[3]`` moved 4.2 um
     - exit 1: "is at y 999.180, its partner at y 994.980"
   * - ``scripts/check_floorplan.py``
     - run 3's placed DEF, with no pending row for the utilization
     - exit 1: utilization 59.4%, target 62% within 1 point
   * - ``flow/check_supply.tcl`` (``make check-supply``)
     - run 3's placed DEF with the ``VDDARRAY!`` connection taken off ``VDD``
     - exit 1: "unconnected supply pin u_bank0.u_sram.u_macro/VDDARRAY!" and nine more
   * - ``tests/test_model.py``
     - the head-beat expectation moved from cycle 17 to 18
     - 1 failed, 36 passed
   * - the bench
     - sign-off's mutants (50 drawn, one change each in the RTL)
     - 49 caught; the survivor changes no output
   * - ``tests/scan/run_scan.sh shift`` (``make scan-sim``)
     - a netlist with the scan inputs of flop 100 of chains 3 and 15 swapped; chain 7's length given as 1,482 for 1,483; a DEF with one scan input cut
     - exit 1: 46 and 651 mismatches; 44 mismatches; "chain 9: 0 scan loads after 767 flops"
   * - ``tests/scan/run_scan.sh xcheck`` (``make xcheck``)
     - an RTL copy without the reset of ``axi_bvalid``; both views with no AXI reset
     - exit 1: ``axi_bvalid`` unknown from 72 ns and the readies from 120 ns; unknown outputs
   * - ``scripts/check_floorplan.py``
     - run 7's floorplan DEF with the die 0.48 um wider than the frozen one
     - exit 1: "die 3302.40 x 2063.88 um, not the frozen 3301.92 x 2063.88 um"
   * - ``scripts/check_clock.tcl`` (``make check-clock``)
     - run 7's final DEF at the fast corner, with no pending row for the fast insertion delay (before the window became a slow-corner check)
     - exit 1: ``clk`` and ``axi_clk`` "earliest sink under 2.2 ns"
   * - ``scripts/check_clock.tcl`` (``make check-clock``)
     - run 8's final DEF with its slow SPEF at three times the capacitance (every run of the target)
     - exit 1: ``clk`` 4.033 to 4.889 ns, "latest sink over 3.0 ns, skew over 0.6 ns"
   * - measurement load check of ``tests/run_bench.sh``
     - ``tests/faults/early_measurement_load.patch`` (the load one cycle early), on a copy of the tree; also planted by sign-off's faults check
     - 9 of 10 runs fail, first on "measurement_load is 1 at bank 0 while its last_stage[7] is 0" (``staging`` processes no frame)
   * - measurement load check of ``tests/run_bench.sh``
     - a copy of the RTL with the load pulse widened to two cycles, which leaves every output unchanged
     - every run that processes a frame fails on the check; without the checker every run passes
   * - bench run ``reset_start``
     - a copy of the RTL without the reset of the ``LATE`` counter
     - only ``reset_start`` fails: "read b014 expected 00000000 got 0000b6f1"
   * - run guard of ``tests/run_bench.sh``
     - a build without the measurement load checker
     - the run fails: "the measurement load check did not run"
   * - ``make equiv-route``
     - the first routed DEF with one ``nand2`` in a MAC accumulator changed to a ``nor2``
     - exit 2 after six minutes, no answer (the checker gives no counterexample)
   * - ``make pair-check``
     - the slow view with the late arc of ``slope_out_valid`` shifted by 0.2 ns (every run of the target)
     - "compare_pair: FAIL, 8 misses against 100 ps"
   * - ``make pin-check``
     - the LEF with ``slope_out_data[0]`` moved 0.42 um (every run of the target)
     - "check_pins: FAIL 1 misses among 86 east and 86 west pins"
   * - ``eco/test_saturation_bound.py`` (``make eco1-model-test``)
     - the patched ``kalman_lane.sv`` with the upper comparison ``>`` for ``>=``; with the lower one ``<`` for ``<=``; with both bounds at 2^36 - 2^19 and -(2^36 + 2^19)
     - 1 failed each: first on the sums 2^36 - 2^20, -(2^36 + 2^20), and 2^36 - 2^20 with the sums above it
   * - release 1.1 bench (sign-off's ``faults`` on ``signoff/lqg_slice_eco1.toml``)
     - ``tests/faults/eco1_saturation_tie.patch``, ``eco1_saturation_low.patch`` and release 1.0's ``early_measurement_load.patch``, each planted in the patched copy by ``make eco1-sources``
     - 3 of 3 caught: ``saturation`` "read b01c expected 0000002d got 0000002c" and "expected 0000000e got 00000013"; ``workload`` on a command
   * - ``make shift-pair-check`` (in ``make release12-pair-check``)
     - the shift-mode slow view with the late arc of ``scan_out[0]`` shifted by 0.2 ns (every run of the target)
     - "compare_pair: FAIL, 8 misses against 100 ps"
   * - ``scripts/pair_strip.py`` (``make release12-pair-drc``)
     - the strip of two abutted filled copies with one Metal3 fill shape of the west copy moved 0.1 um from the east copy's pin (every run of the target); on release 1.1's unfilled layout, a Metal2 shape moved the same way
     - 1 marker of M3Fil.c in the counted band; on release 1.1, 2 markers of M2.b
   * - ``scripts/check_pins.py`` with a reference abstract (``make pin-check`` with ``PIN_REFERENCE``)
     - release 1.2's abstract with ``axi_awaddr[3]`` moved 0.48 um east, against the original; the grade's abstract with ``slope_out_data[0]`` moved a track north, against release 1.2's (every run of ``make grade133-checks``)
     - exit 1: "axi_awaddr[3] has other shapes"; "slope_out_data[0] has other shapes"
   * - ``scripts/pair_strip.py`` on the grade (``make grade133-pair-drc``)
     - the strip of two abutted copies of the grade with one Metal3 fill shape moved 0.1 um from the east copy's metal. In the release run the shape went beside an east pin whose west partner lay in the same gap, joined the pair and broke no rule, so the bad input passed: the target now skips such shapes
     - first run: passed, a miss of the check; after the change: 1 marker of M3Fil.c in the counted band
   * - ``scripts/pair_strip.py`` on release 2.1 (``make release21-pair-drc``)
     - the strip of two abutted copies of release 2.1 with one fill shape moved 0.1 um from the east copy's metal. In the release run of ``48c2934`` a Metal3 fill shape went 0.1 um from a via pad 11.9 um inside the east copy, over the wire that the pad sits on, joined it and broke no rule, so the bad input passed and the target failed. The bad input now passes over every target with any other shape of either copy, drawn or fill, within 0.5 um of the moved shape, and keeps to the counted band; it then takes a Metal2 fill shape beside the east copy's drawn Metal2 at the boundary on release 2.1 and on release 1.2
     - first run: passed, a miss of the check; after the change: 1 marker of M2Fil.c in the counted band on release 2.1's and on release 1.2's layout
   * - ``make typ-pair-check``
     - none of its own; it runs ``scripts/compare_pair.py``, seen to fail at slow in every run of the pair checks
     - 
   * - ``scripts/check_spares.py`` (``make release21-spare-check``)
     - release 2.1's placed DEF with every two-input NAND spare west of the die's middle left out (``--drop-west sg13g2_nand2_1``, every run of the target); run K3's placed DEF with every XNOR2 spare taken out; the same with ``spare_c000_flop_clk``'s reset moved onto ``spare_c000_hi``; the same with ``spare_c000_gate_clk``'s scan enable moved onto it
     - exit 1: "11268 registers lie beyond 200 um of the nearest spare" (run K6); "no spare of type sg13g2_xnor2_1 (role xnor2_0)"; "spare_c000_flop_clk/RESET_B is not on the clk domain's reset, it comes from spare_c000_hi"; "spare_c000_gate_clk/SCE is not on scan_en through buffers"
   * - ``scripts/check_floorplan.py`` with the spare settings
     - release 2.1's placed DEF with the spares' limit set to 30,000 um2 in a further settings file; release 2.0.1's placed DEF, which has no spares, with release 2.1's settings
     - exit 1: "spares take 41132 um2, over their limit of 30000 um2"; "no cell carries the spare prefix ``spare_``"
   * - ``make release21-gds-repeat``
     - the two streams before their time stamps are set to zero, from the same filled layout of run K2
     - two checksums (``c41efa0c...`` and ``2b106d0d...``), where the streams without time stamps give one (``bbaff96c...``)
   * - ``scripts/check_async_clears.py`` (``make release22-clear-check``, ``make release22-before``)
     - release 2.1's synthesized netlist (every run of ``make release22-before``); release 2.2's synthesized netlist with ``u_kalman.state_select``'s reset pin joined to ``core_rst_n``, with ``u_axi.axi_arready``'s joined to ``host_core_rst_n``, and with the state memory's ``A_MEN`` wired to ``core_rst_n``; that netlist cut at 10 MB, and without its ``endmodule``
     - exit 1: "105 endpoints of 3 readies and 2752 input pins of 10 memories can change asynchronously with rst_n, from 35 registers"; exit 1 with 3 endpoints from 1 register, with ``axi_arready`` alone, and with "port rst_n > u_reset_core.u_bypass" on ``A_MEN``; exit 2: "can't parse pin A of _149655_" and "module lqg_slice has no endmodule"
   * - release 2.2's bench runs ``decisions`` and ``modes16`` (``make release22-before``)
     - release 2.1's RTL with release 2.2's bench (every run of the target); release 2.2's RTL with each of the planted faults ``stale_beats`` and ``restart_cut`` (sign-off's ``faults``)
     - "cmd_out_valid expected 0 got 1 (test decisions, case 1, ...)" and "read b01c expected 00000000 (mask ffffffff) got 00000020"; with ``restart_cut``, "cmd_out_valid expected 1 got 0 (test decisions, case 4, ...)"
   * - ``tests/test_model.py`` of release 2.2
     - release 2.1's model
     - the discard test fails (beat 4 missing in cycle 1 of frame B)
   * - release 2.3's bench run ``staging`` (``make release23-before``)
     - release 2.2's RTL with release 2.3's bench (every run of the target); release 2.3's RTL with the planted fault ``stale_staging`` (sign-off's ``faults``, and once by hand in the working folder)
     - "write 2074 response expected 10 got 00 (test staging, case 15, cycle 14058, segment 4 cycle 22)", the same line with the fault
   * - ``tests/test_model.py`` of release 2.3
     - release 2.2's model
     - the two core reset staging tests fail, 50 others pass
