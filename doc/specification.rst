.. ----------------------------------------------------------------------------
.. specification.rst : plan of the triple-voted memory controller
.. ----------------------------------------------------------------------------

=================
VMC specification
=================

Beaumaris-VMC, triple-voted memory controller with Reed-Solomon EDAC and
scrubbing, IHP SG13G2, 120 MHz. This specification describes release 1.5
(IDCODE 0x60564001). Release 1.5 has the port clock structure of release 1.2
(Section 3.2). The rules in which the earlier releases differ are listed as
errata in Section 6.3.

1 Function
==========

Beaumaris-VMC serves 8 KB of protected memory to a triplex spacecraft computer.
The three processor copies issue the same request stream, each on a separate
byte-wide link. The chip aligns the three copies, votes each request bit by bit
and serves the voted request from four SRAM banks protected by a Reed-Solomon
RS(12,8) code over GF(16). A scrubber reads the memory in the background,
writes back what it corrects and counts corrected, uncorrectable and repeated
addresses per programmable interval. The host reads these counts to choose its
redundancy mode, in the way that the self-adaptive MPSoC of Andjelkovic et al.,
"RADFET readout with a self-adaptive MPSoC", Sections 6.1 and 6.4, uses an SRAM
under EDAC and scrubbing as its upset sensor.

The chip is one flat level, ``vmc_chip``, with its pad ring, seal ring and fill.
``vmc_chip`` holds the pad cells and one instance of ``vmc_core``
(``u_core``). The request path runs on ``port_clk`` up to the vote, so the three
copies converge at 40 MHz, where a cross-die route costs a few percent of the
period, and only the voted request crosses into the 120 MHz core through an
asynchronous FIFO. A second FIFO carries the response back. Frames, registers
and the outcome of each conflict at the ports are given in the VMC interface.

The RTL was frozen at commit 2991602 with a die of 2,400 x 2,400 um. It was
changed once after the freeze, in the voter's rejoin rule (Section 6.2, rule 6,
for the case of the VMC design review, row L-2), and the die outline was then
derived afresh at 2,378.53 x 2,378.53 um (Section 9.1, row L-1). Both changes
were rebuilt from the RTL, and the design is frozen again with them. Later
changes to the function are made as ECOs on the frozen design.

2 Pins
======

The chip has 57 port pins, 11 control and test pins and 18 supply pads. The
signal pins are listed below. X stands for ``a`` (west), ``b`` (north) or ``c``
(east).

====================  ===  ===================  =====  ==========================================================
Pin                   Dir  Pad cell             Side   Function
====================  ===  ===================  =====  ==========================================================
``pX_req_data[7:0]``  in   sg13g2_IOPadIn       W N E  request byte
``pX_req_frame``      in   sg13g2_IOPadIn       W N E  high on each byte of a request frame
``pX_rsp_data[7:0]``  out  sg13g2_IOPadOut16mA  W N E  response byte, bits 3:0 of ports A and B carry scan-out in
                                                       test mode
``pX_rsp_frame``      out  sg13g2_IOPadOut16mA  W N E  high on each byte of a response frame
``pX_rdy``            out  sg13g2_IOPadOut16mA  W N E  port accepts frames, one register drives all three
``core_clk``          in   sg13g2_IOPadIn       S      120 MHz core clock
``port_clk``          in   sg13g2_IOPadIn       S      40 MHz port clock, shared with the processors
``tck``               in   sg13g2_IOPadIn       S      TAP clock, up to 20 MHz
``tms``, ``tdi``      in   sg13g2_IOPadIn       S      TAP mode select and data in
``trst_n``            in   sg13g2_IOPadIn       S      TAP reset, asynchronous
``tdo``               out  sg13g2_IOPadOut16mA  S      TAP data out, changes on the falling edge of ``tck``
``rst_n``             in   sg13g2_IOPadIn       S      chip reset, asynchronous assertion
``test_mode``         in   sg13g2_IOPadIn       S      scan test, selects scan pins and reset bypass
``scan_en``           in   sg13g2_IOPadIn       S      scan shift enable, test enable of the clock gates
``err_irq``           out  sg13g2_IOPadOut16mA  S      level interrupt from the status register
====================  ===  ===================  =====  ==========================================================

The response pins and ``pX_rdy`` use 16 mA pads because a 4 mA pad takes
8.6 ns into 10 pF at the slow corner, which leaves nothing of the output budget
(Section 4.6). All outputs use the same cell, so ``tdo`` and ``err_irq`` are
driven at all times. The pad order is given in Section 9.2.

3 Clocks and modes
==================

3.1 Clocks
----------

Three clocks enter on south pads and are asynchronous to one another in
functional use. Their SDC names are their pin names.

============  ========  =================  ================  =============================
Clock         Period    Setup uncertainty  Hold uncertainty  Source
============  ========  =================  ================  =============================
``core_clk``  8.333 ns  0.25 ns            0.05 ns           separate pad, no PLL
``port_clk``  25.0 ns   0.5 ns             0.05 ns           board clock of the processors
``tck``       50.0 ns   1.0 ns             0.05 ns           JTAG host
============  ========  =================  ================  =============================

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the slow
and fast corners for hold, with 5% on-chip variation.

3.2 Clock structure
-------------------

The core clock passes one root gate, an ``sg13g2_slgcp_1`` in the
``clock_gate`` wrapper beside the ``core_clk`` pad. A short ungated branch
carries the flops that must see every edge:

- the reset synchronizer of the core domain,
- the read half of the request FIFO (read pointers and write-pointer
  synchronizers) and the ``link_down`` synchronizer,
- the low four bits of the scrub rate timer and of the statistics interval
  prescaler,
- the MBIST start synchronizer,
- the pending flags.

Two more gates hang on the ungated branch. The upper bits of both timers run
behind gates that open on the carry out of their low four bits, so they see
one edge in sixteen.

A request waiting in the request FIFO and a change of ``link_down`` are levels
that hold until the gated logic acts on them, so they enable the root gate
directly. Each pulsed event (scrub step due, interval end, TAP MBIST request)
sets a pending flag instead. Voter events come with the requests through the
request FIFO (Section 6.2). The root gate is enabled by the OR
of these levels, the pending flags and the busy signals of the gated logic
(pipeline, write queue, RMW, register access, MBIST, interrupt update). A
pending flag clears in the cycle in which the gated logic takes it, which is a
cycle in which the gate is open. An event that arrives while the core is idle
is therefore never lost.

In the port domain each processor copy has a clock gate of its own, a copy
gate beside the ``port_clk`` pad (``u_copy_gate_a`` to ``u_copy_gate_c``).
Behind it run that copy's receiver (pin registers, frame detection and
deserializer), its alignment buffer and its transmitter (byte counter,
serializer and pin registers). The link state machine with the ``pX_rdy``
register, the voter's own gate and the FIFO pointers with their synchronizers
stay on the ungated ``port_clk``. Further gates opened by frame activity sit behind the copy gate
for a copy's deserializer, its alignment-buffer entries (one gate per entry
write), its buffer pointers and flags and its serializer data, and on the
ungated ``port_clk`` for the voter and the FIFO storage. ``tck`` clocks only
the TAP.

The copy gate of copy X is enabled by the OR of the terms below. Each term
is a level that holds until the logic behind the gate has acted on it, so the
logic always sees the edge that it needs.

==========================  ===============================================================
Term                        Why the copy needs the edge
==========================  ===============================================================
``pX_req_frame`` pin        the pin registers take the first byte of a frame on the edge
                            that sees the strobe high, straight from the pad
frame busy                  frame strobe in the pin register or one cycle after it, for the
                            byte count, the push, a retraction and a malformed frame's end
``pop`` or ``flush`` of X   the voter removes the head or empties the buffer
link clear                  ``pX_rdy`` low clears the buffer and the transmitter
response load of X          a response word for X leaves the response FIFO
error pending for X         the voter has a DROPPED status to send on X
transmitter busy            a response frame is under way
==========================  ===============================================================

When none of them holds, the receiver, buffer and transmitter are at rest: the
frame registers are at their idle values, the buffer's flags change only on a
push, pop, flush or clear, and the response pins are low, since the last edge
of a response frame, on which the byte counter reaches zero, drives them low.
Every flop behind a copy gate has an asynchronous reset or holds data only,
so a reset needs no edge through the gate. While ``pX_rdy`` is low the link
clear holds all three copy gates open, which happens only in a reset, a link
handshake or an MBIST run. Only the data pin
register then holds a stale byte, which no logic reads outside a frame. In
scan shift the gate is held open by ``scan_en``, as every gate is.

3.3 Clock-domain crossings
--------------------------

The crossings are listed below. Multi-bit values cross only as Gray pointers or
behind a synchronized flag that is raised after the value is stable.

=================================  ========  ==========  =======================================
Signal                             From      To          Method
=================================  ========  ==========  =======================================
Request FIFO, 72 bits, 4 entries   port_clk  core_clk    Gray pointers, two-flop synchronizers
Response FIFO, 43 bits, 4 entries  core_clk  port_clk    Gray pointers, two-flop synchronizers
``link_down``                      port_clk  core_clk    ``sync_bit``
``link_ack``, ``core_alive``       core_clk  port_clk    ``sync_bit``
MBIST active                       core_clk  port_clk    ``sync_bit``
MBIST start                        tck       core_clk    ``toggle_sync``, inject settings static
MBIST done and running             core_clk  tck         ``sync_bit``, result read after done
DOMAIN_RESET bits                  tck       port_clk    ``sync_bit``
Core and port reset requests       port_clk  reset_sync  flops reset only by ``rst_n``
=================================  ========  ==========  =======================================

3.4 Modes
---------

Each mode has a separate SDC, and each mode defines all three clocks. Signoff,
the flow and the documents use the five mode names below.

===========  ================================  ==========================================  ====================================
Mode         Clocks                            Case analysis                               Purpose
===========  ================================  ==========================================  ====================================
``func``     functional periods, asynchronous  ``test_mode`` 0, ``scan_en`` 0, BIST off    mission operation
``shift``    all three at 50 ns, one phase     ``test_mode`` 1, ``scan_en`` 1              scan shift through lockup latches
``capture``  functional periods, asynchronous  ``test_mode`` 1, ``scan_en`` 0              at-speed capture
``mbist``    functional periods                ``test_mode`` 0, ``scan_en`` 0, BIST on     March C- through the BIST ports
``jtag``     functional periods                ``test_mode`` 0, ``scan_en`` 0, TAP active  TAP, its registers and synchronizers
===========  ================================  ==========================================  ====================================

3.5 Pin timing
--------------

The pin budgets below are measured at the pins and hold in all modes. In
``shift`` the tester drives and strobes the scan pins with these budgets at the
50 ns shift period, and in ``capture`` it holds all inputs steady.

=============================================  =========  ==========  ============
Pins                                           Reference  Input       Output
=============================================  =========  ==========  ============
``pX_req_data``, ``pX_req_frame``              port_clk   2 to 12 ns
``pX_rsp_data``, ``pX_rsp_frame``, ``pX_rdy``  port_clk               13 ns, 10 pF
``tms``, ``tdi``                               tck        2 to 20 ns
``tdo``                                        tck fall               10 ns, 10 pF
``err_irq``                                    core_clk               level, 10 pF
=============================================  =========  ==========  ============

4 Units and pipeline
====================

4.1 Units
---------

The units below are the RTL modules, one per file. The port-domain units sit
in ``port_side``, instance ``u_core/u_port``, so the voter is
``u_core/u_port/u_voter`` and the receivers are ``u_core/u_port/u_rx_a`` to
``u_rx_c``. The cell counts are those of the first synthesis (ORFS, build run
of 2026-12-20, recorded in ``runs/first_synthesis.rst``) at an alignment-buffer
depth (DEPTH) of 16, the value in the VMC interface, Section 1.1. They count
logic standard cells without pads and macros, and a unit that synthesis
flattened into the level above is counted with that level.

======================================  ======  ==============================================  ======
Unit                                    Domain  Function                                        Cells
======================================  ======  ==============================================  ======
``port_rx`` (x3)                        port    pin registers, deserializer, length check       924
``align_buffer`` (x3)                   port    DEPTH-entry request buffer per copy             7,866
``voter``                               port    2-of-3 vote, skew timer, DROPPED responses      2,167
                                                owed
``port_tx`` (x3), ``port_link``         port    serializers, ``pX_rdy``, link handshake, reset  627
                                                requests (counted at the ``port_side`` level)
``cdc_fifo`` (x2)                       both    request and response FIFOs, 4 entries           1,152
``arbiter``                             core    head register, host, RMW and scrub grants,      1,959
                                                MBIST hand-over
``write_queue``                         core    8 pending writes with address compare           2,661
``rs_encoder``                          core    RS(12,8) encoder                                429
``rs_decoder``                          core    three-stage RS(12,8) decoder                    1,809
``scrubber``                            core    rate and interval timers, counts, 16-entry log  2,466
``regfile``                             core    registers and status                            1,340
``mbist``                               core    March C- engine for eight macros                1,275
``jtag_tap``                            tck     TAP controller, IR and data registers           398
``bank`` (x4), ``irq``, ``core_clock``  all     macro wrappers, interrupt, root gate and        673
                                                pending flags, with the synchronizers (counted
                                                at the ``vmc_core`` level)
``vmc_chip`` and SRAM wrappers                  buffers and tie cells outside ``vmc_core``      34
Total                                                                                           25,780
======================================  ======  ==============================================  ======

The total is about 14% short of the requested size of about 30,000 instances.
DEPTH sets most of the size, because the three alignment buffers hold 31% of
the cells. DEPTH is already 16, the top of its accepted range of 4 to 16, so
the shortfall stays and nothing is added to reach a size.

4.2 Requests and the core pipeline
----------------------------------

A read request is 3 bytes and a write 7, with at least one idle cycle between
frames, so a port delivers at most one write every 8 port cycles (24 core
cycles). A port may have one read outstanding. Writes are posted. The voted
request enters the request FIFO as {events, response_mask, command, address,
data}, with the 13 voter events of its port cycle (Section 6.2), and the
response returns through the response FIFO as {response_mask, status, data}.

The arbiter takes the head of the request FIFO into a head register, so that
the hazard compare and the grant start from a flop rather than from the FIFO
read mux. It grants one bank access per cycle. The stages of a read are listed
below, counted from the grant edge G, which registers the access in the flops
that drive the macro pins.

====  ============================================================
Edge  Stage
====  ============================================================
G-1   request taken from the FIFO into the head register
G     arbitration and hazard compare, access registered at the
      macro pins
G+1   macro clock edge, read data valid 6.4 ns later
G+2   bank read register beside the macros, no logic in front
G+3   decoder stage 1, syndromes
G+4   decoder stage 2, error locator and single-error test
G+5   decoder stage 3, search, correction and class
G+6   response FIFO write, or RMW merge, or scrub count and log
G+7   RMW writeback encoded and granted, or scrub writeback
      requested
====  ============================================================

A full write is encoded in its grant cycle and written at G+1. A partial write
is a read-modify-write that takes two grants, the RMW read at G and the
writeback at G+7. A register read or write is granted only once every earlier
host read and RMW has completed. It takes effect one cycle after its grant,
while the host stream pauses for that cycle, so it sees every effect of the
requests before it and the request after it sees the change. Register reads
never use a bank.

4.3 Throughput
--------------

With all three ports streaming writes and the scrubber at its highest rate, the
core sees one voted request per 24 cycles (two grants if it is a partial write)
and one scrub step per 16 cycles (two grants if it writes back). That is at most
5 grants in 24 cycles, 21% of the arbiter. The request FIFO holds at most one
entry at this rate, the write queue at most one, and no port is held off. The
sign-off testbench measured no hold-off (``holdoff_cycles`` 0 in the
``+test=stream +seed=1`` run).

4.4 Read latency
----------------

The latency runs from port cycle 0, in which the last request byte is on the
pins, to the port cycle in which the first response byte is on the pins. Port
edge Pn ends cycle n-1 and comes at n x 25 ns. The copies are in step and
nothing else is in the core. The core edges are numbered from C1, the first
core edge that samples the new request write pointer. At the worst phase the
pointer changes just after a core edge, so C1 comes a full core period after
P3. The table gives the latest time of each edge.

====  ===========  ============================================================
Edge  Latest (ns)  Action
====  ===========  ============================================================
P1    25.0         pin register captures the last byte
P2    50.0         alignment-buffer entry written from the deserializer and the
                   completing byte, and the pin register captures the idle
                   cycle that confirms the length
P3    75.0         vote, voted request written into the request FIFO and the
                   Gray write pointer advanced
C1    83.3         first synchronizer flop samples the write pointer
C2    91.7         second synchronizer flop, FIFO not empty
C3    100.0        first gated edge (the root gate latch opened while the clock
                   was low), request taken into the head register
C4    108.3        grant (G), access registered at the macro pins
C5    116.7        macro clock edge
C6    125.0        bank read register
C7    133.3        decoder stage 1
C8    141.7        decoder stage 2
C9    150.0        decoder stage 3
C10   158.3        response word written into the response FIFO, write pointer
                   advanced
P7    175.0        first synchronizer flop samples the response write pointer
P8    200.0        second synchronizer flop, FIFO not empty
P9    225.0        status byte loaded from the FIFO head into the pin register
====  ===========  ============================================================

The status byte is on the pins in port cycle 9. The response pointer changes at
most 158.3 ns plus a clock-to-output after P0, about 16 ns before P7, so P7
samples it at any phase. The worst case of the derivation is therefore 9 port
cycles, one under the design target of 10 and three under the limit of 12. One
more core stage anywhere between P3 and C10 would still give 9, and a second
would give 10.

The sign-off testbench measured 9 port cycles (``read_latency_port_cycles`` in
the ``+test=latency +seed=2`` run), with the port period swept from 24.8 to
25.2 ns so that the reads meet the crossings at many phases. A sweep need not
reach the worst phase, so the bound is the derivation, and the measurement
agrees with it.

Because the entry is written from the completing byte, the idle cycle that ends
a well-formed frame is seen only at P2. If the frame is still running in that
cycle, the receiver clears the entry's valid bit before the vote at P3, so an
overlong frame still becomes an invalid entry.

4.5 SRAM read path
------------------

The macro read is the longest core path. The budget below uses the
clock-to-output of the kit's slow-corner model of ``RM_IHPSG13_1P_512x32_c2_bm_bist``
(6.38 to 6.69 ns over its slew and load table).

======================================  =====
Item                                    ns
======================================  =====
Core period                             8.333
Macro clock to output                   -6.40
5% on-chip variation on that delay      -0.32
Setup uncertainty                       -0.25
Left for wire, register setup and skew  1.36
======================================  =====

The register's load-enable mux takes about 0.15 ns and its setup about 0.2 ns,
which leaves about 1 ns for the wire and for the clock skew between the macro
and its register, which hang on one clock branch. The bank read register
therefore sits along the macro pin edge with nothing else in front, and the
decoder starts in the next cycle.

4.6 Port budgets
----------------

The port inputs are captured in pin registers by the pads and the outputs are
driven from pin registers, so each budget is one flop and one pad. The figures
in the table are for the slow corner, and the clock-tree and wire figures are
estimates until the tree is built.

===========================================================  ====
Item                                                         ns
===========================================================  ====
Input: period less 12 ns input delay and 0.5 ns uncertainty  12.5
Input: pad delay (``sg13g2_IOPadIn``), at most               0.4
Input: setup time, about                                     0.1
Input hold: port clock insertion at the pin register         2.6
Input hold: required path, insertion + 0.05 - 2.0            0.65
Output: allowed clock to output, 25 - 13 - 0.5               11.5
Output: clock pad and tree to the pin register               2.6
Output: flop clock to output and wire to the pad             0.8
Output: 16 mA pad into 10 pF                                 4.3
Output: total with 5% on-chip variation                      8.1
===========================================================  ====

Setup on the inputs has more than 10 ns of slack. Hold is the tighter side,
because the board holds the data only 2 ns after the clock edge while the pin
registers see the clock about 2.6 ns after the pin. The input pad gives at
least 0.13 ns, so about 0.5 ns of delay cells is added on the request inputs at
the slow corner. The outputs close with about 3.4 ns to spare.

In release 1.2 the pin registers see the clock through the copy gates and the
port register balance of the clock tree stage, 2.3 to 2.8 ns after the pin at
the slow corner in run K (``scripts/clock_trees.tcl``). The request inputs
then carry more delay cells for the board hold, and the request setup margin
of the timing models fell from 11.85 to 9.37 ns. The output margin of the
models is 2.17 ns. Sign-off met every port budget in all five modes.

5 Memory and scrubbing
======================

5.1 Banks and code
------------------

The memory holds 2,048 words of 32 bits. Word address bits [1:0] select the
bank and bits [10:2] the row, so consecutive words fall in different banks.
Each bank holds 512 codewords of 48 bits in one ``RM_IHPSG13_1P_512x32_c2_bm_bist``
(data symbols) and one ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (check symbols).
``A_DLY`` is tied high, ``A_BM`` to all ones, and writes always write whole
codewords.

A codeword is 12 symbols of 4 bits, and the decoder corrects any two symbols.
The four bits of a symbol sit in adjacent macro columns, so an upset cluster no
wider than a symbol costs one symbol. A bit-level code would want the opposite,
a word spread across columns, as the interleaving of Andjelkovic et al.,
"RADFET readout with a self-adaptive MPSoC", Section 6.8, does. The code and the
exact decoding rule are given in the VMC interface, Section 5, because the
status of each read depends on them bit for bit.

Unwritten memory holds random codewords, so it must be initialized by full-word
writes or by MBIST, whose last element leaves all words zero, a valid
codeword.

5.2 Scrubbing rate and intervals
--------------------------------

The scrubber reads one word per step, walking the addresses upwards and
wrapping, and writes the corrected codeword back when the decoder corrected it.
A step comes every 16 x 2^k core cycles, where k is ``CTRL.SCRUB_RATE``. The
table gives the step period and the time for a full pass of 2,048 words.

==  ===========  =========
k   Step period  Full pass
==  ===========  =========
0   133 ns       0.27 ms
7   17.1 us      35 ms
15  4.37 ms      8.9 s
==  ===========  =========

At k = 7 a full pass takes 35 ms, close to the 50 ms scrub period of the
reference design (Andjelkovic et al., Section 6.4). The statistics interval is
(N + 1) x 4,096 core cycles, from 34.1 us to 2.24 s. At each interval end the
counts are latched into readable registers and cleared. The scrubber is off
after reset, so that the host can write all words first.

6 Voter
=======

6.1 Alignment
-------------

Each copy has an alignment buffer of DEPTH entries. Each accepted frame,
well-formed or malformed, becomes one entry. A well-formed or overlong frame is
entered from its completing byte (byte 3 of a read, byte 7 of a write) and
stamped with that byte's cycle. Any other malformed frame is stamped with its
last byte and entered one port cycle later than a well-formed frame that ends
in the same cycle, so at the limit it takes part only up to SKEW_LIMIT - 2
cycles behind. The entry compared by the vote is {valid, command, address,
data}, 57 bits, with valid low for a malformed frame, 0 in every address byte
that the frame did not carry, and data 0 for reads and for every malformed
frame other than an overlong write. The head entries of the copies form a position. A copy is active unless it is
failed. The age of a position is the current port cycle less the earliest
stamp among its heads.

SKEW_LIMIT (register ``SKEW``) sets how long a position waits for a missing
copy. Its largest value, SKEW_MAX, is (DEPTH - 1) x 8 port cycles (120 at
DEPTH 16). The traffic rules allow a write every 8 port cycles (7 bytes and one
idle cycle) and one read outstanding per port, and a read frame takes 4 cycles.
A copy that leads by up to SKEW_LIMIT - 1 cycles therefore completes at most
DEPTH frames before the other copies' entries of its oldest position arrive:
DEPTH - 1 writes and one read span (DEPTH - 2) x 8 + 4 cycles, and its next
frame completes (DEPTH - 1) x 8 + 4 cycles after the first, once that position
has been voted. Its buffer can fill but never overflows while a position
waits, and a full buffer calls no vote until a frame completes at it (rule 2).
The voter keeps its own
copy of SKEW_LIMIT beside the register in the core. Both copies take the same
voted write and return to the reset value on the same event (VMC interface,
Section 4.1), so the voter always uses the value that ``SKEW`` reads back.

6.2 Rules
---------

The voter decides at most one position per port cycle, by the rules below.
Every event that the rules raise travels to the core in the request FIFO, so
a position, the discard of a single copy's head under rule 2 and a rejoin in
the cycle of X's own copy under rule 6 wait while that FIFO is full.

1. When three copies are active and all are present, each bit of the result is
   the majority of the three entries. Invalid entries do not vote. With three
   valid entries a copy whose entry differs from the result is flagged
   DISAGREE. With one invalid entry the other two must agree exactly, else the
   request is dropped with VOTE_FAIL, and only the invalid copy is flagged.
   With two or three invalid entries the request is dropped with VOTE_FAIL,
   and a copy is flagged when its entry differs from the bitwise majority of
   the three entries, so copies that send the same malformed frame are not
   flagged. If that majority, or the result of three valid entries, equals
   none of the entries, the request is dropped with VOTE_FAIL and no copy is
   flagged, because copies that are out of step with one another call for the
   restart rule of Section 8.4 and not for failing a copy.
2. When the age reaches SKEW_LIMIT, or a frame completes at a full active
   buffer, the present heads are voted. A copy takes part in a vote at the
   limit when its last byte comes at most SKEW_LIMIT - 1 port cycles after the
   earliest last byte of the position. The held entry and the rejoin window of
   rule 6 are counted in the same way. A buffer is full when it holds DEPTH
   entries at the start of a port cycle, and the vote frees the entry that the
   completing frame needs. Within the traffic rules a copy inside the skew
   limit never meets this vote (Section 6.1). Two present heads must be valid
   and equal, else the request
   is dropped and VOTE_FAIL is flagged, and each active copy that is absent is
   flagged LATE and owes one request. A single present head is discarded, its
   copy is flagged DISAGREE (which counts for rule 5), VOTE_FAIL is flagged and
   the absent copies owe nothing. With two active copies a vote happens when
   both are present or by this rule. With fewer than two active copies every
   head is dropped as a vote failure.
3. A copy that owes requests discards its next frames as they arrive, one per
   owed request, and stays late until it owes none.
4. A malformed frame is an invalid entry that keeps its position, so a framing
   error never shifts a copy.
5. A copy flagged DISAGREE in two consecutive votes in which it took part, or
   owing DEPTH requests, is marked failed (FAILED). Its buffer is flushed, its
   owed count cleared, and its later frames are discarded, apart from rule 6.
6. A voted write (any byte enables) to ``RESYNC_X`` re-admits failed copy X.
   While X is failed its frames are still received. Each is discarded on
   arrival unless it is a well-formed write to ``RESYNC_X``, which is held at
   X's head. The frames that arrive behind a held entry are kept in X's buffer,
   so that X rejoins in step. When the ``RESYNC_X`` write is voted and X's held
   entry is present, the held entry is removed and X is active from its next
   frame, owing nothing.

   If the voted write comes before X's own copy, X goes on discarding frames on
   arrival up to and including its own ``RESYNC_X`` write. The voter counts the
   positions decided after the voted write, up to and including the cycle in
   which X's own copy is taken, and X is then active and owes that many
   requests under rule 3. Its frames for those positions are discarded (a read
   among them is answered DROPPED under rule 7), and X takes part in step from
   the next position. X's own copy must reach its head while the age of the
   voted ``RESYNC_X`` position is within SKEW_LIMIT, the bound that rule 2 sets
   on any present copy, and before DEPTH positions have been counted. Otherwise
   the voted write lapses and X stays failed, and its own ``RESYNC_X`` write,
   when it comes, is a failed copy's frame. A lapse at DEPTH positions in the
   cycle in which X's own copy reaches its head discards that copy.

   A held entry is discarded when no voted ``RESYNC_X`` write has come within
   SKEW_LIMIT of its stamp, or when X's buffer is full, whichever comes first.
   A buffer is full when it holds DEPTH entries at the start of a port cycle.
   A voted ``RESYNC_X`` write in that same cycle wins, and X rejoins. The
   entries kept behind a discarded held entry are then taken in order, one per
   port cycle and ahead of X's later frames, as a failed copy's frames, so each
   read among them is answered DROPPED under rule 7. A ``RESYNC_X`` write among
   them is held again with its own stamp. X stays failed and its
   ``VOTE_STATE`` bit stays set. A held entry is not a head of any position. It
   takes no part in ages, votes or the drops of rule 2, and only this rule
   removes it.

   A voted ``RESYNC_X`` write that comes after X's held entry was discarded
   finds X failed with no held entry, so it is taken as a voted write that
   comes before X's own copy. X's own copy was the discarded entry, so the
   voted write lapses unless X sends a second ``RESYNC_X`` write, which the
   host procedure of the VMC interface, Section 8 rules out. With fewer than
   two active copies no ``RESYNC`` write can be voted, every held entry lapses,
   and only a port reset or ``rst_n`` restores the voter.

   A ``RESYNC_X`` write for a copy that is not failed does nothing, and a
   second voted ``RESYNC_X`` write while X waits for its own copy is only a
   position. Rejoining clears X's ``VOTE_STATE`` bit and its DISAGREE
   history, and raises no LATE flag, even when X owes requests. The limits are
   read with the SKEW_LIMIT of the current cycle, and a voted ``SKEW``
   value applies from the port cycle after its vote.
7. Every accepted read ends in one response on its own port. The response of a
   voted read goes to each copy present at the vote with a well-formed read
   entry. The port logic sends a DROPPED response (status 0x08) for every
   other read-opcode entry: one that is dropped or discarded, a malformed one
   even at a passing read vote, and one at a vote whose result is a write.
   Writes get no response.

The voter acts on ``RESYNC`` and ``SKEW`` writes itself, in the port domain, so
a rejoining copy is never out of step with a round trip through the core. Both
are passed to the core as well, where ``RESYNC`` does nothing and ``SKEW`` is
kept for reads. The events of a port cycle (DISAGREE, LATE, FAILED, VOTE_FAIL
and a rejoin) enter the request FIFO with the request voted in that cycle, or
alone when no request passes. The arbiter applies them to ``STATUS`` and
``VOTE_STATE`` in the cycle of that request's register access, where an event
wins over a clear, or when the entry leaves the head register. A register
access therefore sees the events of every earlier position and none of its
own or of later ones (VMC interface, Section 4.2). The outcome of each case at
the ports is tabled in the VMC interface, Section 8.

6.3 Errata of earlier releases
------------------------------

Releases 1.0 to 1.4 (IDCODEs 0x10564001 to 0x50564001) differ from release
1.5 in the rules listed below.

==============================  ===============================================  ==============================================
Rule                            Releases and their rule                          Effect
==============================  ===============================================  ==============================================
Order of voter events and       1.0 to 1.4: events reach ``STATUS`` and          behind a read-modify-write, or at the end of
register accesses (6.2)         ``VOTE_STATE`` through synchronizers of their    votes in consecutive port cycles, a ``STATUS``
                                own, apart from the requests                     write can clear flags of its own or a later
                                                                                 vote, so ``err_irq`` is lost, and a read can
                                                                                 return them
Rule 1, two or three invalid    1.0 to 1.2: every invalid entry is flagged       three copies that send the same malformed
entries                         DISAGREE                                         frame twice in a row are all marked failed,
                                                                                 and the voter then serves nothing until a
                                                                                 port reset or ``rst_n``
Entry of a malformed frame of   1.0 to 1.3: the address bytes that the frame     copies that send the same such frame after
one or two bytes (6.1)          did not carry keep those of the copy's previous  requests that differed are flagged, and a copy
                                frame                                            flagged in the vote before is marked failed
Rule 2, full buffer             1.0 to 1.2: an active buffer that holds DEPTH    a copy that leads by more than (DEPTH - 2) x 8
                                entries calls a vote at once                     + 4 port cycles (116 at DEPTH 16) and sends
                                                                                 DEPTH - 1 writes and a read is voted alone
                                                                                 and can be marked failed, although it is
                                                                                 within SKEW_LIMIT
TAP update registers and the    1.0 to 1.2: taken on the rising edge of ``tck``  ``pX_rdy`` falls half a ``tck`` period later,
MBIST start toggle              that leaves Update-DR                            more than 6 port cycles after the falling
                                                                                 edge in Update-DR at a ``tck`` period of
                                                                                 150 ns and above
==============================  ===============================================  ==============================================

On dies of releases 1.0 to 1.2 a SKEW_LIMIT of at most (DEPTH - 2) x 8 + 5
(117 at DEPTH 16) keeps the full-buffer vote beyond the limit. That bound is
derived from the frame timing and was not tested.

Release 1.0 (IDCODE 0x10564001) also discarded a held entry only at SKEW_LIMIT,
not at a full buffer. When a failed copy sends back-to-back reads behind its
held ``RESYNC_X`` write, its buffer fills about 60 port cycles after the held
entry's stamp. At a SKEW_LIMIT above 64, including the reset value of 120, the
next frame completes while ``pX_rdy`` is high and finds the buffer full, and
it never enters the buffer. A read among such frames gets no response, against
rule 7, and that processor copy waits for good. Release 1.1 (IDCODE
0x20564001) discards the held entry when the buffer is full. On a 1.0 die a
SKEW_LIMIT below 30 port cycles lets the entry lapse before the buffer can
fill even with the shortest frames (one byte and an idle cycle), at the cost of
a shorter wait for a late copy. That bound is derived from the frame timing
and was not tested. The design review, Section 3 lists the change and its
review.

7 Ordering
==========

7.1 Rules
---------

A host write enters the 8-entry pending-write queue when the core accepts it
and leaves when its bank write is issued. A partial write leaves when its RMW
writeback is issued, or when its RMW is abandoned because the read was
uncorrectable, which frees the entry at once. The queue is compared against the
scrub address and the host address in the arbitration cycle, and the rules are
these:

1. A scrub read whose address matches a queue entry waits.
2. A host write whose own bank access (the write, or the read of its RMW) is
   granted after a scrub read of the same address was issued, and before that
   scrub read's writeback was issued, marks the writeback dropped.
3. Any host request (read, full write or partial write) whose address matches
   an older queue entry waits until that entry's write is issued, so a full
   write cannot overtake a partial write to the same word.
4. Host requests are issued in arrival order. The priority is RMW writeback,
   host, scrub writeback, scrub read.

A write with no byte enables is issued without a bank access and drops
nothing. An abandoned RMW writes nothing. It sets ``STATUS`` UNCORRECTABLE and
RMW_ABORT, and the word stays uncorrectable for later reads. The RTL makes the
rule 2 compare at the grant and frees the entry of an abandoned RMW.

7.2 Model check
---------------

The rules are checked by ``make model`` with two Murphi models, run by the
rumur checker with 4 threads. The models and what each leaves out are listed
below, with the states explored and the run time of the last ``make model``
run, in which both models passed.

==========  =======================================  ============================================  =========  ======
Model       Scope                                    Left out                                      States     Time
==========  =======================================  ============================================  =========  ======
Message     host, scrubber and memory on one word,   same-cycle cases, because every step is       2,408,424  51 s
            exchanging messages, with a queue of 2   atomic, and the priority of rule 4
            writes. Any waiting requester can be
            granted at any step, so every order and
            arrival timing is covered.
Cycle       arbiter, queue and read pipeline cycle   2,048 words and 8 entries, liveness (bounded  4,254,171  88 s
            by cycle, with 2 words, a queue of 2     waits are checked instead), and a grant
            writes and one read outstanding          straight from the request FIFO
==========  =======================================  ============================================  =========  ======

The whole ``make model`` run takes 2 min 30 s with compilation. A cycle model
with a 3-entry queue also passes, in 657 s, and is left out of ``make model``
for its run time. Neither model covers miscorrection of four or more symbols,
MBIST hand-over, resets, the register space, the error counters or
``err_irq``, and neither checks the RTL itself. ``make model-variants`` runs
eleven variants of the two models, each with one rule or one of the two changes
below turned off, and every variant must fail.

The models forced two changes, which the rules of Section 7.1 now contain:

- When an RMW was abandoned, its entry stayed in the queue for good, because no
  bank write was ever issued for it. Rule 3 then held every later request to
  the word and rule 4 every request behind it, and eight such byte writes
  filled the queue so that the core accepted no more requests. The message
  model failed its drain property and the cycle model its bound on host
  waiting. An abandoned RMW now frees its entry.
- Rule 2 was checked when the host write entered the queue. A scrub read
  granted in that same cycle counted as issued only from the next cycle, and
  rule 1 did not yet see the write, so the stale writeback was not dropped. The
  cycle model found a full write overwritten, a byte write lost when a host
  read was granted between the two writebacks, and a word that had become
  uncorrectable healed with the old data. Rule 2 now acts at the grant of the
  write's bank access, which cannot coincide with another grant, so no
  same-cycle case remains.

The testbench repeats these cases in two runs. The ``+test=ecc +seed=4`` run
makes a byte write to a word with three upset symbols and then reads, rewrites
and reads that word, which stalls if the entry is not freed. The
``+test=ordering +seed=10`` run sweeps full writes to words with correctable
errors across their scrub reads while the scrubber runs at its fastest rate,
each write one port cycle later against its word's scrub read than the one
before, and checks that the sweep crossed the scrub read grant. It then lets
the backlog of a late copy reach the core in consecutive port cycles, so that
partial writes, full writes and reads of one word meet back to back. The
byte-write cases of the second change are covered by the cycle model only.

8 Resets
========

8.1 Domains
-----------

There are three reset domains, each with a synchronizer (asynchronous
assertion, two-flop release). In test mode the synchronizers are bypassed and
``rst_n`` reaches all flops directly.

======  ========  =================================  ========================================================
Domain  Clock     Sources                            Contents
======  ========  =================================  ========================================================
core    core_clk  ``rst_n``, TAP core reset request  pipeline, write queue, registers, scrubber, counts, log,
                                                     MBIST engine, core FIFO halves
port    port_clk  ``rst_n``, TAP port reset request  receivers, alignment buffers, voter, serializers, link
                                                     state, port FIFO halves
tap     tck       ``trst_n``                         TAP controller, IR, ``MBIST_CTRL``, ``DOMAIN_RESET``
======  ========  =================================  ========================================================

8.2 Link handshake
------------------

``port_link`` in the port domain owns ``pX_rdy``, which is high only when the
link is up. The link goes down when the port domain is in reset, when the core
domain is in reset, when a TAP core or port reset request is set, and when an
MBIST run is requested or running.

The port first stops writing the request FIFO and reading the response FIFO and
raises ``link_down``. The core sees it through a synchronizer and stops serving
requests. It applies the voter events of every request left in its head
register and in the request FIFO, abandons those requests, flushes its FIFO
halves and raises ``link_ack``. The last write pointer of the port crosses
beside ``link_down``, so the FIFO must still read empty in the fourth core
cycle of this drain. Only then does the port flush its own halves. The link comes up when no cause remains and the core is
out of reset. The port then lowers ``link_down``, waits for ``link_ack`` to
fall and raises ``pX_rdy``. Neither side's pointers move while the other side
is using the FIFO, so no stale or mixed entry can be read.

A TAP core reset request takes the link down and waits for ``link_ack`` before
it asserts the core reset, through a port-domain flop that only ``rst_n``
resets. The core stays in reset while the TAP bit is 1. A TAP port reset
request does the same for the port domain. While ``pX_rdy`` is low, all port
request and response logic (receivers, buffers, voter state with owed counts,
late and failed flags and SKEW_LIMIT, skew timers, serializers) is held at its
reset state, and frames are ignored whole.

8.3 A reset of one domain alone
-------------------------------

The effect of each reset source on its own is given below. ``rst_n`` resets the
core and port domains at once, with both FIFO halves together, and leaves the
TAP alone.

=====  ============================================================
Reset  Effect
=====  ============================================================
core   Core registers, scrubber, counts, log, write queue,
       pipeline, MBIST engine and the core FIFO halves reset.
       Writes accepted by the core but not yet written when the
       reset asserts are lost. Memory is kept, because the SRAMs
       are not reset. The port side keeps ``pX_rdy`` low until the
       core is back and clears its logic, voter state included.
port   Receivers, alignment buffers, voter, serializers and the
       port FIFO halves reset and ``pX_rdy`` is low. The core keeps
       running with its registers (``SKEW`` apart, VMC interface,
       Section 4.1), memory, scrubber, counts and log. Writes
       already in its queue complete. Requests still in the
       request FIFO and responses not yet sent are abandoned.
tap    TAP controller, IR (to IDCODE), ``MBIST_CTRL`` and
       ``DOMAIN_RESET`` (to 0) reset, which releases a domain held
       in reset by the TAP. Nothing else changes.
=====  ============================================================

After ``rst_n`` rises, ``pX_rdy`` rises within 40 port cycles, and a frame may
start in the first cycle in which it is high.

8.4 Restart rule
----------------

When ``pX_rdy`` falls, every outstanding request is abandoned, and a read may
get no response. The three processor copies must restart their streams from a
common point after ``pX_rdy`` rises, because the chip cannot realign copies
that resume at different requests. The three ``pX_rdy`` pins come from one
register, so they rise in the same port cycle.

9 Floorplan
===========

9.1 Die
-------

The die is pad-limited. Its size follows from 22 pad slots a side, which hold
the 86 pads with two spare slots on the south side, and from the space between
the bond pads and the die edge that the kit's seal ring needs. The bonding is
by wedge, for which the kit recommends 25 um from a bond pad's passivation
opening to the seal ring (rule Pad.dR). The mandatory rule Pad.d asks for 7.5
um. The offset from the die edge to the bond pad cells is derived below from
the kit's views.

==================================================================  =======
Item                                                                um
==================================================================  =======
Seal ring's inner edge (EdgeSeal, Activ) inside the die edge        36.4
Pad.dR, passivation opening to the seal ring                        25.0
Passivation opening inside the ``bondpad_70x70`` cell               -2.135
Offset from the die edge to the bond pad cells                      59.265
==================================================================  =======

The seal ring is drawn by the kit's generator at the die's size, and the
opening was measured in the bond pad's layout. The table below derives the die
and the core from that offset.

============================================  ===================
Item                                          um
============================================  ===================
Pad slots, 22 x 80 um                         1,760
Corner cells, 2 x 180 um                      360
Bond pads outside the pads, 2 x 70 um         140
Seal-ring offset, 2 x 59.265 um               118.53
Die side                                      2,378.53
Inside the pads, 2,378.53 - 2 x 309.265       1,760
Core ring margin, 2 x 20 um                   40
Core side before snapping                     1,720
Core after snapping to the site and row grid  1,719.84 x 1,716.12
============================================  ===================

The core edges snap inwards to the 0.48 um site and the 3.78 um row, which
places the core at (329.28, 332.64). The die is 2,378.53 x 2,378.53 um
(5,657,405 um²), within the goal of 2,380 x 2,380 um.

With the pad order of Section 9.2 no I/O filler is needed between pads. The two
spare south slots are filled at the ends of that side (120 um west, 40 um
east), which centres ``core_clk``. The pad ring with the kit's seal ring shows
no marker of a mandatory rule in the kit's DRC deck, and none of Pad.d, Pad.dR
or the seal-ring rules (``make padring-drc``, 1,025 s). The markers left are
recommended rules of the kit's bond pad itself (Pad.fR, Pad.kR, Pad.d1R), the
same at every pad. A trial ring at 2,380 um (60 um offset) gave the same
markers.

9.2 Pads
--------

The pads of each side are listed in order below, west and east from bottom to
top, north and south from left to right. The request pins of ports A and C sit
in the middle of their sides, level with the band that holds the alignment
buffers and voter, and port B mirrors them so that its requests drop into the
centre channel. ``core_clk`` is centred on the south side, where the root gate
sits beside it, with a quiet supply pad on each side.

=====  ============================================================
Side   Pads in order
=====  ============================================================
West   ``pa_rsp_data[0:3]``, IOVSS, ``pa_rsp_frame``, VDD,
       ``pa_req_data[0:7]``, ``pa_req_frame``, ``pa_rdy``, IOVDD,
       ``pa_rsp_data[4:7]`` (22)
North  ``pb_rsp_data[0:3]``, IOVSS, ``pb_rsp_frame``, VSS,
       ``pb_req_data[0:7]``, ``pb_req_frame``, ``pb_rdy``, IOVDD,
       ``pb_rsp_data[4:7]`` (22)
East   ``pc_rsp_data[0:3]``, IOVSS, ``pc_rsp_frame``, VDD,
       ``pc_req_data[0:7]``, ``pc_req_frame``, ``pc_rdy``, IOVDD,
       ``pc_rsp_data[4:7]`` (22)
South  VSS, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``, VDD,
       ``port_clk``, VSS, VDD, ``core_clk``, VSS, ``tck``, ``tms``,
       ``tdi``, ``trst_n``, ``tdo``, IOVDD, ``err_irq``, VDD, VSS
       (20)
=====  ============================================================

This gives five core VDD pads (west, east and three south), five core VSS pads
(north and four south) and four pads each of IOVDD and IOVSS. The kit's rules
decide which pads may abut. An IOVDD pad may abut only 16 mA output pads (rules
Cnt.b and TV2.b), and a VDD pad may abut neither another VDD pad nor an IOVDD
pad (TV2.b, because their TopVia2 arrays would come too close). The order keeps
every IOVDD pad between two outputs, and the floorplan stops on a forbidden
pair.

9.3 Macro rows
--------------

The eight macros form two rows of two bank pairs. A bank pair is one 512x32
macro (416.64 x 191.34 um) and one 512x16 macro (236.80 x 191.34 um) side by
side, 2.40 um apart, with the 512x32 macro against the centre channel. Abutted,
the two macros break the kit's Metal1 and NWell spacing rules (M1.b, NW.b1)
across their common edge. The sizes and positions
below are in core coordinates, after snapping to the site and row grid.

=============================================  ====================================
Item                                           um
=============================================  ====================================
Bank pair, 416.64 + 2.40 + 236.80              655.84 x 191.34
Row of two pairs and a 100 um centre channel   1,411.68
End band each side, (1,719.36 - 1,411.68) / 2  153.84
End band outside a 40 um halo                  113.84
Pair x ranges                                  153.60 to 809.44, 910.08 to 1,565.92
Centre channel                                 100.64
North row, banks 0 and 1, R0                   y 1,323.00 to 1,514.34
South row, banks 2 and 3, MX                   y 200.34 to 391.68
Macro-free bands, north and south              201.78, 200.34
Centre band between the rows                   931.32 (851.32 inside the halos)
=============================================  ====================================

A row of two pairs with a 200 um channel would need 1,511.68 um, 193 um more
than the 1,319 um left between 200 um west and east bands. The macro-free
bands are therefore on the north and south edges, and the channel is 100 um.
The macro pins lie on one long edge, so the north row is placed R0 with its
pins facing south and the south row is mirrored (MX) with its pins facing
north, both towards the centre band.

Metal1 to Metal4 are blocked over the macros. North-south signals (port B, and
the clocks, TAP and reset from the south) pass through the centre channel, and
ports A and C reach the centre band between the rows. The shared core logic
(FIFOs, arbiter, queue, codec, scrubber, registers, MBIST) sits in the centre
band, and each bank's registers sit along its macros' pin edge. Port pin
registers, receivers and serializers sit by their pads, and the alignment
buffers and voter sit at the west end of the centre band. The logic takes about
0.5 mm² (estimate), about 20% of the core left around the macros, and placement
density is set to keep it compact in the centre band, because clock wire costs
idle power (Section 11). Signals route on Metal2 to Metal5.

9.4 Antenna diodes
------------------

The kit's antenna rules hold the metal on a gate's net, summed over the layers
up to each one, to 200 times the gate area, and a driver's or a diode's
diffusion protects the net only from the metal layer that joins it. The SRAM
and pad cells hold metal and gates of their own, which their abstract views do
not show to the router's antenna repair; an SRAM input's own wire takes up to
41% of the limit before any route. Every input pin of an SRAM or a pad cell
therefore has an antenna diode (``sg13g2_antennanp``) beside it, and so does
every gate input on a net that an SRAM or pad output drives:

=========================================  ===========  =========================
Pin                                        Reach        Where the diode stands
=========================================  ===========  =========================
SRAM input (248 per bank, 992 in all)      20 um        the free rows of the halo
Gate driven by an SRAM or pad output       40 um        the nearest free site
Pad input (``c2p`` of the 32 output pads)  60 um        the nearest core row
=========================================  ===========  =========================

The reach is the Manhattan distance from the pin's centre to the diode's
centre. The diodes are placed after the last buffer of global routing and
topped up in each ECO round, fixed in place, and each names its pin, so that it
follows the pin onto a new net when a buffer is put in front of the pin. The
halo's blockage is cut round each diode that stands in it; nothing else stands
in a halo. The router's own antenna repair still runs after them.

10 Power grid
=============

10.1 Structure
--------------

The core ring and grid are on TopMetal1 and TopMetal2, fed from the five VDD
and five VSS pads. The elements are listed below.

======================  =========  =======  =======  ===================================
Element                 Layer      Width    Pitch    Direction
======================  =========  =======  =======  ===================================
Core ring, VDD and VSS  TopMetal1  5 um     ring     vertical sides, in the 20 um margin
Core ring, VDD and VSS  TopMetal2  5 um     ring     horizontal sides
Core straps             TopMetal1  2.2 um   75.6 um  vertical
Core straps             TopMetal2  2.2 um   75.6 um  horizontal
Macro straps            Metal5     2.0 um   20 um    horizontal, over each macro
Cell rails              Metal1     0.44 um  3.78 um  horizontal, via stacks to TopMetal1
======================  =========  =======  =======  ===================================

Each macro brings its supplies out as upright Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). The Metal5 straps cross them and drop onto them, and
the TopMetal1 straps pick the Metal5 straps up from above. ``VDDARRAY!`` joins
VDD.

10.2 IR drop
------------

The requirement is a static drop of at most 2% per rail at 1.25 times the power
of MBIST on all eight macros, the largest draw. The drop scales with current,
so the check is 1.6% at MBIST power, 19.2 mV at 1.20 V, run by signoff with the
``+test=mbist`` activity. The chip is flat, so the whole budget belongs to this
grid and none is shared with another level.

The MBIST power is estimated below from the macro datasheets of the kit at the
typical corner, with each macro accessed in each cycle.

=====================================  =======
Item                                   Power
=====================================  =======
4 x 512x32 at 120 MHz, 47.6 uW/MHz     22.8 mW
4 x 512x16 at 120 MHz, 25.7 uW/MHz     12.3 mW
Logic during MBIST (estimate)          2.0 mW
MBIST total, 31 mA per rail at 1.20 V  37.1 mW
=====================================  =======

A resistor model of the ring, the top-metal straps with one TopVia2 cut (2.2
ohm) at each crossing, the pad positions of Section 9.2 and the macro currents
at their footprints gives a worst drop of about 8.7 mV (0.73%) on VDD, in the
north row, which has no VDD pad on its side, and about 6.0 mV (0.50%) on VSS.
The fast-corner macro power is 19% higher. The estimate leaves out the pad
connections and the Metal5 and via drops over each macro, which a hand
calculation puts well under a millivolt. It leaves about half of the budget.

11 Idle power
=============

11.1 Workloads and limit
------------------------

Idle means no frames on any port, the scrubber enabled at its slowest rate
(k = 15), and ``core_clk`` and ``port_clk`` running. ``tck`` is stopped in both
the idle and the full-load run. Full load means all three ports streaming writes
in step, one voted request per 24 core cycles, with the scrubber at its fastest
rate, one step per 16 core cycles. The limit is an idle standard-cell power of
at most 15% of full load. Release 1.2 also aims at an idle standard-cell power
of at most 1.40 mW, with full load no higher than release 1.1's 14.03 mW.

At idle the root gate opens only for a scrub step, about 7 edges per 524,288
cycles, and for an interval end, so the gated core logic is still. What keeps
toggling is the ungated core branch, the ungated port logic, the clock pins of
the clock gates on those branches and the clock trees that feed them.

The ratio is measured by ``scripts/idle_power`` on the routed chip with the
flow's extracted parasitics and the activity of the ``+test=idle`` and
``+test=stream +seed=1`` runs on its netlist, at the typical corner, without
pads and SRAM macros.

11.2 Release 1.1
----------------

The table below breaks down release 1.1's routed chip (run H's database,
``scripts/idle_power`` of release 1.2, run P0 of ``runs/release_1_2.rst``).
Registers count clock gates too.

=================================================  ======  =========  =========
Part                                               Cells   Idle (mW)  Full (mW)
=================================================  ======  =========  =========
Port tree, ungated trunk                           119     0.668      0.668
Port tree, ungated branches of copies A, B, C      40      0.169      0.169
Core tree, ungated branch                          33      0.404      0.404
Core ungated registers and gates                   98      0.376      0.362
Port ungated registers and gates, copies           141     0.179      0.232
Port ungated registers, link and voter gate        22      0.037      0.038
Gated logic and gated clock trees                  8172    0.034      11.25
Other cells, filler and tap cells included         181170  0.013      0.666
TAP                                                126     0.000      0.201
Core nets driven by input pads                     0       0.008      0.033
Standard cells                                     189921  1.887      14.03
=================================================  ======  =========  =========

Two thirds of the idle power is clock buffers on ungated branches. The port
tree runs out to all three copies, because every copy's pin registers and the
17 gates of its alignment buffer hang on the ungated ``port_clk``. The core's
ungated branch is only 56 registers in a block above the pad, but its tree has
13 ``sg13g2_buf_16``, which the tree builder puts at the top and at every
fan-out level (22 to 48 uW each at 120 MHz while driving six registers at a
slew of 33 ps), and a chain of 20 ``sg13g2_buf_2`` (0.091 mW) that lifts the
branch to the gated branch's insertion delay.

11.3 Changes in release 1.2
---------------------------

The table below gives the changes of release 1.2 with the saving expected of
each from the breakdown above. The measured figures are in Section 11.4.

===  ============================================================  ==========
No.  Change                                                        Expected
===  ============================================================  ==========
1    Copy gates (Section 3.2): each copy's receiver, alignment     0.80 mW
     buffer and transmitter behind a gate at the ``port_clk``
     pad, so that only a short trunk to the three gates and the
     link, voter gate and FIFO halves runs while the links are
     quiet. Of the 0.837 mW port tree about 0.15 mW is expected
     to remain, and the copies' 141 ungated registers and gates
     become gated.
2    Ungated clock buffers sized by slew: after the tree is         0.20 mW
     built, each buffer of an ungated branch takes the smallest
     of ``sg13g2_buf_2``, ``_4`` and ``_8`` that keeps the slew
     at its loads within 120 ps at the slow corner.
3    Delay cells for the core branch's lift:                       0.05 mW
     ``sg13g2_dlygate4sd3_1`` cells in place of most of the
     ``sg13g2_buf_2`` chain.
===  ============================================================  ==========

The sum is 1.05 mW, for an expected idle power of about 0.84 mW. Two other
candidates were weighed and not taken. Gathering each copy's pin registers near
the middle of its edge would shorten the tree behind the copy gate, which
runs only under traffic, so it saves power at full load only, while it adds
wire inside the 12 ns input, 13 ns output and 2 ns hold budgets. The request
pins already sit in the middle of each side (Section 9.2). Fewer ungated core
registers would need a change of function or of the wake-up scheme of
Section 3.2, whose flops must see every edge.

11.4 Release 1.2
----------------

The table below gives release 1.2's routed chip (runs K and L of
``runs/release_1_2.rst``, which measured the same) beside release 1.1, with the same
``scripts/idle_power`` and the parts of Section 11.2.

=================================================  ======  =========  =========  =========
Part                                               Cells   Idle 1.1   Idle 1.2   Full 1.2
=================================================  ======  =========  =========  =========
Port tree, ungated trunk and copy branches         59      0.837      0.234      0.234
Core tree, ungated branch                          18      0.404      0.136      0.136
Core ungated registers and gates                   98      0.376      0.369      0.355
Port ungated registers and gates, copies           0       0.179      0.000      0.000
Port ungated link, voter gate and copy gates       25      0.037      0.039      0.044
Gated logic and gated clock trees                  8423    0.034      0.034      11.86
Other cells, filler and tap cells included         186407  0.013      0.015      0.728
TAP                                                116     0.000      0.000      0.165
Core nets driven by input pads                     0       0.008      0.004      0.019
Standard cells                                     195146  1.887      0.831      13.54
=================================================  ======  =========  =========  =========

The copy gates and the sizing of the port trunk's buffers together saved
0.780 mW (0.80 mW expected), and the core branch's sizing and delay cells
0.268 mW (0.25 mW expected). The port trunk still reaches the link, the voter
gate and the FIFO halves over the centre of the die, which leaves 0.234 mW,
more than the 0.15 mW expected. Idle power is 0.831 mW against the target of
1.40 mW. Full load fell by 0.49 mW, mostly through the core branch's smaller
buffers. Under streaming load the copy gates are open nearly all the time, so
there the copy trees' power only moves from the ungated to the gated part.

12 Test
=======

12.1 Scan
---------

Scan uses eight chains, with their inputs on request pins and their outputs on
response pins of ports A and B. The two test pins set the mode as listed below.

=============  ===========  ==========================================
``test_mode``  ``scan_en``  Mode
=============  ===========  ==========================================
0              0            functional, both pins tied low on the board
1              1            shift
1              0            capture
=============  ===========  ==========================================

With ``test_mode`` high, the response output mux drives the chain outputs on
``pa_rsp_data[3:0]`` and ``pb_rsp_data[3:0]``, the reset synchronizers are
bypassed so that ``rst_n`` reaches every flop, and the TAP's core and port
reset requests are masked. ``scan_en`` selects the scan input of every scan
flop and is the test enable of every clock gate, so all flops shift.

The tester shifts at 20 MHz (50 ns) on all three clock pads, ``core_clk``,
``port_clk`` and ``tck``, in one phase, and captures with the functional
clocks of Section 3.1. It drives and strobes the scan pins with the budgets of
Section 3.5 at the 50 ns shift period and holds all other inputs steady in
capture. ``rst_n`` is released with the clocks stopped.

The test-pin map and the chains of release 1.5 (run W, ``runs/release_1_5.rst``)
are listed below, as ``scripts/scan_stitch.tcl`` wrote them to
``scan_chains.tsv`` in the flow's build folder. Chain lengths and the places of
the lockup latches follow the placement.

=====  ==================  ==================  =====  =======  =====  ============================
Chain  Scan-in             Scan-out            Flops  Lockups  Shift  Clock domains along the chain
=====  ==================  ==================  =====  =======  =====  ============================
0      ``pa_req_data[0]``  ``pa_rsp_data[0]``  784    1        783    ``tck`` fall, ``tck``,
                                                                      ``core_clk``
1      ``pa_req_data[1]``  ``pa_rsp_data[1]``  783    0        783    ``port_clk``
2      ``pa_req_data[2]``  ``pa_rsp_data[2]``  783    0        783    ``core_clk``
3      ``pa_req_data[3]``  ``pa_rsp_data[3]``  783    0        783    ``port_clk``
4      ``pb_req_data[0]``  ``pb_rsp_data[0]``  783    0        783    ``port_clk``
5      ``pb_req_data[1]``  ``pb_rsp_data[1]``  783    1        783    ``core_clk``, ``port_clk``
6      ``pb_req_data[2]``  ``pb_rsp_data[2]``  783    0        783    ``port_clk``
7      ``pb_req_data[3]``  ``pb_rsp_data[3]``  783    0        783    ``port_clk``
=====  ==================  ==================  =====  =======  =====  ============================

The chains hold 6,265 flops and are 0.13% apart. Shift is the number of shift
cycles of one load. Chain 0 starts with the 17 falling-edge flops of ``tck``
(the ``tdo`` flop, the update registers of ``DOMAIN_RESET`` and ``MBIST_CTRL``
and the MBIST start toggle). The first of them takes its bit half a cycle after
the rising edge and passes it on half a cycle later, so it adds no shift cycle,
and each of the others adds one. The longest load is 783 cycles, 39.15 us at
20 MHz. The two lockup latches sit where chain 0 passes
from ``tck`` to ``core_clk`` and where chain 5 passes from ``core_clk`` to
``port_clk``. The rules of the chains are listed below.

- The longest chain is within 2% of the shortest.
- Chains are stitched in placement order, one clock domain after another.
- A lockup latch (``sg13g2_dllrq_1``) sits at every change of clock domain along
  a chain, because the three shift clocks reach their trees from three pads
  with different insertion delays. The falling-edge flops of ``tck`` head a
  chain, where their half-cycle step to the rising-edge flops of ``tck`` that
  follow needs no latch.
- No chain ends on a synchronizer's first stage, because the last flop of a
  chain drives the long route to its output pad, and that load would slow the
  first stage's settling.
- Each clock gate is an ``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper with
  its test enable on ``scan_en``.
- The first and the last flop of a chain are port registers in shift, held
  like the pin registers to within 1.5 ns (3% of the 50 ns shift period) of
  their clock's mean arrival. The flow's final ECO stage
  (``flow/final_eco.tcl``) puts delay cells in front of the clock pin of any
  such register that sees its clock more than 1.0 ns before the mean at the
  slow corner, as a chain end on the ungated trunk of a clock does. In release
  1.5 this is one write pointer register of the request FIFO, 1.62 ns early
  before its two delay cells in the flow's own measure of run W.

``scripts/scan_replace.tcl`` replaces every flop of the synthesized netlist
with a scan flop, and ``scripts/scan_stitch.tcl`` stitches the chains in the
global-placement stage of the flow. The stitcher cuts the stream of all flops,
domain by domain along a Hilbert curve, into eight balanced pieces and gives
each piece the scan pins nearest its ends. It then lays each chain again
between its pins, each domain along the curve and the first either way round,
shortened by reversals of up to 192 flops, and takes the shorter.
``scripts/check_scan.tcl`` checks these rules on a database. For placement
order it builds a reference order of each chain's own flops, domain by domain
along its own copy of the Hilbert curve with reversals of up to 48 flops, and
allows the chain's wire 10% above the reference's and
each hop, longest against longest, 25% plus 50 um above the reference's, since
detailed placement and the ECO stages move cells after stitching.
``scripts/scan_shift_sim`` shifts 128 random bits through every chain of the
final netlist with the kit's cell models. Both are run by ``make signoff``
(release 1.3 results in ``runs/release_1_3.rst``).

12.2 MBIST
----------

The MBIST engine runs March C- on all eight macros at once through their BIST
ports at 120 MHz, on the same clock as their functional ports. It is started
and read through the TAP. The elements are listed below.

=======  =========  ==========  ======
Element  Direction  Operations  Cycles
=======  =========  ==========  ======
1        up         w0          512
2        up         r0, w1      1,024
3        up         r1, w0      1,024
4        down       r0, w1      1,024
5        down       r1, w0      1,024
6        down       r0          512
Total                           5,120
=======  =========  ==========  ======

The macro datasheet allows no read, write or write-through in the cycle before
and the cycle after ``A_BIST_EN`` changes, with ``A_MEN`` and ``A_BIST_MEN``
low. The run is therefore sequenced as follows. The link goes down (``pX_rdy``
low, FIFOs flushed, outstanding requests abandoned), the scrubber pauses, and
the write queue and the pipeline drain. ``A_BIST_EN`` then rises with a guard
cycle on each side in which both memory enables are low, the march runs, and
``A_BIST_EN`` falls with the same two guard cycles. The arbiter and the ports
are released after that. The run leaves all words zero.

The run time is counted in core cycles from ``pX_rdy`` falling to ``pX_rdy``
rising, against a goal of 6,000. The budget below is an estimate of the
overhead around the march.

==========================================================  ===========
Step                                                        Core cycles
==========================================================  ===========
``link_down`` reaches the core                              3
Request FIFO flushed, queue, pipeline and scrub step drain  30
Guard cycles around the rise of ``A_BIST_EN``               2
March C-                                                    5,120
Guard cycles around the fall of ``A_BIST_EN``               2
Release of the arbiter                                      1
End of run reaches the port domain                          9
Link release handshake until ``pX_rdy`` rises               15
Total                                                       5,182
==========================================================  ===========

With an idle core the drain takes only a few cycles and the total is about
5,150. The sign-off testbench measured 5,148 core cycles from an idle core
(``mbist_core_cycles`` in the ``+test=mbist`` run).

The engine records pass or fail, a mask of failing macros, and the first
failing macro and row. Macro m is 2 x bank, plus 1 for the 512x16. The
``INJECT`` field of ``MBIST_CTRL`` inverts the expected bit 0 on each read of
one macro row, so that the failure report can be tested (run
``+test=mbist_traffic +seed=9``).

12.3 TAP
--------

The TAP follows the IEEE 1149.1 controller with a 4-bit instruction register
that captures 0101. There is no boundary-scan register, so SAMPLE/PRELOAD and
EXTEST are not provided and the chip is not a compliant boundary-scan device.
``trst_n`` resets the TAP through a synchronizer on ``tck``, so the controller
takes TMS from the third rising edge of ``tck`` after ``trst_n`` rises. The
update registers of ``DOMAIN_RESET`` and ``MBIST_CTRL`` and the MBIST start
toggle change on the falling edge of ``tck`` in Update-DR, as the standard
asks, so a request reaches the port and core domains half a ``tck`` period
before the controller leaves Update-DR. A reset, by ``trst_n`` or in
Test-Logic-Reset, selects IDCODE. The instructions
are listed below, with IR values written most significant bit first. They
shift in least significant bit first, and so do the data registers, whose
fields are given in the VMC interface, Section 10.1.

======  ============  =========  ==============================================
IR      Instruction   DR length  Use
======  ============  =========  ==============================================
0001    IDCODE        32         selected after a TAP reset, reads 0x60564001
                                 in releases 1.5 and 1.6, 0x50564001 in
                                 release 1.4, 0x40564001 in release 1.3,
                                 0x30564001 in release 1.2, 0x20564001 in
                                 release 1.1 and 0x10564001 in release 1.0
1000    MBIST_CTRL    16         start a run, inject a failure
1001    MBIST_STATUS  32         result of the last run
1010    DOMAIN_RESET  2          hold the core (bit 0) or port (bit 1) domain in
                                 reset
1111    BYPASS        1          captures 0
others  BYPASS        1          captures 0, 0000 included
======  ============  =========  ==============================================

The IDCODEs differ only in the version field (bits [31:28]), 6 in releases
1.5 and 1.6, 5 in release 1.4, 4 in release 1.3, 3 in release 1.2, 2 in
release 1.1 and 1 in release 1.0, so a tester or host can tell the RTL
releases apart; releases 1.5 and 1.6 differ in layout alone. The part field
(bits [27:12]) is 0x0564, and the manufacturer field (bits [11:1]) is 0,
which is no assigned JEDEC code.

A run started by ``MBIST_CTRL`` needs ``core_clk`` and ``port_clk`` running,
``rst_n`` high and both test pins low, because the engine takes the macros
only after the port domain has taken the link down (Section 8.2). With
``port_clk`` stopped the run waits and ``MBIST_STATUS`` reads RUNNING.

13 Targets
==========

The targets, the figure derived in this specification and the figure measured
are listed below, each measurement with the run or check that made it. The
bench figures are from the locked bench of release 1.1, and run K is release
1.2, built in a fresh clone (``runs/release_1_2.rst``).

==============  =============================  =============================  ==============================================
Target          Limit                          Derived here                   Measured (run)
==============  =============================  =============================  ==============================================
Core clock      8.333 ns, slow corner, 5% OCV  SRAM path 1.36 ns before wire  +1.012 ns setup, +0.050 ns hold (fast), all
                at least +0.25 ns in 1.2       (4.5)                          modes, sign-off run K (release 1.1: +0.368)
Read latency    12 port cycles, target 10      9 (4.4)                        9, ``read_latency_port_cycles``
                                                                              (``+test=latency +seed=2``)
Hold-off        0 port cycles                  0 (4.3)                        0, ``holdoff_cycles``
                                                                              (``+test=stream +seed=1``)
MBIST run       6,000 core cycles              5,182, estimate (12.2)         5,148, ``mbist_core_cycles`` (``+test=mbist``)
Idle power      15% of full load, and in 1.2   0.84 mW, estimate (11.3)       0.831 of 13.538 mW (6.14%) on the routed chip,
                1.40 mW idle and 14.03 mW                                     run K (``scripts/idle_power``); release 1.1
                full load                                                     1.887 of 14.028 mW
Static IR drop  1.6% at MBIST power            0.73%, estimate (10.2)         0.41% VDD, 0.48% VSS (5.8 mV) at 31.7 mW,
                                                                              run L (signoff ir)
Scan            8 chains within 2%             782 or 783 flops each (12.1)   782 to 783 flops, 0.13%, 2 lockup latches, all
                                                                              8 shift clean on the final netlist, run K
Die             at most 2,380 um, Pad.dR       2,378.53 um (9.1)              2,378.53 x 2,378.53 um, ring DRC clean
                                                                              (``padring-drc``), sign-off placement
Size            about 30,000 instances         DEPTH 16, top of range (4.1)   26,778 cells at synthesis (26,301 in release
                                                                              1.1), 36,777 placed cells without fill, run K
==============  =============================  =============================  ==============================================
