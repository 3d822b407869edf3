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

3 Next
======

The rotator's product stage, the combiner's CORDIC stages, the sequencer's
issue decision and the canceller's matched filter need one more pipeline
register each or a split of their carry chains. The latency margin (37 of 40
cycles) allows three more cycles in the tone path. The clock tree and global
route were tried only on an earlier, larger placement (the route trial
record).
