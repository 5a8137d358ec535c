.. ----------------------------------------------------------------------------
.. own_check_faults.rst : the project's own checks on bad inputs
.. ----------------------------------------------------------------------------

========================
Own checks on bad inputs
========================

1 Checks and their bad inputs
=============================

Beside the sign-off command, ``make signoff`` runs seven checks written by the project. Each must be seen to fail
once on a bad input of the kind it exists to catch. The table below gives the bad input of each check and the
record that shows it.

======================  ======================================================  ======================
Check                   Bad input                                               Record
======================  ======================================================  ======================
idle_power              256 flops toggling on the free core clock               this record, and
                                                                                runs/idle_power.rst for
                                                                                three earlier ones
cdc_jitter_sim          ``--bad trst-late``                                     runs/cdc_jitter.rst
check_scan.tcl          one flop left off chain 5                               this record
scan_shift_sim          an inverter inside chain 2                              this record
check_floorplan.tcl     pad_pa_req_frame and pad_pb_req_frame swapped, a bond   this record
                        pad 1 um nearer the die edge, the die of run E
check_routing_layers    40 um of a core net on TopMetal1                        this record
xprop_sim               the port link state register without reset              this record
======================  ======================================================  ======================

The jitter bench had been shown before and was not run again. ``make test`` runs its bad input in CI. The idle
power record names three earlier bad inputs but no file or command that makes them, so a new one was planted
that can be repeated from the repository. The cut-chain test in ``tests/scan/`` had no recorded run; it is given in Section 3.

2 Planted faults
================

Each new fault is made by a file under ``tests/faults/``, listed in the table below. The layout faults are
OpenROAD scripts that read a database, damage it and write the result to the file that ``FAULT_DB`` names::

   env FAULT_DB=OUT.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb \
       -exit tests/faults/unchain_flop.tcl

=============================  =================================================================================
File                           What it plants
=============================  =================================================================================
unchain_flop.tcl               A flop of chain 5 is left out. The next flop's SCD moves to the net before it,
                               and its own SCD goes to a new tie-low cell
invert_chain.tcl               An ``sg13g2_inv_1`` in front of the SCD pin of a flop of chain 2
swap_pads.tcl                  pad_pa_req_frame (west side) and pad_pb_req_frame (north side) exchange places
                               and orientations
bond_pad_edge.tcl              The first bond pad moves 1 um towards its nearest die edge
route_top_metal.tcl            The first core net whose route reaches Metal5 gets a TopVia1 and a 40 um
                               TopMetal1 segment
port_link_no_reset.patch       ``state`` in ``rtl/port_link.sv`` moves to a process of its own without reset
idle_toggle.tcl                256 divide-by-two flops on the core clock pad's net, ahead of the root gate, so
                               that they run while the chip is idle and leave the function as it is
chain_walk.tcl                 Chain walk shared by the two chain faults
=============================  =================================================================================

Each chain fault walks its chain from the scan-in pad and takes the first flop after the 400th element that is
wired straight to both neighbours, which keeps it valid after a new stitching. On run E's database they hit ``u_core/u_port/u_align_c/g_entry[11].data[16]`` and ``u_core/u_port/u_align_a/valid_flag[9]``, and the
layer fault hit ``u_core/_000_``.

3 Runs
======

The layout checks ran on run E's ``6_final.odb`` (sha256 ``ec22e745...``, the same file as in this checkout's
``build/flow``), with the damaged copies in a work folder outside the checkout. Every check script ran as
committed, the Tcl checks with one OpenROAD thread. The table below gives each check on the clean input and on the bad one.

======================  =====================================  =====================================
Check                   Clean                                  With the fault
======================  =====================================  =====================================
check_scan.tcl          0 misses, 8 chains of 779 to 780       1 miss, chain 5 holds 778 flops
                        flops
scan_shift_sim          8 passed, 0 failed                     7 passed, 1 failed (chain 2)
check_floorplan.tcl     every item met                         1 item missed (pad sides)
check_routing_layers    35478 nets, none above Metal5          1 of 35478 nets above Metal5
idle_power              13.18% (runs/idle_power.rst, F1)       32.35%, 5.7305 of 17.7118 mW
xprop_sim, RTL          8 passed, 0 failed                     8 passed, 0 failed (not caught)
xprop_sim, netlist      8 passed, 0 failed                     1 passed, 7 failed
======================  =====================================  =====================================

The layout checks failed with these lines::

   FAIL  every flop is on a chain (1 of 6236 are not)
         off the chains: u_core/u_port/u_align_c/g_entry\[11\].data\[16\]$_DFF_P_
   check_scan: 1 misses

   chain 2   780 shift cycles  128 of 128 bits wrong  FAIL
   scan_shift_sim: FAIL (7 passed, 1 failed)

   FAIL  86 pads, 2 on a wrong side: pad_pa_req_frame on the north side, wants west, pad_pb_req_frame on the
   west side, wants north
   floorplan check: 1 items missed

   FAIL  1 of 35478 routed nets have wires above Metal5: u_core/_000_ on TopMetal1

The floorplan check's die and bond-pad items were added with the new outline (VMC specification, Section 9.1).
On run E's 2,400 um database the die item failed, and with one bond pad of the new floorplan (commit 1e56174,
``2_1_floorplan.odb``) moved by ``bond_pad_edge.tcl`` the bond-pad item failed::

   FAIL  die 2400.000 x 2400.000 um, derived 2378.530 um a side
   FAIL  86 bond pads, openings 24.000 um from the seal ring at the nearest (Pad.dR 25.0)

CI on commit 116ed81 then failed the floorplan check's free-branch item on the new outline (``56 cells, 9
outside the 120 x 60 um block above pad_core_clk``). The first cell of each row lay 0.305 um left of the block,
because the flow starts each row on the site grid at or left of the block's edge, and at 2,378.53 um that edge
(1,129.265 um) lies off the grid. The check now snaps the edge the same way, and passes on that database.

The idle fault ran the committed ``scripts/idle_power`` on run E's database with the flops added and run E's
SPEF (709 s), which ended with::

   idle_mw   5.7305
   full_mw   17.7118
   ratio_pct 32.35
   limit_pct 15
   idle_power: FAIL

The reset fault was applied to a copy of the committed RTL and judged with ``--files`` on that copy, first with
``--netlist none``. The netlist half needs a netlist of the patched RTL, which ``make synth`` made in 51 s into a
folder of its own (``FLOW_BUILD=... VMC_FILE_LIST=...``). The clean netlist was run E's ``1_synth.odb``::

   scripts/xprop_sim --files RTL_COPY/files.f --netlist SYNTH/1_synth.odb

   == netlist
      FAIL  pa_rdy        X or Z 852 times, first at 341.3 ns
      FAIL  pa_rsp_frame  X or Z 832 times, first at 391.3 ns
      FAIL  err_irq       X or Z 824 times, first at 406.5 ns
   xprop_sim: netlist FAIL (1 passed, 7 failed)

The resets are released at 193.6 ns. The three ready pins, the three frame pins and err_irq fail, and only tdo
stays known.

The committed cut-chain test, run on run E's ``3_1_global.odb`` from an export of the committed tree, passed::

   cut_chain: scan input u_core/u_port/u_align_a/g_entry\[10\].data\[11\]$_DFF_P_/SCD opened
   PASS  check_scan rejects the cut chain:
         FAIL  chains balanced: 399 to 780 flops, 95.49% apart (limit 2%)
         FAIL  every flop is on a chain (380 of 6236 are not)
   PASS  scan_shift_sim rejects the cut chain:
         chain 3   779 shift cycles  128 of 128 bits wrong  FAIL
   2 passed, 0 failed

4 The reset fault in the RTL simulation
=======================================

The RTL half of ``xprop_sim`` does not catch the state register without reset. The ready pins came up known,
8 port cycles after ``rst_n`` instead of 10. Slang and Yosys turn the state ``case`` into a ``$pmux``, and
``write_verilog`` prints it as a ``casez`` function. An unknown select matches no item there, so the function
returns its default, ``DRAIN``, and the unknown state becomes known at the first port clock in reset. The
script's remark that an unknown select merges both inputs holds for the two-input multiplexers, not for these
functions.

With ``pmuxtree`` after ``bwmuxmap`` the functions become two-input multiplexers. In a trial copy of the
script the RTL half then failed the patched RTL (``pa_rdy`` X or Z 877 times, first at 266.2 ns) and still passed
the committed RTL, and the change was then made in ``scripts/xprop_sim``. With the changed script, on the RTL of
commit 1e56174 and on a patched copy of it, ``--netlist none`` gave::

   clean:    xprop_sim: rtl PASS, 8 passed, 0 failed
   patched:  xprop_sim: rtl FAIL (1 passed, 7 failed)

5 Sign-off entries
==================

Seven ``[[fault]]`` entries are entered for ``signoff/vmc_chip.toml``, each with a ``command`` and its ``says``
text, as listed below. The six layout entries damage the copy's ``build/flow/6_final.odb`` in place, run the
check on it and carry ``release = true`` and ``needs = ["build/flow/6_final.odb"]``. The list is needed because
a copy of this project leaves out the built files over 1 MB that the run neither reads nor names. The reset entry applies the patch,
runs the RTL half of ``xprop_sim`` on it. It was first drafted to synthesize the patched RTL and run the
netlist half, since the RTL half missed the fault before ``pmuxtree`` was added (Section 4).

======================  ======================  ==================================================  =========
Entry                   Check                   Says                                                Release
======================  ======================  ==================================================  =========
unchained_flop          check_scan.tcl          ``FAIL  every flop is on a chain``                  yes
inverted_chain          scan_shift_sim          ``scan_shift_sim: FAIL (7 passed, 1 failed)``       yes
swapped_pads            check_floorplan.tcl     ``FAIL  86 pads, 2 on a wrong side``                yes
top_metal_wire          check_routing_layers    ``routed nets have wires above Metal5``             yes
unreset_link_state      xprop_sim               ``xprop_sim: rtl FAIL``                             no
idle_toggle             idle_power              ``idle_power: FAIL``                                yes
bond_pad_edge           check_floorplan.tcl     ``FAIL  86 bond pads``                              yes
======================  ======================  ==================================================  =========

They were tried in a scratch configuration, a copy of ``signoff/vmc_chip.toml`` with the entries appended, run
from the repository's root. ``--release`` cannot be combined with ``--only`` (``SIGNOFF ERROR: a release runs
every check: drop --only``). Without it, ``--only faults -j 4`` planted only the reset entry::

   PASS  faults       1 of 1 items passed, 160 s
           note: 4 faults are planted only at a release

A second scratch configuration without the ``release = true`` lines planted all five, and each clean copy passed
its command first::

   PASS  faults       5 of 5 items passed, 178 s
   swapped_pads: the command exited with 1 and printed 'FAIL  86 pads, 2 on a wrong side'
   top_metal_wire: the command exited with 1 and printed 'routed nets have wires above Metal5'
   unchained_flop: the command exited with 1 and printed 'FAIL  every flop is on a chain'
   inverted_chain: the command exited with 1 and printed 'scan_shift_sim: FAIL (7 passed, 1 failed)'
   unreset_link_state: the command exited with 1 and printed 'xprop_sim: netlist FAIL'

With the reset entry changed to the RTL half and ``pmuxtree`` in the script, ``signoff run
signoff/vmc_chip.toml --only faults -j 4`` on commit 1e56174 with these files planted it again::

   PASS  faults       1 of 1 items passed, 9 s
           note: 4 faults are planted only at a release

The release run of run G (``runs/release_1_0.rst``) planted all seven entries, the six layout ones with
``release = true`` among them, on run G's final database, and saw each caught::

   PASS  faults       7 of 7 items passed, 2328 s

6 Not checked
=============

- The jitter bench was not run again here, and it has no entry. Its bad input is an option of the bench, which
  passes when it sees the failure, so it has no clean command to compare with. CI runs it.
- The scratch runs copied the working tree, which held uncommitted edits to ``rtl/voter.sv``, ``flow/`` and
  ``signoff/`` that are not part of this record. The clean runs of every entry passed with them. The runs of
  Section 3 used the committed RTL and check scripts.
- Before ``pmuxtree`` was added, the RTL half of ``xprop_sim`` did not see an unknown state behind a ``case``
  (Section 4).
