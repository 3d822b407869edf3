.. ===========================================================================
.. function.rst : testbench, coverage and mutants through sign-off
.. ===========================================================================

==========================================
Run record: function checks (function-1)
==========================================

1 Run
=====

The sign-off command ran its lock, design, bench, coverage and mutants
checks on commit ``e1dc1f3`` in a clean checkout, at 4 cores. Every check
passed (SIGNOFF PARTIAL, because the other groups were not asked for).

.. table:: Function figures

   ==========================  ==========  ==========
   figure                      bar         result
   ==========================  ==========  ==========
   bench runs passing          12 of 12    12 of 12
   worst latency               40 cycles   37 cycles
   worst full symbol           1,024       994 cycles
   RTL lines covered           90%         99.2%
   RTL branches covered        90%         97.8%
   mutants caught, all         85%         86.7%
   mutants caught, control     70%         85.0%
   ==========================  ==========  ==========

2 Cause and fix before it
=========================

On commit ``69e8d5c`` the ``stalls`` run failed on 27 edge tones by 1 LSB, and
with one run failing the coverage and mutants checks could not run at all. A
credit stall longer than the gap to the next symbol's pilots let that symbol's
loop update replace the unit's phase rate in the user table before the
sequencer read it for the stalled symbol. The user table now keeps the rate
of even and odd symbols apart, so the stalled symbol reads its own.

3 Survivors
===========

Seven mutants survived, among them a stuck bit in the sequencer's closing
credit for an aborted unit (no run aborts a symbol while it is processed), a
stuck enable of one symbol bank, a stuck bit of the pilot product's
normalization, and a stuck term of the output link's first-beat flag. Each
wants a better test.

4 Run ci-2
==========

A run of ``make ci`` in a fresh clone of commit ``19d8d3e`` with an empty
``HOME`` passed all eight steps in 17 minutes. Its mutants check, with the
abort and real-pilot cases added to the bench, caught 90.0% of all mutants
and 85.0% in control logic. The normalization survivor is caught now, and
six remain: the closing credit of an aborted unit, reached but not caught,
and five that the bench notes argue no input can show.

5 Run ci-3
==========

The CI run of commit ``c5277b6`` (bank registers in the read network) passed
all nine steps. Its mutants check caught 93.3% of all mutants and 85.0% in
control logic, with five survivors: the aborted unit's closing credit and the
four listed as unreachable in the bench notes. Its placement repeated run
``flow-main-3`` to the picosecond.
