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

5 Run flow-full-7
=================

``flow-full-7`` (commit ``cc122e6``) changes only the clock tree stage, for
the one clock pin over the SDC's 60 ps in run ``targets-3``. That pin is the
load of a 148 um trunk between the first and second levels of the ``clk``
tree, which was already routed on M6 and M7 and read 21 ps of slew at its
driver. A trial run (``flow-trunk-1``, not committed) gave the 70 trunks of
more than 60 um double width and spacing. It read 62.4 ps at the same pin,
and a leaf net that crossed the south macro row detoured to 228 um and read
94.8 ps at its registers. The committed stage puts a BUFx16f at the middle
of each trunk of one load that spans more than 120 um, and two trunks
qualify.

.. table:: Flow figures of flow-full-7 at SS

   =============  ===========  ===========  =========  ==========
   stage          setup WNS    setup TNS    hold       overflow
   =============  ===========  ===========  =========  ==========
   route          -2.4 ps      -2.4 ps      +4.5 ps    46 tracks
   ECO            -1.8 ps      -2.2 ps      +8.8 ps    0 markers
   =============  ===========  ===========  =========  ==========

The target checks (run ``targets-4``) read 60.6% utilization, 28.5% SLVT and
``clk`` insertion of 437.9 ps at SS, and every clock pin lies within 60 ps at
every corner and mode, the worst being 56.2 ps at SS on the input of
``tx_clk``'s port buffer. Global-route overflow grew from 16 to 46 tracks.
Every overflowing gcell holds the west edge of ``sym_a_bank3`` (x 241 um) or
the east edge of ``est_bank3`` (x 300 um) in the south macro row, where only
M6 crosses the macros horizontally, and the figure moves by tens of tracks
with small changes upstream. Of the 295 nets through those gcells, most are
read data of the south row's banks (``rd_out`` of ``est_bank0`` to
``est_bank3`` and of ``sym_a_bank2`` and ``sym_b_bank2``) whose registers
and selects the placer put east of that row, at x 302 to 322 um and y 0 to
50 um, rather than in the central band. Detailed routing clears it with no
marker. Moving those registers needs a placement change, which earlier
fences along the band made worse (run ``flow-floor-3``), so it was not tried
in this pass.

6 Runs flow-full-8 and flow-full-9
==================================

``flow-full-8`` (commit ``4e2e2e1``) adds a soft placement blockage east of
the south macro row, for the overflow read in ``flow-full-7``, and
``flow-full-9`` (commit ``e82345d``) changes the clock tree stage and the ECO
stage on the same placement for the two target misses that ``flow-full-8``
showed. The trials below ran in scratch folders from the committed scripts
with one change each, at 6 threads unless noted.

.. table:: Trials after flow-full-7

   ===============  ==============================================  =========  =========  ==========================
   run              change                                          overflow   setup WNS  result
   ===============  ==============================================  =========  =========  ==========================
   flow-keepout-1   keep-out east of the south row to x 330 um      5 tracks   +5.7 ps    box widened
   flow-keepout-2   keep-out to x 345 um (4 threads)                1 track    n/a        box taken
   flow-vt-1        SLVT swap to LVT in the ECO, on flow-full-8     1 track    +5.1 ps    taken: 4,205 swaps, 30.0%
   flow-clock-1     tree buffers at most 100 um apart               3 tracks   +5.5 ps    clk insertion 457.7 ps
   flow-clock-2     BUFx24 on trunks of several loads over 100 um   2 tracks   -3.8 ps    22 drivers, skew moved
   flow-eco-1       flow-clock-2 with more rounds of routed repair  2 tracks   -3.8 ps    no gain
   flow-clock-3     BUFx24 on trunks of several loads over 150 um   2 tracks   +4.2 ps    taken: 6 drivers
   ===============  ==============================================  =========  =========  ==========================

On ``flow-full-8`` the repairs had left 32.8% of the cells in SLVT, against
the specification's 32%, and one gated tree's BUFx12 drove three buffers over
184 um with 63.2 ps of slew at its loads at SS (run ``targets-5``). The ECO
stage now swaps SLVT cells with setup slack to LVT in place, down to 30% of
the cells, and the tree stage gives a trunk of several loads over 150 um a
BUFx24 as its driver. On ``flow-full-9`` the share was 28.1% before any swap,
so the swap changed nothing there.

.. table:: Flow figures at SS after the ECO

   =============  ===========  ===========  =========  ==========  =========
   run            setup WNS    setup TNS    hold       overflow    markers
   =============  ===========  ===========  =========  ==========  =========
   flow-full-7    -1.8 ps      -2.2 ps      +8.8 ps    46 tracks   0
   flow-full-8    +5.4 ps      0.0 ps       +9.2 ps    1 track     0
   flow-full-9    +4.2 ps      0.0 ps       +6.7 ps    2 tracks    0
   =============  ===========  ===========  =========  ==========  =========

The target checks on ``flow-full-9`` (run ``targets-6``) read 60.7%
utilization, 28.1% SLVT and ``clk`` insertion of 423.6 ps at SS, and every
clock pin within 57.2 ps at every corner and mode. The two overflowing
gcells now lie in the central band above ``sym_a_bank3`` (x 254 um, y 93 and
97 um), where the south banks' read data now runs.

7 Run flow-full-10
=================

``flow-full-10`` (commit ``2c1f372``) answers the static drop of
``signoff-full-5`` (3.07% on VSS) and the 2 tracks of global-route overflow of
``flow-full-9``. The ten worst places of both drop maps lay in the mouths of
the pin channels and in the rows beside the input column, and the floorplan
document's power-grid section gives their causes. The overflow lay in the
central band above ``sym_a_bank3``, where the read data of ``sym_b_bank3``
ran west to the half select at the other channel and back, and the band's
middle was left to the 576 transmit-bus flops by their fence. The trials
below ran in scratch folders from the committed scripts at 6 threads, each
from the first stage that it changed.

.. table:: Trials after flow-full-9

   ===============  ==============================================  =========  =========  ==========================
   run              change                                          overflow   setup WNS  result
   ===============  ==============================================  =========  =========  ==========================
   flow-grid-1      M5 straps every 5.4 um, channel mouths closed   0 tracks   +9.6 ps    drop estimate 0.92%
   flow-fence-1     flow-grid-1 with a 20-row fence strip           1 track    +6.4 ps    demand down 8%
   flow-order-1     flow-grid-1 with paired bank halves             8 tracks   +2.3 ps    not taken
   flow-order-2     flow-fence-1 with paired bank halves            1 track    +8.8 ps    taken
   flow-band-1      half-density strip at the band's south edge     n/a        n/a        refused by the placer
   flow-route-1     routability-driven incremental placement        1 track    +8.8 ps    no change
   ===============  ==============================================  =========  =========  ==========================

The drop estimate is the flow's own solver on the routed DEF with the
instance powers of ``signoff-full-5``; on ``flow-full-9`` it read 3.03% on
VSS against sign-off's 3.07%. ``flow-grid-1`` met no overflow, but 1.3% of
the die stood above the router's fill limit and M6 carried 31.7% of its
tracks. The fence strip brought that to 0.1% and the demand from 2.73 to
2.51 million, and the paired halves, taken on top of it, to 2.48 million
and 23.3% on M6. The one gcell left over (M6, x 218 um, y 95.5 um) carries
selected read data and row selects of the south banks along the band's
south edge. The half-density strip meant for it is a partial blockage, which
the detailed placer treats as hard, so it refused the taps under it.

.. table:: Flow figures at SS after the ECO

   =============  ===========  ===========  =========  ==========  =========
   run            setup WNS    setup TNS    hold       overflow    markers
   =============  ===========  ===========  =========  ==========  =========
   flow-full-9    +4.2 ps      0.0 ps       +6.7 ps    2 tracks    0
   flow-full-10   +8.8 ps      0.0 ps       +8.6 ps    1 track     0
   =============  ===========  ===========  =========  ==========  =========

``make final`` from the committed files gave a DEF equal to ``flow-order-2``
byte for byte. Utilization is 60.6%. The sign-off command's ir, slack and
electrical checks on this layout pass (run ``signoff-only-1``), with the
drop at 0.88% on VSS and 0.89% on VDD.

8 Not checked here
==================

The flow's timing uses the platform's extraction rules with one RC corner.
The sign-off run judges the same layout with its own extraction (the
sign-off record).
