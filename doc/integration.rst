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
the block's supply pins are its M8 and M9 straps. The top must place its
power bumps or straps so that the block's own static drop stays within its
share of the 3% limit, as the hierarchy's drops add. The block's supply
straps are 1.6 um wide at a 10.8 um pitch on both layers.

The block has no partitions of its own, so its timing is signed off flat,
and a flat timing run across a hierarchy of its own does not apply. The top
times the block from its Liberty views or flat from its netlist and SPEF.

2 Clocks and resets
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

3 Output link
=============

The receiver on the output link must hold a pool of 24 beats to
sustain full rate at ``LANES`` = 2 and must return its whole pool each time
``out_link_up`` rises. It must drive ``out_credit`` from a register, because
the port's budget is 310 ps.

4 Test
======

Scan is full, with 16 chains that never mix clock domains: chains 0 to 13 on
``clk``, 14 on ``tx_clk`` and 15 on ``reg_clk``. In shift mode all three
clocks run at 100 MHz with ``scan_en`` high. Clock gates are opened by
``scan_en``. The SRAMs are not in the chains and have no built-in self-test.

5 Hand-off views
================

The block is delivered as GDS, LEF, Liberty for the slow, typical and fast
corners, the routed netlist, SPEF and SDC for each mode, and a pin list for
each revision. ``make views`` builds each view from the repository into
``build/flow/views``. Each Liberty view is written in a session with only
its own corner loaded, and from constraints without the driving cells, so
that the top does not count the input drivers twice. The pin list is the
final DEF's ``PINS`` section.
