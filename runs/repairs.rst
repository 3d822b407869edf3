.. ===========================================================================
.. repairs.rst : canceller, buffer, estimate and ready repairs, new layout
.. ===========================================================================

==============================================================
Run record: repairs of the canceller and three hazards, layout
==============================================================

1 Start
=======

Release 1.1 was checked at its ports against the interface and block
specifications, and five faults were found: the leakage canceller made the
edge tones worse, a buffer half was freed before its last reads, a new
estimate set overwrote estimates that reads issued before an abort still
needed, ``alloc_ready`` rose for one cycle while a symbol was received, and
two project gates (the route gate and ``make signoff``) were weaker than
the requirements. The RTL of release 1.1 was taken into ``rtl/`` from the
patches of ``eco/`` (commit ``192a011``), the repairs were made on it, and
both revisions were laid out again from a new synthesis instead of an ECO,
so the design is laid out once. The ECO scripts and patches of release 1.1
stay in ``eco/`` and run at commit ``fbd4fd3``.

2 Faults, causes and mends
==========================

The table gives each fault with the test that shows it. Every test below
fails on the release 1.1 RTL and passes on the repaired RTL, except the
two leakage draws of section 3.

.. table:: Faults and their tests

   =============================  =================================  =====================================
   fault                          mend                               test and what it showed before
   =============================  =================================  =====================================
   canceller adds leakage         real tap from the source unit's    ``make leakage``: error rose by 0.63
                                  rate, turned by the boundary's     to 5.08 dB in five of six draws
                                  relative phase (block spec. 6.3)   (``leakage-1``)
   buffer half freed early        half busy until the symbol's last  ``errors`` run, buffer half checks:
                                  beat has left, aborts included     C taken at X+1 to X+27, A's last beat
                                                                     corrupted at X+5
   estimate read overwritten      after an early estimate the set's  ``next_alloc`` run, ``abort_edges``:
   after an abort                 tones -1024 to -1018, which no     victims that match no count of issued
                                  unit holds, are not written        sources
   ``alloc_ready`` high in T+2    the registered ``tone_first``      every run: ``alloc_ready high 2
                                  holds the ready register low       cycles after a tone_first``
   route gate excused any figure  a row excuses only the figure it   ``route_summary_figure_bad``: 5,000
                                  records                            tracks passed before
   ``make signoff`` left scripts  scan shift of both revisions, the  ``scan-shift-east`` simulated the
   out                            four-state and leakage runs        revision's chains for the first time
   =============================  =================================  =====================================

The buffer half is freed by the end marker of its symbol leaving the link.
Open symbols hold different halves and end in order, so the busy bits follow
from the count of open symbols and the parity of the oldest, and a half is
busy only while ``processing`` is high. For the estimate bank, the last read
issued before an abort reaches the banks eight cycles after the registered
``est_first``, and tone t of the new set is written t + 2 cycles after it,
so seven tones are left unwritten. A directed probe with six tones left
unwritten still saw the write of tone 6 meet a read. The count is tied to
the read command delay and the abort delay by a comment only.

3 Leakage draws
===============

The leakage run builds its received tones from the physics of a carrier
offset (``model/leakage.py``), not from the block's formula. Its bar is half
of the gain of an exact subtraction of the three nearest source tones. With
the real tap of section 2 alone, draws 4 and 5 still missed (run
``leakage-3``, the simulator of ``tools/``, 8 s).

The tap takes the source unit's phase rate ``omega``. In draws 4 and 5 the
source sits at tones 690 to 715, where its loop's rate ran from -98% to
117% and from -47% to 100% of the true rate over symbols 8 to 19, while its
correction stayed within 4.3 degrees of the physical phase. A probe that
put each source's true rate into the model's tap (a copy of the model, not
kept) brought every draw within 0.15 dB of the exact gain, so the rate was
the cause. A second probe printed the loop's state in every symbol: in
draw 4 the true rate is -1,569 in omega's units, and omega climbed to
+2,047, its saturation, in symbols 5 and 6. The loop's common phase was
referenced at tone 0, and its slope rate ``rho`` ran from -665 to +221, so
each step of ``rho`` moved the predicted phase at the unit by about 700
times as much, and omega absorbed it.

The rates are now referenced at the unit's first pilot: the predicted
phase at tone 0 takes ``-rho * k1`` (block specification, section 4.5), so
a step of the slope rate moves no phase at the unit's own tones. A model
probe (``loopref.py``, scratch, not kept) gave the same verdicts with the
reference at the first pilot and at the pilots' mean, and the first pilot
was taken, since its tone is at hand when the unit's context is loaded.
The case was then regenerated, and its bars change with it, because the
canceller-off error of each draw falls with the better correction.

.. table:: Leakage draws before and after the loop reference

   ====  ============  ===============  ===============  ================  ================
   draw  source slots  before: change   before: bar      after: change     after: bar
   ====  ============  ===============  ===============  ================  ================
   1     30, 31        -4.98 dB         -2.52 dB         -5.71 dB          -2.83 dB
   2     44, 45        -5.45 dB         -3.49 dB         -8.27 dB          -4.11 dB
   3     33, 34        -7.01 dB         -3.45 dB         -8.14 dB          -4.10 dB
   4     62, 63        +1.34 dB, miss   -0.93 dB         -2.20 dB          -1.09 dB
   5     62, 63        +0.05 dB, miss   -1.10 dB         -3.63 dB          -1.86 dB
   6     53, 54        -4.05 dB         -3.13 dB         -6.59 dB          -3.29 dB
   ====  ============  ===============  ===============  ================  ================

Before is run ``leakage-3`` on the earlier case; after is run ``leakage-4``
(``make leakage``) on the regenerated case, with the gate passing and
0 beats different from the model. Over symbols 8 to 19 the source's rate
now stays within 90% to 104% of the true rate in every draw (it ran from
-98% to 142%), and its correction within 0.8 degrees of the physical phase
(4.3 before). The regenerated case on the earlier RTL fails (run
``leakage-5``): draws 4 and 5 read +1.34 and +0.05 dB against -1.09 and
-1.86 dB, 2,766 of its 3,360 beats differ from the model, and the canceller-off sums of every draw differ from the
model's. The twelve bench runs pass on the new RTL with 0 beats different,
latency 37 cycles and a full symbol in 962 cycles (``make bench``, run
``bench-5``), and the four-state run passes (``four-state-1``).

4 Layout
========

The repaired RTL synthesizes to 129,189 cells (53,975 um2), against
124,964 for the release 1.1 RTL in the same flow (run ``flow-trial-11``).
The outline that the floorplan derived from that area was 444.528 x 223.020
um, past the locked die goal of 98,000 um2, and its detailed route left 14
V6 cut-spacing markers on VDD by the north edge (run ``flow-full-11``). The
floorplan now holds the frozen RTL's outline (floorplan document, section 1),
and the netlist fills 60.7% of it.

.. table:: Layout runs

   ===============  =============  ========  ========  ==========  =======
   run              revision       setup ps  hold ps   overflow    markers
   ===============  =============  ========  ========  ==========  =======
   flow-trial-11    base, 1.1 RTL  +3.1      +9.4      0           0
   flow-full-11     base           +6.8      +9.3      0           14
   flow-full-12     base           +9.4      +9.2      0           0
   east-5           revision       +5.9      +9.2      6 tracks    0
   east-7           revision       +5.9      +9.2      6 tracks    0
   ===============  =============  ========  ========  ==========  =======

The revision's repair after the move leaves 34.7% of its cells SLVT
(``east-5``). The threshold recovery after its routed repair first took
back every batch of swaps (``east-6``): the cells with the most setup slack
drive the long write-data nets into banks 7 and 3, and in LVT they break
the flow's 300 ps slew limit at the SRAM pins, with setup and hold
unchanged (a probe on the routed revision: 4 pins over the limit after 62
swaps, 9 after 500). The recovery now holds those drivers, and the drivers
of their inputs, at SLVT and keeps the rest of the batch: 7,142 cells
swapped, 7 held back, 30.0% SLVT (``east-7``), with the same flow slack and
setup +3.0 ps, hold +9.1 ps at sign-off (``east-slack-1``). The base has no
excess to swap, and its DEF is unchanged.

5 Whole runs
============

The first whole runs of both revisions (``signoff-full-8`` and
``signoff-east-5``, commit ``6b76603``, side by side at three cores each)
were stopped unfinished after about 3 h 17 min, with 23 and 24 checks
judged, every one passing but size. Their folders were lost with the
machine.

``make signoff-base`` (``signoff-full-9``, commit ``805d533``) and
``make signoff-east`` (``signoff-east-6``, commit ``69f7720``) then ran side
by side at four cores each, each in a fresh clone with an empty build
folder, and took 3 h 17 min and 3 h 16 min. Each rebuilt its layout from
the RTL: the base to the figures of ``flow-full-12`` and the revision to the
DEF of ``east-7``. The lines below are from their logs.

.. code-block:: text

   base      SIGNOFF OPEN zaria_ult-base (not signed off): 27 passed; open: size;
             not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision  ERROR frozen       0 of 1 items passed, 0 s
                     error run: frozen.start: there is no file build/flow/final.def
             SIGNOFF FAIL zaria_ult-east (not signed off): 27 passed; failed: frozen;
             open: size; not applicable: antenna, rebuilt, levels, faults, record
   both      OPEN  size  fail cells: 1.2859e+05 cells (at most 1.2e+05), buffers and
             ties aside; 80000 planned

The revision's frozen check compares its pins with the base's routed DEF,
which ``make signoff-east`` did not build; ``make signoff`` builds the base
first and never met it. The target now asks for that DEF. Run alone on the
same two layouts (``east-frozen-1``), frozen passes 5 of 5 with the 532
east pin changes excepted, so the east pins keep the base's order. No
other check of the revision was run again.

Figures of the two runs, and the target checks and scan shift that
followed each, are given in the table below.

.. table:: Whole runs of the repaired design

   ============================  ====================  ====================
   figure                        base                  revision
   ============================  ====================  ====================
   checks passed                 27                    27 (and frozen alone)
   setup, worst at SS            +9.6 ps               +3.0 ps
   hold, worst at FF             +9.0 ps               +9.1 ps
   IR drop, VDD and VSS          1.24% and 0.90%       1.24% and 0.90%
   power at TT (workload)        220.8 mW              220.8 mW
   DRC windows                   207 of 1,035          189 of 943
   mutants caught, all/control   100% and 90%          100% and 90%
   line and branch coverage      99.6% and 99.0%       99.6% and 99.0%
   SLVT share                    28.9%                 30.0%
   phase accumulators at SS      +106.1, +87.6 ps      +62.2, +71.8 ps
   clock slew, worst             55.7 ps               57.2 ps
   scan shift, 16 chains         pass                  pass
   ============================  ====================  ====================

The two surviving control mutants are the ones of release 1.1 (now
numbered 93 and 109): an inverted ``read_issued`` in the pilot combiner's
clock gate enable, and ``out_first`` taken with no tone held. The
testbench notes give why neither can change an output. The revision's
worst setup path starts at the allocation port (``alloc_data[28]``); its
threshold recovery took the accumulator paths from +92.7 and +87.1 ps to
+62.2 and +71.8 ps.

The release runs were not made. A release allows nothing open, so neither
revision can pass one while size is open, and each takes about as long as
a whole run.

6 Layout and whole runs with the loop reference
===============================================

The loop change of section 3 adds a 12 by 11 product and two 24-bit
offsets to the loop updater, and the flat synthesis came to 128,470
standard cells (run ``flow-full-13``), against 129,161 before. On that
layout the sign-off slack check failed both revisions on the allocation
port paths into ``u_alloc_in.in_entry``, which the flow had read at +8.4 ps
(runs ``base-slack-1`` and ``east-slack-2``):

.. code-block:: text

   base      fail setup/func/SS: -0.000812 ns (at least 0), alloc_data[6] to
             u_alloc_in.in_entry[6]$_DFF_P_/D; 1 of 50569 endpoints miss
   revision  fail setup/func/SS: -0.003533 ns (at least 0), alloc_data[14] to
             u_alloc_in.in_entry[14]$_DFF_P_/D; 5 of 50569 endpoints miss

Each of these paths carries six hold buffers, and its budget references the
mean clock arrival at the registers. Sign-off's extraction puts the
reference register's clock 394.5 ps after the edge at SS, where the flow's
puts it at 379.1 ps, and the capture register's only 5.5 ps later, so the
path reads 9.2 ps worse at sign-off. The routed repair now asks 12 ps of
setup instead of 5, on both revisions, and the threshold recovery takes a
batch back under the same margin. Hold was left at 5 ps, since sign-off
reads these paths' hold 38 ps clear at FF.

.. table:: Layout runs with the loop reference

   ===============  ========  ==============  ==============  ========  =========
   run              revision  flow setup ps   sign-off setup  hold ps   overflow
   ===============  ========  ==============  ==============  ========  =========
   flow-full-13     base      +5.5            -0.8            +8.8      0
   east-8           revision  +4.5            -3.5            +9.6      14 tracks
   flow-full-14     base      +6.0            +6.7            +8.8      0
   east-9           revision  +5.6            +3.3            +9.2      18 tracks
   ===============  ========  ==============  ==============  ========  =========

``make signoff-base`` (``signoff-full-10``) and ``make signoff-east``
(``signoff-east-7``) then ran side by side at commit ``1183f6b``, each in a
fresh clone with an empty build folder, in 3 h 7 min and 2 h 56 min, and
rebuilt the DEFs of ``flow-full-14`` and ``east-9`` byte for byte. The
lines below are from their logs.

.. code-block:: text

   base      SIGNOFF OPEN zaria_ult-base (not signed off): 27 passed; open: size;
             not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision  PASS  frozen       5 of 5 items passed, 273 s
             SIGNOFF OPEN zaria_ult-east (not signed off): 28 passed; open: size;
             not applicable: antenna, rebuilt, levels, faults, record
   both      OPEN  size  fail cells: 1.2776e+05 cells (at most 1.2e+05), buffers and
             ties aside; 80000 planned

.. table:: Whole runs with the loop reference

   ============================  ====================  ====================
   figure                        base                  revision
   ============================  ====================  ====================
   checks passed                 27                    28 (frozen included)
   setup, worst at SS            +6.7 ps               +3.3 ps
   hold, worst at FF             +8.8 ps               +9.2 ps
   IR drop, VDD and VSS          0.96% and 0.88%       0.96% and 0.88%
   power at TT (workload)        220.7 mW              220.8 mW
   DRC windows                   207 of 1,035          189 of 943
   mutants caught, all/control   100% and 90%          100% and 90%
   line and branch coverage      99.6% and 99.0%       99.6% and 99.0%
   SLVT share                    30.8%                 30.6%
   phase accumulators at SS      +83.5, +21.4 ps       +83.2, +26.1 ps
   clock slew, worst             55.6 ps               55.6 ps
   scan shift, 16 chains         pass                  pass
   ============================  ====================  ====================

The surviving control mutants are 93 and 109 of section 5. Lane 1's phase
accumulator has 21.4 ps at SS on the base, against 87.6 ps in
``signoff-full-9``, and the revision's setup is thin at +3.3 ps. The
base's ``out_credit`` net runs on M5 along the east edge of the die for
about 30 um, its wire edge 24 nm inside the die's, from its pin at y 217.5 um to its buffer at
y 187.6 um. The router warns of it for a block that abuts, and
the sign-off routing check passes it, but a neighbour abutting the east
edge would need spacing there. The flow was not changed for it. The
release runs were not made, for the reason of section 5.
