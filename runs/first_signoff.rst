=======================================
First whole sign-off of the routed chip
=======================================

1 Runs
======

Five chips were routed from the RTL of commit 2991602 and judged by ``signoff run signoff/vmc_chip.toml``. The
table below names them. A and B are development builds between commits, C and D are the chips of the commits
named, and E is ``make signoff`` in a fresh clone.

=====  ===================  ==============================================================  ==========================
Run    Build                What differs                                                    Sign-off
=====  ===================  ==============================================================  ==========================
A      ``build/flow``       free core cells spread by the placer, buf_16 clock trees,       whole run (``full_a``)
                            bank-pair macros abutted, fill off the 5 nm grid
B      ``build/flow_b``     free core block at the pad, buf_4/buf_8 trees, macro clock      every check but drc,
                            pins clustered by pair, scan inputs delayed by the ECO          bench, coverage, mutants
C      ``build/flow``       B with bank-pair macros 2.4 um apart, fill on the grid and a    ``make signoff
                            second ECO round on extracted wires (commit 96d6d44)            SIGNOFF_FLAGS=--record``
D      ``build/flow``       C with the second ECO round rerun, which now routes every net   whole run with
                            left without wires (commit 63d6f6a)                             ``--record`` (``run_d``)
E      fresh clone,         every stage from the RTL, with the scripts of commit d60b4b5    ``make signoff
       ``build/flow``       (those of D)                                                    SIGNOFF_FLAGS=--record``
=====  ===================  ==============================================================  ==========================

2 Run A
=======

Run A passed lock, design, size, structure, equiv, placement, bench, grid, parasitics, electrical, routing,
gatesim, corners, macros, power, constrained, clocks, exceptions, sdc, ir, mutants, lvs and rtl. Its worst slack
was +0.346 ns setup at the slow corner and +0.052 ns hold at the fast corner in func, mbist, capture and jtag. The
pending rows of electrical, clocks, sdc, equiv, rtl and lvs no longer had anything under them, and the routing
check no longer counts the bond-pad pins on TopMetal2 in signoff 1.6d, so its 'tool:' row was removed. These
classes failed, each with its first diagnosis and fix.

Shift hold::

   fail hold/shift/slow_1p08V_125C: -0.99288 ns (at least 0), u_core/u_tap/domain_reset[1]$_DFFE_PN0P_/Q to
   u_core/u_port/u_link.u_tap_port_sync.stage_1$_DFF_PN0_/D; 37 of 13093 endpoints miss

A timing session on sign-off's own database and parasitics listed every miss. At the fast corner 62 of the 64 were
port_clk to core_clk and 2 were tck to port_clk, all on the functional D pin of a scan flop, which scan_en
deselects while shifting. The shift constraints now remove hold on those D pins for every pair of different clocks
(``constraints/case_shift.sdc``), as they did before for tck into the core only. Two misses were left at the slow
corner, both scan inputs::

   -0.374 port_clk core_clk u_core/u_mbist/check_read[36]$_DFFE_PN0P_/SCD <- pa_req_data[1]
   -0.167 port_clk core_clk u_core/u_arbiter/access_word[30]$_DFFE_PN0P_/SCD <- pa_req_data[2]

Both chains begin on a core_clk flop, whose tree is longer than the port tree, and the flow times the scan inputs
against port_clk in mission terms only. The ECO stage now puts a delay cell (``sg13g2_dlygate4sd3_1``) in front of
each scan input pin that a scan-in port reaches.

Crossings: the top bits of the four Gray pointers share a flop with the binary pointer's top bit after synthesis
(``u_core.u_req_fifo.read_binary[2]``), and the core's synchronized reset crosses into the port domain as
``core_alive`` through its own synchronizer. Both are now listed as synchronizers. Entries that matched nothing
(``port_reset_request``, which stays inside port_clk, and one of the two scan-out ports) were taken out, the
scan-out entry names both ports by one pattern, and the flops that only ``rst_n`` resets got an entry of their own
with the reason why their release is safe.

Antenna: one net broke the rule (``net18539 on Metal2 at _36_/A (ratio 239.27, at most 200.00)``). It passed in
runs B and C without a change to the repair, so it is taken as a property of that routing.

DRC, after 7,392 s, with five classes of the main deck counted::

   144412 metal2_filler_Offgrid   116076 metal3_filler_Offgrid   97672 metal5_filler_Offgrid
    95436 metal4_filler_Offgrid    33808 metal1_filler_Offgrid
      804 M1.b                        552 Pad.fR_M2 (and Pad.fR on the other pad metals, 86 to 113 each)
        8 NW.b1

The packed fill squares started from offsets of a quarter pitch, which leave the 5 nm grid. The offsets are now
rounded down to the grid, and a count of the fill shapes of a new GDS finds none off it. All 804 M1.b and the 8
NW.b1 markers lie along the common edge of the two macros of each bank pair (x = 733 and 1667 um), where the two
abutted SRAM layouts bring their Metal1 and NWell too close. Sign-off did not count them, since both sides lie
inside the macros, which it reads as black boxes, and it likewise left out 1,009 Pad.fR markers where a bond pad
meets its I/O cell. The kit's deck shows them, so the macros of a pair now stand 2.4 um apart. Pad.fR is a
recommended rule of the kit's bond pad, the same at every pad, as in the pad ring's own DRC run.

3 Run B
=======

Run B met every timing check in the shift mode after the two fixes above, and its crossings passed once the
entries were corrected (``--only crossings``). It failed setup in the mission modes::

   fail setup/func/slow_1p08V_125C: -1.2473 ns (at least 0), u_core/u_scrubber/read_address[6]$_DFFE_PN0P_/Q to
   u_core/u_scrubber/log_address[127]$_DFFE_PN0P_/D; 206 of 13099 endpoints miss, by 137.5 ns in all

On that path a ``sg13g2_buf_1`` and a ``sg13g2_buf_2`` that the ECO's slew and fanout repair had inserted on
placement estimates drove 195 fF and 188 fF of routed wire, with over 1.1 ns of delay each. The ECO's own report
had shown the misses, but the ECO repairs timing only where the routed wires were short of it before its own
changes. A second ECO round now repairs timing on the first round's extracted wires. Run on B's database it found
148 endpoints inside the margin at -0.63 ns and cured them by sizing up two cells (``Resized 2 instances: 2 up``),
+0.313 ns after.

4 Runs C and D
==============

Run C met setup and hold in every mode at every corner (+0.627 ns setup at the slow corner, +0.010 ns hold at the
fast corner). Crossings, electrical, clocks, sdc, equiv and rtl passed, so their pending rows went. It failed in
two checks on one net::

   fail opens: 1 opens: u_core/u_port/entry_address[40] is in 6 pieces, the smallest with
   u_core/u_port/u_align_c/g_entry[15].address[8]$_DFF_P_/D (1814.16, 1305.99)
   fail slow_1p08V_125C: 1 of 35478 loaded nets have no or partial parasitics (unrouted or open?):
   u_core/u_port/entry_address\[40\]

Its DRC counted no marker in 7,442 s: the main deck's only markers were the 1,009 Pad.fR markers inside the kit's
pad cells, which sign-off leaves out, and the wells, front-end, density and extra rule sets found nothing. The
macro gap and the fill grid had mended the classes of run A. Its verdict line was::

   SIGNOFF FAIL vmc_chip (not signed off): 18 passed; failed: equiv, rtl, crossings, routing, drc, parasitics,
   slack, clocks, electrical, sdc, record; open: lvs

Every failure there but parasitics is a pending row under which nothing failed any more (the run read the list of
the commit before), and lvs was the open net. The run wrote ``runs/signoff.csv``.

The net had wires after the first ECO round and none after the second. The second round's hold repair had
reconnected its pins without leaving a new, resized or moved cell, so the round did not count it among the nets to
route again, while the incremental global route took its wires away. A query for signal nets without wires found 0
in ``5_2_route.odb`` and ``5_3_eco.odb`` and this one in ``5_4_eco.odb``. The ECO now routes every such net again
and stops if any is left after routing.

The first round was not run again for run D. Its digest was renewed by hand after two changes to ``eco.tcl`` that
cannot change its result: the fanout count left out of the last report line, which crashed OpenSTA in the second
round (signal 11 in ``CheckFanouts``) after the database was saved, and the search for nets without wires, which
finds none in that round's database. Run D reran the second round, the finish stage and the GDS. The second round
routed the one net again, and the ECO's own timing stayed at +0.78 ns setup and +0.04 ns hold.

Run D met setup (+0.627 ns, slow corner) and hold (+0.042 ns, fast corner) in every mode, and its lvs and
parasitics passed. Its DRC counted no marker in 7,620 s, and it wrote the figures of ``runs/signoff.csv``. Its
verdict line was::

   SIGNOFF FAIL vmc_chip (not signed off): 26 passed; failed: drc, lvs, parasitics, record

Each of the four failures is a pending row under which nothing failed (``nothing fails under the pending row
vmc_chip:drc: remove the row`` and the like), since the run read the list of commit 63d6f6a. Those rows are gone,
and the list is empty. Run E (Section 5) is the whole run that reads the empty list. Its IR drop at MBIST power (31.5 mW) is 0.43% on VDD and 0.52% on VSS. The project's own
scripts on its final netlist gave: scan shift 8 of 8 chains, four-state reset simulation pass, idle power 13.18%,
and the floorplan, scan and routing-layer checks met every item.

5 Run E: make signoff from a fresh clone
========================================

Commit d60b4b5 was cloned into an empty folder under /var/cache, whose ``build/`` started empty, and::

   make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record

ran there from 20:22 to 00:15 (232 minutes): synthesis, floorplan, scan, global placement (230 s), clock trees
(352 s), global and detailed routing (158 s and 1,843 s), the two ECO rounds (1,406 s and 655 s), the final stage
and GDS with seal ring and fill (637 s), the final picture, the sign-off run, and then the project's own scripts.
Every stage log matches run D's line for line but for paths, run times and the ECO report line that no longer
counts fanout misses (``eco: 32 slew and 32 load limits missed``); the ECO rounds ended at +0.78 ns setup and
+0.04 ns hold with no failing endpoint. The sign-off run's verdict was::

   SIGNOFF PASS vmc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup was met by +0.627 ns at the slow corner and hold by +0.042 ns at the fast corner in every mode. DRC counted
no marker in 7,966 s (only the 1,009 Pad.fR markers where bond pads meet their I/O cells, which sign-off leaves
out). LVS passed 21 of 21 items, IR drop was 0.431% on VDD and 0.525% on VSS at 32.0 mW (MBIST workload), and
gatesim ran MBIST on the final netlist. ``lock`` was not applicable because the clone lay outside the project's
workspace (the tool found no lock beside the clone to compare with); on this checkout ``signoff run --only lock``
passed both items. ``record`` was not applicable because the run wrote ``runs/signoff.csv``, which came out the
same as run D's, byte for byte.

The project's own scripts then passed on the final database: ``scan_shift_sim: PASS, 8 passed, 0 failed``,
``xprop_sim: PASS`` (RTL and netlist, 8 of 8 outputs each), ``idle_power: PASS`` with 13.18% (1.8183 of 13.7995
mW, limit 15%), ``check_floorplan``, ``check_scan: 0 misses`` and ``35478 routed signal nets, no wire above
Metal5``. ``make`` exited 0.
