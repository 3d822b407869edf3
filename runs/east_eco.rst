.. ===========================================================================
.. east_eco.rst : east-strip revision as an ECO on the routed base
.. ===========================================================================

=======================================
Run record: east-strip revision (ECO)
=======================================

1 Start
=======

The revision starts from the base's routed database (``7_eco.odb``) and
gives up the east strip of the outline table, 741 sites (40.014 um). The
strip is computed from the base core's 8,144 sites and the two
utilizations (60% and 66%), and the die, core, rows, tracks, end caps and
east pins follow it. The grid is rebuilt from the power grid script's own
commands on the new outline. Runs ``east-1`` and ``east-2`` started from
the layout of ``flow-full-9``, and ``east-3`` from the base of commit
``d7bb805`` (M5 straps every 5.4 um, closed channel mouths, new bank order
and transmit-bus fence), with no edit of the revision's scripts between
the two bases. Every run used 6 threads and the base's corners (SS and FF).

.. table:: Outline of the revision

   ===============================  ===================
   figure                           revision
   ===============================  ===================
   core width x height (um)         399.762 x 219.510
   die (um)                         401.922 x 221.670
   die area (um2)                   89,094
   rows cut / end caps moved        813 / 813
   taps removed from the strip      732
   east pins moved (out_*)          532
   ===============================  ===================

2 Moving the cells
==================

East of the macro field (x 300.76 um) the base of ``flow-full-9`` is 55%
full in its north half and 35% in its south half, and 94,691 cells stand
there. The first trial (``east-1``, not committed) packed each column
evenly in y and then each 10.8 um band from the new east edge. Neighbouring
bands and columns then moved by different amounts, which tore nets apart:

.. code-block:: text

   wns max -1107.1
   tns max -283370.8
   [INFO GRT-9010] 480 gcell edges exceed the adjusted capacity by 486 tracks

The committed map (``east-2``) is one smooth function of x and one of y,
each from the cumulative cell area of the whole region, so every net
shrinks with the region and a cell keeps its neighbours. No cell moves east,
and the legalizer moved no cell more than 34.1 um from its mapped place.
The cells moved by 29.0 um on average, and the move itself left setup at
-205.6 ps, TNS -3.56 ns, hold +6.7 ps and 6 tracks of overflow.

3 Repair and routing
====================

Repair keeps the logic (``set_opt_config -keep_logic 1``) and moves no
standing cell. It runs on the global routes with the margins of the base's
global-route stage (hold 10 ps, slew 10% on the scan enable's tree), then
detailed routing, the routed repair with the ECO stage's 5 ps margins and
fill follow. On ``flow-full-9`` the repair resized 17,570 cells, took out
1,450 buffers, put in 1,218 and added 780 hold buffers, and routing left no
marker. The one setup miss of the flow was the canceller path from
``match_part`` to ``match_q``, which the base closed at +4.1 ps against
54 ps of clock skew; its logic was 7 ps slower, and sign-off's extraction
read the layout at +5.95 ps.

The trials below changed one setting of ``east-2`` each, and none was
taken.

.. table:: Trials on east-2 (flow figures, setup WNS / TNS)

   ================================  ======================  ==================
   change                            global route            detail route
   ================================  ======================  ==================
   none (east-2)                     -4.5 / -9.3 ps          -1.5 / -1.6 ps
   setup repair with -few_cells      -8.0 / -209.4 ps        not run
   setup margin 10 ps                -4.2 / -9.2 ps          -4.4 / -10.1 ps
   area_per_period 10                -8.3 / -38.1 ps         not run
   y map taken half way              -5.5 / -7.5 ps          -1.7 / -1.7 ps
   y map faded in over 20 um         -14.4 / -53.7 ps        -16.3 / -39.8 ps
   repair_clock_tree after routing   n/a                     rounds undone
   routed repair with -all_gains     n/a                     no change
   ================================  ======================  ==================

4 Clock buffers at the region's edge
====================================

On the base of ``d7bb805`` the same scripts gave +5.6 ps after routing, but
the clock-tree slew check failed at SS:

.. code-block:: text

   func   ss          26549      2       64.5  clkbuf_leaf_7__026051_/A
   clock slew: FAIL worst 64.5 ps at func ss clkbuf_leaf_7__026051_/A (at most 60 ps)

The driver of that net, ``clkbuf_3_1__f__026051_``, stood in the region and
drove four leaf buffers in the central band west of it, which no map moves.
The y map carried it 35 um south of them, and the net's span grew from
82 x 24 um to 80 x 53 um. A clock buffer now moves by the share of its
loads that the maps move, which holds 10 buffers at or near their places
(``east-3``). Placing every clock buffer at the middle of its loads instead
(not taken) put ``clkbuf_3_1_0_clk/A`` at 81.5 ps, since it ignored the
driver's side, and left setup at +0.8 ps.

.. table:: Flow figures on the base of d7bb805 (SS setup, SS and FF hold)

   ====================  ===========  ===========  =========  ============
   stage                 setup WNS    setup TNS    hold       overflow
   ====================  ===========  ===========  =========  ============
   base after its ECO    +8.8 ps      0.0 ps       +8.6 ps    0 markers
   east-3 after move     -191.8 ps    -15.4 ns     +3.7 ps    21 tracks
   east-3 global route   -0.5 ps      -0.5 ps      +10.0 ps   8 tracks
   east-3 detail route   +6.0 ps      0.0 ps       +8.5 ps    0 markers
   ====================  ===========  ===========  =========  ============

``east-3`` moved 87,497 cells by 30.1 um on average. Its repair resized
12,839 cells, took out 1,441 buffers, put in 1,496 and added 513 hold
buffers, and the routed repair added 50 cells more. A build of the revision takes
about 3.5 minutes, and two builds from one base gave the same DEF and
netlist byte for byte.

5 Checks
========

The table gives the checks of the final layout of ``east-3``: the proof
(``equiv-east-1``), the sign-off command's frozen, placement, routing,
slack, electrical and ir checks (``signoff-east-1``, 29 minutes at 4
jobs) and the project's target checks (``targets-east-1``).

.. table:: Checks of east-3

   ===============================  ===============================  =======
   check                            figure                           verdict
   ===============================  ===============================  =======
   equivalence with the base        23,869 registers paired, 869     pass
                                    outputs, 3,778 macro pins, 3 s
   sign-off frozen                  logic, ports, pin order and      pass
                                    pins kept (532 east pins
                                    excepted)
   sign-off placement               4 of 4 items                     pass
   sign-off routing                 0 router markers, 6 of 6 items   pass
   sign-off slack                   setup +7.32 ps, hold +8.39 ps    pass
   sign-off electrical              13 of 13 items                   pass
   sign-off IR                      VDD 0.89%, VSS 0.88%             pass
   die area goal                    89,094 um2 (at most 89,100)      pass
   utilization                      66.5% (63% to 69%)               pass
   SLVT share                       26.7% (at most 32%)              pass
   clk insertion at SS              403.0 ps (at most 450)           pass
   clock-tree slew                  57.7 ps at SS (at most 60)       pass
   phase accumulators at SS         +36.6 ps (lane 1)                pass
   ===============================  ===============================  =======

The drop map of ``east-3`` peaks at the input column's macros, which the
revision does not touch: VDD at the south pilot table (31.7, 23.3 um) and
VSS at the user table (35.9, 163.4 um). The east region reads 0.78% at
most, on VSS at the new east edge (x 390 to 410 um, y 10 to 20 um), so the
revision's grid needs nothing beyond the base's. On ``flow-full-9``, before
the base's 5.4 um M5 pitch, sign-off read VSS 3.059% (fail) at
``clkbuf_11_3__f_clk`` in the mouth of the north row's pin channel between
``sym_a_bank6`` and ``sym_b_bank6``, the base's own miss, and the east edge
read 1.9%, where the rails ran 9.8 um past the last M5 strap.

Not run on the revision in those partial runs: the testbench and gate
simulation on its netlist, sign-off's antenna, power, DRC and LVS checks and
the other groups, the scan shift run and the pictures. Section 6 gives the
whole run that followed.

6 Whole run signoff-east-4
==========================

``make signoff`` in a fresh clone of commit ``1f5baaa`` with an empty build
folder made the base first (``signoff-full-7``, ``SIGNOFF PASS``), then
``make east`` rebuilt the revision from that new base database in a few
minutes, with the DEF equal to ``east-3`` byte for byte, and made the whole
run of ``zaria_ult-east`` with ``--record`` and three cores in 1 h 51 min,
then the project's target checks on the revision (``targets-east-2``). The
run ended ``SIGNOFF PASS``, with 28 checks passed; lock (nothing to compare
in the clone), antenna (the kit has no rules), rebuilt, levels, faults and
record were not applicable. The 15 recorded figures were written to the
record file beside the base's. The make command exited 0.

Excerpts from the report::

   PASS  frozen       5 of 5 items passed, 441 s
           note: pins: frozen.except allows 532 changes
   PASS  ir           2 of 2 items passed, 2604 s
           note: static, with ideal supplies: VDD over its 37 pin shapes on M9; VSS over its 37 pin shapes on M9
   PASS  clocks       22 of 22 items passed, 6216 s
   PASS  mutants      2 of 2 items passed, 6664 s
   PASS  drc          3 of 3 items passed, 6683 s
           note: the deck ran on 189 of the die's 943 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS zaria_ult-east: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. table:: Whole run of the revision against the base's (commit 1f5baaa)

   ===============================  ======================  ======================
   figure                           base (signoff-full-7)   revision (signoff-east-4)
   ===============================  ======================  ======================
   verdict                          PASS, 27 checks         PASS, 28 checks
   frozen ``pin_order``             not applicable          0 changes
   setup at SS                      +8.1 ps                 +7.3 ps
   worst setup path                 (see the run record     ``alloc_data[7]`` to
                                    of the full pass)       ``u_alloc_in.in_entry[7]``
   hold                             +8.5 ps                 +8.4 ps
   static drop VDD / VSS            0.886% / 0.878%         0.886% / 0.878%
   port registers of clk from mean  21.3 ps                 22.6 ps
   power                            220.1 mW                220.35 mW
   wire length                      1.420 m                 1.464 m
   utilization (own check)          60.4%                   66.5%
   SLVT share                       23.4%                   26.7%
   clk insertion at SS              400.7 ps                403.0 ps
   clock-tree slew at SS            55.7 ps                 57.7 ps
   accumulators, lane 0 / lane 1    +93.2 / +52.7 ps        +94.3 / +41.2 ps
   DRC windows run                  207 of 1,035            189 of 943
   ===============================  ======================  ======================

The worst static drop of both revisions stands at the same two macros of
the input column, which the revision does not move, so the figure is the
same to the last digit reported; the expectation that 66% would make IR harder did
not show in the whole run. The accumulator of lane 1 reads +41.2 ps with the
run's own SS extraction, against +36.6 ps with the flow's SPEF in
``targets-east-1``. The bench, gate simulation, coverage and mutants ran on
the same RTL and gave the base's figures (latency 37 cycles, symbol 962
cycles, lines 99.6%, branches 98.9%, mutants 100% and 90% with survivors 93
and 108). What the run left out or only sampled is as for the base: the DRC
deck's sample of windows, black boxes for the SRAMs in DRC and LVS,
typical-only SRAM timing views, and 4,289 of 72,782 compare points of the
rtl check resting on random cycles. The revision's global route leaves 8
tracks of overflow, which detailed routing clears (``east_route_overflow``
in the pending list).
