Release 1.1: the key-drop counters as an ECO
============================================

Run 12 built commit 7e66f5a with ``make signoff`` in a clean checkout with an empty build folder and an empty home folder. It rebuilt release 1.0 from synthesis to GDS with its views, then the ECO of revision 2 on release 1.0's routed database with its views, ran the sign-off command on both configurations side by side, and then the own checks of both layouts side by side. The ECO's figures were recorded under its own name (``ECO_SIGNOFF_ARGS=--record``).

The change
----------

Revision 2 counts SDUs with key index 3 in ``KEY3_DROP0`` and ``KEY3_DROP1`` apart from those whose key is not loaded, and ``ID`` reads 0x57540002 (Weft-TC interface, Revisions). The RTL, testbench and unit-test changes are the patches in ``eco/``, applied to a copy in ``build/eco/src``. Release 1.0's RTL, constraints and flow are those of run 10, and make still rebuilds and signs off its layout.

The ECO stage
-------------

Each step saves its checkpoint in ``build/eco/flow/results``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it did in run 12
   * - fill removed, netlist dumped
     - ``flow/eco_start.tcl``
     - 391,074 fill cells removed from release 1.0's ``final.odb`` (``9_eco_start``)
   * - patched RTL synthesized
     - the release's synthesis script
     - 52,005 cells, 12,943 flops, 68 more than release 1.0
   * - cones brought in, dead gates removed
     - ``scripts/eco_patch.py``
     - 68 new and 39 changed registers; 990 gates copied, 119 nets taken from the database, 333 gates removed; 1,236 registers of the new netlist renamed to their database names
   * - new cells placed, flops stitched and joined to the tree
     - ``flow/eco_edit.tcl``
     - every other cell locked; 17 new flops in each of chains 0, 5, 6 and 7; three clock leaf buffers for 19, 17 and 17 new flops (``10_eco_edit``)
   * - setup and hold repaired on global routes
     - ``flow/eco_repair.tcl``, func then shift
     - func setup -133.8 to +16.8 ps and hold +12.0 to +15.2 ps with 208 cells; shift hold +11.9 to +15.2 ps with 187 cells (``11_eco_repair``)
   * - touched nets routed again, antennas
     - ``flow/eco_route.tcl``
     - 2,597 nets routed again, 0 violations, 0 antenna violations (``12_eco_route``)
   * - last misses on extracted wires
     - ``flow/eco_timing.tcl``, SS then FF
     - setup at SS +7.8 to +11.3 ps; hold at FF +2.4 to +14.2 ps with 30 cells (``13_eco_timing``)
   * - fill placed again
     - ``flow/eco_finish.tcl``
     - ``final.odb``, ``.def``, ``.v``, ``.spef``, then the GDS

The patch script pairs registers by name and simulates both netlists from the same random register states, inputs and macro outputs (65,536 patterns). A register whose next state differs, or that the ECO's settings name, has its fan-in cone copied gate by gate, down to registers, ports and database nets whose values match and whose whole fan-in matches too. Three groups of registers are named because a random state rarely reaches their difference: the LCLK register file's read data and error (a new address decoded), the schedulers' ``nokey_drop``, and ``apb_prdata[1:0]`` (``ID``, read at address 0 alone).

Cause and fix
-------------

The ECO took five rounds of diagnosis before run 12, each judged on the ECO's own timing report and on partial sign-off runs.

A first patch took a database net whose values matched on every pattern but whose own fan-in held a rare address term (a write of one register with one byte strobe), so the new counters' next state would have differed from the RTL's on that write. A net is now taken only if its fan-in, down to registers and ports, is made of nets whose values are not rare, on both sides.

By default the repair sizes the whole block anew (8,827 cells in the first trial), and with ``-few_cells`` it could not close the new read-multiplexer cones (-33 ps at SS after routing). Every cell of release 1.0 is held by ``dont_touch`` while the repair sizes and buffers the new cells in full, so that no release cell is resized. The global routes guessed the new cones' delay up to 45 ps too well, and the timer read straight from an extraction gave about 100 ps too much slack, so the last round reads a written SPEF with one corner loaded.

Joined to the nearest flop's clock leaf, 19 new flops took that leaf's sink slew at TT to 87 ps against 60. Where eight or more new flops would join one leaf, they get a copy of its buffer on the same branch.

Synthesis of the patched RTL gave 1,236 registers another suffix than in release 1.0 (``$_SDFFE_PP0P_`` for ``$_DFFE_PP_``), and the equivalence check pairs registers by their full names, so 5,963 next states could not be compared. The patch script writes the new netlist with those registers named as in the layout, and the ECO's configuration names that netlist. The check then left ``ready_hec_high[0]`` of both packers undecided, also at four times its time-outs, because their cones in the two netlists are built differently. Their cones are now taken in whole from the new netlist, which passes the check. Spliced with release 1.0's XOR chains the copy was 17 gates deep and missed setup by 8 ps; whole, and with the round-one setup margin at 20 ps (of 5, 10, 15, 20 and 30 ps tried, which ended at -2.8, +6.1, +3.7, +11.3 and -21.2 ps), it meets setup.

The sign-off runs
-----------------

Both configurations ended in SIGNOFF PASS, side by side. Release 1.0 (``signoff/weft_tc.toml``) passed 30 checks with every figure equal to run 10's, its layout byte-identical to the working build's, and the record check held to ``runs/signoff.csv``. Release 1.1 (``signoff/weft_tc_eco.toml``), on the ECO's layout, its patched design description and its named netlist:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  frozen       4 of 4 items passed, 243 s
    PASS  grid         7 of 7 items passed, 339 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 1159 s
    PASS  crossings    17 of 17 items passed, 1215 s
    PASS  parasitics   3 of 3 items passed, 1399 s
    PASS  electrical   19 of 19 items passed, 1399 s
    PASS  slack        72 of 72 items passed, 1404 s
    PASS  corners      14 of 14 items passed, 1404 s
    PASS  bench        18 of 18 items passed, 1550 s
    PASS  macros       15 of 15 items passed, 1770 s
    PASS  power        5 of 5 items passed, 1882 s
    PASS  routing      6 of 6 items passed, 2163 s
    PASS  coverage     3 of 3 items passed, 2169 s
    PASS  ir           2 of 2 items passed, 2636 s
    PASS  rtl          7 of 7 items passed, 2937 s
    PASS  gatesim      24 of 24 items passed, 3226 s
    PASS  drc          3 of 3 items passed, 3367 s
    PASS  mutants      2 of 2 items passed, 3629 s
    PASS  exceptions   3 of 3 items passed, 4303 s
    PASS  clocks       45 of 45 items passed, 4304 s
    PASS  sdc          32 of 32 items passed, 4305 s
    PASS  constrained  26 of 26 items passed, 4305 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weft_tc_eco: 30 passed; not applicable: antenna, levels, faults, record

The record check had nothing to compare, since this run wrote the first figures of ``weft_tc_eco``. The two sign-off runs took 72 minutes side by side, against 51 for run 10's single run. The mutant check drew no mutant in the new logic; its survivors are release 1.0's four (19, 21, 95, 102).

Own checks
----------

The own checks of both layouts ran side by side after the sign-off runs. At the time of this record every check that had ended had passed, each with its planted faults failing, except the ECO's floorplan check:

::

    release 1.0   PASS check-final-floorplan, check-vt, check-scan, scan-shift, pulse-count, pulse-count-sdf,
                  clock-report, gating, gating-routed, check-feed-points, check-taps, check-route, views, xcheck,
                  unit-tests; own checks: 0 failed
    release 1.1   FAIL check-final-floorplan (stopped after six minutes, see below)
                  PASS check-vt, check-scan, scan-shift, pulse-count, pulse-count-sdf, clock-report, gating,
                  gating-routed, check-feed-points, check-taps, check-route, final-timing, views, eco-xcheck
                  (eco-unit-tests and eco-unit-tests-frozen still running)

The ECO's floorplan check traced chains 1 and 5 without end: its search through buffers and inverters came back to nets it had already seen, and grew exponentially once the ECO had changed the order of some nets' pins (10 million calls in one hop). Each net is now searched once (commit b63619b). Rerun on run 12's layouts, the check passes on both (``16 chains of 803 to 821 flops (within 10% of the mean 808.1)`` and ``floorplan: 12 passed, 0 failed`` for the ECO), in 11 s, and its four planted faults still fail.

Found after this record: the ECO's view check does not count in run 12. Its model comparison runs in a make of its own, and make passes the own checks' ``-o`` (which keep the ECO's routed stage and the finishing script old) to no make below it, so that make rebuilt release 1.0's flow from floorplan to finishing on the ECO's netlist in ``build/eco/flow`` (its logs there show the stages between 08:40 and 08:42, a die 0.32 um wider) and compared the ECO's models with that netlist and its parasitics. The view files themselves were built from the ECO's layout before the sign-off runs, which held them equal to the committed ones. The release's layout stages now stop in the ECO's folder, and the kept-old files reach the comparison's make (commits 4d42696 and 88cf0e4); runs 14 and 15 repeat the ECO's own checks (``14_release_1_1.rst``).

The routed gating check of the ECO's layout gave 54 rows passing, least slack 62.1 ps setup and 23.4 ps hold, and its planted fault failed 20 rows. The unit tests on the patched copy passed in CI on the same commit, and the frozen-expectation check on the patched copy passed on the same patches before run 12; neither had ended in run 12 when this record was written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (run 12)
   * - Cells of the routed netlist, fill and taps aside
     - 59,553
     - 60,705
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 1,486, 334, 0, 39
   * - Nets rerouted (frozen check)
     - 
     - 3,202
   * - Routed utilization of the core
     - 56.49%
     - 56.96%
   * - Setup at SS with 5% OCV, every mode (sign-off)
     - +35.1 ps
     - +20.9 ps
   * - Hold at FF, func and shift (sign-off)
     - +11.0 ps, +10.4 ps
     - +12.1 ps, +10.6 ps
   * - Setup at SS and hold at FF in shift, own report
     - +25.9 ps, +13.3 ps
     - +11.3 ps, +11.7 ps
   * - LCLK insertion and skew at SS, func (own clock report)
     - 284 ps, 18 ps
     - 292 ps, 26 ps
   * - Sink slew at TT (sign-off)
     - 37.9 ps
     - 38.7 ps
   * - Static IR drop, VDD and VSS (sign-off, estimate)
     - 2.01%, 2.04%
     - 2.01%, 2.04%
   * - Cell area (sign-off)
     - 9,566.2 um2
     - 9,699.5 um2
   * - Wire length (sign-off)
     - 447,333 um
     - 455,735 um
   * - Power in the workload (sign-off, estimate)
     - 105.7 mW
     - 105.9 mW
   * - DRC (sign-off)
     - 0 markers beyond the stock rules
     - 0 markers beyond the stock rules
   * - Chains
     - 803 or 804 flops
     - 803 to 821 flops
   * - SLVT share
     - 0.8%
     - 0.79%
   * - Router violations
     - 0
     - 0
   * - Frozen check: ports, pins, pin order, outline
     - 
     - 4 of 4 kept
   * - Time of the ECO stage
     - 
     - about 4 minutes, of which 80 s in the patch script


What was left unchecked
-----------------------

The ECO was run on this machine's deterministic flow only. The random simulation that matches nets has no proof behind it; the equivalence check of the layout against the patched netlist and the RTL check against the patched RTL are what decide, and both ran in the sign-off run. The frozen check keeps ports, pins, pin order and outline; placement and clock tree are not kept, since cells were removed and flops added, and 39 release cells moved by one site when hold buffers were placed.
