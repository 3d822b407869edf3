.. ===========================================================================
.. specification.rst : Zaria-ULT block specification
.. ===========================================================================

=====================================
Zaria-ULT block specification
=====================================

1 Design
========

Zaria-ULT tracks the common phase and the sampling-offset slope of every user
of a trigger-based OFDMA uplink on one 160 MHz, four-antenna receive path of a
Wi-Fi 7 access-point baseband, and corrects each data symbol with that
symbol's own pilots. It is one flat block in ASAP7 of about 80,000 cells and
28 SRAMs, closed at 1.44 GHz (694 ps) at SS, 0.63 V, 100 C. The chip holds two
instances, one per 5 GHz radio.

A data symbol is written into one half of a ping-pong symbol buffer as its
tones arrive. While it arrives, the pilot combiner correlates each pilot
across the four antennas with its stored estimate, and the loop updater closes
a unit's phase and slope loops as soon as that unit's last pilot is in. When
the symbol's last tone is in, the read sequencer walks the allocated units in
tone order and feeds ``LANES`` rotator lanes, each of which rotates one tone
on all four antennas per cycle. The leakage canceller slices the three edge
tones at both ends of every unit, remodulates the decisions through the
channel estimates and offset-dependent leakage taps, and subtracts them from
the neighbouring unit's edge tones. The output packer sends up to four tones
of one unit per beat on a credit-based link.

Ports, registers, protocols, resets and error handling are given in the
Zaria-ULT interface specification. This document gives the function to the
bit, the memories, the pipeline and the physical plan. The reference model
implements sections 3 to 7 exactly, and the testbench compares the block's
output with it beat by beat.

2 Number formats
================

The formats below are used throughout. All arithmetic is two's complement,
``>>>`` is an arithmetic right shift (rounding toward minus infinity), and
``sat_N`` clamps to the signed N-bit range.

.. table:: Number formats

   ==================  =====  ======  ==============================================
   quantity            bits   signed  unit
   ==================  =====  ======  ==============================================
   sample I or Q       16     yes     as delivered by the FFT
   tone word           128    n/a     antenna a in bits 32a+31..32a, I low, Q high
   phase               24     no      2^-24 turn, wraps
   stored phase        16     no      2^-16 turn (phase bits 23..8)
   slope tau           16     yes     2^-24 turn per tone
   phase rate omega    12     yes     2^-18 turn per symbol
   slope rate rho      12     yes     2^-24 turn per tone per symbol
   tone index k        11     yes     -1024 to 1023, tone t = k + 1024
   ==================  =====  ======  ==============================================

A tone word holds, for antenna ``a`` (0 to 3), I in bits ``32a+15..32a`` and
Q in bits ``32a+31..32a+16``. Estimates use the same layout.

3 Tone plan
===========

3.1 Blocks and slots
--------------------

The 160 MHz band is divided into eight 242-tone blocks. Each block holds nine
26-tone slots at fixed offsets from the block's first tone. The HE (802.11ax)
plan also has one centre slot in each 80 MHz half. Slots are numbered 0 to 73
in tone order: block b holds slots ``9b + i + (b >= 2) + (b >= 6)`` for
``i = 0..8``, and the centre slots are 18 and 55. The EHT (802.11be) plan has
no centre slots, so slots 18 and 55 never hold a unit in an EHT allocation.

The first tone of each block is given below.

.. table:: First tone of each 242-tone block

   ======  ======  ======  ======  ======  ======  ======  ======  ======
   format  b = 0   1       2       3       4       5       6       7
   ======  ======  ======  ======  ======  ======  ======  ======  ======
   HE      -1012   -770    -495    -253    12      254     529     771
   EHT     -1012   -765    -500    -253    12      259     524     771
   ======  ======  ======  ======  ======  ======  ======  ======  ======

Slot ``i`` of a block starts at the block's first tone plus
``O(i) = 1, 27, 55, 81, 108, 135, 161, 189, 215`` (i = 0 to 8) and holds 26
consecutive tones. The HE centre slots hold tones -528 to -516 and -508 to
-496 (slot 18), and 496 to 508 and 516 to 528 (slot 55).

3.2 Units
---------

A unit (resource unit) has a size code, a format and a start tone. The start
tones that are legal for each size are listed below, and every other start
tone is an allocation error. A unit's first slot is the slot that contains its
start tone, or the first slot of its block for 242-tone units and larger.

.. table:: Unit sizes, start tones and segments

   ====  ========  ===========================================  ==============================================
   code  tones     legal start tones                            segments (first and last tone of each)
   ====  ========  ===========================================  ==============================================
   0     26        every slot start, and -528 and 496 (HE)      one of 26 tones; a centre slot has two of 13
   1     52        block + 1, 55, 135, 189                      one of 52 tones
   2     106       block + 1, 135                               one of 106 tones
   3     242       block first tone                             one of 242 tones
   4     484       first tone of block 0, 2, 4 or 6             HE: one of 484; EHT: the two blocks
   5     996       first tone of block 0 or 4                   [s, s+497] and [s+503, s+1000]
   6     2x996     first tone of block 0                        -1012..-515, -509..-12, 12..509, 515..1012
   ====  ========  ===========================================  ==============================================

Size code 7 is reserved. The 996 and 2x996 units have the same segments in
both formats. Segments are runs of consecutive tones, listed in
tone order. The block never reads a tone outside a segment.

3.3 Pilots
----------

Every slot has two pilot positions on even tones. ``p0`` is the slot's start
plus 5 where the start is odd and plus 6 where it is even, and ``p1`` lies 14
tones above ``p0``. The centre slots have theirs at -522 and -502 (slot 18)
and 502 and 522 (slot 55). Pilot position ``j`` of slot ``s`` has the pilot
index ``2s + j`` (0 to 147). A unit uses the pilot positions of the slots that
it covers, selected by the slot's place ``i`` in its block as below. The rule
gives the pilot positions of the IEEE 802.11ax tables for HE units, and the
block applies the same rule to the EHT block grid.

.. table:: Pilot positions used by each unit size

   ===============  =================================  ======
   size             positions used                     pilots
   ===============  =================================  ======
   26, 52           p0 and p1 of every slot            2, 4
   106, 242, 484    p0 of i = 0, 1, 5, 6; p1 of 2, 3,  4, 8, 16
                    7, 8; none of slot 4
   996, 2x996       p0 of i = 1, 6; p1 of i = 3, 8     16, 32
                    (blocks with an odd first tone:
                    p0 of i = 0, 5; p1 of i = 2, 7)
   ===============  =================================  ======

Every pilot of data symbol ``n`` (counted from 0 at the first data symbol
after ``est_first``) carries the value ``v = 1 - 2 q`` with ``q`` the bit
``(n + z) mod 127`` of the pilot polarity sequence. ``z`` is the
``PILOT_OFFSET`` register. The sequence is the output ``x7 xor x4`` of a
seven-bit shift register that starts at all ones and shifts that output in
(its first bits are 0, 0, 0, 0, 1, 1, 1, 0). The per-tone pilot pattern is
taken as all ones, so a transmitter whose pattern differs needs the estimates
to carry it.

4 Pilot combiner and loops
==========================

4.1 Pilot value
---------------

For pilot tone ``k`` of a unit in data symbol ``n``, with received samples
``Y_a`` and estimates ``H_a`` (a = 0 to 3), the combiner forms

``z = v * sum_a conj(H_a) * Y_a``

exactly, in 35 bits each for I and Q. Only the angle of ``z`` is used, so it
is normalized to 20 bits: with ``w`` the larger of the two's complement widths
of ``z_I`` and ``z_Q``, ``zi = z_I >>> s`` and ``zq = z_Q >>> s`` with
``s = max(0, w - 20)``. This keeps the angle's precision at low signal
levels. The estimates come from the pilot table,
which holds the estimate of every pilot position (section 8).

4.2 Angle
---------

The angle ``A(zi, zq)`` (24-bit phase) is computed by the vectoring CORDIC
below, exactly as written. The constants ``C(i)`` are
``round(atan(2^-i) / (2 pi) * 2^24)``: 2097152, 1238021, 654136, 332050,
166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81.

1. If ``zi < 0``, set ``x = -zi``, ``y = -zq`` and ``acc = 2^23``. Otherwise
   ``x = zi``, ``y = zq`` and ``acc = 0``. ``x`` and ``y`` are 24-bit signed.
2. For ``i = 0`` to 15: if ``y >= 0`` then ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``acc' = acc + C(i)``; otherwise
   ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``acc' = acc - C(i)``.
3. ``A = acc mod 2^24``.

4.3 Errors
----------

Each unit has a predicted phase ``theta_p`` (24 bits) and slope ``tau_p`` for
the symbol (section 4.5). The error of pilot ``k`` is

``e = wrap24(A - theta_p - tau_p * k)``

taken as a signed 24-bit value (the product and sums are taken modulo 2^24).
When the unit's last pilot is in, with ``np`` pilots (a power of two), the
pilots in tone order split into a lower and an upper half, and

* ``E0 = (sum of all e) >>> log2(np)``
* ``D = (sum of upper e - sum of lower e) >>> log2(np / 2)``
* ``E1 = sat_16(D >>> (size code + 4))``
* ``kbar = (sum of the pilots' k) >>> log2(np)``
* ``C0 = wrap24(E0 - E1 * kbar)``, signed

The shift ``size code + 4`` is a power of two near the distance between the
centres of the two pilot halves, so ``E1`` estimates the slope error per
tone. ``C0`` is the phase error at tone 0.

4.4 Update
----------

The four shifts come from ``LOOP_GAIN``, sampled at the symbol's
``tone_first``. For a unit's first symbol after the start of a PPDU or after a
tone-count error, the correction is taken at full gain and the rates stay 0:

* ``theta_c = wrap24(theta_p + C0)``, ``tau_c = sat_16(tau_p + E1)``
* ``omega' = 0``, ``rho' = 0``

For every later symbol:

* ``theta_c = wrap24(theta_p + (C0 >>> phase_p))``
* ``tau_c = sat_16(tau_p + (E1 >>> slope_p))``
* ``omega' = sat_12(omega + (E0 >>> (phase_i + 6)))``
* ``rho' = sat_12(rho + (E1 >>> slope_i))``

The phase rate integrates ``E0``, the error at the pilots' centre, and not
``C0``, because ``C0`` carries the slope error multiplied by ``kbar`` (up to
about 1,000 tones), which would saturate the rate at edge units.

The correction table keeps ``theta_c`` as its bits 23 to 8 and ``tau_c``, in
the entry of the symbol's parity. The user table keeps ``omega'`` and
``rho'``.

4.5 Prediction
--------------

For the first symbol of a unit (as in 4.4) ``theta_p = 0``, ``tau_p = 0``,
``omega = 0`` and ``rho = 0``. For a later symbol ``n``, from the entry of
parity ``n - 1`` and the rates stored after symbol ``n - 1``:

* ``theta_p = wrap24(stored_theta * 2^8 + omega * 2^6 - rho * k1)``
* ``tau_p = sat_16(stored_tau + rho)``

with ``k1`` the tone of the unit's first pilot. The rates are referenced at
that pilot, so a step of the slope rate leaves the predicted phase there
unchanged, and ``omega`` is the phase rate at the unit's own tones. Referenced
at tone 0, a unit some 700 tones away would see each change of ``rho`` move
its phase by 700 times as much, and ``omega`` would absorb it.

A symbol dropped for an overrun leaves every unit's state as it was, and the
next symbol predicts from the last processed one. A tone-count error clears
every unit's history, so the next complete symbol is each unit's first.

5 Rotator lanes
===============

Tone ``k`` of a unit is rotated by the phase

``phi(k) = wrap24(stored_theta * 2^8 + stored_tau * k)``

from the unit's correction entry for this symbol. Each lane holds a phase
accumulator that is loaded with ``phi`` of its first tone at each segment
start and adds ``LANES * stored_tau`` every cycle, which gives the same value.

The sine and cosine come from the rotating CORDIC below, with the constants of
section 4.2.

1. ``p = (2^24 - phi) mod 2^24``, the angle of the de-rotation.
2. If ``2^22 <= p < 3 * 2^22``, set ``flip = 1`` and ``w = p - 2^23``;
   otherwise ``flip = 0`` and ``w = p`` taken as signed 24-bit. ``w`` then
   lies in ``[-2^22, 2^22)``.
3. ``x = 19898``, ``y = 0`` (20-bit signed), ``acc = w``.
4. For ``i = 0`` to 15: if ``acc >= 0`` then ``x' = x - (y >>> i)``,
   ``y' = y + (x >>> i)``, ``acc' = acc - C(i)``; otherwise
   ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``acc' = acc + C(i)``.
5. ``c = flip ? -x : x`` and ``s = flip ? -y : y`` (17-bit signed).

Each antenna's sample is then rotated and rounded:

* ``I' = sat_16((I * c - Q * s + 2^14) >>> 15)``
* ``Q' = sat_16((I * s + Q * c + 2^14) >>> 15)``

6 Leakage canceller
===================

6.1 Boundaries
--------------

Two units that are next to each other in tone order form a boundary when the
first tone of the upper unit is at most 8 tones above the last tone of the
lower unit. The edge tones of a unit are its first three and its last three
tones (pilots included, in segment order). Every edge tone of a boundary takes
leakage from the three edge tones of the other unit at that boundary. A unit's
first three tones are cancelled only if it has a lower boundary, and its last
three only if it has an upper boundary. All other tones leave the canceller as
they left the rotator.

6.2 Slicer
----------

For each edge tone, from the rotated samples ``Y'_a`` and the estimates
``H_a`` of that tone:

* ``m = sum_a conj(H_a) * Y'_a`` (35 bits each for I and Q)
* ``P = sum_a (H_aI^2 + H_aQ^2)`` (34 bits, unsigned)

Each of ``m_I`` and ``m_Q`` is sliced by the unit's MCS to a level ``d``.

.. table:: Slicer classes

   ======  ==============  ===============================  ==========
   MCS     class           level of axis value u            N
   ======  ==============  ===============================  ==========
   0       BPSK            I: sign(u); Q: 0                 16384
   1, 2    QPSK            sign(u)                          11585
   3, 4    16-QAM          sign(u) * (1 + 2 t), t = 0..1    5181
   5 to 7  64-QAM          sign(u) * (1 + 2 t), t = 0..3    2528
   8+      not sliced      0                                0
   ======  ==============  ===============================  ==========

``sign(u)`` is +1 for ``u >= 0``. ``t`` counts the thresholds that ``|u|``
reaches or exceeds: for 16-QAM ``(P * 41449) >> 16``, and for 64-QAM
``(P * 20225) >> 16``, ``(P * 40450) >> 16`` and ``(P * 60675) >> 16``. The
remodulated symbol is ``x = d * N`` for each axis (Q14, unit energy).

6.3 Leakage
-----------

A source unit with a carrier offset of eps tone spacings leaks eps / (j - k)
of its received tone ``j`` into tone ``k``, and the leakage reaches the
victim's output turned by the source unit's correction less the victim
unit's. The canceller subtracts this term for every source tone ``j`` (an
edge tone of the other unit) and victim tone ``k``.

The turn is taken once per boundary, at the lower unit's last tone ``l`` and
the upper unit's first tone ``u``. With ``a(t)`` the bits 23 to 16 of the
derotation angle ``(2^24 - phi(t)) mod 2^24`` of tone ``t`` in its own unit
(section 5),

* ``psi = (a(u) - a(l)) mod 2^8`` (2^-8 turn)
* ``c = round(32 cos(2 pi psi / 256))`` and ``s = round(32 sin(2 pi psi / 256))``

A source in the lower unit takes ``c`` and ``s``, and a source in the upper
unit takes ``c`` and ``-s``. The decision ``x`` of source tone ``j`` is
remodulated through its estimate turned in this way, at antenna ``a``:

* ``H'_aI = (H_aI(j) * c - H_aQ(j) * s) >>> 5`` and
  ``H'_aQ = (H_aI(j) * s + H_aQ(j) * c) >>> 5`` (17 bits each)
* ``r_a = (H'_a * x) >>> 14`` (complex, 18 bits each for I and Q)

The tap from source ``j`` into victim ``k`` is

``g = sign(j - k) * ((omega * G(|j - k|)) >>> 18)``

with ``omega`` the source unit's rate after this symbol's update and
``G(d) = floor(2^17 / (5 d))`` for d = 1 to 16. The rate is
``omega = eps * (N + N_GI) / N * 2^18`` with N = 2,048 and N_GI = 512, so
``g / 2^15`` is eps / (j - k) to within the rounding of ``G`` and of the
shift. The victim's sample is

* ``I'' = sat_16(I' - (((sum over sources of g * r_aI) + 2^14) >>> 15))``
* ``Q'' = sat_16(Q' - (((sum over sources of g * r_aQ) + 2^14) >>> 15))``

One turn per boundary stands in for the turn of each pair of tones, which
differs from it by at most ``2 (|tau_lower| + |tau_upper|)``, and the 8-bit
angles and the 32 steps of ``c`` and ``s`` leave the turned term within 5%
of the exact one. The tap is only as accurate as the source unit's
rate, so the canceller removes less while the loop of section 4.4 has not
settled on the offset.

When ``CONTROL`` bit 0 is 0 for the symbol, no tone is changed. A source tone
that was never issued (an aborted symbol) contributes nothing.

7 Output order
==============

Each unit's tones (pilots included) leave in tone order, four to a beat, in the unit's
segment order. A unit that does not fill its last beat sends it short. Units
leave in tone order, so the slot order of the user table is the output order,
whatever order the allocation listed them in. Symbols leave in arrival order.

8 Memories
==========

All 28 SRAMs sit behind wrappers, so that a later memory change touches only
the wrappers. Every memory is read and written on ``clk``.

.. table:: Memory map

   ==================  ======  ====================  ==============================================
   store               macros  cell                  organisation
   ==================  ======  ====================  ==============================================
   symbol buffer       16      fakeram_256x128       halves A and B by symbol parity, eight banks
                                                     each; tone t in bank t mod 8, word t div 8
   channel estimates   8       fakeram_256x128       the same interleave
   pilot estimates     2       fakeram_256x64        word = pilot index; antennas 0 and 1 in one,
                                                     2 and 3 in the other
   user table          1       fakeregfile_128x64    word = first slot of a unit
   correction table    1       fakeregfile_128x64    word = first slot of a unit; even parity in
                                                     bits 31..0, odd in 63..32
   ==================  ======  ====================  ==============================================

A user table word holds two copies of a unit's user ID, in bits 11 to 0 and
23 to 12, ``omega`` for even symbols in bits 35 to 24 and for odd symbols in
47 to 36, and ``rho`` in bits 59 to 48. A select bit names the current copy,
and the pending allocation is written into the other. The sizes, MCS and
format of both allocations are held in registers beside the two occupancy
vectors. An allocation takes effect by flipping the select bit, the
occupancy vectors and those registers, so no word is rewritten. The phase
rate is kept for each parity because the canceller reads a unit's rate when
the sequencer reaches the unit, and a link stall can hold that read past the
next symbol's update of the same unit. Writes use the
macro's write mask, so the pending allocation, the rates and the other
parity's correction are never disturbed by a write of another field. A
correction entry holds the stored phase in its bits 15 to 0 and the slope in
31 to 16.

The correction table keeps one entry per parity because a later symbol's
update of a unit can come before the sequencer has read that unit's
correction for the current symbol when the output link is stalled. A ready
bit per slot and parity records that an entry has been written for the
current symbol, and the sequencer reads an entry only when its bit is set.
Both read ports of the two tables are shared between the input side and the
sequencer, with the input side first.

The symbol and estimate banks are single-port, and a write never meets a
read in them. A buffer half is busy from its symbol's completion until the
symbol's last beat has been sent, which comes well after the bank reads of
its last tones, and a ``tone_first`` that finds its half busy is an overrun.
An early estimate stops the issue two cycles after its ``est_first`` is in
the input register, and the estimate reads already issued reach the banks up
to six cycles after the new set's first tone would be written. The first
seven tones of such a set (-1024 to -1018) are therefore not written. No
unit holds a tone below -1012, so these words are never read. The pilot table
gives an estimate write the port and retries the read, and the two register
files have a read port of their own.

9 Pipeline and budgets
======================

Processing reads only allocated tones, ``LANES`` per cycle and strictly in
tone order, so a full symbol takes at most 2,048 / L cycles (1,024 at
L = 2). The lanes of one cycle carry consecutive tones of one segment, which
lie in different banks, so no two lanes address one bank. The sequencer
issues the last tone of an odd-length segment alone. It starts a symbol when
the symbol's last tone is in and its first unit's correction is ready, and it
issues a unit's tones only when the corrections of the unit and of the unit
above it at a boundary are ready.

Each bank index's read data is registered beside its three macros, with only
the half select ahead of the register, because an SRAM read leaves too little
of the cycle for a wire along the 260 um row. The lane select follows from
these registers in the next cycle.

Credits are reserved when tones are issued, so the pipeline behind the
sequencer never stalls. Before the first edge tone of a boundary is issued,
the credits for every beat that holds the boundary's six edge tones are
reserved at once, so a stall never splits a boundary, and the canceller's
fixed delay holds every tone for the same number of cycles.

The latency budget below runs from the last tone at the input pins to the
first corrected tone at the output pins, without backpressure.

.. table:: Latency budget

   ==============================================  ======
   step                                            cycles
   ==============================================  ======
   input register, bank write                      2
   symbol end, sequencer start                     2
   user and correction reads                       2
   phase reload                                    2
   address, SRAM read, bank register               2
   lane select and transport to the east region    1
   rotator: sine and cosine, multiply, rounding    8
   canceller: slice, remodulate, hold, subtract    13
   output packer and register                      2
   total                                           34
   margin                                          6
   ==============================================  ======

The limit is 40 cycles, and the testbench measures 37. Tones arrive in ascending order, so the last pilot
(tone 1006) is 17 tones before the last tone, and its loop update finishes
within that lead.

10 Clocks, resets and modes
===========================

The three clocks are asynchronous to each other. Their targets are given
below, with the setup uncertainty at 3% of each period and a hold uncertainty
of 8 ps, which is checked at FF too.

.. table:: Clocks

   ========  ==========  ====================  ===========================================
   clock     period      uncertainty (setup)   domain
   ========  ==========  ====================  ===========================================
   clk       694 ps      20.8 ps               everything but the two below
   tx_clk    1.0417 ns   31.3 ps               the two transmit bus register stages
   reg_clk   4.0 ns      120 ps                the register port's interface side
   all       10.0 ns     300 ps                mode ``shift``
   ========  ==========  ====================  ===========================================

The clock trees are budgeted for the top as follows. The insertion delay at
SS is at most 450 ps on ``clk`` and 300 ps on ``tx_clk`` and ``reg_clk``, and
the slew at every pin of a clock tree is at most 60 ps at every corner, which
the SDC states. The project's own checks measure both on the final layout.
Registers at ports sit within 5% of the period of their clock's mean
arrival, which the sign-off command's clock check measures, so the project
has no check of its own for it.

The only crossing is the register port between ``reg_clk`` and ``clk``. Its
request and acknowledge each pass a two-flop synchronizer, and the address,
write data and read data are held stable while they cross. The transmit bus
shares no logic with the other domains. The crossings and the reset pins are
bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``.

Every register that holds control state has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Datapath registers whose valid bit
is reset, or that are reloaded every cycle, have none. Each reset pin enters a reset synchronizer of its own
domain, and the clock gates are held open while their domain is in reset, so
gated registers see the reset. The reset lengths and the effect of each reset
alone are given in the Zaria-ULT interface specification, section 7.

Mode ``func`` is the mission mode. In mode ``shift`` all three clocks run at
100 MHz with ``scan_en`` high. Scan is full, with 16 chains that never mix
clock domains, so no lockup latch is needed. Clock gates are ASAP7 ICG cells
behind a wrapper, with the test enable tied to ``scan_en``. The datapath is
idle about 95% of the time (about 1,000 of 19,584 cycles a symbol), so the
lanes, the canceller, the read network and the pilot combiner are gated, and
synthesis infers gates for the remaining register enables.

11 Floorplan
============

The regions, macro rows, pins and power grid are derived in the Zaria-ULT
floorplan document. The outline is derived from the first full pass (run
``flow-full-1``, commit ``9a59a2b``), whose synthesis gave 18,449 um2 of
standard cells. With 18% growth from synthesis to placement and 35,674 um2
of SRAMs, 60% utilization (taps take another 0.45%) needs a core of
96,535 um2. The flow computes the outline from the netlist in this way, so
the frozen RTL always gives the outline below.

.. table:: Outline

   ==================================  ==================  ===================
   figure                              base                late revision
   ==================================  ==================  ===================
   core width x height (um)            439.776 x 219.510   399.762 x 219.510
   rows x sites                        813 x 8,144         813 x 7,403
   die (1.08 um margin each side)      441.936 x 221.670   401.922 x 221.670
   utilization at the same cells       60%                 66%
   transmit pins (x, um)               169.8 to 244.8      169.8 to 244.8
   ==================================  ==================  ===================

The revision gives up an east strip of :math:`W (1 - 0.60 / 0.66)` = 40.0 um
(741 sites), which takes the same cells to 66%. The transmit bus pins take a
75 um range centred in the overlap of the middle thirds of both outlines, so
that they keep their place in the revision. The flow centred the range for a
strip of 41 um, an estimate made before the derivation. The range lies well
inside both middle thirds (x 147.3 to 294.6 for the base, 134.0 to 267.9 for
the revision), so the pins stay where they are. The revision is made from
the base's routed database by a script of its own (``make east``): the
outline loses the strip, the east pins follow the edge in the same order,
the cells of the east region move west, and only buffering and sizing
change, so that its final netlist is proved equal to the base's. The
floorplan document (section 7) gives the details. The routed base layout fills
60.4% of its core (run ``targets-1``). The height leaves a central band of
45.6 um between the two macro rows, which carries the read buses out of the
macro field.

12 Size
=======

The block is planned at 80,000 cells at ``LANES`` = 2, with 30,000 cells a
lane and 20,000 shared. The first synthesis gave 147,098 cells, mostly in the
canceller's bit-exact slicer and leakage products. The canceller and the
rotator lanes were then rebuilt for area with the same function (commit
``d4a6652``). The table below gives the count by unit from a synthesis that
keeps the hierarchy, before the canceller's turned estimate. The flat
synthesis that the flow places has 130,110 cells, 22,852 of them registers
(run ``flow-full-16``).

.. table:: Synthesized cells by unit at LANES = 2

   ================================  ========  ===========  ===========  ==========
   unit                              plan      first count  first pass   estimate
   ================================  ========  ===========  ===========  ==========
   rotator lanes (two)               38,000    41,671       33,546       33,500
   leakage canceller                 22,000    65,207       51,717       51,700
   pilot combiner                    5,000     9,416        9,136        9,100
   bank read and row select          2,000     8,519        9,066        9,100
   read sequencer                    2,500     5,607        5,605        5,600
   loop updater                      4,000     5,176        5,195        5,200
   all others                        6,500     10,688       12,240       12,200
   total                             80,000    146,284      126,505      126,400
   ================================  ========  ===========  ===========  ==========

The canceller's slicer and leakage arithmetic needs about 24 products of
16 by 16 bits, 16 of 16 by 6 bits for the turned estimate and 24 of 10 by
18 bits for one edge tone a cycle, and a multiplier of 16 by 16 bits takes
470 to 700 cells here, so the canceller alone is more than twice its
planned share. Every register also carries an inverter unless the stage
after it takes the inverted value, because the scan flops have only an
inverted output.

The size target is missed. The sign-off size check bounds the synthesized
netlist at 1.5 times the planned size, 120,000 cells, so the flat synthesis
fails it. The miss stands in ``signoff/pending`` as ``zaria_ult*:size``, and
the design is not signed off while it is open. The turned estimate and the lane angles of section 6.3 add
about 1,900 cells to the canceller, which has 54,287 in the synthesis that
keeps the hierarchy (run ``canceller-synth-2``). At ``LANES`` = 1 the block
would be about 100,000 cells and a full symbol would take 1,920 cycles, past
the limit of 1,024, so ``LANES`` stays at 2. The size is above the roughly
110,000 cells that one sign-off run fits on this machine with every core,
so the whole run takes three.
