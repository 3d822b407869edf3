.. ===========================================================================
.. interface.rst : Zaria-ULT ports, registers and protocols
.. ===========================================================================

=====================================
Zaria-ULT interface specification
=====================================

1 Ports
=======

Every port is listed below. All ports but the register port and the transmit
bus are timed on ``clk``. Inputs are sampled on the rising edge.

.. table:: Ports

   ==================  ===  =====  ========  ===============================================
   port                dir  width  clock     function
   ==================  ===  =====  ========  ===============================================
   clk                 in   1      n/a       core clock, 694 ps
   rst_n               in   1      n/a       core reset, active low
   tx_clk              in   1      n/a       transmit bus clock, 1.0417 ns
   tx_rst_n            in   1      n/a       transmit bus reset, active low
   reg_clk             in   1      n/a       register port clock, 4.0 ns
   reg_rst_n           in   1      n/a       register port reset, active low
   tone_valid          in   1      clk       a tone is on tone_data
   tone_first          in   1      clk       the tone is tone -1024 of a data symbol
   tone_data           in   128    clk       four antennas' samples of one tone
   est_valid           in   1      clk       a tone is on est_data
   est_first           in   1      clk       the tone is tone -1024 of an estimate set
   est_data            in   128    clk       four antennas' channel estimates of one tone
   alloc_valid         in   1      clk       an allocation entry is on alloc_data
   alloc_last          in   1      clk       the entry is the last of its allocation
   alloc_data          in   64     clk       allocation entry (section 3)
   alloc_ready         out  1      clk       the block takes an entry
   out_valid           out  1      clk       a beat is on the output link
   out_data            out  512    clk       up to four corrected tones
   out_tones           out  3      clk       number of tones in the beat, 0 to 4
   out_user            out  12     clk       user of the beat
   out_first           out  1      clk       first beat of a unit in this symbol
   out_last            out  1      clk       last beat of a unit in this symbol
   out_link_up         out  1      clk       the output side is out of reset
   out_credit          in   1      clk       the receiver returns one beat of credit
   reg_req             in   1      reg_clk   register request
   reg_write           in   1      reg_clk   1 for a write, 0 for a read
   reg_addr            in   16     reg_clk   byte address; bits 1..0 are ignored
   reg_wdata           in   32     reg_clk   write data
   reg_ack             out  1      reg_clk   register acknowledge
   reg_rdata           out  32     reg_clk   read data, valid while reg_ack is high
   tx_in               in   288    tx_clk    transmit tone bus from the precoder
   tx_out              out  288    tx_clk    transmit tone bus to the IFFT
   scan_en             in   1      all       scan shift enable
   scan_in             in   16     all       scan chain inputs
   scan_out            out  16     all       scan chain outputs
   ==================  ===  =====  ========  ===============================================

Scan chains 0 to 13 are on ``clk``, chain 14 on ``tx_clk`` and chain 15 on
``reg_clk``. ``scan_en`` must be low in mission mode.

2 Tone and estimate streams
===========================

Both streams are valid-only and cannot be stalled. A data symbol is 2,048
tones in ascending frequency order, tone -1,024 first and marked by
``tone_first``. Cycles with ``tone_valid`` low may fall anywhere between
tones. An estimate set has the same form on ``est_*``, and its
``est_first`` starts a PPDU: it ends the previous PPDU, puts a pending
allocation into effect and restarts the symbol count and every unit's loop.

A PPDU is an estimate set followed by data symbols. The estimate set must be
complete (2,048 tones) before the first ``tone_first`` of the PPDU. A data
symbol is complete at its 2,048th tone. A symbol is being received from its
``tone_first`` to that tone, and being processed from then until its last beat
has been sent. It holds the buffer half of its parity for that whole time. A
``tone_first`` or ``est_first`` in the cycle of the last beat (``out_valid``
high) comes after the processing.

Estimates are written to the estimate banks, and the estimates of every pilot
position also to the pilot table. After an early estimate a few tones that no
unit holds are not written (Zaria-ULT block specification, section 8). The
symbol is written to the buffer half of its parity. Its pilots drive the
loops as they arrive, and its processing starts when it is complete (see the
Zaria-ULT block specification, section 9). A symbol whose allocation holds no
unit sends no beat, and its processing ends 33 cycles after its last tone.
Estimate tones with ``est_first`` low before any ``est_first``, or after a
set's 2,048th tone, are ignored and not counted.

3 Allocation
============

An entry is transferred in a cycle in which ``alloc_valid`` and
``alloc_ready`` are both high. The entries of one allocation may come in any
order, the last with ``alloc_last`` high. ``alloc_ready`` is high only while
the core is out of reset and no symbol is being received or processed. It is
low from the cycle after a ``tone_first`` until that symbol's processing has
ended, or until its reception has ended if it is dropped. ``alloc_ready`` is
low for four cycles after each entry, so entries are taken at most every
fifth cycle.

.. table:: Allocation entry

   ========  =========  =====================================================
   bits      field      meaning
   ========  =========  =====================================================
   11..0     user       user ID, sent with each of the unit's beats
   15..12    mcs        MCS, which selects the slicer class
   18..16    size       0: 26, 1: 52, 2: 106, 3: 242, 4: 484, 5: 996,
                        6: 2x996 tones; 7 reserved
   19        format     0: HE tone plan, 1: EHT tone plan
   30..20    start      first tone of the unit, signed
   63..31    reserved   must be 0, ignored
   ========  =========  =====================================================

Entries go into the pending allocation, which takes effect at the next
``est_first`` after its ``alloc_last``. The current allocation stays in use
until then, so a pending allocation never changes the processing of the PPDU
in progress. The first entry after an ``alloc_last`` starts a new pending
allocation, which replaces one that has not yet taken effect. An
``est_first`` that comes before the pending allocation's ``alloc_last`` keeps
the current allocation and leaves the pending one to be completed.

An entry is an allocation error, and is dropped, when its size is 7, its start
tone is not a legal start for its size and format, it overlaps a unit already
in the pending allocation, or its format differs from the first accepted entry
of the pending allocation. A dropped entry still starts a new pending
allocation after an ``alloc_last``, and a dropped entry with ``alloc_last``
still completes the pending allocation.

4 Output link
=============

A beat is sent in a cycle with ``out_valid`` high. It holds ``out_tones``
tones of one unit, tone ``i`` in ``out_data`` bits ``128i+127..128i`` in the
tone word layout, and zeros in the unused places. Beats follow the order of
the Zaria-ULT block specification, section 7.

The block holds a credit count, which is 0 after reset and which
``CREDITS`` reads. It sends a beat only against a credit, and a cycle with
``out_credit`` high returns one credit. ``out_link_up`` is low while the core
is in reset and is high from cycle 4 after ``rst_n`` rises (section 7). The receiver
must return its whole credit pool after ``out_link_up`` rises. Credits
returned while it is low are ignored, and they are neither counted nor
reported as credit overflows. Credits are reserved
when tones are issued, so the credit loop holds the whole pipeline behind the
sequencer, about 35 cycles with a receiver that returns each credit in the
cycle after its beat. A beat leaves every two cycles at full rate, so the
receiver needs a pool of at least 18 beats, and 24 are specified to leave
margin. With a pool of 16 the workload run took 1,065 cycles a symbol against
962 with 24.

``out_credit`` has an input budget of 310 ps, the same as the outputs.

The returned credit is registered at the port. A credit returned in cycle
``n`` (``out_credit`` and ``out_link_up`` high) is therefore counted in cycle
``n+1``, in the same cycle as the credit of a beat that is sent in cycle
``n+2``, since the beat is registered too. The count holds up to 63. A credit
overflow is a cycle ``n+1`` in which the count holds 63, a credit returned in
cycle ``n`` is counted and no beat is sent in cycle ``n+2``. The credit is
then dropped, the count stays at 63, and the overflow is reported as an error
(section 6). A credit that meets a beat in this way always counts, because
the beat leaves room, so the count stays at 63 and no overflow is reported.
At the ports, the credit of cycle ``n`` overflows exactly when the credits
returned before cycle ``n`` since ``out_link_up`` rose, less those dropped
and less the beats sent up to and including cycle ``n+2``, number 63.
``STATUS`` bit 4 and ``CREDIT_OVERFLOWS`` show the overflow from cycle
``n+3`` on. A receiver that returns more credits than it was given is
therefore seen only once the count has reached 63.

5 Register port
===============

5.1 Protocol
------------

The port uses a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The
requester then lowers ``reg_req``, and the block lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low. Inside the block the request and
the acknowledge each cross through a two-flop synchronizer, and the address,
write data and read data are held stable while they cross. An access takes
about 4 ``reg_clk`` cycles to acknowledge.

5.2 Registers
-------------

Every register is 32 bits. Bits not listed read 0 and ignore writes, and so
do addresses not listed. The settings are sampled as the table says, so a
write never changes a symbol in progress.

.. table:: Registers

   =======  ================  ======  ===========  ====================================================
   address  name              access  reset        contents
   =======  ================  ======  ===========  ====================================================
   0x00     ID                RO      0x5A554C54   block identification
   0x04     CONTROL           RW      0x00000001   0: canceller enable, sampled in the third cycle
                                                   after a symbol's last tone
   0x08     LOOP_GAIN         RW      0x00003131   3..0 phase_p, 7..4 phase_i, 11..8 slope_p,
                                                   15..12 slope_i; sampled at tone_first
   0x0C     PILOT_OFFSET      RW      0x00000000   6..0 z, 0 to 126; sampled at est_first
   0x10     STATUS            W1C     0x00000000   0 tone count, 1 overrun, 2 early estimate,
                                                   3 allocation error, 4 credit overflow; sticky
   0x14     TONE_ERRORS       WC      0x00000000   15..0 count of tone-count errors
   0x18     OVERRUNS          WC      0x00000000   15..0 count of overruns
   0x1C     EARLY_ESTIMATES   WC      0x00000000   15..0 count of early estimates
   0x20     ALLOC_ERRORS      WC      0x00000000   15..0 count of allocation errors
   0x24     SYMBOLS           WC      0x00000000   15..0 count of data symbols whose processing
                                                   has ended, including symbols aborted while
                                                   being processed
   0x28     ALLOCATION        RO      0x00000000   6..0 units in the current allocation, 14..8 units
                                                   in the pending one, 16 pending allocation
                                                   complete, 17 current format; bits 14..8 and
                                                   16 read 0 from the cycle in which the pending
                                                   allocation takes effect until the next entry
   0x2C     CREDITS           RO      0x00000000   5..0 credits held
   0x30     CREDIT_OVERFLOWS  WC      0x00000000   15..0 count of credit overflows
   =======  ================  ======  ===========  ====================================================

W1C bits are cleared by writing 1. WC counters saturate at 0xFFFF and are
cleared by any write. A ``PILOT_OFFSET`` above 126 is taken modulo 127.

Release 1.0 has neither ``STATUS`` bit 4 nor ``CREDIT_OVERFLOWS``. There the
bit and address 0x30 read 0 and ignore writes, as unlisted bits and
addresses do, and an overflowing credit is dropped without a report.

5.3 Requests that meet
----------------------

The outcomes below hold wherever a register access and the block's own
update, or two of the block's own updates, meet in one ``clk`` cycle.

.. table:: Simultaneous events

   ========================================  ==========================================
   events in one cycle                       outcome
   ========================================  ==========================================
   STATUS write of 1 and the error's event   the bit stays set
   counter write and the counted event       the counter reads 1
   counter at 0xFFFF and the event           the counter stays at 0xFFFF
   LOOP_GAIN write and tone_first            the symbol uses the old value
   PILOT_OFFSET write and est_first          the PPDU uses the old value
   alloc_last and est_first                  that allocation takes effect at this
                                             est_first
   CONTROL write and the third cycle after   the symbol uses the old value
   a symbol's last tone
   credit counted at a count of 63 and a     the credit counts, the count stays at 63
   beat's credit taken (section 4)           and no credit overflow is reported
   user table read by the input side and     the input side reads first, the sequencer
   by the sequencer                          one cycle later
   ========================================  ==========================================

6 Errors
========

Errors are counted and never silent. Each sets its STATUS bit and counts in
its register.

.. table:: Error cases

   ================  ===============================================  ==============================================
   error             case                                             action
   ================  ===============================================  ==============================================
   tone count        a symbol's next ``tone_first`` or ``est_first``  A short or timed-out symbol is dropped. A
                     comes before its 2,048th tone, or 23,040         complete symbol followed by more tones is
                     cycles (the longest symbol, 16 us) pass from     processed and sent. A tone with ``tone_first``
                     its ``tone_first`` without it; or tones follow   low while no symbol is being received (after a
                     the 2,048th before the next ``tone_first``       2,048th tone, a time-out or an ``est_first``
                                                                      that ended a symbol) is ignored. The first such
                                                                      tone after each ``tone_first`` or
                                                                      ``est_first`` counts once. Each of these
                                                                      clears every unit's loop history, so the next
                                                                      complete symbol is each unit's first.
   overrun           ``tone_first`` while the buffer half of that     the symbol is dropped whole; no pilot of it is
                     symbol's parity is still being processed         used and every loop is left as it was
   early estimate    ``est_first`` while a symbol is being received   the symbol is aborted; the open unit ends with
                     or processed                                     ``out_last``; the new PPDU starts
   allocation        see section 3                                    the entry is dropped
   credit overflow   a credit is counted while the count holds 63     the credit is dropped and the count stays at
                     and no beat takes a credit in that cycle         63; beats and the credit loop are unchanged
                     (section 4)
   ================  ===============================================  ==============================================

With ``tone_first`` in cycle f, a 2,048th tone in cycle f + 23,039 completes
the symbol, and one in cycle f + 23,040 is late. An ``est_first`` that comes
while a symbol is being received is both a tone-count error and an early
estimate, and both are counted. A symbol that is being dropped for an
overrun and is cut short is also a tone-count error, and every unit's loop
history is cleared. An aborted symbol is being processed until its last beat
has been sent, so an ``est_first`` in that time is another early estimate. The symbol
count ``n`` of the pilot polarity advances at every ``tone_first``,
for a dropped symbol too. A timeout lets ``alloc_ready`` rise, so a short last
symbol never holds the block. When an aborted unit's last beat was already
complete, a beat with ``out_tones`` 0 and ``out_last`` high closes it. That
beat needs a credit like any other.

7 Resets
========

Each domain has its own reset, synchronized in its domain. Every register is
reset synchronously, and every clock gate is held open while its domain is in
reset. A reset of one domain clears that domain only, and no port in front of
a domain takes a transfer while it is in reset. The clocks must run during
reset.

.. table:: Resets

   ===========  ===========================  =====================================================
   reset        minimum low time             effect
   ===========  ===========================  =====================================================
   rst_n        32 clk cycles (22.2 ns)      clears the core: allocations, loop history, symbol
                                             and error state, registers with every STATUS bit
                                             and counter, credits (0); drops
                                             ``out_link_up`` and ``alloc_ready``; tones and
                                             estimates are not written. Memory contents are kept
                                             but unused.
   tx_rst_n     8 tx_clk cycles (8.3 ns)     clears both transmit stages, so ``tx_out`` is 0
   reg_rst_n    8 reg_clk cycles (32 ns)     clears the interface side: ``reg_ack`` falls
   ===========  ===========================  =====================================================

Counting the cycle that ends with the first clock edge at which the pin is
high as cycle 0, the synchronized reset is low from cycle 3 of its clock. A
transfer in cycles 0 to 2 is not taken, and the first can be taken in cycle 3.

The register port's interface side holds a synchronized copy of the core
reset. A request that is pending or in flight while the core is in reset gets
no ``reg_ack`` until the core is out of reset and has served it, and the
read-data hold register is not cleared by ``rst_n``, so ``reg_rdata`` never
changes while it crosses. A reset of ``reg_clk`` alone abandons the handshake
on the interface side, and the core side completes and discards the access.
A write whose request had reached the core side takes effect. After
``reg_rst_n`` rises, the interface side starts a new request only once the
core side's acknowledge is low.

The minimum lengths cover the reset synchronizers of every domain and the
synchronized copy of the core reset (three ``reg_clk`` cycles, 12 ns).
