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

Reset bypass as a kit cell
--------------------------

The first full sign-off run found the raw ``axi_rst_n`` reaching 21 of the 64 ``u_axi.req_wdata`` registers in the final netlist:

.. code-block:: text

   fail reset/rst_n: axi_rst_n to u_axi.req_wdata[10]: stage 1 of 2 (u_axi.req_wdata[10])
   must feed one flip-flop of its own clock and nothing else

Synthesis had merged the ``test_mode`` multiplexer of ``u_reset_axi`` into the synchronous reset logic of those registers and rebuilt it from NAND gates (``nand2b`` and ``nand2`` on ``sync_stage[1]``, ``test_mode`` and the pin). The pin then reached them through gates that case analysis of ``test_mode`` = 0 does not cut, although the function does not depend on it. The other 43 registers kept the multiplexer cell. In ``07bf234`` the bypass is an instance of ``sg13g2_mux2_1`` in ``reset_sync``, kept through synthesis (``4d031b7``). Synthesis then gives 150,738 cells (Kalman engine 91,334, banks 54,688, command path 1,506, host interface 2,522, slope path 289, frame sequencer 374, synchronizers and top 25), proved equivalent to the RTL, and the crossings check of the second full sign-off run finds no raw reset past a synchronizer.
