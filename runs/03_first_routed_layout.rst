First routed layout
===================

The back-end stages were run once from an empty build folder with the RTL and constraints of commit f83f58d and the back-end scripts that were then committed as 1f080cc (only the congestion picture script was edited after). The flow took about 9 minutes from synthesis to GDS. The sign-off command was then run with the groups logic, timing, layout and decks on an earlier layout from a draft of the same scripts, which the later one matches in every figure that both report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - scan chains
     - 16, of 803 or 804 flops (mean 803.8), two lock-up latches, none ending on a synchronizer's first stage; the scan-shift simulation passes through every chain and fails on a copy with a chain cut
   * - clock trees (func, shift, capture)
     - insertion at SS 275 ps (lclk), 308 ps (fclk), 205 ps (pclk), skew 19, 33 and 20 ps, sink slew at TT 28 to 35 ps: every limit met in every mode
   * - global route
     - overflow 0
   * - detailed route
     - 0 violations, 0 antenna violations, M1 to M7
   * - setup, func, SS, extracted
     - +23.2 ps
   * - hold, FF, extracted
     - +4.6 ps (func), +3.1 ps (shift and capture)
   * - setup, shift and capture, SS
     - -1,677.8 ps, on the scan ports only
   * - SLVT share
     - 468 of 58,804 cells (0.8%), all buffers: 467 in the clock trees and one at a port
   * - cell area
     - 16,096 um2 with macros, 54% of the core

The sign-off command's groups gave these results on the routed layout. Placement, macros, grid, routing, antenna, crossings, power, parasitics, corners, equivalence with the synthesized netlist and with the RTL, LVS, sdc and exceptions pass; their pending rows are removed. What fails:

- slack: ``setup/shift/SS: -1.6739 ns, scan_in[11] to u_sched0.req_sfc[18]/SI; 14 of 26750 endpoints miss`` and ``output_setup/shift/SS: -1.5922 ns, ... to scan_out[5]``, the same in capture. The cause is in the constraints: the test-mode bound of one LCLK or FCLK period between ``sclk`` and the functional clocks also covers the paths from ``scan_in`` to a chain's first flop and from its last flop to ``scan_out``, whose 2 ns port delays cannot fit under it. Scan data moves only on ``sclk``, so those port paths need their own exception in the test modes, with its reason.
- ir: ``drop/VDD: 2.9241 % (at most 2.5), 18.4 mV at clkbuf_4_3__f__013768_ (50.166, 112.59)``, VSS 2.9654%. The power of the run is 105.6 mW, of which the SRAMs take 81.2 mW from their typical views, against the 18 mW that the plan's 1.5 mW per SRAM assumed, so the strap derivation must be redone with the measured current.
- drc: ``rule/V1.S.3: 98`` corner-to-corner spacing markers between V1 cuts, which stock blocks do not have.
- clocks: ``tree/func: sclk: drives 2 registers with no tree between``, the two scan-enable latches, in every mode.
- electrical: ``port_buffers: sclk`` meets logic with no buffer at the port.
- constrained: in func the stitched scan ports have no input or output delay.
- structure: the two lock-up latches and the two controller latches were not listed under ``[[allow]]``; they now are.

.. image:: ../doc/figures/congestion_groute_run03.png

Not run: gate-level simulation, coverage and the record of figures. Hold in func passes with only 4.6 ps at FF, which leaves little for the 4 to 6 ps that the closing notes report between block and flat timing.
