# Weft-TC

Weft-TC is a two-port XGS-PON OLT downstream framer with AES-128 counter-mode payload encryption, built as one flat block, `weft_tc`, in the ASAP7 kit. Each port builds the 125 us downstream PHY frame on its own byte lane at 1244.16 MHz: the synchronization block, the framing header from the bandwidth map and the PLOAM queue, and XGEM frames with HEC, fragmented at frame ends and padded with idle XGEM. Payload arrives on one 64-bit AXI4-Stream at 1000 MHz, keys, PLOAM messages and configuration over APB at 100 MHz. The block holds about 53,000 cells after synthesis and 12 SRAMs, and works in functional, scan shift and at-speed capture modes.

![Routed layout, run 09 (commit 2d2463a), the same as run 08's](doc/figures/layout_run08.png)

The picture is the routed layout of runs 08 and 09 with the supply grid hidden: the ingress register files in pairs at the north and south of the west third, the two key SRAMs on either side of the keystream engine's column, and the bandwidth-map SRAMs at the east corners.

## Targets

Run 09, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 2d2463a, ended in **SIGNOFF PASS**: every check of the sign-off command passed or had nothing to judge, in all three modes at the only level, `weft_tc`, with the outline goal of at most 30,000 um2 of die met, and every own check and the hand-off views' check passed. The block is flat, so timing across a hierarchy does not apply. Figures below come from that run unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| LCLK and FCLK setup, SS with 5% OCV | WNS >= 0 in every mode | +35.1 ps at SS in func, shift and capture (lclk, S-box stage of a round unit) | 09 |
| Hold at FF | >= 0 in every mode | +10.4 ps at FF (`apb_pwdata[23]` to its input register in shift); +11.0 ps in func; +41.2 ps at SS | 09 |
| Skew per domain and mode | <= 80 ps | 18 ps lclk, 27 ps fclk, 18 ps pclk at SS, every mode | 09 |
| Insertion delay | <= 350 ps | 284 ps lclk, 307 ps fclk, 205 ps pclk at SS | 09 |
| SLVT share | <= 25% of cells | 0.8% (474 of 59,541 logic cells) | 09 |
| Outline | 1.6:1 at 56%, die at most 30,000 um2 | 218.21 x 136.35 um, 1.600:1, 29,753 um2; 56.49% of the core after routing | 09 |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | 09 |
| Static IR drop | <= 2.5% per rail | 2.01% on VDD, 2.03% on VSS, fed at the core ring's edges (SRAMs at their typical views plus 1.5 mW each) | 09 |
| DRC | no marker beyond a stock block's | 0 markers beyond the rules that stock blocks break, on the 62 of 308 windows that the check samples; 0 router violations | 09 |
| Scan | 16 chains within 10% of mean | 16 chains of 803 or 804 flops, scan-shift simulation passes | 09 |
| Lane throughput | 1.0 byte per cycle on the slower lane | 1.0000 in the workload run | testbench |
| Cells | about 50,000 planned (limit 100,000) | 52,595 after synthesis, 2 round units | 09 |

Run 09 rebuilt every stage from synthesis to GDS from a clean checkout, ran the sign-off command once with every group, the own checks and the hand-off views (`runs/09_record.rst`). Its layout is identical to that of run 08 (`runs/08_outline.rst`), which gives the cause and effect of each class closed on the new outline. Power, IR drop and the paths through the SRAMs rest on the SRAMs' typical-only views and are estimates.

## What is closed and what is open

Closed: the specification, the reference model and the self-checking testbench, whose twelve runs pass on the RTL, on the synthesized netlist and on the routed netlist; coverage of 98.0% of lines and 97.2% of branches; the RTL at full size; constraints for all three modes; scan insertion with 16 balanced chains and lock-up latches; clock trees within their insertion and skew limits in every mode; routing to GDS with a power grid fed at the core ring's edges; the outline at 56% of the core in a 1.6:1 die of 29,753 um2, within the goal of 30,000 um2; the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC for each mode) with a check that they agree. Open: nothing stands in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 36604cc, and runs 03 to 09 were built from it. A later RTL change needs a reason from a report, a review or a failing test.

The mutant check catches 28 of 30 mutants over all modules and 18 of 20 in control logic. Survivors 19 and 21 are in the FCLK controller's scan-enable latch and change behaviour only under test-mode sequences that the interface forbids, so they stay survivors until a test of the test-mode rules can observe them. Survivors 95 (a header-byte compare in port 0's packer) and 102 (the request index of port 0's scheduler) are proved equal to the unmutated RTL at every port of `weft_tc` from reset by the equivalence checker (`make mutant-proof`, `runs/mutant_proofs.rst`), each with a relation that the checker proves along with the ports. The proofs hold for the mutants as the project applies them to the RTL source. That these are the sign-off check's own mutants rests on the bench, which passes on both as it does in the check, not on a proof. The sign-off check, whose own proof gives up after a minute, still counts them as survivors.

Weaknesses found and not yet covered: the entry and exit rules of the test modes are not checked by any test (`doc/scan.rst`); no capture has been simulated on the routed netlist; the DRC deck judges only the windows that the check samples (62 of 308 in run 09); the RTL proof rests on 20,000 random cycles for 106 of 40,274 compare points; the hand-off views have not been read by a parent design, and their timing models cover the functional mode only. Hold at FF keeps 10.4 ps, against the 15 ps that the flow's repair aims at, because detailed routing takes back about 5 ps of the global route's estimate. `doc/design_review.rst` lists each review finding with the test or run that covers it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything a landing must pass (what `.ci/run` calls): the sign-off command's lock, design, bench, mutant and coverage checks, the unit tests, the four-state reset check, the flow through placement, the floorplan check, the clock-gating check count, equivalence of the placed netlist with the RTL and the early sign-off run |
| `make signoff` | From a clean checkout: the whole flow to GDS, one whole run of the sign-off command, every own check, then the hand-off views |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/flow` |
| `make backend` | Scan stitching, clock trees, routing, the final layout and GDS, with the scan, clock and timing reports |
| `make views` | The hand-off views of the routed layout in `build/views` (GDS, routed database, LEF abstract, netlist with and without taps and fill, SPEF, a Liberty model for each of SS, TT and FF, plain SDC for each mode and the scan chains in shift order), then their consistency check and its self-test |
| `make own-checks` | The project's own checks on the routed layout: floorplan, pins and layers, SLVT share, chains, scan shift, trees, gating checks, feed points, taps, routing, four-state reset and the unit tests |
| `make feed-points` | Rewrites the IR-drop feed points in `signoff/feed_points.toml` from the routed layout |
| `make unit-tests` | The unit tests under `tests/` |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make mutant-proof` | Proofs that the mutant check's survivors 95 and 102 change no port from reset |
| `make early` | The sign-off command's early run on the placed layout |

The project needs the installed design tools and the sign-off command `signoff` (version 1.6d), which is the project's sign-off: only its SIGNOFF PASS counts. Which tool runs each step, and every command line that names one, is in `tools/` (see `tools/README.rst`). The build writes only to `build/`.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers
- `doc/plan.rst`: units, pipelines, memories, clocking, floorplan, budgets and power grid
- `doc/scan.rst`: scan chains, clock controllers and the test protocol
- `doc/integration.rst`: what chip integration needs to know
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
