Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 71638d6 with an empty build folder and an empty home folder. It rebuilt every stage from synthesis to GDS in about 5 minutes, ran the sign-off command once with every group, and then every own check, in 77 minutes in all. The routed DEF is byte-identical to run 06's, so every layout figure of run 06 holds for this run, and the constraints and crossing list are those that run 06 lacked.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  crossings    17 of 17 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  placement    4 of 4 items passed, 361 s
    PASS  grid         7 of 7 items passed, 602 s
    PASS  equiv        6 of 6 items passed, 997 s
    PASS  parasitics   3 of 3 items passed, 1086 s
    PASS  electrical   19 of 19 items passed, 1086 s
    PASS  slack        72 of 72 items passed, 1091 s
    PASS  corners      14 of 14 items passed, 1091 s
    PASS  bench        18 of 18 items passed, 1229 s
    PASS  coverage     3 of 3 items passed, 1643 s
    PASS  rtl          7 of 7 items passed, 1870 s
    PASS  power        5 of 5 items passed, 1911 s
    PASS  routing      6 of 6 items passed, 2111 s
    PASS  macros       15 of 15 items passed, 2656 s
    PASS  ir           2 of 2 items passed, 2994 s
    PASS  gatesim      24 of 24 items passed, 3223 s
    PASS  drc          3 of 3 items passed, 3439 s
    PASS  exceptions   3 of 3 items passed, 3578 s
    PASS  clocks       45 of 45 items passed, 3578 s
    PASS  sdc          32 of 32 items passed, 3580 s
    PASS  constrained  26 of 26 items passed, 3580 s
    PASS  mutants      2 of 2 items passed, 3646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weft_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  SLVT 29.30% of 58790 logic cells, limit 25%
    PASS  the self-test's copy fails, as it must

The record check wrote the run's main figures to ``runs/signoff.csv``, which later runs are held to. It was run with ``--record`` because run 06's figures came from constraints that changed during that run (its exception count was 20 against 18 here).

.. list-table::
   :header-rows: 1

   * - Own check (``make own-checks``)
     - Result
   * - floorplan, pins and layers on the routed layout
     - 12 passed: 1.599:1, 53.23% of the core, 336 pins on their edges, lclk at 112.04 um of 112.05, shapes up to M7, 16 chains of 803 to 804 flops
   * - SLVT share
     - 468 of 58,790 logic cells, 0.80%
   * - chain check
     - 16 chains, lock-up latches on the launching clock, no chain ending on a synchronizer's first stage; its self-test faults all caught
   * - scan-shift simulation
     - 16 chains pass on the routed netlist, and the copy with a chain cut fails
   * - clock trees
     - every limit met in func, shift and capture
   * - clock-gating check count
     - 54 rows, all passed
   * - feed points
     - the committed list equals the one written from this layout
   * - taps and the router's checker
     - clean
   * - four-state reset check
     - 61 passed, 0 failed
   * - unit tests
     - 3,332 passed, 0 failed

``make signoff`` exited 0. No ECO stage was needed, since the routed database has no violation to mend. Hold at FF has 6.6 ps to spare, on the path from ``bwm_data[14]`` to its input register, and setup at SS 42.1 ps.
