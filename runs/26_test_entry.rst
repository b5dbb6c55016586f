Release 2.2: test entry within the high phase of fclk
=====================================================

Release 2.1 signed off, but ``make signoff`` failed, because two of the project's own checks failed on its layout: the pulse count with extracted delays and the view check. Run 26 showed both again on a new machine. Release 2.2 moves the ``test_mode`` pin to the west end of the south pins and drives it to the FCLK controller through a strong port buffer and a repeater. Run 27 built it from a clean checkout, and every own check passed. The RTL, the constraints and every other pin are release 2.1's.

Run 26: release 2.1 again
-------------------------

Run 26 is ``make signoff`` of 0ce1091 from a clean checkout with an empty build folder. It built run 24's layout again, figure for figure, and the sign-off command gave SIGNOFF PASS (30 checks, record held). Two own checks failed, so the target exited 2:

::

    FAIL pulse-count-sdf
    FAIL views
    own checks: 2 failed
    own checks: exit 2
    sign-off: exit 0

The same summary also printed ``FAIL 2 of 121 gated clocks unknown at the end of their reset or later`` and ``FAIL key_sram_clock``. Those lines came from the planted copies of the four-state check and the test-mode simulation, which must fail and did, so both checks passed. The runner printed the last lines of each check's log unindented, and the summary picked them up.

Pulse count with extracted delays
---------------------------------

At SS and FF the first window, the load after entry into test mode, gave the FCLK domain 812 rising edges instead of 811. The bench raises ``test_mode`` 350 ps after both functional clocks rose and allows it up to 30 ps before either falls (here 65 ps before ``fclk`` fell). The FCLK controller's enable flop closes the functional clock at the falling edge of ``fclk`` once ``test_mode`` releases its reset. ``test_mode`` stood in its slot by name at the east end of the south pins, 220 um from that controller by the ``fclk`` pin, and reached the flop 167 ps after its pin at SS, through a ``BUFx2`` port buffer and a ``BUFx5`` slew buffer by the ``lclk`` pin. It missed the falling edge that came 28 ps after the pin, and the domain took one more functional pulse. Release 2.1 had answered this in the interface document by asking for 200 ps before the falling edge, which left the bench's 30 ps guard a listed miss.

The floorplan now places ``test_mode`` at the west end of the south pins (70.57 um, beside the first APB pin), 102 um from the controller, and leaves its old slot empty, so that no other pin moves. The clock-tree stage gives it a ``BUFx16f`` port buffer and a ``BUFx12f`` repeater at the midpoint, the same procedure as the ``sclk`` repeaters, and keeps both from resizing, since the repair had turned the port buffer into a ``BUFx2``. A first try that put ``test_mode`` first in the name order moved every south pin by one slot, and its global route overflowed one edge by one track beside the lower corner of a key SRAM, the spot for which the global routing settings already lower the layer adjustments; keeping the other pins in place gave a global route without overflow.

.. list-table::
   :header-rows: 1

   * - Extracted, from the pin
     - Run 26, SS
     - Run 27, SS
     - Run 27, FF
   * - ``test_mode`` rise to the FCLK enable flop's reset
     - 166.8 ps
     - 47.6 ps
     - 33.0 ps
   * - ``fclk`` fall to that flop's clock
     - 26.4 ps
     - 28.2 ps
     - 16.3 ps
   * - ``test_mode`` rise to the LCLK enable flop's reset
     - 68.7 ps
     - 25.5 ps
     - 18.2 ps
   * - ``lclk`` fall to that flop's clock
     - 25.3 ps
     - 27.4 ps
     - 15.7 ps

The simulation releases the reset before the clock edge only if ``test_mode`` rises at least 19.4 ps before ``fclk`` falls at SS, and 16.7 ps at FF. The library's recovery values for this flop are negative (-23 ps at SS), so the cell needs less. The interface document now asks for 30 ps, the bench's own guard. With extracted delays, run 27 passes all 11 windows at both corners; the narrowest capture pulses are 414.2 ps (LCLK) and 512.5 ps (FCLK) at SS, and 404.9 and 503.0 ps at FF.

View check
----------

In shift and capture the model comparison found the hold of ``scan_in[9]`` against ``sclk`` at SS 101.12 ps on the netlist and 100.07 ps in the model, 1.05 ps apart against its tolerance of 1.01 ps. The models are written by the router's timer. Timed by that timer, the routed netlist gives 100.07 ps, the model's figure. The sign-off timer puts 1.0 ps more into ``sclk``'s latency at the PCLK flops, all of it at the ``sclk`` side of the PCLK test mux, whose AND gate gets an output slew of 14.50 ps there and 11.00 ps in the router's timer:

::

    pin                                 sign-off timer        router's timer
    u_pclk_mux.u_sclk_gate.u_cell/Y     48.07 ps, 14.50 ps    48.08 ps, 11.00 ps
    u_pclk_mux.u_clock_or.u_cell/Y      92.41 ps, 65.82 ps    91.51 ps, 65.33 ps
    u_apb.ploam_msg[1478]/CLK          225.70 ps             224.70 ps

The design was not changed for this figure, and the tolerance stays. On run 27's layout the comparison passes in all three modes at both corners; the closest figure is the hold of ``apb_penable`` against ``pclk`` at SS, 0.88 ps apart, 0.87 of its tolerance. Since the two timers still differ at the test mux, the check can fail on a later layout for the same reason.

Own checks and listed misses
----------------------------

The own checks now run from ``scripts/run_own_checks.sh``. It indents the lines it shows from each log and prints one verdict a check. A failed check is a MISS where ``signoff/pending`` holds a row under the check's own name, with its figure, as the specification asks of a miss of the project's own scripts and as CI's run already treats its own checks, and FAIL otherwise. A row under a check that passes, or under no check, fails. ``make signoff`` exits 0 when the sign-off command and the own checks both do, and then prints ``signed off`` only if the sign-off command gave SIGNOFF PASS and no own check is a listed miss. The planted runs of the four-state check and the test-mode simulation mark their expected failures. Run 27 needed no row, so ``signoff/pending`` stays empty.

Run 27
------

Run 27 is ``make signoff`` with ``--record`` of ee565d1 from a clean checkout, with an empty build folder and an empty home folder. The layout, views and figures equal those of the working build before it.

Every check of the sign-off command passed (SIGNOFF PASS, 29 checks; the record check wrote the figures to ``runs/signoff.csv`` and judged none), every own check passed, and the target exited 0 after 59 minutes:

::

    SIGNOFF PASS weft_tc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS pulse-count-sdf
    PASS views
    own checks: 16 passed, 0 open, 0 failed
    own checks: exit 0
    sign-off: exit 0
    signed off

Run 27 ran the runner as of ee565d1, which named a listed miss OPEN; 5780c3e names it MISS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (release 2.1)
     - Run 27 (release 2.2)
   * - Setup at SS, every mode
     - +38.75 ps
     - +39.00 ps
   * - Hold at FF, shift and capture (func)
     - +6.39 ps (+8.2 ps)
     - +8.50 ps (+8.50 ps)
   * - LCLK insertion and skew at SS in func
     - 297.3 ps, 72.2 ps
     - 301.3 ps, 75.5 ps
   * - FCLK insertion and skew at SS in func
     - 226.6 ps, 54.1 ps
     - 227.3 ps, 53.1 ps
   * - ``sclk`` insertion at the LCLK and FCLK sinks, SS
     - 305.6 ps, 308.5 ps
     - 310.6 ps, 309.1 ps
   * - ``scan_en`` in capture, least slack at SS
     - 845.9 ps
     - 814.4 ps
   * - Power (workload, SS), of it cells
     - 31.22 mW, 10.09 mW
     - 30.85 mW, 9.72 mW
   * - Static IR drop, VDD and VSS
     - 0.79%, 0.84%
     - 0.84%, 0.74%
   * - Routed logic cells, SLVT
     - 52,538, 1.24%
     - 52,787, 1.04%
   * - Wire length
     - 438,287 um
     - 438,410 um
   * - Router and deck violations
     - 0 and 0 (47,053 stock markers)
     - 0 and 0 (47,022 stock markers)
   * - Own checks failed
     - 2 (pulse count with extracted delays, views)
     - 0

The mutant check caught 27 of 30 and 19 of 20 in control logic, with survivors 10, 11, 23 and 96 as in release 2.1, and coverage is 97.9% of lines and 97.1% of branches. LCLK's skew of 75.5 ps, 4.5 ps inside the limit, is now the clock figure with the least margin. Run 26 printed its figures from ``runs/signoff.csv`` as recorded by run 24, and run 27's replace them.

CI (``.ci/run``) passed on ee565d1 from a clean checkout in 10 minutes (8 passed, 0 failed), and on 7d3e3a1.

Run 28
------

Run 28 is ``make release`` of 7d3e3a1 from a clean checkout with an empty home folder. It built the same layout and views, and the sign-off command's release run held them to run 27's recorded figures:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS weft_tc: 30 passed; not applicable: frozen, antenna, levels, faults
    release: exit 0

The commits between ee565d1 and 7d3e3a1 change the own-check runner's wording, the Python byte code setting and documents only. ``make release`` runs no own checks.
