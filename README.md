# Weft-TC

Weft-TC is a two-port XGS-PON OLT downstream framer with AES-128 counter-mode payload encryption, built as one flat block, `weft_tc`, in the ASAP7 kit. Each port builds the 125 us downstream PHY frame on its own byte lane at 1244.16 MHz: the synchronization block, the framing header from the bandwidth map and the PLOAM queue, and XGEM frames with HEC, fragmented at frame ends and padded with idle XGEM. Payload arrives on one 64-bit AXI4-Stream at 1000 MHz, keys, PLOAM messages and configuration over APB at 100 MHz. The block holds about 50,000 cells after synthesis and 12 SRAMs, and works in functional, scan shift and at-speed capture modes. A line card carries eight instances for 16 PON ports. Release 2.0 is revision 2 of the register map with clock gating for power: 121 integrated clock gates on the SRAM clocks and on register banks of the LCLK and FCLK domains.

<img src="doc/figures/layout_run27.png" width="480" alt="Routed layout of release 2.2, run 27">

The routed layout of release 2.2 from run 27 (commit ee565d1), with the supply grid hidden: the ingress register files in pairs at the north and south of the west third, the two key SRAMs on either side of the keystream engine's column, and the bandwidth-map SRAMs at the east corners. Release 2.1's layout (`doc/figures/layout_run23.png`) differs only where `test_mode` runs, and release 2.0's (`doc/figures/layout_run19.png`) has the same floorplan on a die 0.16 um wider and 0.27 um taller.

## Releases

| Release | Date | Commit of the figures | Runs | What changed |
|---|---|---|---|---|
| 1.0 | 2026-12-20 | 6e5401c | 10 (`make signoff`), 11 (`make release`) | First release: the whole design signed off at its targets in func, shift and capture (`runs/10_release.rst`) |
| 1.1 | 2026-12-21 | e5cf23d (run 15; layout and figures equal to run 12's on 7e66f5a) | 12 and 15 (`make signoff`), 15 (`make release`) | Revision 2: `KEY3_DROP0` and `KEY3_DROP1`, and `ID` 0x57540002, made as an ECO on release 1.0's routed database (`runs/12_eco.rst`, `runs/14_release_1_1.rst`) |
| 2.0 (never signed off) | | daeb63f (run 19); 0de8a98 builds the same layout | 19 and 20 (`make signoff`) | Revision 2 merged into the RTL and laid out anew with clock gating; timing models in all three modes (`runs/16_release_2_0.rst`) |
| 2.1 | 2026-12-22 | fcc46ce (run 24, SIGNOFF PASS; layout and figures equal to run 23's on ec30f28) | 21 and 22 (flow), 23 and 24 (`make signoff`), 25 (`make release` of 08f4c32, SIGNOFF PASS), 26 (`make signoff` of 0ce1091) | Release 2.0's lane restart, joint resets, APB errors at a domain reset and assertions in test mode repaired; `scan_en` timed in capture; clock limits judged with OCV and met by new clock-tree work; the HEC as balanced trees; the die re-derived at 214.54 x 133.92 um (`runs/21_release_2_1.rst`). Two own checks failed, so its `make signoff` exited 2 |
| 2.2 | 2026-12-23 | ee565d1 (run 27, SIGNOFF PASS and every own check passed) | 26 and 27 (`make signoff`), 28 (`make release` of 7d3e3a1, SIGNOFF PASS) | `test_mode` at the west end of the south pins with a strong port buffer and a repeater, so that it reaches the FCLK controller within 48 ps at SS; the same RTL, constraints, die and other pins as release 2.1 (`runs/26_test_entry.rst`) |

Each release is named by the commit that its figures come from. Releases 1.0 and 1.1 are no longer built by CI or by `make signoff`: `make rebuild-release RELEASE=e5cf23d` clones a released commit into `build/releases`, and runs its own `make signoff` there in a clean environment (run 17 in `runs/16_release_2_0.rst`). Release 2.0 never reached SIGNOFF PASS, and release 2.1 replaced it. Release 2.2 replaces release 2.1, whose abstract differs in the `test_mode` pin alone.

Release 2.2's sign-off, from `runs/26_test_entry.rst` (release 2.1's runs are in `runs/21_release_2_1.rst`):

- **Run 26, `make signoff` of 0ce1091 (release 2.1) from a clean checkout** on a new machine: SIGNOFF PASS, but the pulse count with extracted delays and the view check failed, so the target exited 2.
- **Run 27, `make signoff` of ee565d1 from a clean checkout** with an empty build folder and an empty home folder, with `--record`: **SIGNOFF PASS** (29 checks), all 16 own checks passed, and the target ended with `signed off`. Every figure below comes from run 27, whose figures are in `runs/signoff.csv`. The commits after ee565d1 change the own-check runner's word for a listed miss, keep Python's byte code out of the source tree, and change documents and comments.
- **Run 28, `make release` of 7d3e3a1** from a clean checkout: the same layout, and the sign-off command's release run ended in **SIGNOFF PASS** (30 checks passed, the record check holding run 27's figures).

## Targets

| Target | Specification | Release 2.2 (run 27, ee565d1) | Release 2.1 (runs 23 to 26) |
|---|---|---|---|
| LCLK and FCLK setup, SS with 5% OCV | WNS >= 0 in every mode | +39.0 ps in func, shift and capture | +38.75 ps in func, shift and capture |
| Hold at FF | >= 0 in every mode | +8.5 ps in every mode | +6.4 ps in shift and capture, +8.2 ps in func |
| Skew per domain and mode | <= 80 ps | 75.5 ps lclk, 53.1 ps fclk, 38.5 ps pclk at SS in func, latest late less earliest early arrival (own clock report; at most 75.5 ps in every mode and corner) | 72.2 ps lclk, 54.1 ps fclk, 38.8 ps pclk at SS in func |
| Insertion delay | <= 350 ps | 301.3 ps lclk, 227.3 ps fclk, 219.2 ps pclk at SS in func, latest late arrival (own clock report; 310.6 ps for sclk at the LCLK sinks in shift) | 297.3 ps lclk, 226.6 ps fclk, 226.9 ps pclk; 308.5 ps for sclk |
| Clock sink slew at TT | <= 60 ps | 37.1 ps | 36.7 ps |
| `scan_en` in capture | at-speed capture closed at full rate | its fall reaches every SE pin, gate test enable and SRAM enable within three lclk periods less setup: least slack 814.4 ps at SS, 1,640.6 ps at FF (latest arrival 1,497.8 ps) | least slack 845.9 ps at SS, 1,658.1 ps at FF |
| Clock-gating checks | pass in every mode | the 54 switch rows and a row of every gate's enable per mode and corner, 60 in all, pass on the routed layout at SS and FF (own check); the sign-off slack check includes each gate's own setup and hold | the same 60 rows pass |
| Programmed pulse count | exactly as programmed | 1 or 2 pulses in the chosen domain only, counted at the switches' outputs and on the ungated tree, 811 per load and unload: all 11 windows pass zero-delay on the routed netlist, and with extracted SS and FF delays | zero-delay all 11 windows pass; with extracted delays the load after entry into test mode fails (812 FCLK edges, not 811) |
| SLVT share | <= 25% of cells | 1.04% (549 of 52,787 logic cells) | 1.24% (652 of 52,538 logic cells) |
| Outline | 1.6:1 at 56%, die at most 30,000 um2 | die 214.54 x 133.92 um, 1.602:1, 28,731 um2; 56.18% of the core after routing | the same die; 56.05% |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | M1 to M7, 0 router violations |
| Static IR drop | <= 2.5% per rail | 0.84% on VDD, 0.74% on VSS (estimate) | 0.79% on VDD, 0.84% on VSS (estimate) |
| DRC | no marker beyond a stock block's | 0 markers beyond the rules that stock blocks break (47,022 stock markers), on the 62 windows that the check samples | 0 markers beyond them (47,053 stock markers) |
| Scan | 16 chains within 10% of mean | 16 chains of 810 or 811 flops, scan-shift simulation passes through all 16 on the routed netlist | the same chains |
| Lane throughput | 1.0 byte per cycle on the slower lane | 1.0 in the workload run | 1.0 in the workload run |
| Cells | about 50,000 planned (limit 100,000) | 46,886 after synthesis, 121 of them clock gates; 52,787 logic cells in the routed netlist, fill and taps aside | 46,886 after synthesis; 52,538 routed |
| Power (workload, SS), goal of release 2.0 | at most 70 mW | 30.85 mW (estimate) | 31.22 mW (estimate) |
| Cells' power (block less macros), goal of release 2.0 | at least 20% below the 24.58 mW of revision 2 without gates, at most 19.66 mW | 9.72 mW, 60.5% below | 10.09 mW, 59.0% below |

The block is flat, so timing across a hierarchy does not apply. Power, IR drop and the paths through the SRAMs rest on the SRAMs' typical-only views and are estimates. Baseline figures (revision 2 without gates, run 16) are in the design plan (Power) and release 2.0's run record.

## What is closed and what is open

Closed in release 2.2: the pulse count with extracted delays passes all 11 windows at SS and FF, since `test_mode` reaches the FCLK controller's enable flop 47.6 ps after its pin at SS and the interface document asks for it 30 ps before `fclk` falls, the bench's own guard; the view check passes in all three modes; `make signoff` passes from a clean checkout (run 27). The own-check runner prints one verdict a check, shows the planted copies' expected failures indented and marked, and treats a failed check as a listed miss only under its own row in `signoff/pending`, with its figure.

Closed in release 2.1: a lane set again after the freeze point at which it would stop takes no new SDU and starts anew, where it cut an SDU and lost its rest; the PCLK domain alone decides a joint LCLK and PCLK reset, so PLOAM ownership no longer flips and no slot is owned after power-up; an APB access that a reset of its target domain meets ends with `apb_pslverr`; the design's assertions stay off in test mode until the joint reset; `scan_en` is timed in capture to every pin it reaches and meets its bound at every corner; the clock report judges insertion and skew on early and late arrivals in every mode and corner, and every limit is met. Each repair has a test that fails on release 2.0 and passes now. The interface document states the lane restart, the near-miss bands of the joint reset, the power-up overlap of two `pclk` cycles, the lane start after an LCLK reset and the APB window, and its clause on when the ingress takes data is corrected; `make reset-bands` measures the near-miss bands at random clock phases and holds the document's figures. Closed before: releases 1.0 and 1.1, and release 2.0's clock gating, power goals and views, which release 2.1 keeps.

Open: nothing stands in `signoff/pending`, and no own check fails. Release 2.2 passed the release run (run 28), which runs no own checks. The view check passes with its closest figure at 0.87 of its tolerance (the hold of `apb_penable` at SS). The timing models are written by the router's timer, which gives the `sclk` side of the PCLK test mux an output slew of 11.0 ps where the sign-off timer gives 14.5 ps, 1.0 ps of `sclk` latency at the PCLK flops, so a hold figure near 100 ps there sits close to its 1% tolerance on any layout.

Listed weaknesses: the view check leaves `scan_en` out of the comparison in capture, where the model writer turns the `set_max_delay` bound into setup arcs that no clocked path matches (the integration notes give the bound instead); the mutant check's survivor 10, a term of the FCLK register bridge, is harmless only for a master that keeps `apb_psel` high until `apb_pready`, as the APB protocol requires, and is not proved (the equivalence checker's free inputs drop `apb_psel` early, where a simulation shows the mutant's response differs); a reset of the target domain asserted less than about 24 ns before `apb_pready` can end an access with `apb_pslverr` = 0, though the reset undoes a write; resets that come close without overlapping may count as joint, as the interface document states: a PCLK reset that begins less than 3.5 ns after an LCLK reset ends always does, and one 3.5 to 15 ns after it may; an LCLK reset that begins less than 1.5 `fclk` cycles after an FCLK reset ends always does, and one 1.5 to 4.5 cycles after it may, which the source cannot see, so the document forbids that band after an FCLK reset that cut an SDU; an LCLK reset that begins less than about two `pclk` cycles before a PCLK reset ends may not count as joint; the pulse count enters test mode at one clock phase only, 65 ps before `fclk` falls, and in the simulation the FCLK enable flop needs `test_mode` 19.4 ps before that edge at SS, so the 30 ps rule leaves about 10 ps; hold at FF is +8.5 ps, below release 2.0's +13.9 ps; LCLK's skew, 75.5 ps of 80, is the clock figure with the least margin, since the 5% derates alone spread each domain by 25 to 30 ps; the gated units were compared with their ungated versions by random simulation, not by proof; the key SRAMs' hold checks from `sclk` in capture are removed on the strength of the switch's and the gates' logic and of the test-mode simulation's assertion; the model comparison releases the gates' test enables on its netlist side to work round its timer; the SRAMs' power rests on their typical-only views; the pulse count counts at the switches and on the ungated tree, not behind the gates; the `test_mode` pin moved, so the abstract must be placed anew at the chip; and, from earlier releases, the DRC deck judges only the windows that the check samples, the hand-off views have not been read by a parent design, and the test-mode models carry no arcs for the inputs held by case analysis. `doc/design_review.rst` lists each review finding with the test or run that covers it.

The mutant check catches 27 of 30 mutants and 19 of 20 in control logic, against bars of 26 and 14. Its survivors are listed with the reason for each in release 2.1's run record (10: a refuse term in the FCLK register bridge that matters only to a master breaking the APB protocol; 11: a counter bit that the bench never reaches; 23: the FCLK controller's `sclk` latch, which the test-mode simulation kills; 96: a packer compare, proved harmless on release 2.1's RTL by `make mutant-proof`). Coverage is 97.9% of lines and 97.1% of branches.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything a landing must pass (what `.ci/run` calls): the sign-off command's lock, design, bench, mutant and coverage checks, the unit tests with the test-mode simulation and its planted key SRAM gate, the four-state reset check with its planted gate enable, the flow through placement, the floorplan check, the clock-gating check count, equivalence of the placed netlist with the RTL and the early sign-off run |
| `make signoff` | From a clean checkout: the flow to GDS and the hand-off views, then the sign-off run and the own checks side by side; it exits 0 when neither fails, and says `signed off` only after SIGNOFF PASS with no listed miss |
| `make release` | The same builds and views, then the sign-off command's release run |
| `make rebuild-release RELEASE=COMMIT` | A released commit cloned into `build/releases/COMMIT` and its own `make signoff` (or `RELEASE_TARGET`) run there in a clean environment |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/flow`; `DIE_AREA="W H"` keeps a given die |
| `make backend` | Scan stitching, clock trees, routing, the final layout and GDS, with the scan, clock and timing reports |
| `make views` | The hand-off views of the routed layout in `build/views`, their consistency check, and the comparison of the timing models with the routed netlist in all three modes, each with its self-test |
| `make update-views` | Copies the built LEF and Liberty models of all three modes into `views/` |
| `make own-checks` | The project's own checks on the routed layout: floorplan, pins and layers, SLVT share, chains, scan shift, pulse counts (zero-delay and with extracted delays), trees, gating checks on the synthesized and the routed design, feed points, taps, routing, views, four-state reset, the unit tests and the reset bands. One verdict a check; a failed check with a row of its own name in `signoff/pending` is a listed miss (MISS), any other a failure |
| `make feed-points` | Rewrites the IR-drop feed points in `signoff/feed_points.toml` from the routed layout |
| `make reset-bands` | The near-miss bands of the joint resets, swept at random clock phases against the interface document's figures (about a minute), then the same with the first band's sure part claimed 3 ns too long, which must fail |
| `make unit-tests` | The unit tests under `tests/`, the test-mode simulation, and the latter on a key SRAM gate that opens in shift, which must fail |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make mutant-proof` | The proof that the mutant check's survivor 96 changes no port from reset (exit 0 on release 2.1's RTL in about 2.5 minutes; see the record of mutant proofs) |
| `make test-mode-mutants` | The test-mode simulation on survivor 23, which must fail it |
| `make early` | The sign-off command's early run on the placed layout |
| `make eco`, `make eco-own-checks`, `make eco-signoff` | The block's ECO stage on a routed database, with its start database, patches, registers and sign-off configuration given as `ECO_START`, `ECO_PATCHES`, `ECO_CHANGED`, `ECO_WHOLE` and `ECO_SIGNOFF_CONFIG`. It last ran for release 1.1 (runs 12 and 15) and has not run on the databases of release 2.0 or 2.1 |

The project needs the installed design tools and the sign-off command `signoff` (version 1.6d), which is the project's sign-off: only its SIGNOFF PASS counts. Which tool runs each step, and every command line that names one, is in `tools/` (see `tools/README.rst`). The build writes only to `build/`.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers, the test-mode rules and the outcome of breaking each
- `doc/plan.rst`: units, pipelines, memories, clocking, clock gating, floorplan, budgets, power grid and power
- `doc/scan.rst`: scan chains, clock controllers, the test protocol and the checks of each
- `doc/integration.rst`: the reference for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
