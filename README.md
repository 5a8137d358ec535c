# Beaumaris-VMC

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft computers. Three processor copies send
the same request stream over three byte-wide links. The chip aligns the copies, votes each request bit by bit,
and serves it from 8 KB of SRAM protected by an RS(12,8) code over GF(16), which corrects any two 4-bit symbols.
A scrubber walks the memory in the background and keeps per-interval error counts and a log of corrected
addresses for the host. The chip is built flat as `vmc_chip` in IHP SG13G2 with 86 pads, eight SRAM macros and a
120 MHz core clock, with eight scan chains and a March C- memory BIST behind an IEEE 1149.1 TAP.

![Release 1.1](runs/vmc_chip_1_1.png)

The picture shows the finished chip of release 1.1 (runs/eco_1_1.rst), which is release 1.0's layout with a
functional ECO of 37 cells. Around the ring lie the pads and bond pads, inside it the two rows of bank pairs,
the logic in the centre band and south of the south row (flip-flops in red), and the free core clock branch in a
block of rows above the `core_clk` pad at the middle of the south side. Fill cells and metal fill are left out.

## Release 1.1

Release 1.1 is commit 54963cd (the ECO of commit cf6b000 on release 1.0, with the views of commit 9b86d69). It closes row RV-8 of the design review: a failed copy's held `RESYNC_X` entry
now also lapses when the copy's alignment buffer is full, so no frame that the copy sends behind it is lost and
every accepted read gets its one response (doc/specification.rst Section 6.2, rule 6). Its IDCODE is 0x20564001
(version 2). The change was made as a functional ECO on release 1.0's routed database: 22 gates, 13 inverters,
one fanout buffer and one antenna diode added, 8 gates removed, no cell resized or moved, and 218 nets routed
again, with the clock tree, pins, outline and top-metal grid of release 1.0 (runs/eco_1_1.rst).

Run H, `make signoff FLOW_THREADS=8 THREADS=8` in a fresh clone beside this checkout, built release 1.0's
database, the ECO and 1.1's views, and ended with:

    SIGNOFF PASS vmc_chip-1_1: 33 passed; not applicable: levels

The release run `signoff run signoff/vmc_eco.toml --release -j 6` in the same clone, at commit 54963cd on the
same database, ended with:

    SIGNOFF PASS vmc_chip-1_1: 33 passed; not applicable: levels

The previous release is 1.0, commit 491a679 (run G, runs/release_1_0.rst). Its `rtl/`, `constraints/` and
`flow/` are in the lock as released, so `make final` on this checkout still builds release 1.0's database byte
for byte (run H's rebuild had run G's digest), and `make signoff-1.0` runs its sign-off. `git checkout 491a679 &&
make signoff` rebuilds it as it was released.

## Targets and results

The table below compares the targets of the specification with release 1.1. Unless a row says otherwise, the
figures come from run H (runs/eco_1_1.rst, Section 4), and the bench figures from its `bench` check on the 1.1
bench (`eco/tb.patch`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | 8.333 ns core clock | +0.368 ns | signoff slack |
| Hold, fast corner, every mode | 0 | +0.052 ns | signoff slack |
| Read latency | 12 port cycles | 9 | bench `+test=latency +seed=2` |
| Hold-off under streaming load | 0 | 0 | bench `+test=stream +seed=1` |
| MBIST run | 6,000 core cycles | 5,148 on RTL; passes on the final netlist | bench `+test=mbist`, signoff gatesim |
| Static IR drop | 1.6% at MBIST power | 0.45% VDD, 0.53% VSS (6.3 mV) at 32.3 mW | signoff ir, power |
| Idle power | 15% of full load | 13.45% (1.887 of 14.028 mW, extracted wires) | `scripts/idle_power` |
| Scan chains | 8, within 2% | 8 chains of 782 to 783 flops (0.13%), 2 lockup latches, all 8 shift clean on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift_sim` |
| Size | about 30,000 instances | 26,141 cells at synthesis of release 1.0 (26,301 for the patched RTL), 36,084 placed cells without fill | signoff size and placement |
| Die | at most 2,380 x 2,380 um, the smallest ring that keeps Pad.dR | 2,378.53 x 2,378.53 um (5,657,405 um2), as release 1.0 | signoff placement (`die_area_um2` goal), frozen outline |
| DRC, kit deck | no violation | no counted marker in the front-end, back-end, wells, density and extra decks (3,310 s) | signoff drc |
| LVS | clean | clean (21 of 21 items) | signoff lvs |
| Every accepted read answered behind a held entry | no read lost at any SKEW_LIMIT | passes at SKEW_LIMIT 60, 61 and 120; fails on release 1.0 | bench `+test=skew +seed=6` (`test_full_buffer`), `make eco-bench-on-1.0` |
| Lagging copy rejoins in step | lags of 0 to 3 positions, the SKEW_LIMIT edge | all cases pass | bench `+test=skew +seed=6` (`test_rejoin`) |
| ECO size | 40 cells added, 10 removed, none resized or moved, 300 nets rerouted at most | 36 added, 8 removed, 0, 0, 218 | signoff frozen, goals |
| Clock crossings with late-resolving synchronizers | every bench run passes | 36 of 36 runs pass and the bad input fails (CI of commit 1801c4b); 22 of 38 synchronizers resolved late at least once (commit ccef0c7) | `scripts/cdc_jitter_sim`, runs/cdc_jitter.rst |

## Sign-off configurations

Each release has its own configuration. Both include the locked `signoff/vmc_chip.limits.toml` and share
`signoff/vmc_common.toml` (macros, modes, pin budgets, crossings).

| Configuration | Judges | Run by | Committed views it holds |
|---|---|---|---|
| `signoff/vmc_chip.toml` | release 1.0, build/flow/6_final.odb | `make signoff-1.0` | views/ (run G) |
| `signoff/vmc_eco.toml` (`vmc_chip-1_1`) | release 1.1, build/eco/flow/6_final.odb, frozen against release 1.0's 6_final.odb | `make signoff` | eco/views/ (run H) |

`make signoff` builds whatever is missing first: release 1.0 (`make final`), the ECO (`eco/eco.mk`) and 1.1's
views (`make eco-views`). Its own scripts then run on the ECO's final database: scan shift through all 8
chains, the four-state reset simulation on the patched RTL and the netlist, idle power on the 1.1 bench, the
floorplan, scan and routing-layer checks, and `make eco-views-check`.

## Status

Release 1.1 is run H's chip, and it is signed off. Run H is `make signoff` in a fresh clone beside this checkout
(made at commit 491a679 with an empty build folder), so that `lock` compared the lock itself. In
that clone `make final` first rebuilt release 1.0, whose final database came out with run G's digest. The
clone was then brought forward commit by commit while the ECO was made, and `make signoff` at commit 7fa0e24
skipped the release 1.0 stages, whose inputs had not changed, and judged the ECO database of commit cf6b000
with the views of commit 9b86d69. `frozen` held release 1.0's ports, pins, pin order, outline, clock tree,
placement and top-metal layers (9 of 9), `equiv` proved the final netlist against the resynthesised patched RTL
(6 of 6), and `rtl` against the patched RTL (7 of 7). Every mode met setup (+0.368 ns, slow corner) and hold
(+0.052 ns, fast corner). The project's own scripts then passed on the ECO's final database: scan shift through all 8 chains,
the four-state reset simulation on the patched RTL and the netlist, idle power 13.45%, the floorplan, scan (0
misses, 6,260 flops on chains) and routing-layer checks, and `make eco-views-check` (48 of 48). `make signoff`
exited 0 after 65 minutes, 54 of them the sign-off run.

The first ECO database failed sign-off's electrical check on one net that the patch took to nine loads, and
the first release run failed its inverted-chain fault because the ECO folder lacked release 1.0's scan chain
list. Both were fixed at their cause in the ECO's make file and layout stage (runs/eco_1_1.rst, Section 3).
`signoff/pending` is empty.

CI (`.ci/run`, `make test`) on clean clones with an empty HOME gave 8 passed, 0 failed, release 1.1's bench on
the patched sources among them: commit 1801c4b in 559 s and commit 808ea72 in 496 s. Later commits change only
documents.


What the verdicts leave out, and the weak points that remain:

- Two findings of the rejoin review stay open in hardware and are left to the host software (doc/interface.rst
  Section 8, doc/integration.rst Section 7.3): a copy aligns on the first well-formed `RESYNC_X` it sends (RV-4),
  and no status bit shows a rejoin that waits for the copy's own write (RV-7). The review of the 1.1 rule left
  three more open in hardware (design review, Section 3): an active buffer that fills while the request FIFO
  toward the core is full (RV-21), a later `RESYNC_X` among the frames kept behind a lapsed held entry (RV-22),
  and a copy re-admitted in the cycle its buffer fills running one frame ahead through rule 2 (RV-23). Release
  1.1 changes nothing else, so these stay for a later release.
- The ECO was timed on sign-off's own parasitics only for paths and nets through the patch. Setup lost 9 ps at
  the slow corner on a scrubber path with no patch cell, from neighbours that the router moved.
- `eco/cone_patch.py` matches nets by SAT on cut points named alike in both netlists. It proves its patch
  against the new netlist before the layout stage, and sign-off's `equiv` proves the final netlist against the
  patched RTL, but the tool handles only a module whose changed outputs it drives with a gate and no new
  register, and fails otherwise.
- `duplicates` lists the routing, antenna and marker-count block of `eco/eco_route.tcl` against
  `flow/detail_route.tcl`, `flow/final_eco.tcl` and `flow/eco.tcl`, and blocks of `flow/final_eco.tcl` that repeat
  `flow/eco.tcl` and `flow/cts.tcl`. The flow is frozen by the lock, so no shared procedure could be made.
- The flow still reads the slow corner with the kit's nominal extraction, 12% below sign-off's capacitance; the
  final ECO stage of release 1.0 covers it only for SRAM inputs. Its clock-leaf rule is a repair of the clock
  tree stage's far-leaf step, which still skips leaf nets that drive a lockup latch.
- The clock-crossing jitter bench did not make 16 of the 38 synchronizers resolve late (runs/cdc_jitter.rst,
  Section 4), so for them the handshake's tolerance of one cycle of extra latency rests on the design argument
  (doc/specification.rst Section 8.2), and it cannot tell Gray from binary FIFO pointers. Its TAP driver releases
  `trst_n` half a TCK period ahead of a rising edge.
- Two Murphi counterexamples rest on the model.
- Of the six mutants that survived release 1.0's bench, two are now killed: `rtl/sram_512x16.sv:25` by a reset
  in mid-march in `+test=resets +seed=8`, and `rtl/sync_bit.sv:17` by 16 back-to-back reads on every port in
  `+test=latency +seed=2` (`tb/vmc_corner_tests.svh`). Four change nothing that a test at the pins can see, and
  stay: `rtl/mbist.sv:133` (`done` not cleared at a start, but the status bit is `done & ~running` and both
  synchronizers sample together), `rtl/vmc_core.sv:781` and `rtl/arbiter.sv:554` (the root clock gate held
  open, which changes only power under the one-read rule), and `rtl/port_link.sv:136` (`link_down` not reset,
  which it reloads on the next port edge, before the core can see both halves of the handshake).
- Sign-off's mutant draw took no mutant from the changed voter line. `eco/voter_mutants.sh` runs five of its
  own against the 1.1 bench, and all five are caught since the read burst at SKEW_LIMIT 8 was added after the
  release runs (runs/eco_1_1.rst, Section 8).
- The port clock tree that runs while idle (0.84 of 1.89 mW) is the largest idle term, as in release 1.0.

## Use

The tools are those of the machine image: `signoff` (the project's sign-off, required), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`, which it installs when it is missing.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs: bench, coverage, mutants and goals, the flow through detailed placement, the clock-crossing jitter bench and its bad input, early sign-off, floorplan and scan checks, and release 1.1's bench on the patched sources |
| `make ci` | `.ci/run`: checks the tools, then `make test` |
| `make bench` | sign-off's design and bench checks on release 1.0's RTL |
| `make place` | synthesis and the project's own stages through detailed placement, into build/flow |
| `make picture` | the layout picture of the placed chip |
| `make picture-final` | the layout picture of the finished chip |
| `make early` | early sign-off on the placed chip |
| `make placed-timing` | slow-corner slack of each mode on the placed chip |
| `make final` | release 1.0: clock trees, routing, the two ECO rounds, the final ECO stage (`make final-eco`), fill, seal ring and GDS |
| `make signoff` | release 1.1: release 1.0, the ECO and 1.1's views as needed, `signoff run signoff/vmc_eco.toml` and the project's own checks on the ECO's final database (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make signoff-1.0` | release 1.0: the whole chip to GDS, the hand-off views, `signoff run signoff/vmc_chip.toml` and the project's own checks |
| `make eco-src` | the frozen `rtl/`, `tb/` and `model/` copied to build/eco/src with `eco/rtl.patch` and `eco/tb.patch` applied |
| `make eco-synth`, `eco-patch` | the patched RTL through release 1.0's synthesis, and `eco/cone_patch.py` on both netlists |
| `make eco-route`, `eco-rc`, `eco-timing`, `eco-final` | the ECO's stages in build/eco/flow: patch placed and routed on release 1.0's final database, sign-off's extraction, timing of the patch, fill, seal ring and GDS |
| `make eco-views`, `eco-views-check`, `eco-views-update` | 1.1's hand-off views in build/eco/views, their read-back, and the copy into eco/views/ |
| `make eco-bench-on-1.0` | the 1.1 bench's skew run on release 1.0's RTL, which passes only when 1.0 fails the full-buffer test |
| `make model` | the two Murphi ordering models (outside CI) |
| `make cdc-jitter` | the bench with every synchronizer resolving a change one cycle late at random, then its bad input (runs/cdc_jitter.rst) |
| `make padring-drc` | the kit's DRC deck on the pad ring alone, with the kit's seal ring |
| `make views` | release 1.0's hand-off views in build/views: sign-off GDS, abstract LEF, timing models at three corners, both netlists, SPEF, the SDC of each mode and the pad list (`FLOW_BUILD=` and `BUILD=` pick other folders) |
| `make views-check` | reads every view back with the tool that uses it and fails on a missing or unreadable one |
| `make views-update` | copies the abstract LEF and the timing models into views/ for committing |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file, list in rtl/files.f (locked) |
| tb/ | the top-level testbench and its runs (tb/plusargs.txt) |
| model/ | reference model (SystemVerilog package and Python RS reference) and the Murphi ordering models |
| tests/cases/ | generated RS test vectors |
| tests/cdc/, tests/scan/, tests/xprop/ | simulation models and benches of the clock-crossing jitter, scan shift and reset checks |
| constraints/ | one SDC per mode, common.sdc, and the flow's SDC (locked) |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages of release 1.0 (locked) |
| scripts/ | scan insertion, scan, floorplan and timing checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | run table, run records and the layout picture |
| views/ | abstract LEF and timing models of release 1.0, generated by `make views` and copied by `make views-update` |
| eco/ | release 1.1: RTL and bench patches, the ECO's make file, patch tool and stages, and 1.1's abstract LEF and timing models in eco/views/ (generated by `make eco-views`, copied by `make eco-views-update`) |
