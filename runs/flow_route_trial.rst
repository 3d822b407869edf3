.. =========================================================================
.. flow_route_trial.rst : clock tree and global route of the trial placement
.. =========================================================================

=================================
Flow trial: clock tree and route
=================================

1. Runs
=======

The clock tree (``5_cts``) and global route (``6_groute``) stages were run
on the placement of flow trial 6 (207,283 synthesized cells, 231,051
standard cells other than taps once placed, core 588.8 x 199.8 um) with ``make cts groute`` on six threads. The
RTL is being cut to its planned size, so setup slack on this netlist is not
judged here. The figures that matter are the clock tree, the global-route
overflow and the run times. Slack is at SS with propagated clocks and
placement or global-route parasitics, and hold is the worst of SS and FF.

The table below gives each stage's run time and peak memory.

==========  ==========  ===========  ========================================
Stage       Wall time   Peak memory  Steps
==========  ==========  ===========  ========================================
5_cts       2 min 34 s  4.0 GB       tree 10 s, setup repair 120 s, hold 2 s
6_groute    2 min 40 s  4.2 GB       route 40 s, repair 94 s, reroute 16 s
==========  ==========  ===========  ========================================

Detailed routing was not started, because the global route overflows
(section 4). Antenna check, fill, ``final.def`` and ``final.gds`` were
therefore not made from a routed database.

2. Clock tree
=============

The first tree was built from LVT ``BUFx12`` alone, with clock wires priced
on M5. It reached the registers of ``clk`` 600 ps after the port at SS,
through up to 16 levels, where the plan counts 30 ps of skew and 18 ps of
derate on a far shorter tree::

  [INFO CTS-0901]  Latency 566.1 - 607.2 ps, skew 41.2 ps, largest slew at a register 47.8 ps

Each level is a BUFx12 stage of about 25 ps. SLVT buffers of three sizes
(``BUFx12``, ``BUFx16f``, ``BUFx24``) cut the tree to 12 levels and 420 ps,
for 1,054 buffers (under 0.5% of the cells). The SRAM clock
pins are taken off before the tree is built. Hung on the net that feeds
the nearest leaf, through a buffer of their own, they were clocked 25 ps
after the registers' mean. Fed one level higher, they arrive on the mean.
The table below compares the three trees at SS, before timing repair.

=================================  ========  ======  =========  ==========  ========  ==========
Tree                               Buffers   Levels  clk mean   clk spread  Slew      SRAM mean
                                                     (ps)       (ps)        (ps)      (ps)
=================================  ========  ======  =========  ==========  ========  ==========
LVT BUFx12                         1,704     16      600.0      61.6        48.3      not taken
SLVT, SRAMs at the leaf input      1,054     12      420.0      54.4        42.8      445.1
SLVT, SRAMs one level up           1,084     12      420.7      55.3        43.1      419.7
=================================  ========  ======  =========  ==========  ========  ==========

Spread is the range of each register's latency taken midway between early
and late, as sign-off takes it. Slew is the worst clock-pin slew over SS
and FF, against the 60 ps limit at typical. The table below gives the final
tree after timing repair (``reports/cts_clocks.txt``). The port column is
the largest distance of a register on a port path from its clock's mean,
against the sign-off bar of 5% of the period or 30 ps (34.7 ps for
``clk``).

========  ======  ======  =========  =========  =========  ==========  =========
Clock     Corner  Pins    Mean (ps)  Min (ps)   Max (ps)   Port (ps)   Slew (ps)
========  ======  ======  =========  =========  =========  ==========  =========
clk       SS      30,553  420.7      400.3      455.6      20.8        43.1
clk       FF      30,553  288.6      272.5      315.7      15.8        43.1
tx_clk    SS      579     180.7      174.1      187.4      6.7         50.3
tx_clk    FF      579     120.8      113.6      128.2      7.4         50.3
reg_clk   SS      74      235.7      233.9      237.1      1.7         22.6
reg_clk   FF      74      157.2      154.0      161.7      4.5         22.6
SRAMs     SS      30      419.7      400.3      437.7      n/a         n/a
========  ======  ======  =========  =========  =========  ==========  =========

3. Timing after the tree
========================

Once the tree stood, the functional SDC was read again, so that the port
delays count from the registers' mean arrival, and setup and then hold
were repaired with a 5 ps hold margin at SS and FF. The table below gives
the result beside the placement.

====================  ==============  ==============
Figure                Placement       Clock tree
====================  ==============  ==============
Setup WNS (ps)        -150.4          -114.5
Setup TNS (ps)        -91,307         -86,806
Hold worst (ps)       +7.6 (SS only)  +1.5
Hold buffers          0               4,147
SLVT share            22.2%           23.8%
Cell area (um2)       69,321          70,000
====================  ==============  ==============

Hold repair could not reach the 5 ps margin everywhere (RSZ-0064), but no
end misses hold. Before repair the worst hold ends were input ports
(``est_data`` at -60.9 ps, ``reg_addr`` at -26.6 ps). Their -min 0 delay
counts from a reference register whose clock path takes the early derate
(0.95), while the capturing register takes the late one (1.05), so on a
420 ps tree each input starts about 60 ps short of hold at SS. The
worst setup end is still the ``out_credit`` port path into
``credits_held``, an RTL matter.

4. Global route
===============

Signals were routed on M2 to M7 and clock trunks on M4 to M7. The first
route, with a quarter of every layer held back, overflowed by 38,276
tracks, 28,459 of them on M6. Over the macro rows the SRAMs block M1 to M4,
so M6 is the only horizontal layer there for the west-east data flow. The
horizontal layers then kept more of their tracks (M2 0.20, M4 0.10, M6
0.05), and the remaining overflow lay in the pin channels on M3, M5 and M7,
which got 0.20, 0.15 and 0.15. The table below gives the overflow of each
setting on the same database.

======================================  ================  ======  ===========
Adjustments                             Overflow          M6 use  Route time
                                        (tracks)
======================================  ================  ======  ===========
0.25 on every layer                     38,276            50.0%   65 s
Horizontal low, vertical 0.30           3,736             39.3%   49 s
Chosen (``route.tcl``)                  1,851             39.1%   37 s
Chosen, after repair and reroute        2,292             n/a     16 s
======================================  ================  ======  ===========

The remaining overflow is not in the layer settings. About half of it lies
in one patch of 20 x 24 um just east of the south macro row (x 300 to
320 um, y 0 to 24 um), with a second patch in the central band at x 220 to
240 um. The first patch holds about 1,300 cells of ``bank_read``'s select
logic, mostly AO32, AO222, AO221 and AO332 gates, at 25 pins per um2,
against 5 pins per um2 in the 20 um just east of it. The second is the east
end of the transmit-bus fence, with 273 of its registers. The same route on
the placed database (``4_place``) showed both patches, so they come from
placement, not from the tree. A padding of one site on those gates moved
cells by at most 1 um and left the overflow as it was. ``doc/congestion.png``
marks the overflowed gcells.

The detours around these patches make wires up to five times their
placement estimate (a 63 um two-pin net grew from 11.6 fF to 57.8 fF), so
the global route read -628.3 ps of setup slack, 943 slew violations and
-26.8 ps of hold. Repair on the global routes gave the figures below, and
the late clock latency of ``clk`` at SS rose from 486.8 ps at the tree to
573.2 ps.

=====================  ===============  ===============
Figure                 Before repair    After repair
=====================  ===============  ===============
Setup WNS (ps)         -628.3           -452.0
Setup TNS (ps)         -212,321         -191,595
Hold worst (ps)        -26.8            +1.6
Slew violations        943              353
Overflow (tracks)      1,851            2,292
=====================  ===============  ===============

5. Open
=======

Detailed routing, the antenna check, fill and the GDS of a routed layout
were not run, because the route overflows. The stream script was tried on
the tree's DEF only (4 s, all standard cells found, SRAMs left empty as
black boxes). The ASAP7 technology LEF has no antenna rules and the kit no
diode cell, so the route stage only checks antennas. Clock-pin slew was
measured at SS and FF, not at the typical corner that sign-off judges.
The placement must spread the select logic at the south-east mouth of the
macro field, and the east end of the transmit-bus fence, before the route
can close. Sign-off was not run on these databases.
