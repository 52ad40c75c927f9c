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
