.. ===========================================================================
.. signoff_full.rst : sign-off runs on the routed layouts
.. ===========================================================================

=====================================
Run record: sign-off of the full pass
=====================================

1 Run signoff-full-1
====================

The whole sign-off run (``signoff run signoff/zaria_ult.toml -j 3``, no
``--only``) judged the routed layout of run ``flow-full-1`` (commit
``9a59a2b``) in modes ``func`` and ``shift`` at SS, TT and FF. It took 2 h
12 min, most of it in the DRC deck and the gate-level simulations, and used
up to 24 GB. The verdict was ``SIGNOFF FAIL``: 20 checks passed, 9 failed.

.. table:: Checks of signoff-full-1

   ===========  ======  ==========================================================
   check        result  reading
   ===========  ======  ==========================================================
   bench        pass    17 items; latency 37 cycles, full symbol 962 cycles
   coverage     pass    3 items
   mutants      pass    5 survivors, as listed in the bench notes
   gatesim      pass    24 items, synthesized and final netlists
   equiv, rtl   pass    final netlist equal to the synthesized one and to the RTL
   size         pass    123,980 logic cells against 1.5 times the setting
   structure    fail    51 input bits that no logic reads, not yet listed
   crossings    fail    the register port's crossings, not yet listed
   slack        fail    hold at FF -1.3 ps on two SRAM data pins; setup +13.3 ps
   clocks       fail    one port register of clk 36.8 ps from the mean (34.7)
   electrical   fail    57 pins over 320 ps slew at SS; 6 ports without a buffer
   ir           fail    8.0% on VDD and 8.3% on VSS at the register files
   lvs, drc     fail    every flipped cell one row off in the streamed GDS
   record       error   no row in runs/signoff.csv
   ===========  ======  ==========================================================

Excerpts from the report::

   FAIL  ir           0 of 2 items passed, 2957 s
           fail drop/VDD: 8.0019 % (at most 3), 56 mV at u_loop_update.u_corr_table.u_macro (35.932, 200.544)
   FAIL  slack        34 of 36 items passed, 2423 s
           fail hold/func/FF: -0.001278 ns (at least 0), u_bank_read.symbol_write_data[76]$_DFFE_PP_/QN to u_bank_read.u_sym_b_bank5.u_macro/wd_in[76]
   FAIL  clocks       21 of 22 items passed, 7633 s
           fail port_skew/func/SS/clk: 0.036802 ns (at most 0.0347), u_out_link.credit_in$_SDFF_PP0_/CLK at 0.3916, mean 0.3548
   figures: ... power_mw=221.06 period_ns=0.694 setup_slack_ns=0.0133 hold_slack_ns=-0.001278

The streamer had read only the technology LEF, so KLayout placed each
flipped cell without its height, one row below its place. The DRC deck's
ACTIVE and LIG spacing markers (about 387,000, in rules that stock blocks
do not break) come from those overlaps and say nothing of the layout
itself. The streamer now reads the cells' and macros' LEFs (commit
``8420cde``).

2 Changes after signoff-full-1
==============================

Each failure led to one change, and none to a change of the RTL:

* the register port's crossings and the ignored input bits were listed in
  the configuration, with their reasons from the interface specification;
* each macro got M5 straps every 2.16 um, and the M8 and M9 straps a
  10.8 um pitch;
* global route repairs hold to 10 ps in place of 5 ps;
* the ECO stage buffers the ports that meet logic directly.

3 Run signoff-full-2
====================

The routed layout of run ``flow-full-4`` (commit ``09f614f``) was judged by
every check but bench, coverage, mutants, gatesim and DRC, which the
session's time did not allow (the RTL is unchanged since ``signoff-full-1``,
whose bench, coverage and mutants stand; gatesim and DRC of this layout are
not run).

The run ended with 19 checks passed and ``SIGNOFF FAIL`` on four. The
table below gives the checks that changed or failed.

.. table:: Checks of signoff-full-2

   ===========  ======  ==========================================================
   check        result  reading
   ===========  ======  ==========================================================
   structure    pass    the 51 ignored input bits listed
   crossings    pass    the register port's crossings listed
   equiv, rtl   pass    final netlist equal to the synthesized one and to the RTL
   lvs          pass    the streamed GDS matches the database
   power        pass    workload power of the final netlist
   routing      pass    no open, short or rule fault
   slack        fail    setup at SS -11.0 ps on two SRAM reads; hold met
   electrical   fail    13 pins over 320 ps slew at SS; rst_n and reg_rst_n
                        meet logic before a buffer
   ir           fail    4.66% on VDD and 4.33% on VSS at a register file
   clocks       pass    every port register within 5% of the mean arrival
   goals        error   no bench figures, since the bench was left out
   ===========  ======  ==========================================================

Excerpts from the report::

   FAIL  slack        35 of 36 items passed, 806 s
           fail setup/func/SS: -0.011046 ns (at least 0), u_bank_read.u_est_bank0.u_macro/rd_out[7] to u_bank_read.bank_estimate[7]$_DFF_P_/D; 2 of 50277 endpoints miss, by 0.01377 ns in all
   FAIL  ir           0 of 2 items passed, 1662 s
           fail drop/VDD: 4.6594 % (at most 3), 32.6 mV at u_loop_update.u_corr_table.u_macro (35.932, 200.544)

The hold misses are gone and the setup miss moved to the SRAM read into
its bank register, which placement decides: the grid change moved the
placement (placed WNS -57.1 ps against -92.6 ps). The drop halved but stays
over the limit at the register files of the input column, whose current
still enters through their own M4 rails. The reset ports drive the D pin of
their synchronizers' first scan flops directly; the ECO's port check takes
a register as a port's first cell, while the sign-off command asks for a
buffer there too.

4 From signoff-full-2 to signoff-full-3
========================================

Three runs of the sign-off command on chosen checks read the causes before
the layout was changed:

* ``signoff-check-1`` (power, ir, electrical and slack on the layout of
  ``flow-full-4``) kept its segment currents. The largest ran on the core's
  M6 straps between M7 straps 21.6 um apart, beside the two register files,
  each of which draws 7.9 mW at the workload on 281 um2; every SRAM stayed
  within 1.7% and the logic within 2.8%. The slew misses were on the scan
  enable's buffer tree.
* ``signoff-check-2`` (layout ``flow-full-5``, with the SRAM clock feed
  buffers and the ECO's routed repair) met setup, and read 24 pins of the
  scan enable tree at up to 340 ps. The flow's timer, under the SDC's case
  analysis on ``scan_en``, gave those nets no slew to repair.
* ``signoff-check-3`` (layout ``flow-full-6``) passed power, IR, slack,
  electrical and clocks.

The layout of ``flow-full-6`` (commit ``cb6aab5``) got its own M6 and M7
straps over the register files and the core's M7 pitch at 10.8 um, the scan
enable tree repaired with the case lifted at global route, buffers at the
clock ports and the reset ports, and timing repaired on extracted wires.

5 Run signoff-full-3
====================

The whole run, with no ``--only``, judged the routed layout of
``flow-full-6`` at commit ``cb6aab5`` in both modes at SS, TT and FF, with
``--record`` and three cores, in 98 minutes. It ended ``SIGNOFF FAIL`` with
28 checks passed and one failed: ``record``, whose figures the run wrote to
``runs/signoff.csv`` for the first time, failed only because the pending row
that had stood for the missing file was still listed. That row is removed;
no whole run has been made since, so ``SIGNOFF PASS`` has not been seen.

Excerpts from the report::

   PASS  slack        36 of 36 items passed, 1148 s
   PASS  electrical   13 of 13 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 2236 s
   PASS  clocks       22 of 22 items passed, 5035 s
   PASS  drc          3 of 3 items passed, 5864 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
           note: 122530 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5803 s
           note: survivor 0 (all): rtl/read_seq.sv:706: u_read_seq.unit_position[0] stuck at 0 ...
   PASS  rtl          7 of 7 items passed, 2387 s
           note: not a full proof: 4286 of 72782 compare points rest on 20000 random cycles
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row zaria_ult:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=37 bench_symbol_cycles=962 synth_cells=1.2398e+05
            power_mw=222.01 period_ns=0.694 setup_slack_ns=0.003963 hold_slack_ns=0.007893
   SIGNOFF FAIL zaria_ult-base (not signed off): 28 passed; failed: record

The static drop was 1.91% on VDD and 2.03% on VSS (run ``signoff-check-3``
on the same layout). What the run left out or only sampled, in its own
words: DRC ran on 207 of 1,035 windows; the SRAMs and register files are
black boxes taken as their LEF pins for DRC and LVS, and their timing views
are typical only; the RTL check rests 4,286 of 72,782 compare points on
random cycles; five mutants survive (listed in the report). The design is
flat: there is no partition, so no flat timing across a hierarchy applies.

6 Run signoff-full-5
====================

The whole run judged the routed layout of ``flow-full-9`` (commit
``e82345d``, rebuilt byte for byte from the committed scripts, the GDS but
for its date stamps) in both modes at SS, TT and FF, with ``--record`` and
three cores, in 125 minutes. A whole run on ``flow-full-7``
(``signoff-full-4``) was stopped after 50 minutes once that layout was
superseded. The run ended ``SIGNOFF FAIL`` with 27 checks passed and one
failed, ``ir``, which ``signoff/pending`` now lists. The record file was
written afresh.

Excerpts from the report::

   PASS  slack        36 of 36 items passed, 1558 s
   FAIL  ir           1 of 2 items passed, 3375 s
           fail drop/VSS: 3.0653 % (at most 3), 21.5 mV at clkbuf_11_3__f_clk (190.188, 135)
   PASS  clocks       22 of 22 items passed, 6690 s
   PASS  drc          3 of 3 items passed, 7437 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
           note: 114630 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7483 s
           note: survivor 13 (all): rtl/sram_256x128.sv:14: u_bank_read.sym_a_enable[3] stuck at 1 ...
   figures: bench_latency_cycles=37 bench_symbol_cycles=962 synth_cells=1.2398e+05
            power_mw=222.3 period_ns=0.694 setup_slack_ns=0.005923 hold_slack_ns=0.006674
   SIGNOFF FAIL zaria_ult-base (not signed off): 27 passed; failed: ir

Setup improved from +4.0 to +5.9 ps and hold moved from +7.9 to +6.7 ps
against ``signoff-full-3``. Port registers lie within 12.1 ps of their
clock's mean arrival, and the clock skew is 37.6 ps. The mutant of the
aborted unit's closing credit is now caught, and four mutants survive, each
argued in the bench notes.

The VSS drop of 3.07% sits at the south end of the pin channel between
``sym_a_bank6`` and ``sym_b_bank6`` in the north row. Two buffers of the
``clk`` tree (``clkbuf_10_15_0_clk`` and the BUFx24 ``clkbuf_11_3__f_clk``)
and three repair buffers share the channel's first row, 3 um from the
channel's M5 strap, and switch at twice the clock rate. The worst VDD drop,
2.48%, lies at the same channel of the south row (read from the run's
voltage map). The layout of ``flow-full-6`` read 1.91% and 2.03% (run
``signoff-check-3``); where its clock buffers stood was not compared. A fix keeps clock buffers out of the
channel mouths or adds a strap beside them. It was not tried in this pass.
What the run left out or only sampled is as for ``signoff-full-3``.

7 Run signoff-full-6
====================

``make signoff`` in a fresh clone of commit ``b092fcb`` with an empty build
folder rebuilt the block from synthesis to GDS (``flow-full-10``, the same
DEF byte for byte) in about 6 minutes, then made the whole run with
``--record`` and three cores in 2 h 23 min, alongside ``ci-7`` for its
first 31 minutes, and then the project's target checks (``targets-8``). The
run ended ``SIGNOFF PASS``, with 27 checks passed. The lock check had
nothing to compare in the clone, which has no lock folder beside it;
``signoff lock`` in the working checkout passes. The record file was written
afresh.

Excerpts from the report::

   PASS  slack        36 of 36 items passed, 3096 s
   PASS  ir           2 of 2 items passed, 3493 s
           pass drop/VDD: 0.88643 % (at most 3), 6.2 mV at u_pilot_combiner.u_pilot_est0.u_macro
           pass drop/VSS: 0.87771 % (at most 3), 6.14 mV at u_loop_update.u_user_table.u_macro
   PASS  clocks       22 of 22 items passed, 8063 s
           pass port_skew/func/SS/clk: 0.02125 ns (at most 0.0347) ... 0 of 852 port registers over
   PASS  drc          3 of 3 items passed, 8537 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
           note: 143045 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8607 s
           note: survivor 93 (control): ... u_pilot_combiner.engine_active
           note: survivor 108 (control): ... u_out_link.out_first
   figures: bench_latency_cycles=37 bench_symbol_cycles=962 synth_cells=1.2398e+05 die_area_um2=97964
            power_mw=220.1 period_ns=0.694 setup_slack_ns=0.008093 hold_slack_ns=0.00851
   SIGNOFF PASS zaria_ult-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table compares the run with ``signoff-full-5``.

.. table:: signoff-full-5 and signoff-full-6

   ===========================  =================  =================
   figure                       signoff-full-5     signoff-full-6
   ===========================  =================  =================
   verdict                      FAIL (ir)          PASS
   setup slack at SS            +5.9 ps            +8.1 ps
   hold slack                   +6.7 ps            +8.5 ps
   static drop, VSS / VDD       3.07% / 2.48%      0.88% / 0.89%
   port registers from mean     12.1 ps            21.3 ps (SS)
   power                        222.3 mW           220.1 mW
   wire length                  1.561 m            1.420 m
   mutants, all / control       pass, 4 survivors  100% / 90%, 2 left
   ===========================  =================  =================

The port registers of ``clk`` now lie up to 21.3 ps from the mean arrival at
SS, against a bar of 34.7 ps, farther than on the previous layout; which
buffers moved them was not traced. The DRC deck again
ran on a sample of 207 windows, so the rest of the die was not checked by
it, and the record check had nothing to compare with ``--record``. What the
run left out or only sampled is otherwise as for ``signoff-full-3``.

8 Run signoff-full-7
====================

``make signoff`` in a fresh clone of commit ``1f5baaa`` with an empty build
folder first made the base: it rebuilt the block from synthesis to GDS (the
DEF equal to ``flow-full-10`` byte for byte) in about 6 minutes and made the
whole run with ``--record`` and three cores in 2 h 3 min, alongside ``ci-8``
for its first 23 minutes, then the project's target checks (``targets-9``).
The run ended ``SIGNOFF PASS`` with 27 checks passed, and every figure it
recorded equals that of ``signoff-full-6``, so the record file's base rows
are unchanged. The same ``make signoff`` then built and judged the east-strip
revision; that half is recorded in the run record of the east-strip
revision (run ``signoff-east-4``). The lock check had nothing to compare in
the clone; ``signoff lock`` in the working checkout passes.

Excerpts from the report::

   PASS  ir           2 of 2 items passed, 3139 s
   PASS  slack        36 of 36 items passed, 1745 s
   PASS  clocks       22 of 22 items passed, 6960 s
   PASS  mutants      2 of 2 items passed, 7169 s
           note: survivor 93 (control): ... u_pilot_combiner.engine_active
           note: survivor 108 (control): ... u_out_link.out_first
   PASS  drc          3 of 3 items passed, 7360 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
   SIGNOFF PASS zaria_ult-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The items behind the figures: static drop 0.886% on VDD at
``u_pilot_combiner.u_pilot_est0.u_macro`` and 0.878% on VSS at
``u_loop_update.u_user_table.u_macro``; the port registers of ``clk`` lie
within 21.25 ps of their mean arrival at SS (bar 34.7 ps, 0 of 852 over);
setup +8.1 ps and hold +8.5 ps; power 220.1 mW. What the run left out or
only sampled is as for ``signoff-full-3``: the DRC deck's sample of 207
windows, black boxes for the SRAMs in DRC and LVS, typical-only SRAM timing
views, and the 4,290 of 72,782 compare points of the rtl check that rest on
random cycles.
