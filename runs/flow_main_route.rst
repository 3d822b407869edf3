.. ===========================================================================
.. flow_main_route.rst : clock tree and global route of the trial netlist
.. ===========================================================================

==============================================
Run record: clock tree and global route
==============================================

1 Run
=====

The placement of run ``flow-main-2`` (RTL of commit ``e1dc1f3``) was taken
through the clock tree and global route at 6 threads (flow files of commit
``3f029b9``). Detailed routing was not started, because global route still
overflows and setup misses by far.

.. table:: Clock tree at SS and FF

   ========  ======  =====  =========  =========  ============  =========
   clock     corner  sinks  mean (ps)  skew (ps)  ports (ps)    slew (ps)
   ========  ======  =====  =========  =========  ============  =========
   clk       SS      23086  393.2      65.5       20.3          43.5
   clk       FF      23086  271.1      56.1       13.2          43.5
   tx_clk    SS      579    175.0      8.5        4.5           43.6
   reg_clk   SS      74     206.3      4.9        2.9           24.0
   SRAMs     SS      30     388.3      44.3       n/a           n/a
   ========  ======  =====  =========  =========  ============  =========

The ports column is the largest distance of a port register from the mean
arrival, against the 5% (34.7 ps) of the sign-off command.

.. table:: Timing at SS by stage

   ==============  ==========  ===========  ========  ==========
   stage           WNS (ps)    TNS (ps)     hold      overflow
   ==============  ==========  ===========  ========  ==========
   placement       -3.8        -9.2         +6.9      n/a
   clock tree      -35.6       -69.7        +5.2      n/a
   global route    -217.8      -12,523      +6.0      137 tracks
   ==============  ==========  ===========  ========  ==========

2 Diagnosis
===========

The worst paths at global route all start at a bank's read data and end at
its row select register in the read network::

   -217.8 u_bank_read.u_sym_b_bank0.u_macro -> u_bank_read.row_symbol[120]
   -185.1 u_bank_read.u_est_bank0.u_macro   -> u_bank_read.row_estimate[170]
   -176.1 u_bank_read.macro_half            -> u_bank_read.row_symbol[51]

This is the read stage that the plan names as the hardest cycle. Placement
estimates the wires of these nets as straight, while the global routes leave
the macros' pin channels through crowded mouths at the south row, where the
remaining overflow lies. Slew on some of these nets
reaches 547 ps against a limit of 320 ps.

3 Next
======

The row select registers of each bank row need a placement region in the
central band beside their macros, and the pin channels need soft blockages
that keep other logic out of their mouths. Both are floorplan changes to be
judged again at global route before detailed routing is started.

4 Run flow-main-3
=================

Commit ``915b063`` registers each bank index's read data beside its three
macros, with only the half select ahead of the register, and moves the lane
select to the next cycle, so the latency stays at 37 cycles. The same flow
then gives the figures below.

.. table:: Read stage change, by stage at SS

   ==============  ======================  ======================
   stage           flow-main-2 (rows)      flow-main-3 (banks)
   ==============  ======================  ======================
   placement       -3.8 ps, TNS -9.2 ps    -151.2 ps, TNS -67.6 ns
   clock tree      -35.6 ps, TNS -69.7 ps  -58.9 ps, TNS -214.7 ps
   global route    -217.8 ps, TNS -12.5 ns -82.7 ps, TNS -0.38 ns
   overflow        137 tracks              321 tracks
   clk skew        65.5 ps                 44.4 ps
   ==============  ======================  ======================

At global route the SRAM read paths are gone from the worst list, which now
starts at a bank register into the lane select (-82.7 ps) and the
sequencer's read index (-47.0 ps). The placement figure got worse in
datapath stages that the change did not touch (canceller, lanes, pilot
combiner): the placement of this netlist varies by up to 150 ps between
runs, because synthesis misses the clock by about 129 ps and then aims at a
longer period, so the netlist shifts with every edit (its note names an
inferred clock gate's enable in the sequencer as the latest path). Mending
that path in the RTL, so that synthesis aims at 694 ps, is the next step,
together with the channel-mouth blockages for the overflow.

The congestion picture (``doc/congestion.png``) is of run
``flow-main-3-groute``. The overflow has moved to the east end of the macro
field, in the last pin channel of both rows and in the central band beside
it: the eight bank registers now send 2,048 bits east to the lane select,
where the row registers sent 1,024. Selecting within each row before the
bus leaves the field would halve that bus again.
