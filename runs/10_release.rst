Release 1.0
===========

Runs 10 and 11 built commit 6e5401c, each in a clean checkout of its own with an empty build folder and an empty home folder, side by side on the same machine. The commit adds to the closed design of run 09 the committed abstract and timing models with their rebuilt entries, the model comparison, the routed clock-gating check, the pulse count on the routed netlist and the test-mode simulation. The RTL, constraints and flow scripts are those of run 09, and the routed layout and every figure that the record check compares are the same.

Run 10, ``make signoff``, rebuilt every stage from synthesis to GDS, wrote the hand-off views, ran the sign-off command once with every group, and then every own check. The sign-off command ended in SIGNOFF PASS, with the rebuilt check passing on the four committed views for the first time:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  lvs          7 of 7 items passed, 238 s
    PASS  crossings    17 of 17 items passed, 383 s
    PASS  grid         7 of 7 items passed, 590 s
    PASS  placement    4 of 4 items passed, 636 s
    PASS  parasitics   3 of 3 items passed, 844 s
    PASS  electrical   19 of 19 items passed, 844 s
    PASS  corners      14 of 14 items passed, 848 s
    PASS  slack        72 of 72 items passed, 851 s
    PASS  equiv        6 of 6 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  bench        18 of 18 items passed, 1337 s
    PASS  coverage     3 of 3 items passed, 1389 s
    PASS  power        5 of 5 items passed, 1401 s
    PASS  macros       15 of 15 items passed, 1525 s
    PASS  routing      6 of 6 items passed, 1610 s
    PASS  ir           2 of 2 items passed, 1885 s
    PASS  gatesim      24 of 24 items passed, 2507 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  mutants      2 of 2 items passed, 2766 s
    PASS  exceptions   3 of 3 items passed, 3038 s
    PASS  clocks       45 of 45 items passed, 3039 s
    PASS  sdc          32 of 32 items passed, 3040 s
    PASS  constrained  26 of 26 items passed, 3040 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weft_tc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check then passed (``own checks: 0 failed``), each with its planted faults failing as they must. The lines that the new checks end with:

::

    pulse-count-sdf   ss: 11 passed, 0 failed / ff: 11 passed, 0 failed
    pulse-count       the swapped netlist fails, as it must (4 windows failed, exit 1)
    gating-routed     54 passed, 0 failed; self-test: the planted fault failed the 20 rows expected and no others
    views             ss: 615 port figures compared, 0 differ by more than 1% or 1 ps (ff likewise)
                      self-test: the model with its tx0_data[0] late lclk arc scaled by 1.05 fails as it must
    unit-tests        tools/test_modes/run.sh: 10 passed, 0 failed; 3342 passed, 0 failed in all

The run took 87 minutes, 51 of them in the sign-off command, which ran beside run 11.

Run 11, ``make release``, rebuilt the same stages and views and ran ``signoff run --release``. It ended in SIGNOFF PASS with nothing open, since ``signoff/pending`` is empty:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  grid         7 of 7 items passed, 622 s
    PASS  equiv        6 of 6 items passed, 748 s
    PASS  crossings    17 of 17 items passed, 824 s
    PASS  routing      6 of 6 items passed, 1335 s
    PASS  macros       15 of 15 items passed, 1335 s
    PASS  parasitics   3 of 3 items passed, 1348 s
    PASS  electrical   19 of 19 items passed, 1349 s
    PASS  slack        72 of 72 items passed, 1352 s
    PASS  corners      14 of 14 items passed, 1353 s
    PASS  power        5 of 5 items passed, 1380 s
    PASS  coverage     3 of 3 items passed, 1418 s
    PASS  bench        18 of 18 items passed, 1531 s
    PASS  rtl          7 of 7 items passed, 1946 s
    PASS  ir           2 of 2 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 2507 s
    PASS  mutants      2 of 2 items passed, 2729 s
    PASS  exceptions   3 of 3 items passed, 3192 s
    PASS  clocks       45 of 45 items passed, 3193 s
    PASS  sdc          32 of 32 items passed, 3195 s
    PASS  constrained  26 of 26 items passed, 3195 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weft_tc: 30 passed; not applicable: frozen, antenna, levels, faults

Its build log holds one failing chain (``FAIL chain 11: 804 flops, 404 of 806 bits wrong``), which is the scan-shift simulation's planted fault: the copy of the netlist with the first scan input tied low, which must fail and did. A first release run, on commit b015e75 before the views were committed, had also ended in SIGNOFF PASS, with the rebuilt check not applicable. Its largest process held 8.1 GB.

The figures of run 10's report equal those that run 09 recorded in ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (recorded)
     - Run 10
   * - setup slack at SS, every mode
     - +35.1 ps
     - +35.1 ps
   * - hold slack at FF
     - +10.4 ps
     - +10.4 ps
   * - die
     - 29,753 um2
     - 29,753 um2
   * - cell area
     - 9,566.2 um2
     - 9,566.2 um2
   * - wire length
     - 447,333 um
     - 447,333 um
   * - power
     - 105.7 mW
     - 105.7 mW
   * - cells after synthesis
     - 52,595
     - 52,595

After the release runs, the DRC check alone was run six more times on run 10's build, with ``--seed`` 1 to 6 (``signoff run signoff/weft_tc.toml --only drc --seed N``, about 11 minutes each on 4 cores). Each drew 62 windows anew and passed:

::

    seed 1   PASS  drc  3 of 3 items passed, 606 s   46311 markers lie in 15 rules that stock blocks break too
    seed 2   PASS  drc  3 of 3 items passed, 687 s   48232 markers lie in 12 rules that stock blocks break too
    seed 3   PASS  drc  3 of 3 items passed, 629 s   46181 markers lie in 13 rules that stock blocks break too
    seed 4   PASS  drc  3 of 3 items passed, 623 s   46936 markers lie in 13 rules that stock blocks break too
    seed 5   PASS  drc  3 of 3 items passed, 646 s   47841 markers lie in 13 rules that stock blocks break too
    seed 6   PASS  drc  3 of 3 items passed, 651 s   48588 markers lie in 13 rules that stock blocks break too

The command does not list the windows it drew, so the number of distinct windows judged over the seven draws is not known. Seven independent draws of 62 of 308 windows would leave about a fifth of the die undrawn on average, so the deck has still not judged the whole layout.

Not run, or left to the reader of the figures: no parent design has read the views. The sign-off command's mutant check still counts survivors 19 and 21, which the test-mode simulation kills (``make test-mode-mutants``), and 95 and 102, which ``make mutant-proof`` proves equal to the RTL. Power, IR drop and the paths through the SRAMs rest on typical-only SRAM views and are estimates. Nothing stands in ``signoff/pending``, so release 1.0 is signed off.
