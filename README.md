# Weft-TC

Weft-TC is a two-port XGS-PON OLT downstream framer with AES-128 counter-mode payload encryption, built as one flat block, `weft_tc`, in the ASAP7 kit. Each port builds the 125 us downstream PHY frame on its own byte lane at 1244.16 MHz: the synchronization block, the framing header from the bandwidth map and the PLOAM queue, and XGEM frames with HEC, fragmented at frame ends and padded with idle XGEM. Payload arrives on one 64-bit AXI4-Stream at 1000 MHz, keys, PLOAM messages and configuration over APB at 100 MHz. The block holds about 53,000 cells after synthesis and 12 SRAMs, and works in functional, scan shift and at-speed capture modes. A line card carries eight instances for 16 PON ports. Release 1.1 is revision 2 of the register map, made as an ECO on release 1.0's routed layout.

<img src="doc/figures/layout_run12.png" width="480" alt="Routed layout of release 1.1, run 12">

The routed layout of release 1.1 from run 12 (run 15's layout has the same content), with the supply grid hidden: the ingress register files in pairs at the north and south of the west third, the two key SRAMs on either side of the keystream engine's column, and the bandwidth-map SRAMs at the east corners. Release 1.0's layout (`doc/figures/layout_run08.png`, runs 08 to 12) differs from it only by the 1,486 cells that the ECO added and the 334 it removed.

## Releases

| Release | Date | Commit of the figures | Runs | What changed |
|---|---|---|---|---|
| 1.0 | 2026-12-20 | 6e5401c | 10 (`make signoff`), 11 (`make release`) | First release: the whole design signed off at its targets in func, shift and capture (`runs/10_release.rst`) |
| 1.1 | 2026-12-21 | e5cf23d (run 15; layout and figures equal to run 12's on 7e66f5a) | 12 and 15 (`make signoff`), 15 (`make release`) | Revision 2: `KEY3_DROP0` and `KEY3_DROP1` count key-index-3 SDUs apart from unloaded keys, and `ID` reads 0x57540002, made as an ECO on release 1.0's routed database; timing models for shift and capture (`runs/12_eco.rst`, `runs/14_release_1_1.rst`) |

Each release is named by the commit that its figures come from. Between release 1.1's runs 12 and 15 the commits changed documents and run records, one own check, whose chain trace the ECO's layout made endless (b63619b), and the make rules that run the own checks on the ECO's layout (4d42696 and 88cf0e4); the RTL, constraints, flow and ECO are those of run 12, and the layouts are byte-identical. Release 1.0 stays buildable and signed off: `make signoff` rebuilds it first, unchanged, and then builds the ECO of release 1.1 from its routed database.

Release 1.1 is signed off in full. Run 15 (`runs/14_release_1_1.rst`) built commit e5cf23d from a clean checkout, with an empty build folder and an empty home folder, using `make signoff` and then `make release`:

- **`make signoff`:** built both releases and ended in **SIGNOFF PASS** on each configuration: release 1.0 with 29 checks passed, and release 1.1 (`weft_tc_eco`) with 30, its record check passing 16 of 16 figures against run 12's. In these two runs the lock check was not applicable, because the locked limits were not yet in place beside the new machine's checkout. Run alone afterwards, it passed on both.
- **Own checks:** every one passed on both layouts (`own checks: 0 failed`, `ECO own checks: 0 failed`). Among them were the ECO's views, with the model comparison in all three modes, the unit tests on the patched copy and the check that release 1.0's expectations fail there.
- **`make release`:** the release run of the command (`signoff run --release` on both configurations, with nothing open) ended in **SIGNOFF PASS** on both: release 1.0 with 30 checks passed and release 1.1 with 31, the lock check included.

Run 12 (`runs/12_eco.rst`, commit 7e66f5a) built the same layouts first and recorded release 1.1's figures. Run 14 (88cf0e4) passed `make signoff` in full on the previous machine, whose logs were lost with it.

## Targets

| Target | Specification | Release 1.1 (run 15, e5cf23d; equal to run 12's) | Release 1.0 (run 10, 6e5401c) |
|---|---|---|---|
| LCLK and FCLK setup, SS with 5% OCV | WNS >= 0 in every mode | +20.9 ps in func, shift and capture | +35.1 ps in func, shift and capture |
| Hold at FF | >= 0 in every mode | +10.6 ps in shift and capture, +12.1 ps in func | +10.4 ps in shift and capture, +11.0 ps in func |
| Skew per domain and mode | <= 80 ps | 26 ps lclk, 27 ps fclk, 18 ps pclk at SS (own clock report) | 18 ps lclk, 27 ps fclk, 18 ps pclk at SS |
| Insertion delay | <= 350 ps | 292 ps lclk, 307 ps fclk, 206 ps pclk at SS (own clock report) | 284 ps lclk, 307 ps fclk, 205 ps pclk at SS |
| Clock sink slew at TT | <= 60 ps | 38.7 ps | 37.9 ps |
| Clock-gating checks on each controller switch | pass in every mode | 54 rows pass at SS and FF on the routed layout in every mode; least slack 62.1 ps setup, 23.4 ps hold (the switches are release 1.0's cells, untouched) | every switch AND that passes a clock has its inferred checks at SS and FF on the routed layout; least slack 62.1 ps setup, 23.4 ps hold |
| Programmed pulse count | exactly as programmed | 1 or 2 pulses in the chosen domain only on the routed netlist, zero-delay and with extracted SS and FF delays; 821 per load and unload | 1 or 2 pulses in the chosen domain only, on the RTL and on the routed netlist with extracted SS and FF delays; 804 per load and unload |
| SLVT share | <= 25% of cells | 0.79% (477 logic cells) | 0.8% (474 of 59,541 logic cells) |
| Outline | 1.6:1 at 56%, die at most 30,000 um2 | the same die, 218.21 x 136.35 um, 29,753 um2; 56.96% of the core after routing | 218.21 x 136.35 um, 1.600:1, 29,753 um2; 56.49% of the core after routing |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | M1 to M7, 0 router violations |
| Static IR drop | <= 2.5% per rail | 2.01% on VDD, 2.04% on VSS (estimate) | 2.01% on VDD, 2.04% on VSS (2.037%, given as 2.03% in run 10's record; estimate) |
| DRC | no marker beyond a stock block's | 0 markers beyond the rules that stock blocks break, on the windows that the check samples | the same |
| Scan | 16 chains within 10% of mean | 16 chains of 803 to 821 flops (mean 808.1), scan-shift simulation passes | 16 chains of 803 or 804 flops, scan-shift simulation passes |
| Lane throughput | 1.0 byte per cycle on the slower lane | 1.0 in the workload run | 1.0000 in the workload run |
| Cells | about 50,000 planned (limit 100,000) | 52,005 after synthesis of the patched RTL; 60,705 in the routed netlist, fill and taps aside | 52,595 after synthesis; 59,553 routed |
| Power (workload, TT) | | 105.9 mW (estimate) | 105.7 mW (estimate) |

The block is flat, so timing across a hierarchy does not apply. Power, IR drop and the paths through the SRAMs rest on the SRAMs' typical-only views and are estimates. Release 1.0's layout has been byte-identical since run 08 (`runs/08_outline.rst`), and run 12 rebuilt it byte for byte before the ECO.

ECO of release 1.1, from the frozen check of its sign-off run: 1,486 cells added (990 gates and 68 flops of the patch, 3 clock leaf buffers and 425 repair buffers), 334 removed, none of release 1.0's cells resized, 39 moved by one site, 3,202 nets rerouted, each within the goal set before the run (1,700, 400, 50, 60 and 4,000); ports, pins, pin order and outline unchanged.

## What is closed and what is open

Closed, release 1.0: the specification, the reference model and the self-checking testbench, whose twelve runs pass on the RTL, on the synthesized netlist and on the routed netlist; coverage of 98.0% of lines and 97.2% of branches; the RTL at full size; constraints for all three modes; scan insertion with 16 balanced chains and lock-up latches; clock trees within their insertion and skew limits in every mode; clock-gating checks on every controller switch in every mode at SS and FF on the routed layout; the pulse count on the RTL and on the routed netlist with extracted delays; the test-mode entry and exit rules, with each ordering rule broken once to show the outcome that the interface states; routing to GDS with a power grid fed at the core ring's edges; the outline at 56% of the core in a 1.6:1 die of 29,753 um2; the hand-off views (GDS, routed database, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, SDC for each mode and the scan description), of which the LEF and the Liberty models are committed in `views/` and held equal to the built ones by the sign-off command, and whose models agree with the routed netlist within 1% at every port at SS and FF. Closed, release 1.1: revision 2 specified in the interface document beside revision 1, told apart by `ID`; the RTL, testbench and unit-test changes as patches in `eco/`, applied by make to a copy, with release 1.0's files unchanged; the unit tests and the test-mode simulation passing on the patched copy and failing there with release 1.0's expectations (`make eco-unit-tests`, `make eco-unit-tests-frozen`); the ECO stage on release 1.0's routed database in the order that the review fixed (`flow/eco_*.tcl`, `scripts/eco_patch.py`); its own sign-off configuration (`signoff/weft_tc_eco.toml`) with the patched design description and netlist, a frozen table on release 1.0's layout and goals on the ECO's size; the own checks on the ECO's layout (`make eco-own-checks`), every one of which passed in run 15; the views of release 1.1, with timing models for shift and capture, committed in `views/release_1_1/`.

Open: nothing stands in `signoff/pending`, and no item of release 1.1 is left unrun.

RTL freeze: release 1.0's RTL is frozen at commit 36604cc, and runs 03 to 15 built release 1.0 from it. Release 1.1's RTL is that RTL with `eco/rtl.patch` applied.

The mutant check of the sign-off command catches 28 of 30 mutants over all modules and 18 of 20 in control logic, on release 1.0 and on release 1.1's patched RTL alike; its draw put no mutant in the new logic and left the same four survivors. Survivors 19 and 21, in the FCLK controller's scan-enable latch, are killed by the test-mode simulation (`make test-mode-mutants`), which the sign-off command does not run, so it still counts them. Survivors 95 (a header-byte compare in port 0's packer) and 102 (the request index of port 0's scheduler) are proved equal to the unmutated RTL at every port of `weft_tc` from reset by the equivalence checker (`make mutant-proof`, `runs/mutant_proofs.rst`), each with a relation that the checker proves along with the ports. The proofs hold for the mutants as the project applies them to the RTL source, and that these are the sign-off check's own mutants rests on the bench, not on a proof.

Weaknesses found and not covered: the DRC deck judges only the windows that the check samples (62 of 308 a run; seven draws, the release run's and six more seeds, all passed, which on average leaves about a fifth of the die undrawn); the RTL proof rests on 20,000 random cycles for 106 of 40,274 compare points; the hand-off views have not been read by a parent design; the test-mode models carry no arcs for the inputs held by case analysis and file the arcs of `sclk_lane` and `sclk_ingress` under `sclk` (`doc/integration.rst`); the model comparison uses one point of each table (no driving cell, 4 fF) and leaves TT out; the pulse count on the routed netlist counts edges at the clock nets' drivers, not at each pin, and enters test mode at one clock phase; the test-mode simulation uses model delays (50 ps on flop and latch outputs, none on gates), and violations of the entry and exit rules were simulated on LCLK and PCLK only. In release 1.1 the ECO takes database nets on the strength of random simulation, and it is the sign-off run's equivalence check (against the patched netlist) and RTL check (against the patched RTL, with 107 of 40,478 points on random cycles) that prove the result; the counters' wrap is tested in the unit tests by preload, not in the sign-off bench; hold at FF keeps 10.6 ps; the new flops' chain hops and three new clock leaves were judged by the own checks and the sign-off run, not by a silicon-style shift test; and the sign-off runs of run 15's `make signoff` found no locked limits beside the checkout and gave the lock check as not applicable, which the lock check run after them and the release run did compare. Run 12's ECO view check did not count, since its model comparison rebuilt release 1.0's flow in the ECO's folder; the make rules are fixed (4d42696, 88cf0e4) and runs 14 and 15 judged the ECO's own layout. Run 14's logs were lost with the machine it ran on. Hold at FF keeps 10.4 ps in release 1.0, against the 15 ps that the flow's repair aims at, because detailed routing takes back about 5 ps of the global route's estimate. `doc/design_review.rst` lists each review finding with the test or run that covers it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything a landing must pass (what `.ci/run` calls): the sign-off command's lock, design, bench, mutant and coverage checks, the ECO configuration's lock, design and bench checks on the patched copy, the unit tests with the test-mode simulation on both sources, the four-state reset check, the flow through placement, the floorplan check, the clock-gating check count, equivalence of the placed netlist with the RTL and the early sign-off run |
| `make signoff` | From a clean checkout: release 1.0's flow to GDS and its views, the ECO of release 1.1 and its views, both sign-off configurations side by side, then the own checks of both layouts |
| `make release` | The same builds and views, then the sign-off command's release run on both configurations |
| `make eco` | The ECO of release 1.1 from release 1.0's routed database into `build/eco`: the patched copy, its synthesis, the patch, placement, stitching, repair, routing and fill, and the GDS |
| `make eco-own-checks` | The own checks on the ECO's layout, then the four-state run and the unit tests on the patched copy, and the check that release 1.0's expectations fail there |
| `make eco-views`, `make eco-update-views` | The views of release 1.1 in `build/eco/views`, and their copy into `views/release_1_1/` |
| `make eco-signoff`, `make eco-release` | The sign-off command on the ECO's configuration alone, whole or with its release bars |
| `make eco-unit-tests`, `make eco-unit-tests-frozen`, `make eco-xcheck` | The unit tests on the patched copy, release 1.0's expectations on it (which must fail), and the four-state reset run on it |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/flow` |
| `make backend` | Scan stitching, clock trees, routing, the final layout and GDS, with the scan, clock and timing reports |
| `make views` | The hand-off views of the routed layout in `build/views`, their consistency check, and the comparison of the timing models with the routed netlist, each with its self-test |
| `make update-views` | Copies the built LEF and Liberty models into `views/` |
| `make own-checks` | The project's own checks on the routed layout: floorplan, pins and layers, SLVT share, chains, scan shift, pulse counts (zero-delay and with extracted delays), trees, gating checks on the synthesized and the routed design, feed points, taps, routing, views, four-state reset and the unit tests |
| `make feed-points` | Rewrites the IR-drop feed points in `signoff/feed_points.toml` from the routed layout |
| `make unit-tests` | The unit tests under `tests/` and the test-mode simulation |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make mutant-proof` | Proofs that the mutant check's survivors 95 and 102 change no port from reset |
| `make test-mode-mutants` | The test-mode simulation on survivors 19 and 21, each of which must fail it |
| `make early` | The sign-off command's early run on the placed layout |

The project needs the installed design tools and the sign-off command `signoff` (version 1.6d), which is the project's sign-off: only its SIGNOFF PASS counts. Which tool runs each step, and every command line that names one, is in `tools/` (see `tools/README.rst`). The build writes only to `build/`.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers, the test-mode rules and the outcome of breaking each
- `doc/plan.rst`: units, pipelines, memories, clocking, floorplan, budgets and power grid
- `doc/scan.rst`: scan chains, clock controllers, the test protocol and the checks of each
- `doc/integration.rst`: the reference for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
