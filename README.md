# Weft-TC

Weft-TC is a two-port XGS-PON OLT downstream framer with AES-128 counter-mode payload encryption, built as one flat block, `weft_tc`, in the ASAP7 kit. Each port builds the 125 us downstream PHY frame on its own byte lane at 1244.16 MHz: the synchronization block, the framing header from the bandwidth map and the PLOAM queue, and XGEM frames with HEC, fragmented at frame ends and padded with idle XGEM. Payload arrives on one 64-bit AXI4-Stream at 1000 MHz, keys, PLOAM messages and configuration over APB at 100 MHz. The block holds about 55,000 cells and 12 SRAMs, and works in functional, scan shift and at-speed capture modes.

![Placed layout, run 02 (commit 0fc24e7)](doc/figures/placement_run02.png)

The picture is the placed layout of run 02 with the supply straps hidden: the ingress register files on the west edge, the two key SRAMs on either side of the keystream engine's column, and the bandwidth-map SRAMs at the east corners.

## Targets

The design is **not signed off**. It has been placed, routed and streamed to GDS once (run 03), and a run of the sign-off command's logic, timing, layout and decks groups on that layout leaves the misses listed in `signoff/pending`. Figures below come from the runs named; run 02 is from a clean checkout of its commit, run 03 from an empty build with the RTL of f83f58d and the back-end scripts of 1f080cc.

| Target | Specification | Measured | Run |
|---|---|---|---|
| LCLK setup, SS with 5% OCV | 803.75 ps, WNS >= 0 | +23.2 ps routed and extracted (func); +1.3 ps placed | 03; 02 |
| FCLK setup | 1,000 ps, WNS >= 0 | routed func met (worst design slack +23.2 ps); +134.1 ps placed | 03; 02 |
| Hold at FF | >= 0 | +4.6 ps (func), +3.1 ps (shift, capture) | 03 |
| Setup in shift and capture | >= 0 | -1,677.8 ps on the 28 scan-port paths; every other path met | 03 (open) |
| Skew per domain and mode | <= 80 ps | 19 ps lclk, 33 ps fclk, 20 ps pclk at SS, every mode | 03 |
| Insertion delay | <= 350 ps | 275 ps lclk, 308 ps fclk, 205 ps pclk at SS | 03 |
| SLVT share | <= 25% of cells | 0.8% (468 buffers) | 03 |
| Outline | 1.6:1 at 56% | 224.21 x 140.13 um, 1.600; 54% after routing | 03 |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | 03 |
| Static IR drop | <= 2.5% per rail | 2.92% VDD, 2.97% VSS (SRAM power from typical views, an estimate) | 03 (open) |
| DRC | no marker beyond a stock block's | 98 V1.S.3 markers | 03 (open) |
| Scan | 16 chains within 10% of mean | 16 chains of 803 or 804 flops, shift simulation passes | 03 |
| Lane throughput | 1.0 byte per cycle on the slower lane | 1.0000 in the workload run | testbench |
| Cells | about 50,000 planned (limit 100,000) | 55,440 after synthesis, 2 round units | 01 |

![Congestion after global routing, run 03](doc/figures/congestion_groute_run03.png)

## What is closed and what is open

Closed: the specification, the reference model and the self-checking testbench, whose eleven runs pass on the RTL and whose mutant check catches 27 of 30 drawn mutants (18 of 20 in control logic); the RTL at full size; the constraints of all three modes, which pass the sign-off command's constraint checks; the flow through placement, with placed timing within its goal at SS. The scan chains, clock trees, routing and GDS exist (run 03). Open, and listed in `signoff/pending`: setup on the scan ports in shift and capture, the IR drop, one via rule, the sclk tree and port buffer, the scan ports' delays in func, gate-level simulation and coverage. Three mutants survive: two in the FCLK controller's scan-enable latch that only illegal test-mode sequences would show, and one HEC bit of the superframe counter that the short runs, which see counts 0 to 2, cannot reach. `doc/design_review.rst` lists each review finding with the test or run that covers it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | Everything a landing must pass (what `.ci/run` calls): the sign-off command's lock, design and bench checks, the unit tests, the four-state reset check, the flow through placement, the floorplan check, the clock-gating check count, equivalence of the placed netlist with the RTL and the early sign-off run |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into `build/flow` |
| `make backend` | Scan stitching, clock trees, routing, the final layout and GDS, with the scan, clock and timing reports |
| `make unit-tests` | The unit tests under `tests/` |
| `make eqcheck` | Equivalence of the placed netlist with the RTL |
| `make early` | The sign-off command's early run on the placed layout |

The project needs the installed design tools and the sign-off command `signoff` (version 1.6d). Which tool runs each step, and every command line that names one, is in `tools/` (see `tools/README.rst`). The build writes only to `build/`.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers
- `doc/plan.rst`: units, pipelines, memories, clocking, floorplan, budgets and power grid
- `doc/scan.rst`: scan chains, clock controllers and the test protocol
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
