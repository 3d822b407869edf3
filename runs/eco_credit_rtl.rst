.. ===========================================================================
.. eco_credit_rtl.rst : RTL side of the credit overflow ECO
.. ===========================================================================

===============================================
Run record: credit overflow ECO, RTL and proof
===============================================

1 Change
========

Release 1.1 reports a credit that the output link drops because its count
holds 63 (Zaria-ULT interface specification, sections 4, 5.2 and 6). The
change is the patch ``eco/credit_overflow_rtl.patch`` on release 1.0's RTL,
which stays as it is. The output link registers an overflow event where the
credit registered at the port is not counted, and the register port sets
``STATUS`` bit 4 and counts the event in ``CREDIT_OVERFLOWS`` (0x30) with
the same clear and saturation logic as the other counters. The read path is
one more leg of the existing read multiplexer, so the value still crosses
to ``reg_clk`` through the held ``core_rdata`` register.

Run ``eco-rtl-1`` is ``make eco-clean eco-src eco-lint eco-bench eco-synth
eco-registers eco-equiv`` on commit ``30dddb5``, with the checks' bad
inputs run by ``make eco-lint-bad eco-equiv-bad``. Synthesis ran on 3 cores
(its script sets 8 threads), and the proof on 3 threads.

2 Synthesis
===========

The patched RTL was synthesized with release 1.0's script, libraries and
constraints. The same command on release 1.0's RTL gave release 1.0's
``1_synth.v`` byte for byte, so the figures below compare like with like.

.. table:: Synthesis of release 1.0 and of the patched RTL (run eco-rtl-1)

   ================================  ============  ============  ========
   figure                            release 1.0   patched       change
   ================================  ============  ============  ========
   standard cells                    123,977       124,936       +959
   cells with the 28 macros          124,005       124,964       +959
   register bits                     22,718        22,736        +18
   area (um2)                        53,397.5      53,444.4      +46.9
   clock missed by (estimate, ps)    108           143           +35
   ================================  ============  ============  ========

The register report (``make eco-registers``) compares the two netlists by
register name. No register of release 1.0 is removed or changes width except
``STATUS``.

.. table:: New and changed registers

   ======================================  ===========  =======  ================================
   register                                release 1.0  patched  function
   ======================================  ===========  =======  ================================
   ``u_out_link.event_credit_overflow``    0            1        overflow event, at the link
   ``u_reg_port.credit_overflows``         0            16       ``CREDIT_OVERFLOWS``
   ``u_reg_port.status``                   4            5        ``STATUS``, bit 4 added
   ======================================  ===========  =======  ================================

Most of the 959 cells are not the new logic. Synthesis aims every path at the
reach of the worst one, so a small change moves the whole netlist: the worst
estimated path moved from the canceller (``u_leak_cancel.match_operand`` to
``match_part``) to the pilot combiner (``u_pilot_combiner.qq_high`` to
``sum_i``). The same synthesis with the hierarchy kept (``make synth-units``
and ``make eco-synth-units``) puts the change where it belongs and shows the
drift elsewhere.

.. table:: Cells by unit with the hierarchy kept (run eco-rtl-1)

   ================  ===========  =======  ========
   unit              release 1.0  patched  change
   ================  ===========  =======  ========
   reg_port          871          954      +83
   out_link          3,083        3,084    +1
   leak_cancel       51,717       52,409   +692
   rotator_lane      16,703       17,432   +729
   rotator_lane$1    16,843       16,672   -171
   other units       37,264       37,434   +170
   ================  ===========  =======  ========

The function itself therefore costs about 85 cells and 18 register bits
(``reg_port`` grows by 12.5 um2). The layout ECO adds only that logic to the
routed databases and does not take this netlist.

3 Proof
=======

``make eco-equiv`` proves the synthesized netlist equal to the patched RTL,
with the conditions of the proof of the placed netlist (Run record: placed
netlist against RTL, section 1) except that the scan outputs stay in both designs, because the netlist ties
them low before the scan swap as the RTL does. The synthesis rerun that
writes the proof's hints gave the netlist under proof byte for byte.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), ...
   wall 66.4 s, cpu 146.1 s, peak 3861 MB, outputs 869, macro pins 3778

4 Bench and lint
================

``make eco-bench`` built the testbench on the patched copy in Verilator, as
``make bench`` does, and ran the 12 runs of the patched ``design.json``. All
12 passed. The testbench patch, with its ``credit_overflow`` run, was not
yet in ``eco/``, so no run of this record provokes an overflow, and the new
bit and counter read 0 throughout.

``make eco-lint`` runs the lint of ``make lint`` with the macro and clock
gate models added. ``make lint`` alone stops on the missing models
(``MODMISSING``) in release 1.0 as well. Release 1.0 leaves 13 distinct
warnings (unused package parameters and blocking assignments in the macro
models), and the patched copy adds none.

5 Bad inputs
============

Each check of this record was seen to fail once.

.. table:: Checks on bad inputs (run eco-rtl-1)

   ===================  ======================================  ==========================================
   target               bad input                               result
   ===================  ======================================  ==========================================
   ``eco-lint-bad``     ``tests/cases/eco_lint_bad.patch``,     fail: two new warnings (``UNUSEDSIGNAL``,
                        an unused, truncated signal             ``WIDTHTRUNC``)
   ``eco-equiv-bad``    the patched netlist against release     fail: exit 2, no answer after 229 s
                        1.0's RTL
   ``model-check``      faults ``credit`` and ``w1c``           fail: ``check_credit_overflow``
   ===================  ======================================  ==========================================

The proof against release 1.0's RTL ended without an answer (exit 2, no
relation found between the registers) rather than with a counterexample.
It fails ``eco-equiv`` all the same, since only exit 0 passes, but it shows
no failing trace.

6 Not done
==========

* The overflow itself is not yet simulated at the top level. The model's
  cycle rule was compared with the output link alone in a simulation kept
  outside the repository (200,000 random cycles, 9,625 overflows, every
  event two cycles after its credit as section 4 of the interface
  specification gives), which is not a committed check.
* Timing of the new logic was judged from synthesis only. The paths are
  short (a register at the link, a 16-bit saturating counter and one more
  read multiplexer leg), but no timing run on a layout was made here.
* ``make def-check`` was not run. No input of any flow stage changed, and
  the synthesis of release 1.0 gave its netlist byte for byte.
