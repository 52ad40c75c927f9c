Specification of lqg_slice
==========================

``lqg_slice`` is the modal LQG controller slice of an adaptive-optics real-time controller. It is one flat hard macro on IHP SG13G2, closed at 125 MHz. Eight copies sit abutted in a row. Each copy takes the slope stream on its west edge and forwards it east after exactly four cycles, projects every frame's slopes onto its own 32 modes, filters each mode with a steady-state LQG estimator, and appends four 16-bit commands per beat to the command stream that also passes east through it. A host loads and reads back every memory over AXI4-Lite on the south edge.

What is seen at the ports and registers is given in the interface document (*Interface of lqg_slice*). This document gives the structure, the arithmetic, the timing plan and the physical plan.

The sizing parameter ``MODES`` is 32. It is the only value in the accepted range (16 to 40) that gives ten SRAMs and the chip's 256 modes over eight copies. The RTL accepts ``MODES`` of 16 and 32, since each Kalman lane takes its modes from whole SRAMs in its own column.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - unit
     - module
     - contents
   * - slope path
     - ``slope_pipe``
     - west input register, three further passthrough stages, forwarding flag, frame tracking and slope index, fan-out register for each column
   * - coefficient bank (8)
     - ``coef_bank``
     - one 512x64 SRAM, its DOUT register, bank slope and lane slope registers, control pipeline, four MAC lanes, host port
   * - MAC lane (32)
     - ``mac_lane``
     - 16x16 multiply in two stages, 40-bit saturating accumulate, round to the 24-bit measurement
   * - Kalman lane (4)
     - ``kalman_lane``
     - context of its eight modes, innovation, measurement update, command, time update on the same multipliers
   * - Kalman memory control
     - ``kalman_mem``
     - gain and state SRAMs, load and turnaround sequencing, distribution to the four lanes, host port
   * - command path
     - ``cmd_pipe``
     - west input register, passthrough stages, upstream detection, own-command buffer, merge into the east output register
   * - frame sequencer
     - ``frame_seq``
     - enable, load and disable, frame outcome, overrun detection, frame phase counter, counters
   * - host interface
     - ``axi_slave``, ``csr``
     - AXI4-Lite slave and staging registers on ``axi_clk``; request handshake, decode, arbitration time-out and registers on ``clk``
   * - wrappers
     - ``sram_512x64``, ``sram_256x64``, ``sram_256x48``, ``clock_gate``, ``reset_sync``
     - kit macros and cells

Mode mapping
------------

Kalman lane k computes modes 4j+k, one in each step j from 0 to 7, so command beat j carries modes 4j to 4j+3. Lane k lies in column k with coefficient banks k and k+4. Field i of a word in bank k holds the coefficient of mode 4i+k, and field i in bank k+4 holds that of mode 16+4i+k. Step j of lane k therefore takes its measurement from field j of bank k (j < 4) or field j-4 of bank k+4, all within its own column.

Pipeline and latency
--------------------

Every entry is a register that holds its value in the cycle given.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - cycle
     - slope and command paths
     - projection and filter
   * - 1
     - west input registers
     - frame tracking, slope index
   * - 2
     - passthrough stage 2
     - column fan-out register: slope, address, read, first, last
   * - 3
     - passthrough stage 3
     - SRAM read, bank slope register
   * - 4
     - east output registers
     - DOUT register, lane slope register
   * - 5, 6
     - 
     - multiply stages 1 and 2
   * - 7
     - 
     - accumulate
   * - 8
     - 
     - measurement (round and saturate); ``frame_go`` for a processed frame
   * - 9 to 16
     - 
     - Kalman stages for step 0: innovation, L times e (two), updated state, K times state (two), sum, command
   * - 17 to 24
     - own beats 0 to 7 in the east output register (head)
     - 

Step j enters the Kalman pipeline one cycle after step j-1, so its command is held in cycle 16+j. The last own beat is on the east pins in cycle 24 against the bound of 26 (18 plus one per four modes). A frame of 512 slopes takes 536 cycles from its first slope to its last own beat, counting both.

Number formats and equations
----------------------------

Every sum is exact before its one rounding. Rounding is to nearest with ties away from zero: round(x / 2^n) is floor((x + 2^(n-1)) / 2^n) for x of 0 or more and -floor((-x + 2^(n-1)) / 2^n) for negative x. sat_w(x) clamps x to the range of a w-bit two's-complement number.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - quantity
     - bits
     - format
   * - slope s, reconstruction coefficient r
     - 16
     - signed integer
   * - accumulator
     - 40
     - saturates on every add
   * - measurement y
     - 24
     - sat24(round(acc / 2^16))
   * - a1, a2, b1, b2, L1 to L4, K1 to K4
     - 16
     - signed, 13 fraction bits
   * - states t1, t2, v1, v2, prediction p, innovation e
     - 24
     - scale of y
   * - command u
     - 16
     - scale of y divided by 2^8

Projection, for each mode m and frame with slopes s_0 to s_(n-1): acc_0 = sat40(r_m,0 s_0) and acc_j = sat40(acc_(j-1) + r_m,j s_j); y_m = sat24(round(acc_(n-1) / 2^16)).

Filter, per mode and processed frame. The context holds, for every mode, the prior states t1', t2', v1', v2', the prediction p, the commands u1 (last frame) and u2 (two frames ago), and the gains L1 to L4 and K1 to K4.

1. Innovation: e = sat24(y - p).
2. Measurement update of each state with its gain (t1 with L1, t2 with L2, v1 with L3, v2 with L4): x'' = sat24(x' + round(L x e / 2^13)).
3. Command: u = sat16(round((K1 t1'' + K2 t2'' + K3 v1'' + K4 v2'') / 2^21)).
4. History: u2 takes u1 and u1 takes u.
5. Write-back of t1'', t2'', v1'', v2'', u1 and u2 to the state memory.
6. Time update for the next frame, with a1, a2, b1 and b2 as read in the turnaround: t1' = sat24(round((a1 t1'' + a2 t2'') / 2^13)), t2' = t1'', v1' = sat24(round((b1 v1'' + b2 v2'') / 2^13)), v2' = v1''.
7. Prediction for the next frame: p = sat24(t1' + v1' - 2^8 u2), with u2 as after step 4.

A load takes the stored states as posteriors (t1'' and the others) and the stored u1 and u2 as they are, then runs steps 6 and 7.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 18 18

   * - memory
     - kit macro
     - count
     - size (um)
     - wrapper
   * - coefficients
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - ``sram_512x64``
   * - gains
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78
     - ``sram_256x64``
   * - states
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - 596.48 x 118.78
     - ``sram_256x48``

Word layouts are in the interface document. Each macro has a one-cycle read with 6.42 to 6.56 ns from clock to DOUT at the slow corner, so DOUT goes straight into a register beside the pins. At the slow corner the hold time is 0.85 ns on the address and 1.05 to 1.08 ns on the data inputs (0.34 and 0.41 ns at the fast corner). Pins lie on one long edge on Metal2, and the macro obstructs Metal1 to Metal4. The wrappers tie the BIST inputs to 0, ``A_DLY`` to 1 and the bit masks to ones, and drive ``A_REN`` and ``A_WEN`` from one read-or-write select.

Frame sequence and memory sharing
---------------------------------

Frames are tracked, taken, dropped and processed as the interface document states. A processed frame runs as follows, in cycles of that frame:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - action
   * - 0
     - last slope on the west pins
   * - 1
     - frame outcome decided; ``FRAMES`` + 1 for a processed frame; ``BUSY`` rises
   * - 8
     - ``frame_go``: every lane starts step 0 on the measurements
   * - 13
     - upstream detection on the west command pins
   * - 16 to 23
     - commands of steps 0 to 7 held in the lanes' command registers
   * - 24 to 119
     - turnaround: write-back of 96 state words and 96 gain reads
   * - up to 125
     - last time update written to the context; the engine is idle from cycle 126
   * - 17 onwards
     - own beats, as the command stream rules in the interface document say

A load takes 106 cycles from ``load_start`` to ``context_ready``: memory reads in its cycles 4 to 99 and the last time update in cycle 105. The 128-cycle minimum between the last slopes of processed frames comes from the turnaround. It lets frames of 128 slopes or more follow each other with no gap.

Command stream along the row
----------------------------

Every copy has the same latency, so the row's first beat reaches each copy's west pins in the 13th cycle after that copy's own last slope. The head of the row sends its beats in cycles 17 to 24, and each copy further east appends its own eight beats directly after the upstream last, whose flag it clears. With eight copies the easternmost copy sends its last beat in cycle 80 of its frame. The rules for a missing or broken upstream stream are in the interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - clock
     - port
     - func
     - shift
     - notes
   * - ``clk``
     - ``clk``
     - 8 ns
     - 40 ns
     - core, every datapath and memory
   * - ``axi_clk``
     - ``axi_clk``
     - 16 ns
     - 40 ns
     - divided outside from the core clock source; its rising edges coincide with every second ``clk`` rising edge, and STA times the crossing as synchronous

The crossing between the clocks carries a four-phase request and acknowledge: the AXI side holds a request level with its address, data and direction, the core serves it and raises an acknowledge level with the read data and the response, and each side lowers its level after seeing the other's. Each signal is a register in its own domain and is sampled by the other on a common edge, so no synchronizer is needed, but the chip must keep the skew between the two clock pins within 0.20 ns, and the constraints add that skew to the uncertainty of every crossing path.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is asserted asynchronously and released through a ``reset_sync`` in its domain, which ``test_mode`` bypasses. Registers that feed the other domain (the request, its payload, the acknowledge, the response and the core's ready flag) take a synchronous reset from their own domain's ``reset_sync``, so they change only on clock edges. Two more groups take a synchronous reset, each for its own reason. The registers that drive a memory's select, write and address (the column read flags, the bank requests of ``csr``, the host flags of each ``coef_bank`` and the select and write registers of ``kalman_mem``) take the core reset at the next ``clk`` edge, so that a reset never changes a memory input inside its setup and hold window. The AXI readies take the core reset at the next ``axi_clk`` edge from a ``reset_sync`` of ``rst_n`` on ``axi_clk``, so that the host and the slave agree on every handshake, and only ``axi_rst_n`` clears them at once. A core reset lowers the acknowledge and the ready flag, so the AXI side answers its open transfer with SLVERR. An AXI reset lowers the request, and the core abandons a request that it has not yet performed.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, ``test_mode`` is 1 and both clocks run at 25 MHz.

Test mode
~~~~~~~~~

A test holds ``test_mode`` at 1 from its first shift to its last, and ``test_mode`` never changes within a test. Both clocks run at 40 ns with their rising edges together, so the crossing between them is timed on the common edge as in ``func``. A pattern is shifted in with ``scan_en`` at 1, so that every scan flop takes its chain input (``SCD``) and every clock gate passes the clock through its test enable. Capture is one pulse of the 40 ns test clocks with ``scan_en`` at 0, in which every flop takes its functional input (``D``) and every clock gate follows its functional enable. ``scan_en`` then returns to 1, and the captured state is shifted out while the next pattern is shifted in. ``scan_en`` is an ordinary input of the test clocks: it changes after a clock edge and settles before the next one, within the port budget of the test mode. The constraints of releases 1.0 and 1.1 (``constraints/shift.sdc``) hold ``scan_en`` at 1. From release 1.2 the constraints of ``shift`` (``constraints/test.sdc``) time it from its pin, so that shift, capture and the ``scan_en`` tree to every scan flop and clock gate are timed in one mode.

With ``test_mode`` at 1 the multiplexer of each ``reset_sync`` passes the reset pin straight to its domain, and the two synchronizer flops are left out of the path. Each reset then acts on the registers as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - registers
     - ``rst_n`` low
     - ``axi_rst_n`` low
   * - ``clk`` registers with an asynchronous reset
     - cleared at once
     - unchanged
   * - memory select, write and address registers (``copy_read`` in ``slope_pipe``, ``bank_req`` in ``csr``, ``host_issued`` and ``host_done`` in ``coef_bank``, the select and write registers in ``kalman_mem``)
     - cleared at the next ``clk`` edge
     - unchanged
   * - response to the AXI side in ``csr`` (``core_ready``, ``ack``, ``ack_error``, ``ack_rdata``)
     - cleared at the next ``clk`` edge
     - unchanged
   * - ``axi_clk`` registers with an asynchronous reset
     - unchanged
     - cleared at once
   * - request to the core in ``axi_slave`` (``req``, ``req_write``, ``req_addr``, ``req_wdata``)
     - unchanged
     - cleared at the next ``axi_clk`` edge
   * - AXI ready flags (``axi_awready``, ``axi_wready``, ``axi_arready``)
     - cleared at the next ``axi_clk`` edge
     - cleared at once

A register leaves reset at the first edge of its clock after its pin rises, with no synchronizer delay, so the release is timed for recovery and removal from the pin. The registers without a reset and the memories keep their contents. The synchronizer flops are still cleared by their pin, but their outputs are not used. Both resets must be held at 1 during a shift, because a reset clears the flops with a reset in the middle of the chains.

Unit interfaces
---------------

The units meet at the following signals. All are on ``clk`` unless stated, and a name in a column of four or eight is an array.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - signal
     - from, to
     - meaning
   * - ``beat_*`` (valid, first, last, data)
     - ``slope_pipe``, internal
     - west input register, cycle 1
   * - ``col_slope[4]``, ``col_addr[4]`` (9 bits), ``col_read[4]``, ``col_first[4]``, ``col_last[4]``
     - ``slope_pipe`` to ``coef_bank``
     - column fan-out register, cycle 2; ``col_read`` is 1 for each slope of a taken frame; the bank in column k and k+4 share column k's register
   * - ``frame_end``, ``frame_taken``, ``frame_restart``, ``frame_overlong``, ``stray``
     - ``slope_pipe`` to ``frame_seq``
     - one-cycle events in cycle 1, decoded from the west input register and the tracking state
   * - ``measurement[32]`` (24 bits)
     - ``coef_bank`` to ``kalman_lane``
     - measurement registers, valid from cycle 8 until the next frame's cycle 8
   * - ``frame_start``
     - ``slope_pipe`` to ``frame_seq``
     - first slope of a taken frame, in cycle 2 (``col_first`` of column 0)
   * - ``measurement_load``
     - ``frame_seq`` to ``coef_bank``
     - high in cycle 7 of a processed frame, so that only a processed frame loads the measurement registers
   * - ``frame_go``
     - ``frame_seq`` to ``kalman_mem`` and lanes
     - high in cycle 8 of a processed frame
   * - ``load_start``
     - ``frame_seq`` to ``kalman_mem``
     - one cycle, when ``ENABLED`` rises
   * - ``engine_busy``, ``context_ready``
     - ``kalman_mem`` to ``frame_seq``
     - load or turnaround running; context loaded
   * - ``own_valid``, ``own_data`` (64 bits)
     - lanes to ``cmd_pipe``
     - command registers of the four lanes, cycles 16 to 23
   * - ``frame_decided``
     - ``frame_seq`` to ``cmd_pipe``
     - high in cycle 1 of a processed frame, which discards the own beats of an earlier frame that are still waiting
   * - ``upstream_check``
     - ``frame_seq`` to ``cmd_pipe``
     - high in cycle 13 of a processed frame
   * - ``own_pending``, ``late``
     - ``cmd_pipe`` to ``frame_seq``
     - own beats not yet sent; one-cycle event when the upstream is given up
   * - ``host_req``, ``host_write``, ``host_addr``, ``host_wdata`` (64 bits)
     - ``csr`` to each memory unit
     - request level, held until ``host_done`` or withdrawn by the time-out
   * - ``host_grant``, ``host_done``, ``host_rdata`` (64 bits)
     - memory unit to ``csr``
     - grant in the cycle that the SRAM is accessed; done two cycles later with the read data. A grant is binding: the access completes even if the request falls in the grant cycle.

Size
----

The first synthesis corrects the planned size. At ``MODES`` = 32 it gives about 151,000 cells against the requirement's estimate of about 105,000 and the plan's 117,000. ``MODES`` stays 32, since it alone gives the row its 256 modes and the slice its ten SRAMs. The counts below are those of the synthesis of the frozen RTL (150,738 cells, 22,516 registers).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - unit
     - planned
     - synthesized
   * - Kalman engine (four lanes, memory control)
     - 58,000
     - 91,334
   * - coefficient banks with their MAC lanes (8)
     - 52,800
     - 54,688
   * - host interface (slave and registers)
     - 3,000
     - 2,522
   * - command path
     - 2,000
     - 1,506
   * - slope path
     - 1,000
     - 289
   * - frame sequencer
     - 500
     - 374
   * - reset synchronizers and top
     - 
     - 25
   * - total
     - 117,000
     - 150,738

The Kalman lanes make the difference. Each has about 22,200 cells against the 14,000 planned. About half of a lane is the context of its eight modes (prior states, prediction, command history and gains, 2,240 flops), and about 28% is its eight 16x24 multipliers. The specification's limit of 210,000 cells is a ceiling at twice the requirement's estimate, and not the estimate itself.

Release 1.1
-----------

Release 1.1 adds the count of saturated commands (``SATURATED`` at 0xB01C, described in the interface document). It is made as a functional ECO on the routed database of release 1.0, so the RTL of release 1.0 stays frozen and the change stands as patches that the build applies to a copy (``eco/``).

Each Kalman lane flags a command that is clamped. The flag does not come from the rounding adder. The rounded command leaves the 16-bit range exactly when the 42-bit feedback sum is at or above 2^36 - 2^20, or at or below -(2^36 + 2^20), so the lane compares the sum with these two bounds in the cycle that loads the command register, and the flag is held with the command. ``csr`` adds the four flags of a beat into a 3-bit sum in the next cycle, and the sum into the 32-bit count in the cycle after. The count that includes own beat j is therefore held from cycle 18+j. The flags and the sum have no reset, because ``frame_valid`` clears the flags at the first edge of a core reset and the sum is clear at the second, well within the reset's four cycles. The count itself is reset with the other registers.

The change adds 39 registers (4 flags, the 3-bit sum and the 32-bit count) and widens the read multiplexer of ``csr``. The synthesis of the patched RTL has 150,783 cells against 150,738 for release 1.0. The ECO itself is described in the integration notes and in runs/.

Floorplan
---------

The outline is set from the measured placed area at 1.6:1, long east-west, at 62% starting utilization, and is fixed at RTL freeze. The floorplan takes the netlist's cell area, the growth of the scan flops and 3.5% of placement growth (ties, port buffers and repair, as measured) as the placed area, 2.779 mm2 of cells and 1.365 mm2 of SRAM, and sizes the core for 62% of it. That gives a die 3,301.2 um wide. The four bank columns need 3,137.9 um and two 10 um gaps, which leaves 119.2 um for the south channel, just under its floor of 120 um, so the floor sets the width. The height is the width over 1.6, rounded to whole rows. The frozen outline is a die of 3,301.92 by 2,063.88 um (6.815 mm2, 1.600:1) with a core of 3,277.92 by 2,033.64 um. Placement then measures 2.794 mm2 of cells, 62.4% of the core with the SRAMs.

* The die is four columns of about 785 um, two on each side of a south channel of 120 um. Column k has bank k against the north core edge (R0, pins facing south) and bank k+4 against the south core edge (MX, pins facing north).
* Each bank's MAC lanes stand in front of its pins. The column's Kalman lane and its context fill the middle of the column, so every measurement reaches its lane within the column.
* The gain SRAM (R0) and the state SRAM (MX) stand at the middle of the die, above and below a centre-line channel of at least 150 um that stays free of macros.
* The centre line carries the slope fan-out, the address registers and the passthrough registers. Each lane's commands go east to the output register in one cycle.
* Every south pin enters through the south channel. The clock delay chains stand at the clock pins and the host interface at the channel's north end. The 152 south pins spread evenly over the 100 um between the halos of the middle banks, on the Metal4 tracks, with 93 one-track (0.48 um) and 58 two-track gaps between them. Each pin's wire leaves north on its own track.
* West and east pins are on Metal3, grouped about the centre line, every east pin at its west partner's offset. South pins are on Metal4. No signal pin is on the north edge.

RTL freeze
----------

The RTL is frozen at ``07bf234``, with the outline above (die 3,301.92 by 2,063.88 um, core 3,277.92 by 2,033.64 um). The flow builds that die whatever the netlist's area gives. A later change to the RTL needs a reason from a report, a review finding or a failing test.

Power
-----

``VDD`` and ``VSS`` enter from the north edge on TopMetal1 pins, since the row's supply trunk lies north, and the static drop is computed with the supply fed there only. TopMetal1 straps 10 um wide run north to south over the die, one of each net every 140 um, and every Metal1 rail joins each strap of its net through a stack of four cuts a level. The core has no Metal5 straps. Running east to west, they would lie parallel to the rails and join them only through the same stacks, while taking Metal5 signal tracks, and the drop with the north feed alone is 1.79 to 1.80% on ``VDD`` and 1.48% on ``VSS`` without them (sign-off of releases 1.0 to 1.2). Over each SRAM, Metal5 straps cross its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``). The drop limit is 3% per rail (36 mV at 1.2 V). Signals use Metal1 to Metal5 and nothing above. TopMetal2 belongs to the chip.

Clock tree and scan
-------------------

Both clocks enter through the south channel. A delay chain at each root centres the earliest and latest sink at the slow corner near 2.6 ns (2.2 to 3.0 ns required at the slow corner), and the tree is balanced below it to a skew of at most 0.6 ns. The chain is sized on the placement's wire estimate, less each clock's measured offset to sign-off's max-RC extraction (0.28 ns on ``clk``, 0.04 ns on ``axi_clk``). The west input and east output registers hang near the mean arrival. The ``axi_clk`` tree gets the same insertion delay, since the crossing is timed as synchronous. Register groups with an enable are gated through ``clock_gate`` (sg13g2_slgcp_1, its test enable driven by ``scan_en``), and synthesis gates the remaining enabled registers with the same cell. Scan is full: flops are replaced by scan flops after the floorplan and stitched by location after global placement into 16 chains, each within one clock domain, with a buffer tree on ``scan_en``.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget at the slow corner
   * - SRAM read
     - 8 ns less 6.56 ns clock to DOUT, 5% derate (0.33 ns), 0.25 ns uncertainty and the register's setup leave about 0.5 ns for wire and skew
   * - 16x16 multiply
     - about 6.8 ns, so two stages
   * - passthrough hop
     - about 1.2 mm a stage, buffered
   * - slope and command ports
     - 8 - 2.8 - 0.25 = 4.95 ns inside, against the mean clock arrival
   * - AXI ports
     - 16 - 7.2 - 0.25 = 8.55 ns inside
   * - clock crossing
     - 8 ns less 0.25 ns uncertainty and 0.20 ns of pin skew
   * - port hold
     - minimum port delays are 0 on both sides, so every output changes no earlier than the mean clock arrival and every input holds against a change at it, and two abutted copies meet hold
   * - SRAM input hold
     - 0.85 ns on addresses and 1.1 ns on data at the slow corner, 0.41 ns at the fast corner

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - area item
     - mm2
   * - eight 512x64 SRAMs
     - 1.201
   * - 256x64 and 256x48 SRAMs
     - 0.164
   * - standard cells as placed (measured)
     - 2.794
   * - total as placed (measured)
     - 4.159
   * - core (frozen, 62.4% at placement)
     - 6.666

The 133 MHz grade
-----------------

Release 2.0 is a faster bin of the same slice: the same function, ports, register map, outline, pins and hand-off set, closed with ``clk`` at 7.5 ns (133 MHz) and ``axi_clk`` divided from it at 15 ns. The specification's limits for the grade (``signoff/lqg_slice_133.limits.toml``) differ from those of release 1.0 in these two periods alone. Port budgets stay in nanoseconds (2.8 ns on the slope and command ports, 7.2 ns on AXI4-Lite, 16 ns on every port in ``shift``), and so do the uncertainties, the insertion window of 2.2 to 3.0 ns, the skew of 0.6 ns, the IR-drop limit and the bench's latency goals. The test clocks stay at 40 ns.

The grade is a full implementation from synthesis at the new periods, in the die of release 1.2 and with its pins, so that it drops into the same row. Its RTL is release 1.1's, the frozen RTL with the saturation patches, and the bench runs at 7.5 ns. Synthesis at 7.5 ns gives 151,868 cells against 150,783 at 8 ns, and placement 62.5% of the frozen core.

Budgets
~~~~~~~

The budgets below are for the slow corner (1.08 V, 125 C) with 5% derate on cells and wires, 0.25 ns of setup uncertainty and 0.34 to 0.45 ns of setup on a scan flop, depending on the slew at D. The two right columns give the worst slack of each class in two runs of the grade's records, timed on the flow's extraction with both clocks propagated. Run G1 ran release 1.1's RTL and flow unchanged at 7.5 ns. Run G7 is the grade's flow as released, with the memory clock lead and the repair margin below, timed after fill, which the flow's extraction counts as grounded metal.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - path class
     - budget
     - run G1
     - run G7, with fill
   * - SRAM read
     - 7.5 less 6.78 ns from clock to DOUT, 0.35 ns of setup and 0.25 ns of uncertainty leave 0.12 ns for the DOUT wire and for the derate on the clock paths that the memory and its read registers do not share. The memory's slow table gives 6.42 ns at the smallest load and 6.56 ns at the largest (0.064 pF) with a sharp clock, and 6.46 ns at the load of one read register and its buffer, 6.78 ns with the derate. The read needs the lead below.
     - +0.057
     - +0.208
   * - MAC multiply stage 1
     - 6.9 ns for clock to Q of the DOUT register, the coefficient wire from the read band to the lane and the 16x9 and 16x8 partial products
     - +0.209
     - +0.203
   * - MAC stage 2, accumulate, round
     - one 32-bit add, one 41-bit saturating add, one 25-bit rounding add, a stage each
     - over +0.6
     - +0.626
   * - Kalman 16x24 products
     - stage 1 of each product (two 8x24 partial products) from the operand registers, as for the MAC
     - +0.213
     - +0.402
   * - Kalman sums and saturation
     - one stage each
     - +0.355
     - +0.478
   * - gain and state distribution
     - the DOUT registers of the gain and state memories at the die's centre to the context registers of the four lanes, up to 1.4 mm away, in one cycle
     - over +0.6
     - +0.915
   * - slope passthrough and fan-out
     - a hop of about 1.1 mm between passthrough registers, and the centre line's fan-out register to the column registers
     - over +0.6
     - +1.687
   * - own commands to the east output
     - the command buffer's read to the east output register across the die
     - over +0.6
     - +0.466
   * - host paths to the memories
     - ``csr``'s address and data registers to the ten memories
     - over +0.6
     - +0.937
   * - slope and command ports
     - 7.5 - 2.8 - 0.25 = 4.45 ns inside, against the mean clock arrival, for one register and its wire to the pin
     - over +0.6
     - +1.180
   * - AXI4-Lite ports
     - 15 - 7.2 - 0.25 = 7.55 ns inside
     - over +0.6
     - over +0.6
   * - crossing between ``clk`` and ``axi_clk``
     - 7.5 ns less 0.25 ns of uncertainty and 0.20 ns of pin skew; each crossing register is one flop to one flop
     - over +0.6
     - +1.400
   * - reset recovery
     - the synchronized resets reach every register within 7.5 ns less setup and uncertainty
     - +0.79
     - +1.100
   * - ``scan_en``
     - constant in ``func``; in ``shift`` 40 - 16 - 0.25 = 23.75 ns to every scan flop and clock gate, as in release 1.2
     - not timed in ``func``
     - not timed in ``func``

Sign-off's extraction does not count the fill, and in release 1.2 the project's grounded-fill timing took 0.136 ns from the worst path at slow (+0.346 to +0.210 ns). Run G3, the first with the lead, lost 0.083 ns to fill on its worst path, a gain memory read bit fanned out to lane 0 through a string of the smallest inverters, which the repair had left because the path met timing with 0.168 ns. The grade's flow therefore repairs setup to a margin of 0.15 ns after the clock tree, on global routes and in the ECO (``flow/settings_133.tcl``), so that the fill leaves every path positive. Sign-off times the unfilled layout. ``make grade133-fill-timing`` times the filled layout as sign-off does, once with the fill left out and once with every fill shape grounded, for setup and hold in both modes at slow and fast, and the grade is held to 0 ns or more there.

Two abutted copies share each stream port path: the sending copy's register to its east pin and the receiving copy's west pin to its register. Each side is budgeted 4.45 ns against a 7.25 ns path, so the pair closes only if the two sides use 7.25 ns together. In run G7 the slowest stream output path has 1.180 ns of slack and the slowest stream input path 1.247 ns, so the pair path has 7.25 - (4.45 - 1.180) - (4.45 - 1.247) = 0.78 ns in hand. ``make pair-check`` times the routed pair flat at 7.5 ns at slow and fast.

Memory clock lead
~~~~~~~~~~~~~~~~~

The SRAM read cannot be shortened in logic: DOUT goes straight into a register beside the pins, with no gate between. The read is closed in the clock tree instead. After the tree is built, each memory's clock pin is moved from its own leaf to the input of the clock gate of its read registers (``u_dout_gate`` in each bank, ``u_gain_dout_gate`` and ``u_state_dout_gate`` in the Kalman memory control). The memory and its registers then share the tree down to that gate, so the derate acts only on the gate, its subtree and the memory's own buffers. At the gate's input the memory leads its registers by the gate and its subtree, 0.67 to 0.76 ns at slow (run G3). Buffers in front of the memory's clock pin then cut the lead to 0.25 ns at slow, measured against the mean of its read registers, within one buffer's delay (0.21 to 0.29 ns in run G3). The read registers of one memory sit in one band and on one gated subtree, and their arrivals spread by 0.01 to 0.06 ns, so the earliest of them still sees a lead of 0.19 ns or more. In run G1, without the lead, the tree happened to give the memories leads from 0.01 to 0.36 ns. The worst read in G1 had 0.21 ns of lead and +0.057 ns of slack, because its memory and registers shared the tree only near the root.

With the lead, the read has 0.12 + 0.25 = 0.37 ns for its wire and the unshared clock paths, which took 0.16 ns in run G7 (+0.208 ns slack with fill). The lead fits in the clock targets as follows.

* Skew. The register tree is built to a skew of 0.3 ns. A memory sits about 0.25 ns before its own read registers, so the skew over all sinks stays under 0.3 + 0.29 = 0.59 ns against 0.6 ns in the worst case, where a memory's registers are the earliest registers. The read registers lie in the middle of the spread, and the measured skew is 0.40 ns at slow and 0.24 ns at fast (run G7, flow's extraction with fill). ``make check-clock`` fails on a skew over 0.6 ns or a sink outside the window.
* Insertion. The delay chain at the clock pin centres the earliest and latest sink, memories included, near 2.6 ns at slow, with the measured offset of 0.28 ns between the placement estimate and sign-off's extraction. Run G7 has ``clk`` from 2.375 to 2.773 ns at slow with fill, inside the window of 2.2 to 3.0 ns by 0.175 ns at the early end.
* Alignment with ``axi_clk``. The crossing is timed as synchronous, so the register arrivals of both clocks should agree. At slow they agree within 0.03 ns (means of 2.664 and 2.634 ns in run G7), but at fast the ``axi_clk`` registers lead by 0.11 ns, because the ``clk`` tree has far more wire, whose delay falls less at the fast corner than that of cells. Chains of buffers in place of delay cells did not change this (run G6). The crossing from ``axi_clk`` to ``clk`` keeps 0.032 ns of hold at fast after repair (run G7), and sign-off's hold at fast is the check.
* Hold at fast. The tree scales to about 45% at the fast corner, so the lead is about 0.11 ns there. It makes hold at the memory's inputs easier by that much, since the memory now captures before the registers that drive it. The read registers' hold is held by the memory's clock to DOUT at fast, over 2 ns.
* Setup at the memory's inputs. The address, data and select registers lose the lead. In run G7 they keep 0.937 ns or more.

RTL
~~~

No RTL change is made for the grade, because no timing report calls for one: every logic class met 7.5 ns with 0.2 ns or more in run G1, and the one class that did not, the SRAM read, is closed by the memory clock lead. The grade therefore keeps every latency of release 1.1: slope and command passthrough exactly 4 cycles, the last own beat in cycle 24 after the last slope (bound 26) and 536 cycles for a 512-slope frame (bound 538). A stage added after DOUT would give 25 and 537, two stages 26 and 538, at the bounds, and the passthrough can take none. The grade's netlist is proved equal to release 1.1's RTL by equivalence, and the bench of release 1.1 runs on that RTL at 7.5 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 1.2 draws 175.9 mW in the bench's workload at 8 ns, with a static drop of 1.80% on ``VDD`` and 1.48% on ``VSS``, so the grade is expected near 188 mW and near 1.92% and 1.58%, within the 3% limit with the same grid.

Spare cells
-----------

Release 2.1 is the 133 MHz grade laid out again with clusters of spare cells, so that a logic fix found after the masks are made can be made in metal and vias alone. The RTL is release 1.1's and the outline and pins are release 1.2's, as for release 2.0.1. The spares are not part of the function: they take no part in any functional path, and the counts of this section give them apart from the function's cells. A fix under sign-off's ``base_layers`` can add no cell and move none, so everything that such a fix may need must already stand in the layout, placed, powered, tied and, for a flop or a clock gate, on its clock tree.

Cell mix
~~~~~~~~

A late fix most often touches the control logic: counters, decodes, enables and multiplexers in the AXI slave, the registers, the frame sequencer, the Kalman memory control and the command pipe. The cells that synthesis and repair use there were counted in the fan-in, up to eight cells deep, of the 587 control registers of release 2.0.1's placed netlist (``scripts/control_cells.py``). Of 3,093 cells, 25% are inverters, 23% buffers, 19% two-by-two AND-OR-inverts (a22oi, the multiplexer form of the read and write selects), 11% NAND and 7% NOR gates of two to four inputs, 8% other AND-OR and OR-AND inverts, 4% XOR and XNOR gates and 3% AND gates. Each cluster therefore holds the following cells. The inputs of the larger gates can be tied so that one serves as a smaller one (a22oi as a two-input NAND, mux2 as an AND-OR).

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 15

   * - role
     - cell
     - count
     - area (um2)
   * - two-input NAND, NOR
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 29.0
   * - inverter
     - sg13g2_inv_1
     - 2
     - 10.9
   * - AND-OR-invert
     - sg13g2_a21oi_1, sg13g2_a22oi_1
     - 1 each
     - 20.0
   * - OR-AND-invert
     - sg13g2_o21ai_1
     - 1
     - 9.1
   * - multiplexer
     - sg13g2_mux2_1
     - 1
     - 18.1
   * - XNOR
     - sg13g2_xnor2_1
     - 1
     - 14.5
   * - buffer
     - sg13g2_buf_2
     - 2
     - 18.1
   * - delay cell for hold repair
     - sg13g2_dlygate4sd3_1
     - 2
     - 32.7
   * - scan flop on ``clk``
     - sg13g2_sdfrbpq_1
     - 1
     - 63.5
   * - clock gate on ``clk``
     - sg13g2_slgcp_1
     - 1
     - 30.8
   * - tie low and tie high
     - sg13g2_tielo, sg13g2_tiehi
     - 1 each
     - 14.5
   * - scan flop and clock gate on ``axi_clk``, host clusters only
     - sg13g2_sdfrbpq_1, sg13g2_slgcp_1
     - 1 each
     - 94.3

A cluster holds 19 cells in 261.3 um2, and a host cluster 21 cells in 355.6 um2. The scan flop is the kind that the control registers use. The delay cells are there because a fix at a new flop can need hold repair at the fast corner, where the trees' arrivals spread by about 0.24 ns (release 1.1's ECO needed delay cells at its new flops, runs E10 and E11), and no cell can be added later.

Reach and pitch
~~~~~~~~~~~~~~~

A fix that takes a spare at a distance d from the registers it serves adds, in the worst case, a wire of length d on the original driver and a wire of length d driven by the spare. ``scripts/spare_reach.tcl`` gives the delay at slow of each spare driving a wire of length L to one load (0.3 ns input slew, the flow's wire estimate at sign-off's max-RC scale, the wire's resistance as an Elmore term):

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 12 12 12

   * - cell (ns at slow)
     - 0 um
     - 100 um
     - 200 um
     - 250 um
     - 300 um
   * - sg13g2_inv_1
     - 0.114
     - 0.275
     - 0.380
     - 0.429
     - 0.480
   * - sg13g2_nand2_1
     - 0.146
     - 0.344
     - 0.491
     - 0.563
     - 0.636
   * - sg13g2_o21ai_1, the slowest
     - 0.225
     - 0.459
     - 0.673
     - 0.780
     - 0.889
   * - sg13g2_mux2_1
     - 0.273
     - 0.384
     - 0.468
     - 0.509
     - 0.552
   * - sg13g2_buf_2
     - 0.213
     - 0.262
     - 0.317
     - 0.345
     - 0.372

At 200 um the slowest spare takes 0.673 ns, and a two-input NAND driving the first 200 um takes 0.345 ns more than unloaded, so a fix costs about 1.02 ns at slow, and at 250 um about 1.20 ns. The same script times the control registers of a routed layout at slow. In release 2.0.1 the worst of the 587 has 0.942 ns of setup slack, 5% have less than 1.190 ns, 10% less than 1.412 ns, and the median is 3.883 ns. In release 2.1 (run K6, ``make release21-reach`` on its routed layout) the worst has 0.616 ns, 1% less than 0.924 ns, 5% less than 1.168 ns, 10% less than 1.383 ns, and the median is 4.240 ns. A fix at 200 um therefore closes on 98% of the control registers, and a fix at 250 um misses on about 5% of them. The reach is set to 200 um, Manhattan, from every standard-cell register to the nearest spare of each type, and for a flop or a clock gate to the nearest one on the register's own clock. The host clusters' ``axi_clk`` flops and clock gates are held to the same reach from the ``axi_clk`` registers and from every register of the AXI slave and of the registers unit, whatever its clock, since a fix on the crossing between them takes a flop of either clock.

The control registers with less slack than a fix at the full reach costs cannot take a spare that far away. In run K6 these are nine: seven bits of the registers' 64-bit read word (``u_csr.ack_rdata``), ``u_axi.axi_rdata[22]`` and ``u_axi.axi_awready``, with 0.616 to 0.993 ns. At 0.616 ns a fix affords about 80 um with the slowest spare and about 100 um with a multiplexer. Each of the nine has a multiplexer, an OAI and a buffer within 140 um, and the worst, ``u_csr.ack_rdata[59]``, a multiplexer at 102 um. A fix on one of them takes a spare within the length that its slack affords, or buffers its wire with a spare buffer. The check does not hold these registers to the shorter length.

The clusters stand on a grid. Its columns are 196.12 um apart, a quarter of a bank's width, counted from the south channel's centre line, so that one column runs up the channel beside the host interface and four stand over each bank column. Its rows are 180 um apart, counted from the core's centre line. On a full grid the farthest point lies half a pitch from a cluster in each direction, (196.12 + 180) / 2 = 188 um, inside the reach. A cluster is placed at the nearest legal site within half a pitch of its grid point, and a grid point with no room that near (inside a memory and its halo) gets none. In the placed and final layouts of run K6 every register has a spare of each type within 192 um (``scripts/check_spares.py``). Clusters within two columns of the channel's centre line, up to the first grid row past the gain memory, are host clusters and carry the ``axi_clk`` flop and clock gate. The AXI slave lies there, by the south pins, and the registers unit north and east of it, up to the centre channel and 380 um east of the channel's centre line. A bank request of the registers unit can follow its bank past the gain memory, as in run K4, where ``u_csr.bank_req[0]`` stood north of it.

Area
~~~~

The grid has 17 columns and 11 rows. 155 of its 187 points get a cluster, 31 of them host clusters, so the layout holds 3,007 spare cells in 43,422 um2: 310 each of NAND2, NOR2, inverters, buffers and delay cells, 155 each of a21oi, a22oi, o21ai, mux2, xnor2 and ties of each kind, and 186 each of scan flops and clock gates. That is 0.65% of the core. The function's cells take 62.5% of the core with the memories at placement, as in release 2.0.1, and the two together 63.2%.

The floorplan check holds the function's cells to 62% within one point, and the spares to their own stated area of at most 45,000 um2 (``spare_area_limit``). The outline is frozen at release 1.2's, so the spares cannot grow the core, and the 62% starting utilization is the function's. The function leaves about 0.5 points, some 35,000 um2, under 63%. Spares sized to that would need a wider pitch or a smaller mix, and a wider pitch misses the reach.

Connection
~~~~~~~~~~

Every spare instance, every tie cell that holds spare inputs and every net between them has a name that starts with ``spare_``. A cluster's members are ``spare_cNNN_ROLE`` (for example ``spare_c017_nand2_0``, ``spare_c017_gate_clk``, ``spare_c077_flop_axi_clk``), and its ties drive ``spare_cNNN_lo`` and ``spare_cNNN_hi``. The spare stage (``flow/spares.tcl``) runs between the floorplan and global placement. It finds the rows, the memories and their halos, the placement blockages, the read bands, the south channel and the pin rows by query, and places each cluster's cells at fixed, legal sites in two rows of at most 44 um, clear of all of these and 20 um clear of every pin.

* Logic cells have every input on the cluster's low tie and their outputs open. A fix cuts one input from the tie and joins it to its own net, so one tie serves the whole cluster. The ties and their nets are marked dont_touch, which keeps the flow's tie repair from giving each input a tie of its own.
* Each scan flop is a full member of its domain: its clock pin is on the tree of its clock, its scan enable on ``scan_en``, its reset on the domain's reset net, and it is stitched into a scan chain of its domain by location like any other flop. Only its data pin is tied low. A metal fix can neither add a clock buffer nor move a flop, and joining a distant leaf late skews that leaf's other sinks (release 1.1, run E9), so the flop is on the tree from the start.
* Each clock gate's clock pin is on the tree of its clock, its enable tied low and its test enable on ``scan_en``, as the function's gates. Its gated clock is open. A spare gate sits at a leaf of the tree, so registers moved onto its gated clock arrive a gate and an unbuffered net later than their neighbours. With four registers within about 200 um the ``clk`` tree stays inside its window (2.80 ns, skew 0.46 ns at slow, estimated on release 2.1's layout), with eight it reaches 2.90 ns and 0.56 ns, and with sixteen it leaves the window (3.13 ns, 0.79 ns). A spare gate therefore takes at most eight registers. A fix that gates a larger group changes the enable of the group's own clock gate with spare logic instead.
* The flops and the clock gate are not marked dont_touch, since the tree builder refuses such a sink.

The clock tree counts the 186 spare flops as sinks (155 on ``clk``, 31 on ``axi_clk``), and the insertion, skew, scan and reset checks count them with the function's flops. Chains 0 to 14 hold the ``clk`` flops and chain 15 the 312 ``axi_clk`` flops.

The spare flops and gates along the host band make the ``axi_clk`` tree deeper: in run K6 its registers land 1.19 ns after the clock edge at fast, level with the ``clk`` registers, where release 2.0.1's led them by 0.11 ns. That helps hold on the crossing from ``axi_clk`` to ``clk``, but the test mode's reset bypass runs the other way. With ``test_mode`` at 1, ``rst_n`` reaches the AXI ready flags through the host reset's multiplexer, timed against ``clk`` with 0.25 ns of uncertainty between the clocks and captured on ``axi_clk``, and its removal at fast fell to -0.061 ns in sign-off at ``u_axi.axi_wready``. The flow times the resets with ``test_mode`` at 0 and never sees that path. A stage of release 2.1 (``flow/reset_removal.tcl``) therefore times the test-mode constraints at fast on the final layout, puts a delay cell (sg13g2_dlygate4sd3_1) in front of every reset pin whose removal is under 0.1 ns, and routes the touched nets again before the fill. In run K7 it padded five pins: the three AXI ready flags and the two flops of the ``axi_clk`` reset synchronizer. From release 2.2 the ready flags take ``rst_n`` on their data path, and only ``axi_rst_n`` clears them, so that path is gone, and the stage finds no reset pin under 0.1 ns (run L1).

A fix made with the spares is a metal-only ECO on the final database: its script clears dont_touch on the spares that it takes and on their cluster's tie net, cuts the chosen inputs from the tie, joins the spares to the nets of the fix, sets dont_touch again on what stays tied, and routes only the touched nets, with sign-off's ``[frozen]`` table keeping ``base_layers`` (the same cells in the same places, fill too) and listing the spares and ties it rewires under ``except``.
