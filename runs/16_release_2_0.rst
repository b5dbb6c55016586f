Release 2.0: clock gating
=========================

Release 2.0 merges revision 2 into the RTL, testbench and tests and gates the LCLK and FCLK domains for power, with the same ports, pin order, modes, clocks, memories, crossings and register map as release 1.1. Runs 16 to 20 built it. The gating, its enables and its budgets are in the Weft-TC design plan (Clock gating, Power), and the gates in shift and capture in the scan document (Clock gates in shift and capture).

Run 16: the baseline
--------------------

Run 16 built commit 489b80d, revision 2 merged with no clock gate, with the flow of release 1.1 to GDS in a folder of its own, and ran the sign-off power check on it (``signoff run --only power``, with its own ``--out``). The floorplan derived a die of 218.54 x 136.35 um from the merged RTL, 0.33 um wider than release 1.0's, and the layout routed at 56.18% of the core. The flow's own timing gave +31.0 ps of setup at SS and +11.5 ps of hold at FF in every mode, and the clock report 269 ps (LCLK) and 296 ps (FCLK) of insertion at SS with 19 and 31 ps of skew. The power check passed its five items:

::

    PASS  power        5 of 5 items passed, 876 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=105.81

The groups and the largest units and banks are in the design plan (Power). The cells take 24.58 mW, which sets the goal of at most 19.66 mW for release 2.0, and nearly all of it is the clock power of flops that load in few cycles.

The gates
---------

The RTL (295e21b) has 121 integrated gates behind the ``clock_gate`` wrapper: 20 on the SRAM clocks, 94 register gates on LCLK and 7 on FCLK. After synthesis 7,600 LCLK flops and 1,216 FCLK flops are behind a gate, 8,816 of 12,945, and the design has 49,868 cells against 55,799 (``scripts/gate_counts.py`` on the synthesized netlist). Each changed unit was compared with its ungated version by random stimulus from reset, cycle by cycle at its ports (3 to 12 million cycles a unit, each bench seen to fail on planted bad enables), and the equivalence checker's run on ``ingress_write`` ended with no answer, so those comparisons are simulation only. The round unit's result and the ingress read words now hold their last value in cycles where nothing reads them, where the ungated code loaded them; the ports of the engine and of the ingress buffer are unchanged.

The new tests in ``tests/gating`` pass (122 checks) and fail on the planted faults: enables without the reset (10 and 2 checks fail) and a registered copy of the key SRAM's chip enable (33 fail). The four-state run shows all 121 gated clocks known from within their reset, the gates' latches starting unknown, and catches a key SRAM gate enabled from a register without reset. The locked bench, coverage and the mutant check passed on the RTL:

::

    PASS  bench        18 of 18 items passed, 413 s
    PASS  coverage     3 of 3 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 776 s
    figures: lines_percent=98.0 branches_percent=97.08 mutants_percent=90.0 control_mutants_percent=95.0

Run 18: release 1.0's die
-------------------------

The gated RTL was first laid out on release 1.0's die of 218.21 x 136.35 um (``DIE_AREA="218.21 136.35"``), from the working tree of 295e21b with the flow changes that 03b720b commits, then still being edited. It routed at 54.64% of the core, below the floorplan check's lower bound:

::

    FAIL  routed utilization: 54.64% of the core after routing, against 56% within 1 point

The die is therefore re-derived at 56.5% in 1.6:1, as the plan allows below 55%: 214.70 x 134.19 um (28,811 um2), where the same RTL routes at 56.41%. Every later run uses it. The pins keep their edges and order and move with the outline.

Flow changes
------------

The released clock-tree script stopped on every gated SRAM clock, whose net has no register leaf (P2). It now takes the SRAM gate's clock pin off the tree, hangs it on the net above the nearest leaf and places the gate beside its macro. Every gate is a drive-compensated cell in LVT, sized after the tree to the smallest that keeps a 50 ps edge (101 ``ICGx5p33DC``, 20 ``ICGx8DC``). The gates' clock pins and wire first took FCLK to 354 ps, and the tree buffers above the SRAM gates are now resized to bring their arrival back, which gives 326 ps. Stitching keeps the flops behind one gate together, which cut the hold buffers at the tree stage from 2,739 to 1,130.

With the SRAM gates shut in shift, no session of the flow timed the capture mode's paths from the APB registers (``sclk``) into the key SRAMs (``sclk_lane``), and these missed hold by 64 ps at FF in the first sign-off slack run. Repairing them took 1,320 to 2,135 hold buffers and left an overflowing track, so detailed routing refused to start. These paths never occur, since the lane switch passes ``sclk`` only with ``scan_en`` high, which shuts the key SRAMs' gates. The capture constraints remove the hold checks from ``sclk`` into the key SRAMs' inputs, which leaves both setup checks there (against ``sclk_lane``, and the crossing bound against ``lclk``, whose hold check the crossing already removes), and the test-mode simulation asserts that no key SRAM clock edge comes from ``sclk``. That assertion fails on a copy whose key SRAM gate opens in shift (33 of 122 edges). Run 19 had the exception from ``sclk`` through those inputs to ``sclk_lane``, which the sign-off command's early run found to match no path on the placed layout, and 0de8a98 narrowed it to hold only.

Run 19: ``make signoff`` of daeb63f
-----------------------------------

Run 19 built commit daeb63f with ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder and an empty home folder, from 20:07. The builds repeated the layout of the working tree's build (``final.def`` of the same content) and the views equalled the committed ones (``rebuilt`` 10 of 10). The sign-off run took 8,755 s beside the own checks, the rebuild of run 17 and a CI run, and ended in SIGNOFF FAIL with 28 checks passed and one failed:

::

    FAIL  exceptions   2 of 3 items passed, 8003 s
            fail paths: 1 of 19 exceptions match no path in any mode: set_false_path at constraints/weft_tc_capture.sdc:24
    PASS  slack        69 of 69 items passed, 4733 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL weft_tc (not signed off): 28 passed; failed: exceptions; not applicable: frozen, antenna, levels, faults, record

The exception from ``sclk`` through the key SRAMs' inputs to ``sclk_lane`` did remove the failing hold checks in the timer, but the command's audit counts the endpoints that an exception covers by asking for paths with the same options, and a pin given with ``-through`` that is itself the endpoint matched none. The own checks passed but one:

::

    FAIL views
    own checks: 1 failed

The view check itself passed its 78 items, and the model comparison matched every figure in func (615) and capture (882), but in shift it gave 60 figures of the scan ports as having no path in the netlist. The comparison's timer passes no rising edge through a gate whose test enable is held at 1, so the flops behind the register gates had no clock in shift on the netlist side, while the model, written by the layout tool, times them. CI on the same commit failed on the same exception in the sign-off command's early run, with every other item passing.

Commit 0de8a98 fixes both. The exception removes only the hold checks from ``sclk`` into the key SRAMs' inputs, which leaves both setup checks there, and the early run's exception check then passes (3 of 3). The comparison sets the test enable of each gate held at 1 to 0 on its netlist side, which leaves the functional enable free and times the clock through the gate; the shift comparison then matched all 882 figures, and its self-test still failed on a 5% slower arc. Neither change moves the layout: the working tree's rebuild with them gave the same ``final.def`` and the same committed views.

The figures of run 19 are release 2.0's, since its layout is the one that 0de8a98 builds:

::

    figures: bench_lane_bytes_per_cycle=1 synth_cells=47108 die_area_um2=28811 core_area_um2=27323 cell_area_um2=9077
      wire_length_um=4.4796e+05 power_mw=31.065 period_ns=0.80375 setup_slack_ns=0.035946 hold_slack_ns=0.013913
      timed_endpoints=79166 exceptions=19 excepted_endpoints=50420 max_delays_ns=11.804 cell_power_mw=9.9326

Setup at SS is +35.9 ps in every mode, hold at FF +13.9 ps in shift and capture and +14.2 ps in func. The static drop is 0.87% on VDD and 0.85% on VSS, against 2.04% in release 1.1, since the block draws less than a third of the current. The deck found no marker beyond the stock rules (47,351 stock markers) on its 62 sampled windows.

Run 20: ``make signoff`` of 0de8a98
-----------------------------------

Run 20 built commit 0de8a98 with ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder and an empty home folder, from 22:15. Its builds gave the layout of run 19 again (``final.def`` of the same content, views equal to the committed ones). The own checks, run beside the sign-off run, all passed, the view check with its model comparison in all three modes among them (``own checks: 0 failed``). When this record was committed the sign-off run had judged 23 checks, 21 passed and none failed, not applicable: frozen, antenna, the last being:

::

    PASS  macros       15 of 15 items passed, 4135 s

The landing stops it before its verdict, so release 2.0 has no SIGNOFF PASS yet, and its ``--record`` figures are not committed.

Run 17: release 1.1 rebuilt
---------------------------

CI no longer builds releases 1.0 and 1.1, so ``make rebuild-release RELEASE=e5cf23d`` cloned release 1.1's commit into ``build/releases`` and ran its own ``make signoff`` there in a clean environment with an empty home folder, beside the work above. The locked limits were placed beside that checkout by hand.

The builds repeated run 15's layouts. Release 1.0's sign-off run passed every check but the lock check (29 passed; not applicable: frozen, antenna, levels, faults):

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 3 locked files are missing or changed: tb/tb_weft_tc.sv, tb/weft_model.sv

The specification's locked testbench is now release 1.1's, which release 1.0's ``tb/`` predates, so this check cannot pass on release 1.0's files any more. Release 1.1's sign-off run was killed by the kernel for want of memory (exit 137) with four sign-off runs going at once, and was run again alone in the same checkout on the same build (``signoff run signoff/weft_tc_eco.toml -j 4``, 7,599 s). It passed every check but the lock check, for the same reason (30 passed; not applicable: antenna, levels, faults), and its record check passed 16 of 16 figures against run 12's:

::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 3 locked files are missing or changed: tb/tb_weft_tc.sv, tb/weft_model.sv
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL weft_tc_eco (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults

The own checks of both layouts passed (``release 1.0 own checks: exit 0``, ``release 1.1 own checks: exit 0``). ``make signoff`` of the rebuild therefore ended with exit 2 after 14,715 s, on the two lock checks and the killed run. Its builds and figures are run 15's, and release 1.1's power by group, which run 15's record did not give, is in the table below.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (run 16)
     - Release 1.1 (runs 15 and 17)
     - Release 2.0 (run 19)
   * - power, workload at SS
     - 105.81 mW
     - 105.89 mW
     - 31.06 mW
   * - clock, sequential, combinational
     - 5.61, 13.92, 5.05 mW
     - 5.77, 13.91, 4.99 mW
     - 3.16, 4.28, 2.49 mW
   * - macros
     - 81.23 mW
     - 81.23 mW
     - 21.13 mW
   * - internal, switching, leakage
     - 79.03, 7.00, 1.78 mW
     - 79.12, 6.98, 1.79 mW
     - 7.91, 3.24, 1.91 mW
   * - cells (power less macros)
     - 24.58 mW
     - 24.66 mW
     - 9.93 mW, 59.6% below the baseline
   * - cells after synthesis
     - 52,017 instances counted in the netlist
     - 52,005 (sign-off count)
     - 47,108 (sign-off count), 121 of them gates
   * - clock gates, gated flops
     - none
     - none
     - 20 SRAM gates; 94 LCLK gates over 7,600 flops, 7 FCLK gates over 1,216
   * - die, routed utilization
     - 218.54 x 136.35 um, 56.18%
     - 218.21 x 136.35 um, 56.96%
     - 214.70 x 134.19 um, 56.41%
   * - setup at SS, each mode
     - +31.0 ps (flow's own timing)
     - +20.9 ps
     - +35.9 ps
   * - hold at FF, func and the test modes
     - +12.9 and +11.5 ps (flow's own timing)
     - +12.1 and +10.6 ps
     - +14.2 and +13.9 ps
   * - insertion and skew at SS in func, LCLK
     - 269 and 19 ps
     - 292 and 26 ps
     - 298 and 33 ps
   * - the same, FCLK
     - 296 and 31 ps
     - 307 and 27 ps
     - 326 and 31 ps
   * - the same, PCLK
     - 223 and 20 ps
     - 206 and 18 ps
     - 233 and 20 ps
   * - chains
     - 16, mean 808.1 flops
     - 16 of 803 to 821 flops
     - 16 of 808 or 809 flops
   * - static IR drop
     - not run
     - 2.04%
     - 0.87%
   * - SLVT share
     - 0.76%
     - 0.79%
     - 1.37%
   * - mutants caught, all and control
     - not run
     - 28 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - not run
     - 98.0% and 97.2%
     - 98.0% and 97.1%

The baseline's timing figures are the flow's own reports, since only the power check of the sign-off command ran on it. Its build folder was overwritten later by a make of the gated RTL in the same folder, after its power check and its reports had been read; its SLVT share and utilization come from a rebuild of 489b80d by ``make rebuild-release RELEASE=489b80d RELEASE_TARGET=backend``, whose clock report repeated the figures above.

Mutant survivors
----------------

The mutant check of release 2.0 draws again over the changed RTL and catches 27 of 30 mutants and 19 of 20 in control logic, against the bars of 26 and 14. The locked testbench cannot gain a test in this release, so each survivor stays listed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it
   * - 5
     - ``!rst_n`` stuck at 1 in ``u_key0.read_load``, the enable of the key read data register's gate
     - The register then loads in every cycle, as it did before gating. The SRAM's output changes only after an edge that clocks the SRAM, so the register holds the same value either way, and no output changes. The sign-off check's own proof did not decide it.
   * - 10
     - bit 15 of ``u_fregs.length_drop_count[47]`` stuck at 0
     - The bench never drops 32,768 SDUs for length on one port, so the counter's bit 15 never rises.
   * - 22
     - the clock of the FCLK controller's ``sclk`` enable latch inverted
     - The sign-off bench never pulses ``sclk`` with ``scan_en`` at 1. The test-mode simulation kills it (``make test-mode-mutants``); it is release 1.1's survivor 21.
   * - 95
     - ``xgem_byte == 3'd7`` stuck at 1 in the logic of ``u_packer0.xgem_left``
     - Release 1.1's survivor 95. It changes the packer's ``lane_block_end`` only in cycles whose lane byte is not encrypted, which the aligner ignores.

Unchecked
---------

- Each gated unit was compared with its ungated version by random simulation, cycle by cycle at its ports from reset; the equivalence checker's run on the ingress write side ended with no answer. The sign-off command's equivalence and RTL checks compare the netlist with the gated RTL, not with the ungated one.
- The capture mode's hold checks from ``sclk`` into the key SRAMs are removed on the strength of the switch's and the gates' logic and of the test-mode simulation's assertion, which uses model delays.
- The model comparison releases the gates' test enables on its netlist side to work round its timer, so in shift it times the gates as open by their functional enable, not by ``scan_en``.
- FCLK's tree grew by 30 ps against revision 2 without gates, more than the plan's 5 to 13 ps, and keeps 24 ps to its limit.
- The SRAMs' power rests on their typical-only views, which gating now charges only on the edges that the gates pass.
- The pulse count counts at the switches and on the ungated tree, not behind the gates, whose pulses follow their enables.
- The mutant proof of survivor 95 was started on release 2.0's RTL and stopped unfinished to free memory for run 19, so the proof stands for releases 1.0 and 1.1 only.
- The die and the pin positions changed, so the chip must place the new abstract; no parent design has read the views.
