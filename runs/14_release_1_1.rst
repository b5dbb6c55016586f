Release 1.1 signed off in full
==============================

Run 12 (``12_eco.rst``) built release 1.1 and ended in SIGNOFF PASS on both configurations, but not every own check of the ECO's layout had ended in it, one of them did not count, and the release run of the sign-off command had not been made. Runs 13 to 15 close these. The RTL, constraints, flow, ECO patches and ECO scripts are those of run 12 in every run below; only the make rules that run the own checks changed between run 12 and run 14.

Run 13: stopped
---------------

Run 13 started ``make signoff`` and ``make release`` of commit f92e3ad, each in a clean checkout of its own with an empty build folder and an empty home folder, side by side.

``make release`` built both releases and ran the release run (``signoff run --release``) on both configurations side by side. Release 1.0 ended in SIGNOFF PASS with 30 checks passed. Release 1.1's release run was killed by the kernel for want of memory: with run 13's ``make signoff`` beside it, four sign-off runs were going at once on 47 GB. It was then started again alone (``make eco-release``) on the same build, and had passed its checks up to the crossings check when the machine was shut down; it gave no verdict.

``make signoff`` of run 13 was stopped by hand before its own checks, because the fault below had been found in the meantime and would have made its ECO view check count for nothing. Since then at most three sign-off runs go at once on this machine.

The fault and its fix
---------------------

In run 12 the ECO's view check did not judge the ECO's layout. The check calls make again for the model comparison, and make passes none of the caller's ``-o`` options (which keep the ECO's routed stage and the finishing script old) to the make below it. That make found release 1.0's layout stages out of date in the ECO's folder and rebuilt release 1.0's flow there on the ECO's netlist, and the models were compared with that layout (``12_eco.rst``, Own checks).

Two commits fix it. In 4d42696 the release's layout stages, floorplan to finishing, stop with an error when they would run in the ECO's folder, and the ECO's own checks name their kept-old files in ``KEEP_OLD`` as well as in ``-o``. The guard was seen failing once with the finishing script marked new (``own_checks.rst``). In 88cf0e4 the view check's comparison make gets ``-o`` for each file in ``KEEP_OLD``.

Run 14: ``make signoff`` of 88cf0e4
-----------------------------------

Run 14 built commit 88cf0e4 with ``make signoff`` in a clean checkout with an empty build folder and an empty home folder. It passed end to end (exit 0, 8,503 s). Both configurations ended in SIGNOFF PASS: release 1.0 with 30 checks passed, and release 1.1 (``weft_tc_eco``) with 31, its record check passing 16 of 16 figures against those that run 12 recorded. Every own check passed on both layouts (``own checks: 0 failed`` and ``ECO own checks: 0 failed``). The ECO's view check compared 615 figures per corner in func and 882 in shift and capture, none differing, with no stage rebuilt in the ECO's folder. The unit tests on the patched copy passed (3,366), and release 1.0's expectations on it failed 26 tests, as they must. Run 14 then started ``make release`` on its build, which the machine's shutdown ended before a verdict.

The machine was then replaced, and run 14's build folder and logs went with it. What is written here of run 14 was read from its logs before the shutdown; none of those logs is kept. Run 15 repeats it on the new machine, and its reports are what this record quotes.

Run 15: ``make signoff`` and ``make release`` of e5cf23d
---------------------------------------------------------

Run 15 built commit e5cf23d, which differs from 88cf0e4 only in run records and documents, with ``make signoff`` and then ``make release`` in one clean checkout with an empty build folder and an empty home folder. On the new machine the specification's locked limits had not been put where the sign-off command looks for them beside a checkout, so both sign-off runs of ``make signoff`` gave the lock check as not applicable (``there is no ... lock, so nothing was compared``) and counted 29 and 30 passed checks where run 14 counted 30 and 31. The limits were then put in place, ``signoff run --only lock`` passed on both configurations of run 15's checkout (2 of 2 and 1 of 1 items), and the release run below checked them again.

The builds took 19 minutes (12:02 to 12:21), with a CI run beside them for the first 14. Release 1.0's back end rebuilt to the same layout as every run since run 08 (``final.def`` of the same content as run 14's). The ECO stage took 247 s, of which 132 s in the patch script, and its GDS 83 s; its ``final.def`` has the same content as run 14's, and every ECO report gives run 12's figures.

The two sign-off runs ran side by side from 12:21. Release 1.0 ended in SIGNOFF PASS at 14:06 after 6,301 s (29 passed; not applicable: lock, frozen, antenna, levels, faults), with the record check passing 16 of 16 figures. Release 1.1 ended in SIGNOFF PASS at 14:03 after 6,109 s:

::

    N/A   lock         [the command's reason, which names the folder it looked in, is left out here]
    PASS  rebuilt      10 of 10 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  placement    4 of 4 items passed, 224 s
    PASS  design       14 of 14 items passed, 224 s
    PASS  frozen       4 of 4 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  grid         7 of 7 items passed, 801 s
    PASS  equiv        6 of 6 items passed, 818 s
    PASS  crossings    17 of 17 items passed, 957 s
    PASS  bench        18 of 18 items passed, 1695 s
    PASS  coverage     3 of 3 items passed, 1885 s
    PASS  power        5 of 5 items passed, 2082 s
    PASS  parasitics   3 of 3 items passed, 2140 s
    PASS  electrical   19 of 19 items passed, 2140 s
    PASS  slack        72 of 72 items passed, 2147 s
    PASS  corners      14 of 14 items passed, 2147 s
    PASS  rtl          7 of 7 items passed, 2616 s
    PASS  routing      6 of 6 items passed, 2792 s
    PASS  ir           2 of 2 items passed, 3522 s
    PASS  macros       15 of 15 items passed, 4154 s
    PASS  gatesim      24 of 24 items passed, 4337 s
    PASS  drc          3 of 3 items passed, 4688 s
    PASS  mutants      2 of 2 items passed, 5027 s
    PASS  exceptions   3 of 3 items passed, 6103 s
    PASS  clocks       45 of 45 items passed, 6106 s
    PASS  sdc          32 of 32 items passed, 6109 s
    PASS  constrained  26 of 26 items passed, 6109 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weft_tc_eco: 30 passed; not applicable: lock, antenna, levels, faults

The record check held every figure of ``weft_tc_eco`` to what run 12 recorded, and the frozen check gave the same figures as in run 12: 1,486 cells added, 334 removed, 0 resized, 39 moved and 3,202 nets rerouted, against goals of at most 1,700, 400, 50, 60 and 4,000, with ports, pins, pin order and outline unchanged.

Own checks
~~~~~~~~~~

The own checks of both layouts then ran side by side, from 14:06 to 15:31. Every one passed, each with its planted faults failing as they must; the lines they end with, from ``build/own_checks_1_1.log`` and the logs in ``build/eco/own_checks``:

::

    release 1.0   own checks: 0 failed (floorplan, SLVT share, chains, scan shift, both pulse counts, trees,
                  gating on the synthesized and the routed design, feed points, taps, routing, views, four-state
                  reset, unit tests)
    release 1.1   eco check-final-floorplan   PASS; self-test: a die 4% wider (DIEAREA) fails as it must
                  eco check-vt                PASS  SLVT 0.79% of 60693 logic cells, limit 25%
                  eco check-scan, scan-shift  PASS; the broken netlist fails, as it must (1 chain failed)
                  eco pulse-count             821 to 821 edges (821 expected) in lclk, fclk and pclk, 0 pins wrong
                  eco pulse-count-sdf         ss: 11 passed, 0 failed / ff: 11 passed, 0 failed
                  eco clock-report            clock trees in func, shift and capture: every limit met
                  eco gating, gating-routed   54 passed, 0 failed; the planted fault failed the 20 rows expected
                  eco check-feed-points, check-taps, check-route, final-timing   PASS
                                              (shift and capture: setup 11.3 ps at SS, hold 11.7 ps at FF)
                  eco views                   views: 78 passed, 0 failed; nine self-tests of the views and three
                                              of the model comparison fail as they must
                                              func, ss and ff: 615 port figures compared, 0 differ by more than
                                              1% or 1 ps; shift and capture, ss and ff: 882 compared, 0 differ
                  eco-xcheck                  61 passed, 0 failed
                  eco-unit-tests              3366 passed, 0 failed
                  eco-unit-tests-frozen       3316 passed, 26 failed; failed on the patched sources, as expected:
                                              tests/lane/run.sh tests/top/run.sh tools/test_modes/run.sh
                  ECO own checks: 0 failed

No stage of release 1.0's flow ran in the ECO's folder: its logs hold only the ECO's stages and the own checks' reports, and the view check's log names no rebuilt stage. ``make signoff`` ended with exit 0 after 12,551 s.

The release run
~~~~~~~~~~~~~~~

The same checkout then ran ``make release`` (exit 0 after 6,243 s). Its builds and views were up to date, so it went straight to the release run of the sign-off command (``signoff run --release``) on both configurations side by side, from about 15:35, with the locked limits in place and nothing in ``signoff/pending``. Both ended in SIGNOFF PASS: release 1.0 at 17:15 with 30 checks passed (the lock check 2 of 2, the record check 16 of 16), and release 1.1 at 17:13:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  design       14 of 14 items passed, 233 s
    PASS  frozen       4 of 4 items passed, 369 s
    PASS  lvs          7 of 7 items passed, 510 s
    PASS  placement    4 of 4 items passed, 540 s
    PASS  grid         7 of 7 items passed, 1044 s
    PASS  crossings    17 of 17 items passed, 1864 s
    PASS  parasitics   3 of 3 items passed, 1888 s
    PASS  electrical   19 of 19 items passed, 1890 s
    PASS  corners      14 of 14 items passed, 1899 s
    PASS  slack        72 of 72 items passed, 1902 s
    PASS  macros       15 of 15 items passed, 1985 s
    PASS  equiv        6 of 6 items passed, 1990 s
    PASS  rtl          7 of 7 items passed, 2948 s
    PASS  routing      6 of 6 items passed, 3037 s
    PASS  bench        18 of 18 items passed, 3118 s
    PASS  power        5 of 5 items passed, 3332 s
    PASS  coverage     3 of 3 items passed, 3596 s
    PASS  ir           2 of 2 items passed, 4188 s
    PASS  gatesim      24 of 24 items passed, 4588 s
    PASS  drc          3 of 3 items passed, 4966 s
    PASS  mutants      2 of 2 items passed, 5218 s
    PASS  exceptions   3 of 3 items passed, 5900 s
    PASS  clocks       45 of 45 items passed, 5901 s
    PASS  sdc          32 of 32 items passed, 5903 s
    PASS  constrained  26 of 26 items passed, 5903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weft_tc_eco: 31 passed; not applicable: antenna, levels, faults

The release run's figures of release 1.1 equal those of the sign-off run above and run 12's record.

Figures
-------

Every figure of both layouts in runs 14 and 15 equals run 12's, since the layouts have the same content: for release 1.1 setup +20.9 ps at SS in every mode, hold +10.6 ps at FF in shift and capture and +12.1 ps in func, 52,005 cells after synthesis, 9,699.5 um2 of cells, 455,735 um of wire, 105.9 mW in the workload (estimate), IR drop 2.04% (estimate), 47,486 deck markers in rules that stock blocks break and none beyond them; the own clock report gives 292 ps and 26 ps for LCLK at SS, 307 and 27 for FCLK, 206 and 18 for PCLK, and 38.7 ps of sink slew at TT. Release 1.0's figures are run 10's. ``12_eco.rst`` gives the before-and-after table, which these runs leave as it is.

What stays unchecked
--------------------

Run 14's logs are lost; its results stand only as read before the shutdown, and run 15 is the run whose reports are kept. The sign-off runs of ``make signoff`` in run 15 did not compare the locked limits (above); the lock check and the release run did, and both passed. The DRC deck of each sign-off run judged the windows that it drew, not the whole die. The rest of what ``12_eco.rst`` lists as unchecked stands: the nets that the ECO takes from the database rest on random simulation, and the sign-off run's equivalence and RTL checks are what prove the result; the counters' wrap is tested by preload in the unit tests; no parent design has read the views of release 1.1.
