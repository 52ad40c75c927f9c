Placement runs
==============

Run 1: MAC lanes far from their banks
-------------------------------------

The first placement of the full netlist missed by 1.178 ns (TNS -13.3 ns). The worst paths ran from a bank's DOUT register to the first multiplier stage of its MAC lanes::

    u_bank0.dout[63] -> u_bank0.lane[3].u_mac.partial_high[22]   slack -1.178

The placer had pulled the MAC lanes about 1 mm south of their bank, towards the Kalman lane that reads their measurements, so the 64-bit read data crossed the column before the multiply. Each memory's DOUT and read registers were then held in a band of four rows right at its pins (``flow/read_bands.tcl``), and timing repair was added to the placement step.

Run 2: the core reset in the AXI readies
----------------------------------------

With the bands, the SRAM read paths met, and the worst path became::

    u_reset_core.sync_stage[1] -> axi_awready (output, axi_clk)   slack -0.518

The RTL gated the registered AXI readies with the core's synchronized reset, so that they fell as soon as the core reset was asserted. That reset net reaches every core register, and a path from a ``clk`` register to an ``axi_clk`` output has 8 - 7.2 - 0.45 = 0.35 ns. The readies became registers cleared asynchronously through a synchronizer of ``rst_n`` on ``axi_clk`` (``e156d70``), which keeps the behaviour and times them wholly on ``axi_clk``. All nine bench runs passed again in both simulators.

Run 3: met at placement
-----------------------

Worst slack +0.433 ns and TNS 0, on the SRAM read path that the budget predicted::

    u_bank6.u_sram.u_macro/A_DOUT[2]   6.779   (clock to DOUT, 5% derate)
    rebuffer24073/X                    0.158
    u_bank6.dout[2]/D                  6.970   arrival
    required (8 - 0.25 - 0.347 setup)  7.403   slack 0.433

The next path is a 16x24 product stage in a Kalman lane at +0.46 ns. A trial global route had 2 overflowing tracks and 0.7% of the die above full routing demand. Utilization is 59.4% against the 62% target, because four bank columns and the 200 um south channel need a core 3,358 um wide while 62% of the placed area at 1.6:1 gives 3,287 um. That miss is listed in ``signoff/pending``.

Not checked in these runs: hold (no clock tree yet), the fast corner, routing, IR drop, and the MAC and Kalman lanes' positions within their columns, which only the read-register bands constrain.
