Runs
====

Each row is a run of the flow with the files of the named commit. Runs 01, 02, 07 to 15, 17, 19, 20 and 23 to 28 started from a clean checkout; the records of the others say how they were built. Timing is setup at SS with 5% OCV; hold is at FF. A record beside this file gives the paths, the diagnosis and what followed for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - 5fbd4e2
     - synthesis
     - -75.6 (synthesis estimate)
     - -1,224.5
     - not run
     - not run
     - not run
     - 55,440 cells, 8,129 um2 (2 units); 59,961 cells (3 units)
     - ``01_first_synthesis.rst``
   * - 02
     - 0fc24e7
     - placement
     - +1.3 (lclk), +134.1 (fclk)
     - 0
     - not run
     - estimate only, tightest 127%
     - not run
     - die 224.21 x 140.13 um, 53% placed
     - ``02_first_placement.rst``
   * - 03
     - f83f58d, back end 1f080cc
     - routed, GDS
     - +23.2 (func); -1,677.8 on the scan ports (shift, capture)
     - 0 (func)
     - +3.1
     - 0
     - 0 router, 98 V1.S.3 at sign-off
     - 16,096 um2 placed, 54%
     - ``03_first_routed_layout.rst``
   * - 04
     - 2a271ab, constraints of 86ea430 for the timing checks
     - routed, GDS
     - +36.1 (func, sign-off)
     - 0
     - +6.1
     - 0
     - 0 router, 99 V1.S.3 at sign-off; IR 5.96% fed at the edges
     - 53.2% of the core
     - ``04_edge_feed.rst``
   * - 05
     - seven grids between 86ea430 and 32bf5c4
     - global route; D and E routed
     - E: +35.6 (flow)
     - 0
     - E: +2.9 (flow)
     - A to C, F, G: 1 to 3; D, E: 0
     - D: 0 router, no V1.S.3 marker
     - same placement
     - ``05_grid_trials.rst``
   * - 06
     - b64cd3d
     - routed, GDS, whole sign-off run (FAIL on crossings, exceptions and two stale pending rows)
     - +42.1 (sign-off, every mode)
     - 0
     - +6.6
     - 0
     - 0 router, 0 deck markers (69 of 345 windows); IR 2.42%
     - 53.2% of the core, 15,888 um2 with macros
     - ``06_signoff.rst``
   * - 07
     - 71638d6, clean checkout, ``make signoff``
     - routed, GDS, whole sign-off run: SIGNOFF PASS, own checks pass
     - +42.1 (sign-off, every mode)
     - 0
     - +6.6
     - 0
     - 0 router, 0 deck markers (69 of 345 windows); IR 2.42%
     - layout identical to run 06
     - ``07_clean_signoff.rst``
   * - 08
     - b8d2109, clean checkout, ``make signoff``
     - routed, GDS, whole sign-off run: FAIL on record alone (the new outline moved the areas), own checks pass
     - +35.1 (sign-off, every mode)
     - 0
     - +10.4
     - 0 (1 at the first route after the trees)
     - 0 router, 0 deck markers (62 of 308 windows); IR 2.01%
     - die 218.21 x 136.35 um, 29,753 um2; 56.49% of the core
     - ``08_outline.rst``
   * - 09
     - 2d2463a, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - routed, GDS, whole sign-off run: SIGNOFF PASS, own checks and hand-off views pass
     - +35.1 (sign-off, every mode)
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck markers (62 of 308 windows); IR 2.01%
     - layout identical to run 08
     - ``09_record.rst``
   * - 10
     - 6e5401c, clean checkout, ``make signoff``
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS with the committed views rebuilt, own checks pass
     - +35.1 (sign-off, every mode)
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck markers (62 of 308 windows); IR 2.01%
     - layout identical to run 08
     - ``10_release.rst``
   * - 11
     - 6e5401c, clean checkout, ``make release``
     - routed, GDS, views, ``signoff run --release``: SIGNOFF PASS with nothing open
     - +35.1 (sign-off, every mode)
     - 0
     - +10.4
     - 0
     - 0 router, 0 deck markers (62 of 308 windows); IR 2.01%
     - layout identical to run 08
     - ``10_release.rst``
   * - 12
     - 7e66f5a, clean checkout, ``make signoff`` (release 1.0 and the ECO of release 1.1)
     - release 1.0 as in run 10, SIGNOFF PASS; the ECO to GDS and views, SIGNOFF PASS (``weft_tc_eco``), figures recorded
     - +20.9 (ECO, sign-off, every mode)
     - 0
     - +10.6 (ECO)
     - 0
     - 0 router, 0 deck markers; IR 2.04%
     - ECO: 1,486 cells added, 334 removed, 56.96% routed; release 1.0 identical to run 08
     - ``12_eco.rst``
   * - 13
     - f92e3ad, clean checkouts, ``make release`` beside ``make signoff``
     - release 1.0 ``--release``: SIGNOFF PASS; release 1.1 ``--release`` killed for want of memory (four sign-off runs at once), run again alone and cut off by the machine's shutdown; ``make signoff`` stopped before its own checks
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``14_release_1_1.rst``
   * - 14
     - 88cf0e4, clean checkout, ``make signoff``
     - both releases to GDS and views, SIGNOFF PASS on both, every own check of both layouts passes; its ``make release`` cut off by the shutdown; logs lost with the machine
     - +20.9 (ECO, every mode)
     - 0
     - +10.6 (ECO)
     - 0
     - 0 router, 0 deck markers
     - both layouts identical to run 12
     - ``14_release_1_1.rst``
   * - 15
     - e5cf23d, clean checkout, ``make signoff`` then ``make release``
     - both releases to GDS and views; ``make signoff``: SIGNOFF PASS on both (the lock check not applicable, no locked limits beside the checkout), every own check of both layouts passes; ``make release``: ``--release`` SIGNOFF PASS on both, lock check passing
     - +20.9 (ECO, every mode); +35.1 (release 1.0)
     - 0
     - +10.6 (ECO); +10.4 (release 1.0)
     - 0
     - 0 router, 0 deck markers; IR 2.04%
     - both layouts identical to run 12
     - ``14_release_1_1.rst``
   * - 16
     - 489b80d, own folder
     - revision 2 merged, no gate, release 1.1's flow to GDS; ``--only power``: 105.81 mW, cells 24.58 mW
     - +31.0 (flow's own timing, every mode)
     - 0
     - +11.5
     - 0
     - not run
     - die 218.54 x 136.35 um, 56.18% routed
     - ``16_release_2_0.rst``
   * - 17
     - e5cf23d, ``make rebuild-release``
     - release 1.0 and 1.1 rebuilt to GDS and views; both sign-off runs pass every check but the lock check, whose locked testbench is now revision 2's (29 and 30 passed; release 1.1's run, killed once for memory, run again alone); every own check of both layouts passes
     - +20.9 (release 1.1); +35.1 (release 1.0)
     - 0
     - +10.6 (release 1.1); +10.4 (release 1.0)
     - 0
     - 0 router, 0 deck markers; IR 2.04%
     - layouts of run 15
     - ``16_release_2_0.rst``
   * - 18
     - 295e21b with the flow of 03b720b, uncommitted
     - release 2.0 on release 1.0's die, routed to GDS
     - +23.4 (flow's own timing)
     - 0
     - -60.2 (capture, key SRAMs)
     - 0
     - not run
     - 54.64% of release 1.0's core, below the floorplan check's bound
     - ``16_release_2_0.rst``
   * - 19
     - daeb63f, clean checkout, ``make signoff`` with ``--record``
     - release 2.0 to GDS and views; SIGNOFF FAIL on the exceptions check alone (28 passed), every own check but the views' model comparison in shift passes; 31.06 mW, cells 9.93 mW
     - +35.9 (every mode)
     - 0
     - +13.9 (shift, capture); +14.2 (func)
     - 0
     - 0 router, 0 deck markers; IR 0.87%
     - die 214.70 x 134.19 um, 56.41% routed
     - ``16_release_2_0.rst``
   * - 20
     - 0de8a98, clean checkout, ``make signoff`` with ``--record``
     - the same layout and views; every own check passes; the sign-off run stopped by the landing after 21 passed checks, none failed, before its verdict
     - as run 19
     - 0
     - as run 19
     - 0
     - not reached
     - the same layout as run 19
     - ``16_release_2_0.rst``
   * - 21
     - 65afd82 with the clock-tree work of 2cf99d5, working tree
     - global route; stopped at the flow's gate before detailed routing
     - -89.3 (HEC halves of the packer, a chain of 20 XOR cells)
     - not read
     - +14.6
     - 0
     - not reached
     - die 214.54 x 133.92 um
     - ``21_release_2_1.rst``
   * - 22
     - b9ed9a0 with the flow of 2cf99d5, working tree
     - routed, GDS, views; sign-off slack, electrical and clock checks pass
     - +30.6 flow's own; +38.75 sign-off (every mode)
     - 0
     - +4.5 (shift, capture), +6.1 (func) flow's own; +6.4 and +8.2 sign-off
     - 0
     - 0 router
     - 56.05% routed
     - ``21_release_2_1.rst``
   * - 23
     - ec30f28, clean checkout, ``make signoff`` with ``--record``
     - release 2.1 to GDS and views; SIGNOFF FAIL on the IR check alone (28 passed), whose feed points were release 2.0's; own checks: 4 failed (feed points, the routed gating check's script, views, pulse count with delays); 31.22 mW, cells 10.09 mW
     - +38.75 (every mode)
     - 0
     - +6.4 (shift, capture); +8.2 (func)
     - 0
     - 0 router, 0 deck markers; IR not judged
     - the same layout as run 22
     - ``21_release_2_1.rst``
   * - 24
     - fcc46ce, clean checkout, ``make signoff`` with ``--record``
     - release 2.1 to GDS and views; SIGNOFF PASS; its figures recorded in ``runs/signoff.csv``
     - as run 23
     - 0
     - as run 23
     - 0
     - IR 0.79% (VDD), 0.84% (VSS) in the IR check alone on the same layout
     - the same layout as run 22
     - ``21_release_2_1.rst``
   * - 25
     - 08f4c32, clean checkout, ``make release``
     - release 2.1 to GDS and views; SIGNOFF PASS with ``--release`` (30 checks passed, record held); own checks: 2 failed (pulse count with delays, views), both listed
     - +38.75
     - 0
     - +6.4
     - 0
     - 0 router, 0 deck markers; IR 0.79% (VDD), 0.84% (VSS)
     - the same layout as run 22
     - ``21_release_2_1.rst``
   * - 26
     - 0ce1091, clean checkout, ``make signoff``
     - release 2.1 to GDS and views again on a new machine; SIGNOFF PASS (30 checks, record held); own checks: 2 failed (pulse count with delays, views), so the target exited 2
     - +38.75
     - 0
     - +6.4
     - 0
     - 0 router, 0 deck markers; IR 0.79% (VDD), 0.84% (VSS)
     - the same layout as run 22
     - ``26_test_entry.rst``
   * - 27
     - ee565d1, clean checkout, ``make signoff`` with ``--record``
     - release 2.2 (``test_mode`` at the west end of the south pins) to GDS and views; SIGNOFF PASS (29 checks); own checks: 16 passed, 0 failed; its figures recorded in ``runs/signoff.csv``; 30.85 mW, cells 9.72 mW
     - +39.00 (every mode)
     - 0
     - +8.5 (every mode)
     - 0
     - 0 router, 0 deck markers; IR 0.84% (VDD), 0.74% (VSS)
     - die 214.54 x 133.92 um, 56.18% of the core; 52,787 logic cells
     - ``26_test_entry.rst``
   * - 28
     - 7d3e3a1, clean checkout, ``make release``
     - release 2.2 to GDS and views; SIGNOFF PASS with ``--release`` (30 checks passed, record held)
     - +39.00
     - 0
     - +8.5
     - 0
     - 0 router, 0 deck markers; IR 0.84% (VDD), 0.74% (VSS)
     - the same layout as run 27
     - ``26_test_entry.rst``

The RTL of release 1.0 was frozen at commit 36604cc, which every run from 03 to 15 used; the ECO of runs 12 to 15 applied its ``eco/rtl.patch`` to a copy of it. Release 2.0 changed the RTL for the power report's reason (run 16): revision 2 merged in 489b80d and the clock gates in 295e21b, which runs 18 to 20 used. A later RTL change needs a reason from a report, a review or a failing test, and starts a new run. Release 2.1 changed the RTL for the repairs of release 2.0's failing tests at a lane restart, overlapping resets, APB accesses that meet a reset and test mode (65afd82) and for run 21's setup miss (b9ed9a0), which runs 22 and 23 used.

The checks of the project's own scripts on bad inputs are in ``own_checks.rst``.
