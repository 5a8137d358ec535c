# Beaumaris-VMC

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft computers. Three processor copies send
the same request stream over three byte-wide links. The chip aligns the copies, votes each request bit by bit,
and serves it from 8 KB of SRAM protected by an RS(12,8) code over GF(16), which corrects any two 4-bit symbols.
A scrubber walks the memory in the background and keeps per-interval error counts and a log of corrected
addresses for the host. The chip is built flat as `vmc_chip` in IHP SG13G2 with 86 pads, eight SRAM macros and a
120 MHz core clock, with eight scan chains and a March C- memory BIST behind an IEEE 1149.1 TAP.

![Release 1.6](runs/vmc_chip_1_6.png)

The picture shows the finished chip of release 1.6 (run Z, runs/release_1_6.rst). Around the ring lie the pads
and bond pads, inside it the two rows of bank pairs, and the logic in the centre band and south of the south
row (flip-flops in red, other cells in blue). The thin rows along the SRAMs' pin edges, inside the grey halos,
are the SRAM pins' antenna diodes. Fill cells and metal fill are left out.

## Release 1.6 (not signed off)

Release 1.6 is release 1.5's RTL and IDCODE (0x60564001) laid out again with an antenna diode beside every
input of an SRAM or pad cell and beside every gate that an SRAM or pad output drives (issue 34;
doc/specification.rst, Section 9.4; runs/release_1_6.rst). The kit's antenna rules, read with a driver or diode
counted only from the metal that joins it and with the metal and gates inside the SRAM layouts, failed on
release 1.5's layout, which sign-off's antenna check passes. `scripts/antenna_strict` (`make antenna-strict`,
and in `make signoff`) runs that reading on the final GDS:

- Run Y, release 1.5's commit dab9607 rebuilt at 6 threads: FAIL, 80 markers on 16 gates of 8 nets, worst
  cumulative ratio 247.2 against 200 (seven SRAM inputs and one standard cell input).
- Run Z, a fresh clone at d2c90f3 with the diodes: PASS, no marker (1,596 s at 4 threads).

Run Z's `make signoff` at c78343c ended `SIGNOFF FAIL vmc_chip (not signed off): 30 passed; failed: drc`:
8 NW.b markers (NWell space 0.48 um against 0.62 um) between SRAM pin diodes two sites apart in a halo, where
the halo's blockage kept fill cells out. The finish stage now fills those gaps (commits 9631b1f and db532c2),
and run Z2 applied it to run Z's routed database. On run Z2 only the kit's NWell rule tables were run
(`ihp-sg13g2.drc` with `tables=nwell nbulay`, as sign-off's wells part runs them, on the whole GDS with the SRAM and pad layouts: 9 rules, NW.b among them, no marker, 557 s). `scripts/antenna_strict` on run Z2's GDS: PASS, no marker (1,522 s at 8 threads). Sign-off's full DRC was not run on run Z2, so the miss stays in
`signoff/pending` and release 1.6 is open. Its other figures (run Z) are in the table below.

## Release 1.5

Release 1.5 mends one defect of release 1.4 and is a rebuild from the RTL to the GDS on the die, pads, pad
order and pin sides of the earlier releases (runs/release_1_5.rst). The voter's events (DISAGREE, LATE, FAILED
and VOTE_FAIL in `STATUS`, a failure and a rejoin in `VOTE_STATE`) now travel to the core in the request FIFO,
with the request voted in the same port cycle or alone, and the arbiter applies them in the cycle of that
request's register access. A `STATUS` write therefore never clears the flags of its own vote or of a later
one, and a `STATUS` or `VOTE_STATE` read returns the flags of every earlier vote and none of its own or of
later ones, whatever is queued ahead of it (doc/interface.rst, Section 4.2; doc/specification.rst, Sections
6.2 and 8.2). The IDCODE is 0x60564001 (version 6). Dies of releases 1.0 to 1.4 differ in the errata of
doc/specification.rst, Section 6.3.

Three layouts were made, each in a fresh clone with an empty build folder. Run U (commit 3d2859e) stopped in
the final ECO stage on an `sg13g2_a21oi_1` at 96% of its slew limit, since that stage sized only buffers and
inverters. The stage now sizes any combinational driver near a limit (commit f619924), and run U went on
from it. Its sign-off failed crossings, because its stitch ends two `core_clk` chains on other scan-out pins
than release 1.4's and the capture-mode waiver names the pins (now `pa_rsp_data[0]` and `pa_rsp_data[2]`,
commit d1b3076), and its `scripts/check_scan.tcl` found chain 1 with a 634 um hop where placement order needs
none over 473 um. Run V rebuilt run U's layout byte for byte, and its sign-off was stopped once that miss was
known. The stitcher now lays each chain again between its own scan pins, both ways round, with longer
reversals (commit 162fb72). Run W, at that commit, built the chip from the RTL in 49.6 minutes at 8 threads,
and then, at commit f9d5247, ran `make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record` in
81.7 minutes:

    SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

**Release 1.5 is signed off by run W.** Every own script of `make signoff` passed in run W, and
runs/signoff.csv was renewed by it.

The previous releases are:

| Release | Commit | Record | How to rebuild it |
|---|---|---|---|
| 1.4 (IDCODE 0x50564001), signed off by run T | 2e64c9a | runs/release_1_4.rst | `git checkout 2e64c9a && make signoff` |
| 1.3 (IDCODE 0x40564001), signed off by run Q | e9c56d0 | runs/release_1_3.rst | `git checkout e9c56d0 && make signoff` |
| 1.2 (IDCODE 0x30564001), signed off by runs K and L | 24d90ee | runs/release_1_2.rst | `git checkout 24d90ee && make signoff` |
| 1.1, the ECO of RV-8 on release 1.0 (IDCODE 0x20564001) | 5655d2f | runs/eco_1_1.rst, run H | `git checkout 5655d2f && make final && make signoff` |
| 1.0 (IDCODE 0x10564001) | 491a679 | runs/release_1_0.rst, run G | `git checkout 491a679 && make signoff` |

Release 1.1's `make signoff` builds the ECO (`eco/eco.mk` of that commit) on release 1.0's database and judges
it with `signoff/vmc_eco.toml` of that commit. From an empty build folder its ECO step reads release 1.0's
synthesis netlist before `make final` has written it, so `make final` goes first. No ECO script or patch of an
earlier release is left in this tree.

## Targets and results

Release 1.6's figures from run Z's sign-off, against release 1.5's (run W):

| Target | Limit | Release 1.5 (run W) | Release 1.6 (run Z) |
|---|---|---|---|
| Setup, slow corner, every mode | at least +0.25 ns | +0.471 ns | +0.487 ns |
| Hold, fast corner, every mode | 0 | +0.050 ns | +0.051 ns |
| Port-register skew | 0.75 ns for `port_clk` in func | 0.598 ns | 0.598 ns |
| Sign-off power, MBIST workload | at most 32.33 mW | 31.84 mW | 31.83 mW |
| Static IR drop | 1.6% | 0.49% (5.88 mV) | 0.49% (5.88 mV) |
| Cell area, wire length | none | 714,656 um2, 2.454 m | 721,690 um2, 2.457 m |
| DRC, kit deck | no violation | clean | 8 NW.b (fixed in run Z2, not yet run through sign-off's DRC) |
| LVS | clean | 21 of 21 | 21 of 21 |
| Antenna, kit rules with the SRAM layouts, a diode counted from the metal that joins it | ratio 200 | run Y: 80 markers on 16 gates, worst 247.2 | no marker |

The table below is release 1.5's, as it was signed off.

The table below compares the targets of the specification with releases 1.4 and 1.5. Release 1.5's figures come
from run W, release 1.4's from run T (runs/release_1_4.rst).

| Target | Limit | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|---|
| Idle standard-cell power, typical corner | at most 1.40 mW, 15% of full load | 0.869 mW, 6.38% of 13.612 mW | 0.625 mW, 4.58% of 13.632 mW | `scripts/idle_power` on the routed chip with extracted wires |
| Full-load standard-cell power | at most 14.03 mW | 13.612 mW | 13.632 mW | `scripts/idle_power` |
| Sign-off power, MBIST workload | at most 32.33 mW | 31.77 mW | 31.84 mW | signoff power, goal `power_mw` |
| Setup, slow corner, 5% OCV, every mode | 8.333 ns core clock, at least +0.25 ns | +0.684 ns | +0.471 ns | signoff slack |
| Hold, fast corner, every mode | 0 | +0.051 ns | +0.050 ns | signoff slack |
| Port-register skew | the larger of 3% of the period and 0.5 ns (1.5 ns in shift, 0.75 ns for `port_clk` in func) | 0.573 ns, `port_clk`, slow corner, every mode | 0.598 ns, `port_clk`, slow corner, every mode | signoff clocks |
| Read latency | 12 port cycles | 9 | 9 | bench `+test=latency +seed=2` |
| `pX_rdy` fall after a TAP request | 6 port cycles at any `tck` | 3 (`DOMAIN_RESET`), 4 (START) at the bench's `tck` periods of 50, 300 and 1,000 ns | 3 (`DOMAIN_RESET`), 4 (START) at the bench's `tck` periods of 50, 300 and 1,000 ns | bench `+test=resets +seed=8` |
| Hold-off under streaming load | 0 | 0 | 0 | bench `+test=stream +seed=1` |
| MBIST run | 6,000 core cycles | 5,148 on RTL; passes on the final netlist | 5,151 on RTL; passes on the final netlist | bench `+test=mbist`, signoff gatesim |
| Static IR drop | 1.6% at MBIST power | 0.39% VDD, 0.47% VSS (5.64 mV) | 0.40% VDD, 0.49% VSS (5.88 mV) | signoff ir |
| Scan chains | 8, within 2%, lockup latches, placement order | 782 to 783 flops (0.13%), 2 lockup latches, wire within -8.2% to +3.0% of the reference order, all 8 shift clean on the final netlist | 783 to 784 flops (0.13%), 2 lockup latches, wire within -9.8% to +1.6% of the reference order, all 8 shift clean on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift_sim` |
| Size | about 30,000 instances | 26,902 cells at synthesis; 36,934 instances on the final database without fill cells (pads, macros and antenna diodes included) | 26,879 cells at synthesis; 37,170 instances on the final database without fill cells (pads, macros and antenna diodes included) | signoff size and placement |
| Cell area, wire length | none | 719,137 um2, 2.398 m | 714,656 um2, 2.454 m | signoff size, routing |
| Die | at most 2,380 x 2,380 um | 2,378.53 x 2,378.53 um | the same outline, pads, pad order and pin sides | signoff placement, `scripts/check_floorplan.tcl` |
| DRC, kit deck | no violation | clean (3,277 s) | clean (3,700 s) | signoff drc |
| LVS | clean | clean (21 of 21) | clean (21 of 21) | signoff lvs |
| Order of voter flags and register accesses | VMC interface, Section 4.2 | not met (errata, VMC specification, Section 6.3) | met in every case of `test_status_order` and `test_flags_at_link_drop` | bench `+test=registers +seed=3`, `+test=mbist_traffic +seed=9` |

## Status

Release 1.6 (issue 34) is open: run Z failed sign-off's DRC on 8 NW.b markers, and the fix (run Z2) has
had only the kit's NWell rule tables run on it (see Release 1.6 above and runs/release_1_6.rst). Its figures
come from runs Z and Z2 at commits c78343c and db532c2; the views in views/ are run Z2's. The weak points of
release 1.6 are:

- Sign-off's full DRC has not been run on run Z2's GDS. `.ci/run` in a fresh clone at 26096ca with an empty HOME passed 8 of 8 (flow step 740 s).
- The flow's guard (`check_block_diodes`) checks each diode's distance to its pin, not the metal that joins
  them; only `scripts/antenna_strict` on the GDS judges that, and it takes about half an hour.
- A gate's diode may stand up to 40 um away where the rows are full (35.9 um at most in run Z, median
  4.2 um), and a pad pin's up to 60 um, past the core ring.
- Run Y, the bad input of the strict check, was built at 6 threads, so its markers lie on other pins than the
  three that issue 34 names for release 1.5's layout at 8 threads.
- Run Z's `make signoff` own scripts after the reset simulation read run Z2's database while it was being
  written, so idle power, views-check, pin timing and the floorplan, scan, routing-layer and clock-tree
  scripts have no clean result for either run. The floorplan and routing-layer checks passed by hand on run
  Z2's database, and CI's scan check on its own placement.
- `duplicates` pairs the free-span loop of `nearest_free_site` in `flow/common.tcl` with `free_spans` in
  `flow/finish.tcl`.
- No release run, and the `halo_hole` fault is planted only at a release; it was seen to fail the floorplan
  check on a test database.

Release 1.5 is signed off: run W's `make signoff` exited 0 with
`SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record`. All 31 checks passed,
among them lock, rebuilt (the committed views equal run W's), bench (17 of 17, with the two new tests),
coverage, mutants, gatesim, equivalence, crossings, slack, electrical, clocks, DRC and LVS, and the own-check
fault that the faults check planted. The own scripts of `make signoff` all passed in run W: the flow's slack
per mode and corner (`make flow-slack`, equal to sign-off's), the voter proof and its four faults, scan shift
through all 8 chains, the four-state reset simulation, idle power against 1.40 mW and 14.03 mW, views-check
(53 of 53), pin timing from the views, the floorplan, scan (placement order included) and routing-layer
checks, and the clock tree table. No release run (`signoff run --release`) was made for release 1.5, so seven
of its eight own-check faults were not planted by sign-off on the final database.

The clock-crossing jitter bench passed on the release 1.5 RTL (`scripts/cdc_jitter_sim`, 36 runs, 24
synchronizers). The figures above come from run W at commit f9d5247. Later commits change documents and
runs/signoff.csv only. `.ci/run` in a fresh clone at 162fb72 with an empty HOME passed 8 of 8 steps in 898 s beside run W's flow, and again at 51092a4 in 740 s; the same at d66a04b failed its scan step on run U's stitch (7 of 8).

What the verdicts leave out, and the weak points that remain:

- The ordering of voter events rests on the arbiter's one-cycle event stage and on the core's drain of the
  request FIFO at a link drop. The bench tests catch an arbiter that applies the events one cycle early or
  late and a core that skips the drain, but only at the bench's fixed port clock and at the MBIST link drop.
  The drain's wait of four core cycles rests on the 8.0 ns bound of the crossing constraints and one
  metastable cycle, and `scripts/cdc_jitter_sim` jitters only one cycle. A drop by a TAP domain reset is not
  tested with requests queued in the core.
- `test_status_order` and `test_flags_at_link_drop` line up their votes with the core's pipeline by timing
  that the bench does not measure, so a change of the pipeline could leave them passing without reaching the
  case they were built for. The voter's own gating of events on FIFO room is proved (`scripts/voter_room_proof`),
  with free inputs and the voter's clock gate held open.
- The clock tree stage still balances only the port registers of func; a chain end that sees its clock early
  is lifted afterwards by the final ECO stage on the routed database. That stage measures on the flow's
  extraction, but after the first lift it reads the second ECO round's wires, which do not hold the new nets.
  It stops on a port register that lies over 1.0 ns after its clock's mean, which no lift mends.
- The ECO rounds repair load and slew on placement estimates. The final ECO stage sizes up combinational
  drivers near a limit on the routed wires, but a flop, latch or clock gate near a limit stops the stage
  instead of being mended.
- `scripts/check_scan.tcl` compares each chain with a reference order built from the flops' places at check
  time, and a small move across a fold of the Hilbert curve can change that reference's longest hop by half
  (338 um after detailed placement where the stitch-time order gave 633 um in run U). The stitcher's wider
  reversals keep run W inside the margin, but the check stays sensitive to such moves.
- One mutant of sign-off's draw survives: `rtl/port_side.sv:133` holds copy C's gate open, which changes only
  power; no test at the pins can see it, and it is listed in `signoff/pending`.
- The short malformed frame test sees a malformed entry only through the flags, since its address never
  reaches a pin, and it does not send a short frame behind a frame that was ignored while `pX_rdy` was low.
- The bench cannot check that `pX_rsp_frame` may stay high in the first cycle of a low `pX_rdy` (doc/interface.rst
  Section 3), because the locked port agent fails any response byte while `pX_rdy` is low; the core reset in
  `+test=resets` is timed between response frames for that reason.
- `scripts/check_scan.tcl` keeps its own copy of the stitcher's Hilbert curve, so that a change of the stitcher
  cannot move the reference with it; `duplicates` lists the pair. It checks the order within each chain, not
  which flops belong to which chain, and a flop hung within about 150 um of a chain's end passes.
- The crossing waiver to the scan-out pins names the pins of this layout's stitch; a new stitch that moves a
  `core_clk` chain end to another pin fails the crossings check until the entry follows, as run U's did.
- Two findings of the rejoin review stay open in hardware and are left to the host software (doc/interface.rst
  Section 8, doc/integration.rst Section 7.3): a copy aligns on the first well-formed `RESYNC_X` it sends (RV-4),
  and no status bit shows a rejoin that waits for the copy's own write (RV-7). Rows RV-21 to RV-23 of the 1.1
  review stay open in hardware (design review, Section 3).
- The hand-off netlist and SPEF views are built by `make views` and read back by views-check, but not
  committed: the repository holds no netlist or SPEF. The committed views are the abstract LEF, the timing
  models at three corners, the SDC of each mode and the pad list.
- The port trunk that runs while idle still reaches the link, the voter gate and the FIFO halves over the
  centre of the die. Gathering each copy's pin registers near the middle of its edge was weighed and not taken
  (doc/specification.rst, Section 11.3).
- The clock-crossing jitter bench did not make 4 of the 24 synchronizers resolve late (the two TAP domain
  reset synchronizers, the port reset synchronizer and the TAP reset synchronizer), so for them the
  handshake's tolerance of one cycle of extra latency rests on the design argument (doc/specification.rst
  Section 8.2), and it cannot tell Gray from binary FIFO pointers. Its TAP driver releases `trst_n` half a TCK
  period ahead of a rising edge.
- Two Murphi counterexamples rest on the model. The Murphi models were not run for release 1.5.
- Four mutants of earlier releases change nothing that a test at the pins can see, and stay:
  `rtl/mbist.sv:133`, `rtl/vmc_core.sv:771`, `rtl/arbiter.sv:581` and `rtl/port_link.sv:136`
  (runs/eco_1_1.rst; the lines of `vmc_core.sv` and `arbiter.sv` moved from 785 and 554 with release 1.5's edits).
- `duplicates --repo . --most 200` lists no pair among `flow/final_eco.tcl`, `flow/eco.tcl`,
  `flow/detail_route.tcl` and `flow/cts.tcl`. It still lists short loops over a net's input pins that
  `flow/eco.tcl`, `scripts/check_floorplan.tcl` and `scripts/power/stdcell_power.tcl` each write for their own
  purpose, the PASS/FAIL line procedure of the own checks, the port lists and regular structures of the RTL
  and benches, and the voter proof's harness, which repeats the voter's ports and instance.

## Use

The tools are those of the machine image: `signoff` (the project's sign-off, required), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, SBY with Yices, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `scripts/antenna_strict` rewrites the kit's `antenna.drc` into the build folder at run time. `make model` also needs the Debian package `rumur`, which it installs when it is missing.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs: bench, coverage and mutants, the voter proof and its faults, the flow through detailed placement, the clock-crossing jitter bench and its bad input, early sign-off, floorplan and scan checks |
| `make ci` | `.ci/run`: checks the tools, then `make test` |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make place` | synthesis and the project's own stages through detailed placement, into build/flow |
| `make picture`, `make picture-final` | the layout picture of the placed and of the finished chip |
| `make early` | early sign-off on the placed chip |
| `make placed-timing` | slow-corner slack of each mode on the placed chip |
| `make final` | clock trees, routing, the ECO rounds, the final ECO stage, fill, seal ring and GDS |
| `make signoff` | the whole chip to GDS, the hand-off views, `signoff run signoff/vmc_chip.toml` and every own script on the final database (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make antenna-strict` | the kit's antenna rules on the final GDS with a driver or diode counted only from the metal that joins it and the SRAM and pad layouts read in (`scripts/antenna_strict`, about half an hour) |
| `make flow-slack` | the flow's own slack per mode and corner on the final database, against sign-off's |
| `make idle-power`, `make xprop` | idle power and the four-state reset simulation on the newest database |
| `make model` | the two Murphi ordering models (outside CI) |
| `make voter-room-proof` | the SBY proof that every voter event comes with an accepted request FIFO write, then the four faults that must each give a counterexample |
| `make cdc-jitter` | the bench with every synchronizer resolving a change one cycle late at random, then its bad input (runs/cdc_jitter.rst) |
| `make padring-drc` | the kit's DRC deck on the pad ring alone, with the kit's seal ring |
| `make views` | the hand-off views in build/views: sign-off GDS, abstract LEF, timing models at three corners, both netlists, SPEF at the slow and fast corners, the SDC of each mode and the pad list |
| `make views-check` | reads every view back with the tool that uses it and fails on a missing or unreadable one |
| `make views-update` | copies the abstract LEF, the timing models, the SDC and the pad list into views/ for committing |

`scripts/power_table.py`, `scripts/slack_table.py`, `scripts/worst_paths.py` and `scripts/clock_trees.tcl`
print the tables of the run records.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, list in rtl/files.f |
| tb/ | the top-level testbench and its runs (tb/plusargs.txt), the port agent and scoreboard (locked) |
| model/ | reference model (SystemVerilog package and Python RS reference) and the Murphi ordering models |
| tests/cases/ | generated RS test vectors |
| tests/cdc/, tests/scan/, tests/xprop/, tests/formal/, tests/faults/ | simulation models and benches of the clock-crossing jitter, scan shift and reset checks, the voter proof's harness, and the faults of the own checks |
| constraints/ | one SDC per mode, common.sdc, and the flow's SDC |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| scripts/ | scan insertion, scan, floorplan, timing, power and view checks, and the record tables |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records, sign-off figures and the layout pictures |
| views/ | release 1.6's (run Z2) abstract LEF, timing models, mode SDC and pad list, generated by `make views` and copied by `make views-update` |
