Sign-off of the resized outline
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 2d2463a with an empty build folder and an empty home folder. It rebuilt every stage from synthesis to GDS, ran the sign-off command once with every group, then every own check and the hand-off views. The routed DEF is byte-identical to run 08's, so every layout figure and diagnosis of ``08_outline.rst`` holds for this run. The sign-off command ended in SIGNOFF PASS, with the outline goal met, and wrote the run's figures to ``runs/signoff.csv``, which later runs are held to.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  crossings    17 of 17 items passed, 189 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  placement    4 of 4 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 741 s
    PASS  bench        18 of 18 items passed, 1419 s
    PASS  electrical   19 of 19 items passed, 1523 s
    PASS  parasitics   3 of 3 items passed, 1524 s
    PASS  corners      14 of 14 items passed, 1530 s
    PASS  slack        72 of 72 items passed, 1533 s
    PASS  macros       15 of 15 items passed, 1652 s
    PASS  power        5 of 5 items passed, 1884 s
    PASS  coverage     3 of 3 items passed, 1951 s
    PASS  rtl          7 of 7 items passed, 2523 s
    PASS  ir           2 of 2 items passed, 3128 s
    PASS  routing      6 of 6 items passed, 3274 s
    PASS  gatesim      24 of 24 items passed, 3446 s
    PASS  drc          3 of 3 items passed, 3573 s
    PASS  mutants      2 of 2 items passed, 3816 s
    PASS  exceptions   3 of 3 items passed, 4260 s
    PASS  clocks       45 of 45 items passed, 4262 s
    PASS  sdc          32 of 32 items passed, 4264 s
    PASS  constrained  26 of 26 items passed, 4264 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weft_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``own checks: 0 failed``): the floorplan check with the routed bound (1.600:1, 56.49% of the core), SLVT share (0.80%), chain check, scan-shift simulation through the 16 chains on the routed netlist, clock trees in every mode, the gating-check count, feed points, taps, the router's checker, the four-state reset check and the unit tests. Each check's planted faults failed it, as they must. ``make views`` then wrote the hand-off views and their check passed (26 items), with each of its six spoiled copies failing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - die
     - 31,403 um2
     - 29,753 um2
   * - cells and macros over the core
     - 53.23%
     - 56.49%
   * - setup at SS, every mode
     - +42.1 ps
     - +35.1 ps
   * - hold at FF
     - +6.6 ps
     - +10.4 ps
   * - static drop, VDD and VSS
     - 2.42%, 1.96%
     - 2.01%, 2.03%
   * - power
     - 105.8 mW
     - 105.7 mW
   * - cells after synthesis
     - 52,607
     - 52,595

No ECO stage was needed, since nothing was left to mend on the routed database. The run took 100 minutes, slower than run 08 because equivalence proofs ran beside it. Not run: the DRC deck on the 246 windows that the check did not draw, and capture on the routed netlist.
