.. =========================================================================
.. floorplan.rst : outline, regions, pins and power grid of zaria_ult
.. =========================================================================

=======================
Zaria-ULT floorplan
=======================

1. Outline
==========

The core is 199.80 um tall (740 rows of 0.27 um). That height holds two rows
of 84 um symbol and estimate banks, a central band of about 28 um between
them, and a 1.08 um keep-out at each edge. The width then brings cells, taps
and macros to 60% of the core:

.. math::

   W = \frac{g \, A_{cells} + A_{macros}}{(0.60 - s_{tap}) \, H}

Here :math:`A_{cells}` is the synthesized standard-cell area,
:math:`g = 1.18` the growth from synthesis to placement (scan flops, repair
buffers and resizing, measured on the first placements), :math:`s_{tap} =
0.45\%` the share of taps and end caps, and :math:`A_{macros} = 35{,}674` um2
for the 28 SRAMs. The width is rounded up to eight sites (0.432 um). A die
margin of 1.08 um surrounds the core on every side.

The table below gives the outline for the planned netlist and for the latest
synthesis of the RTL.

=================================  ===============  ==================
Figure                             Plan (80,000)    Latest synthesis
=================================  ===============  ==================
Cells                              80,000           207,283
Standard-cell area (um2)           about 10,200     28,393
Core width x height (um)           about 400 x 200  588.8 x 199.8
Width over height                  2.0              2.9
Middle third of the south edge     133 to 267       197.0 to 394.0
=================================  ===============  ==================

The transmit-bus pins are fixed at x 150 to 225, which lies inside the middle
third only for die widths from 338 to 450 um. The latest synthesis is 2.6
times the planned cell count (the leakage canceller alone had 104,934 cells
at the first count, against 22,000 planned), so its outline breaks that rule
and the 2:1 shape. The outline follows the netlist by the formula above and
needs no edit once the RTL reaches its planned size.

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
Central band    40 to 300,          write buses, addresses, row select
                y 86.2 to 114.5     registers, transmit-bus stages (fenced)
East region     300 to east edge    lane select, rotator lanes, slicer,
                                    canceller, output packer
East strip      last 39 um          standard cells only
==============  ==================  ===========================================

The two transmit-bus register stages are a placement region (inclusive
fence) from x 140 to 235 in the central band, right between their pins.

3. Macros
=========

Macros are placed by a query on their master and bank name, never by a fixed
list of instances. Every pin of these SRAMs lies on M4 along one vertical
edge, so only N (pins west) and MY (pins east) are used. Each bank row holds
halves A and B and the estimate bank of four bank indices (south 0 to 3,
north 4 to 7) in the order A, B, estimate, so that the three macros of one
index share their address and write-data wires.

==================  =======  ======================================  ==========
Macro               Count    Place                                   Size (um)
==================  =======  ======================================  ==========
fakeram_256x128     24       two rows, die y 2.16 and 114.48         16.72 x 84
fakeram_256x64      2        input column, south, backs to the field 16.72 x 42
fakeregfile_128x64  2        input column, north, backs to the field 8.36 x 33.6
==================  =======  ======================================  ==========

A facing pair is an MY macro and an N macro with a 9.0 um pin channel between
them. Pairs are 1.0 um apart, back to back, so a row of six pairs spans
259.6 um and ends at x 300.8 (die), west of the east strip for any core
wider than 339 um.
The input-column macros face west, towards the input logic and the west
pins, with their backs 1.0 um from the field. Macro y positions are
multiples of 2.16 um, where the rows (0.27 um) and the M4 tracks (0.048 um)
meet, so every macro pin lies on a track.

Rows are cut 1.08 um around every macro. Each pin channel carries a soft
placement blockage between its halos: global placement keeps logic out, and
repair may still put buffers there.

4. Pins
=======

Pins are placed by a query on the port names and spread over the free
tracks of their side. The table below gives each group.

=========================================  ======  =====  ====================
Ports                                      Side    Layer  Span (um, die)
=========================================  ======  =====  ====================
tone_valid, tone_first, tone_data          west    M4     upper half
clk, rst_n                                 west    M4     middle
est_valid, est_first, est_data             west    M4     lower half
alloc_*                                    north   M5     x 4 to 60
reg_clk, reg_rst_n, reg_*                  north   M5     x 64 to 144
tx_out                                     north   M5/M7  x 150.2 to 224.8
out_*                                      east    M4     full edge, bit order
scan_en, scan_in, scan_out                 south   M5     x 4 to 50
tx_clk, tx_rst_n                           south   M5     x 145.2 to 149.2
tx_in                                      south   M5/M7  x 150.2 to 224.8
=========================================  ======  =====  ====================

Even transmit-bus bits lie on M5 and odd bits on M7, each on tracks that
clear the power straps of its layer, which gives 0.52 um between pins of one
layer. Bit i of tx_out has exactly the x of tx_in[i].

5. Power grid
=============

The grid is one mesh from the M1 and M2 rails up to the M8 and M9 straps,
which are the block's supply pins for the top. The M5 straps run over the
whole core, macros included, and drop onto each macro's M4 rails.

=====  =========  ===========  =========  ==========  ======================
Layer  Width (um) Spacing (um) Pitch (um) Direction   Connects to
=====  =========  ===========  =========  ==========  ======================
M1     0.018      rails        0.54       horizontal  cells
M2     0.018      rails        0.54       horizontal  M1, M5
M5     0.120      0.072        10.80      vertical    M2, M4 of the macros
M6     0.288      0.096        10.80      horizontal  M5, M7
M7     0.544      0.192        21.60      vertical    M6, M8
M8     1.600      0.800        21.60      horizontal  M7, M9
M9     1.600      0.800        21.60      vertical    block pins
=====  =========  ===========  =========  ==========  ======================

Vias from M6 to M7 and from M7 to M8 use a cut pitch of 0.08 um, and from M8
to M9 0.114 um, because the default arrays break the cut spacing rules of
V6 to V8.

The static drop is estimated layer by layer. A strap of pitch :math:`P` and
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
drop. Sign-off's IR check on the final layout replaces it.

6. Placement
============

The placed database (``4_place``) of the latest synthesis of the RTL
(207,283 cells) gave the figures below, at SS with ideal clocks, scan flops
and clock gates in, and the functional constraints (5% derates, 3%
uncertainty).

===================================  ==================
Figure                               Placed
===================================  ==================
Core width x height (um)             588.8 x 199.8
Utilization (cells, taps, macros)    58.9%
Setup WNS / TNS (ps)                 -150.4 / -91,307
Hold worst (ps, SS)                  +7.6
Tone-phase accumulators, lanes 0, 1  +29.9, +35.7 ps
SRAM read to row select register     +12.5 ps
SLVT share of cells                  22.2%
Scan chains                          16, one clock each
Global placement overflow            0.100
===================================  ==================

Setup misses come from deep cycles in the RTL and from the out_credit port,
listed in the flow trial record, not from wires. Until the RTL reaches its
planned size the outline is three times as wide as tall and the
transmit-bus range lies outside the middle third, which the floorplan check
reports.
