Scan and clock controllers
==========================

Each of the three clock domains is fed from a switch next to its clock pin. The LCLK and FCLK domains each have a clock controller (``u_lclk_ctrl`` and ``u_fclk_ctrl``, module ``clock_controller``), which passes the functional clock in ``func``, ``sclk`` in ``shift``, and one or two pulses of the functional clock in ``capture``. The PCLK domain has a test mux (``u_pclk_mux``, module ``clock_test_mux``) that passes either ``pclk`` or ``sclk``. The output of each switch is the root of its domain's clock tree.

Scan uses 16 chains of mux-D scan flops, all shifted on ``sclk``. Plain flops are swapped for scan flops in the layout flow, and the chains are stitched by position after placement, with a lock-up latch wherever a chain passes from one clock tree to another. The ports and the rules a tester must keep are specified in Weft-TC interface, Test modes.

Clock controllers
-----------------

A controller is a glitch-free switch built from instantiated kit cells, so that synthesis cannot restructure it and the timer infers a clock-gating check on each AND. One AND gates the functional clock, one gates ``sclk``, and an OR merges the two. Under the test protocol below, each enable changes only while the clock that it gates is low, so both ANDs pass whole high phases or nothing.

.. list-table::
   :header-rows: 1

   * - Instance in each controller
     - Cell
     - Clocked by
     - Function
   * - ``u_func_gate``
     - ``AND2x2_ASAP7_75t_R``
     - none
     - Passes the functional clock while ``func_enable`` is 1.
   * - ``u_scan_gate``
     - ``AND2x2_ASAP7_75t_R``
     - none
     - Passes ``sclk`` while ``scan_enable`` is 1.
   * - ``u_clock_or``
     - ``OR2x2_ASAP7_75t_R``
     - none
     - Merges the two gated clocks. Its output is the root of the domain's tree.
   * - ``u_func_clk_inverter``
     - ``INVx1_ASAP7_75t_R``
     - none
     - Inverts the functional clock for the enable flop.
   * - ``u_ctrl_sel_func_enable``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - falling edge of the functional clock
     - Holds ``func_enable`` on its ``QN`` output. ``test_mode`` drives its reset.
   * - ``u_ctrl_sel_scan_enable``
     - ``DLLx1_ASAP7_75t_R``
     - ``sclk``, transparent while low
     - Holds ``scan_enable``, which is ``test_mode && scan_en``.
   * - ``u_ctrl_sel_pulse``
     - five flops (module ``clock_pulse``)
     - rising edge of the functional clock
     - Synchronizes ``scan_en`` in two stages, detects its fall and drives ``func_off``.

While ``test_mode`` is 0 the enable flop is held in reset, ``func_enable`` is 1 and the functional clock passes from power-up on without waiting for an edge. The latch input is 0 at the same time, so ``sclk`` is blocked. When ``test_mode`` rises, the reset is released and the flop takes ``func_off`` at the next falling edge of the functional clock. Outside a capture ``func_off`` is 1, so the functional side closes at the end of the high phase in progress. The functional clock must therefore be running when ``test_mode`` rises.

The ``sclk`` enable is a latch rather than a flop because the first ``sclk`` pulse after ``scan_en`` rises must already shift. A change of ``scan_en`` made while ``sclk`` is stopped low passes the open latch and reaches the switch before the next pulse. An enable registered on the falling edge of ``sclk`` would miss that pulse in the LCLK and FCLK domains while the PCLK domain shifted (Design review, S1).

The pulse logic runs on the raw functional clock. When it sees ``scan_en`` fall and ``capture_sel`` is 1, it drives ``func_off`` low for one cycle, or for two with ``capture_double``. The enable flop turns this into one or two whole high phases at ``clk_out``. Counted from the fall of ``scan_en``, the first pulse is the fourth rising edge of the functional clock and the second pulse the fifth, or one edge later when the synchronizer takes an extra cycle to see the change. Both fall well within the wait of 8 cycles that the interface requires. The double pulse gives two consecutive cycles at the functional period, which launch and capture at speed.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - ``capture_sel``
     - ``capture_double``
     - ``clk_out``
   * - 0
     - any
     - any
     - any
     - The functional clock.
   * - 1
     - 1
     - any
     - any
     - ``sclk``. The functional side is closed from the first falling edge of the functional clock after ``test_mode`` rose.
   * - 1
     - 0
     - 0
     - any
     - Held low.
   * - 1
     - 0
     - 1
     - 0
     - One pulse of the functional clock after ``scan_en`` falls, then low.
   * - 1
     - 0
     - 1
     - 1
     - Two consecutive pulses of the functional clock after ``scan_en`` falls, then low.

In ``weft_tc`` the two controllers share ``sclk``, ``test_mode``, ``scan_en`` and ``test_capture_double``. ``u_lclk_ctrl`` takes ``lclk`` and ``test_capture_lclk``, and ``u_fclk_ctrl`` takes ``fclk`` and ``test_capture_fclk``.

The PCLK test mux is built from the same AND and OR cells but has no enable register. ``test_mode`` selects directly (``pclk`` at 0, ``sclk`` at 1) because it is static within each mode. With ``test_mode`` at 1 the PCLK domain, APB included, runs on ``sclk`` in both shift and capture.

Scan chains
-----------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Connects to
   * - ``scan_in[15:0]``
     - The ``SI`` input of the first flop of each chain.
   * - ``scan_out[15:0]``
     - The last flop of each chain, through the port buffer. In the RTL the ports are tied to 0 until stitching.
   * - ``scan_en``
     - ``SE`` of each scan flop, the ``sclk`` enable latches and the pulse logic of both controllers, and the SRAM enables, which it holds off.
   * - ``test_mode``
     - The reset of both functional enable flops, the ``sclk`` enable latches and the PCLK test mux.
   * - ``test_capture_lclk``, ``test_capture_fclk``
     - ``capture_sel`` of the LCLK and FCLK controllers.
   * - ``test_capture_double``
     - ``capture_double`` of both controllers.
   * - ``sclk``
     - The scan side of both controllers and of the PCLK test mux.

Scan insertion
~~~~~~~~~~~~~~

Synthesis uses no scan flop, and it leaves out ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin. After the floorplan and the power grid, the scan swap (``flow/scan_swap.tcl``, ``make scan``) replaces each ``DFFHQNx1``, ``x2`` and ``x3`` by the ``SDFH`` cell of the same drive and threshold voltage. It connects ``SE`` to ``scan_en`` and loops ``SI`` back to the flop's own ``QN`` until the chains are stitched. The swap writes what it replaced and what it left out to ``build/flow/reports/scan_swap.txt``. In run 06 it swapped 12,861 flops (12,807 ``SDFHx1`` RVT, 50 ``SDFHx1`` LVT and 4 ``SDFHx2`` LVT) and left 14 cells, all of them in the two controllers.

The stitching stage (``flow/scan_stitch.tcl`` with ``flow/clock_domains.tcl``, ``make scan-stitch``) reads the placed database and builds the chains from the flop positions:

- The domain of each scan flop is found by tracing its clock pin back through buffers, inverters and clock gates to the OR of a controller or of the test mux. A scan flop that reaches none stops the stage.
- The flops of each domain are sorted along a Hilbert curve over the die, which keeps neighbours in the chain close on the die. From release 2.0 the flops behind one clock gate stay together, placed on the curve at their centre, because neighbours on different gates' sub-trees cost hold buffers on the scan path (2,739 at the clock-tree stage when they were mixed, 1,130 when grouped). The domains are joined in the order ``fclk``, ``pclk``, ``lclk``, and every other one is reversed so that it begins near the end of the one before.
- The joined order is cut into 16 slices of equal length.
- The slices, sorted by the mean x of their flops, are given to the ``scan_in`` ports in their order along the south edge. Each chain is turned to start at its end nearer its ``scan_in`` pin.
- Each flop's output is connected to the next flop's ``SI``, with a lock-up latch at each change of domain. The port buffer that the RTL's tie cell drove is kept and takes the chain's last output, and the tie cell is removed.

The stage then repairs slew and load on the new nets, legalizes the latches with a detailed placement, and writes ``5_scan_stitch.odb``, the netlist and the chain report. The clock trees are built after it.

Cells off the chains
~~~~~~~~~~~~~~~~~~~~

The cells of the two controllers stay off the chains. Their instance names contain ``u_ctrl_sel``, which the swap and the stitch both match as ``*u_ctrl_sel*``, and the stitch stops if any such cell is a scan flop. They are clocked by the raw functional clock, its inverse or ``sclk`` rather than by a controller output, and their state decides which pulses reach the domains. Shifting data through them would open and close the clocks in the middle of a load. In run 06 these are 14 cells, seven in each controller: the enable flop, the ``sclk`` latch and the five flops of the pulse logic, two of which are the stages of its ``scan_en`` synchronizer. A new cell that must stay off the chains takes the same prefix.

The first stages of the other synchronizers (the flops named ``sample`` in ``sync_bit``, 87 in run 06) stay on the chains, but none of them may end a chain or a domain's run within a chain. The stitch makes such a flop change places with the nearest earlier flop of its domain that is not a first stage, and stops if there is none. A first stage can go metastable in functional operation, and in this position its output reaches only its second stage and the ``SI`` pin of the next flop of the same domain, never a lock-up latch or a ``scan_out`` port. Run 06 needed no such move.

Chain polarity
~~~~~~~~~~~~~~

The kit's scan flops have a ``QN`` output only, and the stitch connects ``QN`` straight to the next ``SI`` with no inverter between. A bit is therefore inverted once by each flop it passes, and the lock-up latches do not invert. A bit appears at ``scan_out[i]`` after ``L`` ``sclk`` edges, counting the edge that takes it in, where ``L`` is the length of chain ``i``. It comes out inverted when ``L`` is odd (chains 2, 3 and 12 in run 09). The chain check reports the inversions of each chain, the scan-shift simulation expects them, and pattern generation must take the polarity of each flop from the routed netlist.

Chains of run 09
~~~~~~~~~~~~~~~~

The table is the chain report of run 09, which the stitching stage writes to ``build/flow/reports/scan_chains.txt`` (``make scan-stitch``). The first flop is the one at ``scan_in``, and names are as the report prints them. The 12,861 scan flops divide into 1,736 on ``fclk``, 1,924 on ``pclk`` and 9,201 on ``lclk``. Every chain must be within 10% of the mean length, which is 803.8 flops here, so a chain may hold 724 to 884 flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domains, from ``scan_in``
     - Lock-up latches
     - First flop
     - Last flop
   * - 0
     - 804
     - lclk
     - 0
     - ``u_ingress.u_read0.read_address\[5\]$_DFFE_PP_``
     - ``u_key0.loaded\[126\]$_DFFE_PP_``
   * - 1
     - 804
     - fclk
     - 0
     - ``u_ingress.u_write.slot\[421\]$_DFFE_PP_``
     - ``u_ingress.u_write.skid_user\[13\]$_DFFE_PP_``
   * - 2
     - 803
     - lclk
     - 0
     - ``u_sched1.queue\[1\]\[12\]$_DFFE_PP_``
     - ``u_ingress.u_read1.ring_word\[98\]$_DFF_P_``
   * - 3
     - 803
     - fclk
     - 0
     - ``u_ingress.u_write.ring_wdata\[0\]$_DFF_P_``
     - ``u_ingress.u_write.slot\[517\]$_DFFE_PP_``
   * - 4
     - 804
     - pclk, lclk
     - 1
     - ``u_apb.ploam_msg\[1368\]$_DFFE_PP_``
     - ``u_sched1.queue\[1\]\[22\]$_DFFE_PP_``
   * - 5
     - 804
     - lclk
     - 0
     - ``u_packer0.pon_frame\[11\]$_DFFE_PP_``
     - ``u_ingress.u_read0.read_address\[4\]$_DFFE_PP_``
   * - 6
     - 804
     - lclk
     - 0
     - ``u_ingress.u_read1.ring_word\[100\]$_DFF_P_``
     - ``u_packer0.pon_frame\[15\]$_DFFE_PP_``
   * - 7
     - 804
     - lclk
     - 0
     - ``u_key0.loaded\[159\]$_DFFE_PP_``
     - ``u_sched0.pointer\[4\]$_DFFE_PP_``
   * - 8
     - 804
     - pclk
     - 0
     - ``u_apb.ploam_msg\[91\]$_DFFE_PP_``
     - ``u_apb.ploam_msg\[1369\]$_DFFE_PP_``
   * - 9
     - 804
     - fclk, pclk
     - 1
     - ``u_ingress.u_write.skid_user\[12\]$_DFFE_PP_``
     - ``u_apb.key_staging\[29\]$_DFFE_PP_``
   * - 10
     - 804
     - lclk
     - 0
     - ``u_packer1.clear_addr\[2\]$_DFFE_PP_``
     - ``u_aligner1.blocks\[3\]\[58\]$_DFFE_PP_``
   * - 11
     - 804
     - lclk
     - 0
     - ``bwm_count_q\[6\]$_DFF_P_``
     - ``u_engine.g_unit\[0\].u_round_unit.key_prefix\[3\]$_DFF_P_``
   * - 12
     - 803
     - lclk
     - 0
     - ``u_sched0.region_left\[2\]$_DFFE_PP_``
     - ``u_aligner0.blocks\[3\]\[79\]$_DFFE_PP_``
   * - 13
     - 804
     - lclk
     - 0
     - ``u_aligner1.blocks\[0\]\[2\]$_DFFE_PP_``
     - ``u_engine.g_unit\[1\].u_round_unit.key_prefix\[50\]$_DFF_P_``
   * - 14
     - 804
     - lclk
     - 0
     - ``u_engine.g_unit\[0\].u_round_unit.key_prefix\[6\]$_DFF_P_``
     - ``u_packer1.map_read\[1\]$_DFF_P_``
   * - 15
     - 804
     - lclk
     - 0
     - ``u_aligner0.blocks\[2\]\[87\]$_DFFE_PP_``
     - ``u_engine.g_unit\[1\].u_round_unit.key\[52\]$_DFF_P_``

Chains of release 1.1
~~~~~~~~~~~~~~~~~~~~~

The ECO of release 1.1 (runs 12, 14 and 15) adds 68 LCLK flops, the 64 bits of ``KEY3_DROP0`` and ``KEY3_DROP1``, the two scheduler flags ``key3_drop`` and the two event flops before the counters. Each is swapped for its scan twin when it is created, joined to the clock and scan-enable nets of a flop on the same clock, and put into a chain right after that flop. Of the chains that have such a flop within 25 um, the shortest is taken, so that the new flops are shared out. Four chains had one within reach and took 17 flops each. The other chains, their lock-up latches and their order are those of run 09. The report is that of the chain check (``build/eco/flow/reports/scan_check.txt``), and the ECO keeps to the specification's bound of 10% about the mean (808.1 flops, so 728 to 888), not to the spread of one flop that the first stitching gives.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Change from run 09
   * - 0, 5, 6, 7
     - 821
     - 17 new LCLK flops each, after the flops of ``u_lregs`` nearest to them
   * - 2, 3, 12
     - 803
     - none
   * - 1, 4, 8, 9, 10, 11, 13, 14, 15
     - 804
     - none

Chains 0, 5, 6 and 7 now have an odd length, so they invert a bit on its way through (see Chain polarity), as chains 2, 3 and 12 already did. The scan-shift simulation and the routed pulse count passed on the ECO's netlist with these lengths.

Clock gates in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 puts 101 register gates and 20 SRAM gates behind the switches (Weft-TC design plan, section Clock gating). The test enable of every register gate is ``scan_en``. In ``shift`` each register gate's latch, transparent while its clock is low, takes ``scan_en`` at 1 before the first ``sclk`` pulse, so every flop behind it shifts on every pulse and the chains keep their full length. In ``capture`` ``scan_en`` is 0 and each gate passes the capture pulses only where its functional enable is 1, so capture tests the enables as the functional logic drives them. The gates' latches hold no scan state and are off the chains.

The SRAM gates take the chip enable with ``scan_en`` masked and have their test enable tied low, so no SRAM is clocked in ``shift``. The lane switch passes ``sclk`` only while ``scan_en`` is 1, so the key SRAMs never see an ``sclk`` edge, and the capture constraints leave the paths from the APB registers (``sclk``) into them untimed against ``sclk_lane``. The test-mode simulation counts the key SRAMs' clock edges and fails if one comes while the lane switch passes ``sclk`` (``key_sram_clock``), and it fails on a copy whose key SRAM gate opens in shift (``tools/test_modes/run.sh --planted``: 33 of 122 edges then come from ``sclk``).

The timer passes a clock through a gate whose test enable is held at 1, so the shift-mode hold repair sees the registers behind the gates. The shift hold stage checks this for every gate that ``scan_en`` holds open and stops if one passes no rising edge.

Lock-up latches
~~~~~~~~~~~~~~~

In shift all three domains run on ``sclk``, but through three separate trees. In the clock report of run 09, their insertion delays from the ``sclk`` pin in shift at SS range from 213 ps (PCLK) to 276 ps (LCLK). A bit launched from the earlier tree could reach a flop on the later tree before that flop's own edge. Where a chain changes domain, the stitch therefore puts a ``DLLx1_ASAP7_75t_R`` latch between the last flop of one domain and the first of the next. Its ``D`` input takes the launching flop's output, its clock is the launching flop's clock net, and it is placed at the launching flop and then legalized. The latch is transparent while the launching clock is low, so it passes the bit half an ``sclk`` period after the launching edge and holds it through the following high phase, which covers any skew between the trees. Its ``Q`` output does not invert.

Because the domains follow one another in the stitch order, there are at most two changes of domain in the whole scan. Run 09 has two latches, ``scan_lockup_4_1`` (chain 4, ``pclk`` to ``lclk``) and ``scan_lockup_9_1`` (chain 9, ``fclk`` to ``pclk``). Hold within a domain in shift is repaired after global routing with the shift constraints.

Timing modes
------------

The three timing modes are set in ``constraints/weft_tc_func.sdc``, ``weft_tc_shift.sdc`` and ``weft_tc_capture.sdc``, which share ``clocks.tcl``, ``ports.tcl`` and the other constraint files.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_capture_lclk``, ``_fclk``, ``_double``
     - Clocks defined
   * - ``func``
     - 0
     - 0
     - 0
     - ``lclk``, ``fclk``, ``pclk``, and ``sclk`` for the enable latches only, with both scan ANDs disabled
   * - ``shift``
     - 1
     - 1
     - 1
     - ``lclk``, ``fclk``, ``sclk``, and ``sclk_lane`` and ``sclk_ingress`` generated at the scan input of each controller's OR
   * - ``capture``
     - 1
     - 0 at the controllers' ``sclk`` latches; the pin is timed
     - 1
     - as in ``shift``

In the test modes ``pclk`` is not defined, and the PCLK domain is timed on ``sclk`` through the test mux. Each functional clock and the ``sclk`` copy at its own switch are logically exclusive. The capture selects are all set to 1 in both test modes because each controller reads only its own select, and setting both times the pulse logic of both controllers in one mode. On a tester at most one of ``test_capture_lclk`` and ``test_capture_fclk`` is 1.

In ``capture`` the case analysis holds the output of each controller's ``sclk`` latch at 0, which is what the latch holds once ``scan_en`` has fallen with ``sclk`` stopped low, and leaves the ``scan_en`` pin free. Its fall must reach every pin it drives before the first capture pulse: the SE pins of the 12,961 scan flops, the test enables of the 101 register gates, the 20 SRAM gates' enables, the SRAM enable masks and the controllers' own inputs of ``scan_en``. A controller passes that pulse at the fourth rising edge of its clock after the fall, so ``set_max_delay 2411.25 -ignore_clock_latency -from [get_ports scan_en]`` bounds each of these paths by three ``lclk`` periods less the endpoint's setup, which is also less than three ``fclk`` periods. Hold from ``scan_en`` is cut, since it changes only while ``sclk`` is stopped and the functional clocks are held off at the switches. The final timing of run 22 reports the bound in ``reports/scan_enable_slow.txt`` and ``_fast.txt``, by kind of pin:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Latest arrival at SS, ps
     - Least slack at SS, ps
   * - register gates' test enables (SE)
     - 101
     - 1,470.7
     - 845.9
   * - scan flops' SE
     - 12,961
     - 1,470.3
     - 873.3
   * - SRAM gates' enables (ENA)
     - 20
     - 1,188.4
     - 1,153.1
   * - register files' read enables
     - 8
     - 1,188.8
     - 1,172.5
   * - register files' write enables
     - 8
     - 985.9
     - 1,375.3
   * - controllers' inputs of scan_en (D)
     - 4
     - 822.5
     - 1,588.8
   * - SRAMs' chip enables
     - 4
     - 701.8
     - 1,659.4
   * - SRAMs' write enables
     - 4
     - 626.5
     - 1,734.8

At FF the least slack is 1,658.1 ps. The ``scan_en`` net is buffered as a tree like any other high-fanout net; its latest arrival of about 1.47 ns at SS comes from that tree's depth over 13,000 loads. ``tests/clock/pulse_tb.sv`` checks the other side of the bound: the first capture pulse comes no earlier than three clock periods after ``scan_en`` falls at the controller.

Test protocol
-------------

A test starts from ``func`` with ``sclk`` stopped low. ``lclk`` and ``fclk`` must be running when ``test_mode`` rises and during each capture, since the functional enables close on a falling edge of their own clock and the capture pulses are taken from them.

Shift
~~~~~

With ``test_mode`` and ``scan_en`` at 1, each ``sclk`` pulse reaches all three domains and shifts all chains by one flop, and the SRAMs are disabled. A full load takes 804 pulses, the length of the longest chain. The unload of one pattern and the load of the next overlap.

Capture
~~~~~~~

With ``sclk`` stopped low, the tester sets the capture selects and lowers ``scan_en``. The chosen controller passes its pulses, and the tester gives one ``sclk`` pulse, which clocks the PCLK domain. In the clock testbenches that pulse follows the wait of 8 cycles of the chosen clock, after the functional pulses. The tester then raises ``scan_en`` with ``sclk`` still low, and the first ``sclk`` pulse after that shifts all three domains.

.. list-table::
   :header-rows: 1

   * - Capture selects
     - LCLK domain
     - FCLK domain
     - PCLK domain
   * - ``test_capture_lclk``
     - 1 ``lclk`` pulse
     - none
     - 1 ``sclk`` pulse
   * - ``test_capture_lclk`` and ``test_capture_double``
     - 2 ``lclk`` pulses
     - none
     - 1 ``sclk`` pulse
   * - ``test_capture_fclk``
     - none
     - 1 ``fclk`` pulse
     - 1 ``sclk`` pulse
   * - ``test_capture_fclk`` and ``test_capture_double``
     - none
     - 2 ``fclk`` pulses
     - 1 ``sclk`` pulse
   * - none
     - none
     - none
     - 1 ``sclk`` pulse

With ``scan_en`` at 0 the ``sclk`` pulse does not reach the LCLK and FCLK domains, because their ``sclk`` enables are closed.

Ordering rules
~~~~~~~~~~~~~~

The ordering rules are those of Weft-TC interface, Test modes. The table gives the part of the circuit that each one protects.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason in the circuit
   * - ``test_mode`` rises with ``scan_en`` or before it, while ``lclk`` and ``fclk`` are high and ``pclk`` and ``sclk`` are low.
     - The functional enable closes at the next falling edge, so the high phase in progress ends normally and no further rising edge follows. ``test_mode`` releases the enable flop's reset, which must come before that falling edge. The ``test_mode`` pin stands at the west end of the south pins, nearest to the FCLK controller by the ``fclk`` pin, and has a ``BUFx16f`` port buffer and a ``BUFx12f`` repeater on its way there. It reaches that controller's enable flop 47.6 ps after the pin at SS (33.0 ps at FF), and the falling edge of ``fclk`` reaches the flop's clock 28.2 ps after its pin (16.3 ps), so ``test_mode`` must rise at least 30 ps before ``fclk`` falls. At the LCLK controller the figures are 25.5 ps and 27.4 ps. The PCLK test mux switches at once, so a high ``pclk`` would be cut short. With ``sclk`` low, the ``sclk`` enable opens between pulses.
   * - ``test_mode`` falls only while all four clocks are low, and at least 200 ps before the next rising edge of ``lclk`` and ``fclk``.
     - The reset forces the functional enable on, and the test mux switches at once. A clock that is high at that moment would give a short pulse. On the routed block at SS the enable reaches the LCLK switch up to 126 ps after ``test_mode`` falls at its pin (26 ps to the flop and up to 100 ps from its reset to its output), while ``lclk`` reaches it 15 ps after its pin, so a rising edge less than 111 ps after the fall is cut short. For FCLK, whose flop ``test_mode`` reaches after 51 ps, the figure is 135 ps.
   * - ``scan_en`` and the capture selects change only while ``sclk`` is stopped low.
     - The ``sclk`` enable latch is transparent while ``sclk`` is low, so a change of ``scan_en`` reaches the switches between pulses. The capture selects are read when ``scan_en`` falls and must be steady by then.
   * - ``scan_en`` stays at 1 for at least 8 cycles of the chosen clock before it falls.
     - The synchronizer and the edge detector need at least three cycles to see ``scan_en`` high.
   * - ``scan_en`` rises again at least 8 cycles of the chosen clock after it fell.
     - The functional pulses are over by the fifth or sixth rising edge.
   * - At most one of ``test_capture_lclk`` and ``test_capture_fclk`` is 1.
     - Both controllers would pulse, and paths between the two asynchronous domains would launch and capture in the same capture with no defined phase between them.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input
     - What a pass shows
   * - chain check
     - ``make check-scan``
     - routed netlist
     - Every chain runs from its ``scan_in`` to its ``scan_out`` within the length limit, with a lock-up latch on the launching clock at each change of domain, no controller cell, no chain or run ending on a synchronizer's first stage, and ``scan_en`` on every ``SE``. Its self-test must catch seven faults put into copies of the netlist.
   * - scan-shift simulation
     - ``make scan-shift``
     - routed netlist
     - A pseudo-random stream comes out of each chain with the reported length and polarity, and a copy with one scan input tied low fails.
   * - pulse-count simulation
     - ``tests/clock/run.sh``, in ``make unit-tests``
     - controller RTL on kit cell models
     - The controllers pass every ``sclk`` pulse in shift, exactly one or two full-width functional pulses in capture and only in the chosen domain, and follow the functional clock edge for edge in ``func``.
   * - clock-gating check count
     - ``make gating``
     - synthesized netlist
     - Every switch AND that passes a clock in a mode has an inferred gating setup and hold check with slack of 0 or more at SS and FF, except the test mux's, whose select is constant. It prints one row per switch cell, mode and corner, 54 in all, and passes only if all rows pass.
   * - routed clock-gating check
     - ``make gating-routed``, in ``make own-checks``
     - routed layout with its extracted parasitics
     - The same rows from the routed DEF and SPEF with propagated clocks, each corner and mode timed in a session of its own. A row also fails if a net on its switch cell has no parasitics. Its self-test delays the enable registers' clocks in a copy of the constraints and removes one gate's net from a copy of the parasitics, and passes only if exactly the 20 affected rows fail.
   * - test-mode simulation
     - ``tools/test_modes/run.sh``, in ``make unit-tests``
     - RTL of ``weft_tc`` on kit cell models with 50 ps on each flop and latch output
     - The legal entry, shift, exit and joint reset give no short, long, joined or unknown pulse at any switch output, and both lanes carry the SDUs sent afterwards, decrypted and in order. Each broken ordering rule gives the outcome that the interface states for it.
   * - pulse-count simulation on the routed netlist
     - ``make pulse-count``, and ``make pulse-count-sdf`` with extracted delays, both in ``make own-checks``
     - routed netlist
     - Every clock net of the three domains gets one rising edge for each ``sclk`` pulse in load and unload. In capture the chosen domain gets exactly one or two full-width edges, the other functional domain none and the PCLK domain the one ``sclk`` pulse. No net shows an unknown level. A copy with the two capture selects swapped fails.

The pulse-count simulation on the RTL, the test-mode simulation and the gating check on the synthesized netlist run in ``make ci``. The chain check and the scan-shift simulation run in ``make backend`` on the routed layout, and every check on the routed layout runs in ``make own-checks``. The scan-shift simulation uses zero-delay cell models with 50 ps on each flop and latch output, so it shows connectivity and polarity, not timing.

The test-mode simulation checks the entry and exit rules on the whole RTL, and breaks each ordering rule once, from a fresh joint reset, to show the outcome that the interface states for it. Its monitors on the three switch outputs attribute each pulse to the functional clock or to ``sclk`` by the gate that passed it, and flag a pulse that is shorter or longer than half the period of its clock by more than 10 ps, a pulse joined with the other clock, or an unknown level. The models give every flop and latch output 50 ps and every gate none, so pulse widths are model figures, and the bench keeps ``test_mode`` 100 ps from any clock edge to suit them. The two 8-cycle rules are decided in the simulation by where ``scan_en`` falls against the clock, while in silicon a time near one cycle can go either way. Violations of the entry and exit rules were simulated on LCLK and PCLK. The clock testbenches still raise ``test_mode`` at one fixed phase of the clocks.

In release 1.0 and 1.1 the test-mode simulation killed the mutant check's survivors 19 and 21, both in the FCLK controller's ``sclk`` enable. Release 2.1's draw keeps the second of them as survivor 23 (release 2.0's 22; ``tools/test_modes/run.sh --mutant 23``, on a copy of the RTL in which only ``u_fclk_ctrl`` carries the mutant), and the first is not drawn. Mutant 19, which ignores ``test_mode`` at the latch input, fails the case in which ``scan_en`` rises before ``test_mode`` with ``sclk`` pulsing. Mutant 21, whose latch is transparent while ``sclk`` is high, fails five cases, the legal sequence among them, with ``sclk`` pulses of 4,950 ps or 50 ps and unknown levels at the FCLK switch. The sign-off mutant check runs the sign-off testbench only, which never pulses ``sclk`` with ``scan_en`` at 1, so it still counts such a mutant as a survivor.

Pulse count on the routed netlist
---------------------------------

The pulse-count simulation on the routed netlist runs the test protocol on ``build/flow/results/final.v`` and counts the rising edges on each net that drives a clock pin. Each net is traced back through buffers and inverters to the OR of ``u_lclk_ctrl``, ``u_fclk_ctrl`` or ``u_pclk_mux``, as in the stitching stage, and the controllers' own cells are left out. In run 09's layout there are 404 such nets with 12,883 clock pins. The LCLK domain has 9,201 flops and 12 SRAM clock pins, the FCLK domain has 1,736 flops, one lock-up latch and 8 SRAM clock pins, and the PCLK domain has 1,924 flops and one lock-up latch.

The block is reset in ``func`` with all clocks running. ``test_mode`` and ``scan_en`` rise together 350 ps after both ``lclk`` and ``fclk`` rose, while ``pclk`` and ``sclk`` are low, so that the last functional pulse has reached every flop at SS. A load of 804 ``sclk`` pulses follows. Five captures come next, each followed by an unload of 804 pulses. ``lclk``, ``fclk`` and ``pclk`` run throughout, so a ``pclk`` pulse passing the test mux would also be counted. The run is divided into 11 windows that meet end to end. In each window every net must have the number of edges given below, end low, show no unknown level, and stay high for at least 80% of the expected half period.

.. list-table::
   :header-rows: 1

   * - Window
     - LCLK nets
     - FCLK nets
     - PCLK nets
   * - load, and each unload
     - 804
     - 804
     - 804
   * - capture with ``test_capture_lclk``
     - 1
     - 0
     - 1
   * - capture with ``test_capture_lclk`` and ``test_capture_double``
     - 2
     - 0
     - 1
   * - capture with ``test_capture_fclk``
     - 0
     - 1
     - 1
   * - capture with ``test_capture_fclk`` and ``test_capture_double``
     - 0
     - 2
     - 1
   * - capture with no select
     - 0
     - 0
     - 1

The target then runs the same bench on a copy of the netlist with ``test_capture_lclk`` and ``test_capture_fclk`` exchanged at their four loads in the controllers' pulse logic. It passes only if that run fails. ``make pulse-count`` uses the zero-delay cell models of the scan-shift simulation, with 50 ps on each flop and latch output. ``make pulse-count-sdf`` writes the delays of the routed netlist with the extracted parasitics at SS and at FF, using OpenSTA with no constraints, and runs the bench with those delays (the max values) in place of the 50 ps. Timing checks are off in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows passed
     - Narrowest LCLK and FCLK capture pulse
     - Simulation time
   * - zero delay
     - 11 of 11
     - 401.9 ps and 500.0 ps
     - 17 s
   * - zero delay, capture selects swapped
     - 7 of 11 (4 windows fail), so the run fails as required
     - not applicable
     - not recorded
   * - SS delays
     - 11 of 11
     - 414.2 ps and 512.5 ps
     - 155 s
   * - FF delays
     - 11 of 11
     - 404.9 ps and 503.0 ps
     - 168 s

The figures are those of run 27's layout. The bench raises ``test_mode`` 350 ps after ``fclk`` rose and as little as 30 ps before it falls (65 ps in these runs), and ``test_mode`` reaches the reset of the FCLK controller's enable flop 47.6 ps after its pin at SS and 33.0 ps at FF, while the falling edge of ``fclk`` reaches the flop's clock after 28.2 ps and 16.3 ps.

Edges are counted on the nets at their drivers and not at each pin, so interconnect delay between a leaf buffer and its pins is not seen. Test mode is entered at one phase of the clocks only, and ``test_mode`` never falls. Captured values are not predicted, and setup and hold are not checked in the delayed runs.

Clock-gating checks on the routed layout
----------------------------------------

On the routed layout (``make gating-routed``, run 09's layout, ``final.def`` with ``final.spef`` and propagated clocks, one corner and mode per timer session), each controller AND has four inferred gating checks, setup and hold on both edges of its enable, in every mode in which it passes a clock. The worst slacks, in ps, are the same in each mode listed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Mode
     - Corner
     - Checks
     - Worst setup slack
     - Worst hold slack
   * - ``u_lclk_ctrl.u_func_gate``
     - ``func``, ``shift``, ``capture``
     - SS
     - 4
     - 62.1
     - 269.7
   * - ``u_lclk_ctrl.u_func_gate``
     - ``func``, ``shift``, ``capture``
     - FF
     - 4
     - 202.1
     - 145.6
   * - ``u_fclk_ctrl.u_func_gate``
     - ``func``, ``shift``, ``capture``
     - SS
     - 4
     - 176.5
     - 245.2
   * - ``u_fclk_ctrl.u_func_gate``
     - ``func``, ``shift``, ``capture``
     - FF
     - 4
     - 306.5
     - 131.9
   * - ``u_lclk_ctrl.u_scan_gate``
     - ``shift``, ``capture``
     - SS
     - 4
     - 4597.7
     - 55.3
   * - ``u_lclk_ctrl.u_scan_gate``
     - ``shift``, ``capture``
     - FF
     - 4
     - 4652.3
     - 23.4
   * - ``u_fclk_ctrl.u_scan_gate``
     - ``shift``, ``capture``
     - SS
     - 4
     - 4596.8
     - 56.2
   * - ``u_fclk_ctrl.u_scan_gate``
     - ``shift``, ``capture``
     - FF
     - 4
     - 4651.9
     - 23.7

The other 30 rows pass with no check. Both scan ANDs pass no clock in ``func``. Each OR has clocks on both inputs in the test modes and a disabled AND in front of one input in ``func``, so no gating check is inferred on it. The test mux's ANDs select with ``test_mode``, which is constant in each mode. The functional gate of the LCLK controller has the least setup slack, 62.1 ps at SS against 298.4 ps on the synthesized netlist, because its enable flop is clocked from a leaf of the tree while the gate takes the clock near the root. The scan ANDs' hold at FF is 23.4 ps, after a hold buffer between the latch and the LCLK scan AND.

