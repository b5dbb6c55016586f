First whole sign-off run
========================

Every stage from synthesis to GDS was rebuilt in the working tree with the files of commit b64cd3d, with four threads (eight for detailed routing), in about 6 minutes. The sign-off command then ran once with every group and ``--record`` on that layout, which took 72 minutes. The verdict was SIGNOFF FAIL, with four checks failed, none of them on the layout's figures (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - synthesis
     - 52,607 cells, 12,875 of them registers
   * - scan
     - 16 chains of 803 or 804 flops, two lock-up latches; chain check and scan-shift simulation pass
   * - clock trees at SS, func
     - insertion 279 ps (lclk), 314 ps (fclk), 207 ps (pclk); skew 19, 33 and 21 ps; every mode within limits
   * - global and detailed route
     - overflow 0; 0 router violations, M1 to M7
   * - setup at SS, hold at FF (sign-off, every mode)
     - +42.1 ps (``...u_sbox.norm_inv_q[0]`` to ``...u_round_unit.state[21]``), +6.6 ps (``bwm_data[14]`` to ``bwm_data_q[14]``)
   * - power, workload run at SS
     - 105.8 mW, of which 81.2 mW in the SRAMs (typical views plus 1.5 mW each)
   * - static IR drop, fed at the core ring
     - 2.42% (15.2 mV) on VDD, 1.96% (12.4 mV) on VSS
   * - SLVT share
     - 468 of 58,790 logic cells (0.8%)
   * - utilization
     - 53.2% of the core after routing

The sign-off report's lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  grid         7 of 7 items passed, 577 s
    FAIL  crossings    15 of 16 items passed, 755 s
    PASS  equiv        6 of 6 items passed, 919 s
    PASS  power        5 of 5 items passed, 1329 s
    PASS  rtl          7 of 7 items passed, 1573 s
    PASS  routing      6 of 6 items passed, 1604 s
    PASS  coverage     3 of 3 items passed, 1694 s
    PASS  bench        18 of 18 items passed, 1760 s
    PASS  macros       15 of 15 items passed, 1803 s
    PASS  parasitics   3 of 3 items passed, 1829 s
    PASS  electrical   19 of 19 items passed, 1829 s
    PASS  slack        72 of 72 items passed, 1836 s
    PASS  corners      14 of 14 items passed, 1837 s
    PASS  ir           2 of 2 items passed, 2545 s
    PASS  gatesim      24 of 24 items passed, 2950 s
    PASS  drc          3 of 3 items passed, 3055 s
    PASS  mutants      2 of 2 items passed, 3280 s
    FAIL  exceptions   2 of 3 items passed, 4293 s
    PASS  clocks       45 of 45 items passed, 4293 s
    PASS  sdc          32 of 32 items passed, 4295 s
    FAIL  constrained  26 of 27 items passed, 4296 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL weft_tc (not signed off): 25 passed; failed: crossings, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The four failures and what followed:

- crossings: ``scan_out[8] takes u_apb.ploam_msg with no select, enable or clock gate that follows from a listed synchroniser out of pclk``, and the same for ``scan_out[9]``. In func the two chains that end on PLOAM message registers meet ``scan_out``, which is timed on ``sclk``, under the qualified entry of those registers. Commit 03f5314 lists every crossing into ``scan_out`` in func as scheme other, with its reason, and a run of the crossing check alone on this layout then passed.
- exceptions: ``4 of 22 exceptions match no path in any mode``, the four scan-port exceptions. The port constraints were edited while this run was going (03f5314, which leaves the scan-port exceptions out before the chains are stitched), and the check's audit read the edited file while its list of exceptions came from the first. The check's own audit files show each scan-port exception covering 2 to 12 paths. A rebuild from synthesis with the edited constraints gave a byte-identical routed DEF. The check is rerun from a clean checkout in run 07.
- constrained and record: each failed only because its pending row, read at the start of the run, no longer had anything under it. The record check wrote runs/signoff.csv.

.. image:: ../doc/figures/ir_vdd_run06.png

The picture gives the worst VDD drop in each 2 um square, from blue at none to red at the 15.75 mV limit, drawn by ``scripts/ir_map.py`` from the check's voltage file. The drop is deepest in the west third, between the two rows of ingress SRAMs, which draw about 98 mA, and lowest along the north and south edges, where the M7 straps are fed.

What was left out or is weak: the DRC deck ran on 69 of the die's 345 windows, as the command draws them. The proof of the routed netlist against the RTL rests on 20,000 random cycles for 106 of its 40,274 compare points. One set of RC rules serves the slow and the fast corner. Power, IR drop and the paths through the SRAMs rest on their typical-only views. Hold at FF has only 6.6 ps to spare, on an input port path.
