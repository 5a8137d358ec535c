.. ----------------------------------------------------------------------------
.. release_1_2.rst : release 1.2, idle-power recovery
.. ----------------------------------------------------------------------------

=============
Release 1.2
=============

1 Change
========

Release 1.2 has the function of release 1.1 and lower idle power. It is a rebuild from the RTL to the GDS on
release 1.1's die outline, pads, pad order and pin sides. Its base is release 1.1 (commit 5655d2f): the ECO's
``eco/rtl.patch`` and ``eco/tb.patch`` were folded into ``rtl/``, ``tb/`` and ``model/`` with ``patch -p1`` as
``make eco-src`` applied them, and the lock of release 1.2, which holds release 1.1's bench, was copied in
(commit e5cf30a). The IDCODE version went to 3 (0x30564001), in the RTL and in the model package's
``IDCODE_VALUE``, the only change of function.

The power changes, planned in the VMC specification, Section 11.3, from the breakdown of release 1.1 (run P0
below), are these:

1. Copy gates (VMC specification, Section 3.2): each copy's receiver, alignment buffer and transmitter run
   behind a clock gate of their own, ``u_copy_gate_a`` to ``u_copy_gate_c`` in ``rtl/port_side.sv``, which
   global placement fixes beside the ``port_clk`` pad (``flow/global_place.tcl``). The clock tree stage gives
   each copy gate a ``sg13g2_buf_16`` root and lifts each port's register groups to the latest group's mean
   insertion delay.
2. Ungated clock buffers sized by slew: after the tree is built, each buffer of an ungated branch takes the
   smallest of ``sg13g2_buf_2``, ``_4`` and ``_8`` that keeps the slew at its loads within 120 ps at the slow
   corner (``flow/cts.tcl``).
3. Delay cells (``sg13g2_dlygate4sd3_1``) in place of most of the ``sg13g2_buf_2`` chain that lifts the core's
   ungated branch to the gated branch's insertion delay.

The flow corrections of issue 16, item 4, came in the same rebuild:

- The flow's estimated parasitics and its extraction after routing scale the kit's nominal capacitance by
  1.12 at the slow corner and by 0.88 at the fast corner, as sign-off does (``flow/common.tcl``,
  ``set_corner_rc``, ``extract_wires``, ``read_wires``). The final ECO stage's repair of SRAM input slew, which
  compensated for the missing scaling, went (commit 23c4f58).
- The hand-off SPEF views are written per corner, slow and fast, and views-check reads both.
- The clock tree stage's far-leaf step covers leaf nets that drive a lockup latch, and the final ECO stage
  only checks clock leaves (commit b25cb79). After run J2 it buffers far register groups on every clock net,
  branch nets included (commit 1f2a348).
- ECO placement, routing and the stage reports are one procedure each in ``flow/common.tcl``, shared by
  ``flow/cts.tcl``, ``flow/detail_route.tcl``, ``flow/eco.tcl`` and ``flow/final_eco.tcl`` (commit 1463d3b).
- The clock tree, global-route and ECO repairs work to a setup margin of 0.30 ns, so that sign-off keeps the
  specification's 0.25 ns (commit 685b06f).

The changed clocking was reviewed against the cases of issue 16, item 2, and the findings are rows RV-27 to
RV-36 of the VMC design review, Section 5, each with the test or run that covers it.

2 Runs
======

==========  ==========  =================================================================================
Run         Commit      What it was and what it found
==========  ==========  =================================================================================
P0          5655d2f     release 1.1's final database (run H's chip, rebuilt), measured with release 1.2's
                        ``scripts/idle_power``: 1.887 mW idle, 14.028 mW full load
J1          37d4c33     first layout of release 1.2, judged by a whole sign-off run without the views:
                        setup +0.167 ns, below the 0.25 ns target, hold +0.036 ns, cell area 711,771 um2,
                        DRC and LVS clean; a lift cell and its net of one name stopped the netlist checks,
                        fixed by naming inserted cells and nets apart (commit cb277eb)
J2          685b06f     the setup margin of 0.30 ns: setup +0.609 ns, hold +0.050 ns, judged by sign-off's
                        parasitics, slack, clocks and electrical checks only; clock slew 179 ps at the typical
                        corner on scrubber registers that the tree builder hung on a branch net 490 um from
                        its driver
J3          1f2a348     far clock groups on branch nets too: setup +1.022 ns, hold +0.050 ns, clocks pass;
                        views-check flagged ``place16301``, a buffer left without loads by scan stitching
K           21f97e9     ``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
                        beside the project's checkout with an empty build folder; views committed in a36178f,
                        judged at a36178f, record in 24d90ee; SIGNOFF PASS, every own script passing
L           24d90ee     ``make signoff FLOW_THREADS=8 THREADS=8`` in a new fresh clone with an empty build
                        folder, after run K's clone and build folder were lost; its views and layout
                        picture came out byte for byte as committed from run K, and its figures equal
                        run K's record; SIGNOFF PASS, every own script passing
Release     24d90ee     ``signoff run signoff/vmc_chip.toml --release -j 8`` in run L's clone on run L's
                        database; SIGNOFF PASS, 36 min, with the seven own-check faults
                        planted and caught and the record equal to run K's
==========  ==========  =================================================================================

Run K's release run was started in its clone at commit 24d90ee, and its outcome was lost with the machine
that ran it, so it is not counted. Run P0 was repeated beside run L on a rebuild
of release 1.1 (``git checkout 5655d2f``, then ``make final`` and ``make eco-final`` at ``FLOW_THREADS=8`` in
a fresh clone with an empty build folder). Its release 1.0 database came out with run G's digest (sha256
958998a0), its ECO database's worst setup and hold slack equal run H's, and its idle and full-load power are
the 1.887 and 14.028 mW of the first P0. Release 1.1's figures in Sections 3 to 5 come from that rebuild.
``make eco-final`` alone, the first try, stopped at once with ``eco_patch: input build/flow/1_synth.v is
missing``: commit 5655d2f's ECO step reads release 1.0's synthesis netlist, which only ``make final`` writes,
so from an empty build folder release 1.1 needs ``make final`` ahead of ``make signoff``, as the README says.

3 Power
=======

Both releases were measured with release 1.2's ``scripts/idle_power`` on the routed chip with the flow's
extracted parasitics, the activity of the locked bench's ``+test=idle`` and ``+test=stream +seed=1`` runs on
the final netlist, at the typical corner, without pads and SRAM macros. Release 1.1 is run P0 (the ECO
database of the rebuild at commit 5655d2f and its ``6_final.spef``), release 1.2 is run L's ``make signoff``.
The table is ``scripts/power_table.py 1.1=<P0 work folder> 1.2=<run L's build/power>``, in mW, by part of
the chip. Registers count clock gates too.

==============================================  ==========  ==========  ==========  ==========  ==========  ==========
Part                                            Cells 1.1   Idle 1.1    Full 1.1    Cells 1.2   Idle 1.2    Full 1.2
==============================================  ==========  ==========  ==========  ==========  ==========  ==========
Core tree, ungated branch                       33          0.404       0.404       18          0.136       0.136
Core ungated registers and gates                98          0.376       0.362       98          0.369       0.355
Port tree, ungated trunk                        119         0.668       0.668       59          0.234       0.234
Port tree, ungated copy branches                40          0.169       0.169       0           0.000       0.000
Port ungated registers and gates of the copies  141         0.179       0.232       0           0.000       0.000
Port ungated link, voter gate and copy gates    22          0.037       0.038       25          0.039       0.044
Gated logic and gated clock trees               8172        0.034       11.253      8423        0.034       11.856
TAP                                             126         0.000       0.201       116         0.000       0.165
Other cells, filler and tap cells included      181170      0.013       0.666       186407      0.015       0.728
Core nets driven by input pads                  0           0.008       0.033       0           0.004       0.019
Standard cells                                  189921      1.887       14.028      195146      0.831       13.538
==============================================  ==========  ==========  ==========  ==========  ==========  ==========

Idle power fell from 1.887 to 0.831 mW, against the target of 1.40 mW, and full-load power from 14.028 to
13.538 mW, against the limit of release 1.1's 14.03 mW. The ratio is 6.14% (13.45% in release 1.1), within
the specification's 15%. Sign-off's ``power_mw`` of the MBIST workload is 31.741 mW (goal at most 32.33 mW,
release 1.1's).

The expected and measured saving of each change is given below. The measured figures are differences of the
idle column above; where two changes act on one part, the split follows the cells that each one changed.

===  ======================================================  ========  ===============================================
No.  Change                                                  Expected  Measured
===  ======================================================  ========  ===============================================
1    Copy gates, the port trunk's buffers sized by slew      0.80 mW   0.780 mW: port trunk and copy branches 0.837
                                                                       to 0.234, the copies' ungated registers and
                                                                       gates 0.179 to 0, the link, voter gate and
                                                                       copy gates 0.037 to 0.039
2    Ungated core clock buffers sized by slew                0.20 mW   0.194 mW: the core branch's buffers without
                                                                       the lift chain
3    Delay cells in the core branch's lift                   0.05 mW   0.074 mW: release 1.1's lift chain of 20
                                                                       ``sg13g2_buf_2`` (0.091 mW) against the three
                                                                       ``sg13g2_dlygate4sd3_1`` now in it
                                                                       (0.017 mW); the two ``sg13g2_buf_2`` left in
                                                                       the lift count with item 2
===  ======================================================  ========  ===============================================

The copy gates saved what was expected, less the 0.234 mW that the port trunk still draws: it reaches the
link, the voter gate and the FIFO halves over the centre of the die and the three copy gates beside the
``port_clk`` pad, and the 0.15 mW expected for it was not reached. Under streaming load the copy gates are
open nearly all the time, so there the copies' tree power moves from the ungated to the gated part, and the
gated part rose by 0.60 mW while the ungated trees and the copies' ungated registers fell by 1.10 mW.

4 Clock trees
=============

``scripts/clock_trees.tcl`` walked each clock tree of both final databases with sign-off's parasitics of the
slow and fast corners (``signoff run --only parasitics,timing`` for release 1.1, run L's sign-off run for
release 1.2; run L's own make step gave the same table with the flow's SPEF). Buffers count delay cells;
gates are the clock gates past the root, which are sinks of the tree that feeds them. Min, mean and max are
the arrivals at the sinks from the clock port, and skew is max less min over all sinks, the gates' clock
pins included.

Release 1.1 (run P0's database, SDC ``constraints/func.sdc`` of commit 5655d2f)::

   tree         corner  buffers  inverters  gates  levels  sinks      min     mean      max     skew
                                                                    (ns)     (ns)     (ns)     (ns)
   core free    slow        33          0      4      23     56    0.520    3.236    3.449    2.929
   core free    fast        33          0      4      23     56    0.214    1.284    1.370    1.156
   core gated   slow       514          0      4      14   2110    1.658    2.618    3.326    1.668
   core gated   fast       514          0      4      14   2110    0.693    1.112    1.404    0.711
   port trunk   slow       159          0     62      13    205    1.059    1.762    2.125    1.066
   port trunk   fast       159          0     62      13    205    0.472    0.767    0.928    0.456
   port copy A  slow        24          0     18      13     39    1.070    1.646    2.005    0.935
   port copy A  fast        24          0     18      13     39    0.479    0.718    0.871    0.392
   port copy B  slow        20          0     18      13     39    1.059    1.660    2.071    1.012
   port copy B  fast        20          0     18      13     39    0.472    0.723    0.885    0.413
   port copy C  slow        12          0     16      13     29    1.294    1.586    2.111    0.817
   port copy C  fast        12          0     16      13     29    0.565    0.690    0.918    0.354
   tck          slow        45          1      0       6     80    1.196    1.349    2.027    0.831
   tck          fast        45          1      0       6     80    0.496    0.559    0.844    0.348

Release 1.1 has no copy gates, so its copy rows are the parts of the port trunk whose sinks all lie in one
copy's receiver, transmitter and alignment buffer, with levels from the pad; 8, 8 and 18 sinks of the copies
sit on shared trunk nets and are left out.

Release 1.2 (run L's database)::

   tree         corner  buffers  inverters  gates  levels  sinks      min     mean      max     skew
                                                                    (ns)     (ns)     (ns)     (ns)
   core free    slow        18          0      4       8     56    0.532    2.586    2.751    2.219
   core free    fast        18          0      4       8     56    0.217    1.085    1.155    0.937
   core gated   slow       511          0      4      13   2109    1.756    2.568    2.776    1.020
   core gated   fast       511          0      4      13   2109    0.727    1.087    1.206    0.479
   port trunk   slow        59          0      8      12     67    1.029    1.611    3.001    1.972
   port trunk   fast        59          0      8      12     67    0.426    0.656    1.239    0.813
   port copy A  slow        31          0     19       9     47    2.278    2.549    2.662    0.384
   port copy A  fast        31          0     19       9     47    0.980    1.094    1.143    0.163
   port copy B  slow        33          0     19       9     47    2.493    2.629    2.726    0.233
   port copy B  fast        33          0     19       9     47    1.075    1.133    1.176    0.101
   port copy C  slow        40          0     19       8     47    2.277    2.549    2.809    0.532
   port copy C  fast        40          0     19       8     47    0.982    1.090    1.229    0.247
   tck          slow        35          1      0       6     80    1.113    1.168    1.867    0.754
   tck          fast        35          1      0       6     80    0.458    0.480    0.774    0.316

In release 1.2 the copy rows are the trees behind ``u_copy_gate_a`` to ``u_copy_gate_c``, with levels from
the gate. The port trunk fell from 159 buffers, 62 gates and 205 sinks to 59 buffers, 8 gates and 67 sinks,
since the copies' registers and gates moved behind the copy gates. The core's ungated branch fell from 33
buffers on 23 levels to 18 on 8, with three delay cells in the lift, and its registers now see the clock
2.59 ns after the pin on average over its sinks at the slow corner (3.24 ns in release 1.1). The lift of the
port register groups puts the means of the copies' sinks at 2.55 to 2.63 ns. The spread of the core free branch and of the port trunk
counts the root gate and the copy gates near their pads, and is not the skew between registers that talk to
each other: sign-off's ``clocks`` check judged port skew 0.606 ns on ``port_clk`` (at most 0.75 ns) and a
worst clock slew of 116 ps (at most 150 ps) in run L.

5 Slack
=======

5.1 Both releases
-----------------

Sign-off's worst setup and hold slack per mode and corner, release 1.1 from ``signoff run
signoff/vmc_eco.toml --only parasitics,timing`` on run P0's database (commit 5655d2f; its worst setup
+0.368 ns and hold +0.052 ns equal run H's), release 1.2 from run L's sign-off run, printed by
``scripts/slack_table.py --difference``. A star marks a difference above 20 ps.

========  ================  ============  ============  ==========  ============  ============  ==========
Mode      Corner            Setup 1.1     Setup 1.2     Difference  Hold 1.1      Hold 1.2      Difference
========  ================  ============  ============  ==========  ============  ============  ==========
func      slow              +0.368        +1.012        +0.643 *    +0.123        +0.177        +0.054 *
func      typ               +3.455        +3.869        +0.414 *    +0.114        +0.099        -0.015
func      fast              +3.983        +3.952        -0.031 *    +0.052        +0.050        -0.002
shift     slow              +6.613        +6.713        +0.100 *    +0.123        +0.177        +0.054 *
shift     typ               +9.433        +9.500        +0.067 *    +0.114        +0.099        -0.015
shift     fast              +10.886       +10.932       +0.046 *    +0.052        +0.050        -0.002
capture   slow              +0.368        +1.012        +0.643 *    +0.123        +0.177        +0.054 *
capture   typ               +3.455        +3.869        +0.414 *    +0.114        +0.099        -0.015
capture   fast              +3.983        +3.952        -0.031 *    +0.052        +0.050        -0.002
mbist     slow              +0.368        +1.012        +0.643 *    +0.123        +0.177        +0.054 *
mbist     typ               +3.455        +3.869        +0.414 *    +0.114        +0.099        -0.015
mbist     fast              +3.983        +3.952        -0.031 *    +0.052        +0.050        -0.002
jtag      slow              +0.368        +1.012        +0.643 *    +0.123        +0.177        +0.054 *
jtag      typ               +3.455        +3.869        +0.414 *    +0.114        +0.099        -0.015
jtag      fast              +3.983        +3.952        -0.031 *    +0.052        +0.050        -0.002
========  ================  ============  ============  ==========  ============  ============  ==========

The func, capture, mbist and jtag modes share their worst paths, which lie in the core domain. Setup at the
slow corner rose by 0.643 ns, since the flow now times and repairs the slow corner with sign-off's
capacitance and a margin of 0.30 ns; in release 1.1 the flow read the nominal extraction, 12% below
sign-off's. At the fast corner setup lost 31 ps and hold 2 ps, both far from a limit.

5.2 Flow and sign-off on the final database
-------------------------------------------

``make flow-slack`` in run L: ``scripts/flow_slack.tcl`` on ``6_final.odb`` with the flow's per-corner SPEF,
against run L's sign-off report. The flow has no typical corner.

========  ================  ============  ==============  ==========  ============  =============  ==========
Mode      Corner            Setup flow    Setup sign-off  Difference  Hold flow     Hold sign-off  Difference
========  ================  ============  ==============  ==========  ============  =============  ==========
func      slow              +1.012        +1.012          -0.000      +0.177        +0.177         +0.000
func      fast              +3.952        +3.952          +0.000      +0.050        +0.050         +0.000
shift     slow              +6.713        +6.713          +0.000      +0.177        +0.177         +0.000
shift     fast              +10.932       +10.932         -0.000      +0.050        +0.050         +0.000
capture   slow              +1.012        +1.012          -0.000      +0.177        +0.177         +0.000
capture   fast              +3.952        +3.952          +0.000      +0.050        +0.050         +0.000
mbist     slow              +1.012        +1.012          -0.000      +0.177        +0.177         +0.000
mbist     fast              +3.952        +3.952          +0.000      +0.050        +0.050         +0.000
jtag      slow              +1.012        +1.012          -0.000      +0.177        +0.177         +0.000
jtag      fast              +3.952        +3.952          +0.000      +0.050        +0.050         +0.000
========  ================  ============  ==============  ==========  ============  =============  ==========

No difference exceeds 1 ps, so none needs an explanation. Release 1.1's flow read the kit's nominal
extraction at both corners, and no such comparison was made for it.

6 Worst paths
=============

The three worst setup paths at the slow corner and hold paths at the fast corner of each mode, over all path
groups, from run L's sign-off timing reports (``scripts/worst_paths.py build/signoff/vmc_chip/timing 3``),
are listed below for the func mode. The other modes give the same paths, but for shift setup, whose worst
path is ``tdo`` at +6.713 ns.

   func, setup, slow_1p08V_125C
       1.0115 slack (MET)  core_clk: u_core/u_scrubber/read_address[3]$_DFFE_PN0P_ -> u_core/u_core_clock.step_pending$_DFF_PN0_
       1.0376 slack (MET)  core_clk: u_core/u_scrubber/read_address[3]$_DFFE_PN0P_ -> u_core/u_arbiter/reads_in_flight[3]$_DFF_PN0_
       1.0967 slack (MET)  core_clk: u_core/u_scrubber/read_address[3]$_DFFE_PN0P_ -> u_core/u_arbiter/reads_in_flight[2]$_DFF_PN0_
   func, hold, fast_1p32V_m40C
       0.0501 slack (MET)  core_clk: u_core/g_event[4].u_sync.u_sync.data_out$_DFF_PN0_ -> u_core/u_core_clock.vote_pending[4]$_DFF_PN0_
       0.0512 slack (MET)  core_clk: u_core/u_rsp_fifo/g_entry[2].word[17]$_DFF_P_ -> u_core/u_write_queue/data[130]$_DFFE_PN0P_
       0.0513 slack (MET)  port_clk: u_core/u_port/u_rx_b/entry_command[6]$_DFFE_PP_ -> u_core/u_port/u_align_b/g_entry[7].command[6]$_DFF_P_

The worst setup path, as sign-off's timer printed it (func mode, slow corner, ``setup.rpt``), runs from a
gated scrubber register, clocked 2.93 ns after the pin, through the write queue and the arbiter to the step
flag of the ungated core branch, clocked 2.60 ns after the pin::

   Startpoint: u_core/u_scrubber/read_address[3]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_core/u_core_clock.step_pending$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2  244.0250    0.2056    0.1520    0.1520 ^ core_clk (in)
        2   15.0431    0.0799    0.1243    0.2763 ^ pad_core_clk/p2c (sg13g2_IOPadIn)
        2   12.5605    0.0472    0.1562    0.4325 ^ clkbuf_0_in_core_clk/X (sg13g2_buf_4)
        2   23.8857    0.0902    0.1627    0.5952 ^ clkbuf_1_0__f_in_core_clk/X (sg13g2_buf_2)
        1   18.1114    0.1303    0.2411    0.8362 ^ u_core/u_core_clock.u_root_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2  148.0939    0.0755    0.1792    1.0154 ^ u_core/core_clk_gated_root18265/X (sg13g2_buf_16)
        1   18.1642    0.0320    0.1830    1.1984 ^ clkbuf_regs_1_core_clk/X (sg13g2_buf_16)
        2   28.2846    0.0327    0.1053    1.3037 ^ clkbuf_0_u_core/clk_regs/X (sg13g2_buf_16)
        1   35.0469    0.0465    0.1181    1.4218 ^ clkbuf_1_1_0_u_core/clk_regs/X (sg13g2_buf_8)
        1   37.9882    0.0489    0.1303    1.5521 ^ clkbuf_1_1_1_u_core/clk_regs/X (sg13g2_buf_8)
        2   37.4158    0.0487    0.1336    1.6857 ^ clkbuf_1_1_2_u_core/clk_regs/X (sg13g2_buf_8)
        1   36.0124    0.0476    0.1300    1.8157 ^ clkbuf_2_2_0_u_core/clk_regs/X (sg13g2_buf_8)
        2   29.6779    0.0434    0.1270    1.9426 ^ clkbuf_2_2_1_u_core/clk_regs/X (sg13g2_buf_8)
        2   54.1025    0.0607    0.1377    2.0803 ^ clkbuf_3_4_0_u_core/clk_regs/X (sg13g2_buf_8)
        2   40.1548    0.0508    0.1411    2.2214 ^ clkbuf_4_8_0_u_core/clk_regs/X (sg13g2_buf_8)
        2   28.7345    0.0429    0.1300    2.3514 ^ clkbuf_5_17_0_u_core/clk_regs/X (sg13g2_buf_8)
        5  218.6758    0.1731    0.1786    2.5300 ^ clkbuf_6_34_0_u_core/clk_regs/X (sg13g2_buf_8)
        8   39.9988    0.0922    0.3964    2.9265 ^ clkbuf_leaf_242_u_core/clk_regs/X (sg13g2_buf_4)
                       0.0923    0.0019    2.9283 ^ u_core/u_scrubber/read_address[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        6   25.4363    0.1781    0.4630    3.3913 ^ u_core/u_scrubber/read_address[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        6   37.6980    0.2463    0.3271    3.7183 ^ u_core/place16198/X (sg13g2_buf_1)
        5  221.4271    1.3953    1.1406    4.8589 ^ u_core/place16196/X (sg13g2_buf_1)
        7   58.4878    0.6141    0.9627    5.8216 v u_core/u_write_queue/_3137_/Y (sg13g2_inv_1)
        1    5.0527    0.2133    0.3240    6.1456 ^ u_core/u_write_queue/_3253_/Y (sg13g2_o21ai_1)
        1    5.7150    0.0897    0.1332    6.2788 v u_core/u_write_queue/_3254_/Y (sg13g2_nor4_1)
        1   13.3810    0.1118    0.1321    6.4109 ^ u_core/u_write_queue/_3269_/Y (sg13g2_nand3_1)
        1    4.3654    0.0793    0.1084    6.5193 v u_core/u_write_queue/_3270_/Y (sg13g2_o21ai_1)
        1   10.9143    0.1672    0.1769    6.6961 ^ u_core/u_write_queue/_3271_/Y (sg13g2_nor2_1)
        1   30.8279    0.3022    0.3451    7.0412 v u_core/u_write_queue/_3272_/Y (sg13g2_nand2_1)
        1    3.8157    0.1498    0.2601    7.3013 ^ u_core/u_arbiter/_1509_/Y (sg13g2_nor3_1)
        2    5.8371    0.2018    0.2570    7.5583 v u_core/u_arbiter/_1510_/Y (sg13g2_nand4_1)
        4   35.3171    0.1904    0.3053    7.8636 v u_core/u_arbiter/place14121/X (sg13g2_buf_1)
        4  152.0743    0.9555    0.8000    8.6636 ^ u_core/u_arbiter/_1512_/Y (sg13g2_inv_1)
        1    7.1061    0.0937    0.3919    9.0555 ^ u_core/_499_/Y (sg13g2_nand2b_1)
        1    5.8887    0.0841    0.1034    9.1589 v u_core/_500_/Y (sg13g2_nand2_2)
        1    6.5819    0.0757    0.0679    9.2268 ^ u_core/_501_/Y (sg13g2_nand2_2)
        1   21.6061    0.1266    0.1440    9.3708 v u_core/_503_/Y (sg13g2_nand2_2)
                       0.1268    0.0046    9.3754 v u_core/u_core_clock.step_pending$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           9.3754   data arrival time

                                 8.3330    8.3330   clock core_clk (rise edge)
                                 0.0000    8.3330   clock source latency
        2  194.7150    0.1674    0.1119    8.4449 ^ core_clk (in)
        2   15.0431    0.0779    0.1124    8.5573 ^ pad_core_clk/p2c (sg13g2_IOPadIn)
        1    3.0432    0.0571    0.5454    9.1026 ^ core_clk_free_delay18280/X (sg13g2_dlygate4sd3_1)
        1    2.4913    0.0542    0.5409    9.6435 ^ core_clk_free_delay18281/X (sg13g2_dlygate4sd3_1)
        1    8.6251    0.0876    0.5714   10.2149 ^ core_clk_free_delay18282/X (sg13g2_dlygate4sd3_1)
        1   12.8658    0.0585    0.1443   10.3592 ^ core_clk_free_delay18283/X (sg13g2_buf_2)
        1   17.0139    0.0698    0.1386   10.4978 ^ core_clk_free_delay18284/X (sg13g2_buf_2)
        1   19.0048    0.0760    0.1489   10.6467 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_2)
        8   44.7846    0.0398    0.1235   10.7702 ^ clkbuf_0_in_core_clk_regs/X (sg13g2_buf_16)
        7   30.5628    0.1103    0.1600   10.9302 ^ clkbuf_3_0__f_in_core_clk_regs/X (sg13g2_buf_2)
                       0.1104    0.0019   10.9321 ^ u_core/u_core_clock.step_pending$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.6821   clock uncertainty
                                 0.0520   10.7341   clock reconvergence pessimism
                                -0.3472   10.3869   library setup time
                                          10.3869   data required time
   -------------------------------------------------------------------------------------
                                          10.3869   data required time
                                          -9.3754   data arrival time
   -------------------------------------------------------------------------------------
                                           1.0115   slack (MET)

The worst hold path (func mode, fast corner, ``hold.rpt``) runs from the event gate's branch to the ungated
branch, with two hold delay cells::

   Startpoint: u_core/g_event[4].u_sync.u_sync.data_out$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_core/u_core_clock.vote_pending[4]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2  196.2620    0.0709    0.0471    0.0471 ^ core_clk (in)
        2   13.5741    0.0319    0.0444    0.0915 ^ pad_core_clk/p2c (sg13g2_IOPadIn)
        2   11.6494    0.0199    0.0570    0.1485 ^ clkbuf_0_in_core_clk/X (sg13g2_buf_4)
        2   22.4813    0.0366    0.0592    0.2077 ^ clkbuf_1_0__f_in_core_clk/X (sg13g2_buf_2)
        1   29.4826    0.0822    0.1086    0.3163 ^ u_core/u_core_clock.u_event_gate.u_cell/GCLK (sg13g2_slgcp_1)
        8  169.9876    0.0391    0.0818    0.3981 ^ clkbuf_0_u_core/event_clk/X (sg13g2_buf_16)
        5   21.8287    0.0147    0.0547    0.4529 ^ clkbuf_3_1__f_u_core/event_clk/X (sg13g2_buf_16)
                       0.0147    0.0012    0.4541 ^ u_core/g_event[4].u_sync.u_sync.data_out$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4   18.0034    0.0502    0.1471    0.6011 v u_core/g_event[4].u_sync.u_sync.data_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    5.7423    0.0443    0.0521    0.6532 ^ u_core/_776_/Y (sg13g2_nor2_1)
        1    8.1761    0.0346    0.2540    0.9072 ^ u_core/hold18368/X (sg13g2_dlygate4sd3_1)
        1    8.6417    0.0264    0.0319    0.9391 v u_core/_778_/Y (sg13g2_nor2b_1)
        1   11.7201    0.0438    0.2602    1.1993 v u_core/hold18369/X (sg13g2_dlygate4sd3_1)
                       0.0438    0.0009    1.2002 v u_core/u_core_clock.vote_pending[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           1.2002   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2  239.8960    0.0851    0.0623    0.0623 ^ core_clk (in)
        2   13.5741    0.0324    0.0491    0.1114 ^ pad_core_clk/p2c (sg13g2_IOPadIn)
        1    2.8832    0.0227    0.2604    0.3718 ^ core_clk_free_delay18280/X (sg13g2_dlygate4sd3_1)
        1    2.4495    0.0217    0.2578    0.6296 ^ core_clk_free_delay18281/X (sg13g2_dlygate4sd3_1)
        1    7.6670    0.0334    0.2695    0.8991 ^ core_clk_free_delay18282/X (sg13g2_dlygate4sd3_1)
        1   10.9990    0.0228    0.0590    0.9581 ^ core_clk_free_delay18283/X (sg13g2_buf_2)
        1   14.2582    0.0263    0.0589    1.0170 ^ core_clk_free_delay18284/X (sg13g2_buf_2)
        1   20.8074    0.0347    0.0665    1.0835 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_2)
        8   42.3094    0.0173    0.0565    1.1400 ^ clkbuf_0_in_core_clk_regs/X (sg13g2_buf_16)
        6   29.7197    0.0459    0.0734    1.2134 ^ clkbuf_3_1__f_in_core_clk_regs/X (sg13g2_buf_2)
                       0.0460    0.0022    1.2156 ^ u_core/u_core_clock.vote_pending[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.2656   clock uncertainty
                                -0.0199    1.2457   clock reconvergence pessimism
                                -0.0956    1.1501   library hold time
                                           1.1501   data required time
   -------------------------------------------------------------------------------------
                                           1.1501   data required time
                                          -1.2002   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0501   slack (MET)

7 Other figures
===============

Release 1.1's figures are run H's (runs/eco_1_1.rst, Section 4), release 1.2's are run L's sign-off report,
whose recorded figures equal run K's in ``runs/signoff.csv`` (sign-off's ``record`` check, 22 of 22).

===================================  ===================================  ===================================
Figure                               Release 1.1                          Release 1.2
===================================  ===================================  ===================================
Setup, slow corner, worst mode       +0.368 ns                            +1.012 ns
Hold, fast corner, worst mode        +0.052 ns                            +0.050 ns
``power_mw``, MBIST workload         32.33 mW                             31.741 mW (goal at most 32.33)
Static IR drop, VDD / VSS            0.454% / 0.527%                      0.414% / 0.481% (4.96 / 5.78 mV)
Cells at synthesis                   26,301                               26,778
Placed cells without fill            36,084                               36,777
Standard-cell area                   710,764 um2                          714,828 um2 (41.2% with the macros)
Wire length                          2.356 m                              2.397 m, 257,687 vias
Timed / excepted endpoints           76,366 / 11,113                      76,389 / 11,162
Clock slew, worst, typical corner    \-                                   116 ps (at most 150)
Port skew, ``port_clk``, slow        \-                                   0.606 ns (at most 0.75)
DRC, kit deck                        clean, 3,310 s                       clean, 4,202 s in run L (2,184 s in
                                                                          run K, which ran alone)
LVS                                  21 of 21                             21 of 21
Die                                  2,378.53 x 2,378.53 um               the same outline, pads and pin sides
===================================  ===================================  ===================================

Run L's ``make signoff`` took 2 h 13 min from the empty build folder: the flow to ``6_final`` 41 min, the
views 8 min, ``signoff run`` 74 min and the own scripts 11 min. Release 1.1's rebuild ran beside it on the same
machine, which slowed the DRC deck.

8 Own scripts
=============

``make signoff`` ran these after ``signoff run`` on run L's final database, and each passed, as in run K:

==========================================  ===================================================================
Script                                      Result in run L
==========================================  ===================================================================
``make flow-slack``                         the table of Section 5.2, every figure within 1 ps of sign-off
``scripts/scan_shift_sim``                  8 of 8 chains shift 128 bits clean (782 to 783 cycles)
``scripts/xprop_sim``                       RTL 8 of 8, netlist 8 of 8 outputs known after reset
``scripts/idle_power``                      idle 0.8307 mW (at most 1.40), full 13.5378 mW (at most 14.03),
                                            6.14% (at most 15%)
``make views-check``                        53 passed, 0 failed
``scripts/views/pin_timing.py``             request setup margin 9.37 ns, hold 0.88 ns, response 2.17 ns,
                                            ``tdo`` 7.24 ns, ``err_irq`` 12.01 ns (worst corner each)
``scripts/check_floorplan.tcl``             pass, openings 25.000 um from the seal ring
``scripts/check_scan.tcl``                  pass, 0 misses, 2 lockup latches
``scripts/check_routing_layers.tcl``        pass, signal routing on Metal2 to Metal5
``scripts/clock_trees.tcl``                 pass, the table of Section 4 with the flow's SPEF
==========================================  ===================================================================

The rebuilt views of run L (abstract LEF, timing models at three corners, SDC of each mode, pad list) and its
layout picture are byte for byte the files committed from run K (a36178f), so this checkout's ``views/`` and
``runs/vmc_chip_1_2.png`` hold for run L too. The netlist and SPEF views are built and read back by
views-check, and not committed.

9 Verdicts
==========

Run K (``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record``)::

   SIGNOFF PASS vmc_chip: 31 passed; not applicable: frozen, levels, record

Run L (``make signoff FLOW_THREADS=8 THREADS=8``, which compared its figures with run K's record)::

   SIGNOFF PASS vmc_chip: 32 passed; not applicable: frozen, levels

The release run (``signoff run signoff/vmc_chip.toml --release -j 8`` in run L's clone)::

   SIGNOFF PASS vmc_chip: 32 passed; not applicable: frozen, levels

The release run took 36 minutes on the same database at commit 24d90ee. Its ``faults`` check planted the
seven own-check faults of the configuration and saw each caught, and its ``record`` check found the 22
recorded figures equal to run K's. Its DRC ran 591 rules in 713 s, against 863 rules in 4,202 s in run L's
own run; both passed with no counted marker. The release run's DRC folder holds the front-end, back-end,
wells and density decks, and run L's also the six extra decks (``extra0`` to ``extra5``). The report does not
say why the release run left them out, and the tool was not looked into; the extra decks passed on the same
GDS in run L's own run.

10 Not run and open
===================

- Run K's release run was cut off with its machine, and its result is not counted; the release run above is
  run L's.
- The locked bench measures no power, so the mutant of sign-off's draw that holds copy C's gate open
  (``rtl/port_side.sv:133``) survives; it is listed in ``signoff/pending`` for the next release that may
  change the bench.
- Sign-off's ``rtl`` check proved the final netlist against the RTL with 16 of 19,890 compare points resting
  on 20,000 random cycles (entries of the response FIFO), as its note says.
- Power is measured at the typical corner, without pads and SRAM macros, on two bench windows; no other
  workload and no I/O supply current was analysed.
- The clock-crossing jitter bench ran in CI (commit d4ed2d9), not in the sign-off clone. The Murphi models
  (``make model``) were not run for this release; its function is release 1.1's.
- Rows RV-21 to RV-23 of the design review stay open in hardware, as in release 1.1.
- The release 1.1 rows of Section 4 split the port trunk by the copies' sinks; 34 of their sinks sit on shared
  trunk nets and are counted in the trunk only.
