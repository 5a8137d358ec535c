.. ----------------------------------------------------------------------------
.. interface.rst : ports, frames, registers and conflict outcomes
.. ----------------------------------------------------------------------------

=============
VMC interface
=============

Beaumaris-VMC is reached through three processor ports, one per copy of the
triplex computer, a register space inside the voted address map, the
``err_irq`` pin and an IEEE 1149.1 TAP. This document gives what is seen at
those points, in enough detail to verify the chip from it. The voter and
ordering rules that produce these outcomes are in the VMC specification,
Sections 6 and 7. The document describes release 1.5 (IDCODE 0x60564001).
Dies of releases 1.0 to 1.4 (IDCODEs 0x10564001 to 0x50564001) can apply a
vote's ``STATUS`` and ``VOTE_STATE`` flags out of order with the register
accesses (Section 4.2), dies of releases 1.0 to 1.3 also differ in the
votes of malformed entries, dies of releases 1.0 to 1.2 also in the vote of a
full buffer and in the timing of a TAP request, and release 1.0 dies can also
lose a failed copy's frame behind a held ``RESYNC_X`` write, as the errata of
the VMC specification, Section 6.3 give.

1 Processor ports
=================

1.1 Parameters
--------------

The values below fix the sizes used throughout this document.

==========================  ====================================================
Parameter                   Value
==========================  ====================================================
DEPTH                       16 alignment-buffer entries per copy (range 4 to 16)
SKEW_MAX                    (DEPTH - 1) x 8 port cycles, 120 at DEPTH 16
Memory                      2,048 words of 32 bits, word address [10:0]
Write queue                 8 entries
Request and response FIFOs  4 entries each
==========================  ====================================================

1.2 Signals
-----------

Each port has the signals below. X is ``a``, ``b`` or ``c`` for copies A, B and
C. All are sampled or launched on the rising edge of ``port_clk``, with the pin
budgets of the VMC specification, Section 3.5.

====================  ===  ============================================================
Signal                Dir  Meaning
====================  ===  ============================================================
``pX_req_data[7:0]``  in   request byte, one per port cycle
``pX_req_frame``      in   high on each byte of a request frame
``pX_rsp_data[7:0]``  out  response byte, one per port cycle
``pX_rsp_frame``      out  high on each byte of a response frame
``pX_rdy``            out  high while the port accepts frames. The three pins change in
                           the same cycle.
====================  ===  ============================================================

1.3 Request frames
------------------

A request frame is a run of consecutive cycles with ``pX_req_frame`` high, and
at least one idle cycle separates two frames. The bytes are listed below.

====  ==============  ===============
Byte  Read (3 bytes)  Write (7 bytes)
====  ==============  ===============
0     command         command
1     address[15:8]   address[15:8]
2     address[7:0]    address[7:0]
3                     data[7:0]
4                     data[15:8]
5                     data[23:16]
6                     data[31:24]
====  ==============  ===============

The command byte is laid out as follows.

=====  ============  ========================================================
Bits   Field         Values
=====  ============  ========================================================
[7:6]  opcode        01 read, 10 write, 00 and 11 invalid
[5:4]  reserved      must be 0, else the frame is malformed
[3:0]  byte enables  write: bit i enables data byte i. Read: carried, ignored
=====  ============  ========================================================

The address is a word address. Bit 15 set selects the register space
(Section 4). For memory, bits [10:0] select the word and bits [14:11] are
ignored, so the 8 KB memory repeats through the space. A write with byte
enables 0000 is valid and changes nothing. A write with all four enables is a
full write, and any other is a partial write, done as a read-modify-write.

1.4 Acceptance and length check
-------------------------------

A frame is accepted only if ``pX_rdy`` was high in the cycle of its first byte
and stays high to its last byte. Any other frame is ignored whole, with no
entry and no response. An accepted frame is well-formed when its opcode is read
and it is exactly 3 bytes long, or its opcode is write and it is exactly 7
bytes long. Any other accepted frame is malformed: a wrong length, an invalid
opcode, nonzero bits [5:4], or more than 7 bytes. A malformed frame keeps its
place in the copy's request order as an invalid entry. If its command byte
carries the read opcode it counts as a read for the response rule of
Section 2.3.

A port may have one read outstanding, from the first byte of the read to the
last byte of its response. Writes may stream, one frame every 8 port cycles at
most. The three copies must issue the same stream. The chip does not check the
one-read rule, and the timing of the responses to a copy that breaks it is not
specified.

2 Responses
===========

2.1 Response frame
------------------

A response frame is 5 bytes on consecutive cycles with ``pX_rsp_frame`` high:
status, then data[7:0], data[15:8], data[23:16] and data[31:24]. At least one
idle cycle follows each response frame, and frames to one port never overlap.
Writes get no response. The status byte is defined below.

===  =============  ============================================================
Bit  Name           Meaning
===  =============  ============================================================
0    OK             read served (memory or register)
1    CORRECTED      memory read, the decoder corrected 1 or 2 symbols, data
                    corrected
2    UNCORRECTABLE  memory read, uncorrectable word, data is the raw stored data
                    bits
3    DROPPED        read not served, data bytes are 0
4    REGISTER       register read
7:5                 0
===  =============  ============================================================

The status values that occur are 0x01 (clean memory read), 0x03 (corrected),
0x05 (uncorrectable), 0x11 (register read) and 0x08 (dropped).

2.2 Timing
----------

Port cycle 0 is the cycle in which the last request byte is on the pins, and a
response begins in the cycle in which its status byte is on the pins. The
timing rules are listed below.

=====================================  ============================================================
Item                                   Value
=====================================  ============================================================
Read, in step, core idle, any phase    at most 12 port cycles (design target 10), memory or
                                       register read
Read, copies skewed                    same limit, counted from the last byte of the last copy that
                                       takes part
Read voted at the skew limit           same limit, counted from the cycle in which SKEW_LIMIT
                                       expires
DROPPED response                       at most 12 port cycles after the later of the frame's last
                                       byte and the drop
Ports named in one voted read          all start the frame in the same port cycle
Idle after a response frame            at least 1 cycle
``pX_rdy`` rise after ``rst_n`` rises  within 40 port cycles
``pX_rdy`` rise after the last cause   within 40 port cycles
``pX_rdy`` fall when ``rst_n`` falls   at once, asynchronously
``pX_rdy`` fall after a TAP request    within 6 port cycles of the falling edge of ``tck`` in the
                                       Update-DR of DOMAIN_RESET, or of MBIST_CTRL with START, at
                                       any ``tck`` up to 20 MHz
First frame after ``pX_rdy`` rises     may start in the first cycle in which it is high
=====================================  ============================================================

A read waits in the core behind an older queued write to the same word and
behind an RMW writeback, which has the highest priority. Its latency then grows
by the cycles it waits, and no limit is given for that case. A DROPPED
response and a data response owed to one port go out one after the other, with
the data response first when both could start.

2.3 Which copies get a response
-------------------------------

Each accepted read ends in one response on its own port, unless
``pX_rdy`` falls first. The cases are listed below.

===================================================  ===========================================================
Case                                                 Response on that copy's port
===================================================  ===========================================================
Well-formed read entry at a voted read               data response of that read, whether the entry agreed or not
Malformed read-opcode entry at a voted read          DROPPED
Read-opcode entry at a dropped vote                  DROPPED
Read-opcode entry at a voted write                   DROPPED
Read-opcode frame discarded while late or failed     DROPPED
Read-opcode entry discarded as a stray               DROPPED
Read-opcode entries flushed when a copy fails        DROPPED, one each
Read-opcode frame with fewer than two active copies  DROPPED
===================================================  ===========================================================

3 Ready
=======

``pX_rdy`` is high only while the link between the port and core domains is up.
It is low while the port domain or the core domain is in reset, while a TAP
core or port reset request is set, and while an MBIST run is requested or
running. While it is low all frames are ignored whole, a response frame in
progress is cut off (``pX_rsp_frame`` falls) and the port logic, voter state
included, is held cleared. ``pX_rsp_frame`` can stay high in the first cycle
in which ``pX_rdy`` is low and is low from the next, or at once when ``rst_n``
falls. When it falls all outstanding requests are abandoned. The copies must restart their streams from a common point once it
rises, because the chip cannot realign copies that resume at different
requests.

4 Registers
===========

4.1 Map
-------

Registers are 32 bits wide at word addresses with bit 15 set, decoded on
address[14:0]. A register read returns status 0x11. Writes honour the byte
enables. Bits not listed read 0 and ignore writes, and so do addresses not
listed, which read 0 with status 0x11. The map is given below.

======================  =================  ======  ==========  ===========================================================
Address                 Name               Access  Reset       Fields
======================  =================  ======  ==========  ===========================================================
0x8000                  ID                 RO      0x564D4301  chip identifier, "VMC" and revision 1
0x8001                  CTRL               RW      0x000000F0  [0] SCRUB_EN, [7:4] SCRUB_RATE k, one scrub step per 16 x
                                                               2^k core cycles
0x8002                  INTERVAL           RW      0x0000FFFF  [15:0] N, statistics interval (N + 1) x 4,096 core cycles
0x8003                  SKEW               RW      SKEW_MAX    [6:0] SKEW_LIMIT in port cycles, a write is clamped to 8 to
                                                   (120 at     SKEW_MAX
                                                   DEPTH 16)
0x8004                  STATUS             RW1C    0           sticky event flags (Section 4.2), write 1 to clear
0x8005                  IRQ_EN             RW      0x000603C0  interrupt enables, same bits as STATUS
0x8006                  VOTE_STATE         RO      0           [2:0] copies A, B, C currently failed
0x8008                  CNT_CORRECTED      RO      0           [15:0] scrub reads corrected in the last completed interval
0x8009                  CNT_UNCORRECTABLE  RO      0           [15:0] scrub reads uncorrectable in the last completed
                                                               interval
0x800A                  CNT_REPEAT         RO      0           [15:0] corrected scrub addresses already in the log, last
                                                               completed interval
0x800B                  LOG_STATE          RO      0           [4:0] valid entries 0 to 16, [11:8] next slot
0x800C                  EINJ_DATA          RW      0           [31:0] mask on the stored data bits
0x800D                  EINJ_CHECK         RW      0           [15:0] mask on the stored check bits, [31] ARM
0x8010 to 0x801F        LOG0 to LOG15      RO      0           [10:0] word address, [31] valid
0x8020, 0x8021, 0x8022  RESYNC_A, _B, _C   WO      -           a voted write re-admits failed copy A, B or C, reads 0
======================  =================  ======  ==========  ===========================================================

The three counts saturate at 0xFFFF. ``SKEW`` changes only when byte enable 0 is
set. It returns to its reset value of SKEW_MAX (120 at DEPTH 16) whenever
``pX_rdy`` falls, whether
for ``rst_n``, a core or port reset or an MBIST run, and the voter always uses
the value that ``SKEW`` reads back.
``VOTE_STATE`` reads 0 while ``pX_rdy`` is low and after it rises, until a copy
fails again, because the voter restarts with all copies active.

4.2 STATUS and err_irq
----------------------

Each ``STATUS`` bit is set by the event below and stays set until a write of 1
to it. An event in the same cycle as the clearing write leaves the bit set.
The flags raised by the vote of a ``STATUS`` write are set after that write,
so it does not clear them. A read of ``STATUS`` or ``VOTE_STATE`` returns the
flags of every earlier vote and none of its own vote or of later votes.

=====  ==============  ===========================================================
Bits   Name            Set by
=====  ==============  ===========================================================
[2:0]  DISAGREE A,B,C  the copy was flagged DISAGREE in a vote
[5:3]  LATE A,B,C      the copy was absent from a vote at the skew limit and owes
                       it
[8:6]  FAILED A,B,C    the copy was marked failed
[9]    VOTE_FAIL       a request dropped by the vote, or a single stray copy
                       discarded
[16]   CORRECTED       any memory read corrected (host, RMW or scrub)
[17]   UNCORRECTABLE   any memory read uncorrectable
[18]   RMW_ABORT       a partial write not done because its read was uncorrectable
[19]   INTERVAL        a statistics interval ended and its counts were latched
=====  ==============  ===========================================================

``err_irq`` is the OR over ``STATUS & IRQ_EN``, registered on ``core_clk``. It
follows a change of either register within 2 core cycles and is asynchronous to
``port_clk``, so the processors synchronize it. With the reset ``IRQ_EN`` it is
raised by FAILED, VOTE_FAIL, UNCORRECTABLE and RMW_ABORT.

5 Memory word and error correction
==================================

5.1 Codeword
------------

Word address bits [1:0] select the bank and bits [10:2] the row. Each word is
stored as a 48-bit codeword of 12 symbols of 4 bits, numbered by their position
p in the code polynomial. The layout is given below.

========  ====================================  ===========================  ====================
Position  Symbol                                Stored in                    Error-injection mask
========  ====================================  ===========================  ====================
0 to 3    check symbol j = p                    512x16 macro bits [4j+3:4j]  EINJ_CHECK[4j+3:4j]
4 to 11   data symbol k = p - 4, data[4k+3:4k]  512x32 macro bits [4k+3:4k]  EINJ_DATA[4k+3:4k]
========  ====================================  ===========================  ====================

5.2 Code and decoding
---------------------

The code is RS(12,8) over GF(16) with the primitive polynomial x^4 + x + 1 and
alpha = 2 (0010). The generator is g(x) = (x + alpha^0)(x + alpha^1)(x +
alpha^2)(x + alpha^3). With d(x) the sum of data_k x^k, the stored codeword is
c(x) = d(x) x^4 + (d(x) x^4 mod g(x)), so the check symbols are positions 0 to
3. A read is decoded by the rule below, which the RTL and the reference model
follow bit for bit.

1. S_i = r(alpha^i) for i = 0 to 3. If all four are 0 the word is clean.
2. If S0 is not 0, S1^2 = S0 S2 and S2^2 = S1 S3, there is a single error. If
   S1 is 0 the word is uncorrectable, because X = S1 / S0 is then 0 and has no
   logarithm. Otherwise X = S1 / S0 and p = log_alpha(X). If p is at most 11,
   position p is corrected by adding Y = S0, otherwise the word is
   uncorrectable.
3. Otherwise D = S0 S2 + S1^2. If D = 0 the word is uncorrectable. Else sigma1
   = (S0 S3 + S1 S2) / D and sigma2 = (S1 S3 + S2^2) / D, and the error
   positions are the p in 0 to 11 with 1 + sigma1 alpha^-p + sigma2 alpha^-2p =
   0. Unless there are exactly two, p1 < p2, the word is uncorrectable. With
   X1 = alpha^p1 and X2 = alpha^p2, Y1 = (S1 + S0 X2) / (X1 + X2) and Y2 = S0 +
   Y1, and both positions are corrected.

A word with one or two symbols corrected is CORRECTED, a correction of check
symbols only included. An uncorrectable read returns the raw stored data bits.
Heavier errors are usually found uncorrectable but can be miscorrected.

Memory contents after power-up are random, and a read of an unwritten word
returns any status, usually UNCORRECTABLE. Memory must be initialized by
full-word writes or by MBIST, which leaves all words zero, a valid
codeword that reads as 0x01 with data 0.

5.3 Error injection
-------------------

When ``EINJ_CHECK.ARM`` is 1, the next full memory write (all four byte
enables) stores its codeword XOR {``EINJ_CHECK[15:0]``, ``EINJ_DATA[31:0]``},
and ARM clears. Partial writes, writes with no byte enables, register writes,
scrub writebacks and RMW writebacks do not apply it and leave ARM set. The
masks keep their values. Setting one, two or three mask nibbles plants a 1, 2
or 3 symbol error at the positions of Section 5.1.

6 Scrubber and statistics
=========================

The scrubber is off after a core reset. While ``CTRL.SCRUB_EN`` is 1 it takes
one step every 16 x 2^k core cycles. Each step reads the word at its pointer
and writes the corrected codeword back if the decoder corrected it. The pointer
starts at 0 after a core reset, counts up through 2,047 and wraps. It keeps its
place across port resets and MBIST runs. A step that is held back (Section 7.1)
is taken late and not made up. An uncorrectable word is never written back.

The counts cover scrub reads only. A corrected scrub read counts in
CNT_CORRECTED. Its address is then looked up in the 16-entry log. If present it
also counts in CNT_REPEAT, and if not it is written at the next slot, the oldest
entry being overwritten once all 16 are valid. An uncorrectable scrub read
counts in CNT_UNCORRECTABLE. The counts and the log entry follow from the read,
whether or not its writeback is later dropped.

The interval timer runs whenever the core is out of reset, with the scrubber on
or off. At the end of each interval the running counts are latched into the
``CNT_*`` registers and cleared, and ``STATUS.INTERVAL`` is set. A scrub read
decoded in the cycle that ends an interval is counted in the next interval. The
log keeps its entries across intervals and is cleared only by a core reset.

Host reads set ``STATUS.CORRECTED`` or ``UNCORRECTABLE`` but are not counted or
logged, and never write back.

7 Requests that meet in the core
================================

The voted stream reaches the core in one order, and host requests are issued
in that order. The outcome wherever two requests meet on one word or one
register is given in the tables below.

7.1 Host and scrubber
---------------------

The table covers a host request and a scrub step on the same word.

===============================================================  ===========================================================
Case                                                             Outcome
===============================================================  ===========================================================
Scrub read of a word with a queued host write                    The scrub read waits until the write is issued and checks
                                                                 the new data.
Host write granted between the scrub read and its writeback      The writeback is dropped. Memory holds the host data. The
                                                                 scrub read's counts and log entry stand.
Host write granted after the scrub writeback                     Both are written in that order. Memory holds the host data.
Host partial write and a scrub of the same word                  As the two rows above, with the grant of the RMW read
                                                                 standing for the write's grant. The RMW read corrects the
                                                                 word itself, so the merged word is written back clean.
Host read of a word whose scrub writeback is pending             Order is free. The data is the corrected data either way,
                                                                 and the status is 0x03 before the writeback and 0x01 after
                                                                 it.
===============================================================  ===========================================================

7.2 Host and host
-----------------

Successive requests of the voted stream on the same word meet as below.
Requests on different words do not interact.

=================================  ============================================================
Case                               Outcome
=================================  ============================================================
Partial write, then full write     The full write waits until the partial write's writeback is
                                   issued. Memory holds the full write.
Full write, then partial write     The partial write merges into the full write's data.
Partial write, then partial write  The second merges into the result of the first.
Write, then read                   The read waits until the write is issued and returns the new
                                   data.
Read, then write                   The read is issued first and returns the old data.
=================================  ============================================================

7.3 Partial write to an uncorrectable word
------------------------------------------

A partial write whose read is uncorrectable is handled as below.

==============================  ==========================================================
Case                            Outcome
==============================  ==========================================================
The partial write               Nothing is written. ``STATUS.UNCORRECTABLE`` and
                                ``RMW_ABORT`` are set and ``err_irq`` rises with the reset
                                ``IRQ_EN``. Its queue entry is released, and requests
                                waiting on it go on.
A later read of the word        Status 0x05 with the raw data bits.
A later scrub of the word       Counted as uncorrectable on each pass, never written back.
A later full write to the word  Writes a clean codeword and repairs the word.
==============================  ==========================================================

7.4 Registers and memory traffic
--------------------------------

Register writes take effect in order with memory requests. The register cases
are listed below.

========================================================  ============================================================
Case                                                      Outcome
========================================================  ============================================================
Register read after memory requests                       The value includes every effect of the requests voted before
                                                          it, such as the ``RMW_ABORT`` of a partial write just
                                                          before. The effects of scrub steps in flight may or may not
                                                          be included.
``EINJ_CHECK`` write with ARM, then full writes           The first full write voted after it is injected. A full
                                                          write voted before it is not.
``CTRL`` write that sets ``SCRUB_EN``                     The first step begins 16 x 2^k core cycles later.
``CTRL`` write that changes ``SCRUB_RATE`` while enabled  The next step begins within 16 x 2^k core cycles of the
                                                          write, k being the new rate.
``CTRL`` write that clears ``SCRUB_EN``                   At most one further step begins, one that was already due.
``INTERVAL`` write                                        The new length applies at once. An interval already longer
                                                          than it ends at the next multiple of 4,096 cycles.
``STATUS`` write of 1 and an event on the same bit        The bit stays set.
``SKEW`` write                                            Clamped, then used by the voter for the positions after the
                                                          one that holds the write.
``RESYNC_X`` write                                        Acted on by the voter (Section 8). The core ignores it.
Read of ``CNT_*`` as an interval ends                     Order is free. The read returns the counts of one completed
                                                          interval, either the one before or the one just ended.
========================================================  ============================================================

8 Voting outcomes
=================

The outcome of each voting case is given below, with the ``STATUS`` flags it
sets. The limit is reached when the oldest entry of a position has waited
SKEW_LIMIT port cycles or a frame completes at an active copy's full buffer. A
copy takes part in a vote at the limit when its last byte comes at most
SKEW_LIMIT - 1 port cycles after the earliest last byte of the position. The
held entry and the rejoin window of rule 6 are counted in the same way.
Responses follow Section 2.3.

=========================================  ===========================================  ===============================================
Case                                       Request                                      Flags
=========================================  ===========================================  ===============================================
Three active copies agree                  executed once                                none
One copy differs in some bits              majority executed                            DISAGREE of that copy
Three valid entries, majority equals none  dropped                                      VOTE_FAIL only
One malformed entry, other two equal       executed                                     DISAGREE of the malformed copy
One malformed entry, other two differ      dropped                                      DISAGREE of the malformed copy, VOTE_FAIL
Two or three malformed entries             dropped                                      VOTE_FAIL, and DISAGREE of each copy whose
                                                                                        entry differs from the bitwise majority of the
                                                                                        three, none when all three are equal
DISAGREE twice in a row for one copy       as above, the copy marked failed             FAILED of that copy
One copy absent at the limit, two equal    executed                                     LATE of the absent copy, which owes one request
One copy absent at the limit, two differ   dropped                                      LATE of the absent copy, VOTE_FAIL
Late copy's next frame                     discarded, one per owed request              none
A copy owes DEPTH requests                 the copy marked failed                       FAILED of that copy
Single copy present at the limit           discarded, absent copies owe nothing         DISAGREE of that copy, VOTE_FAIL
One copy failed, the other two equal       executed                                     none
One copy failed, the other two differ      dropped                                      VOTE_FAIL
Failed copy's frames                       discarded on arrival, apart from ``RESYNC``  none
                                           below
Two copies failed                          every frame dropped                          VOTE_FAIL each
=========================================  ===========================================  ===============================================

A copy marked failed loses its buffered entries. A copy's two consecutive
DISAGREE flags are counted over the votes in which it was present. With two
copies failed no write can be voted, so a ``RESYNC`` cannot succeed, and only a
port reset (``DOMAIN_RESET`` bit 1) or ``rst_n`` restores the voter. Copies
that are out of step with one another pair unrelated requests, whose votes
mostly fail, and the chip cannot bring them back into step. The restart rule of
Section 3 is there to avoid this case.

A failed copy X rejoins through a voted write to ``RESYNC_X``. The cases are
listed below.

===========================================================  ============================================================
Case                                                         Outcome
===========================================================  ============================================================
X in step with the others                                    X's own ``RESYNC_X`` write is held at its head, removed when
                                                             the voted write is voted, and X takes part from its next
                                                             frame.
X behind, own write within SKEW_LIMIT of the voted position  X discards frames up to and including its own ``RESYNC_X``
                                                             write, then owes one request for each position decided
                                                             since the voted write. Its frames for those positions are
                                                             discarded, reads among them answered DROPPED, and X takes
                                                             part in step from the next position.
X behind by more than SKEW_LIMIT, or by DEPTH positions      The voted write lapses and X stays failed. Its own
                                                             ``RESYNC_X`` write is later held and discarded as a failed
                                                             copy's frame.
X ahead                                                      X's ``RESYNC_X`` write is held and the frames behind it are
                                                             kept in its buffer, so X takes part in step once the voted
                                                             write is voted.
X's held write with no voted ``RESYNC_X`` within SKEW_LIMIT  The held write is discarded and X stays failed. The frames
                                                             kept behind it are then taken as frames of a failed copy.
X's buffer full behind its held write                        As above, from the cycle in which the buffer holds DEPTH
                                                             entries, unless the voted write comes in that cycle
                                                             (release 1.1; release 1.0 lost the next frame, see the VMC
                                                             specification, Section 6.3).
``RESYNC_X`` for a copy that is not failed                   Nothing happens.
===========================================================  ============================================================

When X rejoins, its ``VOTE_STATE`` bit clears. A copy that lags by a few
positions rejoins in step, but its processor sees DROPPED for any read that the
others had answered while it was catching up, and will then diverge. The host
therefore writes ``RESYNC_X`` once, follows it with at least SKEW_LIMIT / 8
writes that change nothing (to the read-only ``ID`` register, for example), and reads
only after those. The padding writes must not be further ``RESYNC_X`` writes,
because a copy whose first ``RESYNC_X`` is lost would then align on its second
and rejoin shifted by one. ``VOTE_STATE`` shows whether X has rejoined. If its
bit is still set after the padding, the attempt lapsed, and the host waits
2 x SKEW_LIMIT port cycles before the next attempt, so that X's stale
``RESYNC_X`` write has left its buffer. A ``SKEW`` write acts at the
position after its own, as in Section 7.4. Frames that arrive while ``pX_rdy``
is low, or that it cuts, are ignored whole and take no part in any vote.

9 Resets in traffic
===================

The effect of each reset on traffic, and the first access after it, are given
below. A core or port reset alone is requested through ``DOMAIN_RESET`` bit 0
or bit 1, and a TAP reset alone through ``trst_n``. The contents of each reset
domain are in the VMC specification, Section 8.

==========  ============================================================
Reset       Outcome
==========  ============================================================
``rst_n``   ``pX_rdy`` falls at once. Every request, queued write and
            response in flight is lost. Registers, counts, log,
            ``STATUS``, ``VOTE_STATE`` and the voter reset, and memory
            keeps its contents. The TAP is not reset. ``pX_rdy`` rises
            within 40 port cycles of ``rst_n`` rising.
Core alone  ``pX_rdy`` falls before the core reset asserts. Requests not
            yet taken by the core and responses not yet sent are
            abandoned. Each write already taken by the core is either
            written whole or lost whole. Registers, counts, log,
            ``STATUS``, ``EINJ_*``, ``SKEW`` and ``VOTE_STATE`` reset,
            and an MBIST run in progress is aborted. Memory keeps its
            contents.
Port alone  ``pX_rdy`` falls before the port reset asserts. Frames in
            progress, buffered entries, requests not yet taken by the
            core and responses not yet sent are abandoned, and late and
            failed copies are cleared. Writes in the core's queue
            complete. Registers other than ``SKEW``, counts, log and
            ``STATUS`` keep their values, ``SKEW`` returns to its reset
            value, and ``VOTE_STATE`` reads 0.
TAP alone   IR returns to IDCODE, and ``MBIST_CTRL`` and
            ``DOMAIN_RESET`` clear, so a domain held in reset by the TAP
            is released. Traffic and a running MBIST are not affected.
            The TAP takes TMS from the third rising edge of ``tck``
            after ``trst_n`` rises.
==========  ============================================================

After a core or port reset, ``pX_rdy`` rises within 40 port cycles of the
``DOMAIN_RESET`` bit clearing, and a frame may start in the first cycle in
which it is high. The copies must then restart from a common point
(Section 3).

10 TAP and MBIST
================

10.1 Data registers
-------------------

The instruction codes are in the VMC specification, Section 12.3. Data
registers shift least significant bit first, TDI to TDO, and ``tdo`` changes on
the falling edge of ``tck``. The ``tdo`` pad cannot float, so outside Shift-IR
and Shift-DR it is driven high. The fields are given below.

============  =======  ============  ===========================================================
Register      Bits     Field         Meaning
============  =======  ============  ===========================================================
IDCODE        [31:0]   IDCODE        0x60564001 in releases 1.5 and 1.6, version 6, part 0x0564
                                     (release 1.4 dies read 0x50564001, release 1.3 dies
                                     0x40564001, release 1.2 dies 0x30564001, release 1.1
                                     dies 0x20564001, release 1.0 dies 0x10564001)
BYPASS        [0]                    captures 0
MBIST_CTRL    [0]      START         Update-DR with START 1 starts a run, ignored while one runs
MBIST_CTRL    [1]      INJECT        invert the expected bit 0 on each read of one macro row
MBIST_CTRL    [4:2]    INJECT_MACRO  macro m = 2 x bank, plus 1 for the 512x16
MBIST_CTRL    [13:5]   INJECT_ADDR   row
MBIST_CTRL    [15:14]                0
MBIST_STATUS  [0]      DONE          run finished, stays 1 until the next start, 0 while running
MBIST_STATUS  [1]      FAIL          a read did not match
MBIST_STATUS  [9:2]    FAIL_MASK     bit m set for each failing macro
MBIST_STATUS  [12:10]  FIRST_MACRO   macro of the first failing read, the lowest index on a tie
MBIST_STATUS  [21:13]  FIRST_ADDR    row of the first failing read
MBIST_STATUS  [22]     RUNNING       run in progress
MBIST_STATUS  [31:23]                0
DOMAIN_RESET  [0]      core          hold the core domain in reset while 1
DOMAIN_RESET  [1]      port          hold the port domain in reset while 1
============  =======  ============  ===========================================================

``MBIST_CTRL`` captures its held INJECT fields with START read as 0, and
``DOMAIN_RESET`` captures its current value. Both are cleared by ``trst_n`` and
on entry to Test-Logic-Reset. ``MBIST_STATUS`` captures the synchronized engine
status, and Update-DR has no effect on it. FAIL, FAIL_MASK and the FIRST fields
read 0 unless DONE reads 1.

10.2 MBIST with traffic
-----------------------

An MBIST run takes the link down, tests all eight macros and leaves all words
zero. The bench measures ``mbist_core_cycles`` from ``pX_rdy`` falling to
``pX_rdy`` rising, which must be at most 6,000. The outcome for traffic around
a run is given below.

==========================================================  ============================================================
Case                                                        Outcome
==========================================================  ============================================================
Frames in progress when ``pX_rdy`` falls                    ignored whole
Requests not yet taken by the core, responses not yet sent  abandoned
Writes already in the core's queue, scrub step in flight    completed before the macros are handed over
Frames while the run is in progress                         ignored, ``pX_rdy`` is low
Memory after the run                                        every word 0, reads 0x01 with data 0
Registers (``SKEW`` apart), ``STATUS``, counts, log         kept. The log may name words that the run has since cleared.
``SKEW``                                                    back to its reset value, as whenever ``pX_rdy`` falls
Scrubber                                                    paused during the run, then resumes from its pointer
Interval timer                                              keeps running, with no scrub reads to count during the run
START while a run is in progress                            ignored
START while the core is held in reset                       ignored
Core reset or ``rst_n`` during a run                        run aborted, DONE 0, memory contents undefined
TAP reset during a run                                      run completes, status readable afterwards
First frame after the run                                   may start in the first cycle ``pX_rdy`` is high
==========================================================  ============================================================

11 Test pins
============

With ``test_mode`` high the chip is in scan test. ``pa_rsp_data[3:0]`` and
``pb_rsp_data[3:0]`` carry the outputs of chains 0 to 7, ``pa_req_data[3:0]``
and ``pb_req_data[3:0]`` their inputs, ``scan_en`` selects shift, and ``rst_n``
reaches all flops without synchronizers. The chains are described in the VMC
specification, Section 12.1. Both test pins are held low in functional use.
