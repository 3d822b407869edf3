.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==================================
Zaria-ULT integration notes
==================================

1 Placement in the chip
=======================

Zaria-ULT is one flat hard block, placed twice on the chip, once for each
5 GHz radio. The tone and estimate streams enter on the west edge from the
FFT, and the corrected tones leave on the east edge towards the MIMO
detector. The allocation and register ports sit on the west part of the north
edge. The transmit tone bus from the precoder to the IFFT passes through the
block from the south edge to the north edge at x 170.2 to 244.4 um, with bit
``i`` of ``tx_out`` directly above bit ``i`` of ``tx_in``, so the top routes
it straight.

Signals route on M1 to M7 inside the block. M8 and M9 belong to the top, and
the block's supply pins are its M8 and M9 straps. The block has no
partitions of its own, so its timing is signed off flat, and a flat timing
run across a hierarchy of its own does not apply. The top times the block
from its Liberty views or flat from its netlist and SPEF.

2 Revisions
===========

The block ships in two revisions with the same cell name (``zaria_ult``),
ports, logic, SRAMs and clocks. The east-strip revision gives up a strip on
the east side for the MIMO detector until the top-level review approves the
detector's area. It is made from the base's routed layout by moving and
resizing cells and buffers only, and its final netlist is proved equal to the
base's. The table below gives both outlines.

.. table:: Outlines of the two revisions

   ===============================  ======================  ======================
   figure                           base                    east-strip
   ===============================  ======================  ======================
   die (um)                         441.936 x 221.670       401.922 x 221.670
   die area (um2)                   97,964                  89,094
   core (um)                        439.776 x 219.510       399.762 x 219.510
   utilization (own check)          60.4%                   66.5%
   views (``make``)                 ``views``               ``views-east``
   views folder                     ``build/flow/views``    ``build/east/views``
   sign-off (whole run)             ``signoff-full-7``      ``signoff-east-4``
   ===============================  ======================  ======================

The top selects a revision by the views that it reads: both have the same
ports and the same north, south and west pins, so only the block's outline
and its east pins differ. The east pins (``out_*``) keep their layer, y and
order and move 40.014 um west with the east edge. The macros and the
transmit-bus pins stand at the same place in both.

The picture below shows the east-strip revision's routed layout (run
``east-3``), drawn by ``scripts/layout_picture.py`` from the routed DEF at
the scale of the base's picture (``make picture-east``). The macro field,
the central band and the transmit-bus fence stand where they are in the
base, the lanes and the canceller are packed into the narrower east part,
and the output-link pins follow the new east edge.

.. image:: layout_east.png
   :width: 585

Each views folder holds a pin list (``zaria_ult_pins.txt``) with one line per
signal port: port, direction, side, layer and the centre of its pin shape
in um, from the final DEF. Supply ports are left out, because their pins are
the grid's straps, which the abstract LEF gives.

3 Power
=======

The block's supply pins are its M8 and M9 straps, 1.6 um wide at a 10.8 um
pitch on both layers, over the whole die in both revisions. The
specification allows 3% of static drop per rail, and the drops of the
hierarchy add. With every M9 strap taken as an ideal source, the block's
own drop is 0.89% in the base (``signoff-full-7``) and 0.89% in the
revision (``signoff-east-4``), at the input column's macros, so the top's
bumps and straps may take up to 2.1% of the limit.

4 Clocks and resets
===================

The three clocks are asynchronous to each other and need no phase relation.
Each reset may be asserted and released at any time, with the minimum low
times of the Zaria-ULT interface specification, section 7, while its clock
runs. The block synchronizes every reset release itself.

.. table:: Clock requirements

   ========  ==========  ==========================================
   clock     period      source
   ========  ==========  ==========================================
   clk       694 ps      baseband core clock
   tx_clk    1.0417 ns   transmit path clock
   reg_clk   4.0 ns      control processor's peripheral clock
   ========  ==========  ==========================================

5 Output link
=============

The receiver on the output link must hold a pool of 24 beats to
sustain full rate at ``LANES`` = 2 and must return its whole pool each time
``out_link_up`` rises. It must drive ``out_credit`` from a register, because
the port's budget is 310 ps.

From release 1.1, a credit that the block drops because its count holds 63
is reported as a credit overflow in ``STATUS`` bit 4 and counted in
``CREDIT_OVERFLOWS`` (Zaria-ULT interface specification, sections 4 and
5.2). A receiver that returns more credits than it was given is seen there
once the count has reached 63, and ``CREDITS`` gives the count itself.
Release 1.0 drops such a credit without a report.

6 Test
======

Scan is full, with 16 chains that never mix clock domains: chains 0 to 13 on
``clk``, 14 on ``tx_clk`` and 15 on ``reg_clk``. In shift mode all three
clocks run at 100 MHz with ``scan_en`` high. Clock gates are opened by
``scan_en``. The SRAMs are not in the chains and have no built-in self-test.

7 Hand-off views
================

Each revision is delivered as GDS, an abstract LEF, Liberty for the slow,
typical and fast corners, the routed netlist, SPEF for each of those
corners, SDC for each mode and corner (section 8), a view SDC for each
corner without driving cells, and a pin list. ``make views`` and ``make
views-east`` build them from the repository into the views folders of the
table in section 2. Each Liberty view and its SPEF are written in a session
with only their own corner loaded, and the Liberty from that corner's view
SDC, so that the top does not count the input drivers twice. The kit has one
set of extraction rules, so the three SPEF files agree to rounding (1,270 of
about 7.2 million lines differ in the sixth digit on the base). On the base,
the first clock-to-output arc of the views reads 454 ps at SS, 349 ps at TT
and 292 ps at FF, so the fast view does not carry the slow corner's delays.

8 Hand-off constraints
======================

The hand-off SDC files are plain SDC. They need neither the sign-off
command's helper nor any script of the block's flow. Each keeps the
project's constraints of its mode as they stand: clocks, uncertainty, the
clock-path slew limit, case analysis, derates, drivers, loads, and the
exceptions with their reasons. Every port budget counts from the clock
arrival at one named register (``-reference_pin``), which stands for the
mean clock arrival over that clock's registers. The budgets of the
specification are defined from that mean.

The sign-off command picks that register on the routed layout at each
corner. The pick differs between corners and between the two revisions, and
for ``clk`` and ``reg_clk`` also between the two modes. A file therefore
holds for one mode, one corner and one revision, and its first lines name
the revision. The top must read the file of the corner that it times, from
the views folder of the revision that it places. A file of the other
revision still reads without error, because the register names are the same,
but its budgets then count from a register away from the mean.

Each views folder holds the files below.

.. table:: Hand-off SDC files of one revision

   ==========================  ==============================  ======
   file                        content                         corner
   ==========================  ==============================  ======
   ``zaria_ult_func_ss.sdc``   functional mode                 SS
   ``zaria_ult_func_tt.sdc``   functional mode                 TT
   ``zaria_ult_func_ff.sdc``   functional mode                 FF
   ``zaria_ult_shift_ss.sdc``  scan shift mode                 SS
   ``zaria_ult_shift_tt.sdc``  scan shift mode                 TT
   ``zaria_ult_shift_ff.sdc``  scan shift mode                 FF
   ``zaria_ult_view_ss.sdc``   functional, no driving cells    SS
   ``zaria_ult_view_tt.sdc``   functional, no driving cells    TT
   ``zaria_ult_view_ff.sdc``   functional, no driving cells    FF
   ==========================  ==============================  ======

``scripts/handoff_sdc.tcl`` writes the mode files (``make handoff-sdc`` and
``make handoff-sdc-east``, which the views targets run) from the revision's
final DEF and SPEF, and the views targets drop the driving cells from the
functional files to make the view SDC. The registers are picked on the
flow's own extraction (``final.spef``). ``make sdc-check`` and ``make
sdc-check-east`` time every port at SS, TT and FF with the project's SDC and
with the hand-off SDC, and fail where a port's setup or hold slack differs
by more than 0.1 ps. Both revisions of release 1.0 pass (runs
``sdc-check-1`` and ``sdc-check-east-1``).

Sign-off's whole run extracts its own parasitics and picked other registers
at every corner (Run record: plain hand-off SDC, section 6), so its port
budgets can differ from the hand-off files by the arrival difference of the
two registers.

9 What the top provides
=======================

The top must provide:

* supply bumps or straps over the block's M8 and M9 straps, whose own drop
  stays within the 2.1% left by the block (section 3);
* the three clocks with the periods of section 4, and their resets;
* a register driving ``out_credit`` and a receiver pool of 24 beats on the
  output link (section 5);
* the transmit tone bus at the pins' x range on the south and north edges,
  with 470 ps of budget on each side;
* no routing of its own on M1 to M7 over the block.

10 Make targets
===============

The block is built and checked with make from the repository root. The
table lists the targets besides ``make ci``, which runs the integration
steps, and ``build`` may be a link to a folder outside the checkout. Every
stage is redone when the content of its inputs changes.

.. table:: Make targets

   =======================  =====================================================
   target                   what it does
   =======================  =====================================================
   bench                    every testbench run in Verilator
   cases                    regenerates the cases in ``tests/cases``
   place                    synthesis to placement, in ``build/flow``
   cts, groute, route       clock tree, global route, detailed route
   eco                      surplus hold buffers out, port buffers, reroute of
                            marked nets, routed repair
   final                    final DEF, netlist, SPEF and GDS
   views                    hand-off views of the base (section 7)
   east, views-east         the east-strip revision from the base's routed
                            database, and its views
   handoff-sdc,             plain hand-off SDC per mode and corner (section 8)
   handoff-sdc-east
   sdc-check,               port slacks of the hand-off SDC against the
   sdc-check-east           project's SDC on the routed layout
   equiv, equiv-east        routed netlist against the RTL, revision against
                            the base
   route-gate,              overflow, markers and slack against the figures
   route-gate-east          that the pending list records
   check-floorplan          floorplan and scan targets on the placed DEF
   check-targets,           utilization, SLVT share, clock insertion, clock
   check-targets-east       slew and the phase accumulators
   four_state               four-state run: no control output unknown after
                            reset
   leakage                  the testbench's leakage run on physical leakage,
                            each draw against its bar and the pending list
   scan-shift,              patterns through every chain of the routed
   scan-shift-east          netlist of each revision
   picture, picture-east    the layout pictures in ``doc/``
   signoff-early            the sign-off command's early run on the placement
   signoff-base,            one revision to GDS, its whole sign-off run
   signoff-east             (recorded), the target checks and the scan shift
   signoff                  signoff-base, then signoff-east, then four_state
                            and leakage
   release                  the release bars on both revisions, after the
                            whole runs
   =======================  =====================================================
