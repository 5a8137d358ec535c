.. ----------------------------------------------------------------------------
.. cdc_jitter.rst : the bench with late-resolving synchronizers
.. ----------------------------------------------------------------------------

==================================
Clock-crossing jitter on the bench
==================================

1 What the check does
=====================

``scripts/cdc_jitter_sim`` builds the RTL and the bench of ``design.json`` with
Verilator, as sign-off's bench does, but with ``tests/cdc/sync_jitter.sv`` in
place of ``rtl/sync_bit.sv`` and ``rtl/reset_sync.sv``, with the kit's pads
modelled in ``tests/cdc/cell_models.sv`` and its clock gate in
``scripts/power/clock_gates.sv``. When a
synchronizer's input changed less than 8 ns before a clock edge, its first stage
takes the value from before that change one time in two, so the change arrives
one destination cycle late, as metastability can make it on silicon. Each of
the 38 synchronizers draws on its own. The reset synchronizers' first stages may
likewise miss the first edge after a release that came within the window.

The 8 ns window is wider than a flop's aperture so that late resolutions are
frequent: the bench's clocks keep a nearly fixed phase to each other (port_clk
25 ns against three core periods of 8.333 ns, TCK 50 ns), so a narrow window
would catch a crossing at every edge or at none. It stays under the core period,
so only the changes of the latest source edge can be late; values mixed from
several source edges, which silicon cannot produce, do not occur.

Every run of ``tb/plusargs.txt`` is run three times, round k with the bench seed
raised by 1000 k and with a simulator seed of its own. The check passes when
every run prints ``BENCH PASS`` and every run has late resolutions. It also
names the synchronizers that never resolved late, which the runs did not test.
``make cdc-jitter`` runs it and its bad input; ``make test`` (CI) runs both.

2 Runs
======

All runs below were made on 2026-12-20 on the RTL of the freeze (commit 2991602,
unchanged since), with the script as committed with this record.

=================================================  ========================================================
Command                                            Result
=================================================  ========================================================
``scripts/cdc_jitter_sim``                         36 runs, all ``BENCH PASS``; 24,238 input changes inside
                                                   the window, 11,968 late resolutions; PASS
``scripts/cdc_jitter_sim --rounds 1``              12 runs, the bad input failed 1, ``+test=resets``
``--bad trst-late``                                with ``+seed=8``: IDCODE in the first scan after
                                                   ``trst_n`` read ``ffffffff``; PASS (the bad input is seen)
the same with ``--no-jitter``                      12 runs, all pass: a zero-delay simulation does not see
                                                   the bad input
``--probe link-hold``, three rounds                36 runs, none failed
``--probe binary-fifo``, three rounds              36 runs, none failed
=================================================  ========================================================

The bad input moves the bench's release of ``trst_n`` to 1 ns before a TCK
rising edge. The TAP reset synchronizer may then hold the controller one clock
longer, and the driver's three TMS-low clocks after the release end in
Test-Logic-Reset instead of Run-Test/Idle. The chip is not at fault there: the
TAP stays in Test-Logic-Reset, as IEEE 1149.1 allows; the bench driver relies on
releasing ``trst_n`` half a TCK period ahead of a rising edge, as a tester does.

2.1 The bad input with release 1.3's bench
------------------------------------------

In the runs above the bad input was drawn like every other crossing: each
release inside the window resolved late one time in two. Only one release of
the whole run list is followed by a scan that a held controller breaks (the
``trst_n`` in the middle of a scan in ``+test=resets``); after the others the
driver's next clocks bring the controller to Run-Test/Idle anyway. The verdict
therefore rested on one draw. With release 1.3's bench (commit cde3e8f) the
draw came out early there, and CI of commit 4e068ba failed on
``cdc_jitter_sim: FAIL, the bad input trst-late passed every run``: 10 of the 12
runs had a late release of ``u_core.u_tap_reset``, none of them at that scan.

The bad input now jitters the TAP reset synchronizer alone and resolves every
release inside the window late (``+cdc_jitter_only=u_tap_reset
+cdc_jitter_always=1``, ``tests/cdc/sync_jitter.sv``). On 2026-12-22, at
commit 4e068ba's RTL and bench, ``scripts/cdc_jitter_sim --rounds 1 --bad
trst-late`` then failed ``+test=resets +seed=8`` with ``IDCODE in the first
scan after trst_n is ffffffff, expected 40564001`` and passed as a check
(``u_core.u_tap_reset``: 16 releases inside the window over the 12 runs, all
late). The bench's own releases lie outside the window: over the 36 runs of
``scripts/cdc_jitter_sim`` in that CI run ``u_core.u_tap_reset`` saw no release
inside it, so the forced resolution can only act on the moved release. A run
that stops without its ``CDC_JITTER`` lines now fails the script in every
mode, and a run without a late resolution no longer counts as a failure of the
bad input.

3 Findings
==========

- No bench run failed with late-resolving synchronizers: the request and
  response FIFOs, the link handshake (``link_down``, ``link_ack``,
  ``core_alive``, ``mbist_active``), the MBIST start and the TAP status
  crossings, the event wake toggle and the core reset release all tolerate one
  cycle of extra latency in any combination the runs drew.
- The link handshake carries more margin than the specification's argument
  (Section 8.2) asks for. The ``link-hold`` probe lets ``link_down`` fall at the
  port edge that zeroes the port's pointers, two port cycles early; no run
  failed, since the core opens the link only a cycle after it sees
  ``link_down`` fall (``link_ack``), which covers one late pointer bit.
- The ``binary-fifo`` probe passed too: with single-step pointers, one read or
  write a cycle and a view that is wrong for one cycle at most, a mixed binary
  pointer lets through only an access that was already allowed. The Gray
  pointers are kept; the probe shows only that this check cannot tell them
  from binary ones.
- A first version of the model counted the release of a synchronizer's own
  reset as a change of its input. That release is timed on the synchronizer's
  own clock (it comes from a reset synchronizer) and cannot go metastable; the
  model made the MBIST start toggle give a false pulse after a core reset
  (``+test=scrub +seed=5``) and was corrected before any result above.

4 Limits
========

- 16 of the 38 synchronizers never resolved late in the three rounds, so this
  check does not test them: the 12 event synchronizers ``g_event[*]`` other
  than ``g_event[5]`` (their clock runs only after the wake toggle has opened the
  event gate, by which time their inputs have settled), ``u_tap_core_sync`` and
  ``u_tap_port_sync`` (their TCK-domain inputs change at a fixed phase more than
  8 ns ahead of a port edge), and the ``u_port_reset`` and ``u_tap_reset``
  releases (the bench releases ``rst_n`` and ``trst_n`` outside the window).
- The model delays a change by one cycle; it does not model a first stage that
  is still unresolved when the second samples it (a failure of the
  synchronizer's MTBF, not of the logic around it), nor glitches.
- The runs use the bench's fixed clock periods; ``+test=latency +seed=2`` sweeps
  the phase between the port and core clocks, the other runs keep it fixed.
