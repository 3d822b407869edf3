.. ===========================================================================
.. release_1_0.rst : release runs of both revisions
.. ===========================================================================

===============================
Run record: release 1.0
===============================

1 Layouts
=========

Both revisions were signed off by the one ``make signoff`` on commit
``1f5baaa`` (runs ``signoff-full-7`` and ``signoff-east-4``). After it, the
layout scripts lost every command and option that OpenROAD lacks: the
layout tool's repair settings, its repair on extracted wires, its wiring
count and four options of standard commands now stand behind the hooks of
``tools/layout_hooks.tcl`` (commits ``f8d314b`` and ``aef771f``). Run
``flow-hooks-1`` rebuilt both revisions from synthesis to GDS with the
hooks, at 6 threads as always, and both DEF files came out equal to those of
``flow-full-10`` and ``east-3`` byte for byte:

.. code-block:: text

   build/flow/final.def: OK
   build/east/final.def: OK
   def-check: the bad case failed, as it must

``make def-check`` holds each DEF to its sha256 in
``tests/cases/release_1_0_def.sha256`` and runs in CI, where a sum given to
the wrong DEF is seen to fail. The release runs below judged the layouts of
``flow-hooks-1`` in a clone of commit ``d1d9cdc`` beside the locked limits,
so the lock check ran too.

2 DRC beyond the sampled windows
================================

The drc check runs the deck on a fifth of the die's 10 um windows, drawn at
random (207 of 1,035 on the base, 189 of 943 on the revision), and
``--seed`` draws others. Three further draws of each revision ran as
``signoff run --only drc --seed N``, each in its own folder, on the release
layouts (the GDS of ``flow-full-10`` and ``east-3``, which the release
commit rebuilds byte for byte). The report names no window, so
``scripts/drc_windows.py`` reads the window GDS files that each run leaves
in its drc folder and finds each window from the vias clipped to it.

The table gives each draw and the windows that it added to those drawn
before it.

.. table:: DRC draws (no marker in any)

   ==============  ==============  =======  =====  ==========  ============  =====
   run             revision        seed     time   windows     new windows   total
   ==============  ==============  =======  =====  ==========  ============  =====
   signoff-full-7  base            default  2.0 h  207         207           207
   drc-base-s1     base            1        47 m   207         129           336
   drc-base-s2     base            2        46 m   207         78            414
   drc-base-s3     base            3        46 m   207         48            462
   signoff-east-4  east-strip      default  1.9 h  189         189           189
   drc-east-s1     east-strip      1        39 m   189         117           306
   drc-east-s2     east-strip      2        38 m   189         71            377
   drc-east-s3     east-strip      3        39 m   189         43            420
   ==============  ==============  =======  =====  ==========  ============  =====

Together the draws cover 462 of the base's 1,035 windows (44.6%) and 420 of
the revision's 943 (44.5%). The rest of each die, a little over half, has
not been checked by the deck. The draws ran three at a time at three cores
each, beside the first release run; the first start of ``drc-east-s2`` was
ended by the kernel's out-of-memory killer at 104 windows and run again. The
window lists are written by ``scripts/drc_windows.py --list``, which was seen
to end with exit status 2 on a hand-made window whose vias span two windows.

Every draw passed with no marker outside the rules that stock blocks break
too (14 or 15 of them, about 143,000 markers a draw). The draws overlap more
than independent draws of a fifth would (the fourth draw of the base would
add about 100 new windows if they were independent, and added 48), so each
further seed adds fewer new windows.

3 Release runs
==============

Both release runs (``make release``, one revision at a time) judge the
layouts of ``flow-hooks-1`` against the figures that ``make signoff`` on
``1f5baaa`` recorded in ``runs/signoff.csv``. The first start on the base
(``release-base-1``, ``-j 4``) was ended by the kernel's out-of-memory
killer after 28 minutes, while three DRC draws and other sessions ran beside
it, and gave no verdict; it was run again at ``-j 3`` as ``release-base-2``.

``release-base-2`` ran in 2 h 13 min and ended ``SIGNOFF PASS`` with 29
checks passed, lock included. The release bars took every check, and the
record check found all 15 recorded figures equal to those of
``signoff-full-7``. The project's own pending rows (``route_overflow``,
``release_1_0``) have keys without a colon, and the release did not count
them as open items. The drc check drew the same 207 windows as the whole
run, so a release adds no DRC coverage.

Excerpts from the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 2364 s
   PASS  ir           2 of 2 items passed, 3032 s
   PASS  clocks       22 of 22 items passed, 6945 s
   PASS  drc          3 of 3 items passed, 7496 s
           note: the deck ran on 207 of the die's 1035 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7611 s
           note: survivor 93 (control): rtl/pilot_combiner.sv:708: u_pilot_combiner.read_issued inverted ...
           note: survivor 108 (control): rtl/out_link.sv:132: 'held_count == 2'd0' stuck at 0 ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zaria_ult-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives the main figures of the release run against the whole run
whose record it was held to.

.. table:: Base: whole run and release run

   ==========================  ===============  ===============
   figure                      signoff-full-7   release-base-2
   ==========================  ===============  ===============
   setup at SS (func)          +8.1 ps          +8.1 ps
   hold at FF (func)           +8.5 ps          +8.5 ps
   static drop VDD / VSS       0.89% / 0.88%    0.89% / 0.88%
   port registers of clk       21.3 ps          21.3 ps
   power at the workload       220.1 mW         220.1 mW
   mutants caught              100% and 90%     100% and 90%
   DRC windows                 207 of 1,035     207 of 1,035
   ==========================  ===============  ===============

The revision's release run (``release-east-1``, ``-j 4``) started when the
base's ended, ran in 1 h 28 min and ended ``SIGNOFF PASS`` with 30 checks
passed, lock and frozen included. Its frozen check again found no change of
logic, ports, pins or east pin order against the base, and the record check
found all 15 recorded figures equal to those of ``signoff-east-4``. It drew
the same 189 DRC windows as the whole run.

Excerpts from the report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 506 s
   PASS  slack        36 of 36 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 2476 s
   PASS  clocks       22 of 22 items passed, 4077 s
   PASS  mutants      2 of 2 items passed, 5071 s
   PASS  drc          3 of 3 items passed, 5072 s
           note: the deck ran on 189 of the die's 943 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zaria_ult-east: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: East-strip revision: whole run and release run

   ==========================  ===============  ===============
   figure                      signoff-east-4   release-east-1
   ==========================  ===============  ===============
   setup at SS (func)          +7.3 ps          +7.3 ps
   hold at FF (func)           +8.4 ps          +8.4 ps
   static drop VDD / VSS       0.89% / 0.88%    0.89% / 0.88%
   port registers of clk       22.6 ps          22.6 ps
   power at the workload       220.4 mW         220.4 mW
   mutants caught              100% and 90%     100% and 90%
   DRC windows                 189 of 943       189 of 943
   ==========================  ===============  ===============

Both release runs pass, so the ``release_1_0`` row left the pending list.
Release 1.0 is commit ``d772bb4`` (tag ``v1.0``). The release runs ran in a
clone of ``d1d9cdc``: its RTL, testbench, constraints, sign-off
configurations and record file equal those of ``d772bb4``, which adds the
hand-off SDC, the pictures, documents and one hand-written input of the
hand-off SDC check to the cases. ``d772bb4`` rebuilds the same layouts
(``make def-check`` in CI).

4 What was not run
==================

The deck has not run on about 55% of either die's windows, and a release run
adds none, since it draws the whole run's windows. The SRAMs stay black
boxes in DRC and LVS with typical-only timing views, so their paths, power
and drop are estimates. 4,290 of 72,782 compare points of the rtl check
rest on random cycles, and two control mutants survive (93 and 108), as in
the whole runs.
