.. ----------------------------------------------------------------------------
.. release_1_5.rst : release 1.5, voter flags in vote order
.. ----------------------------------------------------------------------------

=============
Release 1.5
=============

1 Change
========

Release 1.5 mends one defect of release 1.4 and is laid out once, as a rebuild from the RTL to the GDS on the
die, pads, pad order and pin sides of the earlier releases. The IDCODE version went to 6 (0x60564001).

In release 1.4 each voter event (DISAGREE, LATE, FAILED, VOTE_FAIL, a failure and a rejoin in ``VOTE_STATE``)
crossed into the core through a toggle synchronizer of its own and a pending flag, while the voted request
went through the request FIFO and the arbiter. ``rtl/regfile.sv`` applied each when it arrived, so the order
of a vote's flags against a ``STATUS`` or ``VOTE_STATE`` access followed the two path delays. With nothing ahead
of the access the flags arrived first, but behind a read-modify-write, or at the end of votes in consecutive
port cycles, a ``STATUS`` write cleared flags of its own vote or of a later one, so ``err_irq`` was lost, and a
read returned them.

The events now travel with the requests (commit 3d2859e):

- ``rtl/voter.sv`` writes the 13 events of a port cycle into the request FIFO with the request voted in that
  cycle, or alone with opcode 0 when the vote drops the request, a single copy's head is discarded or a copy
  rejoins at its own late ``RESYNC_X`` write. The discard and the late rejoin now wait for room in the FIFO,
  as a vote does, so no event is raised without a write.
- ``rtl/vmc_core.sv`` widens the request FIFO to 72 bits and drops the 13 event synchronizers, the wake
  synchronizer, the event gate with its hold count and the pending flags.
- ``rtl/arbiter.sv`` keeps the events of the head register's request and applies them in a registered stage
  when the head leaves. For a register access that is the cycle of the access, in which an event wins over a
  ``STATUS`` clear and a read takes the value before the update, so an access sees the flags of every earlier
  vote and none of its own or of later ones.
- While the link goes down the core applies the events of the head register and of every entry left in the
  FIFO, abandons their requests and only then raises ``link_ack``. The port's last write pointer crosses beside
  ``link_down``, within the 8.0 ns bound of the crossing constraints and a metastable cycle, so the FIFO must
  still read empty in the fourth core cycle of this drain.

The MBIST run now keeps ``pX_rdy`` low for 5,151 core cycles against 5,148, the three drain cycles. The
documents state the rule: VMC specification, Sections 3.2, 3.3, 4.2, 6.2, 6.3, 8.2 and 12.3; VMC interface,
the opening paragraph and Section 10.1; design review, rows RV-33 and RV-34; VMC integration, Sections 1 and 8.

2 Tests
=======

Three new checks cover the change. The bench tests were written from the specification by helpers that did
not write the RTL.

``test_status_order`` in ``tb/vmc_errata_tests.svh`` runs at the end of ``+test=registers +seed=3`` (commits
2d42e15 and 97eee15). Each case is sent with a ``STATUS`` write and with a ``STATUS`` read, and checks
``STATUS``, ``VOTE_STATE``, the read's answer and ``err_irq``, then resyncs the failed copy.

=========================  =====================================================================  ============
Case                       Traffic                                                                Expected
=========================  =====================================================================  ============
``own_vote``               B and C send a byte write and the access, A two lone ``3A`` bytes, so  0x041, read
                           A is outvoted and fails at the access's own vote                       0x001
``later_vote``             C 20 cycles behind fails at a byte write; A and B's access and a       0x200, read
                           dropped write are voted in consecutive port cycles                     0x104
``long_burst``             13 frames from A and B, C 100 cycles behind failing at the second      0x200, read
                                                                                                  0x104
``behind_rmw``             C 100 cycles behind fails; two byte writes and a full write to one     0, read
                           word, a dropped write and the access leave the head register in        0x304
                           consecutive core cycles
=========================  =====================================================================  ============

On release 1.4's RTL the registers run failed in each of the first three cases. ``behind_rmw`` was added later
to catch an arbiter that applies the events one core cycle late, and was not run on release 1.4's RTL::

   ERROR 225253.5 ns [registers] STATUS with a STATUS write voted as A fails is 00000000, expected 00000041
   ERROR 225603.5 ns [registers] err_irq rose at t+19 and fell at t+20 with a STATUS write voted as A fails, expected it to stay high
   ERROR 230178.5 ns [registers] STATUS read with a STATUS read voted as A fails answered 11 00000041 on ports B and C, expected 11 00000001
   ERROR 235978.5 ns [registers] STATUS with a STATUS write voted before a dropped write is 00000000, expected 00000200

With the bench's error limit raised, the read of ``later_vote`` answered 0x304 and both ``long_burst`` cases
failed as well. ``behind_rmw`` fails on that late arbiter (STATUS 0x200 against 0, the read 0x104 against
0x304) at nine core periods from 8.0 to 10.0 ns, where the other cases pass. An arbiter that applies the
events when the request enters the head register fails ``own_vote``.

``test_flags_at_link_drop`` runs at the end of ``+test=mbist_traffic +seed=9`` (commit 68c122d). It starts an
MBIST run from the TAP at a fixed ``tck`` edge, 206 port cycles ahead of the ``pX_rdy`` fall, and places a
vote with a flag 0 to 7 port cycles before the fall: a write on which copy A alone differs, and a burst in
which C fails and A and B then differ once. After the run it checks ``STATUS``, ``err_irq`` and ``VOTE_STATE``.
Eleven flags are required and three, at the edge of the window, allowed. It fails when the core acknowledges
``link_down`` without draining the FIFO (STATUS 0x104 against 0x304) and when the head register drops its
events at the link drop (0 against 0x001). A read flush at ``link_down`` hangs the link at the first MBIST run
of eight bench runs.

``scripts/voter_room_proof`` (``make voter-room-proof``, in CI and in ``make signoff``) proves with SBY by
k-induction at depth 10 on ``rtl/voter.sv``, with free inputs and an open clock gate, that every event comes in
a cycle in which the voter writes the request FIFO with the FIFO not full and the link up, and that an entry
without a passing vote has opcode 0 and no response mask. Four faults each give a counterexample and the
target fails unless they do: a lone drop or a late rejoin while the FIFO is full, an event without a FIFO
write, and an event entry that keeps the majority's opcode.

On the release 1.5 RTL the bench passed 17 of 17 items. Sign-off's ``mutants`` check caught 27 of 30 mutants of
its draw, with one proved equivalent, and 18 of 20 control mutants; the survivors are those of release 1.4
(Section 7). One mutant of the draw fell on the new late rejoin line and was caught by ``+test=skew +seed=6``.
``scripts/cdc_jitter_sim`` passed 36 of 36 runs with 24 synchronizers, 14 fewer than before, and 4 of them
never resolved late: the two TAP domain reset synchronizers, the port reset synchronizer and the TAP reset
synchronizer.

3 Runs
======

==========  ==========  =================================================================================
Run         Commit      What it was and what it found
==========  ==========  =================================================================================
U           3d2859e     ``make final picture-final views FLOW_THREADS=8 THREADS=8`` in a fresh clone
                        with an empty build folder. The flow stopped after 27.1 minutes in its final
                        ECO stage on a gate near its slew limit (Section 5). The same clone at commit
                        f619924 ran that stage, the stages after it, the picture and the views in 14.0
                        minutes. ``make signoff FLOW_THREADS=8 THREADS=8`` at commit 118965d skipped
                        every flow stage as unchanged and failed crossings (Section 6) and record,
                        which ran without ``--record`` against release 1.4's figures. Its own
                        ``scripts/check_scan.tcl`` failed one chain's longest hop (Section 7)
V           68c122d     a fresh clone with an empty build folder: ``make final picture-final views``
                        in 38.6 minutes, beside run U's sign-off, gave run U's layout byte for byte.
                        Its ``make signoff`` at commit d66a04b was stopped in the DRC once run U's
                        scan miss was known, after every check that had ended had passed
W           162fb72     a fresh clone with an empty build folder and the new stitch: ``make final
                        picture-final views FLOW_THREADS=8 THREADS=8`` in 49.6 minutes, then at
                        commit f9d5247 ``make signoff FLOW_THREADS=8 THREADS=8
                        SIGNOFF_FLAGS=--record``, which skipped every flow stage as unchanged
==========  ==========  =================================================================================

Run V's synthesis and final databases have run U's sha256 (0497a880... and fffb276e...), and its views and
picture are byte for byte those committed from run U, so at 8 threads the flow repeats exactly. Run W changes
only the scan stitch of the global placement stage, and every stage from there on differs from run U's.
.ci/run in a fresh clone at 162fb72 with an empty HOME passed 8 of 8 steps in 898 s, beside run W's flow.

4 Layout
========

Without the 13 event synchronizers and their gate, and with 13 more bits in each of the four request FIFO
entries, the head register and the event stage, synthesis gave 26,879 cells against run T's 26,902. Runs U,
V and W share that netlist (sha256 0497a880...). The flow's own figures are compared below (slow setup with
ideal clocks at detailed placement, with propagated clocks after routing).

============================================  ================  ================  ================
Figure                                        Run T (1.4)       Run U             Run W (1.5)
============================================  ================  ================  ================
Worst setup after detailed placement          -0.04 ns          -0.23 ns          -0.23 ns
Setup and hold after global routing           +0.34 / -0.01 ns  +0.02 / -0.05 ns  +0.30 / +0.04 ns
Setup and hold after the final ECO stage      +0.684 / +0.051   +0.453 / +0.050   +0.471 / +0.050
Router violations after the final ECO stage   0                 0                 0
Shift port registers lifted                   2 (6 cells)       1 (2 cells)       1 (2 cells)
Drivers sized up for a load or slew limit     1                 3                 2
Scan chain wire at the stitch                 \-                124.4 mm          120.8 mm
============================================  ================  ================  ================

The worst path of the final chip is the MBIST read of bank 0 (``u_core/u_mbist/data_read[0]``, +0.47 ns in
run W's final ECO stage), as in release 1.4. In both runs the final ECO stage found the request FIFO's write
pointer register ``write_gray[0]`` on ``port_clk`` more than 1.0 ns before the clock's mean in shift at the
slow corner (1.624 ns in run W) and put two delay cells in front of its clock pin. The stitch ends chain 0
(``tck`` fall, ``tck``, ``core_clk``) and chain 2 (``core_clk``) on ``pa_rsp_data[0]`` and
``pa_rsp_data[2]``, where release 1.4's ended chains 6 and 7 on ``pb_rsp_data[2]`` and ``pb_rsp_data[3]``.
The chains hold 783 and 784 flops, 6,265 in all, with two lockup latches (VMC specification, Section 12.1).

5 Slew limit after routing (run U)
==================================

Run U's final ECO stage stopped::

   limit: u_core/u_regfile/_2232_/A                                    slow 2.4119 against 2.5074, driver u_core/u_regfile/_2218_
   Error: final_eco.tcl, 134 u_core/u_regfile/_2218_ (sg13g2_a21oi_1) has no stronger size for the limit at u_core/u_regfile/_2232_/A

The routed net of an ``sg13g2_a21oi_1`` in the register file reached 96% of the slew limit at the slow corner,
inside the stage's 10% margin, and the stage sized only buffers and inverters. It now takes the next drive
strength of any combinational cell that is not on the flow's dont-use list, and still leaves flops, latches and
clock gates alone (commit f619924). In run U it then printed::

   limit: u_core/place17253 sg13g2_buf_2 to sg13g2_buf_4
   limit: u_core/u_regfile/_2218_ sg13g2_a21oi_1 to sg13g2_a21oi_2
   limit: u_core/u_regfile/_1672_ sg13g2_a21oi_1 to sg13g2_a21oi_2
   limit: 3 drivers sized up
   limit: 0 load and slew limits missed on the routed wires

Run W's placement came out without these nets near their limit, and its stage sized two buffers only.

6 Crossings (run U)
===================

Run U's sign-off failed the crossings check::

   FAIL  crossings    15 of 18 items passed, 102 s
           fail qualified/u_core.u_req_fifo.g_entry[*].word: in mode capture, pa_rsp_data[0] takes u_core.u_rsp_fifo.g_entry[*].word with no select, enable or clock gate that follows from a listed synchroniser out of core_clk
           fail other/*: *, pb_rsp_data[2], pb_rsp_data[3]: matches no crossing that an earlier entry has not taken

The capture-mode waiver of ``signoff/vmc_common.toml`` names the scan-out pins on which the stitch ends a
``core_clk`` chain, so that a new stitch fails instead of being waived, as this one did. It now names
``pa_rsp_data[0]`` and ``pa_rsp_data[2]`` and stands ahead of the FIFO-word entry, since chain 0 ends on a
response FIFO word (commit d1b3076). ``signoff run --only lock,design,crossings`` on run U's database then
passed 18 of 18. Run W keeps the chain ends on the same pins.

7 Scan order (runs U and W)
===========================

Run U's ``scripts/check_scan.tcl`` failed in ``make signoff`` on the final database and in ``.ci/run`` on the
detail-placed one::

   FAIL  chain 1: placement order, hop 1 of 782 by length, 634 um against 473 um (reference's 338 um + 25% + 50 um)

The 634 um hop ran from the request FIFO words to the link's synchronizers. Chain 1 was a piece of the
``port_clk`` stream, kept in the stream's direction and shortened by reversals of at most 48 flops. From that
end the shortening left the hop, which the other end avoids (308 um at the global placement's places), and
detailed placement then moved cells enough to change the check's own reference, which passed on the
databases before it. The stitcher now lays each chain again between its own pins, each domain along the
curve and the first either way round, shortened by reversals of up to 192 flops, and keeps the shorter
(commit 162fb72). The check was not changed. On a ``make place`` of that commit it found no miss, chain 1's
longest hop is 307 um, and the chains hold 120.8 mm of wire against 124.4 mm.

8 Verdict
=========

Run W's ``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` at commit f9d5247 skipped every
flow stage as unchanged, ran ``signoff run signoff/vmc_chip.toml`` and the project's own scripts, and exited
0 after 81.7 minutes::

   SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

The checks' figures against release 1.4's sign-off (run T) are listed below.

==============================================  ==================  ==================
Figure                                          Run T (1.4)         Run W (1.5)
==============================================  ==================  ==================
Setup, slow corner, every mode                  +0.684 ns           +0.471 ns
Hold, fast corner, every mode                   +0.051 ns           +0.050 ns
Port-register skew, worst                       0.573 ns            0.598 ns
Power, MBIST workload, typical                  31.77 mW            31.84 mW
Static IR drop, VDD / VSS                       0.39% / 0.47%       0.40% / 0.49%
Cells at synthesis                              26,902              26,879
Standard-cell area                              719,137 um2         714,656 um2
Wire length                                     2.398 m             2.454 m
DRC, kit deck                                   clean, 3,277 s      clean, 3,700 s
LVS                                             21 of 21            21 of 21
==============================================  ==================  ==================

The worst port-register skew is that of ``port_clk`` at the slow corner, 0.598 ns against 0.75 ns in func, on
``u_core/u_port/u_rx_a/frame_pin``. Sign-off's slack at each mode and corner equals the flow's own (``make
flow-slack``).

The own scripts of ``make signoff`` all passed on run W's final database: the flow's slack per mode and corner
(equal to sign-off's everywhere), the voter proof and its four faults, scan shift 8 of 8 chains, the four-state
reset simulation on RTL and netlist, idle power 0.625 mW (4.58% of 13.632 mW, limits 1.40 mW and 15%, down from
0.869 mW without the event gate and its synchronizers), views-check 53 of 53, pin timing from the views, the
floorplan (the nearest bond pad opening 25.000 um from the seal ring), scan (783 to 784 flops a chain, 0 misses,
wire within -9.8% to +1.6% of the reference order), routing layers (no signal wire above Metal5) and the clock
tree table. runs/signoff.csv holds the figures that run W recorded.

9 Not run and open
==================

- No release run (``signoff run --release``) was made, so seven of the eight own-check faults were not planted
  by sign-off on the final database.
- The bench tests line up their votes with the core's pipeline by timing that they do not measure; a change of
  the pipeline could leave them passing without reaching their case. ``behind_rmw`` catches an arbiter that
  applies the events one core cycle late at the bench's one port clock of 25 ns, checked at nine core periods.
- The drain's wait of four core cycles at a link drop rests on the 8.0 ns bound of the crossing constraints and
  one metastable cycle; ``scripts/cdc_jitter_sim`` delays a synchronizer by one cycle only. A link drop by a
  TAP domain reset with requests queued in the core is not tested.
- The voter proof holds the voter's clock gate open and leaves its inputs free; it says nothing of the
  alignment buffers or of the core side.
- The Murphi models were not run; the ordering rules of the memory did not change.
- Five mutants of sign-off's draw survive, as in release 1.4's sign-off: ``rtl/mbist.sv:133``,
  ``rtl/vmc_core.sv:771`` (785 before the edit), ``rtl/port_side.sv:133`` (listed in ``signoff/pending``),
  ``rtl/port_link.sv:136`` and ``rtl/arbiter.sv:581`` (554 before). The check passes at 90% against 85%.
- ``scripts/check_scan.tcl`` builds its reference from the places at check time, and small moves across a fold
  of the Hilbert curve change that reference's longest hop a good deal, as between run U's global and detailed
  placements. The check was left as it was.
- The final ECO stage sizes combinational drivers only; a flop, latch or clock gate near a limit still stops
  it.
