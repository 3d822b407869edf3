.. ===========================================================================
.. scan_shift.rst : scan shift through every chain of the placed netlist
.. ===========================================================================

============================================
Run record: scan shift of the placed netlist
============================================

1 Method
========

``make scan-shift`` checks the 16 chains of the placed netlist
(``4_place.v``) in shift mode. The script first walks each chain back from
``scan_out`` through flops, buffers and inverters to ``scan_in`` and compares
the flops it meets, in order, with the chain report of the stitching step
(``reports/scan_chains.txt``). The count of inversions on that path gives the
chain's polarity, because every scan flop drives only its inverted output.

The testbench then runs the netlist with the kit's cell models, the SRAM
models of ``tb/macros`` and no specify blocks, so every register starts
unknown. ``scan_en`` is held at 1 and the three resets are asserted for 16
cycles and then held inactive. All three clocks run at 100 MHz. Each
``scan_in`` receives 64 bits of 0011 repeated, a walking one and a walking
zero (gaps of 1 to 8 bits) and zeros after them. Every output bit from
cycle L on, with L the stitched length, must equal the input bit of cycle
n - L, inverted where the chain inverts. An unknown bit, a mismatch or a
trace that differs from the report fails the chain. The kit models only the
RVT cells, so the script writes renamed copies for the LVT and SLVT cells
into its output folder.

2 Result
========

The netlist of commit ``19d8d3e`` passes. Both the trace and the shift agree
with the report on every chain, as the table below shows.

.. table:: Chains of the placed netlist

   =======  ========  ========  ==========  ========
   chain    clock     flops     inverters   inverts
   =======  ========  ========  ==========  ========
   0        clk       1647      194         yes
   1        clk       1648      188         no
   2        clk       1648      92          no
   3        clk       1647      384         yes
   4-12     clk       1647      26 to 182   yes
   13       clk       1645      16          yes
   14       tx_clk    579       14          yes
   15       reg_clk   74        30          no
   =======  ========  ========  ==========  ========

The run takes 1808 shift cycles and about 5 s on four threads.

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 1808 cycles
   scan shift: PASS, 16 chains, 23711 flops

3 Check on a faulty netlist
===========================

A copy of the same netlist, kept outside the repository, has the scan
inputs of flops 100 and 110 of chain 3 exchanged
(``u_bank_read.row_estimate[293]`` and ``[366]``) and the scan input of flop
500 of chain 9 left open (``u_leak_cancel.rotated_stage[19][176]``). The
exchange cuts ten flops out of chain 3 into a closed loop. The script fails
with exit 1 and names both chains in each check, while the other 14 pass.

.. code-block:: text

   FAIL  chain 3: netlist has 1637 flops, stitched 1647, first difference at position 100
   FAIL  chain 9: trace from scan_out[9] flop u_leak_cancel.rotated_stage[19][176]$_DFF_P_ has no scan input, 1147 flops behind it
   FAIL  chain 3 shift: 94 mismatches and 0 unknown bits from cycle 1647, expected length 1647 inverted, observed length 1637 inverted
   FAIL  chain 9 shift: 0 mismatches and 161 unknown bits from cycle 1647, expected length 1647 inverted, no length matches the output
   FAIL  simulation: SCAN SHIFT FAIL: 2 of 16 chains, exit 1, 16 chains reported, log .../simulation.log
   scan shift: FAIL (3 failures)

A run of the good netlist with the polarity of chain 15 given wrongly
failed on that chain alone (1734 mismatches, observed length 74 not
inverted).

4 Not checked
=============

The run is zero-delay, so it says nothing of shift timing at 100 MHz, which
is left to static timing in the scan mode. Capture is not simulated. The
clocks run in phase, which hides no fault here because no chain holds two
clocks. The LVT and SLVT cells are simulated with the RVT cells' functions.
