.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=================
VMC design review
=================

1 Findings
==========

The plan was worked through concrete cases before any design work began, and
each case in which it failed is a row of the table below. Rows DR-1 to DR-11
were found in the plan as first written, and rows R2-1 to R2-6 in the voter,
link and clocking rules that the first fixes brought in. Rows M-1 and M-2 were
found by the ordering models of the VMC specification, Section 7.2. Rows L-1
and L-2 were found after the first sign-off, in the die outline and in the
rejoin of a lagging copy, and the changed rejoin rule was reviewed in turn
(Section 2). Every fix
is now part of the VMC specification, whose sections are cited, and the last
column names the runs of the sign-off testbench and the checks that cover the
case.

=====  ==============================================  ===========  ==============================================  ===============================
ID     Failing case                                    Severity     Fix                                             Covered by
=====  ==============================================  ===========  ==============================================  ===============================
DR-1   The skew timer measured how long the head had   high         Entries are time-stamped, the age counts from   ``+test=skew +seed=6``
       waited, not the age of the request. With DEPTH               the first copy's arrival, the present copies
       8, SKEW_LIMIT 56 and writes every 8 port                     are voted at SKEW_LIMIT or on a full buffer,
       cycles, copy C falling 40 cycles behind and                  and a late copy stays late until it owes
       then stalling let the buffers of A and B fill                nothing (Section 6).
       and lose write j+8, while C was never marked
       late.
DR-2   A port reset in traffic flushed copies that     high         A vote whose result equals none of the entries  ``+test=resets +seed=8``,
       held different request counts. Once ready rose               is dropped with no copy flagged, the three      ``+test=skew +seed=6``
       the buffers paired requests 26, 25 and 23, and               ``pX_rdy`` pins rise together, outstanding
       the bitwise majority wrote 0x00000000 to                     requests are abandoned and the copies restart
       0x0104, a write that no copy issued.                         from a common point (Sections 6.2 and 8.4).
DR-3   A frame of copy C that failed its length check  high         A malformed frame keeps its position as an      ``+test=frames +seed=7``
       was dropped, which left C one request behind                 invalid entry, and a copy that disagrees in
       for good, disagreeing on every vote without                  two consecutive votes, or owes DEPTH requests,
       failing. A later upset on A's link (0x010C                   is marked failed (Section 6.2, rules 4 and 5).
       read as 0x011C) then won the majority against
       C's unrelated request.
DR-4   Byte write W1 to X began its RMW read at t,     high         Any host request whose address matches an       ``+test=ecc +seed=4``,
       full write W2 to X arrived at t+3 and was                    older queue entry waits until that entry's      ``+test=ordering +seed=10``,
       written at t+4, and W1's writeback at t+7                    write is issued (Section 7.1, rule 3).          ``make model``
       restored the old upper bytes, so W2 was lost
       without an error.
DR-5   A row of two bank pairs and a 200 um channel    high         A 100 um centre channel, end bands of about     ``scripts/check_floorplan.tcl``
       is 1,506.88 um, 187 um more than the 1,320 um                154 um (114 um outside the halo) and 200 um
       left between 200 um west and east bands inside               macro-free bands on the north and south edges
       the core ring, and 267 um more with 40 um                    (Section 9.3).
       halos.
DR-6   With a clock gate per group, full load (one     high         One root gate at the core clock entry, opened   ``scripts/idle_power`` with
       voted request per 24 core cycles and a scrub                 only by pending work, with only synchronizers,  the activity of ``+test=idle``
       step per 16) kept the gated groups open 10 to                timers and pending flags ungated, and the port  and ``+test=stream +seed=1``
       30% of cycles while about a quarter of the                   logic gated by frame activity (Sections 3.2
       cells ran ungated, so idle came to about 50%                 and 11).
       of full load.
DR-7   A byte write to a word holding three upset      medium-high  An RMW whose read is uncorrectable writes       ``+test=ecc +seed=4``,
       symbols merged into uncorrected data and                     nothing, sets UNCORRECTABLE and RMW_ABORT and   ``+test=registers +seed=3``
       stored a valid codeword, so later reads and                  raises ``err_irq``, and memory is initialized
       scrubs reported clean but wrong data.                        by full writes or MBIST (Sections 5.1 and
                                                                    7.1).
DR-8   A scrub read or a late host frame granted in    medium       On start ``pX_rdy`` falls, the scrubber pauses  ``+test=mbist_traffic +seed=9``
       the cycle before ``A_BIST_EN`` rose, or after                and everything drains, ``A_MEN`` is low a
       it fell, broke the macro's rule. During the                  cycle before ``A_BIST_EN`` rises, and at the
       run a host read returned BIST data marked                    end all enables stay low one more cycle before
       clean and a host write was lost.                             release (Section 12.2).
DR-9   The resync write went round through the core    medium       The voter acts on the voted resync write        ``+test=skew +seed=6``
       and reached the voter at about P8, after the                 itself and discards the failed copy's frames
       rejoining copy's next read had arrived at P7                 up to its own copy of that write (Section 6.2,
       and been discarded. The copy then owed a                     rule 6, as changed by R2-2).
       request, and each later read cost about 56
       port cycles.
DR-10  Counting each clock crossing at its worst       medium       The alignment buffer is written from the        ``+test=latency +seed=2``
       phase put the first response byte on the pins                completing byte and the response pin register
       in port cycle 11 or 12, not the 9 first                      is loaded straight from the FIFO. The
       planned, against a limit of 12.                              derivation now gives 9 port cycles at the
                                                                    worst phase, against the target of 10, and the
                                                                    testbench measured 9 (Section 4.4).
DR-11  The unit estimates sum to 13,650 cells at       medium       DEPTH stays at 16, the planned size is          ``runs/first_synthesis.rst``
       DEPTH 8 and about 16,500 at DEPTH 16, the top                corrected to the 25,780 cells of the first
       of the accepted range, well short of the                     synthesis, and the shortfall of about 14%
       requested 30,000.                                            stays, with nothing added to reach a size
                                                                    (Section 4.1).
R2-1   With requests spaced wider than SKEW_LIMIT, an  high         A single present head at the limit is           ``+test=skew +seed=6``,
       upset that dropped ``pa_req_frame`` on byte 4                discarded and its copy flagged DISAGREE, and    ``+test=registers +seed=3``
       of write W1 split A's frame into two entries.                the absent copies owe nothing (Section 6.2,
       A's second entry stood alone at the limit, the               rule 2).
       old rule 2 dropped it and made B and C owe a
       request, and every later request was lost the
       same way.
R2-2   A failed copy running in step sent its RESYNC   high         A failed copy's well-formed RESYNC write is     ``+test=skew +seed=6``,
       write together with the other two. That frame                held at its head, with the frames behind it     ``+test=frames +seed=7``
       was discarded because the copy was ignored,                  kept, and is removed when the voted write is
       and the voter then waited for the copy's own                 voted, or discarded after SKEW_LIMIT (Section
       RESYNC write, which never came.                              6.2, rule 6).
R2-3   Reads dropped by the vote, or discarded from a  high         Every accepted read ends in one response, and   ``+test=skew +seed=6``,
       late copy, got no response, and with one read                the port logic sends DROPPED (0x08) for a read  ``+test=frames +seed=7``
       outstanding per port the processor waited for                that is not served (Section 6.2, rule 7).
       good.
R2-4   A core reset alone left old requests in the     high         While ``pX_rdy`` is low the whole port request  ``+test=resets +seed=8``,
       alignment buffers, which paired with new                     and response logic, voter state included, is    ``+test=mbist_traffic +seed=9``
       requests once ``pX_rdy`` rose. An MBIST drain                held at its reset state (Section 8.2).
       could likewise leave one copy owing a request.
R2-5   Resetting one domain restarted its Gray         high         The link goes down first, the core flushes its  ``+test=resets +seed=8``
       pointers while the other side was still using                halves and acknowledges, the port then flushes
       the FIFO, so the live domain could execute a                 its own, and a TAP reset request asserts only
       stale or mixed entry.                                        after that acknowledgement (Section 8.2).
R2-6   The core root gate stayed closed for events     medium-high  Each such event sets a pending flag on the      ``+test=scrub +seed=5``
       that the gated logic has to record, such as an               ungated branch, and the gate stays open until
       interval ending while idle, a vote failure or                the gated logic has taken the flag (Section
       a TAP request.                                               3.2).
M-1    A byte write whose RMW read was uncorrectable   high         An abandoned RMW frees its queue entry          ``make model`` (both models),
       issued no bank write, so its queue entry was                 (Section 7.1).                                  ``+test=ecc +seed=4``
       never released. Rule 3 then held every later
       request to the word and rule 4 every request
       behind it, and eight such byte writes filled
       the queue, after which the core accepted no
       request.
M-2    Rule 2 was checked when the host write entered  high         Rule 2 drops the scrub writeback when the host  ``make model`` (cycle model),
       the queue and missed a scrub read granted in                 write's own bank access (the write, or the RMW  ``+test=ordering +seed=10``
       that same cycle. The stale scrub writeback                   read) is granted after the scrub read was
       then overwrote a full write, or a byte write                 issued and before its writeback was issued
       whose RMW writeback had gone first, or healed                (Section 7.1, rule 2).
       a word that had become uncorrectable with the
       old data.
L-1    Section 9.1 added 2 x 70 um of seal-ring        medium       The offset is derived from the kit's views:     ``make padring-drc`` (ring with
       offset without deriving it, so the die was                   the seal ring's inner edge lies 36.4 um inside  seal ring), signoff ``placement``
       2,400 um a side where 2,378.53 um keeps the                  the die edge and the bond pad's passivation     (``die_area_um2`` goal),
       kit's recommended 25 um from the bond pads'                  opening 2.135 um inside its cell, which gives   ``scripts/check_floorplan.tcl``
       passivation opening to the seal ring (Pad.dR).               59.265 um (Section 9.1).
L-2    Copy C, failed and lagging A and B by about     high         X owes one request for each position decided    ``+test=skew +seed=6``
       10 port cycles, rejoined through RESYNC_C                    between the voted ``RESYNC_X`` and its own      (``test_rejoin``)
       followed at once by writes W1 and W2. W1 was                 copy, and its own copy must come within
       voted from A and B before C's own RESYNC_C                   SKEW_LIMIT of the voted position (Section 6.2,
       reached its head, so C took part from its W1                 rule 6).
       against position W2, disagreed twice and
       failed again.
=====  ==============================================  ===========  ==============================================  ===============================

2 Review of the changed rejoin rule
===================================

The rejoin rule of row L-2 was reviewed as the plan had been, apart from its
design and from nothing but the requirements and the changed rule (rules 3,
5, 6 and 7 of the VMC specification, Section 6.2, with the reason for the
change). The cases worked were lags of 0 to 3 positions, the
SKEW_LIMIT edge and the DEPTH bound, a read among the frames that the
rejoining copy discards, and a second failure during the rejoin. The findings
and what was done with each are listed below, with two that the testbench of
the changed rule found (RV-13 and RV-14).

=====  ==============================================  ===========  ==============================================  ===============================
ID     Finding                                         Severity     Disposition                                     Covered by
=====  ==============================================  ===========  ==============================================  ===============================
RV-1   With back-to-back writes a copy whose own       note         None needed.                                    ``+test=skew +seed=6``
       copy comes d cycles after the vote owes
       floor(d / 8) requests and is in step after
       them, and the case of row L-2 owes one.
RV-2   The limit was counted from the vote, while      defect       The limit now counts from the earliest stamp    ``+test=skew +seed=6``
       rule 2 counts a position's age from its                      of the voted position, the age of rule 2, and
       earliest stamp. A copy admitted up to                        a copy whose own copy is at its head at
       SKEW_LIMIT after a late vote would then be                   exactly SKEW_LIMIT rejoins (Section 6.2, rule
       LATE at every later position.                                6). The RTL was changed before the tests.
RV-3   A read among the frames that the rejoining      defect       The rule stays, and the host procedure pads a   not testable in the chip
       copy discards is answered DROPPED on its port                ``RESYNC_X`` write with SKEW_LIMIT / 8 writes
       while the others get the data, so its                        that change nothing before any read (VMC
       processor diverges.                                          interface, Section 8).
RV-4   A copy aligns on the first well-formed          defect       Open in hardware, since the voter keeps no      open
       ``RESYNC_X`` it sends. If that one is lost it                copy of the voted data. The host writes
       aligns on a second one and rejoins shifted,                  ``RESYNC_X`` once an attempt, pads with other
       and after a lapse a stale one can still be                   writes and waits 2 x SKEW_LIMIT after a lapse
       held when the host retries.                                  (VMC interface, Section 8).
RV-5   Whether a copy that rejoins owing requests is   ambiguity    No LATE flag is raised (Section 6.2, rule 6).   ``+test=skew +seed=6``
       flagged LATE was not said.
RV-6   Whether the DISAGREE history is cleared on      ambiguity    It is cleared (Section 6.2, rule 6), as the     ``+test=skew +seed=6``
       rejoining was not said.                                      RTL already did.
RV-7   The host cannot tell a rejoin that waits for    ambiguity    ``VOTE_STATE`` clears when X rejoins, and the   open (no status bit added)
       the copy's own write from one that lapsed.                   host reads it after the padding writes (VMC
                                                                    interface, Section 8).
RV-8   Frames kept behind a held entry can fill the    defect       Closed in release 1.1. The held entry also      ``+test=skew +seed=6`` (1.1
       buffer within SKEW_LIMIT when they are                       lapses when the copy's buffer is full (Section  bench), which fails on release
       back-to-back reads and SKEW_LIMIT exceeds 60,                6.2, rule 6, and Section 3 below). Release 1.0  1.0 (``make eco-bench-on-1.0``
                                                                                                                    at commit 5655d2f)
       and an accepted read then has no response.                   lost the frame, which is its erratum (Section
                                                                    6.3).
RV-9   The DEPTH bound binds only with reads and a     note         Tested with one-byte malformed frames: 15       ``+test=skew +seed=6``
       SKEW_LIMIT of 64 or more.                                    positions rejoin owing 15, and 16 lapse.
RV-10  The outcome of two differing copies with one    ambiguity    Already given by rule 2 and the VMC interface,  ``+test=skew +seed=6``
       failed was not in the review's input.                        Section 8 (dropped with VOTE_FAIL).
RV-11  Which SKEW_LIMIT applies to a rejoin in         ambiguity    The value of the current cycle (Section 6.2,    none
       progress when ``SKEW`` is written was not                    rule 6).
       said.
RV-12  After a lagging copy rejoins, every vote        note         As for any copy within SKEW_LIMIT, no change.   none
       waits for it, so latency grows by its lag.
RV-13  (From the testbench.) When the voted write      note         The rule now says so (Section 6.2, rule 6).     not tested
       lapses at DEPTH positions in the cycle in
       which X's own copy reaches its head, that
       copy is discarded, not held.
RV-14  (From the testbench.) The voter's clock gate    defect       The gate stays open while a copy waits for its  ``+test=skew +seed=6``
       stopped its cycle counter while the ports                    own ``RESYNC_X`` (RTL fixed).
       were idle, so the SKEW_LIMIT of a waiting
       copy never passed and a copy 61 cycles late
       rejoined.
=====  ==============================================  ===========  ==============================================  ===============================

3 Review of the release 1.1 held-entry rule
===========================================

Release 1.1 closes row RV-8 with one change to rule 6: a failed copy's held
``RESYNC_X`` entry also lapses when the copy's buffer is full, as it lapses at
SKEW_LIMIT. The kept entries are then a failed copy's frames, so each read
among them is answered DROPPED, and the copy stays failed with its
``VOTE_STATE`` bit set. This fits the existing rules. A copy with DEPTH entries
behind its own resync is at least a full buffer ahead of the others, which
rule 2 does not allow an active copy either, so it cannot rejoin in step.
Refusing frames with ``pX_rdy`` instead would stall all three ports for one
failed copy, because one register drives the three ready pins.

The changed rule was reviewed as the plan had been, from the requirements and
the changed Section 6 alone, with no part in the change. The cases worked were
back-to-back reads behind the held entry at SKEW_LIMIT 8, 60, 61 and 120,
reads and writes mixed, the voted ``RESYNC_X`` in the cycle in which the buffer
fills and in the cycle after, a second failed copy, a ``SKEW`` write and a port
reset during the hold, and an active buffer that is full while the request
FIFO toward the core is full. The findings and what was done with each are
listed below. Three stay open in hardware, because release 1.1 changes
nothing else in the design.

=====  ==============================================  ===========  ==============================================  ===============================
ID     Finding                                         Severity     Disposition                                     Covered by
=====  ==============================================  ===========  ==============================================  ===============================
RV-15  Section 6 did not say in which cycle a buffer   ambiguity    A buffer is full when it holds DEPTH entries    ``+test=skew +seed=6``
       counts as full, and three readings move the                  at the start of a port cycle (Section 6.2,      (SKEW_LIMIT 60, 61 and 120)
       lapse by up to four cycles.                                  rule 6), as the RTL counts it. The sentence on
                                                                    a frame that arrives as the held entry leaves
                                                                    was dropped, since frames come at least two
                                                                    cycles apart.
RV-16  Reads and writes mixed behind the held entry    note         None needed. The write-only bound is the        not tested with mixed frames
       fill the buffer at t0 + 60 + 4w for w writes,                derivation of SKEW_LIMIT's largest value
       so with writes only both limits fall at                      (Section 6.1).
       SKEW_LIMIT 120.
RV-17  A voted RESYNC_X one cycle after the lapse at   ambiguity    Such a voted write is taken as one that comes   ``+test=skew +seed=6`` (vote a
       full met no paragraph of rule 6, and one                     before X's own copy, which was the discarded    cycle before, in and after the
       reading paired it with a later RESYNC_X of the               entry, so it lapses (Section 6.2, rule 6). A    fill)
       same copy.                                                   vote in the lapse cycle itself wins.
RV-18  With two copies failed no RESYNC can be voted,  ambiguity    Rule 6 now says so, and that only a port reset  not tested with held entries
       and rule 6 did not send the host to the                      or ``rst_n`` restores the voter, as the VMC
       restart.                                                     interface, Section 8 already gave.
RV-19  Whether a voted SKEW value applies in the       ambiguity    It applies from the next port cycle (Section    none
       cycle of its own vote was not said.                          6.2, rule 6), as the RTL registers it.
RV-20  Section 6 did not give the effect of a port     ambiguity    Already given by the VMC interface, Section 9.  not tested during a hold
       reset on a held entry, the kept frames and                   Entries and unsent responses are abandoned,
       VOTE_STATE.                                                  failed copies cleared and VOTE_STATE reads 0.
RV-21  An active buffer that is full while the         defect       Open in hardware, since release 1.1 changes     open
       request FIFO toward the core is full cannot be               only the held entry. It needs the core to stop
       voted, and the next frame is lost while pX_rdy               taking requests while the link stays up. A
       is high.                                                     core or port reset lowers pX_rdy first (VMC
                                                                    interface, Section 9), and under the
                                                                    interface's traffic rules the bench measures
                                                                    no hold-off.
RV-22  After a lapse a later RESYNC_X among the kept   defect       Open in hardware (as RV-4). The host writes     open
       frames is held again, and an early voted                     RESYNC_X once an attempt and pads with other
       RESYNC_X can re-admit X ahead by the frames                  writes (VMC interface, Section 8), so no
       between its two writes.                                      second RESYNC_X follows.
RV-23  A copy re-admitted in the lapse cycle holds     defect       Open in hardware. Rule 5 fails the copy at its  open
       DEPTH - 1 kept frames, and if the others then                next two disagreeing votes, but equal frames
       trail by a cycle rule 2 discards its lone head               (repeated reads) can hide the shift.
       and it runs one frame ahead.
RV-24  Read literally, a held entry was a head of      ambiguity    A held entry is not a head of any position      ``+test=skew +seed=6`` (A and B
       each position and aged the others' positions                 (Section 6.2, rule 6), as in the RTL, where     vote during C's hold)
       from its own stamp.                                          only active copies take part.
RV-25  The rate and order at which kept entries are    ambiguity    In order, one per port cycle, ahead of later    ``+test=skew +seed=6`` (one
       taken after a lapse, and the stamp of a                      frames, and a RESYNC_X among them is held with  DROPPED per read, in order)
       RESYNC_X among them, were not said.                          its own stamp (Section 6.2, rule 6).
RV-26  A set VOTE_STATE bit does not tell a lapse      note         The host reads VOTE_STATE after its padding     ``+test=skew +seed=6`` (bit
       from an attempt still pending.                               writes and waits 2 x SKEW_LIMIT before a retry  stays set, host procedure
                                                                    (VMC interface, Section 8), as for RV-7.        rejoins)
=====  ==============================================  ===========  ==============================================  ===============================

The directed test, ``test_full_buffer`` in ``tb/vmc_eco_tests.svh``, runs
inside ``+test=skew +seed=6``. At commit 5655d2f, where the 1.1 bench was
still a patch, ``make eco-bench-on-1.0`` ran it against release 1.0's RTL and
passed only when 1.0 failed it on an unanswered read.

4 Checks
========

The checks other than the testbench runs are listed below, with what each
holds and the rows it covers. Release 1.1's ECO checks (``eco/``) are in
commit 5655d2f.

===============================  ===========================================================  ==============
Check                            What it holds                                                Rows
===============================  ===========================================================  ==============
``scripts/check_floorplan.tcl``  macro rows, orientations, halos, channel and bands, pad      DR-5
                                 sides and the grid layers of the placed database
``scripts/check_scan.tcl``       chain balance, lockup latches, chain ends, every flop on a   none
                                 chain and placement order (VMC specification, Section 12.1)
``scripts/idle_power``           idle to full-load standard-cell power ratio on the final     DR-6, RV-30,
                                 netlist, idle and full-load targets of release 1.2           RV-36
``runs/first_synthesis.rst``     cell count of the first synthesis and the size decision      DR-11
``make model``                   the ordering rules in the message and cycle models           DR-4, M-1, M-2
``scripts/cdc_jitter_sim``       the bench runs with every synchronizer resolving a change    R2-5
                                 one cycle late at random (runs/cdc_jitter.rst)
``scripts/clock_trees.tcl``      buffers, levels, insertion delay and skew of each clock      RV-32, RV-35,
                                 tree on the routed chip, slow and fast                       RV-36
===============================  ===========================================================  ==============

5 Review of the release 1.2 copy gates
======================================

Release 1.2 puts each processor copy's receiver, alignment buffer and
transmitter behind a copy gate at the ``port_clk`` pad (VMC specification,
Section 3.2) and sizes the ungated clock buffers by slew (Section 11.3). The
function is release 1.1's. The change was reviewed from the requirements and
the changed Sections 3.2 and 11 alone, with no part in the change. The cases
worked were the first byte of a frame in the cycle in which a gate opens, a
frame in the first cycle after a port and a core reset, each reset in
mid-frame and with the gate closed, link-down and link-up with the gate
closed, scan shift and capture, the MBIST and JTAG modes, the idle workload
at the slowest scrub rate and the clock-domain handshakes behind a closed
gate. Rows that hold are listed with the term or rule that makes them hold.
Rows RV-33 and RV-34 concern the unchanged event crossings, which the
sections given did not describe.

=====  ==============================================  ===========  ==============================================  ===============================
ID     Finding                                         Severity     Disposition                                     Covered by
=====  ==============================================  ===========  ==============================================  ===============================
RV-27  First byte of a frame in the cycle in which     holds        The raw strobe reaches the latch while the      sign-off slack (gating checks
       the copy gate opens.                                         clock is low, at least 12.5 ns less pad and     on ``u_copy_gate_*``), every
                                                                    wire before the edge on which the pin           bench run on the final netlist
                                                                    registers take it. Its earliest change (2 ns)   (sign-off gatesim)
                                                                    falls in the high phase.
RV-28  Frame in the first cycle after a port reset,    holds        The link clear holds the gates open while       ``+test=resets +seed=8``,
       and after a core reset.                                      ``pX_rdy`` is low, and frames are ignored       ``+test=scrub +seed=5``
                                                                    whole until it rises (Section 8.2).
RV-29  Each reset in mid-frame or with the gate        holds        Every flop behind a copy gate has an            ``+test=resets +seed=8``,
       closed.                                                      asynchronous reset or holds data only.          ``scripts/xprop_sim``
RV-30  Link clear holds the gates open; read as a      note         The clear is common to the three copies and     ``+test=idle`` in
       per-copy fault, a failed copy would keep its                 holds only while ``pX_rdy`` is low (reset,      ``scripts/idle_power``
       gate open for good.                                          handshake, MBIST). A failed copy does not
                                                                    take the link down.
RV-31  Scan shift and capture through the new gates.   holds        ``scan_en`` holds every gate open in shift. No  ``scripts/scan_shift_sim``,
                                                                    clock domain is added, so chains and lockup     ``scripts/check_scan.tcl``,
                                                                    latches are unchanged. Shift hold between       sign-off slack in ``shift``
                                                                    gated and ungated flops rests on the tree.
RV-32  The ungated ``pX_rdy`` register and the gated   defect       The flow lifts each group of port registers to  sign-off clocks (port skew),
       pin registers see the clock about 1 ns apart.                the latest group's mean at the slow corner      ``flow/cts.tcl`` log
                                                                    (``flow/cts.tcl``, port register balance).
RV-33  A domain reset alone against the voter-event    note         Release 1.5 carries the events in the request   ``+test=resets +seed=8``,
       toggles could lose or invent an event.                       FIFO. A core or port reset takes the link down  ``+test=scrub +seed=5``
                                                                    first, and the core applies the events of
                                                                    every request left in the FIFO before it
                                                                    raises ``link_ack`` (specification, Section
                                                                    8.2).
RV-34  Two events of one source one port cycle apart   note         Release 1.5 writes the events of each port      ``+test=registers +seed=3``,
       could cancel in the toggle crossing.                         cycle into a FIFO entry of their own, so none   ``scripts/voter_room_proof``
                                                                    can cancel another.
RV-35  Ungated buffers sized down and delay cells in   note         Timing repair runs after both steps, and the    sign-off slack (hold at fast),
       the lift change the ungated branch's delay.                  lift is measured after the sizing.              ``scripts/scan_shift_sim``
RV-36  The 0.15 mW left for the port trunk had no      note         Measured on the routed chip (Section 13).       ``scripts/idle_power``,
       sink list behind it.                                                                                         ``scripts/clock_trees.tcl``
=====  ==============================================  ===========  ==============================================  ===============================
