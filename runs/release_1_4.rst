.. ----------------------------------------------------------------------------
.. release_1_4.rst : release 1.4, short malformed entries
.. ----------------------------------------------------------------------------

=============
Release 1.4
=============

1 Change
========

Release 1.4 mends one defect of release 1.3's voter inputs and is laid out once, as a rebuild from the RTL to
the GDS on the die, pads, pad order and pin sides of the earlier releases and with release 1.3's flow. The
IDCODE version went to 5 (0x50564001).

The deserializer of ``rtl/port_rx.sv`` loaded ``address_high`` and ``address_low`` only from bytes 1 and 2 of a
frame and kept them from one frame to the next. A malformed frame is entered at its end with the address
registers as they stand, so a frame of one or two bytes carried address bytes of the copy's previous frame.
With two or three invalid entries, rule 1 flags a copy whose entry differs from the bitwise majority of the
three, and copies whose previous requests differed therefore entered different entries for the same malformed
frame. A copy outvoted on a read and then flagged again on the short frame was marked failed, and after three
different reads two copies were failed and the voter served nothing until a port reset.

The first byte of every frame now clears both address registers (commit 21e0d06), so every byte that a frame
did not carry is 0 in its entry. Frames of three bytes or more carry both address bytes and are not changed.
The reference model's ``frame_entry`` cleared the whole address of a frame shorter than three bytes, including
byte 1 of a two-byte frame, and now keeps that byte as the RTL does.

The documents state the rule: VMC specification, Sections 6.1, 6.3 and 12.3; VMC interface, the opening
paragraph and Section 10.1; VMC integration, Sections 1 and 8.

2 Test
======

``test_short_malformed_after_disagreement`` in ``tb/vmc_errata_tests.svh`` (commit 15264e4) runs at the end of
``+test=frames +seed=7``, after ``test_identical_malformed``. Each of its 40 cases sends a position whose entries
differ, then the same malformed frame from every copy in one cycle, then a write and a read on all three ports,
and checks that the malformed vote flags VOTE_FAIL alone, that VOTE_STATE is 0 and that every port is served.
The cases are listed below.

==========================================================================  =====
Cases                                                                       Count
==========================================================================  =====
80, 40, 80 00 and 40 00 behind reads of words 1 and 2, each copy outvoted   12
80 and 40 behind reads of 0x0102 and 0x0002, which differ in byte 1 only    6
80 behind three different reads in three rotations, 40 00 in one            4
The four short frames behind writes whose vote drops them with no flag      12
80 00 05 and the overlong read 40 00 05 00, each copy outvoted              6
==========================================================================  =====

With ``rtl/port_rx.sv`` of release 1.3 in an otherwise unchanged tree, the frames run failed at the first
case::

   ERROR 130053.4 ns [frames] port A: read of 0010 answered 08 00000000, expected 01 86723c0a (1 allowed)
   ERROR 130528.5 ns [frames] STATUS after frame 80, with port A outvoted on reads of 0001 0002 0002 is 00000241, expected 00000201 (may also hold 00000000)
   ERROR 130878.5 ns [frames] VOTE_STATE after frame 80, with port A outvoted on reads of 0001 0002 0002 is 00000001, expected 00000000

STATUS 0x241 is DISAGREE A, FAILED A and VOTE_FAIL. With the error limit raised all 34 short-frame cases failed
and the 6 controls passed, and the other eleven bench runs passed. With only the clear of ``address_high``
taken out, the six cases of byte 1 failed, and with only the clear of ``address_low`` taken out, 34 cases
failed. On release 1.4's RTL the bench passed 17 of 17 items. Sign-off's ``mutants`` check, run with
``--only lock,design,bench,coverage,mutants``, caught 27 of 30 mutants of its draw, with one proved equivalent,
and 18 of 20 control mutants. The mutant that moves the first byte's arm so that ``address_low`` keeps its
value is caught only by this test. The five survivors are those of release 1.3's sign-off (Section 6).
``scripts/cdc_jitter_sim`` passed 36 of 36 runs on the new RTL.

3 Runs
======

==========  ==========  =================================================================================
Run         Commit      What it was and what it found
==========  ==========  =================================================================================
R           21e0d06     ``make final`` and ``make picture-final views`` in a fresh clone with an empty
                        build folder: the release 1.4 layout from the RTL to the GDS and its views, in
                        88.6 minutes at 8 threads. ``make signoff`` at commit a444c6d, which holds
                        those views, skipped every flow stage as unchanged and failed the electrical
                        check on one buffer's load (Section 5). It was stopped in its DRC, after LVS
                        had passed
S           707c232     the same clone at the commit of the new final ECO stage: that stage, fill, GDS,
                        picture and views again (committed in 6be7085), then ``make signoff
                        FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` at commit 6be7085. Every
                        check that had ended passed; the run was ended in its DRC when the machine
                        it ran on was shut down, and the own scripts after sign-off did not run
T           f0fd91d     a fresh clone with an empty build folder on a new machine: ``make final
                        picture-final views FLOW_THREADS=8 THREADS=8`` in 36.5 minutes, then ``make
                        signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record``, which skipped every
                        flow stage as unchanged
==========  ==========  =================================================================================

Run T's synthesis database has run R's sha256 (f5ca1efc...), its final ECO stage printed run S's lines of
Section 5 word for word, and its views and picture are byte for byte equal to those committed from run S in
6be7085. At 8 threads the flow repeats exactly, so run T's layout is run S's. The commits after 6be7085 change
no netlist or layout: 5bfa827 mends a print line of the final ECO stage (Section 5), f0fd91d a comment of that
stage, and 756ef94 the IDCODE comment in ``rtl/jtag_tap.sv``. ``.ci/run`` in a fresh clone at f0fd91d, with an
empty HOME, passed 7 of 7 steps in 608 s on run T's machine while run T's flow ran beside it, as it had in
1,198 s on run S's machine.

4 Layout
========

The new clears add a load of 16 flops per port to the deserializer's first-byte decode, and placement came
out differently from run Q's. The flow's own figures of the two runs are compared below (slow setup with
ideal clocks at detailed placement, with the propagated clocks after routing).

============================================  ================  ================
Figure                                        Run Q (1.3)       Run T (1.4)
============================================  ================  ================
Setup after detailed placement                +0.20 ns          -0.04 ns
Setup and hold after global routing           +0.32 / +0.04 ns  +0.34 / -0.01 ns
Setup and hold after the final ECO stage      +0.667 / +0.051   +0.684 / +0.051
Router violations after the final ECO stage   0                 0
Shift port registers lifted                   1 (2 cells)       2 (6 cells)
Drivers sized up for a load or slew limit     none sought       1
============================================  ================  ================

Runs R, S and T gave the same figures at every stage. Run S started from run R's second ECO round database.

The worst path after detailed placement was the MBIST read check (``u_mbist/check_read[0]``), which
the clock tree and ECO stages closed as in run Q. The final ECO stage found two entry registers of the request
FIFO on ``port_clk`` 1.193 and 1.170 ns before the clock's mean in shift at the slow corner::

   shift port registers of port_clk: 57, mean 2.791 ns at the slow corner
   shift port registers of core_clk: 4, mean 2.493 ns at the slow corner
   shift port registers of tck: 23, mean 1.339 ns at the slow corner
   shift port registers more than 1.0 ns early: 2
   lift 1: sg13g2_dlygate4sd3_1 in front of u_core/u_req_fifo/g_entry[2].word[4]$_DFF_P_/CLK, 1.193 ns early
   lift 2: sg13g2_dlygate4sd3_1 in front of u_core/u_req_fifo/g_entry[3].word[6]$_DFF_P_/CLK, 1.170 ns early
   shift port lift: 6 cells
   [INFO RSZ-0032] Inserted 2 hold buffers.
   shift port lift: 11 nets to route again

A delay cell and two ``sg13g2_buf_2`` went in front of each register. The stage measures on the second ECO
round's extraction, which does not hold the new nets, so the figures after the first lift are estimates.

The stitch of run R differs from run Q's in two chains. Chain 5 now runs from ``core_clk`` to ``port_clk``
with one lockup latch, and chain 6 starts with the 17 falling-edge flops of ``tck`` and ends on ``core_clk``.
The scan-out pins that end a chain on ``core_clk`` are now ``pb_rsp_data[2]`` and ``pb_rsp_data[3]``, so the
capture-mode crossing waiver of ``signoff/vmc_common.toml`` names those two pins instead of ``pb_rsp_data[1]``
and ``pb_rsp_data[3]`` (commit a444c6d).

5 Load limit after routing
==========================

Run R's sign-off failed one item family of ``electrical``::

   FAIL  electrical   41 of 46 items passed, 1002 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/place16328/X 302.9 fF (at most 300)

The same pin failed in all five modes. ``u_core/place16328`` is a ``sg13g2_buf_1`` that the placement stage's
repair put in front of seven loads in the write queue and the scrubber, about 400 um from the driver, and its
routed wire holds 0.28 pF. The ECO rounds repair load and slew on placement estimates, which put the net
inside the limit. The flow's own extraction of the routed chip gave the same 0.3029 pF as sign-off's, and both
ECO rounds printed ``eco: 32 slew and 33 load limits missed``, one load more than the 32 output pads whose
10 pF board load sign-off judges apart, but no stage acted on the count.

The final ECO stage (``flow/final_eco.tcl``, commit 707c232) now reads the load and slew checks of both corners
on the second ECO round's extraction. Every driver within 10% of a limit is sized up one drive strength at a
time while its net stays inside the margin, buffers and inverters only, and pads, macros, ports and clock nets
are left out. The stage then repairs timing and routes the changed nets as for a lift, and after its own
extraction it lists every limit still missed and stops on any. On run R's database it printed::

   limit: u_core/place16328/X                                          slow 0.3029 against 0.3000, driver u_core/place16328
   limit: u_core/place16328 sg13g2_buf_1 to sg13g2_buf_2
   limit: 1 drivers sized up

In run S the stage put the same two lifts as in run R in front of the request FIFO registers (Section 4), added
two hold buffers and routed 13 nets again with no routing or antenna violation. Its report on its own
extraction ended with::

   limit: 0 load and slew limits missed on the routed wires
   slack: slow setup 0.684 ns, hold 0.226 ns
   slack: fast setup 3.967 ns, hold 0.051 ns

The list at the end of the stage, run alone on run R's second ECO round database, the bad input, counted the
miss::

   limit missed: u_core/place16328/X                                          slow 0.3029 against 0.3000
   limit: 1 load and slew limits missed on the routed wires

That trial showed the list printing the limit before the load. Commit 5bfa827 mends the print line only, and
run S's stage, of commit 707c232, missed no limit and printed no such line. The resized buffer changed the
abstract LEF and moved arcs of the timing models by less than 0.0001 ns.

6 Verdict
=========

Run T's ``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` at commit f0fd91d skipped every flow
stage as unchanged, ran ``signoff run signoff/vmc_chip.toml`` and the project's own scripts, and exited 0 after
72.3 minutes::

   SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

The checks' figures against release 1.3's sign-off (run Q) are listed below.

==============================================  ==================  ==================
Figure                                          Run Q (1.3)         Run T (1.4)
==============================================  ==================  ==================
Setup, slow corner, every mode                  +0.791 ns           +0.684 ns
Hold, fast corner, every mode                   +0.051 ns           +0.051 ns
Port-register skew, worst                       0.630 ns            0.573 ns
Power, MBIST workload, typical                  31.73 mW            31.77 mW
Static IR drop, VDD / VSS                       0.41% / 0.50%       0.39% / 0.47%
Cells at synthesis                              26,669              26,902
Standard-cell area                              709,033 um2         719,137 um2
Wire length                                     2.368 m             2.398 m
DRC, kit deck                                   clean, 6,070 s      clean, 3,277 s
LVS                                             21 of 21            21 of 21
==============================================  ==================  ==================

The worst port-register skew is that of ``port_clk`` at the slow corner, 0.573 ns against 0.75 ns in func,
on ``u_core/u_port/u_rx_b/frame_pin``. Sign-off's slack at each mode and corner equals the flow's own
(``make flow-slack``). The DRC deck ran on a faster machine than run Q's, so its time is not comparable.

The own scripts of ``make signoff`` all passed on run T's final database: scan shift 8 of 8 chains, the
four-state reset simulation on RTL and netlist, idle power 0.869 mW (6.38% of 13.612 mW, limits 1.40 mW and
15%), views-check 53 of 53, pin timing from the views, the floorplan (the nearest bond pad opening 25.000 um
from the seal ring), scan (782 to 783 flops a chain, 0 misses, wire within -8.2% to +3.0% of the reference
order), routing layers (no signal wire above Metal5) and the clock tree table. runs/signoff.csv holds the
figures that run T recorded.

7 Not run and open
==================

- No release run (``signoff run --release``) was made, so seven of the eight own-check faults were not planted
  by sign-off on the final database.
- The port-register skew of chain ends is mended in the final ECO stage, not in the clock tree stage, whose
  balance covers the port registers of func only.
- The Murphi models were not run; the ordering rules did not change.
- The bench cannot show ``pX_rsp_frame`` high in the first cycle of a low ``pX_rdy``, which the locked port agent
  rejects.
- Frames that arrive while ``pX_rdy`` is low are ignored but still clock the deserializer. The test does not
  send a short malformed frame behind such an ignored frame.
- Five mutants of sign-off's draw survive, as in release 1.3's sign-off: ``rtl/mbist.sv:133`` (``start`` stuck
  at 0 in the logic of ``done``), ``rtl/vmc_core.sv:785`` (``arbiter_busy`` stuck at 1 in ``core_busy``),
  ``rtl/port_side.sv:133`` (copy C's gate held open, listed in ``signoff/pending``), ``rtl/port_link.sv:136``
  (``link_down`` never reset) and ``rtl/arbiter.sv:554`` (``|access_valid`` stuck at 1 in ``busy``). The check
  passes at 90% against 85%, and no test was added for them in this release.
- A malformed entry's address never reaches a pin, so the test sees it only through the flags. A fault that
  changed every copy's malformed entry in the same way would not be seen.
