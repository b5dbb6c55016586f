# Weft-TC

Weft-TC is a two-port XGS-PON OLT downstream framer with AES-128 counter-mode payload encryption, built as one flat block, `weft_tc`, in the ASAP7 kit. Each port builds the 125 us downstream PHY frame on its own byte lane at 1244.16 MHz: the synchronization block, the framing header from the bandwidth map and the PLOAM queue, and XGEM frames with HEC, fragmented at frame ends and padded with idle XGEM. Payload arrives on one 64-bit AXI4-Stream at 1000 MHz, keys, PLOAM messages and configuration over APB at 100 MHz. The block holds about 50,000 cells after synthesis and 12 SRAMs, and works in functional, scan shift and at-speed capture modes. A line card carries eight instances for 16 PON ports. Release 2.0 is revision 2 of the register map with clock gating for power: 121 integrated clock gates on the SRAM clocks and on register banks of the LCLK and FCLK domains.

<img src="doc/figures/layout_run19.png" width="480" alt="Routed layout of release 2.0, run 19">

The routed layout of release 2.0 from run 19, with the supply grid hidden: the ingress register files in pairs at the north and south of the west third, the two key SRAMs on either side of the keystream engine's column, and the bandwidth-map SRAMs at the east corners. Release 1.1's layout (`doc/figures/layout_run12.png`) has the same floorplan on a die 3.5 um wider and 2.2 um taller.

## Releases

| Release | Date | Commit of the figures | Runs | What changed |
|---|---|---|---|---|
| 1.0 | 2026-12-20 | 6e5401c | 10 (`make signoff`), 11 (`make release`) | First release: the whole design signed off at its targets in func, shift and capture (`runs/10_release.rst`) |
| 1.1 | 2026-12-21 | e5cf23d (run 15; layout and figures equal to run 12's on 7e66f5a) | 12 and 15 (`make signoff`), 15 (`make release`) | Revision 2: `KEY3_DROP0` and `KEY3_DROP1`, and `ID` 0x57540002, made as an ECO on release 1.0's routed database (`runs/12_eco.rst`, `runs/14_release_1_1.rst`) |
| 2.0 (not yet signed off) | | daeb63f (run 19); 0de8a98 builds the same layout | 19 and 20 (`make signoff`); the release run not yet made | Revision 2 merged into the RTL and laid out anew with clock gating; the die re-derived at 214.70 x 134.19 um; timing models in all three modes (`runs/16_release_2_0.rst`) |

Each release is named by the commit that its figures come from. Releases 1.0 and 1.1 are no longer built by CI or by `make signoff`: `make rebuild-release RELEASE=e5cf23d` clones a released commit into `build/releases`, and runs its own `make signoff` there in a clean environment (run 17 in `runs/16_release_2_0.rst`).

Release 2.0 is not yet signed off: its last complete sign-off run missed one check, its fix is committed and a clean `make signoff` of it had not ended when this README was written, and the release run has not been made. What was run, from `runs/16_release_2_0.rst`:

- **Run 19, `make signoff` of daeb63f from a clean checkout** with an empty build folder and an empty home folder: 28 of the sign-off command's checks passed and one failed (**SIGNOFF FAIL**). The capture mode's exception for the key SRAMs, from `sclk` through their inputs to `sclk_lane`, matched no path in the command's audit, so the exceptions check failed. Of the own checks, the view check failed, because the timer of the model comparison passes no clock through a gate whose test enable is held at 1 and gave 60 shift figures as having no path. Every other own check passed. Every figure below comes from this run, whose goals passed (31.06 mW against at most 70, 9.93 mW of cells against at most 19.66).
- **Commit 0de8a98** narrows the exception to the hold checks (the early run's exception check passes), and makes the comparison time the registers behind the gates (882 shift figures compared, none differing). The layout, the views and every figure are unchanged by it.
- **Run 20**, `make signoff` of 0de8a98 from a clean checkout with `--record`, started at 22:15. It rebuilt the same layout and views, and its own checks all passed (`own checks: 0 failed`), the view check with the model comparison in all three modes among them. Its sign-off run had passed 21 of its checks with none failed when this landed, and the landing stopped it before its verdict, so no SIGNOFF PASS stands for release 2.0 yet.

## Targets

| Target | Specification | Release 2.0 (run 19, daeb63f) | Release 1.1 (run 15, e5cf23d; equal to run 12's) |
|---|---|---|---|
| LCLK and FCLK setup, SS with 5% OCV | WNS >= 0 in every mode | +35.9 ps in func, shift and capture | +20.9 ps in func, shift and capture |
| Hold at FF | >= 0 in every mode | +13.9 ps in shift and capture, +14.2 ps in func | +10.6 ps in shift and capture, +12.1 ps in func |
| Skew per domain and mode | <= 80 ps | 33 ps lclk, 31 ps fclk, 20 ps pclk at SS in func (own clock report; at most 33 ps in every mode) | 26 ps lclk, 27 ps fclk, 18 ps pclk at SS (own clock report) |
| Insertion delay | <= 350 ps | 298 ps lclk, 326 ps fclk, 233 ps pclk at SS in func (own clock report; 310 ps for sclk_lane in capture) | 292 ps lclk, 307 ps fclk, 206 ps pclk at SS (own clock report) |
| Clock sink slew at TT | <= 60 ps | 36.9 ps | 38.7 ps |
| Clock-gating checks | pass in every mode | the 54 switch rows and a row of every gate's enable per mode and corner, 60 in all, pass on the routed layout at SS and FF; the sign-off slack check includes each gate's own setup and hold | 54 rows pass at SS and FF on the routed layout in every mode |
| Programmed pulse count | exactly as programmed | 1 or 2 pulses in the chosen domain only, counted at the switches' outputs and on the ungated tree, on the routed netlist zero-delay and with extracted SS and FF delays; 809 per load and unload | 1 or 2 pulses in the chosen domain only on the routed netlist; 821 per load and unload |
| SLVT share | <= 25% of cells | 1.37% (742 of 54,005 logic cells) | 0.79% (477 logic cells) |
| Outline | 1.6:1 at 56%, die at most 30,000 um2 | re-derived die 214.70 x 134.19 um, 1.600:1, 28,811 um2, since release 1.0's die routes at 54.64%; 56.41% of the core after routing | 218.21 x 136.35 um, 29,753 um2; 56.96% of the core after routing |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | M1 to M7, 0 router violations |
| Static IR drop | <= 2.5% per rail | 0.87% on VDD, 0.85% on VSS (estimate) | 2.01% on VDD, 2.04% on VSS (estimate) |
| DRC | no marker beyond a stock block's | 0 markers beyond the rules that stock blocks break, on the windows that the check samples | 0 markers beyond the rules that stock blocks break, on the windows that the check samples |
| Scan | 16 chains within 10% of mean | 16 chains of 808 or 809 flops (mean 808.3), scan-shift simulation passes with every register gate in the clock paths | 16 chains of 803 to 821 flops (mean 808.1) |
| Lane throughput | 1.0 byte per cycle on the slower lane | 1.0 in the workload run | 1.0 in the workload run |
| Cells | about 50,000 planned (limit 100,000) | 47,108 after synthesis, 121 of them clock gates; 54,005 in the routed netlist, fill and taps aside | 52,005 after synthesis; 60,705 routed |
| Power (workload, SS), goal of release 2.0 | at most 70 mW | 31.06 mW (estimate) | 105.9 mW (estimate) |
| Cells' power (block less macros), goal of release 2.0 | at least 20% below the 24.58 mW of revision 2 without gates, at most 19.66 mW | 9.93 mW, 59.6% below | about 25 mW |
| Gated flops | | 7,600 of the 9,273 LCLK and 1,216 of the 1,737 FCLK register sinks, behind 94 and 7 register gates; every SRAM clock gated | none |

The block is flat, so timing across a hierarchy does not apply. Power, IR drop and the paths through the SRAMs rest on the SRAMs' typical-only views and are estimates. Baseline figures (revision 2 without gates, run 16) are in the design plan (Power) and the run record.

## What is closed and what is open

Closed in release 2.0: revision 2 merged into the RTL, testbench and tests, with `tb/` equal to the specification's locked testbench; 121 hand-instantiated clock gates behind `clock_gate`, on each SRAM clock and on 101 register banks, with their enables as the plan fixes them; tests of a gated bank through an LCLK reset alone, of a one-cycle key read and of a bank loaded in the first cycle after reset, each seen failing on planted faults; the four-state run with every gated clock known from within its reset; the test-mode simulation with its key SRAM clock assertion; the clock-tree script with the SRAM gates in the detour buffers' places and drive-compensated gates sized by load; the layout on a die re-derived from the gated cells, since release 1.0's die routes at 54.64%; the power goals, met with 31.06 mW and 9.93 mW of cells (59.6% below the baseline); the hand-off views in all three modes in `views/`; the baseline and its power by group in the design plan. Closed before: everything of release 1.0 and 1.1 (their records in `runs/`), whose commits rebuild them (`make rebuild-release`).

Open: release 2.0's clean `make signoff` with SIGNOFF PASS (run 20 of 0de8a98 passed every own check and was stopped by the landing before its sign-off verdict), its `--record` figures in `runs/signoff.csv`, and its release run (`make release`). Release 1.1's rebuild (run 17): release 1.0's sign-off run passed every check but the lock check, whose locked testbench is now revision 2's, and release 1.1's own sign-off run, killed once for want of memory, was run again alone (its outcome is in the run record). The mutant proof of survivor 95 (`make mutant-proof`) has not been run on release 2.0's RTL. Nothing stands in `signoff/pending`.

The mutant check catches 27 of 30 mutants and 19 of 20 in control logic, against bars of 26 and 14. Its survivors are listed with the reason for each in the run record (5: a gate enable forced high on a register that holds the same value either way; 10: a counter bit that the bench never reaches; 22: the FCLK controller's `sclk` latch, which the test-mode simulation kills; 95: a packer compare proved harmless in release 1.1). Coverage is 98.0% of lines and 97.1% of branches.

Weaknesses found and not covered: the gated units were compared with their ungated versions by random simulation, not by proof, and the sign-off command's equivalence and RTL checks compare the netlist with the gated RTL; the key SRAMs' hold checks from `sclk` in capture are removed on the strength of the switch's and the gates' logic and of the test-mode simulation's assertion, which uses model delays; the model comparison releases the gates' test enables on its netlist side to work round its timer; FCLK's tree grew by 30 ps against revision 2 without gates, more than the plan's 5 to 13 ps, and keeps 24 ps to the limit; the SRAMs' power rests on their typical-only views, which the gating now charges only on the edges it passes; the pulse count counts at the switches and on the ungated tree, not behind the gates; the die and the pin positions changed, so the abstract must be placed anew at the chip; run 16's own build folder was overwritten by a later make, and its figures were read before that or from its rebuild; and, from release 1.1 and before, the DRC deck judges only the windows that the check samples (62 of 308), the hand-off views have not been read by a parent design, and the test-mode models carry no arcs for the inputs held by case analysis. `doc/design_review.rst` lists each review finding with the test or run that covers it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything a landing must pass (what `.ci/run` calls): the sign-off command's lock, design, bench, mutant and coverage checks, the unit tests with the test-mode simulation and its planted key SRAM gate, the four-state reset check with its planted gate enable, the flow through placement, the floorplan check, the clock-gating check count, equivalence of the placed netlist with the RTL and the early sign-off run |
| `make signoff` | From a clean checkout: the flow to GDS and the hand-off views, then the sign-off run and the own checks side by side |
| `make release` | The same builds and views, then the sign-off command's release run |
| `make rebuild-release RELEASE=COMMIT` | A released commit cloned into `build/releases/COMMIT` and its own `make signoff` (or `RELEASE_TARGET`) run there in a clean environment |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/flow`; `DIE_AREA="W H"` keeps a given die |
| `make backend` | Scan stitching, clock trees, routing, the final layout and GDS, with the scan, clock and timing reports |
| `make views` | The hand-off views of the routed layout in `build/views`, their consistency check, and the comparison of the timing models with the routed netlist in all three modes, each with its self-test |
| `make update-views` | Copies the built LEF and Liberty models of all three modes into `views/` |
| `make own-checks` | The project's own checks on the routed layout: floorplan, pins and layers, SLVT share, chains, scan shift, pulse counts (zero-delay and with extracted delays), trees, gating checks on the synthesized and the routed design, feed points, taps, routing, views, four-state reset and the unit tests |
| `make feed-points` | Rewrites the IR-drop feed points in `signoff/feed_points.toml` from the routed layout |
| `make unit-tests` | The unit tests under `tests/`, the test-mode simulation, and the latter on a key SRAM gate that opens in shift, which must fail |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make mutant-proof` | The proof that the mutant check's survivor 95 changes no port from reset |
| `make test-mode-mutants` | The test-mode simulation on survivor 22, which must fail it |
| `make early` | The sign-off command's early run on the placed layout |
| `make eco`, `make eco-own-checks`, `make eco-signoff` | The block's ECO stage on a routed database, with its start database, patches, registers and sign-off configuration given as `ECO_START`, `ECO_PATCHES`, `ECO_CHANGED`, `ECO_WHOLE` and `ECO_SIGNOFF_CONFIG`. It last ran for release 1.1 (runs 12 and 15) and has not run on release 2.0's database |

The project needs the installed design tools and the sign-off command `signoff` (version 1.6d), which is the project's sign-off: only its SIGNOFF PASS counts. Which tool runs each step, and every command line that names one, is in `tools/` (see `tools/README.rst`). The build writes only to `build/`.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers, the test-mode rules and the outcome of breaking each
- `doc/plan.rst`: units, pipelines, memories, clocking, clock gating, floorplan, budgets, power grid and power
- `doc/scan.rst`: scan chains, clock controllers, the test protocol and the checks of each
- `doc/integration.rst`: the reference for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
