.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=============================
Zaria-ULT design review
=============================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and each finding below was shown with a failing
case. A second reading of the plan added S1 to S5. The table gives the fix
that the Zaria-ULT block specification now carries and the testbench run or
flow run that covers it. Testbench runs are named by their ``+test``
argument.

.. table:: Review findings

   ====  ========  ===========================================  ==============================================  ==========================
   id    severity  failing case                                 fix                                             covered by
   ====  ========  ===========================================  ==============================================  ==========================
   R1    high      Issuing a unit's first edge tones ahead of   Tones issue strictly in tone order. The         ``mixed``: adjacent
                   the previous unit's last ones makes a lane   canceller holds a unit's last three tones       26-tone units of different
                   change user three times in four cycles, so   until the next unit's first three are sliced.   drifts, every beat against
                   edge tones take the neighbour's phase.                                                       the model
   R2    high      Units with null tones inside (centre         A unit is a list of segments from the tone      ``mixed`` (centre slots),
                   26-tone, 996, 2x996) pair tones eight apart  plan. Lanes carry consecutive tones of one      ``wide`` (HE and EHT
                   in one bank, and the accumulator skips the   segment and reload at each segment start. An    2x996)
                   gap, so tones above it are rotated short.    odd segment's last tone issues alone.
   R3    high      Credits reserved per beat let a stall fall   The credits of every beat that holds a          ``stalls``: random credit
                   between the beats of a boundary's edge       boundary's six edge tones are reserved at       stalls, every beat against
                   tones, so edge tones reach the subtract      once, before its first edge tone issues.        the model
                   stage before the neighbour's decisions.
   R4    high      A reset of ``clk`` alone in mid-traffic      Credits reset to 0. ``out_link_up`` is low in   ``resets``: ``rst_n``
                   leaves the credit count wrong whatever its   reset, and the receiver returns its whole       during an idle and a
                   reset value.                                 pool when it rises.                             stalled link, then traffic
   R5    high      A register read in flight when ``rst_n``     The interface side holds a synchronized copy    ``resets``: ``rst_n`` and
                   falls returns ``reg_ack`` with cleared read  of the core reset and gives no ``reg_ack``      ``reg_rst_n`` in every
                   data, and can acknowledge twice.             while the core is in reset. The read-data hold  cycle of an access, first
                                                                register is not reset by ``rst_n``.             access after each reset
   R6    medium    A long link stall lets the next symbol       Overrun, tone-count and early-estimate cases    ``errors``: each case,
                   overwrite unread words with no error, and    are defined, dropped or aborted, and counted.   STATUS and counters read
                   an estimate stream during processing                                                         back
                   collides with lane reads.
   R7    medium    The read stage leaves about 330 ps for a     Each bank index's read data is registered       global route: -217.8 ps with
                   335 um wire and a 16:1 select, which does    beside its macros, and the lane select          row registers (flow-main-2),
                   not fit.                                     follows a cycle later.                          -82.7 ps with bank registers
                                                                                                                (flow-main-3), still open
   R8    medium    Transmit pins at x 133 to 242 fall outside   A 75 um range centred in the overlap of the     floorplan check on the
                   the middle third of the base and of the      base and revision middle thirds (x 150 to 225   placed DEF
                   revision.                                    for the planned 400 um outline).
   R9    medium    Six facing pairs of macros need 260.6 um,    9 um channels and 1 um between pairs            floorplan check, placement
                   more than the field, and the rows touched    (259.6 um), rows at y 1 to 85 and 115 to 199.   legality
                   the band.
   R10   medium    The size table could not give 40% less at    30,000 cells a lane and 20,000 shared; L = 3    cell count per unit at
                   L = 1, and L = 3 would pass what sign-off    only if its count fits.                         the first synthesis, runs
                   fits.                                                                                        table
   S1    high      An allocation accepted between two symbols   Each user table word holds two allocation       ``next_alloc``
                   of a PPDU overwrites the fields in use, so   copies and a select bit names the current one.
                   the next symbol is processed with the next   Two occupancy vectors. The switch happens at
                   trigger's units.                             the first ``est_first`` after ``alloc_last``.
   S2    high      A unit far up the band can be read before    A ready bit per slot and parity. The sequencer  ``edge_ready``: users at
                   its loop update is written and is rotated    reads a correction only when its bit is set,    slots 0 and 73, tones
                   with the correction of two symbols before.   and both units' bits before a boundary.         every cycle
   S3    high      EHT uplinks read with the HE tone plan take  The allocation carries the format. EHT units    ``wide``: EHT 484, 996
                   five nulls of a 484-tone unit as data and    take their segments from the EHT block grid.    and 2x996
                   lose its last five tones.
   S4    medium    A short last symbol keeps the symbol open,   A symbol whose 2,048 tones have not come        ``timeout``
                   so ``alloc_ready`` stays low and no trigger  within 23,040 cycles (16 us) is dropped and
                   is sent.                                     counted, and ``alloc_ready`` rises.
   S5    medium    A symbol dropped for its tone count has      A tone-count error clears every unit's loop     ``errors``
                   already written false loop updates, which    history, so the next complete symbol starts
                   corrupt later symbols.                       as the first of a PPDU.
   ====  ========  ===========================================  ==============================================  ==========================

2 Open points
=============

The readers suspected the items below without showing a failing case. Each is
judged from the trial placement and written into its run record: the crowding
of about 530 signals in each macro pin channel, hold repair on about 3,400
SRAM inputs at FF, whether 694 ps closes within 32% SLVT cells, the grid's
strap pitch for 3% drop, and whether the canceller's cycles suffice.

The EHT pilot positions are taken from the same block rule as the HE ones.
That rule was compared with the IEEE 802.11ax tables for HE units only.
