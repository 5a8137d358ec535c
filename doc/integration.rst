.. ----------------------------------------------------------------------------
.. integration.rst : datasheet for board, package and test engineers
.. ----------------------------------------------------------------------------

===============
VMC integration
===============

Beaumaris-VMC is a triple-voted memory controller for triplex spacecraft
computers. Three processor copies send the same request stream over three
byte-wide ports, and the chip votes each request and serves it from 8 KB of
SRAM under an RS(12,8) code, with a background scrubber that counts and logs
what it corrects. The chip is ``vmc_chip`` in IHP SG13G2, a pad-limited square
die with 86 wire-bonded pads, a 120 MHz core clock, eight scan chains and a
March C- memory BIST behind an IEEE 1149.1 TAP. Frames and registers are given
in the VMC interface, and the design in the VMC specification.

This datasheet describes release 1.6 (IDCODE 0x60564001), laid out and signed
off by run AA (``runs/release_1_6.rst``). Release 1.6 has release 1.5's RTL
and IDCODE, with an antenna diode beside every SRAM and pad input and every
gate that an SRAM or pad output drives, so a release 1.5 die and a release 1.6
die cannot be told apart by the IDCODE. The RTL has the port clock structure
of release 1.2, the voter rules of release 1.3 and the malformed entries of
release 1.4, and it applies each vote's ``STATUS`` and ``VOTE_STATE`` flags in
order with the register accesses. Release 1.6 is a new layout with the die,
pads, pad order and pin sides of the earlier releases. The pad list, the
supplies and the bonding data below hold for all seven releases. The pin
timing of Section 5.2 comes from release 1.6's views. Unless stated
otherwise, other measured figures come from run AA. Dies of releases 1.0 to
1.4 differ in the errata of the VMC specification, Section 6.3.

1 Device
========

The main figures of the device are listed below.

==================  ==================================================================
Item                Value
==================  ==================================================================
Die                 2,378.53 x 2,378.53 um, the outline of runs F to K
Pads                86: 57 port pins, 11 control and test pins, 18 supply pads
Pad ring            22 pad slots of 80 um a side, two spare on the south side
Core supply         1.20 V (VDD, VSS)
I/O supply          3.3 V (IOVDD, IOVSS)
Clocks              ``core_clk`` 120 MHz, ``port_clk`` 40 MHz, ``tck`` up to 20 MHz
Memory              2,048 words of 32 bits in eight SRAM macros
Test                eight scan chains, March C- MBIST, TAP with IDCODE 0x60564001
                    (release 1.0 to 1.4 dies read 0x10564001 to 0x50564001)
==================  ==================================================================

2 Pads
======

2.1 Pad list
------------

The pad list is generated from the final database by
``scripts/views/pad_list.tcl``, which also checks the order on each side
against the VMC specification, Section 9.2, and stops on any difference. The
same list, with instance names, is the hand-off view
``build/views/vmc_chip_pads.csv`` of ``make views``. The table below comes
from run R's database, whose pads runs S to W left unchanged, and its rows
match those of run G's database (release 1.0).

.. include:: integration_pads.rst

2.2 Pad cells
-------------

The pads use the kit's I/O cells listed below.

=======================  ===========================================================
Cell                     Use
=======================  ===========================================================
``sg13g2_IOPadIn``       every input, clocks included
``sg13g2_IOPadOut16mA``  every output, driven at all times (no output enable)
``sg13g2_IOPadVdd``      core supply VDD
``sg13g2_IOPadVss``      core ground VSS
``sg13g2_IOPadIOVdd``    I/O supply IOVDD
``sg13g2_IOPadIOVss``    I/O ground IOVSS
=======================  ===========================================================

The outputs use 16 mA cells because a 4 mA cell takes 8.6 ns into 10 pF at
the slow corner (VMC specification, Section 2). No output can be tri-stated,
so ``tdo`` cannot share a line with another device's TDO, and ``err_irq``
cannot be wired-OR.

3 Supplies
==========

The supply nets and their pads are listed below. The voltage ranges are those
of the sign-off corners (slow 1.08 V and 3.0 V at 125 C, typical 1.20 V and
3.3 V at 25 C, fast 1.32 V and 3.6 V at -40 C).

=====  =======  ==============  ====  ==========================
Net    Nominal  Sign-off span   Pads  Sides
=====  =======  ==============  ====  ==========================
VDD    1.20 V   1.08 to 1.32 V  5     west, east and three south
VSS    0 V                      5     north and four south
IOVDD  3.3 V    3.0 to 3.6 V    4     one on each side
IOVSS  0 V                      4     one on each side
=====  =======  ==============  ====  ==========================

Each of the four nets forms one ring through the abutted pad cells, so the
pads of one net are joined on chip. The core grid is fed from the five VDD and
five VSS pads (VMC specification, Section 10). The north side carries no VDD
pad and the west and east sides no VSS pad.

The core power measured on run AA is listed below, with release 1.5's (run W)
beside it. No analysis of the I/O supply current or of simultaneous output
switching has been made.

================================================  ===================  ===================  ======================
Item                                              Release 1.6          Release 1.5          Check
================================================  ===================  ===================  ======================
Power during MBIST, the largest draw, typical     31.83 mW             31.84 mW             signoff power
Standard-cell power, full load                    13.63 mW             13.63 mW             ``scripts/idle_power``
Standard-cell power, idle                         0.628 mW (4.61%)     0.625 mW (4.58%)     ``scripts/idle_power``
Static IR drop at the MBIST power                 0.40% / 0.49%        0.40% / 0.49%        signoff ir
================================================  ===================  ===================  ======================

The static IR drop is checked by signoff ir against a limit of 1.6% of the
supply.

4 Bonding
=========

The pads are made for wedge wire bonding. Each pad cell has a ``bondpad_70x70`` cell
(70 x 70 um) outside its outer edge, centred on its 80 um slot, with a
passivation opening 2.135 um inside the cell edge. The kit recommends
25 um between a passivation opening and the seal ring for wedge bonding (rule
Pad.dR). The seal ring is drawn by the kit's generator with its inner edge
36.4 um inside the die edge. The spacing of the released outline, which run
F's database carries, is given below.

================================================  =======
Item                                              um
================================================  =======
Die edge to the bond pad cells                    59.265
Bond pad cell edge to its passivation opening     2.135
Die edge to the seal ring's inner edge            -36.4
Passivation opening to the seal ring              25.000
Recommended by Pad.dR                             25.0
================================================  =======

The openings lie exactly 25 um from the seal ring, so Pad.dR is met with no
margin. The kit's DRC deck found no Pad.dR marker, and no marker of a mandatory
rule, on the pad ring with its seal ring (``make padring-drc``, VMC
specification, Section 9.1). The pad list script measures the offset in the
database, repeats this sum and fails below 25 um, and the sentence above the
pad table gives the values of the database it read. On run AA's database
``scripts/check_floorplan.tcl`` found the nearest of the 86 openings 25.000 um
from the seal ring.

5 Clocks and pin timing
=======================

5.1 Clocks
----------

The three clocks enter on south pads, have no PLL and are asynchronous to one
another in functional use. They are listed below. The constraints assume a
50% duty cycle and reserve the setup uncertainty for the source's jitter, and
the hold uncertainty is 0.05 ns on each clock.

============  ============  ========  =================  =============================
Clock         Frequency     Period    Setup uncertainty  Source
============  ============  ========  =================  =============================
``core_clk``  120 MHz       8.333 ns  0.25 ns            separate pad, no PLL
``port_clk``  40 MHz        25.0 ns   0.5 ns             board clock of the processors
``tck``       up to 20 MHz  50.0 ns   1.0 ns             JTAG host
============  ============  ========  =================  =============================

In scan shift all three clock pads run at 20 MHz in one phase (Section 8.1).

5.2 Pin timing
--------------

The budgets below are measured at the chip pins and hold in every mode (VMC
specification, Section 3.5). Each output is timed into a 10 pF load, and every
input is assumed driven by a board buffer of the strength of an
``sg13g2_buf_8``. The last column gives the worst margin over the three
corners of run AA's timing models, against the budget and the setup or hold
uncertainty of Section 5.1.

==================  ============  ========================================  ===============
Pins                Reference     Budget                                    Run AA margin
==================  ============  ========================================  ===============
``pX_req_data``,    ``port_clk``  change 2 to 12 ns after the rising edge   10.42 ns setup,
``pX_req_frame``    rise                                                    0.97 ns hold
``pX_rsp_data``,    ``port_clk``  change 0 to 12 ns after the rising edge,  2.01 ns setup
``pX_rsp_frame``,   rise          leaving the board 13 ns, into 10 pF
``pX_rdy``
``tms``, ``tdi``    ``tck`` rise  change 2 to 20 ns after the rising edge   27.85 ns setup,
                                                                            1.89 ns hold
``tdo``             ``tck`` fall  launched on the falling edge, valid 10    7.03 ns setup
                                  ns before the next rising edge, into
                                  10 pF
``err_irq``         ``core_clk``  level, at most 20 ns from its register,   11.81 ns
                                  into 10 pF
==================  ============  ========================================  ===============

The timing models are the release 1.6 views in ``views/``, which ``make
views`` wrote from run AA's final database, and
``scripts/views/pin_timing.py views`` prints the margins above and the figures
below from them. The models cover the functional mode with the flow's wires
of each corner, and they leave out the board driver and the 5% on-chip
variation of the constraints, so sign-off's margins are smaller. Run AA's
sign-off, with its own extraction, the board driver and the derate in all five
modes, met every timing budget and hold everywhere, the response outputs
included. The models carry only the late delay from a clock to an output and
give no hold margin for the responses. Against release 1.5 (run W) every
margin moved by less than 0.15 ns.

The figures of run AA's models at each corner are listed below. Setup and hold
are those of the worst pin of a group against its clock at the pin, and a
delay from a clock to a pin is the range over the group and both output edges
into 10 pF.

==========================================  ============  ============  ============
Figure (ns)                                 Slow          Typical       Fast
==========================================  ============  ============  ============
Request inputs, setup to ``port_clk``       2.08          1.17          0.64
Request inputs, hold from ``port_clk``      0.98          0.67          0.49
Responses, ``port_clk`` to pin              7.33 to 9.49  4.33 to 5.80  2.88 to 3.90
``tms``, ``tdi``, setup to ``tck``          1.15          0.66          0.40
``tms``, ``tdi``, hold from ``tck``         0.06          0.04          0.04
``tdo``, ``tck`` fall to pin                6.66 to 6.97  3.86 to 4.23  2.49 to 2.84
``err_irq``, ``core_clk`` to pin            7.50 to 8.19  4.41 to 5.03  2.92 to 3.40
``port_clk`` tree, fastest to slowest sink  1.30 to 3.71  0.80 to 2.36  0.52 to 1.59
==========================================  ============  ============  ============

The 2 ns board hold on the request inputs is the tight side, because the
slowest sinks of the ``port_clk`` tree see the clock more than 2 ns after the
pin at the slow corner, and delay cells on the request inputs make up the
difference. Skew between the clock at the processors and at the chip counts
against the 2 ns. The board must keep its own hold time at the processors
with the chip's outputs changing no earlier than the rising edge.

A host that changes ``tms`` and ``tdi`` on the falling edge of ``tck``, as
IEEE 1149.1 hosts do, drives them about 25 ns after the rising edge at 20 MHz
instead of the 20 ns that the constraints assume. The setup margin of run AA
covers the difference many times over.

``err_irq`` is registered on ``core_clk`` and follows a change of ``STATUS``
or ``IRQ_EN`` within 2 core cycles. It is asynchronous to ``port_clk``, so the
processors synchronize it. The 16 mA output pads are characterized up to
15 pF, and the 10 pF load lies beyond their own capacitance and slew limits but
inside their delay tables.

6 Reset and restart
===================

``rst_n`` resets the core and port domains and asserts asynchronously. Its
release is synchronized in each domain, and ``pX_rdy`` rises within 40 port
cycles of ``rst_n`` rising, with both ``core_clk`` and ``port_clk`` running. A
frame may start in the first cycle in which ``pX_rdy`` is high. ``rst_n`` does
not reset the TAP. Memory contents are random after power-up and are kept
through every reset, except a reset during an MBIST run, which leaves them
undefined. Memory must therefore be written in full words or by MBIST before it
is read or scrubbed.

``trst_n`` resets the TAP alone, through a synchronizer on ``tck``, so the TAP
takes TMS from the third rising edge of ``tck`` after ``trst_n`` rises. In
mission use ``trst_n`` can be held low, which keeps ``MBIST_CTRL`` and
``DOMAIN_RESET`` at zero. ``test_mode`` and ``scan_en`` are tied low in mission
use.

``pX_rdy`` falls when the port or core domain is reset, by ``rst_n`` or by a
TAP domain reset request, and during an MBIST run. When it falls, every
outstanding request is abandoned and a read may get no response. The chip
cannot realign copies that resume at different requests, so after ``pX_rdy``
rises the three processor copies must restart their streams from a common
point (VMC specification, Section 8.4). The three ``pX_rdy`` pins come from one
register and rise in the same port cycle. The effect of each reset on traffic
is given in the VMC interface, Section 9.

7 Host software
===============

7.1 Start-up
------------

Registers lie in the voted address space (VMC interface, Section 4.1), so each
write below is issued by all three copies at the same point of their streams.
After ``pX_rdy`` rises the host starts the chip as follows.

1. Initialize the memory, either by 2,048 full writes (all four byte enables)
   or, where the board gives the host the TAP, by an MBIST run, which leaves
   every word 0 and is followed by a restart.
2. Write ``SKEW`` if a skew limit other than 120 port cycles is wanted
   (Section 7.2).
3. Write ``INTERVAL``, then ``CTRL`` with ``SCRUB_RATE`` and ``SCRUB_EN``
   (Section 7.4).
4. Write ``IRQ_EN`` if interrupts other than the reset set (FAILED, VOTE_FAIL,
   UNCORRECTABLE and RMW_ABORT) are wanted, for example bit 19 for each
   interval end.
5. Clear ``STATUS`` by writing ones.

7.2 Skew limit
--------------

``SKEW`` sets SKEW_LIMIT, the number of port cycles that a request waits for a
missing copy, from 8 to SKEW_MAX (120 at DEPTH 16), and resets to SKEW_MAX
(120 at DEPTH 16). It returns to that value whenever ``pX_rdy`` falls, so the
host writes it again after each restart. A copy that lags by more
than SKEW_LIMIT is flagged LATE and owes the requests it missed, and a copy that
owes 16 requests is marked failed. Until then every request waits SKEW_LIMIT
for it, so a dead copy holds up 16 requests by 120 port cycles each (48 us) at
the reset value. The limit must stay above the largest skew expected between
the processor copies, because it also bounds the rejoin of Section 7.3.

7.3 Rejoining a failed copy
---------------------------

A failed copy X shows in ``VOTE_STATE`` and in ``STATUS.FAILED`` and raises
``err_irq`` with the reset ``IRQ_EN``. The other two copies go on, and copy X
is re-admitted by a voted write to ``RESYNC_X`` (VMC specification, Section 6.2,
rule 6, and VMC interface, Section 8). The host proceeds as follows.

1. Bring the processor of copy X back to the state of the other two.
2. Let all three copies write ``RESYNC_X`` once, at the same point of their
   streams.
3. Follow it with at least SKEW_LIMIT / 8 writes that change nothing (to the
   read-only ``ID`` register, for example), and issue no read before they are
   done. None of these may be another ``RESYNC_X`` write.
4. Read ``VOTE_STATE``. If bit X is clear, X has rejoined, and its
   ``STATUS.FAILED`` bit is cleared by writing 1. If it is still set, the
   attempt lapsed, and the host waits 2 x SKEW_LIMIT port cycles before the
   next attempt.

The timing rules of rule 6, as changed for a lagging copy, are listed below.

=======================================  ==================================================================
Case                                     Outcome
=======================================  ==================================================================
X in step or ahead                       X's own ``RESYNC_X`` is held at its head and X rejoins in step when
                                         the voted ``RESYNC_X`` is voted, if that happens within
                                         SKEW_LIMIT of the stamp of X's copy.
X behind, own ``RESYNC_X`` taken within  X owes one request for each position decided since the vote, its
SKEW_LIMIT of the voted position and     frames for them are discarded (reads answered DROPPED), and X
before 16 positions                      takes part in step from the next position.
X behind by SKEW_LIMIT or 16 positions   the voted write lapses and X stays failed
=======================================  ==================================================================

The padding writes of step 3 cover the positions that a lagging X owes, so
that its processor sees no DROPPED response for a read that the others were
answered. With two copies failed no write can be voted, and only a port reset
(``DOMAIN_RESET`` bit 1) or ``rst_n`` restores the voter, after which the
copies restart from a common point.

7.4 Scrubbing and statistics
----------------------------

The scrubber is off after reset. With ``CTRL.SCRUB_EN`` set it reads one word
every 16 x 2^k core cycles (k = ``CTRL.SCRUB_RATE``), writes back what it
corrects and walks all 2,048 words. The statistics interval is (N + 1) x 4,096
core cycles (N = ``INTERVAL``). An interval of N + 1 = 8 x 2^k covers exactly
one full pass for k up to 13. The table gives the figures at 120 MHz, with the
largest N for k = 15.

==  ===========  =========  ======  =======================
k   Step period  Full pass  N       Interval
==  ===========  =========  ======  =======================
0   133 ns       0.273 ms   7       0.273 ms
4   2.13 us      4.37 ms    127     4.37 ms
7   17.1 us      35.0 ms    1,023   35.0 ms
10  137 us       280 ms     8,191   280 ms
13  1.09 ms      2.24 s     65,535  2.24 s
15  4.37 ms      8.95 s     65,535  2.24 s, a quarter of a pass
==  ===========  =========  ======  =======================

A word turns uncorrectable when a third symbol is hit before the scrubber
comes back to it, so the full pass is kept short against the expected time
between upsets in one word. k = 7 gives 35 ms, close to the 50 ms scrub period
of the reference design (Andjelkovic et al., "RADFET readout with a
self-adaptive MPSoC", Section 6.4). The slowest rate, k = 15, is the idle
setting of the power figures.

7.5 Counts, log and the redundancy mode
---------------------------------------

At each interval end the running counts are latched into the ``CNT_*``
registers and ``STATUS.INTERVAL`` is set. The host reads them as follows.

1. Write 1 to ``STATUS.INTERVAL``.
2. Read ``CNT_CORRECTED``, ``CNT_UNCORRECTABLE``, ``CNT_REPEAT``,
   ``LOG_STATE`` and the valid ``LOG`` entries.
3. Read ``STATUS``. If ``INTERVAL`` is set again, an interval ended during the
   reads, which may then belong to two intervals, and the reads are repeated.

The registers and what they tell the host are listed below. The counts cover
scrub reads only and saturate at 0xFFFF.

=====================  ======================================================================
Register               Reading
=====================  ======================================================================
``CNT_CORRECTED``      words corrected by the scrubber in the interval, the upset rate seen by
                       the memory
``CNT_REPEAT``         corrected words whose address was already in the log, a word corrected
                       again after it had been written back clean
``CNT_UNCORRECTABLE``  words beyond correction, whose data is lost until a full write
``LOG_STATE``          number of valid log entries (0 to 16) and the next slot
``LOG0`` to ``LOG15``  the last 16 distinct corrected word addresses, kept across intervals
=====================  ======================================================================

The host chooses its redundancy mode from these counts, using the memory as an
upset sensor in the way of the reference design (Andjelkovic et al., Sections
6.1 and 6.4). The thresholds are the host's. A rising ``CNT_REPEAT`` with the
same log entries points to a cell that fails again after each writeback rather
than to independent upsets, and the host may move its data away from such a
word.

8 Production test
=================

8.1 Scan
--------

The test-pin map, the chain lengths and the scan rules are given in the VMC
specification, Section 12.1. ``test_mode`` high selects scan test, with
``scan_en`` high to shift and low to capture. The chain inputs are
``pa_req_data[3:0]`` and ``pb_req_data[3:0]`` and the outputs
``pa_rsp_data[3:0]`` and ``pb_rsp_data[3:0]``. The tester shifts at 20 MHz on
``core_clk``, ``port_clk`` and ``tck`` in one phase, captures with the
functional clocks, and releases ``rst_n`` with the clocks stopped. In run AA the
longest load is 783 shift cycles, 39.15 us. The other outputs carry functional
values in test mode, and the tester masks them. On run AA's final netlist
``scripts/scan_shift_sim`` passed all eight chains, and
``scripts/check_scan.tcl`` found no miss on its database.

8.2 TAP
-------

The TAP instruction table is given in the VMC specification, Section 12.3, and
the data-register fields in the VMC interface, Section 10.1. The chip has no
boundary-scan register. In a board scan chain it is a device with a 4-bit
instruction register, IDCODE and BYPASS, and its ``tdo`` drives the line at
all times, high outside Shift-IR and Shift-DR. The IDCODE is 0x60564001 on a
release 1.5 or 1.6 die, 0x50564001 on a release 1.4 die, 0x40564001 on a
release 1.3 die, 0x30564001 on a release 1.2 die, 0x20564001 on a release 1.1
die and 0x10564001 on a release 1.0 die, which differ only in the version field
(bits [31:28]).

8.3 MBIST
---------

The MBIST engine runs March C- on all eight macros at 120 MHz and leaves every
word 0. A run needs ``core_clk`` at 120 MHz and ``port_clk`` running, because
the engine takes the macros only after the port domain has taken the link down.
``rst_n`` is high, ``test_mode`` and ``scan_en`` are low, and ``pX_rdy`` is
high before the start. The tester runs the scans below from Run-Test/Idle,
returning there after each. Values are in hex with the most significant bit
first, and every register shifts least significant bit first.

====  =========================================  ===========  ===================================
Step  Action                                     TDI          Expected capture
====  =========================================  ===========  ===================================
1     ``trst_n`` low, then high, then 5 TCK
      with TMS high and 1 with TMS low
2     DR scan, 32 bits (IDCODE after reset)      00000000     60564001 (50564001 on a 1.4 die)
3     IR scan, 4 bits (MBIST_CTRL)               8            5
4     DR scan, 16 bits, START                    0001         0000
5     IR scan, 4 bits (MBIST_STATUS)             9            5
6     DR scan, 32 bits, optional                 00000000     00400000 (RUNNING)
7     wait at least 6,000 core cycles in
      Run-Test/Idle
8     DR scan, 32 bits                           00000000     00000001 (pass)
====  =========================================  ===========  ===================================

The wait of step 7 is the MBIST limit of the specification, 50 us at 120 MHz
or 1,000 TCK at 20 MHz. The sign-off testbench measured ``pX_rdy`` low for
5,151 core cycles (``+test=mbist``, run AA). The same run on the final netlist
is part of sign-off's gate-level simulation (sign-off gatesim, run AA). If step
8 reads DONE (bit 0) as 0, the scan is repeated. During the run all three
``pX_rdy`` pins are low, and their rise can be watched instead of waiting. The
same sequence in SVF for a release 1.5 or 1.6 die is shown below. For a release 1.4
die the first SDR expects 50564001, for a release 1.3 die 40564001, for a
release 1.2 die 30564001, for a release 1.1 die 20564001 and for a release 1.0
die 10564001.

::

   TRST ON;
   TRST OFF;
   STATE RESET;
   STATE IDLE;
   SDR 32 TDI (00000000) TDO (60564001) MASK (FFFFFFFF);
   SIR 4 TDI (8) TDO (5) MASK (F);
   SDR 16 TDI (0001);
   SIR 4 TDI (9) TDO (5) MASK (F);
   RUNTEST 1000 TCK;
   SDR 32 TDI (00000000) TDO (00000001) MASK (FFFFFFFF);

A failing run reads FAIL (bit 1) as 1, with the failing macros in
``FAIL_MASK`` (bits [9:2]), the macro of the first failing read in
``FIRST_MACRO`` (bits [12:10]) and its row in ``FIRST_ADDR`` (bits [21:13]).
Macro m belongs to bank m / 2, and an odd m is the bank's 512x16 check macro.
The macros and their instances are listed below. Row r of bank b holds word
address 4r + b.

=====  ====  =====  ======  ==================================
Macro  Bank  Row    Size    Instance
=====  ====  =====  ======  ==================================
0      0     north  512x32  ``u_core/u_bank_0.u_sram_data/u_mem``
1      0     north  512x16  ``u_core/u_bank_0.u_sram_check/u_mem``
2      1     north  512x32  ``u_core/u_bank_1.u_sram_data/u_mem``
3      1     north  512x16  ``u_core/u_bank_1.u_sram_check/u_mem``
4      2     south  512x32  ``u_core/u_bank_2.u_sram_data/u_mem``
5      2     south  512x16  ``u_core/u_bank_2.u_sram_check/u_mem``
6      3     south  512x32  ``u_core/u_bank_3.u_sram_data/u_mem``
7      3     south  512x16  ``u_core/u_bank_3.u_sram_check/u_mem``
=====  ====  =====  ======  ==================================

The compare and read-out path can be tested by a run with INJECT, which
inverts the expected bit 0 on each read of one macro row. Step 4 with
``MBIST_CTRL`` = 3477 (INJECT, macro 5, row 0x1A3) must then read
``MBIST_STATUS`` = 00347483 in step 8 (DONE, FAIL, ``FAIL_MASK`` 0x20,
``FIRST_MACRO`` 5, ``FIRST_ADDR`` 0x1A3). The next ``MBIST_CTRL`` capture
returns the held INJECT fields (3476), and a good run after it loads 0001
again, which clears them.

8.4 MBIST in the testbench
--------------------------

The ``+test=mbist`` run of the sign-off testbench (``tb/vmc_chip_tests.svh``,
``tb/vmc_tap_driver.sv``) uses the same scans with the same values: IR 1000,
a 16-bit DR scan of 0001, IR 1001 and 32-bit DR scans, each entered from
Run-Test/Idle through Select-DR (and Select-IR) and left through Exit1 and
Update to Run-Test/Idle. It differs from the procedure above in the points
listed below, none of which changes a scan.

=========================  =====================================================================
Point                      Testbench
=========================  =====================================================================
TAP reset                  ``trst_n`` low for 3 TCK while ``rst_n`` is low, released with TMS
                           low and held low for 3 TCK, with no Test-Logic-Reset by TMS
Before the run             memory writes and reads, and a read sent during the run to check that
                           it starts in the first cycle in which ``pX_rdy`` is high
Wait                       none in core cycles. It waits for ``pX_rdy`` to fall (within 60 port
                           cycles) and to rise (within 2,600), and fails below 5,120 or above
                           6,000 core cycles of ``pX_rdy`` low
Status while running       read once after the start, RUNNING 1 and DONE 0 required
Final status               read again without a new IR scan, up to 4 times until DONE is 1
``MBIST_CTRL`` capture     not checked
IDCODE                     read in the ``+test=registers`` run, not in ``+test=mbist``
TMS and TDI                changed 2 ns after the falling edge of ``tck``, later than the 20 ns
                           after the rising edge that the constraints assume
=========================  =====================================================================

9 Hand-off views
================

``make views`` builds the views below from the final database into
``build/views/``, and ``make views-check`` reads each one back with the tool
that uses it. The abstract, the timing models, the constraints of each mode
and the pad list are also committed under ``views/``. The netlists, the SPEF
and the GDS are built only, since the repository holds no netlist, parasitics
or layout. Their sizes in release 1.0 are given in ``runs/release_1_0.rst``.

==================================  ================================================================
View                                Contents
==================================  ================================================================
``vmc_chip.gds``                    layout with seal ring and fill, as signed off
``vmc_chip.lef``                    abstract with pins and obstructions by layer
``vmc_chip_<corner>.lib``           timing model in the functional mode at the slow, typical and
                                    fast corners, each written with only its own corner loaded
``vmc_chip.v``, ``vmc_chip_pg.v``   final netlist, and the same with supply connections for LVS
``vmc_chip_<corner>.spef``          extracted wires at the slow, typical and fast corners
``vmc_chip_<mode>.sdc``             constraints of each mode with its case settings, as the final
                                    netlist reads them
``vmc_chip_pads.csv``               the pad list of Section 2.1
==================================  ================================================================

The timing models leave out the board driver that the chip's own constraints
assume on every input (``set_driving_cell``), so that each arc starts at the
pin. From release 1.2 the SPEF views carry the same corner scaling as
sign-off's own extraction, so they can be read as they are. The table below
compares the two.

==================  ===========================================  ============================================
Item                Views (flow extraction)                      Sign-off extraction
==================  ===========================================  ============================================
Rules               the platform's ``rcx_patterns.rules``        the kit's ``IHP_rcx_patterns.rules``, the
                                                                 same content
Corners             one extraction, capacitance scaled by 1.12   one extraction, capacitance scaled by 1.12
                    at slow, 1.0 at typical and 0.88 at fast,    at slow, 1.0 at typical and 0.88 at fast
                    a file for each corner
Resistance          not scaled                                   not scaled
Via resistance      the platform's values, which gave the same   the technology LEF's values
                    wires as the LEF's on this database
Names               ``/`` as hierarchy divider, escaped          ``|`` as divider
==================  ===========================================  ============================================

Release 1.1's SPEF views and those of release 1.0 were one nominal extraction
written for both corners.

10 Known limits and open items
==============================

In the RTL of run E a lagging copy whose ``RESYNC_X`` arrived after its next
frame rejoined shifted. Run F carries rule 6 as changed (Section 7.3), which
fixes this. The change and its review are row L-2 of the VMC design review,
Section 1, and rows RV-1 to RV-14 of its Section 2, and the sign-off
testbench's ``+test=skew +seed=6`` run, which holds the rejoin test, passed in
run F. The limits and open items that remain are listed below.

- The clock-crossing jitter bench made 22 of 38 synchronizers resolve late. For
  the other 16, the tolerance of one cycle of extra latency rests on the design
  argument (VMC specification, Section 8.2), and the bench cannot tell Gray from
  binary FIFO pointers (``runs/cdc_jitter.rst``).
- The testbench's TAP driver releases ``trst_n`` half a TCK period before a
  rising edge and leaves Test-Logic-Reset three clocks later. Released within a
  few ns of an edge, the TAP needs one clock more, which the 5 TCK with TMS high
  of Section 8.3 cover.
- Two Murphi counterexamples rest on the model.
- Release 1.2 runs each copy's receiver, alignment buffer and transmitter
  behind a copy gate (VMC specification, Section 3.2). A mutant of the bench's
  draw that holds copy C's gate open changes only power and survives the
  locked bench, which measures no power (``signoff/pending``).

Two findings of the review of the changed rejoin rule are open (VMC design
review, Section 2). They are limits that the host has to live with.

- A failed copy aligns on the first well-formed ``RESYNC_X`` write that it
  sends. If that write is lost, the copy aligns on a later one and rejoins
  shifted, and after a lapse a stale ``RESYNC_X`` write can still be held when
  the host retries (RV-4). The voter keeps no copy of the voted data, so this
  stays open in hardware. The host therefore writes ``RESYNC_X`` once an
  attempt, pads it with other writes and waits 2 x SKEW_LIMIT port cycles after
  a lapse (Section 7.3).
- The host cannot tell a rejoin that still waits for the copy's own
  ``RESYNC_X`` write from one that has lapsed, because no status bit shows it
  (RV-7). It reads ``VOTE_STATE`` after the padding writes, as in step 4 of
  Section 7.3.

The third, frames kept behind a held ``RESYNC_X`` entry filling the copy's
buffer with back-to-back reads (RV-8), is closed in release 1.1, where the
held entry also lapses when the buffer is full. On a release 1.0 die
(IDCODE 0x10564001) a frame that reaches the full buffer is not accepted, and a
read among such frames gets no response (VMC specification, Section 6.3). The
review of the 1.1 rule left three more findings open in hardware (VMC design
review, Section 3).

- An active copy whose buffer is full while the request FIFO toward the core
  is full loses its next frame (RV-21). It needs the core to stop taking
  requests while the link is up, which the traffic rules of the VMC interface,
  Section 1 do not cause.
- A later ``RESYNC_X`` write among the frames kept behind a lapsed held entry
  is held again and can re-admit the copy ahead of the others (RV-22). The host
  procedure of Section 7.3, one ``RESYNC_X`` write an attempt, rules it out.
- A copy re-admitted in the cycle in which its buffer fills can end one frame
  ahead through rule 2 (RV-23). Rule 5 fails it again at its next two
  disagreeing votes, but shifted frames that happen to agree (repeated reads
  of one address) hide the shift.

The items below were found while writing this datasheet.

- The VMC specification, Section 3.5 gives ``tdo`` as "tck fall, 10 ns". The
  constraints launch ``tdo`` on the falling edge and require it 10 ns before
  the next rising edge, which Section 5.2 follows.
- The constraints assume ``tms`` and ``tdi`` change by 20 ns after the rising
  edge of ``tck``, earlier than a host that drives them on the falling edge.
  Run G's margin covers it (Section 5.2).
- The VMC specification does not state the I/O supply voltage. The 3.3 V here is
  the typical corner of the pad library used by sign-off.
- There is no BSDL file and no ATPG pattern set. Scan is checked by
  ``scripts/scan_shift_sim``, which shifts 128 random bits through each chain.
- No I/O supply current or simultaneous switching analysis has been made.
