# Beaumaris-VMC

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft computers. Three processor copies send
the same request stream over three byte-wide links. The chip aligns the copies, votes each request bit by bit,
and serves it from 8 KB of SRAM protected by an RS(12,8) code over GF(16), which corrects any two 4-bit symbols.
A scrubber walks the memory in the background and keeps per-interval error counts and a log of corrected
addresses for the host. The chip is built flat as `vmc_chip` in IHP SG13G2 with 86 pads, eight SRAM macros and a
120 MHz core clock, with eight scan chains and a March C- memory BIST behind an IEEE 1149.1 TAP.

![Release 1.2](runs/vmc_chip_1_2.png)

The picture shows the finished chip of release 1.2 (run K, runs/release_1_2.rst). Around the ring lie the pads
and bond pads, inside it the two rows of bank pairs, and the logic in the centre band and south of the south
row (flip-flops in red, other cells in blue). The pin registers of the three ports lie along three sides, near
their pads. Fill cells and metal fill are left out.

## Release 1.2

Release 1.2 is commit 24d90ee. It has the function of release 1.1 and cuts the chip's idle power by design:
each copy's receiver, alignment buffer and transmitter run behind a clock gate of their own at the `port_clk`
pad, and the clock buffers that run while the chip is idle are sized by slew (doc/specification.rst, Sections
3.2 and 11). Its IDCODE is 0x30564001 (version 3), the only change of function. The clock trees and the
placement changed, so release 1.2 is a rebuild from the RTL to the GDS on release 1.1's die, pads, pad order and
pin sides, with the flow's parasitics scaled per corner as sign-off scales them (runs/release_1_2.rst).

Run K, `make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone beside this checkout with
an empty build folder, built the chip from the RTL to the GDS and its views at commit 21f97e9 and judged it at
commit a36178f, and ended with:

    SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

Its own scripts all passed. Run L repeated `make signoff FLOW_THREADS=8 THREADS=8` in a new fresh clone at
commit 24d90ee with an empty build folder, which rebuilt run K's views and layout picture byte for byte, and ended with:

    SIGNOFF PASS vmc_chip: 32 passed; not applicable: frozen, levels

The release run `signoff run signoff/vmc_chip.toml --release -j 8` in run L's clone, at commit 24d90ee on
the same database, ended with:

    SIGNOFF PASS vmc_chip: 32 passed; not applicable: frozen, levels

The previous releases are:

| Release | Commit | Record | How to rebuild it |
|---|---|---|---|
| 1.1, the ECO of RV-8 on release 1.0 (IDCODE 0x20564001) | 5655d2f | runs/eco_1_1.rst, run H | `git checkout 5655d2f && make final && make signoff` |
| 1.0 (IDCODE 0x10564001) | 491a679 | runs/release_1_0.rst, run G | `git checkout 491a679 && make signoff` |

Release 1.1's `make signoff` builds the ECO (`eco/eco.mk` of that commit) on release 1.0's database and judges
it with `signoff/vmc_eco.toml` of that commit. From an empty build folder its ECO step reads release 1.0's
synthesis netlist before `make final` has written it and stops (`eco_patch: input build/flow/1_synth.v is
missing`), so `make final` goes first. Run P0's rebuild did so (`make final`, then `make eco-final`) and came
out with run G's release 1.0 database (sha256 958998a0) and run H's slack (runs/release_1_2.rst, Section 2).

## Targets and results

The table below compares the targets of the specification with releases 1.1 and 1.2. Unless a row says
otherwise, release 1.2's figures come from run K (runs/release_1_2.rst) and release 1.1's from run H
(runs/eco_1_1.rst). Run L's sign-off figures equal run K's (runs/release_1_2.rst, Sections 7 and 9).

| Target | Limit | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Idle standard-cell power, typical corner | at most 1.40 mW (release 1.2), 15% of full load | 1.887 mW, 13.45% of 14.028 mW | 0.831 mW, 6.14% of 13.538 mW | `scripts/idle_power` on the routed chip with extracted wires; 1.1 measured on run P0's rebuild of run H's database |
| Full-load standard-cell power | no higher than release 1.1 | 14.028 mW | 13.538 mW | `scripts/idle_power` |
| Sign-off power, MBIST workload | no higher than release 1.1 (32.33 mW) | 32.33 mW | 31.74 mW | signoff power, goal `power_mw` |
| Setup, slow corner, 5% OCV, every mode | 8.333 ns core clock, at least +0.25 ns in 1.2 | +0.368 ns | +1.012 ns | signoff slack |
| Hold, fast corner, every mode | 0 | +0.052 ns | +0.050 ns | signoff slack |
| Read latency | 12 port cycles | 9 | 9 | bench `+test=latency +seed=2` |
| Hold-off under streaming load | 0 | 0 | 0 | bench `+test=stream +seed=1` |
| MBIST run | 6,000 core cycles | 5,148 | 5,148 on RTL; passes on the final netlist | bench `+test=mbist`, signoff gatesim |
| Static IR drop | 1.6% at MBIST power | 0.45% VDD, 0.53% VSS | 0.41% VDD, 0.48% VSS (5.8 mV) at 31.7 mW (run L) | signoff ir, power |
| Scan chains | 8, within 2%, lockup latches | 782 to 783 flops (0.13%), 2 lockup latches | 782 to 783 flops (0.13%), 2 lockup latches, all 8 shift clean on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift_sim` |
| Size | about 30,000 instances | 26,301 cells at synthesis, 36,084 placed | 26,778 cells at synthesis, 36,777 placed without fill | signoff size and placement |
| Cell area, wire length | none | 710,764 um2, 2.356 m | 714,828 um2, 2.397 m | signoff size, routing |
| Die | at most 2,380 x 2,380 um, the smallest ring that keeps Pad.dR | 2,378.53 x 2,378.53 um | the same outline, pads, pad order and pin sides | signoff placement (`die_area_um2` goal), `scripts/check_floorplan.tcl` |
| DRC, kit deck | no violation | clean (3,310 s) | clean (2,184 s) | signoff drc |
| LVS | clean | clean (21 of 21) | clean (21 of 21) | signoff lvs |
| Clock crossings with late-resolving synchronizers | every bench run passes | passes | passes, with its bad input failing (CI of commit d4ed2d9) | `scripts/cdc_jitter_sim` |

Setup slack rose by 0.64 ns, because the flow now times the slow corner with sign-off's capacitance and
repairs against it with a margin (runs/release_1_2.rst). The hand-off pin timing of release 1.2's views is in
doc/integration.rst, Section 5.2.

## Status

Release 1.2 is signed off by runs K and L and the release run. Issue 16's conditions are met: idle power 0.831 mW of the
1.40 mW target with full-load (13.538 mW) and sign-off power (31.74 mW) below release 1.1's; the changed
clocking reviewed (design review, Section 5, RV-27 to RV-36); `make signoff` in a fresh clone with SIGNOFF PASS
at `vmc_chip`, `lock` passed and every own script passing (runs K and L); the release run passing in run L's
clone, its seven own-check faults caught and its record equal to run K's; and the release recorded
(runs/release_1_2.rst).

`make signoff` runs these own scripts after `signoff run` on the final database, and in runs K and L each
passed:
the flow's slack per mode and corner against sign-off's (`make flow-slack`, within 1 ps), scan shift through all
8 chains, the four-state reset simulation, idle power against 1.40 mW and 14.03 mW, views-check (53 of 53),
the integration notes' pin timing from the views, the floorplan, scan and routing-layer checks, and the clock
tree table (`scripts/clock_trees.tcl`).

CI (`.ci/run`, `make test`) on clean clones with an empty HOME gave 7 passed, 0 failed: commit d4ed2d9 in
474 s and commit c2f5a1f in 584 s. Later commits change documents only.

What the verdicts leave out, and the weak points that remain:

- One mutant of sign-off's draw survives the locked bench: `rtl/port_side.sv:133` holds copy C's gate open,
  which changes only power, and the bench measures no power. It is listed in `signoff/pending`, and its test
  comes with the next release that may change the bench.
- Two findings of the rejoin review stay open in hardware and are left to the host software (doc/interface.rst
  Section 8, doc/integration.rst Section 7.3): a copy aligns on the first well-formed `RESYNC_X` it sends (RV-4),
  and no status bit shows a rejoin that waits for the copy's own write (RV-7). Rows RV-21 to RV-23 of the 1.1
  review stay open in hardware in this release, since its function is release 1.1's (design review, Section 3).
- The hand-off netlist and SPEF views are built by `make views` and read back by views-check, but not
  committed: the repository holds no netlist or SPEF. The committed views are the abstract LEF, the timing
  models at three corners, the SDC of each mode and the pad list.
- The port trunk that runs while idle still reaches the link, the voter gate and the FIFO halves over the
  centre of the die (0.234 mW, against 0.15 mW expected). Gathering each copy's pin registers near the middle
  of its edge was weighed and not taken (doc/specification.rst, Section 11.3).
- The clock-crossing jitter bench did not make 16 of the 38 synchronizers resolve late (runs/cdc_jitter.rst,
  Section 4), so for them the handshake's tolerance of one cycle of extra latency rests on the design argument
  (doc/specification.rst Section 8.2), and it cannot tell Gray from binary FIFO pointers. Its TAP driver releases
  `trst_n` half a TCK period ahead of a rising edge.
- Two Murphi counterexamples rest on the model.
- Four mutants of earlier releases change nothing that a test at the pins can see, and stay:
  `rtl/mbist.sv:133`, `rtl/vmc_core.sv:781`, `rtl/arbiter.sv:554` and `rtl/port_link.sv:136`
  (runs/eco_1_1.rst).
- `duplicates --repo . --most 200` lists no pair among `flow/final_eco.tcl`, `flow/eco.tcl`,
  `flow/detail_route.tcl` and `flow/cts.tcl`. It still lists short loops over a net's input pins that
  `flow/eco.tcl`, `scripts/check_floorplan.tcl` and `scripts/power/stdcell_power.tcl` each write for their own
  purpose, the PASS/FAIL line procedure of the own checks, and the port lists and regular structures of the RTL
  and benches.

## Use

The tools are those of the machine image: `signoff` (the project's sign-off, required), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`, which it installs when it is missing.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs: bench, coverage and mutants, the flow through detailed placement, the clock-crossing jitter bench and its bad input, early sign-off, floorplan and scan checks |
| `make ci` | `.ci/run`: checks the tools, then `make test` |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make place` | synthesis and the project's own stages through detailed placement, into build/flow |
| `make picture`, `make picture-final` | the layout picture of the placed and of the finished chip |
| `make early` | early sign-off on the placed chip |
| `make placed-timing` | slow-corner slack of each mode on the placed chip |
| `make final` | clock trees, routing, the ECO rounds, the final ECO stage, fill, seal ring and GDS |
| `make signoff` | release 1.2: the whole chip to GDS, the hand-off views, `signoff run signoff/vmc_chip.toml` and every own script on the final database (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make flow-slack` | the flow's own slack per mode and corner on the final database, against sign-off's |
| `make idle-power`, `make xprop` | idle power and the four-state reset simulation on the newest database |
| `make model` | the two Murphi ordering models (outside CI) |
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
| tb/ | the top-level testbench and its runs (tb/plusargs.txt), release 1.1's bench (locked) |
| model/ | reference model (SystemVerilog package and Python RS reference) and the Murphi ordering models |
| tests/cases/ | generated RS test vectors |
| tests/cdc/, tests/scan/, tests/xprop/, tests/faults/ | simulation models and benches of the clock-crossing jitter, scan shift and reset checks, and the faults of the own checks |
| constraints/ | one SDC per mode, common.sdc, and the flow's SDC |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| scripts/ | scan insertion, scan, floorplan, timing, power and view checks, and the record tables |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records, sign-off figures and the layout pictures |
| views/ | release 1.2's abstract LEF, timing models, mode SDC and pad list, generated by `make views` and copied by `make views-update` |
