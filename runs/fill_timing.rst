Timing with metal fill
======================

Release 1.2 draws metal fill on Metal1 to Metal5 and TopMetal1 into release 1.1's routed layout. The fill reaches sign-off through the DEF, as 882,754 shapes in its ``FILLS`` section that belong to no net. Sign-off reads that DEF into OpenROAD and extracts it with ``extract_parasitics``, the kit's pattern rules (``IHP_rcx_patterns.rules``) and the technology LEF's resistance per cut, then scales the nominal capacitance by 1.12 for the slow corner and 0.88 for the fast one. ``flow/parasitics.tcl`` extracts the same way: the platform's ``rcx_patterns.rules`` is the same file as the kit's, byte for byte, and its cut resistances are the LEF's. This record answers whether that extraction sees the fill, and bounds what the fill does to timing where it does not.

All figures come from run FT1, ``make -j3 release12-fill-timing`` with the scripts committed beside this record (11 minutes). It compared release 1.1's layout (``build/eco1/flow/6_final.def``) with the filled layout of ``flow/fill.tcl`` (``build/release12/flow/6_final.def``, with the fill counts below).

.. list-table::
   :header-rows: 1

   * - layer
     - fill shapes
   * - Metal1
     - 137,604
   * - Metal2
     - 226,002
   * - Metal3
     - 172,421
   * - Metal4
     - 165,603
   * - Metal5
     - 160,595
   * - TopMetal1
     - 20,529

Method
------

``flow/fill_parasitics.tcl`` extracts three states of the layout, each in an OpenROAD session of its own that reads the DEF as sign-off does:

* no fill, release 1.1's layout;
* fill as extracted, the filled layout unchanged;
* grounded fill, the filled layout with every fill shape made a wire of ``VSS`` before extraction.

Each state is then timed in a session for each mode and corner, as sign-off times it: the corner's libraries and its own parasitics, the committed constraints read with the clock tree built, propagated clocks, on-chip variation, and recovery, removal and clock-gating checks. The modes are ``func`` (``constraints/func.sdc``) and release 1.2's ``shift`` (``constraints/test.sdc``). Without fill the sessions give release 1.1's sign-off figures to the picosecond (``signoff.rst``): at slow, setup +0.346 ns, hold +0.216 ns and recovery +0.419 ns, and at fast, setup +3.697 ns and hold +0.043 ns, on the endpoints that the record names.

Six nets were chosen on the layout without fill, by query: the longest bit of a named bus, the clock net with the most wire, and for each of Metal2 to Metal5 the signal net with the most wire on that layer.

.. list-table::
   :header-rows: 1

   * - net
     - chosen as
     - wire (um)
     - main layers (um)
     - fill shapes within 2 um on its layers
   * - ``u_bank3.dout[43]``
     - longest bus bit
     - 1,816
     - Metal4 918, Metal5 873
     - 304
   * - ``clknet_0__001005_``
     - clock net
     - 2,512
     - Metal5 2,501
     - 86
   * - ``net25699``
     - Metal2
     - 2,197
     - Metal2 845, Metal5 624
     - 217
   * - ``net24741``
     - Metal3
     - 1,870
     - Metal3 1,578
     - 159
   * - ``net29261``
     - Metal4
     - 3,117
     - Metal4 1,995
     - 339
   * - ``net25242``
     - Metal5
     - 2,560
     - Metal5 2,502
     - 122

Capacitance
-----------

Nominal capacitance in fF, total (ground and coupling) with the coupling part in parentheses:

.. list-table::
   :header-rows: 1

   * - net
     - no fill
     - fill as extracted
     - grounded fill
     - change, grounded
   * - ``u_bank3.dout[43]``
     - 196.6 (2.1)
     - 196.6 (2.1)
     - 251.0 (2.1)
     - +27.7%
   * - ``clknet_0__001005_``
     - 316.1 (0.3)
     - 316.1 (0.3)
     - 328.2 (0.3)
     - +3.8%
   * - ``net25699``
     - 330.2 (68.8)
     - 330.2 (68.8)
     - 356.1 (68.3)
     - +7.8%
   * - ``net24741``
     - 308.6 (131.3)
     - 308.6 (131.3)
     - 350.4 (128.7)
     - +13.5%
   * - ``net29261``
     - 490.9 (166.7)
     - 490.9 (166.7)
     - 542.1 (165.3)
     - +10.4%
   * - ``net25242``
     - 490.7 (285.0)
     - 490.7 (285.0)
     - 511.5 (285.7)
     - +4.2%

Sign-off's extraction does not count fill. OpenROAD reads the ``FILLS`` section as fill shapes of no net, and ``extract_parasitics`` leaves them out: every figure of the filled layout equals that of the layout without fill, and so does every slack below. Once the same shapes are wires of ``VSS``, the extraction counts them, and the capacitance of the chosen nets rises by 4 to 28%. The bus bit, which couples to almost no other net without fill, gains most. Coupling to other signal nets changes by 2% at most.

The fill stage's own extraction, in the router's session, does count fill. Its typical parasitics (``build/release12/flow/6_final_typ.spef``) give ``net24741`` 338.9 fF against 310.9 fF on release 1.1's, ``net29261`` 510.1 against 476.8, ``net25699`` 348.0 against 332.2, ``net25242`` 503.3 against 492.2 and the clock net 323.4 against 318.3, between the figures without fill and with grounded fill above.

Slack
-----

Worst slack in ns, without fill and with grounded fill. The filled layout as extracted gives the figures without fill in every row.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, no fill
     - setup, grounded
     - hold, no fill
     - hold, grounded
   * - func, slow
     - +0.346
     - +0.210
     - +0.216
     - +0.234
   * - func, fast
     - +3.697
     - +3.582
     - +0.043
     - +0.042
   * - shift, slow
     - +16.687
     - +16.597
     - +0.216
     - +0.234
   * - shift, fast
     - +20.942
     - +20.915
     - +0.043
     - +0.042

Worst paths with grounded fill:

.. list-table::
   :header-rows: 1

   * - check
     - path, grounded fill
     - path without fill, where another
   * - setup, func, slow
     - ``u_csr.bank_req[3]`` to ``u_csr.ack_rdata[27]``
     - ``u_bank6.dout[50]`` to ``u_bank6.lane[3].u_mac.partial_low[23]``
   * - setup, func, fast
     - ``u_bank0.dout[0]`` to ``scan_out[0]``
     - ``u_kalman.u_lane1.feedback_product[15]`` to ``scan_out[5]``
   * - setup, shift, slow and fast
     - ``rst_n`` to ``u_csr.ack_rdata[8]``
     - 
   * - hold, slow, both modes
     - ``u_kalman.state_wdata[11]`` to ``u_kalman.u_state.u_macro/A_DIN[11]``
     - ``u_kalman.state_wdata[6]`` to ``u_kalman.u_state.u_macro/A_DIN[6]``
   * - hold, fast, both modes
     - ``u_kalman.state_addr[1]`` to the scan data input of ``u_kalman.gain_select``
     - 

Grounded fill costs 0.136 ns of setup at slow in ``func`` and moves the worst path to the host read data of ``u_csr``. Hold at fast loses 1 ps, and hold at slow gains 18 ps on another path. Recovery at slow falls from +0.419 to +0.356 ns in ``func`` and from +15.964 to +15.870 ns in ``shift``, and removal changes by at most 24 ps, upward. Every slack stays positive.

Because sign-off does not count fill, its slack for release 1.2 is that of the layout without fill, and it can be optimistic by as much as this bound: 0.136 ns of setup at slow and 1 ps of hold at fast.

The estimate and what it leaves out
-----------------------------------

Grounded fill is the upper bound of the capacitance that fill adds to a net. Floating fill adds less, because it couples the net to ground and to its neighbours only in series. In the grounded state each ``dbFill`` shape is replaced by a special wire of ``VSS`` on the same layer and box, in the extraction session alone, and the DEF is not changed.

The estimate does not cover:

* coupling through floating fill between two signal nets, which grounded fill turns into shielding, so crosstalk and noise with fill are not bounded here;
* Activ fill, which is drawn in the GDS alone and is not in the DEF;
* the accuracy of the pattern rules for dense fill shapes, which was not measured;
* any corner other than the scaled typical extraction, since the fill gets the same 1.12 and 0.88 as the wires;
* the Liberty views and the pair checks of release 1.2, which are written from the parasitics that they are given.
