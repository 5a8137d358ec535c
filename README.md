# Beaumaris-VMC

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft computers. Three processor copies send
the same request stream over three byte-wide links. The chip aligns the copies, votes each request bit by bit,
and serves it from 8 KB of SRAM protected by an RS(12,8) code over GF(16), which corrects any two 4-bit symbols.
A scrubber walks the memory in the background and keeps per-interval error counts and a log of corrected
addresses for the host. The chip is built flat as `vmc_chip` in IHP SG13G2 with 86 pads, eight SRAM macros and a
120 MHz core clock, with eight scan chains and a March C- memory BIST behind an IEEE 1149.1 TAP.

![Final chip](runs/vmc_chip_final.png)

The picture shows the finished chip of run G (runs/closure_signoff.rst), release 1.0 (runs/release_1_0.rst).
Around the ring lie the pads and bond pads, inside it the two rows of bank pairs, the logic in the centre band and
south of the south row (flip-flops in red), and the free core clock branch in a block of rows above the `core_clk`
pad at the middle of the south side. Fill cells and metal fill are left out of the picture.

## Targets and results

The table below compares the targets of the specification with what has been measured. Unless a row says
otherwise, the figures come from run G, release 1.0: `make signoff FLOW_THREADS=8 THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone beside this checkout at commit d0adbec (flow and RTL of commit
635f9ff), which ran `signoff run signoff/vmc_chip.toml` and the project's own scripts on the chip built from the
RTL to GDS in that clone (runs/closure_signoff.rst, Section 3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | 8.333 ns core clock | +0.377 ns | signoff slack |
| Hold, fast corner, every mode | 0 | +0.052 ns | signoff slack |
| Read latency | 12 port cycles | 9 | bench `+test=latency +seed=2` |
| Hold-off under streaming load | 0 | 0 | bench `+test=stream +seed=1` |
| MBIST run | 6,000 core cycles | 5,148 on RTL; passes on the final netlist | bench `+test=mbist`, signoff gatesim |
| Static IR drop | 1.6% at MBIST power | 0.45% VDD, 0.53% VSS (6.3 mV) at 32.3 mW | signoff ir, power |
| Idle power | 15% of full load | 13.45% (1.887 of 14.026 mW, extracted wires) | `scripts/idle_power` |
| Scan chains | 8, within 2% | 8 chains of 782 to 783 flops (0.13%), 2 lockup latches, all 8 shift clean on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift_sim` |
| Size | about 30,000 instances | 26,141 cells at synthesis (DEPTH 16, top of range), 36,053 placed cells without fill | signoff size and placement |
| Die | at most 2,380 x 2,380 um, the smallest ring that keeps Pad.dR | 2,378.53 x 2,378.53 um (5,657,405 um2), bond pad openings 25.000 um from the seal ring | signoff placement (`die_area_um2` goal), `make padring-drc`, doc/specification.rst 9.1 |
| DRC, kit deck | no violation | no counted marker in the main, wells, front-end, density and extra decks (7,309 s) | signoff drc |
| LVS | clean | clean (21 of 21 items) | signoff lvs |
| Lagging copy rejoins in step | lags of 0 to 3 positions, the SKEW_LIMIT edge | all cases pass; the test fails on the old voter | bench `+test=skew +seed=6` (`test_rejoin`) |
| Clock crossings with late-resolving synchronizers | every bench run passes | 36 of 36 runs pass and the bad input fails (CI of commit d0adbec); 22 of 38 synchronizers resolved late at least once (commit ccef0c7) | `scripts/cdc_jitter_sim`, runs/cdc_jitter.rst |

## Status

Release 1.0 is the chip of run G, and it is signed off. Its release run, `signoff run signoff/vmc_chip.toml
--release` in the same clone on the same database, ended with `SIGNOFF PASS vmc_chip: 32 passed; not applicable:
frozen, levels`, with `lock`, `rebuilt`, `record` and all seven of the project's planted faults passed
(runs/release_1_0.rst).

Run G is `make signoff` in a fresh clone beside this checkout, so that `lock` compared the lock itself. Its
sign-off run ended with `SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record` (128 minutes;
`record` because the run wrote runs/signoff.csv). Every mode met setup (+0.377 ns, slow corner) and hold (+0.052 ns,
fast corner). The project's own scripts passed on its final database: scan shift through all 8 chains, the
four-state reset simulation (RTL and netlist), idle power 13.45%, and the floorplan, scan and routing-layer
checks; `make views-check` read every hand-off view back. `signoff/pending` is empty.

The closure pass for the die outline and the lagging resync changed the design in two ways, each a row of
the design review (doc/design_review.rst). The die is now derived from the kit's seal ring and its recommended
pad-to-seal spacing for wedge bonding (Pad.dR, 25 um), which gives 2,378.53 um a side in place of 2,400
(doc/specification.rst Section 9.1). The voter's rejoin rule now lets a copy whose own `RESYNC_X` arrives after the
voted one owe the positions voted in between, so a copy that lags by less than SKEW_LIMIT rejoins in step
(Section 6.2, rule 6). The changed rule was reviewed apart from its design, from the requirements and the rule alone (design review,
Section 2),
and its testbench (`test_rejoin`, run with `+test=skew +seed=6`) fails on the old voter and found one more RTL
bug, fixed before the runs. Run F, the first build of the new design, failed two sign-off checks on five clock pins
of one `tck` leaf and two SRAM address pins, which the new final ECO stage (`flow/final_eco.tcl`) fixed on the
routed database; run G is that fix (runs/closure_signoff.rst).

CI (`.ci/run`, `make test`) ran on clean clones with an empty HOME: commit 116ed81 failed only the floorplan
check, which commit e0712e3 fixed (runs/own_check_faults.rst); commits d0adbec and 3fe5601 gave 7 passed, 0
failed (3fe5601 in 1,766 s, most of it the jitter bench and its bad input one after the other, which commit
42b9caa runs side by side). Commit 42b9caa gave 7 passed, 0 failed in 1,043 s; later commits change only documents.

What the verdicts leave out, and the weak points that remain:

- Three findings of the rejoin review stay open in hardware and are left to the host software (doc/interface.rst
  Section 8, doc/integration.rst Section 7.3): a copy aligns on the first well-formed `RESYNC_X` it sends (RV-4),
  no status bit shows a rejoin that waits for the copy's own write (RV-7), and frames kept behind a held entry can
  fill the buffer with back-to-back reads above a SKEW_LIMIT of 60 (RV-8).
- The flow still reads the slow corner with the kit's nominal extraction, 12% below sign-off's capacitance; the
  final ECO stage covers it only for SRAM inputs. Its clock-leaf rule is a repair of the clock tree stage's
  far-leaf step, which still skips leaf nets that drive a lockup latch.
- `duplicates` lists blocks of `flow/final_eco.tcl` that repeat `flow/eco.tcl` (lock, unlock and incremental
  route) and the far-leaf grouping of `flow/cts.tcl`. They were left as they are, because moving them into the
  shared Tcl would change every stage's inputs and rebuild the signed-off chip.
- The clock-crossing jitter bench did not make 16 of the 38 synchronizers resolve late (runs/cdc_jitter.rst,
  Section 4), so for them the handshake's tolerance of one cycle of extra latency rests on the design argument
  (doc/specification.rst Section 8.2), and it cannot tell Gray from binary FIFO pointers. Its TAP driver releases
  `trst_n` half a TCK period ahead of a rising edge.
- Two Murphi counterexamples rest on the model.
- Six mutants outside the voter survive the bench (sign-off's mutants check passes with them and lists them:
  rtl/mbist.sv:133, rtl/vmc_core.sv:781, rtl/sram_512x16.sv:25, rtl/sync_bit.sv:17, rtl/port_link.sv:136,
  rtl/arbiter.sv:554); no better test has been written for them yet.
- The port clock tree that runs while idle (0.84 of 1.89 mW) is the largest idle term.

## Use

The tools are those of the machine image: `signoff` (the project's sign-off, required), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`, which it installs when it is missing.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs: bench, coverage, mutants and goals, the flow through detailed placement, the clock-crossing jitter bench and its bad input, early sign-off, floorplan and scan checks |
| `make ci` | `.ci/run`: checks the tools, then `make test` |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make place` | synthesis and the project's own stages through detailed placement, into build/flow |
| `make picture` | the layout picture of the placed chip |
| `make picture-final` | the layout picture of the finished chip |
| `make early` | early sign-off on the placed chip |
| `make placed-timing` | slow-corner slack of each mode on the placed chip |
| `make final` | clock trees, routing, the two ECO rounds, the final ECO stage (`make final-eco`), fill, seal ring and GDS |
| `make model` | the two Murphi ordering models (outside CI) |
| `make cdc-jitter` | the bench with every synchronizer resolving a change one cycle late at random, then its bad input (runs/cdc_jitter.rst) |
| `make padring-drc` | the kit's DRC deck on the pad ring alone, with the kit's seal ring |
| `make signoff` | the whole chip to GDS, the hand-off views, `signoff run signoff/vmc_chip.toml` and the project's own checks, `make views-check` among them (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `FLOW_BUILD=` picks another build folder) |
| `make views` | the hand-off views of the finished chip in build/views: sign-off GDS, abstract LEF, timing models at three corners, both netlists, SPEF, the SDC of each mode and the pad list (`FLOW_BUILD=` and `BUILD=` pick other folders) |
| `make views-check` | reads every view back with the tool that uses it and fails on a missing or unreadable one |
| `make views-update` | copies the abstract LEF and the timing models into views/ for committing |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, list in rtl/files.f |
| tb/ | the top-level testbench and its runs (tb/plusargs.txt) |
| model/ | reference model (SystemVerilog package and Python RS reference) and the Murphi ordering models |
| tests/cases/ | generated RS test vectors |
| tests/cdc/, tests/scan/, tests/xprop/ | simulation models and benches of the clock-crossing jitter, scan shift and reset checks |
| constraints/ | one SDC per mode, common.sdc, and the flow's SDC |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| scripts/ | scan insertion, scan, floorplan and timing checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | run table, run records and the layout picture |
| views/ | abstract LEF and timing models of the chip, generated by `make views` and copied by `make views-update` |
