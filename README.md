# Beaumaris-VMC

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft computers. Three processor copies send
the same request stream over three byte-wide links. The chip aligns the copies, votes each request bit by bit,
and serves it from 8 KB of SRAM protected by an RS(12,8) code over GF(16), which corrects any two 4-bit symbols.
A scrubber walks the memory in the background and keeps per-interval error counts and a log of corrected
addresses for the host. The chip is built flat as `vmc_chip` in IHP SG13G2 with 86 pads, eight SRAM macros and a
120 MHz core clock, with eight scan chains and a March C- memory BIST behind an IEEE 1149.1 TAP.

![Final chip](runs/vmc_chip_final.png)

The picture shows the finished chip of run E (runs/first_signoff.rst), which repeats run D's layout exactly.
Around the ring lie the pads and bond pads, inside it the two rows of bank pairs, the logic in the centre band and
south of the south row (flip-flops in red), and the free core clock branch in a block of rows above the `core_clk`
pad at the middle of the south side. Fill cells and metal fill are left out of the picture.

## Targets and results

The table below compares the targets of the specification with what has been measured. The RTL is frozen at
commit 2991602. Unless a row says otherwise, the figures come from run E: `make signoff FLOW_THREADS=8 THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of commit d60b4b5, which rebuilt the chip from the RTL to GDS, ran
`signoff run signoff/vmc_chip.toml` and the project's own scripts, and gave SIGNOFF PASS (runs/first_signoff.rst,
Section 5). Its stage logs match run D's line for line but for paths, run times and one ECO report line, and its
figures equal run D's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, every mode | 8.333 ns core clock | +0.627 ns | signoff slack |
| Hold, fast corner, every mode | 0 | +0.042 ns | signoff slack |
| Read latency | 12 port cycles | 9 | bench `+test=latency +seed=2` |
| Hold-off under streaming load | 0 | 0 | bench `+test=stream +seed=1` |
| MBIST run | 6,000 core cycles | 5,148 on RTL; passes on the final netlist | bench `+test=mbist`, signoff gatesim |
| Static IR drop | 1.6% at MBIST power | 0.43% VDD, 0.52% VSS (6.3 mV, 32.0 mW) | signoff ir, power |
| Idle power | 15% of full load | 13.18% (1.818 of 13.800 mW, extracted wires) | `scripts/idle_power` |
| Scan chains | 8, within 2% | 8 chains of 779 to 780 flops (0.13%), 2 lockup latches, all 8 shift clean on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift_sim` |
| Size | about 30,000 instances | 25,780 logic cells at synthesis (DEPTH 16, top of range), 35,413 placed cells without fill | runs/first_synthesis.rst, `scripts/check_floorplan.tcl` |
| Die | smallest 86-pad ring | 2,400 x 2,400 um (5,760,000 um2) | `make padring-drc`, doc/specification.rst 9.1 |
| DRC, kit deck | no violation | no counted marker (main, wells, front-end, density and extra decks; 7,966 s) | signoff drc |
| LVS | clean | clean | signoff lvs |
| Clock crossings with late-resolving synchronizers | every bench run passes | 36 of 36 runs pass; 22 of 38 synchronizers resolved late at least once | `scripts/cdc_jitter_sim`, runs/cdc_jitter.rst |

## Status

The design is signed off: run E, `make signoff` in a fresh clone of commit d60b4b5 (flow, sign-off and own
scripts, 232 minutes), ended with `SIGNOFF PASS vmc_chip: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`, and `make` exited 0. The RTL is frozen at commit 2991602, and with it the die outline: a
square pad ring of 2,400 x 2,400 um (5,760,000 um2), the smallest that holds the 86 pads at the kit's minimum pitch
(22 slots a side, doc/specification.rst Section 9.1). Later changes to the function come as ECOs.

In run E every mode met setup (+0.627 ns, slow corner) and hold (+0.042 ns, fast corner). The project's own scan
shift simulation (8 of 8 chains), four-state reset simulation, idle-power ratio (13.18%), floorplan, scan and
routing-layer checks passed on its final netlist. `signoff/pending` is empty. Commits after d60b4b5 change only
the clock-crossing jitter bench (scripts/cdc_jitter_sim, tests/cdc/) and documents, none of which the chip or
sign-off reads; CI ran on a clean clone of commit d183ab8 with an empty HOME (7 passed, 0 failed, 946 s).

What the verdict leaves out, and the weak points that remain:

- `lock` was not applicable in run E, since the fresh clone lay outside the project's workspace; `signoff run
  --only lock` on this checkout passed (2 of 2 items). `record` was not applicable because the run wrote
  runs/signoff.csv (`--record`); the file came out byte for byte the same as run D's.
- `signoff run --release` has not been run.
- The clock-crossing jitter bench did not make 16 of the 38 synchronizers resolve late (runs/cdc_jitter.rst,
  Section 4), so for them the handshake's tolerance of one cycle of extra latency rests on the design argument
  (doc/specification.rst Section 8.2). A binary-pointer copy of the FIFO also passed that bench, so it cannot
  tell Gray from binary pointers.
- The bench's TAP driver releases `trst_n` half a TCK period ahead of a rising edge and leaves Test-Logic-Reset
  three clocks later; released within a few ns of an edge, it would need one clock more (runs/cdc_jitter.rst).
- Two Murphi counterexamples rest on the model; a lagging copy whose RESYNC arrives after its next frame rejoins
  shifted.
- The port clock tree that runs while idle (0.78 of 1.82 mW) is the largest idle term.
- `duplicates` lists a repeated 9-line block in flow/cts.tcl (fanout split and far-leaf buffers), left as it is
  so that the signed-off flow stays unchanged.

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
| `make final` | clock trees, routing, fill, seal ring and GDS |
| `make model` | the two Murphi ordering models (outside CI) |
| `make cdc-jitter` | the bench with every synchronizer resolving a change one cycle late at random, then its bad input (runs/cdc_jitter.rst) |
| `make padring-drc` | the kit's DRC deck on the pad ring alone |
| `make signoff` | the whole chip to GDS, `signoff run signoff/vmc_chip.toml` and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `FLOW_BUILD=` picks another build folder) |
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
