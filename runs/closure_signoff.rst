.. ----------------------------------------------------------------------------
.. closure_signoff.rst : runs F and G, the derived die and voter change
.. ----------------------------------------------------------------------------

=====================================
Runs F and G: closure at the new die
=====================================

1 Changes
=========

Run F rebuilds the chip from the RTL with two changes to the design of run E (``runs/first_signoff.rst``,
Section 5), each a row of the VMC design review.

- Row L-1, the die outline. The seal-ring offset is now derived from the kit's views (VMC specification,
  Section 9.1): the seal ring's inner edge lies 36.4 um inside the die edge, and the bond pad's passivation
  opening 2.135 um inside its cell, so 59.265 um between the die edge and the bond pad cells keeps the 25 um of
  rule Pad.dR. The die went from 2,400 to 2,378.53 um a side. ``make padring-drc``, which now streams the kit's
  seal ring with the ring, found no marker of Pad.d, Pad.dR or the seal-ring rules (1,025 s). The core keeps its
  derivation and snaps to 1,719.84 x 1,716.12 um, one site wider than before.
- Row L-2, the voter's rejoin rule. A failed copy whose own ``RESYNC_X`` arrives after the voted one now owes the
  positions voted in between (VMC specification, Section 6.2, rule 6). The changed rule was reviewed (design
  review, Section 2). The review moved the time limit's reference to the voted position's earliest stamp (RV-2),
  and the rejoin test found that the voter's clock gate stopped that limit while the ports were idle (RV-14),
  which was fixed before this run.

The RTL of commit d825ad3 holds both voter changes. The flow, its settings and the constraints are run E's, apart
from the die offset, two pad-order comparisons in ``flow/floorplan.tcl`` that now allow 1 nm, since the die
side is no longer a whole number of microns, and the repeated block of ``flow/cts.tcl`` made into one
procedure.

2 Run F
=======

A fresh clone was placed beside the project's checkout, where sign-off's ``lock`` check finds the locked
limits, with its ``build/`` linked to an empty folder under /var/cache. The flow ran there at commit d825ad3::

   make picture-final FLOW_THREADS=8 THREADS=8

and took 79 minutes. ``make views`` then built the hand-off views from its final database, whose LEF and
timing models were committed (5f4dd1d), and in the same clone at that commit::

   make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record

reran synthesis (its input list had changed in ``design.json`` only, and the database came out the same byte
for byte), found every later stage up to date and started ``signoff run signoff/vmc_chip.toml --record``. The
stage times are listed below against run E's.

==================  =======  =======
Stage               Run E s  Run F s
==================  =======  =======
Global placement    230      542
Clock trees         352      416
Global route        158      202
Detailed route      1,843    1,165
ECO round 1         1,406    1,660
ECO round 2         655      536
Final and GDS       637      561
==================  =======  =======

Run F's global placement and ECO rounds ran beside other work on the machine (the rejoin testbench, CI on a
clean clone), so its times are not a like-for-like comparison. The ECO rounds ended at +0.79 ns setup and
+0.05 ns hold in the flow's own timing, with no failing endpoint.

Of the sign-off run, 27 checks passed before it was stopped, among them lock (2 of 2), rebuilt (4 of 4), slack
(99 of 99, setup +0.381 ns and hold +0.052 ns), lvs, ir, gatesim, equiv and crossings. Two failed::

   FAIL  electrical   41 of 46 items passed, 1338 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_bank_1.u_sram_check/u_mem/A_BIST_ADDR[1]
           0.6222 ns (at most 0.5952), u_core/u_bank_1.u_sram_data/u_mem/A_BIST_ADDR[1] 0.6188 ns (at most 0.5952)
   FAIL  clocks       38 of 43 items passed, 1600 s
           fail slew/func/typ_1p20V_25C: 181.48 ps (at most 150), u_core/u_mbist_start_sync.toggle$_DFFE_PN0P_/CLK;
           5 of 6262 pins over

The same two misses stood in every mode. The run was stopped in its DRC step, after 80 minutes, once the fix
below was ready, so run F has no DRC verdict.

3 Final ECO and run G
=====================

Both misses have one cause each, and neither shows in the flow's own timing.

- The five clock pins are all the loads of one ``tck`` leaf net, ``clknet_4_0_0_in_tck``. Its driver lies 330 um
  above them, and two of its loads (``u_mbist_start_sync.toggle`` and ``scan_chain_4_lockup_1``) lie 390 um west
  of the other three, so the net ran about 650 um. The clock tree stage's far-leaf step buffers such groups, but
  it skipped this net because one load is a lockup latch's ``GATE_N`` and not a ``CLK`` pin. The next worst
  clock pin of the chip had 128 ps.
- The BIST address bit 1 of bank 1 is driven by one ``sg13g2_buf_2`` to both macros of the bank. The flow
  extracts the slow corner with the kit's nominal rules, while sign-off scales the slow corner's capacitance by
  1.12, which took the flow's 0.562 ns to 0.622 ns at the pins.

A new stage, ``5_5_fix`` (``flow/final_eco.tcl``, ``make final-eco``), runs on the routed database of the
second ECO round. It reads that round's extraction with the capacitance scaled by 1.15 and strengthens the
driver of every SRAM input that then misses its own slew limit (here the ``sg13g2_buf_2`` became an
``sg13g2_buf_8``). It then applies the far-leaf rule of the clock tree stage to leaf nets that drive a lockup
latch, which put the two groups of ``clknet_4_0_0_in_tck`` behind an ``sg13g2_buf_8`` each. Only the new and
resized cells were placed, and five nets were routed again, with no routing violation::

   sram eco: u_core/u_bank_1.u_sram_check/u_mem/A_BIST_ADDR[1]    0.60    0.64   -0.04 (VIOLATED)
   sram eco: u_core/u_bank_1.u_sram_data/u_mem/A_BIST_ADDR[1]    0.60    0.63   -0.04 (VIOLATED)
   sram eco: u_core/place16156/X sized from sg13g2_buf_2 to sg13g2_buf_8
   clock eco: 6 pins of clknet_4_0_0_in_tck behind clock_latch_leaf_1
   clock eco: 2 pins of clknet_4_0_0_in_tck behind clock_latch_leaf_2
   final eco: 5 nets to route again

The flow's timing stayed at +0.79 ns setup and +0.05 ns hold. The stage took 638 s. Run G is the same clone at
commit 635f9ff, where ``make picture-final`` reran only the new stage, the final stage and the GDS. ``make
views`` rebuilt the views, whose LEF and timing models were committed (d0adbec), and at that commit::

   make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record

found every stage up to date and ran the sign-off and the project's own scripts. Beside it, in the same clone
and on the same database::

   signoff run signoff/vmc_chip.toml --release -j 6 --out build/signoff/release

ran the release (runs/release_1_0.rst).

Run G's sign-off run took 128 minutes and ended with::

   SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

``lock`` passed (2 of 2), ``rebuilt`` held the committed views to the ones just built (4 of 4), clocks and
electrical now passed (43 of 43 and 46 of 46 items), ``goals`` found the die within its goal (4 of 4), and DRC
counted no marker in the kit's main, wells, front-end, density and extra decks (3 of 3 items, 7,309 s, only the
1,009 Pad.fR markers where bond pads meet their I/O cells, which sign-off leaves out). ``record`` was not
applicable because the run wrote runs/signoff.csv. The release run on the same database ended with ``SIGNOFF
PASS vmc_chip: 32 passed; not applicable: frozen, levels`` (runs/release_1_0.rst).

4 Results
=========

The figures of run G against run E are listed below, from each run's sign-off ``report.json`` and, for idle
power, from ``scripts/idle_power`` on each final database. TNS is zero where no endpoint fails, and every mode
of both runs met setup and hold at every corner. IR drop is the worst of the static analysis with the pads as
sources at the MBIST workload.

==========================  ===========================  ===========================
Figure                      Run E                        Run G
==========================  ===========================  ===========================
Die (um)                    2,400 x 2,400                2,378.53 x 2,378.53
Die area (um2)              5,760,000                    5,657,405
Core (um)                   1,719.36 x 1,716.12          1,719.84 x 1,716.12
WNS func, slow (ns)         +0.627                       +0.377
WNS shift, slow (ns)        +6.751                       +6.613
WNS capture, slow (ns)      +0.627                       +0.377
WNS mbist, slow (ns)        +0.627                       +0.377
WNS jtag, slow (ns)         +0.627                       +0.377
TNS, every mode (ns)        0                            0
Hold func, fast (ns)        +0.042                       +0.052
Hold shift, fast (ns)       +0.042                       +0.052
Hold capture, fast (ns)     +0.042                       +0.052
Hold mbist, fast (ns)       +0.042                       +0.052
Hold jtag, fast (ns)        +0.042                       +0.052
IR drop VDD / VSS           0.431% / 0.525%              0.454% / 0.527%
Idle power                  13.18% (1.818 of 13.800 mW)  13.45% (1.887 of 14.026 mW)
Power, MBIST workload (mW)  32.0                         32.3
Cells at synthesis          25,808                       26,141
Placed cells without fill   35,413                       36,055
Standard-cell area (um2)    700,291                      710,548
Wire length (um)            2,319,570                    2,352,780
DRC markers, time           0, 7,966 s                   0, 7,309 s
==========================  ===========================  ===========================

The die lost 102,595 um2 (1.8%). The core stayed the same but for one site of width, and the logic grew by 333
cells at synthesis, the voter's rejoin counter and timer among them. Setup lost 0.25 ns in the scrubber's repeat
counter and log, and hold gained 0.01 ns.

5 Worst paths
=============

The five worst setup paths at the slow corner and hold paths at the fast corner of each mode are listed below,
as ``scripts/worst_paths.py`` takes them from sign-off's ``setup.rpt`` and ``hold.rpt``. Each line gives the
slack and the tool's path group, start point and end point. Only the tool's five worst paths of each path group
are in those reports, and the list is the worst five over the groups.

Run G's paths are listed below::

   func, setup, slow_1p08V_125C
       0.3768 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[13]$_DFFE_PN0P_
       0.3909 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[14]$_DFFE_PN0P_
       0.4116 slack (MET)  core_clk: u_core/u_scrubber/read_address[10]$_DFFE_PN0P_ -> u_core/u_core_clock.step_pending$_DFF_PN0_
       0.4152 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[12]$_DFFE_PN0P_
       0.5179 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/log_count[4]$_DFFE_PN0P_
   func, hold, fast_1p32V_m40C
       0.0517 slack (MET)  port_clk: u_core/u_port/u_rx_b/entry_command[1]$_DFFE_PP_ -> u_core/u_port/u_align_b/g_entry[9].address[11]$_DFF_P_
       0.0547 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].address[3]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[7].address[1]$_DFF_P_
       0.0548 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[31]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[31]$_DFF_P_
       0.0557 slack (MET)  port_clk: u_core/u_port/u_rx_a/address_low[2]$_DFFE_PP_ -> u_core/u_port/u_align_a/g_entry[2].address[0]$_DFF_P_
       0.0564 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[16]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[16]$_DFF_P_
   shift, setup, slow_1p08V_125C
       6.6126 slack (MET)  tck: u_core/u_tap/tdo$_DFF_NN1_ -> tdo (output port clocked by tck)
      11.1792 slack (MET)  tck: pb_req_data[0] (input port clocked by port_clk) -> u_core/u_tap/tdo$_DFF_NN1_
      11.3883 slack (MET)  path delay: u_core/u_irq.err_irq$_DFF_PN0_ -> err_irq (output port)
      14.4632 slack (MET)  port_clk: rst_n (input port) -> u_core/u_port/u_align_b/valid_flag[3]$_DFFE_PN0P_
      14.4657 slack (MET)  port_clk: rst_n (input port) -> u_core/u_port/u_align_b/valid_flag[2]$_DFFE_PN0P_
   shift, hold, fast_1p32V_m40C
       0.0516 slack (MET)  port_clk: u_core/u_port/u_rx_b/entry_command[1]$_DFFE_PP_ -> u_core/u_port/u_align_b/g_entry[9].address[11]$_DFF_P_
       0.0547 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].address[3]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[7].address[1]$_DFF_P_
       0.0548 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[31]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[31]$_DFF_P_
       0.0557 slack (MET)  port_clk: u_core/u_port/u_rx_a/address_low[2]$_DFFE_PP_ -> u_core/u_port/u_align_a/g_entry[2].address[0]$_DFF_P_
       0.0564 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[16]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[16]$_DFF_P_
   capture, setup, slow_1p08V_125C
       0.3768 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[13]$_DFFE_PN0P_
       0.3909 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[14]$_DFFE_PN0P_
       0.4116 slack (MET)  core_clk: u_core/u_scrubber/read_address[10]$_DFFE_PN0P_ -> u_core/u_core_clock.step_pending$_DFF_PN0_
       0.4152 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[12]$_DFFE_PN0P_
       0.5179 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/log_count[4]$_DFFE_PN0P_
   capture, hold, fast_1p32V_m40C
       0.0517 slack (MET)  port_clk: u_core/u_port/u_rx_b/entry_command[1]$_DFFE_PP_ -> u_core/u_port/u_align_b/g_entry[9].address[11]$_DFF_P_
       0.0547 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].address[3]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[7].address[1]$_DFF_P_
       0.0548 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[31]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[31]$_DFF_P_
       0.0557 slack (MET)  port_clk: u_core/u_port/u_rx_a/address_low[2]$_DFFE_PP_ -> u_core/u_port/u_align_a/g_entry[2].address[0]$_DFF_P_
       0.0564 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[16]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[16]$_DFF_P_
   mbist, setup, slow_1p08V_125C
       0.3768 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[13]$_DFFE_PN0P_
       0.3909 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[14]$_DFFE_PN0P_
       0.4116 slack (MET)  core_clk: u_core/u_scrubber/read_address[10]$_DFFE_PN0P_ -> u_core/u_core_clock.step_pending$_DFF_PN0_
       0.4152 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[12]$_DFFE_PN0P_
       0.5179 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/log_count[4]$_DFFE_PN0P_
   mbist, hold, fast_1p32V_m40C
       0.0517 slack (MET)  port_clk: u_core/u_port/u_rx_b/entry_command[1]$_DFFE_PP_ -> u_core/u_port/u_align_b/g_entry[9].address[11]$_DFF_P_
       0.0547 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].address[3]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[7].address[1]$_DFF_P_
       0.0548 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[31]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[31]$_DFF_P_
       0.0557 slack (MET)  port_clk: u_core/u_port/u_rx_a/address_low[2]$_DFFE_PP_ -> u_core/u_port/u_align_a/g_entry[2].address[0]$_DFF_P_
       0.0564 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[16]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[16]$_DFF_P_
   jtag, setup, slow_1p08V_125C
       0.3768 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[13]$_DFFE_PN0P_
       0.3909 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[14]$_DFFE_PN0P_
       0.4116 slack (MET)  core_clk: u_core/u_scrubber/read_address[10]$_DFFE_PN0P_ -> u_core/u_core_clock.step_pending$_DFF_PN0_
       0.4152 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/running_repeat[12]$_DFFE_PN0P_
       0.5179 slack (MET)  core_clk: u_core/u_scrubber/read_address[2]$_DFFE_PN0P_ -> u_core/u_scrubber/log_count[4]$_DFFE_PN0P_
   jtag, hold, fast_1p32V_m40C
       0.0517 slack (MET)  port_clk: u_core/u_port/u_rx_b/entry_command[1]$_DFFE_PP_ -> u_core/u_port/u_align_b/g_entry[9].address[11]$_DFF_P_
       0.0547 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].address[3]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[7].address[1]$_DFF_P_
       0.0548 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[31]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[31]$_DFF_P_
       0.0557 slack (MET)  port_clk: u_core/u_port/u_rx_a/address_low[2]$_DFFE_PP_ -> u_core/u_port/u_align_a/g_entry[2].address[0]$_DFF_P_
       0.0564 slack (MET)  port_clk: u_core/u_port/u_align_c/g_entry[6].data[16]$_DFF_P_ -> u_core/u_port/u_align_c/g_entry[4].data[16]$_DFF_P_

The setup paths of every mode but shift end in the scrubber's repeat counter and log, 0.25 ns worse than run
E's worst path in the same unit. The hold paths are the port domain's receive to alignment buffer paths, as in
run E.

6 The ECO's limit line
======================

Both ECO rounds end with ``eco: 32 slew and 32 load limits missed``. ``scripts/limit_report.tcl`` lists the
misses of a stage's database with its own extraction, and gave the same line on the second round's database
(``VMC_STAGE=5_4_eco``) and on the final ECO's (``VMC_STAGE=5_5_fix``)::

   env VMC_BUILD=build/flow VMC_SDC=constraints/flow.sdc VMC_STAGE=5_5_fix \
       openroad -no_init -no_splash -exit scripts/limit_report.tcl

All 64 lie on the ``pad`` pins of the 32 output pads (``pX_rsp_data``, ``pX_rsp_frame``, ``pX_rdy``, ``tdo``
and ``err_irq``), with the same figures on each::

   pad_err_irq/pad                         1.20    3.75   -2.55 (VIOLATED)
   pad_err_irq/pad                         2.10   10.00   -7.90 (VIOLATED)

The 10 pF board load of the VMC specification lies beyond the output pads' own Liberty limits of 2.1 pF and
1.2 ns, but inside their delay tables (up to 15 pF). Sign-off's ``electrical`` check accepts these pins because
``signoff/vmc_chip.toml`` lists them under ``[[timing.macro_pin]]`` with that reason, and it judges the pad
delay into 10 pF through the port budgets. The flow leaves them alone, because no buffer inside the chip
changes the pad's load. Run E's ECO line counted the same 64 pins.

7 Own scripts
=============

The project's own scripts ran on run G's final database in the clone, beside the sign-off runs, with these
results::

   scan_shift_sim: PASS, 8 passed, 0 failed
   xprop_sim: rtl PASS, 8 passed, 0 failed
   xprop_sim: netlist PASS, 8 passed, 0 failed
   idle_mw   1.8865
   full_mw   14.0256
   ratio_pct 13.45
   idle_power: PASS
   floorplan check: every item met
   PASS  chains balanced: 782 to 783 flops, 0.13% apart (limit 2%)
   check_scan: 0 misses
   PASS  36143 routed signal nets, no wire above Metal5
   views-check: 48 passed, 0 failed

``make signoff`` ran the same scripts again after its sign-off run, with the same results (``scan_shift_sim:
PASS, 8 passed, 0 failed``, ``xprop_sim: PASS``, ``ratio_pct 13.45`` and ``idle_power: PASS``, ``views-check: 48
passed, 0 failed``, ``floorplan check: every item met``, ``check_scan: 0 misses``, ``PASS  36143 routed signal
nets, no wire above Metal5``), and exited 0 after 143 minutes in all.

8 Not run or open
=================

- Run F has no DRC verdict, since it was stopped for run G. Run G's DRC covers the chip that is released.
- The flow still extracts the slow corner with the nominal rules. The final ECO scales them only to find SRAM
  inputs near their slew limit, and any other pin that sign-off's 12% of extra capacitance takes over its limit
  would show only at sign-off, as these two did.
- The clock tree stage's far-leaf step still skips leaf nets that drive a lockup latch, and the final ECO
  repairs them after routing. Fixing the step itself would rebuild the chip from the clock trees.
- Blocks of ``flow/final_eco.tcl`` repeat ``flow/eco.tcl`` and the far-leaf grouping of ``flow/cts.tcl``
  (``duplicates``). Sharing them would change every stage's inputs and rebuild the chip.
- Run F's and G's stage times were taken with other runs on the machine and are not comparable with run E's.
