.. =========================================================================
.. floorplan.rst : outline, regions, pins and power grid of zaria_ult
.. =========================================================================

=======================
Zaria-ULT floorplan
=======================

1. Outline
==========

Cells, taps and macros fill 60% of a core about twice as wide as tall:

.. math::

   A_{core} = \frac{g \, A_{cells} + A_{macros}}{0.60 - s_{tap}}, \qquad
   H = \sqrt{A_{core} / 2}, \qquad W = A_{core} / H

Here :math:`A_{cells}` is the synthesized standard-cell area,
:math:`g = 1.18` the growth from synthesis to placement (scan flops, repair
buffers and resizing, measured on the first placements), :math:`s_{tap} =
0.45\%` the share of taps and end caps, and :math:`A_{macros} = 35{,}674` um2
for the 28 SRAMs. The height is rounded to whole rows (0.27 um) and the width
up to eight sites (0.432 um). A die margin of 1.08 um surrounds the core on
every side. The table below gives the outline for the planned netlist and for
the frozen RTL (run ``flow-full-1``).

=================================  ===============  ==================
Figure                             Plan (80,000)    Frozen RTL
=================================  ===============  ==================
Cells                              80,000           124,005
Standard-cell area (um2)           about 10,200     18,449
Core width x height (um)           about 400 x 200  439.776 x 219.510
Width over height                  2.0              2.0
Middle third of the south edge     133 to 267       147.3 to 294.6
=================================  ===============  ==================

The outline derived for the frozen RTL is held for every later netlist,
because chip integration places this die (441.936 x 221.670 um, 97,964
um2). A later netlist fills the same core, and the floorplan stops when the
formula's utilization would pass 63%, the margin of the floorplan check. The
present netlist has 19,027 um2 of standard cells, from which the formula
derives a core of 442.368 x 220.860 um, and fills the held core to 60.7%.

The height leaves a central band of 45.6 um between the two macro rows. A
28 um band (a core of 199.8 um) overflowed global routing by 220 to 321
tracks where the read buses leave the macro field, and the 45.6 um band
brought that to 36 tracks, which detailed routing clears.

2. Regions
==========

Data flows west to east. In the table below x counts from the core's west
edge (1.08 um inside the die), and y is in die coordinates.

==============  ==================  ===========================================
Region          x (um)              Contents
==============  ==================  ===========================================
Input column    0 to 40             input registers, write fan-out, pilot
                                    combiner, loop updater, allocation intake,
                                    pilot tables and user and correction tables
Macro field     40 to 300           24 banks in two rows of six facing pairs
Central band    40 to 300,          write buses, addresses, bank registers,
                y 87.2 to 132.8     transmit-bus stages (fenced)
East region     300 to east edge    lane select, rotator lanes, slicer,
                                    canceller, output packer
East strip      last 40 um          standard cells only
==============  ==================  ===========================================

The two transmit-bus register stages are a placement region (fence) of 20
rows (5.4 um) in the middle of the central band, 10 um beyond their pins on
each side, right between their pins. The placer keeps every other cell out
of a fence, so the first fence, over the band's whole height, left 4,300 um2
of the band to 576 flops and pushed the rest of the band's cells together.
The strip holds the flops at about 40% density, and with it global-route
demand fell by 8% and M6 usage from 31.7% to 26.4% (runs ``flow-grid-1`` and
``flow-fence-1``). The bank registers are left to the placer: a fence per
bank index in the band kept them beside their macros but raised the overflow
to 177 tracks, because every row's data then ran along the band to the
east.

3. Macros
=========

Macros are placed by a query on their master and bank name, never by a fixed
list of instances. Every pin of these SRAMs lies on M4 along one vertical
edge, so only N (pins west) and MY (pins east) are used. Each bank row holds
halves A and B and the estimate bank of four bank indices (south 0 to 3,
north 4 to 7) in the order A, B, estimate for the first index of two and
estimate, A, B for the second. The three macros of one index lie side by
side and share their address and write-data wires, halves A and B of an
index face one pin channel, where their read data meet at the half select,
and the two indices' estimate banks face each other. In the first order
(A, B, estimate for every index) the halves of indices 1 and 3 faced
different channels, and the select of bank 3 drew the 128 read bits of
``sym_b_bank3`` 40 um west over ``sym_a_bank3`` and back east, where global
route overflowed (run ``flow-full-9``).

==================  =======  ======================================  ==========
Macro               Count    Place                                   Size (um)
==================  =======  ======================================  ==========
fakeram_256x128     24       two rows, die y 2.16 and 133.92         16.72 x 84
fakeram_256x64      2        input column south, backs to the field  16.72 x 42
fakeregfile_128x64  2        input column north, backs to the field  8.36 x 33.6
==================  =======  ======================================  ==========

A facing pair is an MY macro and an N macro with a 9.0 um pin channel between
them. Pairs are 1.0 um apart, back to back, so a row of six pairs spans
259.6 um and ends at x 300.8 (die), west of the east strip.
The input-column macros face west, towards the input logic and the west
pins, with their backs 1.0 um from the field. Macro y positions are
multiples of 2.16 um, where the rows (0.27 um) and the M4 tracks (0.048 um)
meet, so every macro pin lies on a track.

Rows are cut 1.08 um around every macro. Each pin channel carries a soft
placement blockage between its halos: global placement keeps logic out, and
repair may still put buffers there. Before the clock tree's buffers are
legalized, the first 5.4 um of each channel at the central band (its mouth)
gets a hard blockage, which stops short of the end caps at the rows' ends.
The tree had put seven clock buffers (0.26 mW) into four rows of one mouth,
where the rows reached only the channel's own straps, and the static drop
there was the block's worst (section 5).

A soft placement blockage of 43.16 um by 86.2 um also lies east of the south
row, from its halo (x 301.84 um) to x 345.0 um and from the core's south edge
to the row's halo (y 87.24 um). Without it the placer put the south banks'
read registers and selects beside the row's east end, and their read data
crossed the row on M6, the only horizontal layer over the macros, which left
46 tracks of global-route overflow at the row's east pairs. With it, 233 of
the 512 estimate registers of the south banks lie in the central band and
212 east of the blockage, against 78 and none before (runs ``flow-full-8``
and ``flow-full-7``), and global route overflows by 1 track. The north row
has no such blockage. The blockage is made at placement, after the taps.

4. Pins
=======

Pins are placed by a query on the port names and spread over the free
tracks of their side. The table below gives each group on the routed layout
(die coordinates).

=========================================  ======  =====  ====================
Ports                                      Side    Layer  Span (um)
=========================================  ======  =====  ====================
tone_valid, tone_first, tone_data          west    M4     y 114.3 to 217.3
clk, rst_n                                 west    M4     y 110.1, 111.6
est_valid, est_first, est_data             west    M4     y 4.4 to 107.4
alloc_*                                    north   M5     x 4.4 to 59.6
reg_clk, reg_rst_n, reg_*                  north   M5     x 64.6 to 163.3
tx_out                                     north   M5/M7  x 170.2 to 244.4
out_*                                      east    M4     y 4.2 to 217.5, bit order
scan_en, scan_in, scan_out                 south   M5     x 4.7 to 49.4
tx_clk, tx_rst_n                           south   M5     x 166.0, 168.0
tx_in                                      south   M5/M7  x 170.2 to 244.4
=========================================  ======  =====  ====================

Even transmit-bus bits lie on M5 and odd bits on M7, each on tracks that
clear the power straps of its layer, which gives 0.52 um between pins of one
layer. Bit i of tx_out has exactly the x of tx_in[i]. The range lies inside
the middle third of the base outline and of the revision's.

5. Power grid
=============

The grid is one mesh from the M1 and M2 rails up to the M8 and M9 straps,
which are the block's supply pins for the top. The core's M5 straps stop
at the macros' halos. Each macro gets M5 straps of its own every
2.16 um, which drop onto its M4 rails and rise to the core's M6 straps,
because at a 10.8 um pitch one strap or none crossed an 8.36 um register
file, and its static drop reached 8% (run ``signoff-full-1``).

======  ==========  ============  ==========  ==========  ======================
Layer   Width (um)  Spacing (um)  Pitch (um)  Direction   Connects to
======  ==========  ============  ==========  ==========  ======================
M1      0.018       rails         0.54        horizontal  cells
M2      0.018       rails         0.54        horizontal  M1, M5
M5      0.120       0.072         5.40        vertical    M2, M6
M5      0.120       0.072         2.16        vertical    each macro's M4, M6
M6      0.288       0.096         10.80       horizontal  M5, M7
M6      0.288       0.096         4.32        horizontal  register files' M5, M7
M7      0.544       0.192         10.80       vertical    M6, M8
M7      0.544       0.192         4.32        vertical    register files' M6, M8
M8      1.600       1.200         10.80       horizontal  M7, M9
M9      1.600       1.200         10.80       vertical    block pins
======  ==========  ============  ==========  ==========  ======================

Vias from M6 to M7 and from M7 to M8 use a cut pitch of 0.08 um, and from M8
to M9 0.114 um, because the default arrays break the cut spacing rules of
V6 to V8. Straps of M8 and M9 wider than 1 um need 1 um between them, so they
keep 1.2 um apart (at 0.8 um the router marked all 32 pairs).

The static drop was first estimated layer by layer, for the grid before the changes below. A strap of pitch :math:`P` and
resistance :math:`r` per um collects :math:`J P` per um of its length and is
fed by the next layer every :math:`P_{next}`, so its worst drop is
:math:`J P r P_{next}^2 / 8`. The current density is taken as 3 uA/um2 at
0.7 V everywhere. A 256x128 macro draws 3.0 mW over 1,404 um2, which is
3.05 uA/um2, and the logic is taken at the same density. The table gives the
result.

=======  ============  =================  ==========
Layer    r (ohm/um)    Fed every (um)     Drop (mV)
=======  ============  =================  ==========
M1, M2   27.9          10.8               0.7
M5       3.86          10.8               1.8
M6       1.32          21.6               2.5
M7       0.74          21.6               2.8
M8       0.25          21.6               0.9
Total                                     8.7 (1.2%)
=======  ============  =================  ==========

The estimate leaves 1.8 points of the 3% limit for the top's share of the
drop. Sign-off's IR check on the final layout replaces it. On the full pass
with M8 and M9 at a 21.6 um pitch and no macro straps it read 8.0% (VDD) and
8.3% (VSS) at the register files, 3.2% at the north banks and up to 5.1% in
the standard cells beside the register files, with 0.221 W in all. The
estimate had taken the macros' current as spread over the grid, while each
register file draws it through the few straps that cross it. The M8 and M9
pitch was then halved to 10.8 um, since those layers carry supply alone.

With the macro straps and that pitch, sign-off read 4.66% (VDD) and 4.33%
(VSS) at the register files (run ``signoff-full-2``). Each draws 7.9 mW at
the workload on 281 um2, and the segment currents of that run's grid
(``signoff-check-1``) showed their current running up to 10 um along the
core's M6 straps to M7 straps 21.6 um apart. The register files then got
M6 and M7 straps of their own 4.32 um apart, joined to the core's M8, and
the core's M7 pitch was halved to 10.8 um (M7 carried 21% of its tracks in
signal wires at global route, M6 35%). Sign-off then read 1.91% on VDD and
2.03% on VSS (run ``signoff-check-3``, layout ``flow-full-6``).

On the layout of ``flow-full-9`` sign-off read 3.07% on VSS (run
``signoff-full-5``), over the limit, and 2.48% on VDD. The ten worst places
of each drop map had two causes. On VSS three lay in the mouths of pin
channels at the central band (3.07%, 2.19% and 1.09%), one at a channel's
far end at the core's edge (1.02%), and six in the cells beside the input
column (1.02% to 2.10%). On VDD four lay in channel mouths (2.48% to 0.97%)
and six beside the input column (1.04% to 2.43%). The worst VSS place was
the south end of the channel between ``sym_a_bank6`` and ``sym_b_bank6`` in
the north row, and the worst VDD place the north end of the channel between
``sym_a_bank2`` and ``sym_b_bank2`` in the south row. A channel's rows
reached only its own short M5 strap, whose first via to M6 lay 10 um inside
the channel, because the band's M6 straps passed 0.5 um short of the
channel's end, and the clock tree had placed seven of its buffers (0.26 mW)
in the first four rows of that mouth. The rows beside the input column
reached a core M5 strap only at their west end, 8 to 10 um away, because
the column's macros cut the strap beside them.

Both causes were mended in one run. The core's M5 straps are now 5.4 um
apart, so that every pin channel holds a strap from end to end, joined to
the band's M6 straps, and every row beside the input column reaches a strap
within 5.4 um, and the first 5.4 um of every channel at the band is closed
to cells before the clock tree is legalized (section 3). A drop estimate by
the flow's own solver, with the instance powers of ``signoff-full-5``, read
3.03% and 2.44% on ``flow-full-9`` and 0.92% and 0.80% with both changes
(run ``flow-grid-1``). On the routed layout of ``flow-full-10`` sign-off read
0.88% on VSS and 0.89% on VDD (run ``signoff-only-1``), against 3.07% and
2.48%. The peak moved to the input column's macros: the user table's
register file on VSS and the first pilot table on VDD, where the macro's
own current meets the grid. The channel mouths, now empty, and the rows
beside the column read 0.75% or less. That leaves 2.1 points of the limit
for the revision, which packs the same cells and power into 10% less area,
and for the top's share of the drop.

6. Placement
============

The placed database (``4_place``) of the frozen RTL (run ``flow-full-1``,
124,005 synthesized cells) gave the figures below, at SS with ideal clocks,
scan flops and clock gates in, and the functional constraints (5% derates,
3% uncertainty). The clock tree and the repairs on it and on the global
routes close what placement leaves (the full-pass record).

===================================  ==================
Figure                               Placed
===================================  ==================
Core width x height (um)             439.776 x 219.510
Utilization (cells, taps, macros)    59%
Setup WNS / TNS (ps)                 -92.6 / -122,295
Hold worst (ps, SS)                  +9.8
Tone-phase accumulators (ps)         +19.0 (worst lane)
SLVT share of cells                  17.9%
Scan chains                          16, one clock each
Global placement overflow            0.097
===================================  ==================

7. East-strip revision
======================

The revision gives up the east strip of the outline, 741 sites (40.014 um),
which the outline table of the Zaria-ULT block specification (section 11)
derives from the base's 8,144 sites and the two utilizations. It is made
from the base's routed database, so the macros, the regions west of the
east region, the transmit-bus pins and the north, south and west pins stay
where they are. The table below gives what changes.

===============================  ==========================================
Item                             Revision
===============================  ==========================================
Die and core                     401.922 x 221.670 um, core 399.762 x
                                 219.510 um, rows cut at the new east edge
East pins (``out_*``)            40.014 um west, same y, layer and order
Power grid                       rebuilt on the new outline with the same
                                 straps and pitches (section 5)
Cells east of the macro field    moved west by one smooth map in x and one
                                 in y, then legalized with the rest locked
Clock buffers there              moved by the share of their loads that move
Repair                           buffering and sizing only, logic kept
===============================  ==========================================

The east region holds the same cells in 100 um instead of 140 um, which
takes the block to 66.5% utilization. The revision's static drop peaks at
the input column's macros (0.89%), as the base's does, and reads 0.78% at
most at the new east edge (run ``signoff-east-1``). The revision's runs are
recorded in the east-strip run record.
