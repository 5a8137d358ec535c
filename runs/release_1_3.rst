.. ----------------------------------------------------------------------------
.. release_1_3.rst : release 1.3, voter and TAP errata
.. ----------------------------------------------------------------------------

=============
Release 1.3
=============

1 Change
========

Release 1.3 mends three defects of release 1.2's function and two of its own checks, and is laid out once, as a
rebuild from the RTL to the GDS on release 1.2's die, pads, pad order and pin sides and with release 1.2's flow.
The IDCODE version went to 4 (0x40564001). The changes are these:

1. Identical malformed entries (``rtl/voter.sv``, commit 516ee22). Rule 1 flagged every invalid entry, so three
   copies that sent the same malformed frame were all flagged, and after two such votes all three were failed
   and the voter served nothing until a port reset. With two or three invalid entries the flags now follow the
   bitwise majority of the three entries, as for three valid ones: equal entries are not flagged, and a
   majority that equals none of the entries flags no copy. The reference model's ``vote_position`` follows the
   same rule.
2. Full-buffer vote (``rtl/voter.sv``, ``rtl/port_side.sv``, commit 516ee22). An active buffer that held DEPTH
   entries called a vote at once, which voted a copy alone when it led by more than (DEPTH - 2) x 8 + 4 port
   cycles with DEPTH - 1 writes and a read, although SKEW_LIMIT (up to (DEPTH - 1) x 8) allows it to wait. A
   full buffer now calls a vote only when a frame completes at it, the one case in which a frame would be lost.
   Under the traffic rules a copy within the limit sends at most DEPTH frames before its oldest position is
   voted (VMC specification, Section 6.1), so it never meets that vote. SKEW_MAX and the SKEW reset value stay
   (DEPTH - 1) x 8, 120 at DEPTH 16.
3. TAP update edge (``rtl/jtag_tap.sv``, ``rtl/toggle_sync.sv``, ``rtl/vmc_core.sv``, commit 516ee22). The
   ``DOMAIN_RESET`` and ``MBIST_CTRL`` update registers and the MBIST start toggle now change on the falling edge
   of ``tck`` in Update-DR, as IEEE 1149.1 asks, instead of on the rising edge that leaves the state. The
   falling-edge domain of ``tck`` grows from the ``tdo`` flop to 17 flops, which the stitcher puts at the head of
   chain 5.
4. Placement order of the scan chains (``scripts/check_scan.tcl``, commit 37a7c3b). The check builds a
   reference order of each chain's own flops along the stitcher's Hilbert curve and bounds the chain's wire and
   its hops against it (Section 4). The fault ``reordered_chain`` shows it failing.
5. Capture-mode crossing waiver (``signoff/vmc_common.toml``). The entry that waived crossings from any clock to
   ``p*_rsp_data`` (24 pins) names the scan-out pins that end a chain on another clock (Section 5).

The documents state the new rules: VMC specification, Sections 6.1 to 6.3, 12.1 and 12.3; VMC interface,
Sections 2.2, 3, 4.1, 4.2, 8 and 10.1; VMC integration, Section 7.2 (commit c07eb6d).

2 Tests
=======

Each defect has a test in ``tb/vmc_errata_tests.svh`` (commit cde3e8f), called at the end of an existing run
of the bench. Each failed on release 1.2's RTL and passes on release 1.3's.

``test_identical_malformed`` (``+test=frames +seed=7``) sends the 6-byte frame 8F 00 01 11 22 33 twice from
every copy, then a write of 0x0000CAFE to word 2 and its read. On release 1.2::

   ERROR 124303.5 ns [frames] read of 0002 after two identical malformed frames answered 08 00000000 on ports A, B and C, expected 01 0000cafe
   ERROR 128103.5 ns [frames] STATUS after two identical malformed frames is 000003c7, expected 00000200 (may also hold 00000000)

``test_leading_copy`` (``+test=skew +seed=6``) lets B, then A, then C lead by 117 port cycles with 15 writes and
a read, then B by 119 (SKEW_LIMIT - 1). On release 1.2::

   ERROR 596728.5 ns [skew] read of 0700 with copy B 117 port cycles ahead answered 08 00000000 on port B, expected 01 5bdbe0ee
   ERROR 597078.5 ns [skew] STATUS with copy B 117 port cycles ahead is 00000282, expected 00000000 (may also hold 00000000)
   ERROR 597428.5 ns [skew] VOTE_STATE with copy B 117 port cycles ahead is 00000002, expected 00000000

``test_tap_update_timing`` (``+test=resets +seed=8``) requests a port reset through ``DOMAIN_RESET`` and an
MBIST run through ``MBIST_CTRL`` at ``tck`` periods of 50, 300 and 1,000 ns and counts port cycles from the
falling edge of ``tck`` in Update-DR until all three ``pX_rdy`` are low. On release 1.2 (4 and 5 cycles at
50 ns)::

   ERROR 279053.5 ns [resets] pX_rdy fell 9 port cycles after Update-DR of DOMAIN_RESET with tck at 300 ns, limit 6
   ERROR 290778.5 ns [resets] pX_rdy fell 10 port cycles after Update-DR of MBIST_CTRL START with tck at 300 ns, limit 6
   ERROR 362053.5 ns [resets] pX_rdy fell 23 port cycles after Update-DR of DOMAIN_RESET with tck at 1000 ns, limit 6
   ERROR 400078.5 ns [resets] pX_rdy fell 24 port cycles after Update-DR of MBIST_CTRL START with tck at 1000 ns, limit 6

On release 1.3 the three tests pass, and ``pX_rdy`` falls 3 port cycles after ``DOMAIN_RESET`` and 4 after
START at all three periods.

Three existing checks of the bench changed with the rules. The model check of ``vote_position`` expects no flag
for three equal malformed entries and gains a case of two equal malformed entries beside a valid one (the valid
copy is flagged). The flood of short frames behind a held ``RESYNC_C`` in ``test_rejoin`` sends DEPTH + 2 frames
instead of DEPTH + 1, because the full buffer is voted only on a completing frame, and two such votes are what
fail B. The core reset in ``test_resets`` is requested two port cycles later: the earlier TAP edge moved the fall
of ``pX_rdy`` onto a response byte, which the port may still send in that cycle (VMC interface, Section 3) but
the port agent takes as a failure.

3 Runs
======

==========  ==========  =================================================================================
Run         Commit      What it was and what it found
==========  ==========  =================================================================================
B12         95857b3     release 1.2 rebuilt in a fresh clone (``make final``), the databases on which the
                        placement-order check and the narrower crossing waiver were tried
M           516ee22     ``make signoff`` in a fresh clone with an empty build folder: the release 1.3
                        layout from the RTL to the GDS and its views; its flow ended with setup
                        +0.676 ns and hold +0.051 ns. It was stopped after the views, because the
                        views and the picture had to be committed before a verdict could pass, and its
                        ``scan_chains.tsv`` gave chain 5 766 shift cycles instead of 782 (Section 4)
N           (below)     ``make signoff SIGNOFF_FLAGS=--record`` in run M's clone, moved on to the release
                        commit: global placement ran again with the corrected stitcher and wrote a
                        database byte for byte equal to run M's, so every later stage was skipped as
                        unchanged, and sign-off and the own scripts judged run M's chip
Q           (below)     ``make eco`` in a fresh clone with an empty build folder at commit 4e068ba:
                        every stage through the second ECO round as in run M (global placement's
                        database byte for byte equal, sha256 c64a1640...), then the final ECO stage of
                        commit 544b8a4 (Section 6), ``make final picture-final views``, and
                        ``make signoff SIGNOFF_FLAGS=--record`` at the release commit
==========  ==========  =================================================================================

4 Scan chains in placement order
================================

``scripts/check_scan.tcl`` builds, for each chain, a reference order of the chain's own flops: its clock
domains in their order along the chain, each sorted along the stitcher's Hilbert curve, entered at the end
nearer the previous flop (a falling-edge domain, which heads the stitcher's stream, in curve order) and
shortened by the stitcher's reversals of up to 48 flops. A chain fails when its wire, from the scan-in pad
through every element to the scan-out pad, exceeds the reference's by more than 10%, or when any of its hops,
longest against longest, exceeds the reference's hop of the same rank by more than 25% plus 50 um. The figures
on the final databases are listed below (wire in um).

=====  ======  =========  =========  =========  =========  ======================================
Chain  Flops   1.2 wire   1.2 ratio  1.3 wire   1.3 ratio  1.3 longest hop, chain and reference
=====  ======  =========  =========  =========  =========  ======================================
0      782     14,783     0.938      14,263     1.021      656 and 656
1      783     14,917     0.938      14,622     0.924      165 and 785
2      783     17,207     0.999      18,150     0.937      812 and 787
3      782     12,972     1.026      12,690     1.020      51 and 129
4      782     20,530     1.007      15,056     1.003      176 and 292
5      783     18,266     1.019      20,578     1.011      951 and 951
6      782     14,190     0.973      17,152     0.974      611 and 611
7      783     16,552     0.999      17,049     0.994      664 and 685
=====  ======  =========  =========  =========  =========  ======================================

Release 1.2's figures are those of run B12's ``6_final.odb``, release 1.3's those of run M's. The flops are
release 1.3's; release 1.2's chains 4 and 5 hold 783 and 782. Chain 3 of run B12 restitched in netlist order
(a trial, not committed) came to 9.97 times its reference wire, with a hop of 528 um against 102 um. The fault ``reordered_chain``
(``tests/faults/reorder_chain.tcl``) moves the middle flop of chain 3 that lies farthest from the chain's end
to just ahead of its last flop, as an ECO might hang a flop on. On run M's ``3_3_detail.odb``::

   reorder_chain: u_core/u_port/u_align_a/g_entry\[8\].data\[17\]$_DFF_P_ moved from element 260 of chain 3 to element 780, ahead of u_core/u_port/u_align_a/g_entry\[10\].address\[6\]$_DFF_P_
   FAIL  chain 3: placement order, hop 2 of 781 by length, 417 um against 186 um (reference's 109 um + 25% + 50 um)
   check_scan: 1 misses

The first version of the fault moved element 400, which on run M's layout lies near the chain's end, and the
check passed it; the fault now picks the farthest flop. The first version of the check turned the falling-edge
run round like any other and failed run M's chain 5 with a 406 um hop that the stitcher lays by its own rule.

Release 1.3's 17 falling-edge flops of ``tck`` also showed that ``scripts/scan_stitch.tcl`` counted only
rising-edge flops as shift cycles, which is right for release 1.2's single ``tdo`` flop at the head of a chain.
Each falling-edge flop after the first holds a bit of its own, so chain 5 loads in 782 cycles, and
``scripts/scan_shift_sim``, which takes the count from ``scan_chains.tsv``, would have expected 766. The
stitcher now counts every flop and one less for a falling-edge head (commit f8d966f). Global placement run again
with it on run M's ``2_5_pdn.odb`` at 8 threads wrote a ``3_1_global.odb`` byte for byte equal to run M's
(sha256 c64a1640).

5 Capture-mode crossing waiver
==============================

The entry of ``signoff/vmc_common.toml`` that waived capture-mode crossings from any clock to ``p*_rsp_data``
matched all 24 response data pins. Sign-off's crossings check fails a name that matches no crossing, and
naming the eight scan-out pins failed on run B12's netlist::

   fail other/*: pa_rsp_data[0], pa_rsp_data[1], pa_rsp_data[2], pa_rsp_data[3], pb_rsp_data[1] and 1 more: matches no crossing that an earlier entry has not taken

Six of the eight end chains of ``port_clk``, the pins' own clock, and carry no crossing. The entry therefore
names the two pins that end a chain on ``core_clk`` in release 1.3, ``pb_rsp_data[1]`` (chain 5) and
``pb_rsp_data[3]`` (chain 7). On run M's netlist the crossings check passed 18 of 18 items with those two
crossings taken by the entry. On run B12's netlist, whose ``core_clk`` chains end on ``pb_rsp_data[0]`` and
``[3]``, the same entry fails::

   fail unlisted/capture: 1 crossings with no [[crossing]] entry: u_core.u_arbiter.rmw_data[18] (core_clk) to pb_rsp_data[0] (port_clk).
   fail other/*: pb_rsp_data[1]: matches no crossing that an earlier entry has not taken

so a layout that moves a chain end fails the check instead of being waived.

6 Port-register skew in shift mode
==================================

Run N failed one item of ``clocks``: in shift mode at the slow corner ``u_core/u_port_reset.stage_2`` saw
``port_clk`` at 1.592 ns against the clock's mean of 3.169 ns, 1.577 ns early, where 1.5 ns (3% of the 50 ns
shift period) is allowed. The register is the port reset synchronizer's second stage and the last flop of
chain 6: in test mode its ``Q`` reaches ``pb_rsp_data[2]``, so in shift it is a port register, while in func
it is not. It hangs on a leaf of the ungated ``port_clk`` trunk (``clknet_4_6__leaf_in_port_clk_regs``), which
the clock tree stage leaves about 1.6 ns ahead of the three gated copy trees. The clock tree stage's port
register balance lifts the port registers of func (the three copies' pin registers and the ``pX_rdy``
register), not the chain ends.

The final ECO stage (``5_5_fix``, ``flow/final_eco.tcl``, commit 544b8a4) now finds the port registers of shift
on the routed database. With ``test_mode`` and ``scan_en`` held high by case analysis it takes the registers
that paths from and to the port and scan pins start or end on, as ``flow/clock_report.tcl`` does, and compares
each with its clock's mean at the slow corner, on the second ECO round's extraction. Each one over 1.0 ns early
gets delay cells in front of its clock pin until it is within 0.5 ns; the stage then repairs hold and setup
with the ECO rounds' margins and routes the changed nets again. In run Q it printed::

   shift port registers of port_clk: 58, mean 3.169 ns at the slow corner
   shift port registers of core_clk: 4, mean 2.515 ns at the slow corner
   shift port registers of tck: 23, mean 1.312 ns at the slow corner
   shift port registers more than 1.0 ns early: 1
   lift 1: sg13g2_dlygate4sd3_1 in front of u_core/u_port_reset.stage_2$_DFF_PN0_/CLK, 1.577 ns early
   lift 2: sg13g2_dlygate4sd3_1 in front of u_core/u_port_reset.stage_2$_DFF_PN0_/CLK, 0.999 ns early
   shift port lift: 2 cells
   shift port lift: 0 setup and 3 hold endpoints inside the margins
   [INFO RSZ-0032] Inserted 4 hold buffers.
   shift port lift: 9 nets to route again

The 58 port registers and the 1.577 ns are sign-off's own count and figure. The lift cost the synchronizer's
``D`` input, from the first stage, 0.557 ns of hold, which four hold buffers mended. The
detailed route of the nine nets ended with no violation and no antenna violation, and the stage's report on its
own extraction gave slow setup +0.667 ns and fast hold +0.051 ns. A first try, which used buffers once less
than 0.6 ns was missing, as the clock tree stage does, put one delay cell and six ``sg13g2_buf_2`` in front of
the register; the stage now uses delay cells while more than 0.3 ns is missing.

The stage changed the layout around the two delay cells and the four hold buffers, so ``make views`` gave a
new abstract LEF (obstructions) and new timing models, committed in 238957a with the picture of run Q. One arc of
the models moved by more than 0.01 ns: the setup (recovery) of ``rst_n`` against ``port_clk``, 0.461 ns before
and 0.311 ns after at the slow corner, since the lifted register is one of its endpoints.

7 Verdicts
==========

Run N, ``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` at commit 832b20c on run M's chip::

   FAIL  clocks       42 of 43 items passed, 1424 s
           fail port_skew/shift/slow_1p08V_125C/port_clk: 1.5771 ns (at most 1.5), u_core/u_port_reset.stage_2$_DFF_PN0_/CLK at 1.592, mean 3.169; 1 of 58 port registers over
   SIGNOFF FAIL vmc_chip (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, record

Every own script of ``make signoff`` passed: ``make flow-slack`` (func slow setup +0.791 ns, fast hold
+0.051 ns), ``scan_shift_sim`` 8 of 8 (chain 5 at 782 shift cycles), ``xprop_sim`` RTL and netlist,
``idle_power`` (0.8197 mW idle, 13.4907 mW full load, 6.08%), views-check 53 of 53, ``pin_timing.py``, the
floorplan, scan (0 misses) and routing-layer checks and ``clock_trees.tcl``. Sign-off figures: setup +0.791 ns,
hold +0.051 ns, power 31.728 mW, IR drop 0.50% (5.95 mV), cell area 708,935 um2, 26,669 cells at synthesis,
wire 2.368 m, DRC clean in 7,272 s, LVS 21 of 21.

With the miss listed in ``signoff/pending``, ``signoff run --only clocks`` on the same database printed
``OPEN  clocks 42 of 43 items passed``.

Run Q, ``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` at commit af653c0 on the chip with the
final ECO stage's lift (Section 6), with the row of run N taken out of ``signoff/pending``::

   PASS  clocks       43 of 43 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 6070 s
   PASS  faults       1 of 1 items passed, 17 s
   SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

The shift-mode item now reads ``port_skew/shift/slow_1p08V_125C/port_clk: 0.63001 ns (at most 1.5),
u_core/u_port/u_rx_a/data_pin[2]$_DFF_PN0_/CLK at 2.539, mean 3.169; 0 of 58 port registers over``; the same
pin register binds func at 0.630 ns against 0.75 ns. ``make signoff`` exited 0, and every own script passed:
``make flow-slack`` (func slow setup +0.791 ns and fast hold +0.051 ns, each mode equal to sign-off's),
``scan_shift_sim`` 8 of 8, ``xprop_sim`` RTL and netlist, ``idle_power`` (0.8239 mW idle, 13.4949 mW full
load, 6.11%), views-check 53 of 53, ``pin_timing.py``, the floorplan, scan (0 misses; chain wire from -7.6% to
+2.1% of the reference order) and routing-layer checks and ``clock_trees.tcl``. Sign-off figures: setup
+0.791 ns, hold +0.051 ns, power 31.732 mW, IR drop 0.41% on VDD and 0.50% on VSS (5.95 mV), cell area
709,033 um2, 26,669 cells at synthesis, wire 2.368 m, DRC clean in 6,070 s, LVS 21 of 21. runs/signoff.csv
holds run Q's figures.

8 Not run and open
==================

- The port-register skew is mended in the final ECO stage, not in the clock tree stage, whose balance still
  covers the port registers of func only.
- No release run (``signoff run --release``) was made, so seven of the eight own-check faults were not planted
  by sign-off on the final database; ``reordered_chain`` was run by hand on run M's detail-placed database.
- The Murphi models were not run; the ordering rules did not change.
- The bench cannot show ``pX_rsp_frame`` high in the first cycle of a low ``pX_rdy``, which the locked port agent
  rejects, so the core reset in ``+test=resets`` is timed between response frames.
- The errata bound for older dies (SKEW_LIMIT at most 117 at DEPTH 16, VMC specification, Section 6.3) is
  derived and was not tested.
