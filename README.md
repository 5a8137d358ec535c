# Beaumaris-VMC

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft computers. Three processor copies send
the same request stream over three byte-wide links. The chip aligns the copies, votes each request bit by bit,
and serves it from 8 KB of SRAM protected by an RS(12,8) code over GF(16), which corrects any two 4-bit symbols.
A scrubber walks the memory in the background and keeps per-interval error counts and a log of corrected
addresses for the host. The chip is built flat as `vmc_chip` in IHP SG13G2 with 86 pads, eight SRAM macros and a
120 MHz core clock, with eight scan chains and a March C- memory BIST behind an IEEE 1149.1 TAP.

![Release 1.6](runs/vmc_chip_1_6.png)

The picture shows the finished chip of release 1.6 (run AA, runs/release_1_6.rst). Around the ring lie the
pads and bond pads, inside it the two rows of bank pairs, and the logic in the centre band and south of the
south row (flip-flops in red, other cells in blue). The thin rows along the SRAMs' pin edges, inside the grey
halos, are the SRAM pins' antenna diodes. Fill cells and metal fill are left out.

## Release 1.6

Release 1.6 is release 1.5's RTL and IDCODE (0x60564001) laid out again with an antenna diode beside every
input of an SRAM or pad cell and beside every gate that an SRAM or pad output drives, with fill cells between
the diodes in the SRAM halos (issue 34; doc/specification.rst, Section 9.4). The kit's antenna rules, read with
a driver or diode counted only from the metal that joins it and with the metal and gates inside the SRAM and
pad layouts, fail on release 1.5's layout, which sign-off's antenna check passes. `scripts/antenna_strict`
(`make antenna-strict`, and in `make signoff`) runs that reading on the final GDS. The RTL is release 1.5's:
the voter's events reach the core in the request FIFO and are applied in order with the register accesses
(doc/interface.rst, Section 4.2; doc/specification.rst, Sections 6.2 and 8.2). Dies of releases 1.0 to 1.4
differ in the errata of doc/specification.rst, Section 6.3.

Run AA built the chip from the RTL in a fresh clone at commit 2824d20 with an empty build folder, in
79 minutes at 8 threads, and then, at commit 4334b76, ran
`make signoff FLOW_THREADS=8 THREADS=8 ANTENNA_THREADS=4 SIGNOFF_FLAGS=--record` on that one database:

    SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

The sign-off command ran its full DRC, with the kit's extra rules, and its LVS on the GDS with the SRAM and pad
layouts. `scripts/antenna_strict` ran beside it on the same GDS: PASS, no antenna marker (1,678 s at 4
threads). Every own script of `make signoff` passed in run AA: the flow's slack per mode and corner (equal to
sign-off's), the voter proof and its four faults, scan shift through all 8 chains, the four-state reset
simulation, idle power (0.628 mW idle, 13.632 mW at full load, against 1.40 and 14.03 mW), views-check (53 of
53), pin timing from the views, the floorplan, scan (0 misses) and routing-layer checks, and the clock tree
table. `make signoff` exited 0 after 222 minutes.

**Release 1.6 is signed off by run AA.** runs/signoff.csv was renewed by it, and the views in views/ equal its
views byte for byte. The release run, `signoff run signoff/vmc_chip.toml --release -j 3` on the same database, planted the
release faults, `halo_hole` among them:

    SIGNOFF FAIL vmc_chip (not signed off): 31 passed; failed: record; not applicable: frozen, levels

Its faults check planted all nine release faults and saw each caught, `halo_hole` ("not fully blocked")
among them. Its DRC, which leaves out the extra rules at a release of over 10,000 cells, passed in 3,489 s.
It failed only its record check: it was started beside `make signoff`, before `--record` renewed
runs/signoff.csv, so it held run AA's figures to release 1.5's record, and one of 22 was off
(`excepted_endpoints` 10,994 against run W's 10,974). No release run against the renewed record has been made.

The run record (runs/release_1_6.rst) keeps the failing results beside the passing ones: the strict antenna
check on release 1.5 rebuilt (run Y: 80 markers on 16 gates, worst cumulative ratio 247.2 against 200) and
sign-off's DRC on run Z, the first layout with the diodes (8 NW.b markers between diodes two sites apart in a
halo, which the fill now closes). No ECO script or metal patch outside the flow was used for release 1.6, and
no ECO script or patch of an earlier release is left in this tree.

The previous releases are:

| Release | Commit | Record | How to rebuild it |
|---|---|---|---|
| 1.5 (IDCODE 0x60564001), signed off by run W | 51092a4 | runs/release_1_5.rst | `git checkout 51092a4 && make signoff` |
| 1.4 (IDCODE 0x50564001), signed off by run T | 2e64c9a | runs/release_1_4.rst | `git checkout 2e64c9a && make signoff` |
| 1.3 (IDCODE 0x40564001), signed off by run Q | e9c56d0 | runs/release_1_3.rst | `git checkout e9c56d0 && make signoff` |
| 1.2 (IDCODE 0x30564001), signed off by runs K and L | 24d90ee | runs/release_1_2.rst | `git checkout 24d90ee && make signoff` |
| 1.1, the ECO of RV-8 on release 1.0 (IDCODE 0x20564001) | 5655d2f | runs/eco_1_1.rst, run H | `git checkout 5655d2f && make final && make signoff` |
| 1.0 (IDCODE 0x10564001) | 491a679 | runs/release_1_0.rst, run G | `git checkout 491a679 && make signoff` |

Release 1.1's `make signoff` builds the ECO (`eco/eco.mk` of that commit) on release 1.0's database and judges
it with `signoff/vmc_eco.toml` of that commit. From an empty build folder its ECO step reads release 1.0's
synthesis netlist before `make final` has written it, so `make final` goes first.

## Targets and results

The table below compares the targets of the specification with releases 1.5 and 1.6. Release 1.6's figures
come from run AA at commit 4334b76, release 1.5's from run W (runs/release_1_5.rst).

| Target | Limit | Release 1.5 (run W) | Release 1.6 (run AA) | Run |
|---|---|---|---|---|
| Idle standard-cell power, typical corner | at most 1.40 mW, 15% of full load | 0.625 mW, 4.58% of 13.632 mW | 0.628 mW, 4.61% of 13.632 mW | `scripts/idle_power` on the routed chip with extracted wires |
| Full-load standard-cell power | at most 14.03 mW | 13.632 mW | 13.632 mW | `scripts/idle_power` |
| Sign-off power, MBIST workload | at most 32.33 mW | 31.84 mW | 31.83 mW | signoff power, goal `power_mw` |
| Setup, slow corner, 5% OCV, every mode | 8.333 ns core clock, at least +0.25 ns | +0.471 ns | +0.487 ns | signoff slack |
| Hold, fast corner, every mode | 0 | +0.050 ns | +0.051 ns | signoff slack |
| Port-register skew | the larger of 3% of the period and 0.5 ns (1.5 ns in shift, 0.75 ns for `port_clk` in func) | 0.598 ns, `port_clk`, slow corner, every mode | 0.598 ns, `port_clk`, slow corner, every mode | signoff clocks |
| Read latency | 12 port cycles | 9 | 9 | bench `+test=latency +seed=2` |
| `pX_rdy` fall after a TAP request | 6 port cycles at any `tck` | 3 (`DOMAIN_RESET`), 4 (START) at the bench's `tck` periods of 50, 300 and 1,000 ns | the same (same RTL, bench 17 of 17) | bench `+test=resets +seed=8` |
| Hold-off under streaming load | 0 | 0 | 0 | bench `+test=stream +seed=1` |
| MBIST run | 6,000 core cycles | 5,151 on RTL; passes on the final netlist | 5,151 on RTL; passes on the final netlist | bench `+test=mbist`, signoff gatesim |
| Static IR drop | 1.6% at MBIST power | 0.40% VDD, 0.49% VSS (5.88 mV) | 0.40% VDD, 0.49% VSS (5.88 mV) | signoff ir |
| Scan chains | 8, within 2%, lockup latches, placement order | 783 to 784 flops (0.13%), 2 lockup latches, wire within -9.8% to +1.6% of the reference order, all 8 shift clean on the final netlist | 783 to 784 flops (0.13%), 2 lockup latches, wire within -9.8% to +1.6% of the reference order, all 8 shift clean on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift_sim` |
| Size | about 30,000 instances | 26,879 cells at synthesis; 37,170 instances on the final database without fill cells (pads, macros and antenna diodes included) | 26,879 cells at synthesis; 38,385 instances on the final database without fill cells (pads, macros and antenna diodes included) | signoff size and placement |
| Cell area, wire length | none | 714,656 um2, 2.454 m | 721,690 um2, 2.457 m | signoff size, routing |
| Die | at most 2,380 x 2,380 um | 2,378.53 x 2,378.53 um | the same outline, pads, pad order and pin sides | signoff placement, `scripts/check_floorplan.tcl` |
| DRC, kit deck with the extra rules | no violation | clean (3,700 s) | clean (10,596 s) | signoff drc |
| LVS | clean | clean (21 of 21) | clean (21 of 21) | signoff lvs |
| Antenna, kit rules with the SRAM and pad layouts, a driver or diode counted from the metal that joins it | ratio 200 | not met: 80 markers on 16 gates, worst 247.2 (run Y, release 1.5 rebuilt at 6 threads) | no marker (1,678 s at 4 threads) | `scripts/antenna_strict` |
| Order of voter flags and register accesses | VMC interface, Section 4.2 | met in every case of `test_status_order` and `test_flags_at_link_drop` | the same (same RTL, bench 17 of 17) | bench `+test=registers +seed=3`, `+test=mbist_traffic +seed=9` |

## Status

Release 1.6 is signed off by run AA (see Release 1.6 above and runs/release_1_6.rst). All 31 checks of its sign-off passed, among them lock,
rebuilt (the committed views equal run AA's), bench (17 of 17), coverage, mutants, gatesim, equivalence,
crossings, slack, electrical, clocks, DRC with the kit's extra rules and LVS (21 of 21), and the one own-check
fault that a run without `--release` plants. The release run failed its record check alone (above).
The figures in this file come from run AA at commit 4334b76; later commits change documents and
runs/signoff.csv only. `.ci/run` in a fresh clone at 4334b76 with an empty HOME passed 8 of 8 steps in
1,611 s, beside run AA's sign-off, and again at 4f23c20 in 1,715 s. The clock-crossing jitter bench passed in that CI run (36 runs, 24
synchronizers).

The weak points of the antenna diodes:

- The flow's guard (`check_block_diodes`) checks each diode's distance to its pin, not the metal that joins
  them; only `scripts/antenna_strict` on the GDS judges that, and it takes about half an hour.
- A gate's diode may stand up to 40 um away where the rows are full (35.9 um at most in run AA, median
  4.2 um), and a pad pin's up to 60 um, past the core ring.
- The finish stage fills the gaps beside a diode row by row. A diode in the other row of the same NWell band
  less than about 1.1 um to the side, with no cell between them, would leave an NWell gap under 0.62 um that
  only the DRC finds. A probe of the NWell bands of run AA's final database (cell outlines widened by
  0.24 um, not committed) found no gap or notch under 0.62 um; on the routed database before fill it found
  6,213 gaps and 8,802 notches.
- Run Y, the bad input of the strict check, was built at 6 threads, so its markers lie on other pins than the
  three that issue 34 names for release 1.5's layout at 8 threads.
- `duplicates` pairs the free-span loop of `nearest_free_site` in `flow/common.tcl` with `free_spans` in
  `flow/finish.tcl`.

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
| views/ | release 1.6's (run AA) abstract LEF, timing models, mode SDC and pad list, generated by `make views` and copied by `make views-update` |
