.. =========================================================================
.. flow_trial.rst : first placements of the full RTL
.. =========================================================================

=========================
Flow trial: placement
=========================

1. Runs
=======

Six placements of the full RTL (``rtl/files.f``) were run through
synthesis, floorplan, power grid, scan swap, stitching and timing-driven
placement at SS, with the functional constraints. Each took about five
minutes on eight threads. Slack is with ideal clocks and placement
parasitics. The table below gives the figures.

============  ========  ============  =========  ===========  =========================
Run           WNS (ps)  TNS (ps)      Hold (ps)  Util.        Phase accumulators (ps)
============  ========  ============  =========  ===========  =========================
trial 1       -338.5    -1,313,395    +8.2       58%          not reported
trial 2       -250.1    -964,262      +6.6       59%          -43.5, -38.9
trial 3       -238.1    -354,932      +6.1       59.0%        +30.1, +36.0
trial 4       -253.6    -805,213      +8.8       59%          +11.3, +31.0
trial 5       -201.0    -911,443      +6.8       58.6%        +18.0, +25.3
trial 6       -150.4    -91,307       +7.6       58.9%        +29.9, +35.7
============  ========  ============  =========  ===========  =========================

The RTL changed between runs while it was written: 182,228 synthesized cells
in trial 1, 183,403 in trial 3, 206,234 in trial 4, 208,069 in trial 5 and 207,283 in trial 6.
Trials 4 to 6 are the same flow as trial 3 on those netlists.

2. Cell count
=============

The first synthesis of the full RTL gave 182,228 cells with 26,957
registers and 1,131 inferred clock gates, against 80,000 planned. Synthesis
with the hierarchy kept gives the count by unit below.

==================  ===========  ================
Unit                Cells        Plan
==================  ===========  ================
leak_cancel         104,934      22,000 (2 lanes)
rotator_lane (2)    19,936 and   2 x 19,000
                    20,289
pilot_combiner      8,232        5,000
bank_read           8,182        2,000
read_seq            5,440        2,500
loop_update         4,845        4,000
out_link            3,067        1,500
alloc_in            2,911        1,500
tx_pipe             1,444        not planned
est_in, tone_in     1,124, 877   3,000
reg_port            865          500
Total               182,277      80,000
==================  ===========  ================

The leakage canceller is almost five times its plan and sets the block's
size. At this count the sign-off machine's limit of about 110,000 cells is
passed, and the outline is 560.7 x 199.8 um, 2.8 times as wide as tall, so
the transmit-bus pins (x 150 to 225) leave the middle third of the south
edge (187.6 to 375.3 um). The floorplan check fails on that rule.

3. Trial 1: repair stops at the worst path
==========================================

The first placement ended at -338.5 ps. The repair log said that it took
the target to be out of reach after its first steps and stopped early, with
9,247 failing ends of which some were within reach (the lines are quoted in
the tools README).

The worst ends were the CORDIC stages of both rotator lanes. Repair went by
them and left reachable paths alone. The fix was to let repair close every
reachable end (``set_opt_config -close_reachable 1``), which took repair
from 17 s to 62 s and TNS from -1,313 ns to -964 ns (trial 2).

4. Trial 2: accumulators built for a relaxed clock
==================================================

In trial 2 the tone-phase accumulators missed by 43.5 and 38.9 ps. Their
path is a 24-bit add and reload choice, 15 cells deep, built from a ripple
of full-adder cells::

  lanes[0].u_lane.phase_acc[0]  ->  lanes[0].u_lane.phase_acc[23]
  16 cells, arrival 716.5 ps, required 640.5 ps, slack -76.0 (trial 1)

Synthesis reported that the clock was out of reach and aimed
every path at what the worst one reaches, about 1 ns, so it chose a slow
adder. Synthesis now gives the accumulator registers a bound of their own
(600 ps, ``tools/synth.tcl``). Trial 3 closed both accumulators in one
cycle with 30.1 and 36.0 ps to spare. The same run took a later RTL, so
part of the TNS gain (to -355 ns) is the RTL's own.

5. Worst path of each unit
==========================

The table below gives each unit's worst path after trial 6, the latest
placement. These are cycles of the RTL that need more pipeline stages or a
shorter operation, or a register at a port; the placement does not close
them.

================  ==================================  ======================================  ========
Unit              Startpoint                          Endpoint                                Slack ps
================  ==================================  ======================================  ========
out_link          port out_credit (310 ps budget)     credits_held                            -150.4
pilot_combiner    even_x[11]                          odd_x[21]                               -122.5
read_seq          segment_index[2]                    prepare_product_low[18]                 -118.1
rotator_lane 1    cordic_state[1][28]                 cordic_state[2][43]                     -117.5
rotator_lane 0    cordic_state[0][3]                  cordic_state[1][43]                     -112.9
leak_cancel       match_q[7]                          decision_q[1]                           -107.4
loop_update       error_done_tag                      rate_entry[17]                          -78.5
est_in            pilot_index[4]                      pilot_target[10]                        -39.2
================  ==================================  ======================================  ========

The out_credit input passes logic before its first register, so its 310 ps
budget leaves too little; a register at the port closes it. Every other
unit meets: alloc_in +2.7 ps, bank_read +12.5 ps, reg_port +21.8 ps,
tone_in +71.9 ps and tx_pipe +143.9 ps.

The SRAM read into the row select registers, the plan's hardest cycle, is
the one path here that placement owns. It met with 1.5 ps in trial 3 and
12.5 ps in trial 6, but missed by 85.0 ps in trial 5, where repair left two
INVx1 cells (188.8 and 105.9 ps) on the 200 um wire from the westmost north
macro to its row select register. Each row select register chooses among
eight macros spread over the 260 um row, so it sits near the middle of the
band and the end macros pay the longest wire.

6. Early sign-off
=================

The early sign-off run on the trial 6 DEF passed lock, placement (taps),
constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL), with
135,980 timed endpoints, 712 of them under exceptions, and no set_max_delay
above 0.694 ns. That run used port entries for out_credit, the scan ports,
the clock and reset pins and every port in mode shift, which the locked
limits do not give; without them the sdc check fails on those ports alone.

7. Open
=======

Not run: clock tree, routing, hold at FF and sign-off timing. The outline
breaks the 2:1 shape and the middle third of the south edge until the RTL
shrinks to its planned size. The SLVT share rose from 3.2% after synthesis
to 30.2% after placement repair in trial 3, near the 32% limit, and was
22.2% in trial 6; repair at a closed RTL will swap less.
