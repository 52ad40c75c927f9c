Release 2.0.1
=============

Release 2.0.1 is the 133 MHz grade of release 2.0 with its bench run at a time precision that holds the grade's periods. The RTL, the bench, the model and the layout are those of release 2.0.

The bench's precision
---------------------

In the release run of release 2.0 (clean checkout of ``9f1d6ba``) sign-off built the bench with Verilator at ``--timescale 1ns/1ps``, and run ``resets`` failed on the RTL and on both netlists::

    bench    run/test=resets    BENCH FAIL: write to 2144 not answered in 1200 axi_clk cycles
                                (test resets, case 1, cycle 17824, segment 3 cycle 2452)
    gatesim  synth/test=resets  fails from seed1, seed2, seed3, ones: BENCH FAIL: write to 2144 ...
    gatesim  final/test=resets  fails from seed1, seed2, seed3, ones: BENCH FAIL: write to 2144 ...
    coverage run                run test=resets of lqg_slice_tb does not pass
    mutants  run                with no mutant on, run test=resets of lqg_slice_tb does not pass

The bench drives and samples its pins period/8 after each clock edge (``grade133.rst``, section "The bench at 7.5 ns"). Its waits at 7.5 ns are 0.9375 ns (the skew), 3.75 and 5.625 ns on the ``clk`` period, and 13.125 ns in the AXI master on the 15 ns ``axi_clk``. Each is a whole number of 100 fs steps, while 0.9375 ns is a whole number neither of 1 ps nor of 10 ps steps, so 100 fs is the coarsest precision that holds them all.

The grade's description (``eco/design_133.json``) now gives the bench's ``timescale`` as 1 ns/100 fs, which the sign-off command passes to Verilator as ``--timescale 1ns/100fs`` and writes at the end of its models file. The three files of the bench keep their own ``timescale 1ns/1ps`` lines. Verilator builds the model with one time precision, and the model built from the grade's description has 100 fs (``timeprecision(-13)`` in the generated C++), the finest that any of its files states, so the key reaches the bench's files and no patch of the bench is needed. ``make grade133-bench`` and ``make grade133-bench-verilator`` read the same precision from the description and put it on every file. Releases 1.0 to 1.2 keep the command's default of 1 ns/1 ps.

Sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` checks on ``signoff/lqg_slice_133.toml``, on the layout of run G7 in the working folder, with the key set (``-j 8``)::

    PASS  bench        15 of 15 items passed, 16 s
    PASS  coverage     5 of 5 items passed, 32 s
    PASS  gatesim      22 of 22 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 325 s
            note: survivor 92 (control): coef_bank.sv:140: u_bank2.last_stage[7] stuck at 1 in
            'last_stage[7] & measurement_load', in the logic of u_bank2.lane[2].u_mac.measurement_load

The four pending rows of the grade's bench, gate-level, coverage and mutant checks were removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 2.0 (1 ps)
     - release 2.0.1 (100 fs)
   * - bench, Verilator (sign-off)
     - 10 of 11 runs pass
     - 11 of 11 runs pass
   * - bench, Verilator (``make grade133-bench-verilator``)
     - 11 of 11 at 1 fs
     - 11 of 11, 15.2 s
   * - bench, four-state simulator (``make grade133-bench``)
     - 11 of 11 at 1 fs
     - 11 of 11, 6.0 s
   * - gate-level runs, synthesized and final netlists
     - 20 of 22 items
     - 22 of 22 items, each run from three random starts and from all ones
   * - coverage of lines and branches
     - not judged
     - 774 of 774 lines, 294 of 294 branches (100% and 100%)
   * - mutants of the draw
     - not judged
     - 30 of 30 caught, 2 proved equivalent
   * - mutants of the control draw
     - not judged
     - 19 of 20 caught (95%), survivor 92

The grade's RTL is release 1.1's, and its draw is release 1.1's: sign-off's mutant check of ``signoff/lqg_slice_eco1.toml`` at 8 ns, run on the same sources, drew the same 52 mutants with the same changes and the same verdicts (30 caught and 2 equivalent in the draw, 19 caught and survivor 92 in the control draw). No mutant that release 1.1's check catches at 8 ns survives at 7.5 ns, so the bench shows no weakness at this period in the mutant check. The run that the check names for a caught mutant changes from one run of the check to the next: in these two runs mutant 8 is named with ``staging`` and with ``reset_start``, and in the clean checkout below 33 of the 49 caught mutants are named with other runs in release 1.1's check than in the grade's. That column was not compared.

In release 2.0 the planted faults were caught by runs ``workload`` and ``saturation`` while ``resets`` failed on every netlist, so a fault that only ``resets`` would show was hidden. With ``resets`` passing, a fault that only ``resets`` shows would now fail the faults check.

Every release from one checkout
-------------------------------

``make release-run`` ran in a clean checkout of ``70eb86e`` beside the locked files, with the build folder empty. Its first two steps (``make eco1-sources`` and the two layout makes side by side, on 8 and 6 threads) were started on their own ahead of it, while a CI dry run of the same commit shared the machine, and built the layouts of releases 1.0 to 1.2 and of the grade in 12 minutes. ``make release-run`` then found them built and went on. Every synthesized netlist and final DEF equals the working folder's, which are those of release 2.0's run. The grade's hand-off set was then built, before any record, and the four sign-off runs followed one after another, each with ``--record`` and ``-j 8``, and each followed by its own checks.

The runs go one at a time because a single run of the grade's sign-off took the machine to 46.4 GB of its 47 GB, for 20 seconds, with 19.6 GB in the command's own process while DRC and the IR and routing checks ran. Earlier in this work a run of the grade's sign-off beside a DRC and LVS run of the same layout was stopped by the kernel at 18.8 GB, so no two sign-off runs share the machine.

The grade
~~~~~~~~~

``make grade133-release SIGNOFF_FLAGS="-j 8"``: the hand-off set, then ``signoff run signoff/lqg_slice_133.toml --record -j 8`` (53 minutes) and the own checks, the strip DRC and the fill timing (22 minutes)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  drc          3 of 4 items passed, 3119 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]
    PASS  faults       3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lqg_slice_133 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

    setup/func/slow_1p08V_125C   0.21325 ns, u_bank6.u_sram.u_macro/A_DOUT[32] to u_bank6.dout[32]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.022656 ns, u_axi.req_addr[15]$_SDFFE_PP0P_/Q to u_csr.bank_req[1]$_DFFE_PN0P_/D
    drop/VDD                     1.785 %, drop/VSS 1.4418 %
    total                        186.8 mW on the run test=workload, mode func, corner typ_1p20V_25C

The 19 figures that ``--record`` wrote equal the committed rows of ``lqg_slice_133``, so ``runs/signoff.csv`` did not change. The faults were caught by runs ``workload`` (``early_measurement_load``) and ``saturation`` (both saturation faults). Every own check passed as in release 2.0's run: ``check-clock`` (``clk`` 2.374 to 2.772 ns, skew 0.398 ns at slow, 0.238 ns at fast), 16 chains shifted, the four-state check, the pin check against release 1.2's abstract, the pair checks of both modes (17.8 ps at slow, 10.5 and 10.4 ps at fast) and the strip DRC, each with its bad input failing as it must. The fill timing gave setup +0.213 ns at slow with fill as sign-off extracts it and +0.212 ns with every fill shape grounded, and hold +0.023 and +0.024 ns at fast.

The hand-off set's manifest names ``70eb86e`` with no uncommitted change. Against release 2.0's set (built in the run of ``9f1d6ba``), 32 of the 33 files are equal byte for byte, among them the LEF, both netlists, the six Liberty views and the three SPEFs. The two GDS files have the same size (257,463,526 bytes) and the same 26,167,996 stream records in the same order, and differ only in the library header and in the 491 structure headers, whose fields hold the time at which the stream was written.

Release 1.0
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--record -j 8"`` (31 minutes for the command)::

    PASS  bench        14 of 14 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lqg_slice: 30 passed; not applicable: frozen, rebuilt, levels, record

    setup/func/slow_1p08V_125C   0.34627 ns, u_bank6.dout[50]$_DFF_P_/Q to u_bank6.lane[3].u_mac.partial_low[23]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.041577 ns, u_kalman.state_addr[1]$_DFF_P_/Q to u_kalman.gain_select$_DFF_PN0_/SCD

The record equals the committed rows of ``lqg_slice``. Every own check passed: ``check-clock`` (``clk`` 2.402 to 2.834 ns, skew 0.432 ns at slow, 0.252 ns at fast), the scan and four-state checks, the pair check (10.8 ps at slow, 5.7 ps at fast) and the pin check.

Release 1.1
~~~~~~~~~~~

``make eco1-signoff SIGNOFF_FLAGS="--record -j 8"`` (32 minutes for the command)::

    PASS  bench        15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lqg_slice_eco1: 31 passed; not applicable: rebuilt, levels, record

    setup/func/slow_1p08V_125C   0.3463 ns, u_bank6.dout[50]$_DFF_P_/Q to u_bank6.lane[3].u_mac.partial_low[23]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.042568 ns, u_kalman.state_addr[1]$_DFF_P_/Q to u_kalman.gain_select$_DFF_PN0_/SCD

The record equals the committed rows of ``lqg_slice_eco1``. Every own check on the ECO's layout passed: ``check-clock`` (``clk`` 2.409 to 2.839 ns, skew 0.431 ns at slow, 0.253 ns at fast), the scan and four-state checks, the pair check (10.8 ps at slow, 5.7 ps at fast) and the pin check.

Release 1.2
~~~~~~~~~~~

``make release12-signoff SIGNOFF_FLAGS="--record -j 8"`` (52 minutes for the command)::

    PASS  bench        15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  drc          3 of 4 items passed, 3054 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]
    PASS  faults       3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lqg_slice_release12 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

    setup/func/slow_1p08V_125C   0.3463 ns, u_bank6.dout[50]$_DFF_P_/Q to u_bank6.lane[3].u_mac.partial_low[23]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.042568 ns, u_kalman.state_addr[1]$_DFF_P_/Q to u_kalman.gain_select$_DFF_PN0_/SCD

The record equals the committed rows of ``lqg_slice_release12``. Every own check on the filled layout passed: ``check-clock`` (``clk`` 2.432 to 2.865 ns, skew 0.433 ns at slow, 0.255 ns at fast), the scan and four-state checks, the pin check, the pair checks of both modes (13.0 and 13.6 ps at slow, 6.5 ps at fast) and the strip DRC, each with its bad input failing as it must.

After the layouts, ``make release-run`` took 3 hours 38 minutes for the hand-off set and the four sign-off runs with their own checks. A CI dry run (``.ci/run`` with an empty home folder in a clean clone of ``70eb86e``) passed in 26.5 minutes beside the layouts and the first minutes of the grade's run, with the grade's mutant check (354 s) and coverage check (20 s) run in full.
