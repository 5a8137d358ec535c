=============
Release 1.6
=============

1 Change
========

Release 1.6 is release 1.5's RTL (IDCODE 0x60564001, unchanged) laid out again with an antenna diode beside
every hard block input and every gate that a hard block drives (issue 34; VMC specification, Section 9.4). The
kit's antenna rules count the metal and the gates inside the SRAM and pad layouts, which the abstract views
that OpenROAD's ``check_antennas`` reads leave out, and a driver or diode protects a net only from the metal
that joins it. Release 1.5's GDS broke that reading of the rules on SRAM inputs that sign-off's antenna check
passes.

- ``flow/common.tcl`` (``add_block_diodes``): after the last buffer of global routing, each SRAM input (992),
  each pad input (32) and each gate input on a net that an SRAM or pad output drives gets an
  ``sg13g2_antennanp`` in the nearest free site, fixed, and named after its pin in the ``vmc_block_pin``
  property. SRAM pin diodes stand in the halo, whose blockage is cut round them. Each ECO round and the final
  ECO stage move a named diode onto its pin's net where a buffer now drives the pin, add diodes for new
  targets, and route the changed nets again. The final ECO stage stops if a target has no diode within its
  reach (20 um for SRAM pins, 40 um for gates, 60 um for pad pins, ``flow/settings.tcl``).
- ``flow/finish.tcl`` fills the gaps of up to 10 um between diodes in the halos (commits 9631b1f, db532c2,
  after run Z's DRC; Section 4).
- ``scripts/check_floorplan.tcl`` admits the named diodes and fill cells in a halo and checks that blockages,
  diodes and fill cover the rest of it. Fault ``halo_hole`` (``tests/faults/halo_hole.tcl``) removes one SRAM
  pin diode; the check then fails ("not fully blocked"), as seen on a test database from run Z's placement.
- ``scripts/antenna_strict`` (``make antenna-strict``, and beside the sign-off command in ``make signoff``)
  rewrites the kit's ``antenna.drc`` at run time by the three substitutions of issue 34 into the build folder
  (byte for byte the issue's deck) and fails on any marker, on a substitution that does not match once, or on
  a missing or unreadable report.

2 Runs
======

==========  ==========  =================================================================================
Run         Commit      What it was and what it found
==========  ==========  =================================================================================
X           8abe109     a fresh clone, ``make final picture-final``: stopped in global routing, no free
                        site within 20 um of ``core_clk_free_delay18545/A``, a delay cell in the bottom
                        row by the ``core_clk`` pad (nearest free site 27 um). Gates now have 40 um
Y           dab9607     release 1.5's commit in a fresh clone, ``make final FLOW_THREADS=6``, as the bad
                        input of the strict antenna check (Section 3)
Z           d2c90f3     a fresh clone, ``make final picture-final FLOW_THREADS=8`` in 85 minutes beside
                        run Y, ``make views``, then at commit c78343c ``make signoff FLOW_THREADS=8
                        THREADS=8 ANTENNA_THREADS=4 SIGNOFF_FLAGS=--record``: SIGNOFF FAIL on drc alone
Z2          db532c2     run Z's clone: the finish stage, GDS, picture and views again on run Z's routed
                        database (5_5_fix unchanged), with the fill between the diodes
AA          2824d20     a fresh clone with an empty build folder, ``make final picture-final views
                        FLOW_THREADS=8`` in 79 minutes, then at commit 4334b76 ``make signoff
                        FLOW_THREADS=8 THREADS=8 ANTENNA_THREADS=4 SIGNOFF_FLAGS=--record`` (Section 5)
AA release  4334b76     ``signoff run signoff/vmc_chip.toml --release -j 3 --out build/signoff/release``
                        in run AA's clone on run AA's database, beside its sign-off (Section 6)
AB          4334b76     a fresh clone with a copy of run AA's build folder: the own scripts of ``make
                        signoff`` alone, beside run AA's sign-off, for early figures (Section 5)
==========  ==========  =================================================================================

Run Y at 6 threads is not release 1.5's layout: its 5_4 ECO slack equals run W's (+0.471 ns), but its routes
differ, and its strict antenna markers lie on other SRAM pins than the three that issue 34 names.

In run Z the global routing stage added 1,183 diodes for 1,470 targets (the others shared a diode on their
net within reach), cut 5 halo blockages, and the router's own antenna repair then inserted 100 diodes, against
124 in run Y. The first ECO round moved 36 named diodes onto new nets in front of SRAM pins (hold buffers) and
added 7. Detailed routing ended with no violation (1,571 s). On the final database 1,458 targets each have a
diode in reach: SRAM pins median 7.3 um, at most 19.3 um; gates median 4.2 um, 90% within 17.1 um, at most
35.9 um; pad pins 28.7 um median, at most 32.0 um. The chip holds 1,300 ``sg13g2_antennanp``, 1,190 of them
named.

3 Strict antenna check
======================

``scripts/antenna_strict`` on run Y's GDS (3 threads) failed, as issue 34 found for release 1.5::

   antenna_strict: FAIL, 80 antenna markers on 16 gate shapes, worst cumulative ratio 247.2

The 16 gates are on 8 nets: ``A_ADDR[6]`` of both bank 0 SRAMs (202.5), ``A_DIN[18]`` of bank 3's data SRAM
(200.6), ``A_BIST_ADDR[3]`` and ``A_BIST_ADDR[5]`` of bank 3's data SRAM (235.7, 247.2), ``A_BIST_ADDR[3]`` of
bank 3's check SRAM (238.3), and one standard cell input, ``u_core/u_port/u_align_b/place15646/A`` (200.2),
each from Metal3 up. The first reading of that report failed on the report itself (an item's own category tag
was read as an unnamed category); the fixed script (commit e172d38) judged it with ``--read``.

On run Z's GDS, in ``make signoff`` (4 threads, 1,596 s), and judged again by the fixed script::

   antenna_strict: PASS, no antenna marker

On run Z2's GDS (8 threads, 1,522 s): PASS, no antenna marker.

4 Sign-off of run Z
===================

``make signoff`` at commit c78343c, 125 minutes beside run Y's strict check and the CI clone::

   SIGNOFF FAIL vmc_chip (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, record

   fail rule/NW.b: 8 of 'Min. NWell space or notch (same net) ... 0.62 um' at (1766.40, 730.36),
   (591.36, 730.36), (1766.40, 1651.04) and 5 more

Each marker is a 0.48 um NWell gap between two SRAM pin diodes two sites apart in the first free row of a
halo: the diode's NWell reaches 0.24 um past its cell, and the halo blockage kept fill cells out of the gap.
The finish stage now puts fill cells, fixed, into every gap of up to 10 um beside a diode in a blockage, and
cuts the blockage round them (run Z2: 1,393 fill cells, 411 blockages cut; ``check_placement`` and
``scripts/check_floorplan.tcl`` clean). The kit's NWell rule tables alone (``ihp-sg13g2.drc`` with
``tables=nwell nbulay``, as sign-off's wells part runs them) were run on run Z2's whole GDS, the SRAM and
pad layouts included: 9 rules (NW.b, NW.b1, NW.f1, NW.f1.digibnd, NBL.b to NBL.f), no marker, 557 s at 4
threads. Sign-off's full DRC was not run on run Z2; run AA rebuilt the same database from a clean checkout
and ran it (Section 5).

The other figures of run Z's sign-off, against run W (release 1.5):

==============================================  ==================  ==================
Figure                                          Run W (1.5)         Run Z (1.6)
==============================================  ==================  ==================
Setup, slow corner, every mode                  +0.471 ns           +0.487 ns
Hold, fast corner, every mode                   +0.050 ns           +0.051 ns
Port-register skew, worst                       0.598 ns            0.598 ns
Power, MBIST workload, typical                  31.84 mW            31.83 mW
Static IR drop, worst                           0.49% (5.88 mV)     0.49% (5.88 mV)
Standard-cell area                              714,656 um2         721,690 um2
Wire length                                     2.454 m             2.457 m
Placed cells without fill                       37,170              38,385
DRC, kit deck                                   clean, 3,700 s      8 NW.b, 7,447 s
LVS                                             21 of 21            21 of 21
==============================================  ==================  ==================

Of the own scripts of run Z's ``make signoff``, the flow slack, the voter proof and its four faults, scan shift
(8 of 8) and the four-state reset simulation passed on run Z's database. Run Z2 rewrote ``build/flow/6_final``
while ``scripts/idle_power`` was compiling, so that script and the checks after it read run Z2's database or
a mix; their results are not counted here. ``--record`` wrote runs/signoff.csv in run Z's clone; it was not
committed, since run Z is not signed off, and the committed file stays run W's.

5 Sign-off of run AA
====================

Run AA laid out commit 2824d20 in a fresh clone with an empty build folder, in 79 minutes at 8 threads (stage
times in ``build/flow/runtimes.txt``). Its stages came out byte for byte as run Z's up to the final ECO stage
(``4_1_cts.odb`` and ``5_5_fix.odb`` of equal digest) and as run Z2's after the finish stage (``6_final.odb``,
md5 5d95ed31), so run AA is run Z2's layout built from the committed flow alone. Its finish stage put 1,393
fill cells between the diodes and cut 411 blockages round them. Its layout picture and its LEF, Liberty, SDC
and pad views are byte for byte the committed ones.

``make signoff FLOW_THREADS=8 THREADS=8 ANTENNA_THREADS=4 SIGNOFF_FLAGS=--record`` at commit 4334b76, which
differs from 2824d20 in documents and in ``signoff/pending`` (the drc row taken out), ran on that database
undisturbed, beside the release run of Section 6 and a CI clone::

   SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

Every check passed. The DRC ran the kit's main decks and its six extra ones in 10,596 s, beside the release run
and a CI clone, with no counted marker: the 1,009 Pad.fR markers where a bond pad meets its I/O cell lie
inside the kit's black boxes and are noted and not counted, as in every run. LVS passed 21 of 21 in 1,606 s.
``--record`` renewed runs/signoff.csv with 20 figures. The vmc_chip:drc row was taken out of
``signoff/pending`` before the run (commit 4334b76), and nothing in the run failed under it.

The figures of run AA's sign-off, against runs W (release 1.5) and Z:

==============================================  ==================  ==================  ==================
Figure                                          Run W (1.5)         Run Z               Run AA (1.6)
==============================================  ==================  ==================  ==================
Setup, slow corner, every mode                  +0.471 ns           +0.487 ns           +0.487 ns
Hold, fast corner, every mode                   +0.050 ns           +0.051 ns           +0.051 ns
Port-register skew, worst                       0.598 ns            0.598 ns            0.598 ns
Power, MBIST workload, typical                  31.84 mW            31.83 mW            31.83 mW
Static IR drop, worst                           0.49% (5.88 mV)     0.49% (5.88 mV)     0.49% (5.88 mV)
Standard-cell area                              714,656 um2         721,690 um2         721,690 um2
Wire length                                     2.454 m             2.457 m             2.457 m
DRC, kit deck with the extra rules              clean, 3,700 s      8 NW.b, 7,447 s     clean, 10,596 s
LVS                                             21 of 21            21 of 21            21 of 21
Strict antenna check                            \-                  no marker           no marker
==============================================  ==================  ==================  ==================

Run W's strict antenna figure is missing because the script came after it; run Y, release 1.5 rebuilt, is its
failing counterpart (Section 3).

The strict antenna check ran beside the sign-off command on run AA's GDS: PASS, no antenna marker, 31 rule
categories, 1,678 s at 4 threads. The kit's NWell rules, NW.b among them, found no marker in the sign-off
DRC's wells deck.

Run AB ran the own scripts of ``make signoff`` on a copy of run AA's build folder (the same ``6_final.odb``,
SPEF and views) in a fresh clone at commit 4334b76, at 4 threads, beside run AA's sign-off:

======================================  =============================================================  ======
Script                                  Result                                                         Time
======================================  =============================================================  ======
``make flow-slack``                     FAIL: the copy held no sign-off report to compare with          290 s
``make voter-room-proof``               PASS, and each of the four faults gives a counterexample        10 s
``scripts/scan_shift_sim``              PASS, 8 of 8 chains, 783 shift cycles, 0 of 128 bits wrong      88 s
``scripts/xprop_sim``                   PASS, RTL 8 of 8 and netlist 8 of 8                             31 s
``scripts/idle_power``                  PASS, idle 0.6284 mW, full load 13.6323 mW (limits 1.40 and     2,008 s
                                        14.03 mW)
``make views-check``                    PASS, 53 of 53                                                 171 s
``scripts/views/pin_timing.py``         the tables of the integration notes, Section 5.2, unchanged    0 s
``scripts/check_floorplan.tcl``         PASS, every item met; openings 25.000 um from the seal ring    48 s
``scripts/check_scan.tcl``              PASS, 0 misses; 783 to 784 flops, 2 lockup latches, wire        31 s
                                        0.902 to 1.016 of the reference order
``scripts/check_routing_layers.tcl``    PASS                                                           11 s
``scripts/clock_trees.tcl``             the clock tree table                                           71 s
======================================  =============================================================  ======

In run AA itself every own script of ``make signoff`` then passed on run AA's database, with the results of
run AB; the flow's slack table equalled sign-off's in every mode and corner (setup +0.487 ns slow, hold
+0.051 ns fast, each within 1 ps), and idle power read 0.628 mW idle and 13.632 mW at full load. ``make
signoff`` exited 0 after 222 minutes.

6 Release run
=============

``signoff run signoff/vmc_chip.toml --release -j 3 --out build/signoff/release`` ran in run AA's clone at
commit 4334b76 on run AA's database, started with ``make signoff``'s sign-off command, and took about 2.6
hours beside it::

   SIGNOFF FAIL vmc_chip (not signed off): 31 passed; failed: record; not applicable: frozen, levels

   fail excepted_endpoints: 10994, recorded as 10974 (within 0.02)

Its faults check planted the nine release faults and saw each caught:

=======================  ====================================================================
Fault                    What the check printed
=======================  ====================================================================
``unchained_flop``       ``FAIL  every flop is on a chain``
``reordered_chain``      ``FAIL  chain 3: placement order, hop``
``swapped_pads``         ``FAIL  86 pads, 2 on a wrong side``
``bond_pad_edge``        ``FAIL  86 bond pads``
``top_metal_wire``       ``routed nets have wires above Metal5``
``inverted_chain``       ``scan_shift_sim: FAIL (7 passed, 1 failed)``
``halo_hole``            ``not fully blocked``
``unreset_link_state``   ``xprop_sim: rtl FAIL``
``idle_toggle``          ``idle_power: FAIL``
=======================  ====================================================================

Its DRC ran without the kit's extra rules, as the tool does at a release of over 10,000 cells, and passed in
3,489 s (1,009 Pad.fR markers where a bond pad meets its I/O cell, inside the kit's black boxes, noted and
not counted, as in every run). LVS passed 21 of 21. Its figures equal those of Section 5. Its record check
held them to runs/signoff.csv as committed then, release 1.5's (run W), because ``--record`` of run AA's
``make signoff`` had not yet renewed the file: 21 of 22 figures matched, and the count of excepted endpoints
was 10,994 against run W's 10,974. The release run is therefore a miss; a release run against run AA's
record has not been made.

7 Not run and open
==================

- The release run failed its record check against release 1.5's figures (Section 6); no release run against
  run AA's record has been made.
- ``check_block_diodes`` checks a diode's distance, not the metal that joins it; only the strict check on the
  GDS judges that.
- The diodes are placed once, after global routing's repair; the router's antenna repair still adds its own.
- ``duplicates`` pairs the free-span loop of ``nearest_free_site`` (``flow/common.tcl``) with ``free_spans``
  in ``flow/finish.tcl``; they were left apart so as not to change the flow after run Z.
- The finish stage fills the gaps beside a diode row by row. A diode in the other row of the same NWell band
  less than about 1.1 um to the side, with no cell between, would leave an NWell gap under 0.62 um that only
  the DRC finds. A probe of the NWell bands (an OpenROAD script, not committed: cell outlines widened by
  0.24 um, each R0 row with the MX row above it) found no gap or notch under 0.62 um on run Z2's final
  database, which run AA's equals, and 6,213 gaps and 8,802 notches on run Z's routed database before fill.
