.. ----------------------------------------------------------------------------
.. closure_signoff.rst : run F, the chip at its derived die and voter change
.. ----------------------------------------------------------------------------

==============================
Run F: closure at the new die
==============================

1 Changes
=========

Run F rebuilds the chip from the RTL with two changes to the design of run E (``runs/first_signoff.rst``,
Section 5), each a row of the VMC design review.

- Row L-1, the die outline. The seal-ring offset is now derived from the kit's views (VMC specification,
  Section 9.1): the seal ring's inner edge lies 36.4 um inside the die edge, and the bond pad's passivation
  opening 2.135 um inside its cell, so 59.265 um between the die edge and the bond pad cells keeps the 25 um of
  rule Pad.dR. The die went from 2,400 to 2,378.53 um a side. ``make padring-drc``, which now streams the kit's
  seal ring with the ring, found no marker of Pad.d, Pad.dR or the seal-ring rules (1,025 s). The core keeps its
  derivation and snaps to 1,719.84 x 1,716.12 um, one site wider than before.
- Row L-2, the voter's rejoin rule. A failed copy whose own ``RESYNC_X`` arrives after the voted one now owes the
  positions voted in between (VMC specification, Section 6.2, rule 6). The changed rule was reviewed (design
  review, Section 2). The review moved the time limit's reference to the voted position's earliest stamp (RV-2),
  and the rejoin test found that the voter's clock gate stopped that limit while the ports were idle (RV-14),
  which was fixed before this run.

The RTL of commit d825ad3 holds both voter changes. The flow, its settings and the constraints are run E's, apart
from the die offset, two pad-order checks that now allow the die's off-grid half (``flow/floorplan.tcl``) and
the repeated block of ``flow/cts.tcl`` made into one procedure.

2 Run
=====

A fresh clone was placed beside the project's checkout, so that its ``../shared/lock`` is the lock, with its
``build/`` linked to an empty folder under /var/cache. The flow ran there at commit d825ad3::

   make picture-final FLOW_THREADS=8 THREADS=8

and took 79 minutes. ``make views`` then built the hand-off views from its final database, whose LEF and
timing models were committed (5f4dd1d), and in the same clone at that commit::

   make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record

reran synthesis (its input list had changed in ``design.json`` only, and the database came out the same byte
for byte), found every later stage up to date, ran ``signoff run signoff/vmc_chip.toml --record`` and then the
project's own scripts. The stage times are listed below against run E's.

==================  =======  =======
Stage               Run E s  Run F s
==================  =======  =======
Global placement    230      542
Clock trees         352      416
Global route        158      202
Detailed route      1,843    1,165
ECO round 1         1,406    1,660
ECO round 2         655      536
Final and GDS       637      561
==================  =======  =======

Run F's global placement and ECO rounds ran beside other work on the machine (the rejoin testbench, CI on
a clean clone), so its times are not a like-for-like comparison. The ECO rounds ended at +0.79 ns setup and
+0.05 ns hold in the flow's own timing, with no failing endpoint.

3 Results
=========

RESULTS_PLACEHOLDER

4 Worst paths
=============

The five worst setup paths at the slow corner and hold paths at the fast corner of each mode are listed below,
as ``scripts/worst_paths.py`` takes them from sign-off's ``setup.rpt`` and ``hold.rpt``. Each line gives the
slack and the tool's path group, start point and end point. Only the tool's five worst paths of each path group
are in those reports, and the list is the worst five over the groups.

WORST_PLACEHOLDER

The setup paths of every mode but shift end in the scrubber's repeat counter and log, 0.25 ns worse than run
E's worst path in the same unit. The hold paths are the port domain's receive to alignment buffer paths, as in
run E.

5 The ECO's limit line
======================

Both ECO rounds end with ``eco: 32 slew and 32 load limits missed``. ``scripts/limit_report.tcl`` lists the
misses of the last round's database with its own extraction::

   env VMC_BUILD=build/flow VMC_SDC=constraints/flow.sdc VMC_STAGE=5_4_eco \
       openroad -no_init -no_splash -exit scripts/limit_report.tcl

All 64 lie on the ``pad`` pins of the 32 output pads (``pX_rsp_data``, ``pX_rsp_frame``, ``pX_rdy``, ``tdo``
and ``err_irq``), with the same figures on each::

   pad_err_irq/pad                         1.20    3.75   -2.55 (VIOLATED)
   pad_err_irq/pad                         2.10   10.00   -7.90 (VIOLATED)

The 10 pF board load of the VMC specification lies beyond the output pads' own Liberty limits of 2.1 pF and
1.2 ns, but inside their delay tables (up to 15 pF). Sign-off's ``electrical`` check accepts these pins because
``signoff/vmc_chip.toml`` lists them under ``[[timing.macro_pin]]`` with that reason, and it judges the pad
delay into 10 pF through the port budgets. The flow leaves them alone, because no buffer inside the chip
changes the pad's load. Run E's ECO line counted the same 64 pins.

6 Own scripts
=============

OWN_PLACEHOLDER

7 Not run or open
=================

OPEN_PLACEHOLDER
