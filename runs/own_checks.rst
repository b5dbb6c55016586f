Own checks seen failing
=======================

Every check that the project writes was run once on a deliberately bad input, in a scratch copy under ``build/`` that was then thrown away, to show that it can fail. The copies and their logs are not kept. This record lists what was broken and what the check printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - floorplan check (``make check-floorplan``)
     - a pin moved to the wrong edge, a macro turned to S, a stitched chain of one flop
     - ``fclk on the right edge, not the left``, the orientation and ``1 chains of 1 to 1 flops``; its self-test runs in every CI run
   * - flow through placement
     - a constraint on a port that does not exist, a macro at R90, the vias over one SRAM removed, the lane output delays removed
     - ``has 2 warnings of queries that match nothing``, the macro refused, PSM-0069, ``20 unconstrained endpoints in func, first tx0_data[0]``, each with exit 1
   * - equivalence
     - one AND2 of the placed netlist swapped for an OR2, and an RTL file edited after synthesis
     - no answer (exit 2), which fails the target, and ``the rtl changed after synthesis``
   * - clock-gating check count
     - the functional enable flop tied high, and an enable held by case analysis
     - ``passes lclk without gating checks``, 40 and 42 passed with 14 and 12 failed
   * - four-state reset check
     - the aligner's ``tx_sof`` without its reset
     - ``tx0_sof in power-up reset: 8 of 98 samples unknown``, 58 passed, 3 failed
   * - clock controller simulations
     - the sclk enable as a falling-edge flop, the double pulse ignored, the forced enable removed
     - ``unloaded 1101, expected 1001``, ``gave 1 pulses ... 2 expected``, ``missed 2488 of 4977 edges``
   * - keystream engine test
     - one S-box inverse entry changed, the latency one cycle short, a request outside its slot
     - all 800 block checks fail, ``ks_valid low 22 cycles later``, the slot assertion fires
   * - ingress buffer test
     - 25 broken copies, among them a wrong byte order, a slow commit synchronizer and an FCLK reset that clears the packet flag
     - each fails its check, for example ``within 12 lclk cycles (10226 ps)``
   * - lane test
     - the PSync constant, padding, keystream byte order, the L = R - 4 rule, release toggles reset by the LCLK reset, and one break for each assertion
     - each fails its test or fires its assertion
   * - floorplan check on the routed layout (``make check-final-floorplan``)
     - the routed DEF of run 06 with one signal wire moved from M4 to M8
     - ``routing layers: shapes up to M8, settings up to M7, limit M7``, exit 1. Before it was fixed, the check also failed on the good routed DEF (``shapes up to M9`` from the non-default rule's layer list, ``13 chains of 129 to 804 flops`` from routing points read as connections)
   * - SLVT share (``make check-vt``)
     - a copy of the routed cell list with a third of the RVT logic cells swapped to SLVT
     - ``FAIL  SLVT 29.30% of 58790 logic cells, limit 25%``; this self-test runs with every check
   * - feed points (``make check-feed-points``)
     - the committed list with one VDD point moved, and a DEF with one M7 strap and no ring
     - the comparison exits 1, and ``error: VDD has 0 M7 ring sides and 1 straps, not two sides and a set of straps``
   * - model test
     - the FIPS-197 C.1 ciphertext changed
     - ``FAIL: aes appendix C.1``
   * - testbench scoreboard
     - an expected payload byte, the HEC polynomial and a model key changed
     - ``payload byte 37 of sdu 1 ... is 73, expected 72``, ``has a bad hec``, ``is 82, expected 5e``, each ending ``BENCH FAIL``
   * - routed clock-gating check (``make gating-routed``)
     - a copy of the constraints with the enable registers' clocks delayed, and a copy of the parasitics without the net into one gate, run in every ``make own-checks``; also a time limit of 20 s and a constraint query that matches nothing
     - ``the planted fault failed the 20 rows expected and no others`` (setup down to -647.9 ps, ``no parasitics on the net at B``); the short limit and the empty query each ended with exit 1
   * - pulse count on the routed netlist (``make pulse-count``)
     - a copy of the netlist with ``test_capture_lclk`` and ``test_capture_fclk`` exchanged at the controllers, run in every ``make own-checks``; also a time limit of 5 s
     - ``the swapped netlist fails, as it must (4 windows failed, exit 1)``; the short limit left no result line and failed
   * - test-mode simulation
     - the wrong key in the bench's decrypt step, an unknown case name, a missing kit model, a mutant table whose text differs, and survivors 19 and 21 of the mutant check
     - the legal case failed on both encrypted SDUs; the others ``0 passed, 1 failed``; mutant 19 failed ``scan_en_first`` and mutant 21 five cases
   * - view check (``make views``)
     - seven spoiled copies, among them a Liberty pin turned round, an abstract 1 um wider than the die and a model written with its date
     - ``fails as it must`` for each of the seven, in every ``make own-checks``
   * - model comparison (``make compare-model``)
     - the SS model with the late ``lclk`` clock-to-output tables of ``tx0_data[0]`` scaled by 1.05, run in every ``make views``; also a truncated model and a missing input
     - ``DIFF  tx0_data[0] late lclk: netlist 514.41 ps, model 540.49 ps, +26.09 ps``; the truncated model and the missing input each failed the session
   * - release 1.0's expectations on the patched copy (``make eco-unit-tests-frozen``)
     - run on a copy of release 1.0's own sources in place of the patched copy, so that the runners whose expectations the test patch changes pass
     - ``release 1.0's expectations do not fail as they should: tests/top/run.sh``, exit 2
   * - floorplan check of the ECO's layout (``--chain-spread 10``)
     - the self-test's stitched chain of one flop, held to 10% about the mean in place of one flop's spread
     - ``FAIL  scan chains``, the self-test copy failing as it must in the ECO's own checks
   * - model comparison in shift and capture (``make compare-model``)
     - the late ``sclk`` clock-to-output tables of ``scan_out[0]`` (shift) and of ``apb_prdata[0]`` (capture) scaled by 1.05 in a copy of the SS model
     - ``DIFF scan_out[0] late sclk: netlist 741.19 ps, model 779.42 ps, +38.23 ps`` and ``DIFF apb_prdata[0] late sclk: netlist 471.81 ps, model 495.03 ps, +23.22 ps``
   * - the ECO folder's guard on the release's layout stages (``run_stage``)
     - a make of the ECO's folder with its routed stage kept old and the finishing script marked new (``-W flow/finish.tcl``), as the model comparison's own make did in run 12 before ``KEEP_OLD``
     - ``the release's stage finish may not run in the ECO's folder build/eco/flow``, exit 2, the ECO's ``final.odb`` unchanged (same checksum)
   * - clock-gating tests (``tests/gating``, in ``make unit-tests``)
     - copies of the RTL with every register gate's enable stripped of its reset, and with the key SRAM's gate enabled by a registered copy of its chip enable, which the runner makes and runs itself
     - 10 checks failed in the LCLK reset test (counters and ``PON_ID0`` not cleared, an unloaded key's SDU sent), 2 in the key test, and 33 in the key test with the registered enable, the first the one-cycle read after a load in the first cycle after reset
   * - four-state reset check of the gated clocks (``tools/xcheck/run.sh --planted``, in ``make xcheck``)
     - a copy whose key SRAM gates are enabled from a register without reset that loads only on an access, and by hand the latches started at 0 (``-initreg 0``)
     - ``FAIL 2 of 121 gated clocks unknown at the end of their reset or later`` naming both key SRAM gates, and ``FAIL the clock gate latch starts at 0, not unknown``
   * - key SRAM clock in the test-mode simulation (``tools/test_modes/run.sh --planted``, in ``make unit-tests``)
     - a copy whose key SRAM gate has its test enable on ``scan_en``, so that it opens in shift
     - ``FAIL key_sram_clock`` with ``key SRAMs: 122 clock edges, 33 while the lane switch passed sclk``
   * - pulse count with gates (``make pulse-count``)
     - a copy of the routed netlist of revision 2 without gates with one gate put in front of 43 LCLK flops and its net probed
     - both LCLK capture windows failed, 9 passed and 2 failed; the planted capture-select swap still fails (4 windows)
   * - scan-shift simulation with gates
     - the same copy with the gate's test enable tied low
     - chains 2 and 3 failed, 14 passed and 2 failed
   * - chain check with gates (``make check-scan``)
     - a new self-test fault: a clock gate in front of scan flops whose test enable is not ``scan_en``
     - the self-test's copy fails, as it must, in every run of the check
   * - clock report through the gates (``make clock-report``)
     - the first gated tree, before the buffers above the SRAM gates were resized
     - FCLK over its insertion limit (354.2 ps), exit 1
   * - clock-gating check of the gates' enables (``make gating-routed``)
     - the self-test's copy, with 1 ns added to every gate's clock pin
     - exactly the 24 gate rows fail
   * - shift hold stage's check of the gates held open (``flow/shift_hold.tcl``)
     - one gate's clock arc disabled with ``set_disable_timing``
     - ``1 of 101 clock gates held open in shift pass no rising edge``, exit 1
   * - reset bands (``make reset-bands``)
     - the first band's sure part claimed as less than 6.5 ns in place of 3.5 ns (``+planted``), run in every ``make reset-bands``
     - ``FAIL: PCLK reset after an LCLK reset, 5.00 ns: joint in 11 of 12 tries, expected all`` and one more step, exit 1
   * - own-check runner (``scripts/run_own_checks.sh``, in ``make own-checks``)
     - a pending list with a row under ``check-vt``, which passes; a failing target with no row; a row that names no check; no pending list
     - ``FAIL check-vt: it passes, so its row ... must go``, ``FAIL no-such-check`` and ``FAIL stale-row: listed in ..., but no such check ran``, each with exit 1; ``no pending list`` with exit 2. With a row under the failing target it printed ``MISS no-such-check: ...`` and exited 0
