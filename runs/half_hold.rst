.. ===========================================================================
.. half_hold.rst : buffer half held from the last tone, new layout
.. ===========================================================================

=====================================================
Run record: buffer half held from the last tone
=====================================================

1 Fault
=======

A symbol is being processed from its 2,048th tone and holds the buffer half
of its parity for that time (interface specification, section 2). The read
sequencer counted a symbol as open only from ``symbol_complete``, which
follows the taken last tone by the two buffer-write registers. For a last
tone at the pins in cycle L the half was held from L+4, and a ``tone_first``
at the pins in L+2 was judged in L+3 against a free half. Such a
``tone_first`` needs a one-tone symbol in L+1, which is legal error input.

With one HE 26-tone unit, a pool of 6 credits held by the receiver, symbol
Z waiting for its seventh credit, symbol A of the other parity complete in
L, a one-tone symbol B in L+1 and a full symbol C in L+2, C was taken into
A's half. A's beats carried C's samples turned by A's correction, and
``OVERRUNS`` counted B alone. With an allocation of no unit, a
``tone_first`` of A's parity in L+2 was no overrun, and one in L+3 to L+32
was.

2 Mend and test
===============

``tone_in`` gives the taken last tone and its parity to the read sequencer,
whose open-symbol count and oldest-half parity now start from it (commit
``66a408d``). The half is busy from L+2. ``processing`` rises two cycles
earlier with it and falls as before, and ``symbol_complete`` still starts
the processing once the last word is written.

The completion checks of the ``errors`` run play the case
``half_completion`` (commit ``15e420b``). Each of its five PPDUs has
symbols Z and A, the ``tone_first`` of a one-tone symbol B in L+1 and a
full symbol C of A's parity. Three PPDUs have no unit allocated, with C in
L+3, L+2 and L+34, and two have one HE 26-tone unit, with C in L+3 and L+2,
while the receiver holds its pool of 6 credits until the drain after C.
The table gives what the run saw on the RTL before and after the mend.

.. table:: Completion checks before and after the mend

   ==========================  ===============================  ===============================
   PPDU                        RTL before ``66a408d``           RTL of ``66a408d``
   ==========================  ===============================  ===============================
   no unit, C in L+3           overrun                          overrun
   no unit, C in L+2           taken: ``OVERRUNS`` reads 0      overrun, counters as the model
                               where 1 is due
   no unit, C in L+34          taken                            taken
   one unit, C in L+3          B and C overruns, A intact       B and C overruns, A intact
   one unit, C in L+2          C taken into A's half: 7 beats   B and C overruns, A's beats
                               differ, ``OVERRUNS`` reads 1     equal the model's
                               where 2 is due, no drain
   ==========================  ===============================  ===============================

On the earlier RTL the ``errors`` run ends with the line below. The beats
that A sent were C's samples turned by C's own correction, and the block
sent nothing after them until the next ``est_first``.

.. code-block:: text

   test errors: 479862 cycles, 2646 beats (7 differ), 220 register acks,
   319597 tx words, 13 errors

On the mended RTL all twelve sign-off runs pass with 0 beats different, and
the ``errors`` run simulates 369,896 cycles (327,051 before the new
checks). Latency stays at 37 cycles and a full symbol at 962 cycles.

3 Layout
========

The new RTL synthesizes to 130,110 cells, against 128,470 before, with
the same 22,852 registers (run ``flow-full-15``). The routed repair of the
base stopped at +0.5 ps on ``alloc_data[21]`` to ``u_alloc_in.in_entry[21]``
against the 12 ps that it asks, and the revision's at +4.5 ps on the same
path. Sign-off reads these port paths about 9 ps worse than the flow
(``runs/repairs.rst``, section 6), so both would have missed setup.

The path held seven hold buffers and was still 35 ps clear of hold. Its
register's clock comes 32 ps before the mean arrival at SS and 23 ps after
it at FF, and the buffers that the stages before routing put in were no
longer needed on the routed wires. The routed repair does not take them
out. ``flow/hold_trim.tcl`` now removes, on the extracted wires, the hold
buffer next to the register of each path within 3 ps of the setup margin,
one at a time while the path stays 10 ps above the hold margin (commit
``c494251``). The base's ECO stage runs it before its port buffers, and
the revision's route stage after its detailed route.

.. table:: Layout runs of the new RTL

   ==============  ========  =========  ==========  ==============  =======  =========
   run             revision  buffers    flow setup  sign-off setup  hold ps  overflow
                             taken out  ps          ps
   ==============  ========  =========  ==========  ==============  =======  =========
   flow-full-15    base      none       +0.5        not run         +8.0     0
   east-10         revision  none       +4.5        not run         +9.8     9 tracks
   flow-full-16    base      5          +12.1       +7.6            +8.0     0
   east-12         revision  22         +7.8        +12.9           +9.4     6 tracks
   ==============  ========  =========  ==========  ==============  =======  =========

The sign-off figures are from ``signoff run --only slack,electrical``
(``base-slack-3``, ``east-slack-4``), in which slack passes 36 of 36 items
and electrical 13 of 13 on both. Neither revision swaps SLVT cells back,
since both stay under 30% before the threshold recovery. Both routed
netlists are proved equal to the RTL, and the revision to the base
(``equiv-5``).

4 Whole runs
============

``make signoff-base`` (``signoff-full-11``) and ``make signoff-east``
(``signoff-east-8``) ran side by side at commit ``140c90e``, each in a
fresh clone with an empty build folder, at four cores each, and both make
commands exited 0. CI ran beside them for their first hour at the lowest
priority (``ci-19``), and the two runs took 4 h 33 min and 4 h 27 min, against about
3 h without it. Each rebuilt the DEFs of ``flow-full-16`` and ``east-12``
byte for byte. The lines below are from their logs.

.. code-block:: text

   base      SIGNOFF OPEN zaria_ult-base (not signed off): 27 passed; open: size;
             not applicable: frozen, antenna, rebuilt, levels, faults, record
   revision  PASS  frozen       5 of 5 items passed, 406 s
             SIGNOFF OPEN zaria_ult-east (not signed off): 28 passed; open: size;
             not applicable: antenna, rebuilt, levels, faults, record
   both      OPEN  size  fail cells: 1.295e+05 cells (at most 1.2e+05), buffers and
             ties aside; 80000 planned

The figures of the two runs and of the target checks and scan shift that
followed each are given in the table below.

.. table:: Whole runs with the buffer-half hold

   ============================  ====================  ====================
   figure                        base                  revision
   ============================  ====================  ====================
   checks passed                 27                    28 (frozen included)
   setup, worst at SS            +7.6 ps               +12.9 ps
   hold, worst at FF             +8.0 ps               +9.4 ps
   IR drop, VDD and VSS          0.89% and 0.90%       0.89% and 0.90%
   power at TT (workload)        221.4 mW              221.6 mW
   DRC windows                   207 of 1,035          189 of 943
   mutants caught, all/control   100% and 90%          100% and 90%
   line and branch coverage      99.6% and 99.0%       99.6% and 99.0%
   SLVT share                    25.5%                 27.8%
   phase accumulators at SS      +63.3, +100.5 ps      +62.8, +101.1 ps
   clock slew, worst             55.7 ps               55.7 ps
   scan shift, 16 chains         pass                  pass
   ============================  ====================  ====================

The surviving control mutants are 93 and 109 as before. The base's worst
setup path is ``alloc_data[21]`` to ``u_alloc_in.in_entry[21]``, which the
flow read at +12.1 ps. In CI on the same commit the four-state run passes,
and the leakage run passes all six draws with the figures of
``leakage-4`` (``four-state-2``, ``leakage-6``). The release runs were not
made, since a release allows nothing open and size is open.

5 Not done
==========

The edges at a half's last beat and 33 cycles after the last tone of a
symbol with no unit are not judged, and ``alloc_ready`` is not judged
during that hold. The completion checks use one unit size. The trim judges
hold from each buffer's delay before it is taken out, and relies on the
routed repair that follows to mend hold where a path then misses. That
repair inserted hold buffers on both revisions (578 on the base, most as
padding against coupling), and whether any went back onto a trimmed path
was not looked at.
