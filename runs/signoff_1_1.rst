.. ===========================================================================
.. signoff_1_1.rst : whole sign-off runs of release 1.1
.. ===========================================================================

=====================================
Run record: sign-off of release 1.1
=====================================

1 The make signoff
==================

For release 1.1, ``make signoff`` builds both release 1.0 databases from
synthesis, applies the credit-overflow ECO to each (``runs/credit_eco.rst``)
and runs the sign-off command's whole run on ``zaria_ult-credit`` and
``zaria_ult-east-credit`` with ``--record``, each followed by the own target
checks on that run's SS extraction. Each start below was made in a fresh
clone beside the locked limits, with ``build/`` a link to an empty folder,
so the lock check ran too.

.. table:: Starts of make signoff for release 1.1

   ===============  =======  ==============================================
   start            commit   what happened
   ===============  =======  ==============================================
   signoff-1.1-1    44ca320  stopped before any check: ``credit_design.py``
                             resolved the link ``build/``, so the patched
                             copy did not lie under the root (fixed in
                             ``a34c16c``)
   signoff-1.1-2    0d8ced1  the base's run ``signoff-credit-1`` (``-j 4``,
                             1 h 46 min): 28 checks passed, frozen failed
                             with ``frozen.start: there is no file
                             build/flow/final.def``, since make signoff did
                             not build the base's 1.0 GDS; stopped before
                             the revision (fixed in ``fbd4fd3``)
   signoff-1.1-3    fbd4fd3  ``make -j 2 signoff SIGNOFF_FULL_CORES=4``: the
                             base's run ``signoff-credit-2`` passes; the
                             revision's run ``signoff-east-credit-1`` was
                             ended by the kernel's out-of-memory killer
                             after about 58 minutes
   ===============  =======  ==============================================

In ``signoff-1.1-3`` the flow rebuilt both release 1.0 DEF files equal to
the sums of ``tests/cases/release_1_0_def.sha256``, and the ECO gave both
ECO'd DEF files equal byte for byte to those of ``ci-10`` and
``credit-eco-1``, from synthesis to both ECO'd GDS files in 7 minutes. The
two whole runs then ran side by side at 4 cores each. The machine's used
memory reached 45 GB of 47; the revision's run had been given an
out-of-memory score of 500 so that the kernel would end it and not the
base's, and at about 22:21 it ended its main process (12 GB). The
revision's target checks then ran on the SS extraction that its run had
already written, and passed.

The revision's run was made again in the same clone, from the same build,
as ``make signoff-east-credit SIGNOFF_FULL_CORES=3`` (``signoff-east-credit-2``),
started beside the base's run once that was past its bench. So the two
revisions' passes come from one clean checkout and one build, but from two
make commands, not from one ``make signoff``.

2 Base: signoff-credit-2
========================

``signoff-credit-2`` ran 1 h 45 min (6,309 s) and ended ``SIGNOFF PASS``
with 29 checks passed, lock and frozen included. The record check wrote its
15 figures to ``runs/signoff.csv``.

Excerpts from the report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 342 s
           note: placement: frozen.except allows 90 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  equiv        6 of 6 items passed, 441 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  bench        17 of 17 items passed, 3107 s
   PASS  slack        36 of 36 items passed, 2820 s
   PASS  ir           2 of 2 items passed, 3102 s
   PASS  clocks       22 of 22 items passed, 4893 s
   PASS  gatesim      24 of 24 items passed, 5067 s
   PASS  mutants      2 of 2 items passed, 6172 s
           note: survivor 93 (control): .../rtl/pilot_combiner.sv:708: u_pilot_combiner.read_issued inverted ...
           note: survivor 108 (control): .../rtl/out_link.sv:133: 'held_count == 2'd0' stuck at 0 ...
   PASS  drc          3 of 3 items passed, 6309 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaria_ult-credit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own target checks after it (``targets`` in the same make) passed:
utilization 60.4%, SLVT share 23.5%, clock insertion 400.8 ps for ``clk``
at SS, clock slew 55.7 ps, and the phase accumulators' worst setup slack at
SS on the run's extraction, 93.2 ps in lane 0 and 52.7 ps in lane 1.

3 East-strip revision: signoff-east-credit-2
============================================

``signoff-east-credit-2`` ran 2 h 11 min (7,851 s) at ``-j 3``, beside the
base's run for its first 27 minutes and beside the base's release run
(section 7) after that, and ended ``SIGNOFF PASS`` with 29 checks passed,
lock and frozen included. The frozen check found no change of ports, pins,
east pin order, outline, placement or clock tree beyond the ECO's listed
cells. The record check wrote its 15 figures to ``runs/signoff.csv``.

Excerpts from the report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 841 s
   PASS  slack        36 of 36 items passed, 2690 s
   PASS  bench        17 of 17 items passed, 3133 s
   PASS  ir           2 of 2 items passed, 4138 s
   PASS  gatesim      24 of 24 items passed, 5694 s
   PASS  clocks       22 of 22 items passed, 6720 s
   PASS  mutants      2 of 2 items passed, 7773 s
   PASS  drc          3 of 3 items passed, 7851 s
           note: the deck ran on 189 of the die's 943 windows; --seed draws others
   SIGNOFF PASS zaria_ult-east-credit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own target checks after it passed: utilization 66.5% (63% to 69%), SLVT
share 26.8%, clock insertion 403.0 ps for ``clk`` at SS, clock slew 57.7 ps,
and the phase accumulators' worst setup slack at SS, 94.2 ps in lane 0 and
41.2 ps in lane 1.

4 Release 1.0 and release 1.1 side by side
==========================================

.. table:: Whole runs of release 1.0 and release 1.1

   ==========================  ==============  ==============  ==============  ==============
   figure                      signoff-full-7  signoff-        signoff-east-4  signoff-east-
                                               credit-2                        credit-2
   ==========================  ==============  ==============  ==============  ==============
   verdict                     PASS, 27        PASS, 29        PASS, 28        PASS, 29
   setup at SS (func)          +8.1 ps         +10.8 ps        +7.3 ps         +8.4 ps
   hold at FF (func)           +8.5 ps         +8.5 ps         +8.4 ps         +8.4 ps
   static drop VDD / VSS       0.89% / 0.88%   0.89% / 0.88%   0.89% / 0.88%   0.89% / 0.88%
   port registers of clk (SS)  21.3 ps         21.2 ps         22.6 ps         22.6 ps
   power at the workload       220.1 mW        220.2 mW        220.4 mW        220.4 mW
   synthesized cells           123,977         124,936         123,977         124,936
   registers                   22,718          22,736          22,718          22,736
   lines / branches            99.6% / 98.9%   99.6% / 99.0%   99.6% / 98.9%   99.6% / 99.0%
   mutants caught              100% and 90%    100% and 90%    100% and 90%    100% and 90%
   DRC windows                 207 of 1,035    207 of 1,035    189 of 943      189 of 943
   ==========================  ==============  ==============  ==============  ==============

The same two control mutants survive as in release 1.0 (93 and 108), both
in logic that the change leaves as it was; the bench's notes give why
neither can change an output. ``credit-mutants-1``, a mutants run alone on
the patched RTL (in a clone of ``a5228b4``, whose patches equal these),
found the same two.

5 Scan shift of the ECO'd netlists
==================================

``make scan-shift-eco`` (run ``scan-shift-eco-1``, on the layouts of
``signoff-1.1-3``) traced and shifted all 16 chains of each ECO'd netlist.
The 18 new registers stand in the chains that the ECO script wrote, and
both netlists pass:

.. code-block:: text

   chain  stitched  netlist  inverted
       3      1596     1596        no
      13      1575     1575       yes
      14       579      579       yes
      15        74       74        no
   scan shift: PASS, 16 chains, 22736 flops      (base)
   scan shift: PASS, 16 chains, 22736 flops      (east-strip revision)

Chains 0 to 2 and 4 to 12 hold 1,576 flops each; chain 3 took the new
registers and holds 1,596. A trial on the layouts of ``ci-10`` gave the same.

6 DRC where the ECO changed the layout
======================================

The drc check runs the deck on a fifth of the die's 10 um windows, drawn by
the run, and the ECO changed only a few of them. ``make eco-drc-windows``
finds the windows that hold a cell that the ECO added (or a repair buffer)
and counts those that the whole run drew:

.. code-block:: text

   base:     296 ECO cells in 39 windows; drawn windows holding an ECO cell: 4 of 39
   revision: 299 ECO cells in 38 windows; drawn windows holding an ECO cell: 11 of 38

So the deck has not run on most of the ECO's windows. The router's own
check found no marker after the ECO's detailed route on either revision
(``runs/credit_eco.rst``, section 4), and the routing check passes with no
open, short or spacing fault, but the deck's rules have been applied to
only those windows. Rerouted wires are not followed by the count. Draws
with ``--seed`` on the ECO'd layouts have not been run.

7 Release run, and what was not run
===================================

``make release-credit SIGNOFF_FULL_CORES=4`` (``release-credit-1``) ran in the
same clone from 23:14, after the base's whole run had written its record,
and beside the revision's whole run, with an out-of-memory score of 1000 so
that the kernel would end it first. It ran 1 h 53 min (6,764 s) and
ended ``SIGNOFF PASS`` for ``zaria_ult-credit`` with 30 checks passed under the release bars: lock
included, nothing open, and the record check passed 17 of 17, the figures
equal to those of ``signoff-credit-2``. The project's own pending rows were
not counted as open.

The release run of the revision (``make release-east-credit``) has not been
run: the revision's whole run ended at 00:49, and a release run of about two
hours did not fit before this record had to be written. The deck has not
run on about 80% of either die's windows, nor on most of the windows that
the ECO changed (section 6). The SRAMs stay black boxes in DRC and LVS with
typical-only timing views, so their paths, power and drop are estimates,
and 4,289 of 72,836 compare points of the rtl check rest on random cycles.
