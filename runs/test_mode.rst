Test mode in sign-off
=====================

Sign-off's mode ``shift`` times the macro in test: ``test_mode`` at 1, both clocks at 40 ns with their edges together, and every port against a 16 ns budget from the mean clock arrival (minimum 0). In releases 1.0 and 1.1 the mode's constraints (``constraints/shift.sdc``) also hold ``scan_en`` at 1. Release 1.2's constraints (``constraints/test.sdc``) time ``scan_en`` from its pin with the same budget, so that one mode covers shift, capture and the ``scan_en`` tree. Their only exception is the case analysis that keeps ``test_mode`` at 1, because a test holds it high throughout and the reset synchronizers are bypassed only then.

The figures below are from run T1, sign-off's ``slack``, ``sdc``, ``constrained`` and ``exceptions`` checks on run E11's layout (release 1.1, ``build/eco1/flow/6_final.def`` rebuilt at ``e0e86fa``). T1 used the configuration of release 1.1 with the shift mode reading ``constraints/test.sdc`` and without its ``[frozen]``, goals and faults. Run T2 was sign-off's ``crossings`` check on the same configuration. The figures by kind of endpoint come from OpenROAD sessions on T1's exported layout and parasitics with the same constraints, one corner a session, which give T1's worst slacks to the picosecond.

What is timed
-------------

The kit's scan flop (``sg13g2_sdfrbpq``) has its setup and hold checks on ``D`` and ``SCD`` without a condition on ``SCE``, so the timer checks both inputs whatever ``scan_en`` holds. Capture into ``D`` was therefore timed at 40 ns already in release 1.1's shift mode, and shift into ``SCD`` already in ``func``. With ``test_mode`` at 1 in both constraint files, recovery and removal from the reset pins through the bypass were timed too. The only endpoints that no mode of release 1.1 timed are the ``SCE`` pins of the scan flops and the clock gates, which ``scan_en`` held constant in every mode. Run T1's session at slow, against the same session with ``constraints/shift.sdc``:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - endpoints
     - pins
     - timed, ``shift.sdc``
     - timed, ``test.sdc``
     - constant
   * - scan flop ``SCD`` (shift)
     - 22,555
     - 22,555
     - 22,555
     - 0
   * - scan flop ``D`` (capture)
     - 22,555
     - 22,552
     - 22,552
     - 3
   * - scan flop ``SCE``
     - 22,555
     - 0
     - 22,555
     - 0
   * - clock gate ``SCE``
     - 405
     - 0
     - 405
     - 0
   * - clock gate ``GATE``
     - 405
     - 405
     - 405
     - 0
   * - scan flop ``RESET_B`` (recovery, removal)
     - 22,555
     - 832
     - 832
     - 21,723
   * - output ports
     - 143
     - 143
     - 143
     - 0

The constant ``D`` pins are the first stages of the three reset synchronizers, and the constant ``RESET_B`` pins belong to flops without a reset, whose pin is tied high. ``constrained`` passed on both modes (0 unconstrained endpoints, 0 inputs without a delay, no reset or ``[[inserted]]`` enable held at one value in every mode), ``sdc`` and ``exceptions`` passed, and T2's ``crossings`` passed with 854 crossings from ``rst_n`` and 128 from ``axi_rst_n`` in ``shift``, all under the existing ``other`` entry for the reset bypass.

Slack
-----

Worst slack of mode ``shift`` in run T1, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - check
     - slow
     - fast
     - worst path (slow; fast where it differs)
   * - setup
     - +16.687
     - +20.942
     - ``rst_n`` through the core bypass to ``u_csr.ack_rdata[8]/D``
   * - hold
     - +0.216
     - +0.043
     - ``u_kalman.state_wdata[6]`` to the state memory's ``A_DIN[6]``; fast: ``u_kalman.state_addr[1]`` to ``u_kalman.gain_select/SCD``
   * - recovery
     - +15.964
     - +20.620
     - ``rst_n`` to ``u_kalman.u_lane3.update_valid[6]/RESET_B``; fast: ``u_kalman.u_lane3.command[15]/RESET_B``
   * - removal
     - +0.363
     - +0.069
     - ``axi_rst_n`` to ``u_reset_axi.sync_stage[0]/RESET_B``; fast: ``rst_n`` through ``u_reset_host`` to ``u_axi.axi_awready/RESET_B``
   * - output setup, hold
     - +19.955, +0.540
     - +22.478, +0.179
     - ``scan_out[5]`` for setup, ``axi_rresp[0]`` for hold
   * - pulse width
     - +19.544
     - +19.826
     - memory clock pin at slow, flop clock pin at fast

These equal release 1.1's shift mode (+15.964 and +0.216 at slow, +20.620 and +0.043 at fast in the release run), because the newly timed ``SCE`` paths all have more slack. Sign-off's slack check reports no separate gating item: the clock gates are integrated cells, whose enable checks fall under setup and hold.

By kind of endpoint, from T1's layout and parasitics (ns):

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 30

   * - kind
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - worst hold endpoint
   * - shift (``SCD``)
     - +21.372
     - +0.254
     - +22.932
     - +0.043
     - ``u_kalman.gain_select``
   * - capture (``D``)
     - +16.687
     - +0.308
     - +20.942
     - +0.053
     - ``u_kalman.store_slot[2]``; fast: ``u_csr.ack`` from ``u_axi.req``
   * - ``scan_en`` to flop ``SCE``
     - +19.231
     - +0.716
     - +21.897
     - +0.274
     - ``u_csr.saturated[12]``
   * - ``scan_en`` to clock gate ``SCE``
     - +19.136
     - +1.035
     - +21.804
     - +0.355
     - ``clockgate$_2`` (``axi_clk``)
   * - clock gate ``GATE``
     - +21.292
     - +0.321
     - +22.852
     - +0.104
     - ``clockgate$_5`` from ``axi_arvalid``
   * - reset (recovery, removal)
     - +15.964
     - +0.363
     - +20.620
     - +0.069
     - ``u_reset_axi.sync_stage[0]``; fast: ``u_axi.axi_awready``

The thinnest margin is the removal at fast of the AXI ready flags from ``rst_n``. With ``test_mode`` at 1 the core reset reaches them through ``u_reset_host``'s bypass and an AND with ``axi_rst_n``, and the path launches on ``clk`` and is checked on ``axi_clk``, with the 0.25 ns of inter-clock hold uncertainty:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_axi.axi_awready$_DFF_PN0_ (removal check against rising-edge clock axi_clk)
                        1.141    1.141   clock network delay (propagated)
      0.004    0.020    0.068    1.333 ^ u_reset_host.u_bypass/X (sg13g2_mux2_1)
               0.055    0.000    1.412 ^ u_axi.axi_awready$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)
                        1.165    1.165   clock network delay (propagated)
                        0.250    1.415   inter-clock uncertainty
                       -0.073    1.343   library removal time
                                 0.069   slack (MET)

The ``scan_en`` tree has at least 0.27 ns of hold at fast and 19 ns of setup at slow:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_csr.saturated[12]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
      0.010    0.030    0.136    1.281 v hold60060/X (sg13g2_dlygate4sd2_1)
      0.213    0.061    0.118    1.456 v rebuffer57465/X (sg13g2_buf_8)
               0.079    0.023    1.479 v u_csr.saturated[12]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)
                       -0.102    1.206   library hold time
                                 0.274   slack (MET)

Flow against sign-off
---------------------

The flow times every stage with ``constraints/func.sdc`` and ``scan_en`` free (``flow/place.tcl`` and the later stages), so it sees the ``scan_en`` tree at 8 and 16 ns with the functional 2.8 ns budget, and the resets with ``test_mode`` at 0. Run E11's final report gives +0.259 ns setup at slow and +0.047 ns hold at fast (release 1.0's run 9: +0.259 and +0.046). The table compares the router's timer on run E11's own database, SPEF files and constraints, as its final stage reads them, with T1 by kind. Hold does not depend on the period, and both constraint files have the same minimum input delay and hold uncertainty, so those figures compare directly. For setup, the flow's figure plus 18.8 ns (40 - 16 against 8 - 2.8) is the test mode's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - flow, E11
     - sign-off, T1
     - difference
   * - hold at fast, ``SCD``
     - +0.047
     - +0.043
     - +0.004
   * - hold at fast, ``D``
     - +0.060
     - +0.053
     - +0.007
   * - hold at fast, flop ``SCE``
     - +0.286
     - +0.274
     - +0.012
   * - hold at fast, clock gate ``SCE``
     - +0.365
     - +0.355
     - +0.010
   * - hold at fast, clock gate ``GATE``
     - +0.106
     - +0.104
     - +0.002
   * - hold at slow, flop ``SCE``
     - +0.722
     - +0.716
     - +0.006
   * - setup at slow, flop ``SCE``, plus 18.8
     - +19.260
     - +19.231
     - +0.029
   * - setup at slow, clock gate ``SCE``, plus 18.8
     - +19.118
     - +19.136
     - \-0.018
   * - removal at fast, reset pins
     - +0.113 (``u_reset_axi.sync_stage[0]``)
     - +0.069 (``u_axi.axi_awready``)
     - other paths

The flow and sign-off agree on the same endpoints, with the flow's hold 2 to 12 ps higher, so the flow is on the unsafe side by up to the ECO's 10 ps hold margin and slightly more on the ``SCE`` pins, where more than 0.27 ns is left. The cause of those differences was not traced. The resets do not agree and are not meant to. The flow times them through the synchronizers, and the paths through the test bypass, among them the thinnest margin of the mode, are timed only by sign-off's ``shift``.

Views of the shift mode
-----------------------

``make release12-views`` also writes Liberty views of the shift mode, ``lqg_slice_shift_slow_1p08V_125C.lib``, ``lqg_slice_shift_typ_1p20V_25C.lib`` and ``lqg_slice_shift_fast_1p32V_m40C.lib``, one corner a session from ``constraints/test.sdc`` without its driving cell, and the written constraints ``lqg_slice_shift.sdc``. The written file differs from the one of ``constraints/shift.sdc`` only by the missing case analysis on ``scan_en``. Each view has the 646 timing groups of the functional view's 642 plus the setup and hold arcs of ``scan_en`` on both clocks. ``test_mode`` has no arc, being constant. The resets' recovery and removal are written as setup and hold arcs, since the timing model writer has no other type for them. At slow, ``rst_n``'s setup arc to ``clk`` is 5.02 ns in the shift view against -1.03 ns in the functional view, because the bypass takes the pin to every reset pin of the domain.

The clock pins carry the same figures as in the functional views: the minimum pulse width (0.747 ns on ``clk`` and 0.543 ns on ``axi_clk`` at slow), the minimum period that the macro's own paths allow (7.741 ns and 6.061 ns), and the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` (2.375 to 2.805 ns and 2.571 to 2.627 ns at the smallest input slew). Liberty has no clock period, so the 40 ns of the test clocks stand in the written constraints alone.

``make release12-pair-check`` compares two abutted copies timed flat with the pair timed from the views, in both modes, on run E11's layout:

.. list-table::
   :header-rows: 1

   * - mode
     - slacks compared at each corner
     - worst difference, slow (ps)
     - worst difference, fast (ps)
   * - ``func`` (``constraints/pair.sdc``)
     - 4,352
     - 10.8 setup, 4.7 hold
     - 5.7 setup, 3.3 hold
   * - ``shift`` (``constraints/pair_test.sdc``)
     - 4,384
     - 13.0 setup, 4.7 hold
     - 6.2 setup, 3.6 hold

The shift check then failed, as it must, on a slow view with the late clock-to-output arc of ``scan_out[0]`` 200 ps late: ``compare_pair: FAIL, 8 misses against 100 ps`` (``copy0/scan_out[0]``: setup rise slack 20.416 flat, 20.210 from the views, -206 ps).

Not checked
-----------

The typical views are written but not compared. The flow's own repair never saw the test mode's reset paths through the bypass, and no flow stage repairs them. The filled layout of release 1.2 has not been timed in this mode yet.
