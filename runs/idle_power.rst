==========
Idle power
==========

1 Method
========

``scripts/idle_power`` simulates the ``+test=idle`` and ``+test=stream +seed=1`` runs of the testbench on the
netlist of a database, dumps the activity of each run's window (100 us idle, 174.5 us streaming) and computes
standard-cell power at the typical corner in OpenROAD. Pads and SRAM macros are left out, and each run prints them
as excluded. The script was seen to fail on three bad inputs: activity with every clock gate forced open (202%
ratio), a scope that names nothing, and a missing activity file.

2 Runs
======

The table below gives every measurement so far.

=====  ==========  =============================================  ========  ========  ======  =====
Run    Commit      Netlist                                        Idle mW   Full mW   Ratio   Limit
=====  ==========  =============================================  ========  ========  ======  =====
I1     2754367     placed, ideal clocks                           1.073     5.147     20.8%   15%
I2     2754367     after the clock tree                           3.52      19.66     17.9%   15%
C1     2991602     after the clock tree, free cells spread        2.900     18.995    15.27%  15%
C2     2991602+    after the clock tree, free block at the pad    1.883     13.845    13.60%  15%
F1     96d6d44     routed chip of run C, extracted wires          1.818     13.800    13.18%  15%
=====  ==========  =============================================  ========  ========  ======  =====

3 First runs, I1 and I2
=======================

On the placed netlist the core's ungated branch (124 flip-flops and the root gate) took 0.654 mW of the 1.073 mW
at idle, and the port pin registers and frame detection 0.287 mW. After the clock tree the ungated core and port
clock buffers added 1.40 and 1.17 mW at idle.

4 Fewer free flops, C1
======================

Commit 2991602 put the upper bits of the scrub rate timer and of the interval prescaler behind gates that open on
the carry out of their low four bits, and the 13 voter-event synchronizers behind an event gate opened by one wake
synchronizer. The ungated core branch fell from 124 to 56 cells (0.307 mW), and the ratio to 15.27% (build
``build/flow``, ``4_1_cts.odb``).

The clock buffers of the free branches still took 2.24 of the 2.90 mW. A listing of the buffers' power with
``report_power -instances`` showed why::

   1.82e-05   3.27e-05   1.39e-09   5.09e-05 clkbuf_3_3_0_in_core_clk_regs
   1.78e-05   2.07e-05   1.39e-09   3.85e-05 clkbuf_1_1_1_in_core_clk

Every tree buffer was a ``sg13g2_buf_16``, with about 17.5 uW of internal power at 120 MHz before any load. The
52 free core registers lay over 465 x 790 um of the core, so their tree had three levels of H-tree, and its leaves
ended up to 320 um from their registers, where the flow then added 63 more buffers to hold the clock slew.

5 Free block and smaller buffers, C2
====================================

Two changes followed. The root gate and the 55 other cells on the free ``core_clk`` net are fixed in a 120 um wide
block of rows directly above the ``core_clk`` pad before global placement, and the tree builder uses
``sg13g2_buf_16`` only at its roots, with ``sg13g2_buf_8`` in the tree and ``sg13g2_buf_4`` at the clusters. In the
same flow (build ``build/flow_b``, ``4_1_cts.odb``) the ungated core clock buffers fell from 57 to 31 cells and
from 0.926 to 0.387 mW, and the ungated port clock buffers from 1.310 to 0.846 mW. The ratio is 13.60%::

  core ungated clock buffers           31    0.38682    0.38682
  port ungated clock buffers          162    0.84625    0.84625
  standard cells                    35317    1.88273   13.84458
  ratio_pct 13.60
  idle_power: PASS

Setup slack after the tree was +0.62 ns and hold +0.01 ns in the flow's own view, against +0.42 and +0.05 ns in C1.

6 Routed chip, F1
=================

On the routed chip of run C (``runs/first_signoff.rst``), with the parasitics that the flow extracted
(``6_final.spef``), the ratio is 13.18%. The port clock tree that runs while idle is now the largest term
(150 buffers, 0.783 mW), because the pin registers lie along three sides of the die::

  core ungated clock buffers           31    0.38614    0.38614
  port ungated clock buffers          150    0.78307    0.78307
  standard cells                   187883    1.81834   13.79966
  ratio_pct 13.18
  idle_power: PASS

The cell count includes the fill cells, which draw no power.
