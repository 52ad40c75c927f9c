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
