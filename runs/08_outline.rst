Outline at 56%
==============

Run 08 resized the die to the specification's outline and closed every class of check on it. ``make signoff`` ran in a clean checkout of commit b8d2109 with an empty build folder and an empty home folder. Every sign-off check passed but ``record``, which failed only because the outline is new: the core, the die and the wire length moved by more than 2% from run 07's recorded figures. That is the change this run was made for, so the next run writes new figures with ``--record``. Every own check passed (``make own-checks``: floorplan with the routed bound, SLVT share, chains, scan shift, trees, gating checks, feed points, taps, routing, four-state reset, and 3,332 unit tests). The run took 95 minutes.

::

    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
            fail core_area_um2: 28240, recorded as 29848 (within 597)
            fail die_area_um2: 29753, recorded as 31403 (within 628)
            fail wire_length_um: 4.4733e+05, recorded as 4.3428e+05 (within 8.69e+03)
    SIGNOFF FAIL weft_tc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Outline
-------

Runs 03 to 07 sized the core with a 15% allowance for trees and repair on top of the scan netlist, and routed at 53.2%. Run 07 grew 5.7% from the scan netlist to routing, taps and fill aside. The allowance is now 6.5%, and the plan aims at 56.5%, because at exactly 56% the die with its 2.16 um margin would be 30,022 um2 and miss the goal. The plan's floorplan section gives the derivation. The floorplan check now holds the routed utilization within one point of 56% on both sides, and fails on a copy with a die 4% wider.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - die
     - 224.10 x 140.13 um, 31,403 um2
     - 218.21 x 136.35 um, 29,753 um2
   * - core
     - 219.78 x 135.81 um
     - 213.89 x 132.03 um
   * - cells and macros over the core, routed
     - 53.23%
     - 56.49%
   * - cells, routed (taps and fill aside)
     - 9,427 um2
     - 9,493 um2
   * - wire length
     - 434,280 um
     - 447,330 um

The engine column keeps its 45.36 um, and its west edge stays where the west third sets it, so the east third gave up the width.

Setup at SS
-----------

Every mode's worst path is the same one, the S-box's inverse stage into the round state of the second round unit, in the keystream engine's column. Capture is timed at the full LCLK rate, so its paths are those of func.

::

    func, shift, capture SS: u_engine.g_unit[1].u_round_unit.g_state_sbox[5].u_sbox.norm_inv_q[0]
                             -> u_engine.g_unit[1].u_round_unit.state[111]   slack 0.0351

Run 07 had 42.1 ps on a path in the same engine. The smaller die added 3% of wire, and the column's cells sit closer together, so the 7 ps of loss was accepted. No path came within 35 ps of the limit.

Hold at FF and SS
-----------------

Run 07 left 6.6 ps at FF on ``bwm_data[14]`` into its input register. The input paths are the shortest in the block, because an input's minimum delay of 0 counts from the mean clock arrival at the port registers while its capturing register may lie on the late side of that mean, and the path holds only the port buffer, with no clock-to-output delay and no logic. The flow's hold repair aimed at 5 ps, the value that had been carried since the first routed run. It now aims at 15 ps in func and shift, set from two figures: detailed routing took 6.5 ps from the global route's hold estimate in run 07 (10.2 ps to 3.7 ps), and a chip that times the block flat reads hold inside it up to 6 ps worse than the block alone.

::

    shift FF: apb_pwdata[23] -> u_apb.pwdata_q[23]                                 slack 0.0104
    func FF:  u_ingress.u_write.ring_waddr[1] -> u_ingress.u_ring1_2.u_macro      slack 0.0110
    SS, every mode: u_sched1.pointer[1] -> u_engine.slot_soon[1]                  slack 0.0412

The path of ``apb_pwdata[23]`` shows the cause: the reference register sees ``sclk`` at 117.7 ps, the capturing one at 135.5 ps, and the data crosses the port buffer and two hold buffers. Sign-off reads about 4.6 ps less than the flow's 15 ps, which is what detailed routing takes back. The repair added 2,700 hold buffers in all against 2,068 in run 07 (802 after the trees, 135 at global route and 1,763 in shift).

Global routing
--------------

The first global route after the trees overflowed by one track on one edge beside the south-west corner of port 0's key SRAM, at (84.4, 39.9) um, above the adjusted capacity but with free tracks. The repair that followed and the shift-mode route cleared it. The flow at first read an overflow of 1 there too and stopped before detailed routing, because the router had written the earlier route's marker into the report of a route that had none (its warning said so). Global routing now clears the marker category before each route, and the last global route reads 0. The congestion map of the last global route (``doc/figures/congestion_run08.png``) is densest beside the south-west corner of port 0's key SRAM and the south-east corner of port 1's, where the engine's S-box fan-out and the key reads meet the wiring that runs around the SRAMs, and lighter over the column itself.

Power grid
----------

Fed at the core ring's four edges, the static drop is 2.01% on VDD and 2.03% on VSS, against 2.42% and 1.96% in run 07. It is deepest in the west third's middle band, between the register-file pairs, as before (``doc/figures/ir_vdd_run08.png``). The grid's widths and pitches did not change, since the sheet's drop depends on the current and the aspect rather than the size. The power is 105.7 mW, 24.5 mW of it in the cells and 81.2 mW in the SRAMs with the check's 1.5 mW each. The feed points were rewritten from this layout.

Layout checks
-------------

Detailed routing left 0 violations and 0 antenna violations, and the finishing stage filled the gaps between cells with filler cells, offered in every threshold voltage. Sign-off's placement, routing, electrical (slew, capacitance and fanout), grid, macros, LVS and DRC passed, and the taps check passed. The DRC deck ran on 62 of the die's 308 windows, which the check draws, and found no marker beyond the 13 rules that stock blocks break too.

Clocks, SLVT and scan
---------------------

Insertion delay and skew, in ps, from the extracted layout at SS, in every mode:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion, run 07
     - Insertion, run 08
     - Skew, run 07
     - Skew, run 08
   * - lclk
     - 279
     - 284
     - 19
     - 18
   * - fclk
     - 314
     - 307
     - 33
     - 27
   * - pclk
     - 207
     - 205
     - 21
     - 18

In shift and capture ``sclk`` enters each tree at its controller, and reaches the LCLK, FCLK and PCLK registers at SS in 276, 257 and 213 ps, with the skews above. SLVT cells are 0.80% of the logic cells (474 of 59,541). The 16 chains hold 803 or 804 flops, restitched after the new placement, and the scan-shift simulation passes through all of them on the routed netlist.

ECO
---

Nothing was left to mend after the router: no setup, hold, slew, capacitance or DRC violation in any mode or corner. No ECO stage was added.
