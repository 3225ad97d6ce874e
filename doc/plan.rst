=======================
Creek-PSD specification
=======================

.. sectnum::

Design
======

Creek-PSD is the two-reader phase-pattern servo demodulator of the drive SoC.
While the servo gate is high it takes four 6-bit samples per cycle from each of
two readers (470 MS/s per reader) and it returns one position word per wedge to
the servo controller. We build it in IHP SG13G2 as one flat level at 117.5 MHz
(``sclk``, 8.51 ns), with seven SRAM macros, a planned sclk trunk with four
gated regional branches and an asynchronous 25 MHz ring clock (``rclk``, 40 ns)
for control.

Reader A leads reader B down the track by ``S = S_INT + S_FRAC/16`` samples,
set per head and zone. Reader A's words pass through an alignment buffer so
that both readers share one timing, and the fractional part becomes a phase
offset in correlator A. A shared NCO drives quadrature correlators over the two
chevron fields of each reader, and one pipelined CORDIC turns the four I/Q
pairs into angles. A joint two-reader Viterbi decodes the Gray-coded track ID.
The back end unwraps each reader's field difference against the track ID,
scales it by the zone's reciprocal slope, adds the zone's offset and merges
both readers into ``sv_pos`` with a consistency flag.

Four 512x32 two-port tables hold slope, offset, NCO and alignment entries for
16 heads by 32 zones. They are written from the ring and read once per wedge.
Two 256x64 single-port macros capture each reader's correlator results over a
256-wedge revolution for calibration firmware. Control is an 8-bit
daisy-chained register ring. Ports, registers and table formats are given in
*Creek-PSD interface*.

=================  ======================  ======  ==========================
unit               region                  cells   function
=================  ======================  ======  ==========================
``rc_input``       always-on, FE-A, FE-B   400     input registers, B repack
``wedge_seq``      always-on               600     wedge control, enables
``align_buffer``   FE-A                    1,000   reader A delay line
``nco``            FE-A                    1,000   shared phase
``correlator`` x2  FE-A, FE-B              9,000   I/Q over both fields
``tid_viterbi``    BE                      3,000   joint track-ID detector
``cordic``         BE                      6,000   angles, at N = 12
``position_calc``  BE                      4,500   unwrap, scale, merge
``table_store``    BE, rclk                800     four 512x32 tables
``capture_store``  CAP                     1,200   two 256x64 captures
``ring_node``      rclk                    2,500   ring, registers, crossings
=================  ======================  ======  ==========================

The plan figures add up to about 30,000 cells at ``CORDIC_ITERATIONS`` = 12
and 31,000 at 14 (each iteration is about 500 cells). The parameter is
accepted from 10 to 14 without any change in throughput. The first synthesis
gave 31,016 cells without buffers at 10 iterations, 31,761 at 12 and 32,381
at 14 (about 200 cells an iteration, run record Placement at ten CORDIC
iterations), so the parameter is set to 10, the value nearest 31,000 cells. Below, N stands for ``CORDIC_ITERATIONS`` and NS for
``ceil(N/2)``, the number of CORDIC stages.

Pipeline and latency
====================

The units are pipelined for sclk and nothing stalls. A wedge's samples move
west to east, and consecutive wedges overlap in the back end. The table counts
rising edges after cycle E, the cycle in which reader B's last field-2 sample
is at the pins (see `Wedge format`_). Edge k is the edge that starts cycle
E + k. From the CORDIC fold on, reader A runs one edge ahead of reader B and
both share the position datapath, so the rows below the CORDIC give reader B's
edges.

=================================================  ==================
stage                                              edge after E
=================================================  ==================
input register                                     1
distribution register (stage D)                    2
sine and cosine entries, gated samples             3
products and four-sample sums                      4
field accumulators                                 5
round and saturate into the result registers       6
CORDIC fold, reader A                              7
CORDIC stages, two iterations each                 8 to 7 + NS
reader B's angle, one cycle behind                 8 + NS
mid-width input register of ``position_calc``      9 + NS
angle difference                                   10 + NS
unwrap                                             11 + NS
scale multiply                                     12 + NS
scale round and shift                              13 + NS
offset                                             14 + NS
merge and consistency flag                         15 + NS
output register                                    16 + NS
=================================================  ==================

``sv_pos_valid`` is therefore high in cycle ``E + 16 + NS``. The testbench
measures latency as the cycle in which ``sv_pos_valid`` is high minus E. The
specification's limit is 24 cycles.

==  ============================  ======================  =============
N   CORDIC stages                 ``sv_pos_valid`` cycle  margin to 24
==  ============================  ======================  =============
10  5                             E + 21                  3
11  6 (last with one iteration)   E + 22                  2
12  6                             E + 22                  2
13  7 (last with one iteration)   E + 23                  1
14  7                             E + 23                  1
==  ============================  ======================  =============

At N = 10 the testbench's workload run measures E + 21. An earlier build at
N = 12 measured E + 22. The other counts have not been run in the testbench.

Slope, offset, the track in phase units and K are copied into per-wedge
registers at ``wedge_close`` (cycle E + 2, stage D of the wedge's last field-2
word), because the next wedge's lookup can land before the scale stage. At the
minimum gap the next wedge's entries are registered in cycle E + 8, while this
wedge's reader multiplies run at edges E + 11 + NS and E + 12 + NS. One
multiplier serves the wedge and both readers. In the cycle after
``wedge_close`` it forms the track part ``(T >> K) * SLOPE`` while it is
otherwise idle. Each reader then needs only its local phase times ``SLOPE``,
where the local phase is ``D_r`` plus -1, 0 or +1 periods.

Wedge format
============

Cycle 0 of a wedge is the first sclk cycle in which ``rc_servo_gate`` is high
at the pins after a cycle in which it was low. The sample words on the pins in
cycle n are A-word n and B-word n. Windows are set by ring registers and are
counted in reader A's timing, in cycles from cycle 0. ``rc_head`` and
``rc_zone`` are taken in cycle 0 and address the four table entries.
``wedge_seq`` issues the lookup in cycle 2, and the entries are registered at
the macro pins in cycle 4.

==============  ====  =====================================================
field           bits  rule
==============  ====  =====================================================
``TID_START``   8     16 or more
``TID_LEN``     5     1 to 20 symbols (track-ID bits)
``TID_LEVEL``   6     expected track-ID amplitude L in sample LSBs
``F1_START``    9     ``TID_START + TID_LEN`` or more
``F2_START``    9     ``F1_START + FIELD_LEN`` or more
``FIELD_LEN``   7     4 to 64 cycles, and ``F2_START + FIELD_LEN`` at most 511
``CHEVRON_K``   3     chevron period of ``2^K`` tracks, K from 0 to 7
``CONS_LIMIT``  16    unsigned, in 1/4096 track
==============  ====  =====================================================

A write of ``SERVO_EN`` = 1 while the window fields break a rule is refused and
sets ``CONFIG_ERROR``. The aligned windows add W words (see `Alignment`_), and
E is the last aligned cycle::

    TID       [TID_START + W, TID_START + W + TID_LEN)
    field 1   [F1_START + W,  F1_START + W + FIELD_LEN)
    field 2   [F2_START + W,  F2_START + W + FIELD_LEN)
    E = F2_START + W + FIELD_LEN - 1

Reader B's last field-2 sample is in B-word E. E runs from 24 (the shortest
legal windows at W = 0) to 760 (``F2_START + FIELD_LEN`` = 511 at W = 250).

The minimum ``TID_START`` of 16 follows from the wake and lookup timing, with
margin. The regions get their first gated edge at edge 3, so the first words
that FE-A and FE-B register are A-word 2 and B-word 2. W, R and the fraction
are held from cycle 5. The alignment buffer reads aligned word c at edge c with
an address and path select set one edge earlier, so it needs W from about
aligned word 7 on, and the strobes need it from cycle 5. With ``TID_START`` =
16 the first aligned word in use is at least word 16 and reaches stage D in
cycle 18 or later. Because the windows are counted in reader A's timing,
reader A's first wanted sample comes after the wake at any separation, and
reader B's comes later still.

Wedge rules:

- A rise starts a wedge only while servo is enabled with a confirmed
  configuration copy (see `Resets and crossings`_). Other rises are ignored
  and not counted.
- The gate must stay high in cycles 1 to E. If it is low in any of them, the
  wedge is aborted at the first such cycle f. There is no ``sv_pos_valid`` and
  no capture write, and ``COUNT_ABORT`` is incremented.
- The wedge is open from cycle 0 to E + 3, or to f + 3 when aborted. A rise
  while a wedge is open is ignored and counts in ``COUNT_RISE_IGNORED``, and
  the gate must fall and rise again to start a wedge.
- The next wedge can start at cycle E + 4 (or f + 4), with the gate low in at
  least one cycle before. The shortest wedge period is therefore 28 cycles.
- A completed wedge returns one ``sv_pos_valid``.
- ``COUNT_POS`` counts ``sv_pos_valid`` pulses and ``COUNT_INCONSISTENT`` the
  pulses with ``sv_pos_consistent`` = 0. The four counters are 16 bits,
  saturate at 0xFFFF and are cleared by ``STATUS_CLEAR``.

Alignment
=========

With W and R taken from the entry's integer separation::

    W = ceil(S_INT / 4)        0 to 250 words
    R = 4*W - S_INT            0 to 3 samples

aligned word c (numbered like cycles) is made of two parts:

- The A part is A-word ``c - W``, all four samples unchanged.
- The B part is B samples ``4c - R`` to ``4c + 3 - R``, that is the last R
  samples of B-word ``c - 1`` followed by the first ``4 - R`` samples of
  B-word c. Sample order is kept, with the earliest in bits 5:0.

Aligned word c is at the distribution register output (stage D) in cycle
``c + 2``. The input register at the edge that ends cycle n holds word n during
cycle n + 1.

B is repacked because A can only be delayed by whole words. Reader B reads a
symbol ``S_INT`` samples after reader A, so once A is delayed by W words, B's
symbol starts R samples before B-word c. Without the repacking each symbol
straddles two words whenever ``S_INT`` is not a multiple of four. The branch
metrics then mix two symbols, and the chevron windows of B are off by R
samples. ``rc_input`` builds the B part from a register holding the previous
B-word, ahead of the distribution register, so it adds no latency. After
alignment each aligned word holds one track-ID symbol of both readers, and
reader A's samples lead reader B's by ``S_FRAC/16`` of a sample. That fraction
is removed by the phase offset ``OFFSET_A`` in correlator A and by reader A's
Viterbi weights.

``align_buffer`` gives A-word ``c - W`` in stage D for any W:

- W = 0, 1 and 2 go through registers. The input register feeds the
  distribution register directly or through one or two delay registers.
- W of 3 or more goes through the 256x32 macro, used as a circular buffer that
  port A writes every cycle from the wake and port B reads. A-word n is
  written at edge n + 2. Aligned word c is read at edge c, its DOUT register
  loads at edge c + 1 and the distribution register at edge c + 2. At W = 3
  the read follows the write by one edge (write at n + 2, read at n + 3, DOUT
  register at n + 4), which is the shortest delay the macro can give.

The read address trails the write address by W - 2 words, so the macro is
never read at the address being written, and its 256 words cover the largest
delay of 250 words. ``delay_words`` (W), R and the fraction are held from
cycle 5 until the next wedge's entries arrive, at the earliest in cycle E + 9,
well after the wedge's last aligned word has left stage D in cycle E + 2.
``gclk_fe_a`` runs without a gap from the wake until that word has passed.

Arithmetic
==========

The rules below are bit-accurate. All arithmetic is exact integer arithmetic
unless a modulus or a width is stated. ``>>>`` is an arithmetic shift.

NCO and correlators
-------------------

The aligned sample index is ``m = 4c + i`` with i from 0 to 3 inside the
aligned word. The NCO phase is 16 bits, in turns times 2^16::

    phase(m) = STEP * (m - 4*(F1_START + W)) mod 2^16

It is 0 at the first sample of aligned field 1 and runs on through the gap and
field 2, so both fields share one phase reference. The ``nco`` unit gets
``start`` in the cycle before the first aligned field-1 word is in stage D.
In the next cycle the phases of samples 0 to 3 are 0, ``STEP``, ``2*STEP`` and
``3*STEP``, and each later cycle adds ``4*STEP`` to all four.

Correlator B uses ``phase(m)`` and correlator A uses ``phase(m) + OFFSET_A``
(mod 2^16). ``OFFSET_A`` advances reader A's phase by the fraction of a sample
that it leads, and firmware computes it with the rule in *Creek-PSD
interface*, section Table entries. The table index and tables are::

    u      = ((phase + 512) mod 2^16) >> 10         64 steps a turn
    COS[u] = round(127 * cos(2*pi*u/64))            signed 8 bits
    SIN[u] = round(127 * sin(2*pi*u/64))            half away from zero

For each aligned word, with x_i the signed 6-bit samples::

    Ic = sum_i x_i * COS[u_i]
    Qc = - sum_i x_i * SIN[u_i]

``ACC_I`` and ``ACC_Q`` sum Ic and Qc over the field's ``FIELD_LEN`` words and
are cleared at the field's first word. They are 22-bit signed, since the
largest sum is 64 x 4 x 32 x 127 = 1,040,384 against 2^21. The result is
rounded and saturated to 16 bits::

    v = (ACC + 8) >>> 4, saturated to [-32768, 32767]

Saturation starts at ``ACC`` of 524,280 and below -524,296. The rounded I1, Q1
(field 1) and I2, Q2 (field 2) of each reader go to the CORDIC and to the
capture store. The correlator registers the sine and cosine entries and the
samples at D + 1 (samples outside the fields are forced to 0), the products
and four-sample sums at D + 2, the accumulators at D + 3 and the rounded
results at D + 4. ``result_valid`` is registered with the results, so it is
high for one cycle with new results (cycle E + 6 for field 2), and the results
hold until the next.

CORDIC
------

The CORDIC runs in vectoring mode on a 16-bit signed pair (I, Q) and returns a
16-bit unsigned angle in turns times 2^16::

    fold:   if I < 0: X = -I, Y = -Q, Z = 0x8000
            else:     X =  I, Y =  Q, Z = 0
            X = 4*X, Y = 4*Y                  21-bit signed
    for i in 0 .. N-1:
            if Y >= 0: X' = X + (Y >>> i), Y' = Y - (X >>> i), Z' = Z + ATAN[i]
            else:      X' = X - (Y >>> i), Y' = Y + (X >>> i), Z' = Z - ATAN[i]
            (shifts of the old X and Y, Z mod 2^16)
    angle = Z

``ATAN[i] = round(65536 * atan(2^-i) / (2*pi))``, which for i = 0 to 13 is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. With the gain
of about 1.647, X stays below about 305,300, well inside the 21-bit range.

The fold takes one stage, followed by NS stages of two iterations, the last
with one iteration when N is odd. The second iteration of a stage takes its
direction from the sign of the first one's Y output. Both iterations of a
stage must close in one cycle at slow, so the adders are parallel-prefix.
Reader A's pair is folded at the edge after the correlator results and reader
B's one edge later. ``angle_valid`` pulses with ``angle_tag = {field,
reader}``.

Track ID
--------

Below, n is ``TID_LEN`` and L is ``TID_LEVEL``. The track ID has n Gray bits
g_0 (first, most significant) to g_{n-1}. Symbol k is aligned word
``TID_START + W + k``, with sign ``c_k = +1`` for g_k = 1 and -1 for g_k = 0.
A fixed lead symbol of 1 comes ahead of g_0 (``c_{-1} = +1``). The test
generator's readback model for sample i of symbol k and reader r is::

    x = L * (c_k * s_r[i] + c_{k-1} * q_r[i]) + noise
    s_r[i] = sin(2*pi*(i + phi_r)/4)
    q_r[i] = 0.5 * sin(2*pi*(i + phi_r)/4 + pi/4)
    phi_B = 0, phi_A = S_FRAC/16

The detector weights are signed 8-bit constants, with phi = ``S_FRAC/16`` for
reader A and 0 for reader B::

    WS[phi][i] = round(64 * sin(2*pi*(i + phi)/4))
    WQ[phi][i] = round(32 * sin(2*pi*(i + phi)/4 + pi/4))

Every row has ``WS[i+2] = -WS[i]`` and ``WQ[i+2] = -WQ[i]``. The detector
therefore subtracts samples 2 and 3 from samples 0 and 1 ahead of the products
and stores 16 phases by 2 samples by 2 sets, which is bit-identical to the
full table.

Per symbol, P is the sum over both readers and four samples of ``x * WS`` and
Q the sum of ``x * WQ``. The branch metric (larger is better) for previous
sign p and current sign c uses the constant ``KV = 92 * L``::

    BM(p, c) = c*P + p*Q - c*p*KV

There are two states (the current sign's bit) and path metrics are 18-bit
modulo, so no normalization sits in the loop::

    start:  PM[1] = 0, PM[0] = -32768 mod 2^18
    step:   for each new state c:
              cand(p) = PM[p] + BM(p, c) mod 2^18
              p = 1 if (cand(1) - cand(0)) mod 2^18, as signed 18-bit, >= 0
              else p = 0
              PM'[c] = cand(p), survivor'[c] = {survivor[p], c}
    end:    final state 1 if PM[1] - PM[0], as signed 18-bit, >= 0, else 0

The final state's survivor gives g_0 to g_{n-1}. Gray to binary is
``b_0 = g_0`` and ``b_j = b_{j-1} xor g_j``, and the track is
``T = sum b_j * 2^(n-1-j)``. The add-compare-select takes one cycle per symbol
by design and survivors are register-exchange, 20 bits wide. The survivors
hold binary track bits rather than Gray bits. Each new bit is the
predecessor's last binary bit xor the new state bit, and the survivors are
cleared at the first symbol, so the track is ready as soon as the final state
is known. ``track`` (right-aligned in 20 bits, zeros above n) is loaded at the
fifth edge after ``tid_last`` with a one-cycle ``track_valid``, at least three
cycles before ``wedge_close``.

Position
--------

For each reader r, theta1 and theta2 are the CORDIC angles of (I1, Q1) and
(I2, Q2), and K is ``CHEVRON_K``. The arithmetic is::

    D_r = (theta1_r - theta2_r) mod 2^16          fraction of a chevron period
    TP  = T * 2^(16 - K)                           track in phase units
    n_r = floor((TP - D_r + 2^15) / 2^16)
    U_r = n_r * 2^16 + D_r                         signed
    P_r = floor((U_r * SLOPE + 2^(17-K)) / 2^(18-K))   in 1/4096 track
    V_r = P_r + OFFSET                             OFFSET sign-extended
    M   = floor((V_A + V_B + 1) / 2)
    sv_pos = M saturated to [0, 2^32 - 1]
    sv_pos_consistent = (|V_A - V_B| <= CONS_LIMIT)

The unwrap picks the chevron period whose phase lies within half a period of
the decoded track. Because the period is ``2^K`` tracks, the track converts to
phase units by a shift. ``SLOPE`` of 0x4000 is 1.0, and at that value
``P_r = U_r * 2^(K-4)`` in 1/4096 track. The outputs change only with
``sv_pos_valid`` and hold until the next pulse. The test generator reads field
1 as ``cos(2*pi*f*m + ph0 + pi*y/2^K)`` and field 2 as
``cos(2*pi*f*m + ph0 - pi*y/2^K)`` at cross-track position y, so that
``D = y / 2^K`` mod one turn.

The rule above describes releases 1.0 and 1.0.1. From release 1.1 a position
whose M was clamped (M < 0 or M >= 2^32) is flagged inconsistent whatever
``|V_A - V_B|`` is, and ``ID`` reads 0x4352_4B02::

    sv_pos_consistent = (0 <= M < 2^32) and (|V_A - V_B| <= CONS_LIMIT)

An M of exactly 0 or 2^32 - 1 keeps the first rule. The change is made as an
ECO on the routed database of release 1.0.1 (interface specification, section
Position word).

Clocking
========

sclk enters at the middle of the west edge. A root buffer and the four clock
gates sit within 150 um of the pin, together with the always-on logic. Each
gate is an ``sg13g2_slgcp_1`` (``GATE`` from its enable register, ``SCE`` from
``scan_en``) behind the ``clock_gate`` wrapper.

=========  ==============  ====================================================
branch     clock           contents
=========  ==============  ====================================================
always-on  ``sclk``        ``wedge_seq``, gate, head and zone registers, enable
                           registers (under 300 flops)
FE-A       ``gclk_fe_a``   A input register, ``align_buffer``, ``nco``,
                           correlator A
FE-B       ``gclk_fe_b``   B input and previous-word registers, B distribution,
                           correlator B
BE         ``gclk_be``     tables' port B, ``tid_viterbi``, ``cordic``,
                           ``position_calc``
CAP        ``gclk_cap``    ``capture_store`` and its two macros
=========  ==============  ====================================================

Each gate drives a hand-placed trunk of large buffers about every 400 um, with
a wide double-spaced rule, ending in several tap points per region. A local
tree (fanout 8 or less, three levels where the taps allow) finishes each
region. All five branches are padded to one insertion target of 2.35 ns at
slow. The SDC of each mode creates only ``sclk`` and ``rclk``
on their ports. The gated branches are sclk propagated through the gates, with
no generated clocks, so the clock limits cover all registers. rclk enters on
the north edge above ``ring_node`` and clocks the ring node and the tables'
port A. It never drives sclk logic.

The trunk is built by ``flow/cts.tcl``. A rib runs along its spine and then
north or south to its tap. Where that leg would cross a macro, which blocks
Metal2 to Metal4, the rib turns at the nearer side of the macro and enters the
pin channel from its mouth. Registers are clustered into taps of up to 80
sinks on each side of a macro separately, so no local tree crosses one. A tree
level with more than eight branches is split behind new buffers, and leaves
use ``sg13g2_buf_8`` or larger, for the 150 ps clock-pin slew at typical. The
macro taps are padded 0.2 ns short of the target: the 512x32 read leaves only
about 0.9 ns to the DOUT register, and the macro inputs gain the same in hold.

Trunk budget
------------

The budget below follows sclk to a sink in a far corner of the core, about
2,650 um of routed length from the pin. That path takes the BE spine to its
fifth node at x = 1,656 um, then a rib of about 1,000 um east and north or
south with two repeaters, a tap and a local tree. Delays are at slow with the
5% late derate, on the placement estimate that the tree is built and padded on.
That estimate takes every clock wire at the platform's clock values of
2.49 ohm/um and 0.145 fF/um, close to Metal2's resistance. The global router
is free to use Metal2 to Metal5 for the trunk, and the wide rule is its only
constraint there. Each row is measured on the BE branch of the named run's
tree. The spine row adds nodes 1 to 4 and the rib row is the two-repeater rib
of ``tap_be_17``.

===============================  ====================  ==============  ==============
stage                            cells                 run 012 (ns)    run 015 (ns)
===============================  ====================  ==============  ==============
pin wire and root buffer         ``sg13g2_buf_16``     0.15            0.15
clock gate                       ``sg13g2_slgcp_1``    0.22            0.22
branch head                      ``sg13g2_buf_16``     0.22            0.22
spine, 4 repeaters at 400 um     ``sg13g2_buf_16``     0.89            0.90
rib, 2 repeaters                 ``sg13g2_buf_16``     0.32            0.32
tap                              ``sg13g2_buf_8``      0.12            0.11
local tree                       2 or 3 levels         0.39 to 0.66    0.30 to 0.42
far corner, before padding                             2.31 to 2.57    2.22 to 2.34
===============================  ====================  ==============  ==============

The time goes to three places:

- Before the spine, 0.58 ns is spent within 60 um of the pin. The gate has
  a single-strength output (the kit has the cell in one size), and the head
  buffer it drives switches slowly.
- A spine stage costs 0.19 to 0.25 ns. A lone 400 um stage costs 0.18 ns, of
  which about 0.13 ns is the buffer's own delay, and a node that drives seven
  ribs adds up to 0.07 ns. With the Metal2 wire model, longer spacing gains
  little: a chain of ``sg13g2_buf_16`` takes 0.45 ns/mm at 400 um and
  0.41 ns/mm at 600 to 800 um. A chain of ``sg13g2_inv_16`` takes 0.33 ns/mm
  at 400 um (chains added to run 012's database). A first tree of run 014
  with inverters in the spine and ribs saved 0.09 ns on each pair of spine
  nodes, but ``scripts/clock_report.tcl`` follows buffer outputs (pin ``X``)
  only and stopped on it, so the trunk stays on buffers.
- In run 012's tree, the tree builder's obstruction handling moved the local
  trees of the central taps to x = 900 um or to the core's east edge, up to
  590 um from their sinks, so those trees took up to 0.66 ns. The builder
  now runs without it, and with repeaters every 200 um instead of 100.

With these changes, the far corners reach 2.22 to 2.34 ns before padding on
run 015's tree, and up to 2.41 ns with the more heavily loaded spine nodes of
run 014's placement. That is within 0.06 ns of the 2.35 ns target and 0.29 ns
under the limit, so the budget allows the whole core. Run 013 removed the
reach keep-out (a reach of 2,660 um, beyond the core's farthest corner at
2,656 um). Its tree met every limit, with sinks out to 2,252 um:

=================================  ==================  ==================
figure                             run 014             run 015
=================================  ==================  ==================
sclk insertion at slow (ns)        2.083 to 2.389      2.072 to 2.400
skew at slow (ns)                  0.306               0.328
sclk insertion at fast (ns)        0.931 to 1.167      0.929 to 1.120
skew at fast (ns)                  0.237               0.191
gate arrival at slow (ns)          0.147               0.147
setup after the tree (ns)          -0.493              +0.454
setup at global route (ns)         -1.046              +0.057
hold at global route, fast (ns)    +0.088              +0.100
global route overflow              0                   0
=================================  ==================  ==================

The keep-out nevertheless stays. Without it, global placement spread the
design east over the freed strip: the median x moved from 1,610 to 1,844 um
for ``position_calc``, from 1,040 to 1,392 um for ``cordic`` and from 468 to
749 um for ``nco``. The worst paths, correlator A's accumulator sums, then read
-0.88 ns before repair after the tree, against -0.40 ns (correlator B) in run
012. Repair strung 26 ``sg13g2_buf_1`` on one of them, and global route ended
at -1.046 ns (TNS -4.706 ns). The tree of run 012's flow, built on run 014's
placement, read -0.90 ns before repair, so the loss comes from the placement
and not from the tree. The reach can open once the placement keeps its density
without the keep-out.

Run 014 keeps the keep-out, and its placed database is identical to run 012's.
Only the tree changed: no obstruction handling, repeaters every 200 um and the
2.35 ns target. The farthest tap arrives at 2.11 ns before padding, against
2.28 ns in run 012's tree. Compared with run 012, the largest insertion at
slow falls from 2.559 to 2.400 ns and the skew from 0.386 to 0.328 ns (0.209 to
0.191 ns at fast). Setup and hold at global route are +0.057 and +0.100 ns,
against +0.024 and +0.083 ns in run 012. Run 012's figures after the tree come
from its flow, built again with an identical placed database.

On run 015's global routes the sclk tree reads 2.167 to 2.564 ns at slow (skew
0.398 ns) and 0.986 to 1.159 ns at fast (skew 0.173 ns). These figures come
from the clock report with global-route parasitics, after routing the stage's
database again. On run 014's routes one CAP tap reached 2.845 ns at slow,
because its local tree crossed the upper capture macro to a register that lay
within 14 um of the macro's top edge, where the tap zones do not separate it.
Neither tree has been measured after extraction.

Wake and sleep
--------------

An accepted rise in cycle 0 is registered at edge 1 and seen by ``wedge_seq``
in cycle 1. The four enables (``en_fe_a``, ``en_fe_b``, ``en_be``,
``en_cap``) rise at edge 2, so the first gated edge is edge 3 in all four
regions. ``wedge_seq`` then drives the wedge as follows:

- The lookup is issued in cycle 2 with ``{head, zone}`` from cycle 0. The
  entries are valid in cycle 4, and the per-wedge W, R and fraction are held
  from cycle 5.
- ``nco_start`` is high in cycle ``F1_START + W + 1``. The track-ID strobes
  start in cycle ``TID_START + W + 2`` and the field strobes in
  ``F1_START + W + 2``, each in the stage-D cycle of its aligned word.
- ``wedge_close`` is high in cycle E + 2 and ``capture_write`` in E + 6, the
  cycle of the field-2 correlator results.

Each strobe is formed from the registered gate, so a fall at the pins in cycle
f removes the strobes of aligned cycle f and every later one. Each region keeps
its clock up to and including the edge that returns its last output register
to idle, so a valid pulse is always cleared. An enable register that falls at
edge k leaves edge k as the region's last gated edge.

============  =====================  ========================================
region        enable falls at edge   last work
============  =====================  ========================================
FE-A, FE-B    E + 7                  field-2 results at edge E + 6,
                                     ``result_valid`` cleared at E + 7
CAP           E + 7, and held while  capture write at edge E + 7, ring
              a capture read is      capture reads
              pending
BE            E + 17 + NS            ``sv_pos_valid`` at edge E + 16 + NS,
                                     cleared at E + 17 + NS
============  =====================  ========================================

After an abort at cycle f the enables fall at the same edges counted from f
(f + 7, and f + 17 + NS for BE), because the drain counter below does not
tell an abort from an end. A pending capture read also wakes CAP when no wedge runs. In
reset all enables are 0. With ``scan_en`` = 1 all gates are open.

In-flight counting is one drain counter in ``wedge_seq``. It is loaded when a
wedge stops running (edge E + 2, or f + 2 after an abort) and counts down to
zero, and each enable stays high while the counter is above its region's
threshold. Every wedge drains a region for the same number of cycles and
wedges end in order, so the last wedge to end decides every region. The one
counter therefore gives the same enables as a count of wedges in flight per
region, and the sleep of one wedge cannot cancel the next one's wake. The same
counter marks the open window that ends at E + 3.

Gate-enable path
----------------

The enable registers are always-on sinks at full insertion, about 2.35 ns,
while the gates are clocked about 0.4 ns after the pin. The enable path
therefore loses 2.0 to 2.5 ns of the 8.51 ns period and keeps about 5 ns of
setup slack. The same offset gives hold about 2 ns of margin at the gate. Each
enable is a register output with no logic after it, placed beside its gate.
It legally changes while the gate's clock is high, because the gate's latch is
closed then.

The clock-gate checks sit in ``gate_monitor``, a simulation-only module that
``creek`` instantiates inside an ``ifndef SYNTHESIS`` block, because the
testbench does not reach inside the design. It models each gate's latch and
checks that:

- the latch output, not the enable pin, changes only while sclk is low,
- every gated pulse rises with sclk and is exactly as wide as sclk's high
  phase, with no extra, missing or cut pulse,
- a rise that wakes any region, and every accepted rise, clocks all four
  within four cycles of the rise (the first gated edge is edge 3). A wake of
  CAP by a pending capture read is not a wake by the rise,
- a synchronized capture read request clocks CAP by its second cycle, and so
  does an acknowledge that waits to fall,
- all enables are 0 in reset.

With ``+gate_bins`` it also requires every region to have been off for 1, 2,
3 to 10 and more than 10 cycles, and to have slept within 24 cycles of a wake.
The enable-stability and wake-up checks come from *Clock gating verification:
enable glitches, functional hold and wake-up timing*, sections 1 and 3.

Resets and crossings
====================

``srst_n`` and ``rrst_n`` are active low, asserted asynchronously and released
through ``reset_sync`` (two flops, synchronous release). A reset of one domain
leaves the other running. The units of each domain take the synchronized
reset.

- ``srst_n`` puts the sclk side in reset. The servo gate is ignored,
  ``sv_pos_valid`` is low, the enables are 0, ``SERVO_IDLE`` is 1 and a wedge
  in flight is lost. The sclk side leaves reset at the second sclk edge after
  ``srst_n`` rises.
- ``rrst_n`` clears the ring registers, including ``SERVO_EN``, holds
  ``ring_out_valid`` low and ignores ring input. sclk sees servo disabled and
  stops after the wedge in flight. The synchronized reset ends at the second
  rclk edge after ``rrst_n`` rises, and the first byte taken is the one
  sampled at the third.
- The tables' port-A enables (``MEN``, ``WEN``) are cleared synchronously, at
  an rclk edge, by the synchronized rclk reset, so an asynchronous ``rrst_n``
  never moves them near an rclk edge. Port-A address and data have no reset.

Crossings use the ``sync_bit`` wrapper (two flops, nothing between them,
instances ending in ``stage1_q`` and ``stage2_q``) on single-bit levels, and
held data qualified by a synchronized level everywhere else. The rclk-to-sclk
synchronizers sit in the always-on part of ``wedge_seq``, and the sclk-to-rclk
ones in ``ring_node``.

===============================  ============  ==============================
signal                           direction     transfer
===============================  ============  ==============================
servo enable                     rclk to sclk  level
window and chevron               rclk to sclk  held data, copied under the
configuration                                  synchronized enable
status clear, capture arm        rclk to sclk  four-phase request and
                                               acknowledge
capture read                     rclk to sclk  four-phase with held reader and
                                               word (no reset), read data held
                                               and qualified by the
                                               acknowledge
counter snapshot                 both ways     four-phase, snapshot held and
                                               qualified by the acknowledge
``SERVO_IDLE``                   sclk to rclk  level
``CAPTURE_BUSY``,                sclk to rclk  levels, taken as a pair once
``CAPTURE_DONE``                               both synchronizers have shown
                                               it at two successive edges
sclk reset                       both ways     ``sclk_up`` held low from the
                                               reset until the ring node's
                                               acknowledge, which the reset
                                               also clears. The handshake
                                               gives the ``SCLK_RESET`` flag
===============================  ============  ==============================

Configuration copy. Let the synchronized enable be first high in cycle k with
no wedge in flight (the back end asleep). ``wedge_seq`` copies the window and
chevron configuration at edge k + 1 and confirms the copy at edge k + 5 if the
synchronized enable has stayed high. The first rise that can start a wedge is
at the pins in cycle k + 4, and a rise before confirmation is ignored and not
counted. If the enable falls before, the copy is dropped. An ``rrst_n`` during
the copy clears ``SERVO_EN`` with the other ring registers, and the
synchronized enable falls within three cycles, so a copy of cleared values can
never start a wedge. While enabled the copy is held. When the enable rises
while an earlier wedge still drains, the copy waits until the back end is
asleep. After the sclk side leaves reset, allow about seven cycles (two in the
synchronizer, the copy and four of confirmation) before the first rise that
can be accepted.

Write permission. When the synchronized enable falls, wedges in flight finish
and later rises are ignored. ``SERVO_IDLE`` is 1 when the synchronized enable
is 0 and no wedge is in flight in any region. The ring node accepts table and
window writes only when::

    write_allowed = !SERVO_EN && (SERVO_IDLE || SCLK_RESET)

Otherwise they are refused and have no effect. ``SERVO_EN`` = 0 is needed in
both cases, so a write taken while sclk is in reset can never meet a
configuration copy or a lookup after ``srst_n`` is released.

Commands and requests. ``STATUS_CLEAR`` and ``CAPTURE_ARM`` cross as request
levels. ``wedge_seq`` acts at once when no wedge is open, servo enabled or
not. A command that meets an open wedge acts at its end, in pins cycle E + 4
(f + 4 after an abort), ahead of a wedge whose rise is at the pins in that
cycle. It then raises the acknowledge.

sclk reset handshake. Every sclk reset, however short, clears ``sclk_up`` in
``wedge_seq``, and it stays low until the ring node's acknowledge
(``reset_ack``) has crossed back. The ring node sees ``sclk_up`` low, drops
every request, ends each outstanding command or capture read with
``COMMAND_ERROR`` and raises the acknowledge one rclk cycle after its last
request fell. ``wedge_seq`` and the capture store take no request while
``sclk_up`` is low, so a request from before the reset never acts after it,
and the held snapshot and read data are not reloaded while the ring may
still copy them. The ring node drops the acknowledge once it sees ``sclk_up``
high, and ``SCLK_RESET`` is 1 from the synchronized fall of ``sclk_up`` until
then, so the refusal window and the restart of every handshake are defined by
that flag. A command that the sclk side took just before the reset can end
either way, and the reset clears what it did.

The copy of the acknowledge that crosses to ``wedge_seq`` is also cleared by
the sclk reset itself (``srst_sync_n`` on its clear pin), and the ring node
keeps a second copy for the flag. A reset that falls in the rclk cycle in
which the ring node has seen ``sclk_up`` high but still holds the
acknowledge therefore cannot be acknowledged by the earlier reset. After
every reset ``sclk_up`` stays low until an rclk edge after the reset's end
has raised the acknowledge again, which happens only while the ring node
sees ``sclk_up`` low, so every ``srst_n`` pulse reaches the ring node. The
cleared copy feeds only the sclk side's synchronizer, so its asynchronous
clear never reaches the ring node's own logic.

Capture pair. ``CAPTURE_BUSY`` and ``CAPTURE_DONE`` change at one sclk edge at
the 256th capture write and at every arm, and their synchronizers can resolve
such a change an rclk edge apart. The ring node takes them into ``STATUS`` only
as a pair that both synchronizers have shown at two successive edges.

Capture read address. The ring node loads the reader and word one rclk cycle
before it raises the read request, and they have no reset. A ring reset
therefore never moves the capture macros' address or enables while the sclk
side still holds the synchronized request.

Counter snapshot. The ring node runs the snapshot handshake as a free loop,
about every 6 rclk cycles. On each request ``wedge_seq`` copies the four
counters into a snapshot register, which has no reset, and the loop stops
while ``SCLK_RESET`` is 1 and restarts with a new request after it. The outcomes seen at the ring are
listed in *Creek-PSD interface*.

Floorplan
=========

The core is about 1.6:1 with the long side east-west. Its size follows from
52% utilization (see `Utilization and outline`_) and is fixed at RTL freeze at
2,015.04 x 1,262.52 um. Coordinates below are in the core, with the sclk pin
at (0, H/2) = (0, 631.3). Some distances were planned on the first planning
outline of 2,140 x 1,340 um, and those say so.

Macros are placed R0 or MX only. In R0 their pins are on the bottom edge. A
face-to-face pair has the lower macro MX and the upper R0 with an 80 um pin
channel between them, so both pin rows face the channel. The capture pair is
stacked instead, with both macros MX (see `Capture pair`_).

=================  ===============  ========================================
place              x (um)           contents
=================  ===============  ========================================
north-west         80 to 765.5      ALIGN table (lower, MX) and NCO table
                                    (upper), flush with the north edge
north              945.5 to 1,631   SLOPE table (lower, MX) and OFFSET table
                                    (upper), 180 um east of the NW pair
north-east corner  1,641 to W       ``ring_node`` and the rclk reset
                                    synchronizer from y = 733 to H, ring
                                    pins, ``rclk`` and ``rrst_n`` above
south-west corner  0 to 702.83      alignment buffer 256x32, MX, pins north
south gap          702.83 to 900    scan pins
south edge         900 to 1,684.48  capture pair (reader A lower, reader B
                                    upper, both MX), 784.48 x 317.56 um
=================  ===============  ========================================

The 512x32 macros are 685.49 x 219.77 um, so each table pair is 519.54 um high
and its pin channel centre lies at y = 1,080, 410 um above the sclk pin. The
alignment buffer is 136.97 um high and the capture macros 118.78 um.

Every pin channel must open at both ends toward logic, because no signal can
cross a macro below Metal5 and little can cross on Metal5. The north-west pair
therefore stands 80 um off the west edge, the gap between the table pairs is
180 um, and the capture pair leaves a 197 um exit to its west. The three exits
carry 20% density blockages so that the placer leaves room for the channels'
wires. With exits of 10, 40 and 97 um, global route overflowed 4,773 times at
N = 10, and 54 times once the exits were opened (run record Routable
floorplan). The remaining overflow came from nets with pins on both sides of
a macro, which must go round it through a channel mouth. The global router
finds those detours only after some 20 rip-up rounds, so it gets 30, and
global route has no overflow since run 009 (run record First routed layout).

Placement guides are regions, not fences:

- always-on logic and the four gates within 150 um of the sclk pin
- FE-A in the low west band, FE-B in the high west band, ``nco`` between
- ``tid_viterbi`` and ``cordic`` in the centre, the add-compare-select loop as
  one compact group
- ``position_calc`` east, its output registers within about 400 um of the east
  pins and west of x = W - 340 = 1,800 where possible
- ``capture_store`` over the capture pair and ``ring_node`` in the north-east
  corner

A 10 um placement blockage surrounds each macro except at the pin channels.
The channels keep a 50% partial blockage through global placement, which leaves
room for the DOUT registers and the hold cells of the macro inputs; it is
lifted after detailed placement. Each table and alignment-buffer DOUT goes
straight into a register at the macro pin, with no logic ahead of it. The
capture read data passes a reader select ahead of its register, which may sit
up to about 500 um from the pins, because the 256x64 read leaves about 2.9 ns.
A read-data net that long needs a buffer at the pin (see `Capture pair`_).

Pins are at a 4 um pitch. On the west edge, from south to north, they are
``rc_sample_a[0..23]``, ``srst_n``, ``sclk``, ``rc_servo_gate``,
``rc_head[0..3]``, ``rc_zone[0..4]`` and ``rc_sample_b[0..23]``, with sclk at
y = H/2. The 60 pins span y = 570 to 806 um and stay below the north-west
pair's blockage edge at 810 um. On the east edge ``sv_pos[31:0]``,
``sv_pos_valid`` and ``sv_pos_consistent`` are centred on y = H/2. The 18 ring
pins, ``rclk`` and ``rrst_n`` sit on the north edge over the north-east corner.
The 20 scan pins span 76 um and fit the south gap.

Clock reach from the sclk pin, in Manhattan distance at the first planning
outline:

=================================================  ===============
sink                                               distance (um)
=================================================  ===============
north-west pair, port-B clock pins                 780 to 860
north pair, port-B clock pins                      1,610 to 1,690
north pair, east end of its pin channel            about 2,010
capture pair, clock pins                           1,760 to 1,840
alignment buffer, clock pins                       870 to 900
``position_calc`` output registers (x = 1,800)     about 1,800
=================================================  ===============

The north pair stood at first flush with the north-east corner, where its pin
channel lay 1,860 to 2,550 um from the sclk pin, beyond the reach that the
insertion limit allows (see `Insertion`_). It was moved west, and the freed
corner is meant for ``ring_node``. The flow keeps every cell within 1,990 um
of the sclk pin; the trunk reaches its farthest tap there at 2.16 ns before
padding to 2.45 ns (run record Routable floorplan), so the reach of the first
plan, 1,800 um, was lengthened. In run 015 the farthest tap arrives at 2.11 ns
before padding to 2.35 ns. The trunk would now reach the whole core, but the
keep-out stays for the placement's sake (see `Trunk budget`_).

``ring_node`` and ``u_rrst_sync`` hold only rclk flops, so the sclk reach does
not bind them, and they sit in the north-east corner beyond it, under the ring
pins. The corner runs from x = 1,641 to W and from the north pair's lower
edge (y = 733) to H, so the ring's nets to the south leave it without
crossing a macro. It is held empty by a blockage of its own through global
placement. The ring cells then move into it in the order that the placer gave
them, by rank in x and in y, which spreads their 30,000 um2 evenly at about
15%, and the blockage is removed, so that later buffers on the ring's nets can
sit beside their cells. Timing-driven global placement buffers the ring's nets
before the cells move, and those buffers stay where the placer had put the
cells, up to 1,000 um from the corner. The repair stage removes each of them
that lies outside the corner, with any buffer chained to it, and repair then
buffers the nets from the cells' places. In run 029 one of them, an
``sg13g2_buf_1`` in the middle of the core, drove 295.9 of 300 fF at sign-off
on a route of 1,230 um round the slope table. A placement region did not serve, because the placer
charged the region with the area of every blockage in the core, set its target
density to -0.05, and the region's cells never spread. A corner of only the
top 200 um overflowed global route over the slope table (run record Closure
runs).

Capture pair
------------

The two capture macros stand on the south edge at x = 900, one above the
other with the 80 um channel between them, and both are MX, so every pin row
faces north. Reader A's pins open into the channel and reader B's toward the
capture logic above the pair. Until run 019 the upper macro was R0 and both
pin rows shared the channel. The sclk reach (1,990 um from the sclk pin)
crosses that channel on a slope from x = 1,478 at its bottom to x = 1,558 at
its top, while the pin rows run to x = 1,681. The cells of reader B's eastern
pins (bits 52 to 63 of ``A_DIN`` and ``A_DOUT``) therefore had no sites below
their pins. They were placed just above the macro, 136 um north of the
pins, and their nets went round its east end. In run 019 nine of those read-data
outputs carried up to 92.94 fF against the macro's 64 fF limit, and three
write-data inputs reached 0.776 ns against 0.595 ns. Buffers that the ECO put
at the pins were legalized to the same place. Turned MX, reader B's pin row
lies at y = 317.56, where the reach extends to x = 1,676, and its cells sit
directly north of the pins. The channel then carries reader A's pins alone.
The reader select gets one input from each macro. Reader A's select sits at its
pin in the channel, so its output runs round the upper macro's west end to the
capture logic, about 900 um, and starts at a buffer beside the select (see
`Channel nets`_).

Channel nets
------------

A cell at a macro pin in a pin channel reaches logic on the far side of a
macro only round the macro's end, on 700 to 1,300 um of Metal4 and Metal5
beside the channel's other nets. Such a net is read low before detailed
routing in two ways. Placement and repair estimate it on a straight line
through the macro, so repair does not split it even when the global routes
show the load. The global-route estimate reads it at about two thirds of its
extraction, because the neighbouring wires of the bus add coupling that the
fitted layer values (see `Parasitic estimate`_) do not hold.

In run 029 each of the 64 reader A selects drove 120 to 254 fF extracted round
the upper capture macro, at 0.92 to 1.61 times the global-route estimate. The
select of ``read_data[5]``, an ``sg13g2_nor2_1``, drove 911 um (556 um on
Metal5, 218 on Metal4, 65 on Metal3, 72 on Metal2) with 197 fF extracted
against 152 fF estimated, and the path read +0.27 ns at global route and
-0.325 ns after detailed routing. The table entry registers in the north
channels drove up to 290 fF round the lower tables, which no repair split.

Detailed placement therefore gives every net from a channel to a load across
a macro, where both L-shaped paths between driver and load cross one, an
``sg13g2_buf_4`` beside its driver. Its drive and its 1.2 pF limit leave the
estimate's error a few tens of picoseconds and a small part of the limit. On
release 1.0.1's placement the rule buffers 155 nets: the 64 reader A selects,
76 table entry registers and 15 other cells. The ``read_data[5]`` path then
reads +1.714 ns at global route and +1.642 ns after detailed routing, and the
largest load on a 300 fF output at the last ECO round is 244.5 fF (run record
Channel nets and ring node buffers).

The longest read-data wire that meets the 64 fF limit at slow follows from
the extracted capacitance per micron (see `Parasitic estimate`_). With a
``sg13g2_buf_4`` input of 3.6 fF at the far end, it is (64 - 3.6) / 0.17 =
355 um on Metal2 or Metal3 at the fitted figure, and 245 um at the 90th
percentile of extracted against fitted capacitance (1.44). The flow buffers
every SRAM output whose net spans more than 150 um, well inside that.

Power grid
==========

The grid uses Metal1 rails along the standard-cell rows, Metal5 stripes and
TopMetal1 stripes that carry the block's supply pins. The Metal5 stripes cross
the macros and connect to their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins through a macro grid. TopMetal2 stays empty for the SoC, and signals use
Metal1 to Metal5. The specification's static IR-drop limit is 3% per rail
(36 mV at 1.2 V). The block is one flat level, so the whole limit applies from
its supply pins.

The SoC's TopMetal2 straps are not known yet. The drop is therefore computed
with each TopMetal1 stripe fed only at its two ends, at the north and south
edges of the die, which gives the longest path to the cells that any strap
pattern across the block can give. ``scripts/power_sources.tcl`` writes these
106 feed points into ``signoff/creek.power.toml``.

Over a macro, Metal5 between the horizontal stripes can be reached only from
the macro's east and west ends, because the macro blocks Metal1 to Metal4
below it. A global route that enters Metal5 in a gcell row across a macro's
north or south edge leaves the detailed router a wire that must cross the
outermost stripe. Run 021's detailed route and a rebuild of release 1.0 both
ended with such a short at the SLOPE table's north edge (Metal5 against the
VDD stripe at y = 972.82 to 974.82 um, ``scan_hop_34_net`` and
``offset_entry[4]``). The grid stage therefore blocks Metal5 over each macro
from its north and south edges to the second stripe inside them (6.8 to
14.0 um), which leaves the stripes and the east-west tracks between them
untouched.

Routing
=======

Signals use Metal2 to Metal5. Global route reduces Metal2 by 65%, Metal3 by
50% and Metal4 and Metal5 by 15%, which keeps the detailed router out of the
crowded lower layers. Timing is repaired on the global routes with 0.1 ns of
hold margin, since the SRAM read and write paths read up to 0.1 ns worse once
extracted, and 0.3 ns of setup margin, which adds the spread between runs of
one commit at this stage (+0.076 and -0.090 ns, see `Repeatability`_).
Slew and capacitance are repaired after the tree and on
the global routes with 25% margin (see `Parasitic estimate`_), and global
route reports the load on every macro output and the slew on every macro
input against the macros' Liberty limits. Fill cells are placed before detailed routing (no decap
cells, which break the kit's Metal1 spacing rule).

Every load on a trunk or rib net has an antenna diode beside it from the tree
on, because those nets run hundreds of microns at double width into one
buffer input. The SRAMs' nets get diodes after the last repair at global
route (``flow/global_route.tcl``): ``check_antennas`` sees an SRAM input's
gate area but not the macro's own wire on it, which takes up to 41% of the
limit (the pins' ``ANTENNAMAXAREACAR``), and in the GDS a diode or driver
protects a layer only where the metal up to that layer joins it. Every SRAM
input that a logic cell drives gets a diode in the free window of sites
nearest its pin, within 40 um, or within 120 um where the rows along the pin
edge are full (up to 96% within 40 um of the capture SRAMs' pins), and every
gate that an SRAM output drives gets one within 40 um, since a diode farther
off adds to the output's load limit. The diodes are put straight into free
sites from a map of the rows, cells and hard blockages, so legalization moves
none; a pin without a window within reach goes without, and the stage lists
both kinds in ``global_route/sram_diodes.txt``. Inputs held by a tie cell get
none, since the tie's diffusion joins them on the lowest layers. The final
GDS of each database is then checked by ``scripts/antenna_gds.sh``
(``make antenna_gds``, run by ``make signoff``): the kit's antenna deck,
edited at run time so that a diode or driver counts only from the metal that
joins it and every layer is held to the limit without diode relief, over the
whole GDS with the SRAMs' own metal and gates. Other antenna violations are repaired after detailed routing, in
a stage of its own (``flow/antenna.tcl``): diodes go in with a ratio margin of
30, and the changed nets are routed again, in rounds until none is left, three
at most, each round in a session of its own. On a routed database the router
keeps part of the old wiring, and it cut the sclk port from its net once and
left trunk nets with unvisited pins once, so every net on a block port and
every net with a non-default rule is routed afresh in each round, with the
changed nets. A router violation that the rounds leave is mended before the
stage fails: the wires of the signal nets in the router's report are dropped
and routed again, in two sessions at most, and antennas are repaired once
more after them. The antenna stage starts from the detailed route's own
report, so a violation stands until a round routes the net again.

The last violations are repaired by ``flow/eco.tcl`` on the routed database.
It reads parasitics extracted in a child session, because extraction drops
the router's patches and the router then cannot read its own pin jogs back.
It repairs slew and capacitance, setup with 0.1 ns and hold with 0.05 ns of
margin (the spread between runs after the antenna rounds), legalizes
only the new and resized cells, routes their nets again as above, repairs the
antennas that the new routes make, and reports both modes at slow and fast on
its own extraction. Router violations stop the flow there. Slew and
capacitance are repaired with a 25% margin, a clock buffer whose sink reads
over 160 ps at slow takes the next drive strength, and ``scan_mode`` is free
during the repair, so the reset ports' bypass paths meet the shift mode's
8.51 ns bound. A second round (``eco_second``) takes the setup that the first
round's new routes cost, and a last round (``flow/eco_electrical.tcl``)
repairs the ``scan_en`` tree with its case analysis lifted, buffers every
SRAM output whose net spans more than 150 um, and gives a register clock pin
still over 160 ps at slow a buffer of its own beside the register, since its
driver is then already the largest buffer (run 024,
``u_table_store.a_addr_q[0]`` behind an rclk net across the SLOPE table).
A gate that all the diode rounds leave over the antenna ratio is resized by
``flow/antenna_fix.tcl`` after the last round: a buffer or inverter takes the
smallest larger size whose gate area brings the ratio under 85% of the limit,
is legalized with every other cell locked, and its nets are routed again as
above. The stage fails on any antenna net or router violation left. In run
034 the router joined the diodes of one trunk net to its Metal3 run only
through a Metal4 hop, so they protected nothing at Metal3, and
``pad_tap_be_13_0/A`` (``sg13g2_buf_2``) stayed at 238 of 200 through every
round. Timing in the flow
uses the sign-off corners: the nominal extraction with capacitance 12% up at
slow and 12% down at fast.

Parasitic estimate
------------------

Until run 019 the global-route estimate used the kit's layer RC. In run 016,
setup read 0.40 ns worse after detailed routing than at global route, and the
ECO had to repair 60 capacitance and 7 slew violations. We compared the
estimate with the sign-off extraction at slow on the same placement
(``scripts/rc_compare.tcl`` routes a routed database again globally and writes
the estimate as SPEF, ``scripts/rc_compare.py`` compares the two net by net):

====================  =======  =====================================
estimated net (fF)    nets     extracted / kit estimate, median (p90)
====================  =======  =====================================
5 to 20               14,747   0.77 (1.08)
20 to 50              3,346    0.92 (1.50)
50 to 100             843      1.15 (2.08)
100 to 200            761      1.40 (1.95)
200 and more          54       1.19 (1.61)
====================  =======  =====================================

Short nets were estimated high and long ones low. A least-squares fit of each
net's extracted capacitance over its global-route length per layer (9,727
nets over 50 um) gives the cause:

=========  ===============  ==============  =====
layer      kit (fF/um)      fit at slow     ratio
=========  ===============  ==============  =====
Metal2     0.169            0.173           1.02
Metal3     0.183            0.163           0.89
Metal4     0.166            0.142           0.86
Metal5     0.086            0.161           1.88
=========  ===============  ==============  =====

Long nets run mostly on Metal5, whose kit value is about half the extracted
one. From the tree on, the estimate uses the fitted values at slow and 0.88/1.12
of them at fast, as the extraction corners do (``estimate_rc`` in the flow
settings). Placement keeps the kit's wire RC, since its estimate has no
layers. The fit's residual (extracted over fitted) has a median of 1.12 and a
90th percentile of 1.44, so slew and capacitance are repaired with 25% margin
after the tree and on the global routes, and the ECO keeps its own 25%.
In run 021 nets over 100 fF were extracted at a median of 1.32 times their
estimate, mostly long Metal5 routes, and a fit on that run's own
routes differed from the first by up to 40% per layer, so the margin does not
yet cover long nets (run record Closing run, second part).

A uniform scale of the kit's values by 1.30 at slow, which matched the sum of
the capacitance, did not serve. It overstated the many short nets, read setup
at -1.35 ns on global route where the extraction had +0.14 ns, and with it
the placement and tree repairs added about 470 more buffers, which
overflowed the north pair's channel mouth at global route (trials 020b and
020c in the run record Closing run, second part).

Repeatability
-------------

A rebuild of release 1.0 from its commit, at eight threads on another
machine, gave the same synthesis, floorplan, scan, grid, placement and repair
databases byte for byte as run 021, and a different one from the clock tree
on. Its global route read -0.090 ns of setup at slow where run 021 read
+0.076 ns, its antenna stage -0.620 ns where run 021 read -0.408 ns, and it
stopped on a router violation that run 021 did not have.

Two runs of the tree stage on run 021's placed database, side by side at
eight threads on one machine, gave logs that agree line by line and
databases of equal size that differ in 65 bytes. Written out as DEF, they
differ only in the names of three trunk antenna diodes. The tree script
collected the trunk nets as database handles and ordered them with
``lsort -unique`` before naming a diode at each load. A handle's text holds
its memory address, which changes from run to run, so the diodes were made
and named in a different order. The global router, the repair and the
detailed router take cells in the order the database holds them, and so made
different choices from there on. The script now keeps the trunk nets by name in the order they are
built. No other flow script sorts handles (the scripts were searched for
``lsort``, ``dict`` and ``array`` keys on handles).

With the fix, two runs of one commit from empty build folders at eight
threads gave equal databases at every stage to global route (run record
Repeatable closing run). The closing run of releases 1.0.1 and 1.1 (run 029)
then gave run 024's databases byte for byte at every stage from synthesis to
the second ECO round, and run 025's at the last ECO round and the final
stage, so detailed routing, the antenna rounds and the ECO rounds repeat as
well. The release 1.1 ECO's route stage is the one exception seen: its
database differs as a file from run to run, while the DEF written from it,
its timing and its reports are equal, since the router fills the database's
wire tables in thread order. ``make stage_hashes`` therefore lists each
database by its file and by its DEF. The thread count is part of the result: the same tree
stage at one thread legalizes the tree differently, so the flow pins
``THREADS`` at eight.

The two runs above show how far a small change can move the result: 0.17 ns
at global route and 0.21 ns after the antenna rounds. The setup margins of
the global-route repair (0.3 ns) and of the ECO rounds (0.1 ns) are taken
from that spread, so that a round that starts from the worse figure still
closes.

Scan
====

Flops are replaced by scan flops before placement. We use eight sclk chains and
one rclk chain (``scan_in[8]`` and ``scan_out[8]``), balanced in length and
stitched by placement. No chain crosses between sclk and rclk, and no chain
ends on a synchronizer's first stage. The gated branches are all open in
shift, since ``scan_en`` drives ``SCE`` of each clock gate, and ``scan_mode``
bypasses both reset synchronizers so that the resets come straight from the
pins. Shift runs at 25 MHz on both clock ports. ``scan_out`` is tied low in
the RTL, and the chains replace the ties.

The chains are stitched by ``flow/scan_stitch.tcl`` right after global
placement. The 2,236 sclk flops are cut into eight groups of equal count
across the longer side of each box, and each group is walked in serpentine
order and shortened by 2-opt, which gives chains of 279 and 280 flops. The
333 rclk flops form chain 8. A synchronizer's first stage is always followed
by its second stage, and the flop that ends a chain has a real reset, so
``scan_out`` stays low in reset as the tie did. The scan wiring adds about
77 mm. A hop longer than 100 um gets a ``sg13g2_buf_1`` beside the launching
flop, so that its Q never carries a long scan wire in functional mode: one hop
from a position register below the slope table into the pin channel had to
run round the macro, and its 281 fF cost 0.68 ns of setup at slow in run 013.
``scan_en`` and ``scan_mode`` are constant under case analysis in both
modes, so timing repair lifts that while it buffers them.

Spare cells
===========

From release 1.2 the base layers carry clusters of spare gates, so that a
later logic change can be made in metal alone. Release 1.2.1 makes release
1.1's change that way (see `Metal-only change`_).

Each cluster holds 19 cells, about 167 um2: two ``sg13g2_inv_1``, two
``nand2_1``, two ``nor2_1``, ``nand3_1``, ``nor3_1``, ``and2_1``, ``or2_1``,
``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_4``, two
``antennanp``, one ``tielo`` and one ``tiehi``. That covers every gate type of
release 1.1's change. A cluster holds no flop. A tied register clock is an
unclocked pin to the timing checks and a flop without scan to the stitcher,
and a flop put to use would need a tree leaf, a reset and a scan enable, so a
change that needs a register is not metal-only in this release.

``flow/spares.tcl`` runs after global placement and before the chains are
stitched. It places the clusters on a half-pitch lattice of 110 um (a pitch of
220 um) over the core, with its points on odd indices. A cluster may shift up
to a quarter pitch from its point to clear a keep-out by 10 um, and a point
with no room is dropped. Keep-outs are the macros with their 10 um halos, the
hard blockages (halos and the area beyond the sclk reach), the pin channels
and their exits (every partial blockage and every ``pins`` guide) and the
150 um around the ``sclk`` pin. Two clusters are placed by query next to the
logic most likely to change: one within 20 um of ``consistent_q`` and one
beside the ring node's read-mux gates that drive ``tab_wdata[8]`` and
``[9]``. A guide region left empty gets one cluster of its own. The step
creates the cells, ties every input to the cluster's own ``tielo`` or
``tiehi`` (first inputs low, the others high), connects the supplies itself
and only then sets dont_touch on the cells and on both tie nets, because a
dont_touch cell gets no supply from a later global connect. Outputs stay
unconnected. Cells are named ``spare_<column>_<row>_<type>_<k>`` after the
lattice point, and the step keeps the list of clusters as a block property.
Every later stage checks before it writes its database that each spare is
present, placed, supplied, on its ties and unloaded.

The figures below are trial 030's spare step, which later runs repeat
because the stages before it are unchanged.

==========================================  ==============================
figure                                      value
==========================================  ==============================
lattice points at a 220 um pitch            54 (9 columns, 6 rows)
grid clusters clear of the keep-outs        30
clusters placed by query                    2 (``consistent_q``, read mux)
cluster for an empty guide (NCO)            1
clusters in all                             33
spare cells                                 627
spare area                                  5,508.5 um2
share of the cell area at global placement  1.24% of 443,886 um2
utilization                                 +0.22 points
farthest point from a cluster               181 um
==========================================  ==============================

On an open grid the farthest point lies pitch / sqrt(2) = 156 um from a
cluster. The floorplan check holds every sampled point outside the keep-outs
to 0.75 * sqrt(2) * pitch + 20 = 253 um from a spare of each type, which
allows the quarter-pitch shift and 20 um of legalization. On a changed
database the unused spares are held to pitch * (1 + sqrt(2) / 4) + 20 =
318 um, since a change can take a cluster's only cell of a type and leave the
next lattice point a pitch away. The pin channels and their exits hold no
cluster and are reported without a bound.

The pitch was chosen against the load that a change puts on a timed net. A
spare 220 um from its target adds about 35 fF of wire, some 0.17 ns on the
merged-position path at 5 ps per fF, which is why the two likeliest changes
get clusters of their own. Release 1.2.1's patch, timed on trial 030's
database before the grid was fixed, took the nor3 and the and2 from the
cluster beside ``consistent_q`` at 17 and 21 um, the clamp selects gained 13
to 16 fF each, and the worst ``merged_q`` path moved from +0.302 to +0.300 ns.

Metal-only change
-----------------

Release 1.2.1 starts from release 1.2's final database. ``eco/patch.tcl``
finds the clamp selects and the ID's read-mux gates by their function, since
synthesis shapes them differently from one netlist to the next, then takes
each new gate from the nearest cluster that holds an unused one of its type.
It clears dont_touch on the spare, moves its inputs off the ties and
connects it. A clamp select may clamp at either level, and one that clamps
low reaches the NOR through a spare inverter. In the ID's read mux, bit 1's
value beside the register read select takes an or2 with the address-0
decode, and the value that the address-0 term forces in bit 0 is masked by an
and2 with the inverted decode, so no start cell is cut. No cell is added,
moved or removed, and the fill stays. The route stage
drops the changed nets and the tie nets of the used spares together with the
port nets and the trunk's rule nets, because with only the changed nets
dropped the router left 1,270 spacing violations (ECO trial 022). Antenna
repair may only connect an unused spare diode. The sign-off configuration of
release 1.2.1 freezes ports, pins, pin order, outline, placement, base layers
and clock tree, with goals of 0 cells added, 0 moved, 21 cycles of latency
and at most 50 nets rerouted (31 in trial 030, 49 in a test with one spare
diode taken).

Budgets
=======

The figures below are the plan's until the flow measures them.

Insertion
---------

The specification's limit is 2.7 ns to every sclk flop and macro pin at slow
with OCV. The far east sinks at about 1,800 um reach about 2.45 ns, or
2.57 ns with the 5% late derate, which leaves 0.13 ns. Sinks beside the gates
arrive at about 1.67 ns before padding, so the trunk adds roughly 0.45 ns per
mm. The limit allows at most 2.7 / 1.05 = 2.57 ns before derate, which the
trunk reaches at about 2,070 um. The first plan kept all sclk sinks within
about 1,800 um so that the 0.13 ns covers the spread of the local trees. The
built trunk is faster than this estimate (2.16 ns unpadded at 1,980 um), so
the flow now allows 2,000 um (see `Floorplan`_). The
north-east table position at up to 2,550 um would have reached about 2.8 ns,
or 2.9 ns with derate.

Skew
----

The specification's limit is 0.6 ns over all sclk sinks across regions.
Padding only the always-on branch left 2.45 - 1.67 = 0.78 ns, so all five
branches are padded to the one target. The west and east port registers must
then arrive within 300 ps of their mean, which leaves the rest of the 0.6 ns
for the derates along the long trunks. The port budgets are counted from the
mean clock arrival at the port registers (``at_mean_arrival`` in the SDC), so
the insertion itself takes nothing from the input or output budgets.

Macro clock pins
----------------

The macro taps are padded to 2.15 ns at slow, 0.2 ns short of the flops'
target of 2.35 ns. This skew is intended. The 512x32 read takes 6.56 ns from
the clock at slow, or 6.89 ns with the late derate, and the period less the
setup uncertainty leaves 8.25 ns, so about 0.9 ns remains for the wire and the
setup of the DOUT register. Clocking the macro 0.2 ns early gives that path
0.2 ns more. The paths into the macro lose the same 0.2 ns of setup, out of
about 5 ns of slack on the address and more on the data, and gain 0.2 ns of
hold against the macro's input hold of up to 1.03 ns at slow, which saves
delay cells. The early macro pins count into the 0.6 ns skew over all sclk
sinks. ``scripts/clock_report.tcl`` lists every macro clock pin apart from the
flops, with its region and its late and early arrival.

Gate arrival
------------

Each gate must be clocked within 1.0 ns of the sclk pin. The gates sit at the
root, within 150 um of the pin, because everything after them stops in idle.
They are clocked at about 0.4 ns, a margin of 0.6 ns.

Latency
-------

The specification's limit is 24 cycles from the last burst sample at the west
pins to ``sv_pos_valid`` at the east pins. The pipeline gives E + 21 at the
chosen N = 10 and E + 23 at N = 14 (see `Pipeline and latency`_), margins of
three and one cycles, and the testbench measures E + 21 at N = 10. These figures
rest on two CORDIC iterations closing in one cycle at slow.

Utilization and outline
-----------------------

Utilization is standard-cell area (scan included) plus macro area over core
area, 52% at the start. The seven macros take 885,229 um2:

===================================  ================  =====  ===========
macro                                size (um)         count  area (um2)
===================================  ================  =====  ===========
``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77   4      602,601
``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97   1      96,267
``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78   2      186,361
===================================  ================  =====  ===========

The core area is ``(A_cells + 885,229) / 0.52`` with ``A_cells`` the
synthesized cell area without buffers plus 12% for scan, and
``H = sqrt(area / 1.6)``, ``W = 1.6 * H``. The planning estimate of 0.6 mm2 of
cells gave 2,140 x 1,340 um. At RTL freeze ``A_cells`` is 387,836 um2, or
434,376 um2 with the scan allowance, so the core takes 2,537,700 um2, and
``W`` = 2,015.0 and ``H`` = 1,259.4 um. ``W`` is rounded up to the 0.48 um
site (2,015.04 um) and ``H`` to the 3.78 um row (1,262.52 um, 334 rows), for
51.9%. A margin of 10.08 um (21 sites) on the east and west sides and
11.34 um (three rows) on the north and south gives a die of 2,035.20 x
1,285.20 um, or 2,615,639 um2. These numbers are fixed in the flow's settings,
so no synthesis setting moves the outline, and the floorplan check holds the
placed logic without buffers to 52% within three points.

Idle-to-load power
------------------

Cell power with the servo gate low must be 15% or less of the power with
back-to-back wedges. With the gate low only the always-on branch (under 300
flops), the root and gates, the ring node at 25 MHz and leakage remain. Keeping
FE-A awake to fill the alignment buffer was rejected for this reason, since
the 256x32 writes alone cost about 3.9 mW. The ratio is measured from the
testbench's sustained workload, which also gives the activity for power.

Port and macro timing
---------------------

- Read-channel inputs have 3.8 ns of input delay from the mean clock arrival
  at the west port registers. That leaves 8.51 - 3.8 - 0.26 = 4.45 ns for the
  route from the west pins and the register setup. With a minimum input delay
  of 0 ns, hold at those registers is set by their spread around the mean and
  the 50 ps hold uncertainty, not by the insertion.
- Position outputs have 3.4 ns of output delay from the mean clock arrival at
  the east port registers, which leaves 8.51 - 3.4 - 0.26 = 4.85 ns for
  clock-to-output and the 340 to 400 um route to the east pins.
- The 512x32 read (6.56 ns clock-to-output at slow) leaves about 0.9 ns to
  its DOUT register, and the 256x32 and 256x64 reads (5.3 ns) about 2.9 ns.
- SRAM input hold at slow is up to 0.85 ns (ADDR) and 1.03 ns (DIN) against
  0.47 ns of clock-to-output, so about 400 macro inputs get hold delay cells.
- Gate enables keep about 5 ns of setup slack (see `Gate-enable path`_).
- Ring ports have 20 ns of input and output delay in the 40 ns rclk period.
