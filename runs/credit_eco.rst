.. ===========================================================================
.. credit_eco.rst : layout of the credit overflow ECO on both revisions
.. ===========================================================================

======================================================
Run record: credit overflow ECO, layout of release 1.1
======================================================

1 Start
=======

Release 1.1 reports a credit that the output link drops at a full count in
``STATUS`` bit 4 and in the counter ``CREDIT_OVERFLOWS`` (Zaria-ULT
interface specification, sections 4, 5.2 and 6). The layout ECO takes that
logic from the synthesis of the patched RTL (run ``eco-rtl-1``) into the
routed databases of release 1.0, the base's ``7_eco.odb`` and the
revision's ``final.odb``, which stay as they are. One script,
``eco/credit_layout.tcl``, runs on each revision, and ``make eco`` builds
both. Layout sessions ran at 4 threads, with the base's corners (SS and FF).

Run ``credit-eco-1`` is ``make eco`` on commit ``a12a905``. It rebuilt the
patched copy and its synthesis (the same netlist byte for byte), and both
revisions gave the same DEF and netlist byte for byte as the first build of
the same scripts, which differed from the committed ones by a comment.

2 Registers and cones
=====================

Register names match between the release's synthesis, the patched synthesis
and the routed databases, while gate and net names do not. The registers
that the patch changes are found by a proof (``make credit-changes``): both
syntheses are compared with their registers paired by name and every
compare point decided once. The new registers are first cut out of the
patched netlist to input ports, and the 8 clock gates that clock nothing in
either netlist are dropped, since no name pairs them.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names
   give, 16 compare points seem to differ and 0 are not decided
   changed-registers: 16 registers whose next state differs

The table gives the registers that the ECO brings in or rewires.

.. table:: Registers of the ECO (run credit-eco-1)

   ==========================================  ====  ===============================
   register                                    bits  change
   ==========================================  ====  ===============================
   ``u_out_link.event_credit_overflow``        1     new
   ``u_reg_port.status[4]``                    1     new
   ``u_reg_port.credit_overflows``             16    new
   ``u_reg_port.core_rdata[15:0]``             16    next state differs (read data)
   ==========================================  ====  ===============================

The fan-in cones of these 34 registers in the patched netlist, back to
registers, clock gates, macros and ports, hold 221 cells and meet the
release at 190 nets. ``core_rdata`` bits 31 to 16 and ``STATUS`` bits 3 to
0 keep their function and are not touched.

3 Layout steps
==============

The script adds each cone cell with the patched netlist's master, and the
new registers as the scan twins of their flops (``SDFHx1``). A new register
takes the clock leaf, scan enable and chain place of the nearest register
of its own unit on the same clock, so the chains stay whole (22,736 flops
in 16 chains after the ECO). The 16 read-data registers get their new data
inputs, and the 90 cells that then drive no load are taken out (88 gates of
the old read multiplexer and 2 inverters of the release's repair).

New cells start at the mean place of the cells on their nets and are
legalized with every standing cell locked. The detailed placer moved 43
new cells by up to 20.7 um for want of free sites nearer. Repair then holds
every other net and cell (do-not-touch) and locks every standing cell, so
that buffering and sizing reach only the touched nets: 437 nets on the base
and 439 on the revision. Detailed routing wires those nets and leaves the
others' wires, and fill, the netlist, SPEF and GDS follow.

The first trial on a stand-in change (not committed) showed two faults.
Setup repair with ``-skip_cell_moves`` still shifted 7 held cells in the top
row by one to three sites to make room for its buffers, so standing cells
are now locked during repair as well, and the script fails if any standing
cell has moved. A new register took its chain place behind a
``u_read_seq`` register, whose extra scan load brought
``u_read_seq.issue_omega[9]`` into setup repair (-3.1 ps TNS part way
through it), a path that the ECO has no other reason to touch. Chain places
are now taken within the new register's unit.

The repair's own figures on the global routes were these (base, then
revision):

.. code-block:: text

   wns max -407.7          (new cells at their legal places, before repair)
   [INFO RSZ-0040] Inserted 53 buffers.
   [INFO RSZ-0051] Resized 240 instances: 68 up, 0 up match, 49 down, 123 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   wns max 0.0
   Router markers: 0

   [INFO RSZ-0040] Inserted 55 buffers.
   [INFO RSZ-0051] Resized 195 instances: 60 up, 0 up match, 28 down, 107 VT
   Router markers: 0

On the revision the script's own extraction read -2.8 ps of setup (TNS
-5.1 ps) after routing, on ``u_bank_read.read_symbol[82]`` to
``lanes[0].u_lane.triple[105]``, a path that the ECO does not touch.
Sign-off's extraction reads the revision at +8.4 ps (section 5), and the
release's record of the revision gives the same kind of gap between the
flow's figure and sign-off's.

4 Results
=========

The table compares each revision with its release 1.0 database. Sign-off
figures come from the partial runs of section 5, the release's from
``signoff-full-7`` and ``signoff-east-4``, and the target figures from
``make check-targets-eco`` (run ``credit-targets-1``) and ``targets-9`` and
``targets-east-2``. Phase accumulator slacks on both sides use sign-off's
own SS extraction.

.. table:: Release 1.0 and the ECO (run credit-eco-1)

   ==============================  ==========  ==========  ==========  ==========
   figure                          base 1.0    base ECO    east 1.0    east ECO
   ==============================  ==========  ==========  ==========  ==========
   cells (placed, no fill, taps)   146,895     147,101     147,514     147,723
   cells added                     .           296         .           299
   of them cone and registers      .           239         .           239
   of them repair cells            .           57          .           60
   cells removed                   .           90          .           90
   standing cells resized          .           0           .           0
   standing cells moved            .           0           .           0
   nets rerouted (script)          .           494         .           499
   nets rerouted (sign-off)        .           606         .           633
   router markers                  0           0           0           0
   setup, SS (ps)                  +8.1        +10.8       +7.3        +8.4
   hold, SS (ps)                   .           +24.6       .           +24.4
   hold, FF (ps)                   +8.5        +8.5        +8.4        +8.4
   utilization                     60.4%       60.4%       66.5%       66.5%
   SLVT share                      23.4%       23.5%       26.7%       26.8%
   clk insertion at SS (ps)        400.7       400.8       403.0       403.0
   clock-tree slew at SS (ps)      55.7        55.7        57.7        57.7
   phase accumulator lane 0 / 1    +93.2 /     +93.2 /     +94.3 /     +94.2 /
   (ps)                            +52.7       +52.7       +41.2       +41.2
   die area (um2)                  97,964      97,964      89,094      89,094
   wire length (um)                .           1,425,591   .           1,469,611
   ==============================  ==========  ==========  ==========  ==========

Of the 296 cells added on the base, 115 are SLVT, 26 LVT and 155 RVT. The
pin lists of both ECO'd layouts (``make views-eco``) equal those of their
release 1.0 layouts, so the revision's east pins keep the base's order.

5 Sign-off partial runs
=======================

Each configuration ran in two parts, each with its own output folder. The
groups frozen, placement and routing ran at ``-j 4``, and frozen, slack and
electrical at ``-j 2``. A first run of all five groups at ``-j 4`` was
killed by the machine's memory limit, where the routing trace holds about
12 GB and each timing session 3.5 GB.

.. code-block:: text

   zaria_ult-credit (base), build/signoff/credit-layout and credit-timing
   PASS  placement    4 of 4 items passed, 60 s
   PASS  routing      6 of 6 items passed, 755 s
   PASS  frozen       7 of 7 items passed, 231 s
           note: placement: frozen.except allows 90 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  electrical   13 of 13 items passed, 1054 s
   PASS  slack        36 of 36 items passed, 1056 s
   figures: period_ns=0.694 setup_slack_ns=0.010775 hold_slack_ns=0.00851
   SIGNOFF PARTIAL zaria_ult-credit (not signed off): 3 passed; ...

   zaria_ult-east-credit, build/signoff/credit-east-layout and credit-east-timing
   PASS  placement    4 of 4 items passed, 56 s
   PASS  routing      6 of 6 items passed, 705 s
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 1061 s
   PASS  slack        36 of 36 items passed, 1065 s
   figures: period_ns=0.694 setup_slack_ns=0.008429 hold_slack_ns=0.008388
   SIGNOFF PARTIAL zaria_ult-east-credit (not signed off): 3 passed; ...

The first layout runs failed frozen twice on the configuration, not on the
layout. With ``clock_tree`` not kept, the new registers under ``except``
matched no change, and the check fails such names. A bracket in an except
name is taken as it stands, not as a pattern, so ``u_reg_port.status[4]``
is written out in full. Those runs' placement, routing and the 90 removed
cells were the same as above, and frozen then passed in the timing runs.

The worst setup path of both is an input port into ``u_alloc_in.in_entry``
(``alloc_data[26]`` on the base, ``alloc_data[7]`` on the revision), and
the worst hold at FF is a scan path of the canceller, neither of which the
ECO touches.

6 Equivalence
=============

``make equiv-eco`` (run ``credit-equiv-1``) proves each ECO'd netlist equal
to the patched RTL, with the proof of the release's routed netlist
(Run record: placed netlist against RTL, section 1) and the stages of the
patched synthesis as hints. The synthesis rerun that writes the hints gave
the patched netlist byte for byte.

.. code-block:: text

   base: Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 13868 in the candidate
         wall 73.9 s, cpu 192.5 s, peak 3956 MB, outputs 853, macro pins 3778
   east: Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 13136 in the candidate
         wall 79.1 s, cpu 202.8 s, peak 4023 MB, outputs 853, macro pins 3778

Two bad inputs were run once (run ``credit-bad-1``). The register search on
a patched netlist whose new registers were not cut out ended in a refusal
(eqcheck exit 3) and failed. An ECO of the base that left
``core_rdata[4]`` on its old input (the cone in, the register not rewired)
built without error, and its proof ended without an answer (exit 2, no
relation between the registers found, after 794 s), which fails.

7 Clean rebuild and static drop
===============================

CI in a fresh clone with an empty home folder (run ``ci-10``) rebuilt both
1.0 databases, applied the ECO and proved both ECO'd netlists equal to the
patched RTL. Both ECO'd DEF files came out equal to those of ``credit-eco-1``
byte for byte. The sign-off command's ir check then ran alone on each ECO'd
layout of that clone (runs ``credit-ir-1`` and ``credit-ir-east-1``) and
passed with the release's figures on both.

.. code-block:: text

   zaria_ult-credit       PASS  ir  drop/VDD 0.88643 % (at most 3), 6.2 mV at u_pilot_combiner.u_pilot_est0.u_macro
                                    drop/VSS 0.87771 % (at most 3), 6.14 mV at u_loop_update.u_user_table.u_macro
   zaria_ult-east-credit  PASS  ir  drop/VDD 0.88643 %, drop/VSS 0.87771 %, at the same macros

The drc and lvs checks then ran on the base's ECO'd layout of the same
clone (run ``credit-decks-1``, ``-j 4``, 28 min) and passed: no marker on
the 207 windows of the default draw, and no open, short, port or well
fault.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1667 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 278 s

A clocks check of the base's ECO'd layout (run ``credit-clocks-1``,
``-j 2``) was stopped unfinished after 63 minutes, so port skew stays
unmeasured.

8 Not run
=========

The sign-off command ran only the groups named above. Not run on either
ECO'd layout: equiv and rtl (``make equiv-eco`` stands in for the proof
against the patched RTL), the testbench, gate simulation, coverage and
mutants (the testbench patch was not yet in ``eco/``), crossings, grid,
power, clocks (port skew), goals and the record, and DRC and LVS on the
revision. Static IR drop on both, and DRC and LVS on the base, ran later
(section 7). The die area is read from the placement figures and was not judged
by the goals check. The scan shift run was not made on the new chains, whose
list the script writes to ``reports/scan_chains.txt``. No picture was made.
