Synthesis at 8 ns
=================

The RTL of ``e156d70`` was synthesized against the slow corner (1.08 V, 125 C) with the technology LEF for wire estimates, every register kept with its polarity, and the RTL's clock gates kept. The cell count by unit (``build/synth/cells_by_unit.txt``, written by ``tools/synth.tcl``) replaces the plan's estimate:

.. list-table::
   :header-rows: 1

   * - unit
     - plan estimate
     - synthesized cells
   * - Kalman engine (4 lanes, memory control, gain and state SRAMs)
     - 58,000
     - 91,807
   * - coefficient banks with their MAC lanes (8)
     - 52,800
     - 54,726
   * - command path
     - 2,000
     - 1,501
   * - host interface (slave and registers)
     - 3,000
     - 2,716
   * - slope path
     - 1,000
     - 290
   * - frame sequencer
     - 500
     - 379
   * - reset synchronizers and top
     - 
     - 22
   * - total
     - 117,000
     - 151,441

The registers number 22,516. Cell area with the ten SRAMs is 3.746 mm2.

The Kalman lanes are the difference: 22,200 cells each against 14,000 planned. About half of a lane's area is the context that the specification requires (eight slots of prior states, prediction, command history and gains, 2,240 flops a lane), and about 28% is its eight 16x24 multipliers. No logic was added or removed to move the count.

Synthesis's own estimate of the layout missed 8 ns by 0.70 ns, on buffers that it leaves to layout. Placement met the clock (run 3 in ``index.rst``).

The synthesized netlist was proved equal to the RTL by the equivalence checker in 2 min 45 s, with ``scan_en`` held at 0, the scan outputs left out, and glitches on clocks and resets not looked for.
