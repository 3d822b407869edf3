.. ===========================================================================
.. equiv.rst : equivalence of the placed netlist with the RTL
.. ===========================================================================

=========================================
Run record: placed netlist against RTL
=========================================

1 Proof
=======

Run ``equiv-1`` proves the placed netlist of commit ``e0b0c63`` equal to
its RTL, with the scan chains stitched and held off. The placed database is
written as Verilog by the netlist stage of the flow (``4_place.v``), and
``make equiv`` compares it with a reference read from ``rtl/files.f``. The
28 SRAM macros are compared at their pins. The commands and the job stand
in the tool layer of the flow (Tools, section 2).

The proof runs in functional mode under the settings below.

.. table:: Conditions of the proof

   ========================  ===================================================
   condition                 setting
   ========================  ===================================================
   clocks                    ``clk``, ``tx_clk``, ``reg_clk``
   scan                      ``scan_en`` held at 0, ``scan_out`` compared in
                             neither design
   registers                 free, every netlist state a state of the RTL
   x of the RTL              any value (three tables read past their end)
   pulses on clocks, resets  not checked (three asynchronous clocks)
   tap cells                 dropped (13,848)
   ========================  ===================================================

The RTL holds x where three reads can pass the end of a table: the
constellation table in the package and the unit size and correction ready
reads of the sequencer. Synthesis takes any value there, so the proof lets an
x of the RTL stand for either value.

2 Result
========

The proof passed. The synthesis rerun that gives the proof its hints
produced the flow's ``1_synth.v`` byte for byte, so the hints describe the
netlist that was placed::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0; ... boxes, compared at their pins
   alone: 28; instances dropped: 0 in the golden, 13848 in the candidate

The figures below were measured with 4 threads.

.. table:: Figures of run equiv-1

   ==============================  ===========================
   figure                          value
   ==============================  ===========================
   placed cells (without taps)     155,624 and 28 macros
   outputs compared                853
   macro pins compared             3,778
   compare points                  4,646
   synthesis rerun with stages     21 s, 1.2 GB
   proof                           62 s wall, 151 s CPU
   proof peak memory               4.1 GB
   ``make equiv`` in all           82 s
   ==============================  ===========================

A first attempt without the synthesis stages as hints ran 17 minutes and
ended with no answer (exit 2). It found no partner for 4,791 registers,
mostly those of the RTL's arrays, which synthesis names in its own way. The stages name them, and the proof now takes one minute.

3 Planted faults
================

Two copies of the placed netlist, kept outside the repository, each had one
gate changed from ``AND2x2`` to ``OR2x2``. Both runs failed ``make equiv``.

.. table:: Runs on a changed netlist

   =======================  =================  ============  =====  ======
   gate changed             unit               exit          wall   memory
   =======================  =================  ============  =====  ======
   ``_156504_`` (product)   ``u_leak_cancel``  2, no answer  571 s  4.8 GB
   ``_225234_`` (output D)  ``u_out_link``     1, different  474 s  4.9 GB
   =======================  =================  ============  =====  ======

The first gate forms a carry of the matched filter's partial products, which
reaches ``match_part[5]`` and the bits above. The search found registers that
differ, but no port that showed it before the 600 s budget ran out, so the
run ended with no answer. That is a failure of ``make equiv`` as well, because
only exit 0 passes. The second gate drives the D pin of the ``out_valid``
register, and the run gave a trace of eight frames::

   Found difference for PO: out_valid (index 0)
   the designs differ at out_valid in frame 8
   Verdict: NOT-EQUIVALENT (exit 1)

A fault costs far more time than a pass, because the hints no longer pair the
registers around it. A failing run can take the whole budget of 600 s, which
CI allows.

4 Not covered
=============

The proof covers the functional mode only. Scan shift, the scan outputs and
the scan inputs' paths through the chains are left to the scan shift
simulation. Glitches on clocks and resets and the crossings between the
three clocks are not checked, and the macros' contents are not modelled.
The netlist proved is the placed one, the last that CI builds now; once the
flow in CI routes, ``EQUIV_NETLIST`` must name the routed netlist.
