.. ----------------------------------------------------------------------------
.. eco_1_1.rst : release 1.1, functional ECO on release 1.0
.. ----------------------------------------------------------------------------

=============
Release 1.1
=============

1 Change
========

Release 1.1 fixes row RV-8 of the design review. A failed copy's held ``RESYNC_X`` entry now also lapses when
the copy's alignment buffer is full, as it lapses at SKEW_LIMIT (VMC specification, Section 6.2, rule 6), so a
frame that a failed copy sends behind it is never lost. The IDCODE version goes from 1 to 2 (0x20564001). Both
changes are ``eco/rtl.patch``, which ``make eco-src`` applies to a copy of release 1.0's frozen ``rtl/`` in
``build/eco/src``, and the 1.1 bench is ``eco/tb.patch`` on the same copy of ``tb/`` and ``model/``. Release
1.0's ``rtl/``, ``constraints/`` and ``flow/`` are in the lock as they were released.

The patched RTL went through release 1.0's synthesis settings (``flow/config.mk``, locked). Hierarchical
synthesis left every module that the patch does not touch cell for cell as it was but two, ``port_side`` and
``scrubber``, which ABC restructured without a change of function, and it restructured the voter and the TAP
throughout. ``eco/cone_patch.py`` therefore matches the two netlists by function. Registers, submodule pins and
module ports are cut points, matched by name, and SAT decides whether a cone endpoint's new function differs
from its old one and which 1.0 net equals each new net. It found five changed endpoints, the voter's
``pop[0]`` to ``pop[2]`` outputs and the D inputs of the TAP's ``dr_shift[28]`` and ``dr_shift[29]``, and proved
``port_side`` and ``scrubber`` unchanged. Each changed cone was walked back to the first nets that 1.0 already
has, directly or inverted, and the gates on the way are the patch. A 1.0 endpoint net joined with one other net
by an AND or OR gate was taken where that was cheaper (the capture of ``dr_shift[28]``). Before the layout
stage the tool proves that 1.0's modules with the patch give every changed endpoint its new function. A one-off probe
at commit 808ea72 changed one NAND gate of the voter's patch to a NOR before that proof, which then failed with
``the patched port:pop[1] differs from the new netlist``.

The table below lists what the ECO did to release 1.0's final database.

============================  =====  =================================================================
Change                        Count  Cells
============================  =====  =================================================================
Gates added, voter            18     the new cones of ``pop[0]`` to ``pop[2]``
Inverters added, voter        13     1.0 nets that the patch takes inverted
Gates added, TAP              4      the new capture of ``dr_shift[28]`` and ``dr_shift[29]``
Buffer added                  1      ``eco_fanout_0``, for ``request_word[33]`` (below)
Antenna diode added           1      from the router's antenna repair
Gates removed                 8      ``_4535_`` to ``_4540_`` of the voter, ``_435_`` and ``_436_`` of the TAP
Cells resized or moved        0
Nets rerouted                 218     75 whose pins changed, and neighbours that the router moved
============================  =====  =================================================================

The directed test of the change, ``test_full_buffer`` (``+test=skew +seed=6`` of the 1.1 bench), fails on
release 1.0's RTL. ``make eco-bench-on-1.0`` builds the 1.1 bench on the frozen ``rtl/`` and passes only when
that run fails on an unanswered read after the full-buffer case starts. At commit 7fa0e24 it printed::

   note  420728.5 ns [skew] C full at SKEW_LIMIT 120: held entry HELD_FULL in cycle 67
   ERROR 432978.4 ns [skew] port C: no response to the read of 060f after 400 port cycles
   ERROR 433078.4 ns [skew] port C: no response to the read of 0600 after 400 port cycles
   ...
   BENCH FAIL skew: 5 errors
   eco-bench-on-1.0: pass, release 1.0 leaves reads of a failed copy unanswered behind its held RESYNC

On the patched RTL the same run passes, with the cases at SKEW_LIMIT 60, 61 and 120, the one-read-rule case of
malformed frames, copies A and B in turn, and the voted ``RESYNC_C`` one cycle before, in and after the fill
(design review, Section 3).

2 Flow
======

The ECO is a flow variant of its own in ``build/eco/flow``, made by ``eco/eco.mk``. Its stages, with their
times in the sign-off clone at 8 threads, are these:

==============  =======  ===========================================================================
Stage           Time     What it does
==============  =======  ===========================================================================
``1_synth``     17 s     the patched RTL through release 1.0's synthesis
``eco_patch``   5 s      ``eco/cone_patch.py`` on both netlists, with its proof
``5_6_eco``     288 s    ``eco/eco_route.tcl``: release 1.0's ``6_final.odb``, fill cells out, the
                         patch cells in at the centre of their 1.0 neighbours, dead gates swept, every
                         1.0 cell locked while the legaliser places the new ones, the changed nets'
                         wires destroyed, incremental global route, detailed route, antenna repair
``eco_rc``      354 s    sign-off's own extraction of ``5_6_eco.odb`` (``signoff run --only
                         parasitics``), slow and fast
``eco_timing``  20 s     ``eco/eco_timing.sh``: each mode at each corner in a session of its own on
                         those parasitics, with the worst path through the patch
``6_final``     38 s     release 1.0's ``flow/finish.tcl``: fill cells, final database and DEF
``6_final_gds`` 173 s    release 1.0's GDS recipe: merge, seal ring, metal fill
==============  =======  ===========================================================================

No path through the patch missed, so ``eco_timing`` repaired nothing and its database went on unchanged. The
clock tree, the pins and their order, the outline and the grid on TopMetal1 and TopMetal2 are those of release
1.0, as sign-off's ``frozen`` check confirms.

3 Misses and their fixes
========================

The first ECO database (commit 2d4d7fa) passed ``frozen``, ``equiv``, ``rebuilt`` and the slack check, and
failed ``electrical`` in 15 of its 46 items, every mode at every corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core/u_port/u_voter/_3824_/Y 9 (at most 8)

The patch reads ``request_word[33]``, which already drove eight pins, so the net had nine. The run was stopped.
The layout stage now gives such a net a buffer (``eco_fanout_0``) that drives the patch's pin and one of the
old pins, so both nets stay within 8. The timing stage now also counts the fanout of every net with a patch
pin and reads the slew and capacitance violators of each mode and corner, and it fails on the first database
(``1 over fanout``). The database of commit cf6b000 is release 1.1.

The first release run, at commit 7fa0e24 beside run H's sign-off run, passed 32 checks and failed one item of
``faults``::

   error inverted_chain: the command fails without the fault: scan_shift_sim: .../build/eco/flow/scan_chains.tsv is missing

``scripts/scan_shift_sim`` reads the chain list that scan stitching wrote beside the database, and the ECO
folder had none. The patch adds no flop, so ``make eco-route`` now copies release 1.0's list into the ECO
folder (commit 54963cd), and the release run was repeated on the same database.

4 Results
=========

The table below compares release 1.1 with release 1.0, both judged by sign-off. Release 1.0's figures are
from ``signoff run signoff/vmc_chip.toml --only timing`` on the release 1.0 database rebuilt in the sign-off
clone, whose digest equals run G's (sha256 958998a0), and from run G's record (runs/closure_signoff.rst,
Section 4) where that run did not measure them. Release 1.1's figures are from run H's sign-off report and its
own scripts.

==========================  ===========================  ===========================
Figure                      Release 1.0                  Release 1.1
==========================  ===========================  ===========================
Power, MBIST workload (mW)  32.328                       32.329
Idle power                  13.45% (1.887 of 14.026 mW)  13.45% (1.887 of 14.028 mW)
IR drop VDD / VSS           0.454% / 0.527%              0.4545% / 0.5267%
Placed cells without fill   36,055                       36,084
Standard-cell area (um2)    710,548                      710,764
Cells at synthesis          26,141                       26,301 (the patched RTL; the layout keeps 1.0's)
Wire length (um)            2,352,780                    2,356,037
DRC markers, time           0, 7,309 s                   0, 3,310 s
LVS                         21 of 21                     21 of 21
==========================  ===========================  ===========================

Setup and hold of every mode at every corner are listed below, as ``scripts/slack_table.py`` prints them
from the two sign-off reports. Setup is the worst setup-type slack of the mode and corner, hold the worst
hold-type slack.

========  ================  ============  ============  ============  ============
Mode      Corner            Setup 1.0     Setup 1.1     Hold 1.0      Hold 1.1
========  ================  ============  ============  ============  ============
func      slow              +0.377        +0.368        +0.123        +0.123
func      typ               +3.479        +3.455        +0.114        +0.114
func      fast              +3.983        +3.983        +0.052        +0.052
shift     slow              +6.613        +6.613        +0.123        +0.123
shift     typ               +9.433        +9.433        +0.114        +0.114
shift     fast              +10.886       +10.886       +0.052        +0.052
capture   slow              +0.377        +0.368        +0.123        +0.123
capture   typ               +3.479        +3.455        +0.114        +0.114
capture   fast              +3.983        +3.983        +0.052        +0.052
mbist     slow              +0.377        +0.368        +0.123        +0.123
mbist     typ               +3.479        +3.455        +0.114        +0.114
mbist     fast              +3.983        +3.983        +0.052        +0.052
jtag      slow              +0.377        +0.368        +0.123        +0.123
jtag      typ               +3.479        +3.455        +0.114        +0.114
jtag      fast              +3.983        +3.983        +0.052        +0.052
========  ================  ============  ============  ============  ============

Hold and the shift mode's setup did not move. Setup at the slow and typical corners lost 9 and 24 ps on a
scrubber path of the core clock (``u_core/u_scrubber/read_address[10]`` to ``u_core/u_core_clock.step_pending``),
which has no patch cell on it. Its wires are those of release 1.0, so the loss comes from the neighbours that
the detailed router moved while it routed the patch's nets.

5 Worst paths through the changed logic
=======================================

The timing stage reports the worst setup path at the slow corner and the worst hold path at the fast corner
through each patched module, on sign-off's parasitics. The worst over the five modes is listed below
(``build/eco/flow/timing/summary.txt``).

==============  ==========================  ==========================
Module          Setup, slow corner (ns)     Hold, fast corner (ns)
==============  ==========================  ==========================
voter           +7.536 (+32.535 in shift)   +0.644
TAP             +44.953                     +0.262
==============  ==========================  ==========================

The voter's worst setup path runs from ``u_align_b.read_index[0]`` through the new cone of ``pop[0]`` to
``u_align_a.count[4]``. The lines through the patch, as OpenROAD prints them in the func mode at the slow
corner, are these::

   Startpoint: u_core/u_port/u_align_b/read_index[0]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by port_clk)
   Endpoint: u_core/u_port/u_align_a/count[4]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by port_clk)
   Path Group: port_clk
   Path Type: max
   
        Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------
      ...
               0.421    0.001   13.369 ^ u_core/u_port/u_voter/_4302_/B_N (sg13g2_nor2b_1)
      0.042    0.616    0.653   14.023 ^ u_core/u_port/u_voter/_4302_/Y (sg13g2_nor2b_1)
               0.616    0.004   14.027 ^ u_core/u_port/u_voter/eco__4862_/A_N (sg13g2_nand3b_1)
      0.050    0.360    0.501   14.528 ^ u_core/u_port/u_voter/eco__4862_/Y (sg13g2_nand3b_1)
               0.360    0.006   14.534 ^ u_core/u_port/u_voter/eco__4863_/A1 (sg13g2_a21o_1)
      0.003    0.054    0.284   14.818 ^ u_core/u_port/u_voter/eco__4863_/X (sg13g2_a21o_1)
               0.054    0.000   14.818 ^ u_core/u_port/u_align_a/_1436_/A (sg13g2_inv_1)
      0.016    0.096    0.110   14.928 v u_core/u_port/u_align_a/_1436_/Y (sg13g2_inv_1)
      ...
               0.101    0.000   18.352 ^ u_core/u_port/u_align_a/count[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                18.352   data arrival time
      ...
                                25.887   data required time
   ---------------------------------------------------------------------------
                                25.887   data required time
                               -18.352   data arrival time
   ---------------------------------------------------------------------------
                                 7.536   slack (MET)

Its worst hold path at the fast corner (func mode) is this::

   Startpoint: u_core/u_port/u_align_b/count[4]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by port_clk)
   Endpoint: u_core/u_port/u_align_b/count[4]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by port_clk)
   Path Group: port_clk
   Path Type: min
   
        Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------
                        0.000    0.000   clock port_clk (rise edge)
                        0.000    0.000   clock source latency
      0.196    0.071    0.047    0.047 ^ port_clk (in)
               0.044    0.009    0.443 ^ u_core/u_port/u_align_b/u_control_gate.u_cell/CLK (sg13g2_slgcp_1)
      0.020    0.059    0.093    0.536 ^ u_core/u_port/u_align_b/u_control_gate.u_cell/GCLK (sg13g2_slgcp_1)
               0.015    0.001    0.713 ^ u_core/u_port/u_align_b/count[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      0.023    0.058    0.156    0.869 v u_core/u_port/u_align_b/count[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
               0.058    0.002    0.871 v u_core/u_port/u_align_b/_2555_/B_N (sg13g2_nor2b_1)
      0.034    0.076    0.100    0.971 v u_core/u_port/u_align_b/_2555_/Y (sg13g2_nor2b_1)
               0.076    0.002    0.973 v u_core/u_port/u_voter/eco__4865_/A (sg13g2_nor2_1)
      0.008    0.059    0.066    1.039 ^ u_core/u_port/u_voter/eco__4865_/Y (sg13g2_nor2_1)
               0.059    0.001    1.040 ^ u_core/u_port/u_voter/eco__4866_/B (sg13g2_nand2_1)
      0.005    0.028    0.043    1.083 v u_core/u_port/u_voter/eco__4866_/Y (sg13g2_nand2_1)
               0.028    0.000    1.084 v u_core/u_port/u_voter/eco__4867_/A1 (sg13g2_a21o_1)
      0.015    0.040    0.086    1.170 v u_core/u_port/u_voter/eco__4867_/X (sg13g2_a21o_1)
               0.040    0.001    1.170 v u_core/u_port/u_align_b/_2794_/B (sg13g2_nand2_1)
      0.005    0.027    0.032    1.202 ^ u_core/u_port/u_align_b/_2794_/Y (sg13g2_nand2_1)
               0.027    0.000    1.202 ^ u_core/u_port/u_align_b/_2795_/A2 (sg13g2_a21oi_1)
      0.009    0.029    0.054    1.256 v u_core/u_port/u_align_b/_2795_/Y (sg13g2_a21oi_1)
               0.029    0.000    1.257 v u_core/u_port/u_align_b/_2797_/A2 (sg13g2_a21oi_1)
      0.004    0.026    0.048    1.305 ^ u_core/u_port/u_align_b/_2797_/Y (sg13g2_a21oi_1)
               0.026    0.000    1.305 ^ u_core/u_port/u_align_b/count[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                 1.305   data arrival time
   
                        0.000    0.000   clock port_clk (rise edge)
                        0.000    0.000   clock source latency
      0.240    0.085    0.062    0.062 ^ port_clk (in)
               0.044    0.010    0.500 ^ u_core/u_port/u_align_b/u_control_gate.u_cell/CLK (sg13g2_slgcp_1)
      0.020    0.059    0.102    0.603 ^ u_core/u_port/u_align_b/u_control_gate.u_cell/GCLK (sg13g2_slgcp_1)
               0.015    0.001    0.798 ^ u_core/u_port/u_align_b/count[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                        0.050    0.848   clock uncertainty
                       -0.085    0.763   clock reconvergence pessimism
                       -0.102    0.661   library hold time
                                 0.661   data required time
   ---------------------------------------------------------------------------
                                 0.661   data required time
                                -1.305   data arrival time
   ---------------------------------------------------------------------------
                                 0.644   slack (MET)

6 Verdicts
==========

Run H is ``make signoff FLOW_THREADS=8 THREADS=8`` in a fresh clone beside the project's checkout, made at
commit 491a679 with an empty build folder. ``make final`` there first rebuilt release 1.0 (36 minutes), whose
final database has run G's digest. The clone was then brought forward as the ECO was made, and ``make signoff``
at commit 7fa0e24 skipped the unchanged release 1.0 stages and ran sign-off on the ECO database of commit
cf6b000, with the views of commit 9b86d69 committed. Its sign-off run took 54 minutes and ended with::

   SIGNOFF PASS vmc_chip-1_1: 33 passed; not applicable: levels

``lock`` compared the clone with the lock (1 of 1: the files; the item on the limits file's name is made only
for a configuration named ``vmc_chip``), ``frozen`` passed 9 of 9 (no frozen item changed and every except name
matched a change), ``equiv`` 6 of 6, ``rtl`` 7 of 7 (16 of 19,890 compare points, words of the response FIFO,
rest on 20,000 random cycles), ``gatesim`` 24 of 24, ``drc`` 3 of 3 (front-end, back-end, wells, density and
extra decks, 3,310 s), ``lvs`` 21 of 21, ``rebuilt`` 4 of 4, ``goals`` 9 of 9 (``cells_added`` 36 of at most 40,
``cells_removed`` 8 of 10, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 218 of 300) and
``record`` 22 of 22. The record rows of ``vmc_chip-1_1`` had been written from the same database by ``signoff run
--only bench,size,placement,timing,power,routing --record`` before the run. The project's own scripts then
passed on the ECO's final database, and ``make signoff`` exited 0 after 65 minutes::

   scan_shift_sim: PASS, 8 passed, 0 failed
   xprop_sim: rtl PASS, 8 passed, 0 failed
   xprop_sim: netlist PASS, 8 passed, 0 failed
   idle_power: PASS (ratio_pct 13.45, limit_pct 15)
   views-check: 48 passed, 0 failed
   floorplan check: every item met
   check_scan: 0 misses
   PASS  36171 routed signal nets, no wire above Metal5

The release run, ``signoff run signoff/vmc_eco.toml --release -j 6 --out build/signoff/release`` in the same
clone at commit 54963cd, took 35 minutes, the first 12 of them beside run H's sign-off run, and ended with::

   SIGNOFF PASS vmc_chip-1_1: 33 passed; not applicable: levels

``faults`` planted all seven of the project's faults in a copy of the clone and its ECO build, and saw each
caught (7 of 7), ``record`` held the figures within 2% (22 of 22), and ``drc`` ran the kit's main decks with no
counted marker (868 s); the kit's extra rules are not run at a release of over 10,000 cells, and ran in run H.
The ECO's own timing check failed once on a bad input, the first ECO database (Section 3).

7 Not run
=========

- The timing stage's repair has never run. No path or net through the patch missed on sign-off's parasitics,
  so the stage repaired nothing, and a miss would stop it.
- The patch was timed on sign-off's parasitics for the paths and nets through it only. The 9 ps that setup lost
  elsewhere is sign-off's figure, not the stage's.
- Sign-off's own mutant draw took no mutant from the changed voter line. ``eco/voter_mutants.sh`` stands in
  (Section 8). Run H and the release run judged the bench of commit 54963cd, without the test that Section 8
  added afterwards.
- The directed test cannot drive a frame in the very cycle in which the held entry leaves a full buffer,
  because frames come at least two port cycles apart (design review, Section 3).
- Release 1.0's own scripts were not run again on the rebuilt release 1.0 database. Its figures here are run
  G's, but for its timing, which was run again on the rebuilt database.
- gatesim simulates without delays, and nothing was measured on silicon.

8 Mutants of the changed voter line
===================================

Sign-off's ``mutants`` check passed in run H (28 of 30 caught, control 18 of 20). Its four survivors,
``rtl/mbist.sv:133``, ``rtl/vmc_core.sv:781``, ``rtl/port_link.sv:136`` and ``rtl/arbiter.sv:554``, lie outside the
voter and are those of release 1.0 that no test at the pins can kill (README, Status). Its draw took no mutant
from the changed line, so ``eco/voter_mutants.sh`` runs the 1.1 bench against five mutants of it. At commit
54963cd four were caught by ``+test=skew +seed=6`` and the fifth, the held entry term dropped, survived:

   expire[x] = !resync_voted[x] && (aged[x] || buffer_full[x]);

It differs from the design only while an active copy's head is aged or its buffer full and no vote can be
taken, which needs the request FIFO toward the core to be full. The latency run's read burst
(``test_read_burst``, ``tb/vmc_corner_tests.svh``) now repeats at SKEW_LIMIT 8 with 32 back-to-back reads on every
port, enough that heads reach that age while the FIFO is full. The design answers all 32 in order, and the
mutant drops two::

   ERROR 179127.7 ns [latency] port 0: 30 responses to a burst of 32 reads
   BENCH FAIL latency: 3 errors

With that test, ``eco/voter_mutants.sh`` reports ``5 of 5 caught``, and sign-off's ``design``, ``bench``,
``coverage`` and ``mutants`` checks pass on both configurations (28 of 30 caught, control 18 of 20, the same four
survivors). A sixth mutant, the ``!resync_voted[x]`` term dropped, is left out of the script because it is
equivalent: ``expire`` feeds only ``pop``, which a voted resync already raises for a held entry.
