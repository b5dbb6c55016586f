Release 2.1: release 2.0 repaired
=================================

Release 2.1 mends four faults of release 2.0 (70442c7) against the interface document and two checks that were weaker than the requirements, and lays the design out anew. Ports, register map, ``ID``, modes, clocks, memories and budgets are release 2.0's. Runs 21 to 24 built it. What the repairs do is in the interface document (Clocks and resets; Lane start, stop and frame phase; APB; Resets) and the design plan (Clocks, resets and modes; Clock trees); the ``scan_en`` bound is in the scan document (Timing modes).

Release 2.0 judged again
------------------------

The clock report now judges insertion on the latest late arrival and skew as the latest late less the earliest early arrival, with the constraints' 5% derates (072a08d, 9edc3ac), where it took the mean of the early and late arrivals before. A fresh build of 70442c7 judged so missed both limits at SS in ``func``:

::

    fclk   fclk   slow   insertion 353.5 ps   skew 82.1 ps   missed
    lclk   lclk   slow   insertion 323.0 ps   skew 78.5 ps   met

Nothing bounded ``scan_en`` in capture before 5151d71; on that build the latest arrival of its fall at an SE pin was 1,251.7 ps at SS, within the three ``lclk`` periods now required.

The repairs
-----------

Each repair has a test that fails on 70442c7 and passes now (65afd82):

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Test
   * - A lane set again after the freeze point that froze nothing took an SDU, cut it at the frame end and lost its rest
     - the scheduler took SDUs on ``LANE_CTRL`` alone; the packer now raises ``front_last`` from such a freeze point until the lane is off, and the scheduler takes no new SDU while it is high
     - ``tests/top/lane_restart_tb.sv`` (16 checks failed on 70442c7) and ``freeze_edge`` in the lane bench
   * - Overlapping LCLK and PCLK resets flipped PLOAM ownership, and power-up could leave slots owned
     - each domain decided on its own whether a reset was joint; the PCLK domain now decides alone and hands the decision to the LCLK domain, with the LCLK reset stretched as status and the lanes waiting 64 cycles after it; the ingress flag counts the FCLK reset 6 cycles longer
     - ``tests/top/reset_overlap_tb.sv`` (failed on seeds 1 to 8 on 70442c7); the four-state bench checks the shared state after power-up
   * - An APB access that a reset of its target domain met could complete without ``apb_pslverr``
     - the target refused only a request it saw in reset; ``transfer_open`` now runs from the setup phase into each target, which flags a reset while it is open, and the initiator reports it beside the acknowledge
     - ``tests/top/reset_access_tb.sv`` (256 checks failed on 70442c7; 2,306 pass)
   * - The design's assertions fired in an RTL simulation of shift
     - every assertion is now off from ``test_mode`` until its domain's next reset
     - ``tests/top/shift_tb.sv`` (stopped on ``four_blocks`` on 70442c7); ``tests/top/run.sh`` fails an assertion outside a bench's planted window

With the repairs the unit tests pass 8,194 checks with none failed (``make unit-tests``: model 26, engine 2,421, clock 342, SRAM 6, ingress 257, lane 13, top 4,992, three units 4, gating 122, test modes 11, and the planted key SRAM gate caught), and the four-state run passes with its planted enable caught (``make xcheck``). The sign-off command's function checks passed on b9ed9a0's RTL:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        18 of 18 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 717 s

The reset repair has a price that the interface document states: resets that come just after one another without overlapping may count as joint (a PCLK reset less than 25 to 35 ns after an LCLK reset ends, an LCLK reset less than about 6 ``fclk`` cycles after an FCLK reset ends), and at power-up ``lrst_n`` must be asserted at least one ``pclk`` cycle before ``prst_n`` is released. The APB repair leaves a window: a reset of the target domain asserted less than about 24 ns before ``apb_pready`` cannot reach the PCLK domain in time, and the access may complete with ``apb_pslverr`` = 0, while the reset still undoes a write.

Run 21: the repairs, global route missed
----------------------------------------

Run 21 built the working tree of 65afd82 with the clock-tree work that 2cf99d5 commits (``make finish final-timing clock-report THREADS=4`` in an empty build folder). The flow stopped at its own gate before detailed routing:

::

    global route: overflow 0, setup wns -89.3 ps, hold wns 14.6 ps
    error: the global route is not ready for detailed routing (overflow 0, setup -40.0 ps and hold -10.0 ps at least)

The worst ends were the packer's HEC halves of the PON-ID and superframe-counter structures, then the scheduler's ``e_last_index``:

::

    u_packer0.pon_half_high[0]$_DFF_P_/D   -88.49 (VIOLATED)
    u_packer0.pon_half_high[1]$_DFF_P_/D   -62.99 (VIOLATED)
    u_packer0.sfc_half_high[0]$_DFF_P_/D   -49.72 (VIOLATED)
    u_sched0.e_last_index[10]$_DFF_P_/D    -42.46 (VIOLATED)

The path from ``pon_frame[49]`` to ``pon_half_high[0]`` ran through 20 XOR2 and XNOR2 cells, the last six in a chain of fanout one, about 725 ps of logic: synthesis had kept the bit-serial division of ``hec13``, unrolled over 26 data bits, as a chain. Its launch and capture clocks were on neighbouring branches (286 ps late and 239 ps early at the placement). A trial repair at global route with the SLVT cells allowed swapped three cells and stopped, taking the target as out of reach; the same judgement had left every other missed end, the scheduler's among them, unrepaired in the flow's own repairs. An earlier build of the same tree work with the lane, APB and test-mode repairs but not the reset repair, on a machine since replaced, had met setup at +21.8 ps, so the chain's depth depends on how synthesis happens to map the rest of the design.

b9ed9a0 writes each HEC bit as the xor of the data bits it depends on, with masks computed at elaboration by the same division on one-hot data; the code is linear, so the function is unchanged (20,000 random words of 51 and 19 bits gave equal codes from the old and new module in Verilator, and the locked bench, the unit tests and the equivalence checks pass).

Run 22: the balanced HEC
------------------------

Run 22 built b9ed9a0's RTL with 2cf99d5's flow in the same build folder. The clock-tree stage ended at +23.8 ps of setup and +15.1 ps of hold, global routing at +30.7 and +13.3 ps with no overflow, and the final timing of the routed layout read:

::

    func slow: design: worst slack max 30.6, tns max 0.0
    func fast: design: worst slack min 6.1, tns min 0.0
    shift slow: design: worst slack max 30.6, tns max 0.0
    shift fast: design: worst slack min 4.5, tns min 0.0
    capture slow: design: worst slack max 30.6, tns max 0.0
    capture fast: design: worst slack min 4.5, tns min 0.0
    capture slow: scan enable: least slack 845.9 ps over 8 kinds of pin
    capture fast: scan enable: least slack 1658.1 ps over 8 kinds of pin
    clock trees in func, shift and capture at slow, typical and fast: every limit met
    planted early derate: failed on skew, as it must

The sign-off command's slack, electrical and clock checks on this layout (``signoff run --only slack,electrical,clocks`` with its own ``--out``) passed: setup +38.75 ps at SS in every mode, hold +6.4 ps at FF in shift and capture and +8.2 ps in ``func``.

::

    PASS  electrical   19 of 19 items passed, 956 s
    PASS  slack        69 of 69 items passed, 961 s
    PASS  clocks       39 of 39 items passed, 3094 s

The clock trees at SS (own clock report, latest late and earliest early arrivals):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Insertion, ps
     - Skew, ps
   * - ``func``, ``capture``
     - ``lclk``
     - 297.3
     - 72.2
   * - ``func``, ``capture``
     - ``fclk``
     - 226.6
     - 54.1
   * - ``func``
     - ``pclk``
     - 226.9
     - 38.8
   * - ``shift``
     - ``sclk`` at LCLK, FCLK and PCLK sinks
     - 305.6, 308.5, 239.2
     - 71.1, 63.3, 41.0

The floorplan derived the die again from the new synthesis, at 214.54 x 133.92 um (1.602:1), 0.16 um narrower and 0.27 um lower than release 2.0's. The view check then failed the capture models, which time each chain's ends on the clock that captures its flops now that the controllers' scan-enable latches are held at 0, and the model comparison gave ``scan_en``'s setup in capture as differing; fdb25a8 mends both checks and says why. ``make update-views`` wrote the views that fdfb8aa commits.

Runs 23 and 24: ``make signoff``
--------------------------------

A first ``make signoff SIGNOFF_ARGS=--record`` of fdfb8aa in a clean checkout, from 19:38, failed the crossings check in capture after 680 s: 13 crossings from the last flop of an LCLK or FCLK chain to its ``scan_out`` port, and the ingress slot table's qualified entry meeting ``scan_out[2]``. The capture constraints now hold the controllers' scan-enable latches, not the ``scan_en`` pin, so those flops run on their functional clocks there. It was stopped, and ec30f28 adds a capture entry for ``scan_out`` of scheme other, with its reason.

Run 23 built ec30f28 with ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder and an empty home folder, from 20:13. Its builds repeated run 22's layout (``final.def`` of the same content) and the committed views (``rebuilt`` 10 of 10). The sign-off run took 4,834 s beside the own checks and a CI run, and ended in SIGNOFF FAIL on the IR check alone:

::

    ERROR ir           0 of 2 items passed, 1972 s
            error drop/VDD: power.sources: ['M7', 3.2, 133.614] lies on no wire of VDD
            error drop/VSS: power.sources: ['M7', 2.56, 133.614] lies on no wire of VSS
    PASS  slack        69 of 69 items passed, 2148 s
    PASS  exceptions   3 of 3 items passed, 4310 s
    PASS  clocks       39 of 39 items passed, 4311 s
    PASS  mutants      2 of 2 items passed, 4834 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL weft_tc (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

    figures: bench_lane_bytes_per_cycle=1 synth_cells=46886 die_area_um2=28731 core_area_um2=27245 cell_area_um2=8945.4
      wire_length_um=4.3829e+05 power_mw=31.219 period_ns=0.80375 setup_slack_ns=0.03875 hold_slack_ns=0.006392
      timed_endpoints=92398 exceptions=21 excepted_endpoints=53403 max_delays_ns=14.215 cell_power_mw=10.087

The IR check's feed points (``signoff/feed_points.toml``) were still release 2.0's, written for a die 0.16 um wider and 0.27 um taller, so the points on the north and east edges lay on no strap. fcc46ce writes them again from this layout (``make feed-points``). Every other check passed: the equivalence, RTL and gate-level simulation checks with the balanced HEC, crossings, exceptions (21, the two of ``scan_en`` among them), the deck with no marker beyond the 47,053 of the stock rules on its 62 sampled windows, and the goals (31.22 mW against at most 70, 10.09 mW of cells against at most 19.66).

The own checks failed four of their targets (``own checks: 4 failed``):

- ``check-feed-points``, on the same stale feed points, mended by fcc46ce.
- ``gating-routed``, with 20 clock gates given no setup or hold check: the SRAM gates are SLVT now, and the check's script read only the LVT and RVT sequential views. 92a29cd reads the SLVT ones too, and the check then passed its 60 rows on the same layout, 121 of 121 gates checked in func and capture, with its self-test failing as it must.
- ``views``, on the model comparison: the hold of ``scan_in[9]`` against ``sclk`` at SS is 101.12 ps in the netlist and 100.07 ps in the model, in shift and in capture, 1.05 ps apart against a tolerance of 1.01 ps. This stays a listed miss.
- ``pulse-count-sdf``: with extracted delays at SS and FF the first window, the load after entry into test mode, gives the FCLK domain 812 rising edges instead of 811, one more functional pulse (512.7 ps wide at SS). The bench raises ``test_mode`` as little as 30 ps before ``fclk`` falls at the pins, and ``test_mode`` now reaches the FCLK controller's enable flop 167 ps after its pin at SS (86 ps at FF, through ``port_test_mode4221`` and ``load_slew6290``), because the controller stands by the ``fclk`` pin on the west edge, 220 um from the test pins. The flop misses the falling edge of the high phase in progress. Every capture and unload window passes at both corners. The interface document now asks for ``test_mode`` to rise at least 200 ps before ``fclk`` falls; the bench keeps its 30 ps guard, so this stays a listed miss until ``test_mode`` reaches the controller sooner.

Every other own check passed, among them the floorplan check (56.05% routed, 1.602:1), SLVT share (1.24%), the chain check and scan shift through all 16 chains, the zero-delay pulse count, the clock report in every mode and corner, the four-state reset check and the unit tests.

Run 24 built fcc46ce with ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder and an empty home folder, from 22:00, beside a sign-off IR check alone (``signoff run --only ir`` with its own ``--out``) on run 22's build, which has the same layout. That IR check passed with the new feed points:

::

    PASS  ir           2 of 2 items passed, 1359 s
            drop/VDD: 0.79381 % (at most 2.5), 5 mV at clkbuf_leaf_19__013868_ (50.166, 112.59)
            drop/VSS: 0.83873 % (at most 2.5), 5.28 mV at clkbuf_leaf_19__013868_ (50.166, 112.32)

The sign-off run ended at 23:38 in SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record), with run 23's figures, which its ``--record`` wrote to ``runs/signoff.csv``:

::

    SIGNOFF PASS weft_tc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its own checks failed three targets, each listed: the pulse count with extracted delays and the view check, as in run 23, and the routed gating check's self-test, whose planted fault is expected to fail the scan gates' rows in capture too, which the capture constraints now hold off since 5151d71 (20 of the 24 expected rows fail; the check itself passes its 60 rows).

Mutant survivors
----------------

The mutant check draws again over the changed RTL. In run 23 it caught 26 of 30 mutants and 19 of 20 in control logic, against the bars of 26 and 14; the function checks run alone on b9ed9a0 (``signoff run --only ...``) set mutant 5 aside by the check's own rule and redrew, and caught 27 of 30 there. Survivors of run 23:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - 5
     - ``!rst_n`` stuck at 1 in ``u_key0.read_load``, the enable of the key read data register's gate
     - Release 2.0's survivor 5. The register then loads in every cycle, as it did before gating. The SRAM's output changes only after an edge that clocks the SRAM, so the register holds the same value either way, and no output changes. Not proved.
   * - 10
     - in ``u_fregs.u_target.refuse``, ``state == IDLE`` read as ``state == WAIT_IDLE`` in the term ``state == IDLE && transfer_reset``
     - The target in IDLE that meets a request with ``transfer_reset`` set still goes to ACKNOWLEDGE without an access, so the mutant changes only ``acknowledge_error`` and ``acknowledge_data``. The initiator reports ``apb_pslverr`` and zero data whenever its synchronized copy of ``transfer_reset`` is 1 at the acknowledge, and that flag was set in the reset, before the acknowledge rose, and stays set while the transfer is open. The reset-access bench, run on a copy of the RTL whose FCLK target alone carries the mutant, passed all 2,306 checks. The term is redundant at the ports; this was reasoned, not proved.
   * - 11
     - bit 15 of ``u_fregs.length_drop_count[47]`` stuck at 0
     - The bench never drops 32,768 SDUs for length on one port, so the counter's bit 15 never rises. Release 2.0's survivor 10.
   * - 23
     - the clock of the FCLK controller's ``sclk`` enable latch inverted
     - The sign-off bench never pulses ``sclk`` with ``scan_en`` at 1. The test-mode simulation kills it (``make test-mode-mutants``: legal, enter_sclk_high, scan_en_first, scan_en_sclk_high and both_captures fail). Release 2.0's survivor 22.
   * - 96
     - ``xgem_byte == 3'd7`` stuck at 1 in the logic of ``u_packer0.xgem_left``
     - Release 2.0's survivor 95. It changes the packer's ``lane_block_end`` only in cycles whose lane byte is not encrypted, which the aligner ignores.


``make mutant-proof`` (survivor 96) ran on b9ed9a0's RTL: the proof of the mutated design against the RTL at every port from reset, with the relation between the registers that the script gives it, ended with no answer after 1,513 s (``Verdict: INCONCLUSIVE (exit 2)``, budget spent), while the mutant's netlist was proved equal to the mutated RTL in 22 s. The target therefore failed, and survivor 96 stays unproved on release 2.1's RTL; its proof stands for releases 1.0 and 1.1 only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 19)
     - Release 2.1 (runs 22 and 23)
   * - setup at SS, each mode (sign-off)
     - +35.9 ps
     - +38.75 ps
   * - hold at FF, func and the test modes (sign-off)
     - +14.2 and +13.9 ps
     - +8.2 and +6.4 ps
   * - LCLK insertion and skew at SS in func, own clock report
     - 298 and 33 ps on mean arrivals; 323.0 and 78.5 ps with OCV (rebuild of 70442c7)
     - 297.3 and 72.2 ps with OCV
   * - the same, FCLK
     - 326 and 31 ps on mean arrivals; 353.5 and 82.1 ps with OCV
     - 226.6 and 54.1 ps with OCV
   * - the same, PCLK
     - 233 and 20 ps on mean arrivals
     - 226.9 and 38.8 ps with OCV
   * - ``scan_en`` in capture, least slack at SS
     - not timed
     - 845.9 ps against 2,411.25 ps less setup
   * - cells after synthesis (sign-off count)
     - 47,108
     - 46,886
   * - logic cells routed, SLVT share
     - 54,005, 1.37%
     - 52,538, 1.24%
   * - die, routed utilization
     - 214.70 x 134.19 um, 56.41%
     - 214.54 x 133.92 um, 56.05%
   * - wire length
     - 447,960 um
     - 438,290 um
   * - power, workload at SS
     - 31.06 mW
     - 31.22 mW
   * - clock, sequential, combinational, macros
     - 3.16, 4.28, 2.49, 21.13 mW
     - 3.26, 4.29, 2.54, 21.13 mW
   * - cells (power less macros)
     - 9.93 mW
     - 10.09 mW
   * - chains
     - 16 of 808 or 809 flops
     - 16 of 810 or 811 flops
   * - mutants caught, all and control (full sign-off run)
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.0% and 97.1%
     - 97.9% and 97.1%

Unchecked
---------

- Survivor 10's redundancy and survivor 96's harmlessness rest on reasoning and simulation; neither is proved on release 2.1's RTL.
- The joint-reset decision's near-miss bands (25 to 35 ns, about 6 ``fclk`` cycles) and the APB window of about 24 ns come from the synchronizer depths and were reasoned from the RTL; the benches sweep reset starts over each access and over each overlap, but do not measure the edges of the bands.
- The balanced HEC was compared with the old module by random simulation of 20,000 words at each width; its equivalence to the RTL that synthesis reads rests on the sign-off command's equivalence and RTL checks of the whole design.
- The model comparison leaves ``scan_en`` out in capture, and reports one figure outside its tolerance in shift and in capture: the hold of ``scan_in[9]`` against ``sclk`` at SS, 101.12 ps in the netlist and 100.07 ps in the model (1.05 ps, against a tolerance of 1.01 ps). The view check therefore fails; the model is the writer's, and the difference is listed, not waived.
- The hold slack at FF in shift and capture is +6.4 ps at sign-off, against +13.9 ps in release 2.0; the flow's hold margin was not raised for this run.
- Every clock figure above is the project's own clock report; the sign-off command's clock check judges its own figures (39 items passed on run 22's layout).
- The die and the pin positions changed again, so the chip must place the new abstract; no parent design has read the views.

After the release: the near-miss bands measured
-----------------------------------------------

The figures of the bullet on the near-miss bands above were wrong, and the interface document had taken them over. ``tests/top/reset_bands_tb.sv`` (``make reset-bands``, on the RTL of this release, which the documents' correction does not change) sweeps each band with 12 tries at random clock phases for each step: a PCLK reset of 6 cycles 0 to 20 ns after an LCLK reset of 5 cycles ends, in 0.5 ns steps; an LCLK reset that begins 2 to 30 ns before PCLK and FCLK resets end; and an LCLK reset of 5 cycles 0 to 8 ns after an FCLK reset of 5 cycles that cut an SDU ends, in 0.25 ns steps. With seeds 1 and 7 a PCLK reset up to 4.5 ns after the LCLK reset freed the lane's slot in every try, 5 to 13.5 ns in some, and from 14 ns in none; an LCLK reset 12 ns or more before the PCLK reset ended was joint in every try, 2 to 10 ns in some; and an LCLK reset up to 2.5 ns after the FCLK reset cleared the in-packet flag in every try, 2.75 to 4.25 ns in some, and from 4.5 ns in none. The synchronizer depths give the bounds that the interface document now states (less than 3.5 ns sure and 15 ns never; two ``pclk`` cycles of lead at power-up; less than 1.5 ``fclk`` cycles sure and 4.5 never), and the bench requires all tries inside each sure part to be joint and none beyond each end. The first byte of a lane after an LCLK reset leaves about 40 lane cycles after the 64 that follow the reset, as the document now says: the lanes wait for ``lclk_settled``, 64 cycles after the reset, before their usual start begins. This bench does not measure that figure.

After the release: the routed gating check's self-test
------------------------------------------------------

The self-test's list of rows that its planted fault must fail still held the scan gates' rows in capture. Since 5151d71 the capture constraints hold each controller's ``sclk`` latch output at 0, so those gates pass no clock in capture and have no gating check to fail; the check's own table of clocked gates already gave them a clock in shift alone. The list now expects them in shift alone. ``scripts/check_gating.sh --self-test`` on run 24's routed layout and parasitics then reported ``the planted fault failed the 20 rows expected and no others`` (exit 0); the check itself is unchanged.

After the release: mutant survivors 96 and 10
---------------------------------------------

``make mutant-proof`` now proves survivor 96 equal to the RTL at every port from reset on this release's RTL (exit 0 after 129 s, and 22 s for the second job), after c1f4dc7 gave the proof a middle design that the checker can pair with the netlist. Survivor 10 is not proved: its top-level proof gave no answer in 1,791 s, and a scratch simulation showed that the mutant differs at the ports where the master drops ``apb_psel`` before ``apb_pready`` and reads the response anyway, which the APB protocol does not allow. The reasoning above holds only for a master that keeps to the protocol. Both are described in the record of mutant proofs.

Run 25: the release run
-----------------------

``make release`` of 08f4c32 ran from a clean checkout under ``/var/cache`` with an empty home folder, in 100 minutes: the flow to GDS, the views, and ``signoff run signoff/weft_tc.toml -j 4 --release``. The layout and its figures equal run 24's (setup +38.75 ps, hold +6.392 ps, 31.219 mW, IR 0.79% and 0.84%), and the record check held them to ``runs/signoff.csv``.

::

    PASS  mutants      2 of 2 items passed, 5244 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS weft_tc: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant check caught 27 of 30 mutants and 19 of 20 in control logic. Its survivors were 10, 11 and 23, and 96 in the control draw. ``make own-checks`` ran on the same build beside the sign-off run. It failed two targets, both listed misses: the pulse count with extracted delays (10 of 11 windows pass at SS and at FF, the load after entry into test mode fails as before) and the view check (the model comparison's hold of ``scan_in[9]`` against ``sclk`` at SS, 101.12 ps in the netlist and 100.07 ps in the model, in shift and in capture; the functional models compare with no difference). The routed gating check, with its corrected self-test, the reset bands and every other target passed.

After the release: the two listed misses
----------------------------------------

Release 2.2 closes the pulse count with extracted delays by moving the ``test_mode`` pin, and its layout passes the view check, whose miss here came from a difference between the model writer's timer and the sign-off timer. Runs 26 and 27 are recorded in ``26_test_entry.rst``.
