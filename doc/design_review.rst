Design review
=============

The plan was reviewed by reading, before any design work, by passes that were given only the requirements and the plan. A second reading of the plan later added the cases S1 to S5. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With round-robin slot grants, port 1 can take the slot that port 0 counted on for an 8-byte payload placed three cycles earlier. The block then returns 12 cycles after the payload has left, and the aligner stays out of step from then on.
     - high
     - Each port owns one slot of every round unit at fixed phases, and the scheduler requests its blocks only in its own slots, so grants are known at placement.
     - ``test=short_phase``, and the engine's assertion on requests outside the port's slot
   * - R2
     - Requesting all 94 blocks of a 1,500-byte payload at placement leaves about 77 blocks, some 10 kbit per port, waiting in the aligner.
     - medium
     - Each block is requested only when its first byte is within the issue window, so the aligner holds at most four blocks.
     - ``test=long`` and the aligner's occupancy assertion in every run
   * - R3
     - A throughput figure that counts only payload bytes can never reach 1.0 (at most about 0.87), and one that counts every lane byte reads 1.0 even when the scheduler throttles.
     - medium
     - The figure counts matched lane bytes less idle fill that the frame rules do not require.
     - ``test=workload``, ``test=worst_short``, and the two-unit run of ``test=worst_short``, which must read below 1.0 with every byte matched
   * - R4
     - A select flop on raw ``lclk`` checked against ``sclk`` gives edges 7.5 ps apart, a synthesized mux maps to AO22 with no gating check, and a select flop on ``sclk`` never resets in ``func`` and can hold LCLK off.
     - high
     - The controller is a switch of instantiated AND and OR cells, its functional enable registered on the falling edge of its own clock, its ``sclk`` enable a latch, both forced by ``test_mode`` low and kept off the chains.
     - the gating-check count per controller and mode on the synthesized netlist and on the routed layout with its parasitics at SS and FF, the pulse-count simulations on the RTL and on the routed netlist with extracted delays, the test-mode simulation of entry, exit and each broken ordering rule, and every bench run, which starts ``func`` from power-up with ``sclk`` stopped
   * - R5
     - An idle port with an empty map and no PLOAM has a 135,428-byte XGEM region, 4 modulo 8, so 8-byte idle frames leave 4 bytes that nothing can fill. Every map and PLOAM count gives the same.
     - high
     - The frame filling rules never leave 4 bytes: a 12-byte idle frame or a fragment that fills the region exactly.
     - ``test=frame_end``, with regions ending 4, 8, 12 and 16 bytes past the last whole SDU, idle and loaded
   * - R6
     - An FCLK reset that flushes the ring cuts a payload after its header has announced it. After an LCLK reset the write side commits the rest of a cut SDU as a whole one. A PCLK reset clears a PLOAM message that the lane is reading.
     - medium
     - An FCLK reset discards only the SDU being written, the rest of a cut SDU is discarded up to its last beat, and a committed PLOAM slot belongs to the lane until sent.
     - ``test=lrst``, ``test=frst``, ``test=prst``, each with an access in the first cycle after the reset; since release 2.1, ``tests/top/reset_overlap_tb.sv`` for overlapping LCLK and PCLK resets and power-up, the four-state run's check that no PLOAM slot is owned after power-up, ``tests/top/reset_access_tb.sv`` for an APB access that a domain reset meets (release 2.1's run record), and ``tests/top/reset_bands_tb.sv`` (``make reset-bands``) for the near-miss bands of resets that come close without overlapping
   * - R7
     - A 4,097-byte SDU fills the 512-word ring without TLAST, no descriptor exists, and ``s_axis_tready`` stays low for both ports.
     - medium
     - An SDU longer than ``MAX_SDU`` (at most the ring) is accepted, discarded up to its last beat and counted.
     - ``test=oversize``
   * - R8
     - With real clock-to-Q, setup and OCV on clock-to-Q, a round stage built to a 670 ps logic budget arrives 48 ps late before any clock tree.
     - high
     - The LCLK budget leaves about 600 ps of logic with LVT flops and no skew credit, and every stage is built to it.
     - placed timing at SS in the flow through placement, and the record of the first synthesis
   * - R9
     - A tuned tree of this size shows about 300 ps of insertion in LVT, and with the controller and a long run from the pin the total passes 350 ps.
     - medium
     - SLVT clock buffers on M5 and M6 with a non-default rule, the controller next to its pin, and ``lclk`` at the middle of the south edge.
     - the insertion and skew report of the routed layout (run 09: 284 ps on LCLK, 307 ps on FCLK, 205 ps on PCLK at SS, skew at most 27 ps, every mode within limits)
   * - R10
     - Fed only at two edges, about 63 mA per rail needs an effective sheet resistance of 3.2 ohm per square, which stock straps miss (4.5% drop).
     - medium
     - Feed along all four edges, and derive the M7 strap width and pitch before placement. The derivation now takes the current that the sign-off check draws (168 mA a rail), which doubled M7 to 35.4% a rail, and M2 rails and M5 straps every 2.7 um hold the local drop.
     - the sign-off IR-drop check fed at the core ring's edges, and the strap derivation in the plan (run 04 read 5.96% on the old grid; run 06 read 2.42% on VDD and 1.96% on VSS, and run 09 on the smaller die reads 2.01% and 2.03%)
   * - R11
     - With the macros' 6,460 um2 and 8 to 24% cell growth, the first outline lands at 57 to 62%, and the engine column between the key SRAMs is 27 um wide.
     - medium
     - A first die of about 212 x 132 um and an engine column of at least 45 um. Once routed layouts had measured the growth (5.7% in run 07), the die was sized from it to 218.21 x 136.35 um, with the 45.36 um column kept.
     - the floorplan check in CI, which holds the routed layout within a point of 56% (run 09: 56.49%), the congestion map of run 08 and the picture of the first placement
   * - R12
     - The cell ceiling of the limits allows three times the estimate, and choosing the round units by cell count looks like adding logic to reach a size.
     - medium
     - None. The ceiling bounds what synthesis settings alone do to the count, while the project tracks its own count at each synthesis. The requirements set the round units after trial synthesis, and the third unit serves the function by removing the idle fill of R3.
     - the cell counts per unit recorded with the first synthesis
   * - S1
     - After a capture, the ``sclk`` enable, registered on the falling edge of ``sclk``, is still 0 at the first unload pulse, so LCLK and FCLK flops miss it while PCLK flops shift, and chains crossing domains lose a bit.
     - high
     - The ``sclk`` enable is a latch transparent while ``sclk`` is low, and ``scan_en`` and the capture ports change only while ``sclk`` is stopped low.
     - the load, capture and unload simulation of the clock controllers, the same on the routed netlist with 804-pulse loads and unloads around each capture, and the test-mode simulation's case in which ``scan_en`` changes while ``sclk`` is high
   * - S2
     - After a 4-byte tail frame, an encrypted SDU placed one frame ahead has 20 cycles until its payload, while its keystream needs 25 or more.
     - high
     - The scheduler places up to 96 bytes ahead through an 8-record queue, and a frame is placed only where its first blocks return in time.
     - ``test=frame_end`` and ``test=short_phase``, and the aligner's assertion on a missing block
   * - S3
     - An FCLK reset after beat 100 of 188 leaves beats 101 to 188 to be committed as a new 704-byte SDU, and discarding up to TLAST after a reset between SDUs loses a good one.
     - medium
     - An in-packet flag that only a reset of both domains clears. After either reset alone the rest is discarded up to TLAST only if the flag was set, and the source goes on with its SDU across the reset.
     - ``test=frst`` and ``test=lrst``, each in mid-SDU and between SDUs
   * - S4
     - If idle counts against the figure only while a complete SDU waits, an ingress that accepts one word every 8 cycles sends 60% idle and still reads 1.0.
     - medium
     - The workload keeps SDUs offered for both ports through the window, and every idle byte there counts as lost unless rule 3 requires it.
     - ``test=workload``
   * - S5
     - Map writes for frame N+2 after the commit for N+1 but before the page swap overwrite the committed map, and N+1 carries a mix of both.
     - high
     - A commit closes the page until the swap. Later writes and commits are ignored and counted, and ``bwm_open`` shows when the page is open.
     - ``test=control``

Revision 2
----------

The first change after release 1.0, revision 2 with its key-drop counters, was reviewed in one pass by reading its section of the plan against the requirements and the released project. The budgets were recomputed and none failed: at most about 114 um2 is added, so the routed utilization stays under 57% on the same die, and the longest chain with every new flop on it would be 872 flops against the 888 that 10% about the mean allows. The four findings were each fixed in the plan before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Shift hold repair adds about 0.14 buffers per chain hop, so the new flops bring hold buffers at FF, more with the new functional paths. Repaired after the reroute and the fill, they find no site and stay unrouted, so the routing check fails, or shift hold fails without them.
     - medium
     - The ECO's order is fill removed, place, stitch, join the tree, repair setup and hold in func and shift at SS and FF, reroute, repair antennas, and fill last.
     - the ECO's stages and their before-and-after table in run 12, and the ECO's sign-off runs in runs 12, 14 and 15 (routing, hold at FF in shift)
   * - E2
     - With the release's design description and synthesis netlist, the ECO's sign-off configuration compares the ECO netlist with release 1.0's RTL and runs the old bench, so the RTL and equivalence checks fail on the new counters and the scheduler's drop event, and mutants and coverage judge the old RTL.
     - medium
     - The ECO has its own design description, which names the patched copy's RTL and testbench, ``files.synth`` set to the patched RTL's netlist, and its figures recorded under its own name (``weft_tc_eco``).
     - the ECO's sign-off runs in runs 12, 14 and 15, whose RTL, equivalence, bench, mutant and coverage checks read the patched copy
   * - E3
     - The unit tests read the frozen ``rtl/`` and the test-mode simulation reads ``design.json``, so run for the ECO they retest release 1.0. On the patched RTL the lane test expects 25 drop pulses where 15 now come, and five benches expect ID 0x57540001.
     - medium
     - Every runner takes its sources from ``SOURCE_ROOT``, and the test patch changes the expectations.
     - ``make eco-unit-tests`` (in CI) on the patched copy, and ``make eco-unit-tests-frozen``, in which release 1.0's expectations must fail there (lane, top and test-mode runners)
   * - E4
     - ``ID`` is a constant of ``apb_regs``, read in the PCLK domain. An ECO that takes in only the cones of the scheduler and the LCLK register file leaves ``ID`` at 0x57540001, so software cannot tell the revisions apart.
     - low
     - The ``ID`` read path (``apb_prdata[1:0]``) is among the changed registers that the ECO takes in, named in the ECO's settings because a read of address 0 is too rare for the random simulation to see.
     - the equivalence check of the ECO's sign-off run against the patched RTL, and the ``ID`` reads of ``test=lrst,key_drop`` and of the patched unit tests


Release 2.0
-----------

Clock gating for power was reviewed in one pass by reading its section of the plan against the requirements, the rest of the plan, the released project and the kit's views. The recomputed budgets held: gated, the macros come to about 22 mW against 81 mW, so the block lands well under the 70 mW target even with no saving in the cells; the enable paths keep about 500 ps of logic at SS; the kit's gates have a negative enable hold; the controllers idle low, so each gate's latch is transparent before a capture pulse; and the ingress write side's cross-domain clears are load conditions or single bits, so gating loses none of them. The five findings were each fixed in the plan before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With a registered copy of the key SRAM's combinational chip enable as the gate's enable, a read requested for one cycle finds the gate closed, and the engine uses the previous ONU's key. A gated aligner entry enabled by a delayed push captures the next cycle's keystream block.
     - medium
     - Each enable is that cycle's load condition or chip enable. A deep condition is computed a cycle early from registered state and registered, or the bank stays ungated. The key and map SRAM enables are timed as combinational enable paths.
     - the one-cycle reads of ``tests/gating`` (``key_tb``), which fail on a registered copy of the enable; the locked bench on the RTL and in the sign-off run's simulations of the synthesized and routed netlists; the sign-off slack check, which includes each gate's own setup and hold; the project's gating check of every gate's enable on the routed layout
   * - P2
     - The released clock-tree script takes every macro clock pin off its net and hangs it back near the nearest register leaf on that net. A gated macro clock's net holds only the gate and the macro pin, so no leaf is found and the script stops for all twelve macros.
     - medium
     - The macro's gate takes the place of the detour buffer: the gate's clock pin leaves the tree, and afterwards it is fed from the net above the nearest leaf and placed beside its macro. Pins driven by a gate stay on it.
     - the flow through clock trees and routing, and the own clock report of insertion and skew per domain and mode (release 2.0's run record)
   * - P3
     - At 56.96% of the core in release 1.1, no die passes above 57%: keeping the die fails the floorplan check, and a die re-derived at 56% passes the locked 30,000 um2 as soon as cells and macros exceed 15,950 um2.
     - medium
     - The die is kept, and re-derived at 56% in 1.6:1 only if the routed utilization falls below 55%, which makes it smaller. Above 57% area is recovered in the cells.
     - the layout on release 1.0's die, routed at 54.64%, and the re-derived die of 214.70 x 134.19 um at 56.41% (release 2.0's run record); the floorplan check and the sign-off die figure
   * - P4
     - ``ICGx4`` in the tree takes about 48 ps more than the buffer it replaces at SS, which would take FCLK's insertion from 307 to about 355 ps.
     - low
     - Tree gates are the drive-compensated ``ICGx5p33DC`` to ``ICGx8DC``, with their 5.8 fF clock pins in the load of the level above.
     - the own clock report after the clock tree stage and on the routed layout in every mode and corner; in release 2.1, judged on the latest late arrival, FCLK at 226.6 ps and LCLK at 297.3 ps at SS in ``func`` (release 2.1's run record, run 22)
   * - P5
     - The plan held a gate enable forced high to be equivalent. With its multiplexer gone, a gated ``KEY3_DROP0`` whose enable is held high counts every cycle, and the bench reads it, so that mutant is caught. Any survivor counts against the mutant check's bars, which the locked bench cannot answer in this job.
     - low
     - A mutant is replaced only where a proof shows it changes no output. Each new survivor is listed with its mutant and the reason.
     - the sign-off mutant check of release 2.1 (27 of 30 and 19 of 20 caught) and the survivors' rows in release 2.1's run record; the counters' increment stays in their enables, and the bench fails with ``KEY3_DROP0``'s enable held high
