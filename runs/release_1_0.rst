.. ----------------------------------------------------------------------------
.. release_1_0.rst : release 1.0 of vmc_chip
.. ----------------------------------------------------------------------------

=============
Release 1.0
=============

1 Release
=========

Release 1.0 is the chip of run G (``runs/closure_signoff.rst``, Section 3): commit 635f9ff of the flow and RTL,
built in a fresh clone beside the project's checkout, with the hand-off views of commit d0adbec. The release
was judged in that clone and on that database with the release bars::

   signoff run signoff/vmc_chip.toml --release -j 6 --out build/signoff/release

beside run G's ``make signoff``, whose own scripts ran on the same database.

The release run took 85 minutes beside run G's own sign-off run and ended with::

   SIGNOFF PASS vmc_chip: 32 passed; not applicable: frozen, levels

``lock`` compared the project with the lock (2 of 2), ``rebuilt`` held the committed LEF and timing models to
the ones just built (4 of 4), ``record`` held the main figures within 2% of runs/signoff.csv (22 of 22), and
``faults`` planted all seven of the project's faults, the six that need the routed database among them, and saw
each caught (7 of 7). ``frozen`` was not applicable, since the configuration freezes nothing, and ``levels``,
since the chip has no hardened block. The release's DRC ran the kit's main, wells, front-end and density decks
with no counted marker (3 of 3 items, 2,427 s) and noted that the kit's extra rules are not run at a release of
over 10,000 cells. Those extra decks ran in run G's own sign-off run (runs/closure_signoff.rst, Section 4).

2 Figures against the targets
=============================

The figures of the release run against the targets of the VMC specification, Section 13, are listed below.

==================================  ==================================  =============================================
Target                              Limit                               Release 1.0
==================================  ==================================  =============================================
Setup, slow corner, every mode      8.333 ns core clock, 5% OCV         +0.377 ns
Hold, fast corner, every mode       0                                   +0.052 ns
Read latency                        12 port cycles                      9 (``+test=latency +seed=2``)
Hold-off under streaming load       0                                   0 (``+test=stream +seed=1``)
MBIST run                           6,000 core cycles                   5,148 (``+test=mbist``), gatesim passes
Static IR drop                      1.6% at MBIST power                 0.53% (6.3 mV) at 32.3 mW
Idle power                          15% of full load                    13.45% (``scripts/idle_power``)
Scan chains                         8, within 2%                        782 to 783 flops, 0.13%
Die                                 at most 2,380 x 2,380 um            2,378.53 x 2,378.53 um (5,657,405 um2)
DRC, kit's main decks               no marker                           none counted
LVS                                 clean                               21 of 21 items
==================================  ==================================  =============================================

The release has 26,141 cells at synthesis, 36,055 placed cells without fill, 710,548 um2 of standard cells, and
2,352,780 um of signal wire.

3 Hand-off views
================

``make views`` built the views below from run G's final database into ``build/views/`` in 2.5 minutes, and
``make views-check`` read each back with the tool that uses it (``scripts/views/read_back.sh``). The abstract
LEF and the three timing models are committed under ``views/`` (d0adbec), and sign-off's ``rebuilt`` check
held them to the ones just built.

=====================================  ===========  ==================================================
View                                   Bytes        Contents
=====================================  ===========  ==================================================
``vmc_chip.gds``                       174,061,126  sign-off GDS with seal ring and fill
``vmc_chip.lef``                       398,166      abstract: pins and obstructions by layer
``vmc_chip_slow_1p08V_125C.lib``       55,200       timing model, functional mode, slow corner
``vmc_chip_typ_1p20V_25C.lib``         55,196       timing model, functional mode, typical corner
``vmc_chip_fast_1p32V_m40C.lib``       55,205       timing model, functional mode, fast corner
``vmc_chip.v``                         8,090,490    final netlist
``vmc_chip_pg.v``                      9,181,376    final netlist with supply connections, as LVS reads it
``vmc_chip_slow_1p08V_125C.spef``      40,331,557   wires at the slow corner, the flow's ECO extraction
``vmc_chip_fast_1p32V_m40C.spef``      40,331,557   wires at the fast corner, the flow's ECO extraction
``vmc_chip_func.sdc``                  506,671      functional mode as the final netlist reads it
``vmc_chip_shift.sdc``                 1,438,305    scan shift mode
``vmc_chip_capture.sdc``               507,025      scan capture mode
``vmc_chip_mbist.sdc``                 506,671      MBIST mode
``vmc_chip_jtag.sdc``                  506,671      TAP mode
``vmc_chip_pads.csv``                  8,381        the 86 pads with bond pad centres (doc/integration.rst)
=====================================  ===========  ==================================================

The two SPEF files hold the same nominal wires, because the flow's extraction rules have one corner. Sign-off
extracts with the same rules file and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
one (doc/integration.rst, Section 10).

``make views-check`` on them ended with ``views-check: 48 passed, 0 failed`` (80 s). OpenROAD read the LEF with
the kit's technology LEF, and OpenSTA read each timing model, both netlists, each SPEF and each mode's SDC. The
netlist with supply connections loads with 72,135 warnings, every one a supply pin that the kit's Liberty does
not list or the bond pad's empty timing view. Each SPEF leaves 70 drivers without wires, the 36 input and 32
output pad pins that join their bond pads without wires and two drivers with no load. Each written SDC gives the
same clocks and ``check_setup`` result as the mode's own SDC, one unconstrained endpoint in shift and capture (the
first stage of the ``core_alive`` synchronizer) included, and holds the mode's case settings. All 72 pins agree
between the LEF, the three timing models and the supply netlist, and the GDS holds the seal ring and fill. The
check was seen to fail on a deleted SDC and on truncated Liberty, SPEF, LEF, GDS, netlist and pad list files.

4 Not run or open
=================

- The timing models are written from the functional mode only, and list the four supplies as plain inputs.
- The SPEF views hold the flow's nominal wires. Sign-off scales their capacitance by 1.12 and 0.88 at the slow
  and fast corners (doc/integration.rst, Section 9).
- No BSDL file and no ATPG pattern set are part of the release. Scan is checked by shifting 128 random bits
  through each chain (``scripts/scan_shift_sim``).
- The open items of the README's status and of doc/integration.rst, Section 10, hold for this release, among
  them the three rejoin review findings left to the host software (RV-4, RV-7 and RV-8).
