# Weft-TC

Weft-TC is a two-port XGS-PON OLT downstream framer with AES-128 counter-mode payload encryption, built as one flat block, `weft_tc`, in the ASAP7 kit. Each port builds the 125 us downstream PHY frame on its own byte lane at 1244.16 MHz: the synchronization block, the framing header from the bandwidth map and the PLOAM queue, and XGEM frames with HEC, fragmented at frame ends and padded with idle XGEM. Payload arrives on one 64-bit AXI4-Stream at 1000 MHz, keys, PLOAM messages and configuration over APB at 100 MHz. The block holds about 53,000 cells after synthesis and 12 SRAMs, and works in functional, scan shift and at-speed capture modes. A line card carries eight instances for 16 PON ports.

<img src="doc/figures/layout_run08.png" width="480" alt="Routed layout of runs 08 to 11">

The routed layout of run 08, identical to that of runs 09 to 11, with the supply grid hidden: the ingress register files in pairs at the north and south of the west third, the two key SRAMs on either side of the keystream engine's column, and the bandwidth-map SRAMs at the east corners.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from two runs of commit 6e5401c, each from a clean checkout with an empty build folder and an empty home folder (`runs/10_release.rst`):

- run 10, `make signoff`: the flow to GDS, the hand-off views, one whole run of the sign-off command, which ended in **SIGNOFF PASS**, and every own check, all of which passed;
- run 11, `make release`: the same build and `signoff run --release`, which ended in **SIGNOFF PASS** with nothing open.

Commits after 6e5401c up to the release change documents and run records only.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| LCLK and FCLK setup, SS with 5% OCV | WNS >= 0 in every mode | +35.1 ps at SS in func, shift and capture (lclk, S-box stage of a round unit) | 10, 6e5401c |
| Hold at FF | >= 0 in every mode | +10.4 ps at FF (`apb_pwdata[23]` to its input register in shift); +11.0 ps in func; +41.2 ps at SS | 10, 6e5401c |
| Skew per domain and mode | <= 80 ps | 18 ps lclk, 27 ps fclk, 18 ps pclk at SS, every mode | 10, 6e5401c |
| Insertion delay | <= 350 ps | 284 ps lclk, 307 ps fclk, 205 ps pclk at SS | 10, 6e5401c |
| Clock-gating checks on each controller switch | pass in every mode | every switch AND that passes a clock has its inferred checks at SS and FF on the routed layout; least slack 62.1 ps setup (LCLK functional gate, SS), 23.4 ps hold (LCLK scan gate, FF) | 10, 6e5401c |
| Programmed pulse count | exactly as programmed | 1 or 2 pulses in the chosen domain only, on the RTL and on the routed netlist with extracted SS and FF delays; 804 per load and unload in every domain | 10, 6e5401c |
| SLVT share | <= 25% of cells | 0.8% (474 of 59,541 logic cells) | 10, 6e5401c |
| Outline | 1.6:1 at 56%, die at most 30,000 um2 | 218.21 x 136.35 um, 1.600:1, 29,753 um2; 56.49% of the core after routing | 10, 6e5401c |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | 10, 6e5401c |
| Static IR drop | <= 2.5% per rail | 2.01% on VDD, 2.03% on VSS, fed at the core ring's edges (estimate: SRAMs at their typical views plus 1.5 mW each) | 10, 6e5401c |
| DRC | no marker beyond a stock block's | 0 markers beyond the rules that stock blocks break, on the windows that the check samples; 0 router violations | 10, 6e5401c |
| Scan | 16 chains within 10% of mean | 16 chains of 803 or 804 flops, scan-shift simulation passes | 10, 6e5401c |
| Lane throughput | 1.0 byte per cycle on the slower lane | 1.0000 in the workload run | 10, 6e5401c |
| Cells | about 50,000 planned (limit 100,000) | 52,595 after synthesis, 2 round units | 10, 6e5401c |

The block is flat, so timing across a hierarchy does not apply. Power, IR drop and the paths through the SRAMs rest on the SRAMs' typical-only views and are estimates. The layout has been byte-identical since run 08 (`runs/08_outline.rst` gives the cause and effect of each class closed on the final outline).

## What is closed and what is open

Closed: the specification, the reference model and the self-checking testbench, whose twelve runs pass on the RTL, on the synthesized netlist and on the routed netlist; coverage of 98.0% of lines and 97.2% of branches; the RTL at full size; constraints for all three modes; scan insertion with 16 balanced chains and lock-up latches; clock trees within their insertion and skew limits in every mode; clock-gating checks on every controller switch in every mode at SS and FF on the routed layout; the pulse count on the RTL and on the routed netlist with extracted delays; the test-mode entry and exit rules, with each ordering rule broken once to show the outcome that the interface states; routing to GDS with a power grid fed at the core ring's edges; the outline at 56% of the core in a 1.6:1 die of 29,753 um2; the hand-off views (GDS, routed database, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, SDC for each mode and the scan description), of which the LEF and the Liberty models are committed in `views/` and held equal to the built ones by the sign-off command, and whose models agree with the routed netlist within 1% at every port at SS and FF. Open: nothing stands in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 36604cc, and runs 03 to 11 were built from it.

The mutant check of the sign-off command catches 28 of 30 mutants over all modules and 18 of 20 in control logic. Survivors 19 and 21, in the FCLK controller's scan-enable latch, are killed by the test-mode simulation (`make test-mode-mutants`), which the sign-off command does not run, so it still counts them. Survivors 95 (a header-byte compare in port 0's packer) and 102 (the request index of port 0's scheduler) are proved equal to the unmutated RTL at every port of `weft_tc` from reset by the equivalence checker (`make mutant-proof`, `runs/mutant_proofs.rst`), each with a relation that the checker proves along with the ports. The proofs hold for the mutants as the project applies them to the RTL source, and that these are the sign-off check's own mutants rests on the bench, not on a proof.

Weaknesses found and not covered: the DRC deck judges only the windows that the check samples (62 of 308 a run; seven draws, the release run's and six more seeds, all passed, which on average leaves about a fifth of the die undrawn); the RTL proof rests on 20,000 random cycles for 106 of 40,274 compare points; the hand-off views have not been read by a parent design, and the timing models cover the functional mode only; the model comparison uses one point of each table (no driving cell, 4 fF) and leaves TT out; the pulse count on the routed netlist counts edges at the clock nets' drivers, not at each pin, and enters test mode at one clock phase; the test-mode simulation uses model delays (50 ps on flop and latch outputs, none on gates), and violations of the entry and exit rules were simulated on LCLK and PCLK only. Hold at FF keeps 10.4 ps, against the 15 ps that the flow's repair aims at, because detailed routing takes back about 5 ps of the global route's estimate. `doc/design_review.rst` lists each review finding with the test or run that covers it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything a landing must pass (what `.ci/run` calls): the sign-off command's lock, design, bench, mutant and coverage checks, the unit tests with the test-mode simulation, the four-state reset check, the flow through placement, the floorplan check, the clock-gating check count, equivalence of the placed netlist with the RTL and the early sign-off run |
| `make signoff` | From a clean checkout: the whole flow to GDS, the hand-off views, one whole run of the sign-off command, then every own check |
| `make release` | The same build and views, then the sign-off command's release run into `build/signoff/release` |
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
