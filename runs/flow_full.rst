.. ===========================================================================
.. flow_full.rst : first full pass to GDS
.. ===========================================================================

=================================
Run record: first full pass
=================================

1 Floorplan trials
==================

The RTL of commit ``915b063`` with the row select of commit ``1bf0249`` was
taken to global route at 6 threads to find where the read buses leave the
macro field. None of these trials was committed as it ran, and each decided
one floorplan or synthesis setting.

.. table:: Floorplan trials at global route (SS)

   ================  ==============================================  ========  ===========
   run               change                                          overflow  setup WNS
   ================  ==============================================  ========  ===========
   flow-floor-1      row select, outline 506 x 200 um (2.5:1)        220       -131.3 ps
   flow-floor-2      outline about 2:1 (450 x 225 um)                39        -122.9 ps
   flow-floor-3      bank registers fenced along the central band    17,017    stopped
   flow-floor-4      one fence per bank index beside its macros      177       -122.3 ps
   flow-floor-5      no bank fence; sequencer issue registers off    14        -26.4 ps
                     the inferred clock gates
   route-trial-1     detailed route of flow-floor-5 (43 s)           n/a       -14.6 ps
   ================  ==============================================  ========  ===========

The 2:1 outline widens the central band between the macro rows from 28 to
about 46 um, which carries the bank registers' data out of the field. A
fence for the bank registers made things worse, because the placer then
drew the row selects and their 1,024-bit output along the band. The worst
paths of ``flow-floor-2`` ran from the sequencer's read index into inferred
clock gates, whose clock pins sit about 190 ps up the tree; those registers
now keep their multiplexers. The detailed route of ``route-trial-1`` left 32
markers, all between M8 and M9 supply straps 0.8 um apart, where straps over
1 um wide need 1 um.

2 Run flow-full-1
=================

Commit ``9a59a2b`` (the area-reduced canceller and lanes of ``d4a6652``)
ran from synthesis to GDS at 6 threads, and a clean build of commit
``8420cde`` gave the same synthesized netlist, floorplan and routed DEF
byte for byte. The figures are the
flow's own, at SS for setup and at SS and FF for hold.

.. table:: Run flow-full-1 by stage

   =============  ===========  ===========  =========  ==========  =======
   stage          setup WNS    setup TNS    hold WNS   overflow    cells
   =============  ===========  ===========  =========  ==========  =======
   synthesis      -108 (est.)  n/a          n/a        n/a         124,005
   placement      -92.6 ps     -122.3 ns    +9.8 ps    n/a         138,582
   clock tree     -12.6 ps     -43.5 ps     +5.5 ps    n/a         144,590
   global route   0.0 ps       0.0 ps       +6.5 ps    36 tracks   n/a
   detail route   +7.0 ps      0.0 ps       +6.3 ps    3 markers   147,033
   ECO            n/a          n/a          n/a        0 markers   147,033
   =============  ===========  ===========  =========  ==========  =======

The clock tree gave ``clk`` a mean insertion of 373.7 ps at SS with 74.0 ps
of skew, and the port registers lie within 34.2 ps of the mean, against the
5% (34.7 ps) of the sign-off command. Global route leaves 36 tracks of
overflow at the south-east end of the macro field, which detailed routing
clears. The three markers were all on one register file pin, and the ECO
stage's reroute of that net cleared them. The routed core holds 147,033
standard cells, 29.9% of them SLVT, at 60.4% utilization (run
``targets-1``).

3 Trials after flow-full-1
==========================

Two variants were run and not taken. ``flow-full-2`` fixed the outline in
the setup with a 40 um revision strip (the pins moved by 0.3 um) and put
each SRAM's clock buffer beside its feeding cell: the clock pins of the
register tree reached 205 ps of slew, and the ECO's reroute of one marked
net failed until the nets within 1.5 um of the marker were routed again
with it, which the ECO stage now does. ``flow-full-3`` kept the old clock
buffers on the 40 um strip: the port registers of ``clk`` came 44.2 ps from
the mean and setup missed by 7.0 ps, so the placement of ``flow-full-1``
stands and the flow keeps computing the outline.

4 Runs flow-full-5 and flow-full-6
==================================

Both start from the placement of the frozen RTL and change the stages after
it, each for a miss that a sign-off run had read (the sign-off record gives
those runs).

``flow-full-5`` hung the SRAMs that share a leaf net and a row of the macro
field on one feed buffer, one level above their own clock buffers, so that
no net of the tree carries eight SRAM branches; it buffered the reset ports
ahead of their synchronizers; and the ECO stage repaired timing on
extracted wires after its reroute. The flow read setup +6.5 ps and hold
+9.6 ps after the ECO. It was not taken, since the grid was still the old
one and the scan enable's tree still broke the slew limit at sign-off.

``flow-full-6`` (commit ``cb6aab5``) added the register files' own M6 and M7
straps and the 10.8 um M7 pitch, the repair of the scan enable's tree with
its case analysis lifted at global route, and a buffer at each clock port.

.. table:: Flow figures of flow-full-6 at SS

   =============  ===========  ===========  =========  ==========
   stage          setup WNS    setup TNS    hold       overflow
   =============  ===========  ===========  =========  ==========
   route          -3.0 ps      -6.0 ps      +8.0 ps    16 tracks
   ECO            -2.9 ps      -2.9 ps      +8.0 ps    0 markers
   =============  ===========  ===========  =========  ==========

The flow's one setup miss is a canceller path with 57 ps of clock skew
against it; sign-off's extraction reads +4.0 ps on the same layout. The
target checks (run ``targets-3``) read 60.6% utilization, 29.5% SLVT, clk
insertion 421.9 ps at SS, and clock-tree slew within 60 ps on every pin but
one trunk input at 60.06 ps.

5 Not checked here
==================

The flow's timing uses the platform's extraction rules with one RC corner.
The sign-off run judges the same layout with its own extraction (the
sign-off record).
