.. ===========================================================================
.. flow_main.rst : placement of the committed trial netlist
.. ===========================================================================

=====================================
Run record: trial netlist placement
=====================================

1 Runs
======

Both runs place the committed RTL after the canceller was rebuilt around one
shared edge engine, at 6 threads. Run ``flow-main-0`` (commit ``5809c38``)
kept the transmit pins at x 150 to 225, and run ``flow-main-1`` (commit
``cd91ef7``) centres them in the overlap of the base and revision middle
thirds, because the 499 um outline had moved the middle third to x 167 to 334.

.. table:: Placement at SS

   ======================  =============  =============
   figure                  flow-main-0    flow-main-1
   ======================  =============  =============
   synthesized cells       141,609        141,609
   placed cells            156,216        155,624
   setup WNS               -47.2 ps       -74.6 ps
   setup TNS               -2.9 ns        -22.3 ns
   failing endpoints       101            546
   hold WNS                +5.9 ps        +6.1 ps
   SLVT share              22.5%          22.1%
   utilization             59.2%          59.1%
   floorplan check         fails (pins)   passes
   ======================  =============  =============

2 Diagnosis
===========

The logic is the same in both runs, and only the pins and the transmit-bus
fence moved. The failing endpoints of ``flow-main-1`` are spread over the
rotator lanes (251), the pilot combiner (106), the sequencer (98), the
canceller (75) and the register port (10). Their paths are single stages
that use 620 to 690 ps of logic before wires, so a change of placement moves
them by tens of picoseconds, and repair cannot recover them::

   -74.6 u_leak_cancel.match_q[31]$_DFF_P_/D
   -70.6 u_pilot_combiner.even_angle[23]$_DFFE_PP_/D
   -69.9 lanes[1].u_lane.rotated_q[1][31]$_DFF_P_/D
   -69.7 u_read_seq.segment_entry[0][131]$_DFFE_PP_/D

The register port's worst paths run from the held write strobe
(``hold_write``) into the core-side counters under the crossing's bound of
one ``clk`` period (-51.3 ps). Capturing the held address and data in core
registers after the synchronized request, before decoding, removes them.

3 Run flow-main-2
================

Commit ``e1dc1f3`` no longer clears the sequencer's unit finder on a flush,
reads the segment queue by pointers, loads the pilot CORDIC's start values as
ones' complements, and keeps the phase rate for each symbol parity (about 600
more registers for MCS). The same flow then places at -3.8 ps.

.. table:: Placement at SS before and after

   ======================  =============  =============
   figure                  flow-main-1    flow-main-2
   ======================  =============  =============
   synthesized cells       141,609        146,344
   setup WNS               -74.6 ps       -3.8 ps
   setup TNS               -22.3 ns       -9.2 ps
   failing endpoints       546            3
   hold WNS                +6.1 ps        +6.9 ps
   SLVT share              22.1%          19.8%
   accumulators            +82.1, +33.2   +60.3, +63.0
   ======================  =============  =============

The three failing endpoints are the canceller's matched filter sums::

   u_leak_cancel.match_i[35]$_DFF_P_/D  648.3  652.1  -3.8 (VIOLATED)
   u_leak_cancel.match_q[35]$_DFF_P_/D  648.4  651.3  -3.0 (VIOLATED)

A trial that split those sums (registered 8-term partial sums) passed the
testbench but placed worse in three runs, so it was not kept.

4 Next
======

The rotator's product stage, the combiner's CORDIC stages, the sequencer's
issue decision and the canceller's matched filter need one more pipeline
register each or a split of their carry chains. The latency margin (37 of 40
cycles) allows three more cycles in the tone path. The clock tree and global
route were tried only on an earlier, larger placement (the route trial
record).
