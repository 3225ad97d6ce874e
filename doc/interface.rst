===================
Creek-PSD interface
===================

.. sectnum::

Creek-PSD connects to the read channel on its west edge, to the servo
controller on its east edge, to the register ring on its north edge and to
test on its south edge. The read channel and servo controller ports are
synchronous to ``sclk`` (117.5 MHz) and the ring ports to ``rclk`` (25 MHz),
which is asynchronous to sclk. Cycle numbers, windows and the arithmetic
behind each result are defined in *Creek-PSD specification*. Here we give what
is seen at the ports and registers.

We describe release 1.1. Releases 1.0 and 1.0.1 differ from it only in the
consistency flag of a clamped position and in the ``ID`` register, and both
differences are given where they apply.

Ports
=====

Clocks and resets
-----------------

==========  ===  =====  =================================================
port        dir  width  description
==========  ===  =====  =================================================
``sclk``    in   1      sample clock, 8.51 ns, entering mid-west
``srst_n``  in   1      sclk-side reset, active low, asynchronous assert
``rclk``    in   1      ring clock, 40 ns, entering north
``rrst_n``  in   1      ring-side reset, active low, asynchronous assert
==========  ===  =====  =================================================

Each reset is released through a two-flop synchronizer in its domain.

Read channel (west)
-------------------

=================  ===  =====  ==============================================
port               dir  width  description
=================  ===  =====  ==============================================
``rc_sample_a``    in   24     reader A, four samples, sample 0 (earliest) in
                               bits 5:0, each 6-bit two's complement
``rc_sample_b``    in   24     reader B, same format
``rc_servo_gate``  in   1      servo gate
``rc_head``        in   4      head number, taken in the cycle of the gate
                               rise (cycle 0)
``rc_zone``        in   5      zone number, taken in cycle 0
=================  ===  =====  ==============================================

Inputs have 3.8 ns of input delay, counted from the mean clock arrival at the
port registers. Samples outside a wedge's windows are not used.

Servo controller (east)
-----------------------

=====================  ===  =====  ==========================================
port                   dir  width  description
=====================  ===  =====  ==========================================
``sv_pos``             out  32     position, unsigned Q20.12 tracks
``sv_pos_valid``       out  1      one-cycle pulse per completed wedge
``sv_pos_consistent``  out  1      readers agree within ``CONS_LIMIT``
=====================  ===  =====  ==========================================

Outputs have 3.4 ns of output delay, counted from the mean clock arrival at
the port registers. All three are registers.

Ring (north)
------------

===================  ===  =====  ============================================
port                 dir  width  description
===================  ===  =====  ============================================
``ring_in_data``     in   8      frame bytes in
``ring_in_valid``    in   1      byte on ``ring_in_data`` is valid
``ring_out_data``    out  8      frame bytes out
``ring_out_valid``   out  1      byte on ``ring_out_data`` is valid
===================  ===  =====  ============================================

Ring ports have 20 ns of input and output delay against rclk.

Test (south)
------------

=============  ===  =====  ==================================================
port           dir  width  description
=============  ===  =====  ==================================================
``scan_en``    in   1      shift enable, opens all clock gates
``scan_mode``  in   1      test mode, bypasses both reset synchronizers
``scan_in``    in   9      chains 0 to 7 on sclk, chain 8 on rclk
``scan_out``   out  9      chain outputs, tied low in the RTL until stitched
=============  ===  =====  ==================================================

In functional use ``scan_en`` and ``scan_mode`` are held low. Shift runs at
25 MHz on both clock ports.

Servo operation
===============

A wedge starts at a rise of ``rc_servo_gate`` (low in cycle n - 1, high in
cycle n, which becomes cycle 0) while servo is enabled and the configuration
copy is confirmed. The gate must stay high until cycle E, the cycle in which
reader B's last field-2 sample is on the pins. ``sv_pos_valid`` is then high
for one cycle in cycle E + 16 + NS, with NS = ceil(N/2) and
N = ``CORDIC_ITERATIONS``.
That is E + 21 at the chosen N of 10 and at most E + 23. ``sv_pos`` and
``sv_pos_consistent`` change only in that cycle and hold until the next pulse.
The next wedge can start in cycle E + 4, with the gate low in at least one
cycle before, and positions then follow at the wedge rate.

Gate events other than a clean wedge:

- A rise while servo is disabled, or before the configuration copy is
  confirmed, is ignored and not counted, also inside an open wedge.
- A rise while a wedge is open (cycle 0 to E + 3) is ignored and increments
  ``COUNT_RISE_IGNORED``. The gate must fall and rise again to start a wedge.
  For example, a gate that drops in cycle E + 1 and is high again in E + 2 is
  counted and starts nothing, and the next wedge needs another fall and rise.
- A gate that is low in any cycle from 1 to E aborts the wedge at the first
  such cycle f. There is no ``sv_pos_valid`` and no capture write, and
  ``COUNT_ABORT`` is incremented. The wedge stays open until f + 3, so a rise
  in f + 1 to f + 3 is ignored and counted, and a rise in f + 4 or later
  starts a new wedge.

Position word
-------------

``sv_pos`` is an unsigned Q20.12 track number. Bits 31:12 are whole tracks and
bits 11:0 are 1/4096 track. The two readers' offset-corrected positions V_A
and V_B (signed, in 1/4096 track) are averaged with rounding up at a half,
``M = floor((V_A + V_B + 1) / 2)``, and ``sv_pos`` is M saturated to
[0, 0xFFFF_FFFF]. ``sv_pos_consistent`` is 1 when ``|V_A - V_B|`` is at most
``CONS_LIMIT``.

At the ends of the track range:

- The unwrap places each reader within half a chevron period (``2^(K-1)``
  tracks) of the decoded track, and the track number is not wrapped. Near
  track 0 a reader can therefore lie below zero.
- A merged position below 0, for example at track 0 with the head slightly
  below it or with a negative ``OFFSET``, gives ``sv_pos`` = 0.
- A merged position of 2^32 or more gives ``sv_pos`` = 0xFFFF_FFFF. With 20
  track-ID bits this is reachable at the top track with a positive offset.
- In releases 1.0 and 1.0.1, ``sv_pos_consistent`` is computed from the
  unsaturated V_A and V_B alone, so a saturated position can still be flagged
  consistent.

From release 1.1 on, a position whose merged value was clamped always has
``sv_pos_consistent`` = 0, whatever ``|V_A - V_B|`` is. A merged value of
exactly 0 or exactly 0xFFFF_FFFF is not clamped and keeps the limit rule.
``COUNT_INCONSISTENT`` counts the pulses with ``sv_pos_consistent`` = 0 and
therefore includes clamped positions. Latency, the valid pulse and the hold of
``sv_pos`` and the flag are the same in every release.

==========================  ==============  ==============================  ==============================
merged value M              ``sv_pos``      ``sv_pos_consistent``, 1.0      ``sv_pos_consistent``, 1.1
                                            and 1.0.1
==========================  ==============  ==============================  ==============================
M < 0                       0               ``|V_A - V_B| <= CONS_LIMIT``   0
0 <= M <= 0xFFFF_FFFF       M               ``|V_A - V_B| <= CONS_LIMIT``   ``|V_A - V_B| <= CONS_LIMIT``
M >= 2^32                   0xFFFF_FFFF     ``|V_A - V_B| <= CONS_LIMIT``   0
==========================  ==============  ==============================  ==============================

Ring
====

The block is one node of an 8-bit daisy-chained ring. A frame is eight bytes
on eight consecutive rclk cycles with ``ring_in_valid`` high.

======  ==================================================================
byte    content
======  ==================================================================
0       bit 7 = 1 (start), bits 6:4 ``HOP``, bit 3 ``DONE`` (0 in a
        request), bit 2 ``ERROR`` (0 in a request), bits 1:0 ``OP``
        (1 write, 2 read)
1       address bits 15:8
2       address bits 7:0
3 to 6  data bits 31:24, 23:16, 15:8, 7:0
7       check, the xor of bytes 0 to 6
======  ==================================================================

Forwarding and execution
------------------------

- A frame with ``DONE`` = 1 is another node's response and is forwarded
  unchanged.
- A frame with ``DONE`` = 0 and ``HOP`` not 0 is forwarded unchanged except
  for ``HOP`` - 1 and a new check byte.
- A frame with ``DONE`` = 0 and ``HOP`` = 0 is a request for this node. It is
  executed, and the node sends a response once the access has completed. The
  ``ERROR`` bit of a request is ignored. The response keeps bytes 1 and 2 and
  the ``OP`` bits, has ``HOP`` = 0 and ``DONE`` = 1, has ``ERROR`` set when the access was refused
  or failed, carries the read data in bytes 3 to 6 and has a new check byte.
  Every write response echoes the written data, refused or not.
- Output frames are eight bytes with ``ring_out_valid`` high on eight
  consecutive cycles.
- The node takes one frame at a time. A first byte that arrives while the node
  is still executing or sending is discarded with the rest of its frame, and
  ``OVERRUN`` is set. A byte that arrives while the node is busy sets
  ``OVERRUN`` alone, whatever its content. The receiver then waits for
  ``ring_in_valid`` to be low, as after a malformed frame. A new frame is therefore taken only after the
  previous output frame has been sent.

The first output byte follows the check byte of the input frame after a fixed
number of rclk cycles:

=====================================  ================
frame                                  rclk cycles
=====================================  ================
forwarded                              1
register read or write                 2
access refused at once (a refused      2
table write, a write to the capture
space, a capture read while
``SCLK_RESET`` = 1)
table write                            5
table read                             6
capture read                           6 to 7
=====================================  ================

The range of a capture read comes from its crossings to sclk and back. Waking
the capture region and yielding to a capture write each add one sclk cycle,
which stays within that range. The range also holds for the first capture read
after an sclk reset, from the rclk cycle in which ``SCLK_RESET`` falls, and
also when the reset fell while an earlier capture read was being acknowledged.

Malformed frames
----------------

A frame is malformed when ``ring_in_valid`` falls before its eighth byte, when
its first byte has bit 7 clear, when ``OP`` is 0 or 3, or when the check byte
is wrong. It is discarded, neither executed nor forwarded, and
``FRAME_ERROR`` is set. The receiver then waits for ``ring_in_valid`` to be
low in at least one cycle before it takes a new first byte. A sender recovers
the node from any malformed frame by dropping ``ring_in_valid`` for one cycle.

Register map
------------

Addresses are 16 bits, one address per 32-bit word.

=============================  ======================  ======  ===============
address                        name                    access  content
=============================  ======================  ======  ===============
0x0000                         ``ID``                  ro      0x4352_4B02
                                                               (1.1),
                                                               0x4352_4B01
                                                               (1.0, 1.0.1)
0x0001                         ``CONTROL``             rw      see below
0x0002                         ``STATUS``              ro/w1c  see below
0x0003                         ``TID_WINDOW``          rw*     7:0 TID_START,
                                                               12:8 TID_LEN,
                                                               21:16
                                                               TID_LEVEL
0x0004                         ``FIELD_WINDOW``        rw*     8:0 F1_START,
                                                               24:16 F2_START
0x0005                         ``FIELD_CONFIG``        rw*     6:0 FIELD_LEN,
                                                               10:8
                                                               CHEVRON_K,
                                                               31:16
                                                               CONS_LIMIT
0x0006                         ``COUNT_POS``           ro      15:0
0x0007                         ``COUNT_ABORT``         ro      15:0
0x0008                         ``COUNT_RISE_IGNORED``  ro      15:0
0x0009                         ``COUNT_INCONSISTENT``  ro      15:0
0x1000 + 0x200*t + {head,      table t                 rw*     table entry
zone}
0x2000 + 0x200*r + 2*w + h     capture                 ro      reader r, word
                                                               w, half h
=============================  ======================  ======  ===============

The low byte of ``ID`` is the design revision.

In the table space (0x1000 to 0x17FF) the table number t is address bits 10:9
and the entry ``{head, zone}`` bits 8:0. In the capture space (0x2000 to
0x23FF) the reader r (0 for A, 1 for B) is address bit 9, the word w bits 8:1
and the half h bit 0.

``rw*`` registers and table entries can be written only when ``SERVO_EN`` = 0
and either ``SERVO_IDLE`` = 1 or ``SCLK_RESET`` = 1. Other writes to them are
refused (see `Requests that meet`_). Field rules for the window registers are
given in *Creek-PSD specification*, section 3 (Wedge format). Unlisted bits
read 0 and ignore writes. All ring registers are cleared by ``rrst_n``.

Any other address reads 0 and ignores a write, and the response has ``ERROR``
with ``ADDRESS_ERROR`` set. A write to a read-only address is ignored, with
``ERROR`` in the response and ``ADDRESS_ERROR`` set.

====  ================  =====================================================
bit   ``CONTROL``       meaning
====  ================  =====================================================
0     ``SERVO_EN``      servo enable
1     ``CAPTURE_ARM``   write 1 to start a capture, reads 1 while pending
2     ``STATUS_CLEAR``  write 1 to clear the four counters, reads 1 while
                        pending
====  ================  =====================================================

A register write takes effect at the rclk edge after the one that takes its
check byte, the edge at which its response starts. A ``CONTROL`` write also
sets ``SERVO_EN`` from its bit 0, and writing 0 to bit 1 or 2 has no effect.
Commands are posted. The response is sent once the
register is written, the command bit reads 1 while the command is pending, and
a second write of the same bit while it is pending merges into one command,
except in the last rclk cycle before the bit falls.
``STATUS_CLEAR`` clears only the four counters, not the sticky bits or the
capture state.

The request rises at the rclk edge after the write, and with no wedge open the
command acts at the third sclk edge after that. A command bit reads 0 from the
third rclk edge after the sclk edge at which the command acts, so a ``CONTROL`` read whose check byte is taken at the first
or second of those edges still shows it at 1. A second write of the bit merges
only when its check byte is taken at the first of those edges or earlier. From
the second edge on it starts a new command, which acts once the first
handshake has completed. Its request rises at the sixth rclk edge after the
sclk edge at which the first command acted, or at the rclk edge after its own
write if that is later. A command that waited for an open wedge acts at the
sclk edge that ends cycle E + 5 (f + 5 after an abort). That is one cycle
after the pins' cycle E + 4 named in `Requests that meet`_, because the block
registers its inputs.

A write of ``SERVO_EN`` = 1 while a window field breaks its rule is refused.
``SERVO_EN`` keeps its value, ``CONFIG_ERROR`` is set and the response has
``ERROR``. Command bits in the same write are still issued.

====  ===================  ==================================================
bit   ``STATUS``           meaning
====  ===================  ==================================================
0     ``SERVO_IDLE``       synchronized enable is 0 and no wedge is in
                           flight, also 1 while sclk is in reset
1     ``SCLK_RESET``       sclk side in reset, synchronized into rclk
2     ``CAPTURE_BUSY``     capture running
3     ``CAPTURE_DONE``     256 words captured since the last arm
8     ``WRITE_REFUSED``    sticky, a table or window write was refused
9     ``FRAME_ERROR``      sticky, a malformed frame was discarded
10    ``OVERRUN``          sticky, a frame arrived while the node was busy
11    ``COMMAND_ERROR``    sticky, a command or capture read ended in reset
12    ``CONFIG_ERROR``     sticky, ``SERVO_EN`` = 1 was refused
13    ``ADDRESS_ERROR``    sticky, unmapped address or write to read-only
====  ===================  ==================================================

Sticky bits are cleared by writing 1, and a 0 leaves them as they are. The
counters are 16 bits and saturate at 0xFFFF. They read the last snapshot taken
from the sclk side, which the ring node refreshes every 6 rclk cycles. A count
is made at the sclk edge that ends the cycle of its event, for ``COUNT_POS``
the cycle in which ``sv_pos_valid`` is high, and for ``COUNT_ABORT`` and
``COUNT_RISE_IGNORED`` the cycle after the fall or rise at the pins, because
the block registers its inputs. It shows in every counter read
whose check byte is taken at the ninth rclk edge after that sclk edge or
later, and never in one whose check byte is taken at the first or second.

Table entries
-------------

The four tables are addressed by ``{head[3:0], zone[4:0]}``, which is
``head * 32 + zone``, and are read by the block once per wedge.

=====  ======  ===============  =============================================
t      table   addresses        entry format
=====  ======  ===============  =============================================
0      SLOPE   0x1000..0x11FF   15:0 reciprocal slope, unsigned, value / 2^14
                                (1.0 = 0x4000), 31:16 ignored
1      OFFSET  0x1200..0x13FF   31:0 signed offset in 1/4096 track
2      NCO     0x1400..0x15FF   15:0 ``STEP``, phase step per sample in
                                2^-16 turn, 31:16 ``OFFSET_A``, phase offset
                                of correlator A in 2^-16 turn
3      ALIGN   0x1600..0x17FF   9:0 ``S_INT``, integer separation in samples
                                (over 1000 is taken as 1000), 13:10 ``S_FRAC``
                                in 1/16 sample, 31:14 ignored
=====  ======  ===============  =============================================

Firmware computes the phase offset of correlator A as::

    OFFSET_A = floor((STEP * S_FRAC + 8) / 16) mod 2^16

which advances reader A's phase by the fraction of a sample that it leads. The
block does not derive it. Ignored bits are stored and read back as written.

Capture
-------

``CAPTURE_ARM`` starts a capture at word 0, with ``CAPTURE_BUSY`` = 1 and
``CAPTURE_DONE`` = 0. Each completed wedge then writes one 64-bit word per
reader at the current word and advances it. After word 255,
``CAPTURE_BUSY`` = 0 and ``CAPTURE_DONE`` = 1. A new arm restarts at word 0.
Aborted wedges write nothing and do not advance the word.

=======  =========================================
bits     content
=======  =========================================
15:0     I1, field 1 in-phase
31:16    Q1, field 1 quadrature
47:32    I2, field 2 in-phase
63:48    Q2, field 2 quadrature
=======  =========================================

Each value is the field accumulator (22-bit signed) rounded and saturated,
``v = (ACC + 8) >>> 4`` limited to [-32768, 32767]. This rounds to the
nearest value with halves rounded up, so ``ACC`` = 8 gives 1 and ``ACC`` = -8
gives 0. A field that sums to 524,280 or more reads 32767, and one below
-524,296 reads -32768.

A ring read at ``0x2000 + 0x200*r + 2*w + h`` returns bits 31:0 (h = 0) or
63:32 (h = 1) of reader r's word w. Each half is a separate read of the
macro. Words not written since power-up read undefined values. A capture read
that ends with ``ERROR`` (see `sclk reset alone`_) returns 0.

Requests that meet
==================

The outcomes below hold in whatever order the requests arrive. A cycle is an
sclk cycle of the wedge, numbered at the pins, unless rclk is named.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - table or window-register write while ``SERVO_EN`` = 1, or while
       ``SERVO_IDLE`` = 0 and ``SCLK_RESET`` = 0
     - Refused, with no effect. The response has ``ERROR`` and echoes the
       data, and ``WRITE_REFUSED`` is set. With ``SERVO_EN`` = 0 the same write
       is accepted while ``SERVO_IDLE`` = 1 or ``SCLK_RESET`` = 1.
   * - ``SERVO_EN`` written 0 while wedges are in flight
     - The wedges in flight finish and return their positions. Later rises are
       ignored and not counted, including a rise inside the open wedge once
       the sclk side sees the enable low. The sclk side's idle level rises
       at edge E + 17 + NS of the last wedge (f + 17 + NS after an abort), as
       the back end's enable falls, or at the end of the first cycle in which
       it sees the enable low if that is later, and ``SERVO_IDLE`` follows it
       with the lag of the other status levels. Table writes are accepted from
       then on.
   * - ``SERVO_EN`` written 1
     - The sclk side first sees the enable in a cycle k, 2 to 3 sclk cycles
       after the rclk edge that writes it. With the back end asleep it copies
       the window configuration at edge k + 1 and confirms the copy at edge
       k + 5 if the enable is still high. A rise at the pins in cycle k + 4 or
       later can start a wedge, and an earlier rise is ignored and not
       counted. If an earlier wedge still drains, the copy waits until the back
       end is asleep, and k is then cycle E + 17 + NS of the last wedge
       (f + 17 + NS after an abort) if that is later. The copy is held while
       enabled.
   * - ``SERVO_EN`` = 1 written while a window field breaks its rule
     - ``SERVO_EN`` keeps its value, ``CONFIG_ERROR`` is set and the response
       has ``ERROR``. ``CAPTURE_ARM`` and ``STATUS_CLEAR`` bits in the same
       write are still issued.
   * - ring table read against the wedge lookup, same entry
     - Both read the stored entry. A table write never meets a lookup, because
       writes need ``SERVO_EN`` = 0, and the sclk side then takes no copy and
       starts no wedge until ``SERVO_EN`` is written 1.
   * - ring capture read against the wedge's capture write, same macro
     - The write wins and the read completes one sclk cycle later. On the same
       word the read returns the new word.
   * - capture read while servo is disabled or the capture region sleeps
     - The pending read wakes the capture region and keeps it awake until the
       read data is registered. The read completes normally.
   * - the two halves of one capture word read while a capture runs
     - A wedge write can fall between the two reads, so the halves can come
       from different wedges. Reading after ``CAPTURE_DONE`` avoids this.
   * - ``STATUS_CLEAR`` or ``CAPTURE_ARM`` while no wedge is open
     - Acts at once, servo enabled or not.
   * - ``STATUS_CLEAR`` or ``CAPTURE_ARM`` while a wedge is open
     - Acts at the end of the open wedge, in cycle E + 4 (f + 4 after an
       abort), ahead of a wedge whose rise is at the pins in that cycle. A
       clear therefore also clears the abort and ignored-rise counts of the
       open wedge, and the position of that wedge (cycle E + 21 at N = 10) is
       counted in the new counts.
   * - ``CAPTURE_ARM`` acting before a wedge's capture write (cycle E + 6)
     - That wedge is written at word 0. This includes an arm that waited for
       the same wedge and acted at its E + 4.
   * - ``STATUS_CLEAR`` in the same cycle as a counter increment
     - The order is free. The counter reads 0 or 1 afterwards.
   * - ``CAPTURE_ARM`` or ``STATUS_CLEAR`` written 1 while the same command is
       pending
     - One command, except in the last rclk cycle before the bit falls (see
       `Register map`_).
   * - ``CAPTURE_ARM`` while a capture runs
     - The capture restarts at word 0.
   * - servo gate rise inside an open wedge
     - Ignored, ``COUNT_RISE_IGNORED`` + 1.
   * - servo gate low in a cycle from 1 to E
     - Abort at the first such cycle f, with no position and no capture write,
       ``COUNT_ABORT`` + 1. Commands waiting for the wedge act at f + 4.
   * - frame arriving while the node executes or sends
     - Discarded with ``OVERRUN`` set. The node takes no byte until
       ``ring_in_valid`` has been low.
   * - counter read
     - Returns the last snapshot, with the age given in `Register map`_. A read
       soon after a ``STATUS_CLEAR`` can still return the counts from before it.

Crossings and resets
====================

Each request from the ring to the sclk side is a level held until it is
acknowledged (four-phase), with its data held in ring registers. Status flows
back as synchronized levels, so ``SERVO_IDLE`` and the rise of
``SCLK_RESET`` lag the sclk side by 2 to 3 rclk edges. ``CAPTURE_BUSY`` and
``CAPTURE_DONE`` lag it by 4 to 5, because the ring node takes them only as a
pair that both synchronizers have shown at two successive edges, so a read
never shows a pair that the sclk side did not have.
The servo enable reaches the sclk side 2 to 3 sclk cycles after the rclk edge
that writes it. A register read returns the register as it stands after the
rclk edge that takes its check byte. Other edge counts in this document take a
synchronizer as catching a change at the first edge of its clock after it. A change inside
that edge's setup window can be caught one edge later.

sclk reset alone
----------------

- When ``srst_n`` falls, ``sv_pos_valid`` goes low at once and ``sv_pos`` and
  ``sv_pos_consistent`` read 0. The servo gate is ignored and a wedge in
  flight is lost without a position, a capture write or a count. The counters
  and the capture state are cleared, and the sclk side holds ``SERVO_IDLE`` at
  1.
- The ring keeps running. Until the ``SCLK_RESET`` flag rises, 2 to 3 rclk
  edges later, frames are executed as before, and commands and capture reads
  become requests. The flag rises for every pulse, however short, including
  one that lies between two rclk edges. A pulse that starts while the flag of
  an earlier pulse is still 1 holds it at 1, or raises it again 2 to 3 rclk
  edges after the pulse began when the earlier pulse's flag falls in
  between.
- When the flag rises, the ring node drops every request. A command or capture
  read still outstanding then ends with ``COMMAND_ERROR``. Its ``CONTROL`` bit
  reads 0 again, and a capture read responds with ``ERROR`` and data 0. The
  sclk side takes no request until the ring node has acknowledged the reset,
  so such a command never acts after the reset. One that the sclk side took
  just before the reset completes normally if the ring node took its
  acknowledge first, and ends with ``COMMAND_ERROR`` otherwise, and in both
  cases the reset clears the counters or the capture state that it set. A
  capture read that the sclk side answered before the reset returns the
  stored word when the ring node took its acknowledge first.
- While the flag is 1, a capture read or a command ends at once with
  ``COMMAND_ERROR``, ``ERROR`` in the response and no effect, although the
  ``SERVO_EN`` bit of the same ``CONTROL`` write is still written. Table and
  window writes are accepted only with ``SERVO_EN`` = 0, and with
  ``SERVO_EN`` = 1 they are refused with ``WRITE_REFUSED``. Counter reads
  return the last snapshot taken before the reset. The first snapshot with
  the cleared counts is in by the fourth rclk edge after the flag falls.
- The sclk side leaves reset at the second sclk edge after ``srst_n`` rises. A
  gate rise in the first cycle after that is a normal rise. With servo enabled
  it meets an unconfirmed configuration copy and is ignored and not counted.
  The first wedge can start about seven cycles after the sclk side leaves
  reset (see the ``SERVO_EN`` written 1 case in `Requests that meet`_).
- The flag falls at the fourth or fifth rclk edge after ``srst_n`` rises, or
  at the fourth or fifth after the flag rose if that is later. The ring node
  answers the reset at the first rclk edge after the sclk side has left it,
  and the fifth comes when ``srst_n`` rises so close before an rclk edge that
  the sclk side leaves reset after that edge. Every pulse restarts the
  handshake, so this holds for each pulse of a series. Until the flag falls,
  capture reads and commands still end with ``COMMAND_ERROR`` and writes with
  ``SERVO_EN`` = 0 are still accepted. Such a write never meets a
  configuration copy or a lookup, because ``SERVO_EN`` is 0 and the sclk side
  starts nothing until it is written 1. A capture read or command whose check
  byte is taken at the edge at which the flag falls, or later, is handled
  normally.

Ring reset alone
----------------

- When ``rrst_n`` falls, ``ring_out_valid`` goes low at once, which cuts short
  any frame being sent. Ring input is ignored, and every ring register is
  cleared, including ``SERVO_EN``, the windows and the sticky bits.
- The sclk side sees servo disabled. Wedges in flight finish with their
  positions, and later rises are ignored and not counted. Counters and table
  contents are kept.
- The ring node's copy of the counters is cleared. The first snapshot after
  the reset is in by the tenth rclk edge after ``rrst_n`` rises, the edge that
  takes the check byte of the earliest frame (see below), so a counter read
  always returns the kept counts.
- Request levels fall with the ring registers. A command that the sclk side
  has not yet acted on is withdrawn, and a capture read returns no response.
  The capture read's reader and word have no reset, so the capture macros'
  address holds while the sclk side still sees the request.
- The tables' port-A enables (``MEN``, ``WEN``) are cleared synchronously, at
  an rclk edge, by the synchronized rclk reset, so an asynchronous ``rrst_n``
  never moves them near an rclk edge. Port-A address and data have no reset. A
  table write cut by ``rrst_n`` leaves its entry with the old or the new value
  and its neighbours unchanged.
- The synchronized reset ends at the second rclk edge after ``rrst_n`` rises.
  The first byte taken is the one sampled at the third rclk edge, so a frame
  that starts in the first cycle after the reset ends is received normally.
  The rest of a frame that began during reset is discarded as malformed and
  sets ``FRAME_ERROR``.
- After ``rrst_n`` every window field is 0, so ``SERVO_EN`` = 1 is refused with
  ``CONFIG_ERROR`` until the windows have been written.
