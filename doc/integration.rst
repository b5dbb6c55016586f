Weft-TC integration notes
=========================

Weft-TC is delivered as one hard block, ``weft_tc``, which serves two PON ports. The line card's MAC carries eight instances for 16 PON ports. Each instance takes payload from the traffic manager on its own AXI4-Stream, drives the FEC encoders of its two ports on ``tx0_`` and ``tx1_``, takes its bandwidth maps on ``bwm_``, and is configured over APB. This document gives what the chip around the block must provide and what it can rely on. The ports, registers and their behaviour are specified in the Weft-TC interface document, and the derivations of the sizes below are in the Weft-TC design plan. Figures are those of run 09, from commit 2d2463a, which runs 10 and 11 of release 1.0 (commit 6e5401c) repeated exactly, unless a row says otherwise.

Release 1.1 is revision 2 of the register map (Weft-TC interface, Revisions), made as an ECO on release 1.0's routed layout. It keeps the die, the pins and their order, the clocks, resets, modes and budgets of release 1.0.

Release 2.0 is a new layout of revision 2 with clock gating for power (Weft-TC design plan, Clock gating). Software sees no difference: the register map and ``ID`` (0x57540002) are release 1.1's.

Release 2.1 repairs release 2.0's behaviour at a lane restart, at overlapping resets and at an APB access that meets a domain reset, as the interface document now states, and is laid out anew. It keeps the ports, register map, ``ID``, modes and budgets. For the chip it changes the following, and the line card, outline and pin figures below are release 2.1's, from the layout that runs 22 to 24 built alike (run 24 is ``make signoff`` of commit fcc46ce), unless a row says otherwise or release 2.2 changed them:

- The die is 214.542 x 133.92 um (28,731 um2), derived again by the floorplan at 56.5% from the new synthesis (release 2.0: 214.704 x 134.19 um). The pins keep their edges, layers and order, and their positions move with the outline (Outline, pins and layers). The block's abstract must therefore be placed anew.
- The block draws 31.2 mW at SS in the workload run, 21.1 mW of it in the SRAMs, which are clocked only in cycles that access them (Power and IR drop).
- Insertion and skew are now given as the latest late arrival and as the latest late less the earliest early arrival, with the block's derates (Clocks): 297 ps (LCLK) and 227 ps (FCLK) at SS in ``func``, the FCLK controller now standing beside its pin.
- In capture, ``scan_en`` has a timing bound of three ``lclk`` periods from its pin, and the capture models carry it (Timing models).
- In ``shift`` no SRAM is clocked, and every register behind a clock gate shifts on every ``sclk`` pulse, so the chains and the test protocol are unchanged. The chains hold 810 or 811 flops each.

Release 2.2 moves the ``test_mode`` pin to the west end of the south pins (70.57 um), beside the first APB pin, and lays the block out again from release 2.1's RTL and constraints (run 27, ``make signoff`` of commit ee565d1). Every other pin keeps its place, and the die, clocks, modes and budgets are release 2.1's. ``test_mode`` reaches the FCLK controller 48 ps after its pin at SS, so the tester may raise it as late as 30 ps before ``fclk`` falls (Test access). The clock, ``scan_en``, power and IR figures below are release 2.2's.

Release 1.0's, 1.1's, 2.0's and 2.1's views stay in their commits, and the other figures in this document are release 1.0's unless a row says otherwise.

Line card
---------

.. list-table::
   :header-rows: 1

   * - Item
     - One instance
     - Eight instances
   * - PON ports
     - 2 (``tx0_``, ``tx1_``)
     - 16
   * - Die area
     - 28,731 um2
     - 229,848 um2, without channels
   * - Power at SS, workload run
     - 30.9 mW (estimate; release 1.1 105.9 mW)
     - 247 mW (estimate; release 1.1 847 mW)
   * - Scan chains
     - 16 of 810 or 811 flops
     - 128
   * - SRAMs
     - 12
     - 96

Both lanes of an instance run on its ``lclk``, so the two PON ports that share an instance must share a transmit clock. ``fclk``, ``pclk`` and ``sclk`` can be common to all eight instances. Each instance has its own APB select and its own AXI4-Stream. ``s_axis_tdest`` chooses the port within the instance.

Outline, pins and layers
------------------------

The block is 214.542 x 133.92 um (1.602:1, 28,731 um2) with the core 2.16 um inside the die on every side (release 2.0: 214.704 x 134.19 um; release 1.0 and 1.1: 218.214 x 136.35 um). The abstract has class BLOCK and its origin at the south-west corner. Signal pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east edges and on M5 on the south edge. Nothing is placed on the north edge. Positions are along the edge, from the south-west corner, in um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - From
     - To
   * - ``fclk``, ``frst_n``
     - 2
     - west
     - M4
     - 38.03
     - 38.60
   * - ``s_axis_tdata``, ``tdest``, ``tkeep``, ``tlast``, ``tready``, ``tuser``, ``tvalid``
     - 101
     - west
     - M4
     - 39.18
     - 95.87
   * - ``bwm_data``
     - 64
     - east
     - M4
     - 46.33
     - 87.61
   * - ``bwm_count``, ``bwm_commit``, ``bwm_addr``
     - 16
     - east
     - M4
     - 55.02
     - 59.87
   * - ``tx1_valid``, ``tx1_sof``, ``tx1_data``
     - 10
     - east
     - M4
     - 60.40
     - 66.64
   * - ``tx0_valid``, ``tx0_sof``, ``tx0_data``
     - 10
     - east
     - M4
     - 67.31
     - 73.55
   * - ``lrst_n``, ``bwm_valid``, ``bwm_port``, ``bwm_open``
     - 5
     - east
     - M4
     - 74.08
     - 75.37
   * - ``test_mode``
     - 1
     - south
     - M5
     - 70.57
     - 70.57
   * - ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pstrb``, ``apb_pwdata``, ``apb_pwrite``
     - 85
     - south
     - M5
     - 70.86
     - 138.78
   * - ``lclk``
     - 1
     - south
     - M5
     - 107.29
     - 107.29
   * - ``pclk``, ``prst_n``
     - 2
     - south
     - M5
     - 140.12
     - 141.47
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``sclk``, ``test_capture_double``, ``test_capture_fclk``, ``test_capture_lclk``
     - 37
     - south
     - M5
     - 142.81
     - 191.63

The ``bwm_data`` pins are interleaved with the lane and control pins of the east edge, and ``lclk`` stands among the ``apb_pwdata`` pins, below the engine column at the middle of the south edge. ``test_mode`` stands at the west end of the south pins, nearest to the FCLK controller, because it must reach that controller within a high phase of ``fclk`` (see the interface document, Test modes); every other pin is in its place by name. Release 1.0's document gave 117 APB pins and 39 test pins, which counted wrongly: the port list has 85 and 38. The exact position of every pin is in the LEF abstract.

Routing inside the block uses M1 to M7, supplies included, and the abstract blocks M1 to M7 over the whole outline. The chip may route over the block on M8 and M9 only. ``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide, which run north to south over the whole core.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Insertion at SS
     - Insertion at FF
     - Skew at SS
   * - ``lclk``
     - transmit PLL of the instance's SerDes
     - 1244.16 MHz
     - 301.3 ps
     - 190.5 ps
     - 75.5 ps
   * - ``fclk``
     - traffic manager
     - 1000 MHz
     - 227.3 ps
     - 147.6 ps
     - 53.1 ps
   * - ``pclk``
     - system
     - 100 MHz
     - 219.2 ps
     - 142.2 ps
     - 38.5 ps
   * - ``sclk``
     - tester, test modes only
     - up to 100 MHz
     - 310.6 ps (LCLK domain), 309.1 ps (FCLK), 232.3 ps (PCLK)
     - 197.4 ps (LCLK domain), 199.7 ps (FCLK), 151.9 ps (PCLK)
     - 74.4 ps (LCLK domain), 62.6 ps (FCLK), 40.8 ps (PCLK)

Insertion is the latest late arrival at any sink, from the clock pin through the clock controller, and skew the latest late less the earliest early arrival, both on the extracted layout of run 27 (release 2.2) with the block's 5% derates on cells and nets (``make clock-report``, every mode and corner). The earliest early arrivals at SS are 225.8 ps (``lclk``), 174.2 ps (``fclk``) and 180.7 ps (``pclk``), and in shift 236.2, 246.5 and 191.5 ps for ``sclk`` at the LCLK, FCLK and PCLK sinks. Insertion is held to at most 350 ps so that the block balances with its neighbours. The chip balances its own port registers against these arrivals. The three functional clocks are asynchronous to one another, and every crossing inside the block is synchronized. ``sclk`` is stopped low in functional operation and is never related to the functional clocks.

Port budgets
------------

Every budgeted port is registered at the pin. The budgets are the time outside the block and count from the mean clock arrival at the block's port registers, so the chip sees them after the insertion delay above. Inputs are characterized against a ``BUFx4_ASAP7_75t_R`` driver and outputs against 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - AXI4-Stream
     - ``fclk``
     - 450 ps input and output delay
   * - lanes to the FEC encoders
     - ``lclk``
     - 320 ps output delay
   * - bandwidth map
     - ``lclk``
     - 400 ps input delay, 320 ps on ``bwm_open``
   * - APB
     - ``pclk``, and ``sclk`` in the test modes
     - 4 ns each way
   * - scan
     - ``sclk``
     - 2 ns each way, in every mode

Minimum input and output delays are 0, so the chip must hold every input for the block's hold figure after the launching edge. The timing models give the setup, hold and clock-to-output figures of every port at SS, TT and FF.

Resets
------

``lrst_n``, ``frst_n`` and ``prst_n`` are active low, one for each domain, and asynchronous at the pins. Each is synchronized inside its domain, so it can be asserted at any time and released without a timing relation to the clock. A reset must be held for at least 4 cycles of its own clock while that clock runs. At power-up the three must overlap, with ``lrst_n`` asserted at least two ``pclk`` cycles before ``prst_n`` is released, because the state that two domains share is cleared only by a joint reset. A reset of one domain alone leaves the other two running, with the effects given in the interface document, section Resets. After a scan test the three resets are asserted together, as at power-up, before functional traffic starts.

Test access
-----------

The block has 16 scan chains of mux-D flops on ``scan_in[15:0]`` and ``scan_out[15:0]``, all shifted on ``sclk``, 803 or 804 flops long. The chip can join the chains of several instances or bring them to a compressor. Each chain's order, length, lock-up latches, domains and inversions are in the scan description view. Chains 2, 3 and 12 have an odd length and come out inverted.

The LCLK and FCLK domains each have a clock controller, and the PCLK domain a test mux, at the clock pin. The tester drives ``test_mode``, ``scan_en``, ``sclk`` and the capture selects, and keeps ``lclk`` and ``fclk`` running during a test, since the capture pulses are taken from them.

.. list-table::
   :header-rows: 1

   * - Step
     - Ports
     - Effect
   * - enter
     - ``test_mode`` and ``scan_en`` rise together, or ``test_mode`` first, while ``lclk`` and ``fclk`` are high and ``pclk`` and ``sclk`` are low, with ``test_mode`` at least 30 ps before ``fclk`` falls at the pin
     - The LCLK and FCLK domains see no further edge of their own clock. The PCLK domain runs on ``sclk``.
   * - shift
     - ``test_mode`` and ``scan_en`` at 1, ``sclk`` pulses
     - Every chain shifts one flop for each pulse. The SRAMs are disabled.
   * - capture
     - with ``sclk`` stopped low, one of ``test_capture_lclk`` and ``test_capture_fclk`` set, and ``test_capture_double`` for two pulses, ``scan_en`` falls after at least 8 cycles of the chosen clock at 1
     - The chosen domain gets one or two pulses of its functional clock at full rate. One ``sclk`` pulse then captures the PCLK domain.
   * - unload
     - ``scan_en`` rises again at least 8 cycles of the chosen clock after it fell, with ``sclk`` low
     - The first ``sclk`` pulse shifts every domain.
   * - leave
     - ``test_mode`` falls while all four clocks are low and at least 200 ps before the next rising edge of ``lclk`` and ``fclk``, then the joint reset
     - The functional clocks pass again.

``scan_en`` and the capture selects change only while ``sclk`` is stopped low, and at most one capture select is 1. What each of these rules protects, and what happens when one is broken, is given in Scan and clock controllers, Ordering rules, and in the interface document, section Test modes.

Power and IR drop
-----------------

The supply is one domain at 0.7 V nominal (0.63 V at SS). Release 2.2 draws 30.9 mW at SS in the testbench's workload run, 21.1 mW of it in the 12 SRAMs, each counted at its typical view's power plus 1.5 mW, and 9.7 mW in the cells (run 27). Release 2.1 drew 31.2 mW, release 2.0 31.1 mW and release 1.1 105.9 mW. Eight instances on a line card draw 247 mW. The groups below are release 2.0's (run 19) and were not broken down again for releases 2.1 and 2.2, whose totals differ from it by 0.2 mW or less.

.. list-table::
   :header-rows: 1

   * - Instance group
     - Release 2.0, mW
   * - ingress buffer, its eight register files included
     - 3.30
   * - keystream engine
     - 1.33
   * - each packer, its map SRAM included
     - 0.43
   * - each key store, its SRAM included
     - 0.39
   * - each scheduler
     - 0.36
   * - APB registers
     - 0.19
   * - LCLK and FCLK register files
     - 0.17
   * - each aligner
     - 0.04
   * - clock trees
     - 3.01
   * - logic outside the units' flops and gates
     - 2.50
   * - the check's 1.5 mW for each of the 12 SRAMs
     - 18.00

The SRAM figures are their typical views' power, which with gating is charged only on the edges that reach them. The units' rows count their flops, gates and macros, and the flat netlist files the rest of the logic under the top.

The chip feeds the block along all four edges of its core ring, where the chip's mesh meets the block's M6 and M7 straps. Fed at those points, the block's own static drop at SS is 0.84% of 0.63 V on VDD and 0.74% on VSS (release 2.2, the sign-off IR check of run 27; release 2.1: 0.79% and 0.84%; release 1.1: 2.01% and 2.03%). The specification gives the block 2.5% per rail. Drops at the block and chip levels add, so the chip's grid must deliver the supply to the block's edges within the chip's total budget less the block's 2.5%. A chip that drops vias from M8 onto the M7 straps over the whole block feeds it better than the check assumes. The feed points that the check used are in the sign-off configuration's feed-point list.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the routed layout of ``make backend``, checks that they agree with one another, and compares the timing models with the routed netlist. ``make signoff`` builds them before the sign-off command runs.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``weft_tc.gds``
     - The merged layout. The SRAMs have no layout in the kit and are empty structures, which the chip's own SRAM layouts must replace.
   * - Abstract
     - ``weft_tc.lef``
     - The outline, the signal pins on their edge layers, ``VDD`` and ``VSS`` on the M7 straps, and M1 to M7 blocked over the whole block.
   * - Timing models
     - ``weft_tc_ss.lib``, ``weft_tc_tt.lib``, ``weft_tc_ff.lib``
     - One cell, ``weft_tc``, for each corner in the functional mode.
   * - Test-mode timing models
     - ``weft_tc_shift_ss.lib`` to ``weft_tc_shift_ff.lib``, ``weft_tc_capture_ss.lib`` to ``weft_tc_capture_ff.lib``
     - One cell, ``weft_tc``, for each corner in shift and in capture. Each library is named after its file (``weft_tc_shift_ss``).
   * - Database
     - ``weft_tc.odb``
     - The routed database of the finishing stage.
   * - Netlist
     - ``weft_tc.v``
     - The routed netlist without tap and fill cells.
   * - Scan description
     - ``weft_tc_scan.txt``
     - Each chain from ``scan_in`` to ``scan_out`` in shift order, with every flop and lock-up latch, its clock domain and the chain's length and inversions, traced from the routed netlist by the chain check.
   * - Physical netlist
     - ``weft_tc_physical.v``
     - The routed netlist with tap and fill cells and their supply pins, for layout-versus-schematic at the chip.
   * - Parasitics
     - ``weft_tc.spef``
     - One extraction with the kit's rules, used at every corner.
   * - Constraints
     - ``weft_tc_func.sdc``, ``weft_tc_shift.sdc``, ``weft_tc_capture.sdc``
     - Plain SDC for each mode, as the timer writes it from the block's constraints.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and each timing model carries its corner's operating conditions. Each model is written in a session of its own from the routed parasitics and its mode's constraints without the input driving cell, which would otherwise be counted into every arc. Setup and hold arcs count from the block's clock pin, so they contain the insertion delay. They include the block's derates (5% on cells and 10% on the SRAMs) and no clock uncertainty. Clock-to-output and clock tree arcs carry no derate, so the chip derates them as it does its own cells. The early clock-to-output arcs are the timing groups that carry an ``sdf_cond``. Exceptions that name an endpoint or a point on the way are left out of the models, so a model can be tighter than the block's own timing.

The constraint files name the register clock pin that each port budget is referenced to, and need no Tcl helper. Read back on the routed block, each gives the same worst slack for every clock, corner and check as the block's own constraints.

Test-mode models
~~~~~~~~~~~~~~~~

The shift and capture models let the chip time the block's scan and test ports in its own test modes. Each is written from its mode's constraints, in which ``test_mode`` and the three capture selects are 1, the PCLK domain runs on ``sclk`` and ``pclk`` is no clock. The arcs are the same at every corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Related pin
     - Arcs
   * - ``scan_in[15:0]``
     - ``sclk``
     - setup and hold
   * - ``scan_in``, the 11 chains that start in the LCLK domain and the 3 that start in the FCLK domain
     - ``lclk``, ``fclk``
     - setup and hold, from the one-period bound of the port budgets
   * - ``scan_out[15:0]``
     - ``sclk``
     - clock to output, late and early
   * - ``scan_out``, the 12 chains that end in the LCLK domain and the 2 that end in the FCLK domain
     - ``lclk``, ``fclk``
     - clock to output, late and early, from the same bound
   * - APB inputs, APB outputs
     - ``sclk``
     - setup and hold, clock to output
   * - AXI4-Stream inputs, ``s_axis_tready``
     - ``fclk`` and ``sclk``
     - setup and hold, clock to output
   * - bandwidth map inputs, ``bwm_open``, ``tx0_`` and ``tx1_`` outputs
     - ``lclk`` and ``sclk``
     - setup and hold, clock to output
   * - ``lrst_n``, ``frst_n``
     - own clock and ``sclk``
     - setup (the reset bound)
   * - ``prst_n``
     - ``sclk``
     - setup (the reset bound)
   * - ``lclk``, ``fclk``, ``sclk``
     -
     - clock tree late and early, minimum period, minimum pulse width
   * - ``scan_en``
     - ``lclk``, ``fclk`` and ``sclk``, capture model only
     - setup (the bound of three ``lclk`` periods from the pin)
   * - ``test_mode``, ``test_capture_lclk``, ``test_capture_fclk``, ``test_capture_double``, ``pclk``
     -
     - none

In its shift and capture modes the chip reads the matching model at each corner in place of the functional one, with ``sclk`` as the block's scan clock. The early ``sclk`` clock tree arc (24 ps at SS, against 286 ps late in shift and 211 ps in capture, release 2.2) is that of the scan-enable latches in the two clock controllers, which ``sclk`` reaches ahead of its clock tree. The flops are clocked close to the late figure.

In the shift model every chain's ends are timed against ``sclk``, and the chip times ``scan_in`` and ``scan_out`` against the tester or the compressor. The capture model holds the controllers' scan-enable latches at 0, as they are once ``scan_en`` has fallen, so each chain's ends are timed against the clock that captures their flops: ``lclk`` or ``fclk`` where the chain starts or ends in the LCLK or FCLK domain, ``sclk`` in the PCLK domain. These arcs matter at the chip only for the capture pulse itself, since the chains are loaded and unloaded in shift. The kit's scan flop has setup and hold arcs on D and SI that do not depend on SE, so both data inputs of every flop are checked, and each model therefore also holds arcs that its mode does not use, such as the functional inputs against ``sclk`` in shift. Such an arc can only add a check at the chip.

The model relates the arcs of ``sclk_lane`` and ``sclk_ingress`` to ``sclk`` and cannot carry the clock groups that make each of them exclusive with the functional clock of its switch. The functional ports of the lane and ingress domains therefore have setup and clock-to-output arcs against ``sclk`` that the block's own timing leaves out. At the chip they add checks between the functional clocks and ``sclk``, which can be cut by false paths on these ports in the test modes or kept as a pessimism.

In capture, ``scan_en`` is bounded from its pin: its fall must reach every scan flop's SE pin, every register gate's test enable, the SRAM enables and the controllers' synchronizers within three ``lclk`` periods less setup (2,411.25 ps, ``set_max_delay`` with the clock latency ignored), since a controller passes the first capture pulse at the fourth rising edge of its clock after it sees ``scan_en`` fall. Inside the block the latest arrival on run 27's layout is 1,497.8 ps at SS (at a scan flop's SE pin) and the least slack 814.4 ps (at the register gates' test enables); at FF the least slack is 1,640.6 ps (``reports/scan_enable_slow.txt`` and ``_fast.txt`` of the final timing). The capture models carry this bound as setup arcs of ``scan_en`` against ``lclk``, ``fclk`` and ``sclk``, which the model comparison leaves out because no clocked path of the netlist matches them; the chip should instead give ``scan_en`` its own bound from the tester's pin to the block's pin, within the 814.4 ps that the block leaves at SS. The chip's test sequence must still keep the ordering rules of Test access for ``scan_en``, which no timing check can show.

``test_mode`` and the capture selects have no arcs in any model, and ``scan_en`` none in the functional and shift models, because those modes hold them constant by case analysis. The chip must hold them by case analysis in its matching modes as well, and keep to the rules of Test access for them by the order of its test sequence.

Committed views
~~~~~~~~~~~~~~~

The abstract and the three functional timing models of release 1.0 are also kept in ``views/``, and those of release 1.1 with its six test-mode models in ``views/release_1_1/``, so that the chip can take them without running the flow. Release 1.1 has the same abstract as release 1.0, since its ECO keeps the outline, the pins and their order. The build writes a note at the top of each file, which says that it is generated by ``make views`` from the routed layout and is not to be edited by hand, and removes the writer's own header, which holds its version and build. The files therefore hold no date, machine path or revision, and the view check fails a file that does. ``make update-views`` copies release 1.0's from ``build/views``, and ``make eco-update-views`` release 1.1's from ``build/eco/views``. The sign-off command's rebuilt check requires each committed file to equal the one just built, with Liberty figures allowed to differ by 1% or 0.5 ps. Release 1.0's test-mode models, and the GDS, netlists, SPEF and database of both releases, are build products only.

Model against netlist
~~~~~~~~~~~~~~~~~~~~~

``make compare-model``, part of ``make views``, times every port path of each mode's model at SS and at FF, one corner to a session, once with the timing model instantiated as a black box in a wrapper with the block's ports, and once with the routed netlist and its parasitics. Both read the constraints that the model is written from, and clock uncertainty is cleared in both, since the models carry none. For an input, setup is the data path plus the register's setup time less its clock latency, and hold is the register's hold time plus its clock latency less the data path. For an output, clock to output is the time from the clock pin to the port, late and early. A set_max_delay with ``-ignore_clock_latency`` takes the launch latency off the netlist path's arrival (the functional clocks to ``scan_out``), while the model's arc keeps it, so that latency is added back from the path's own clock points. A figure differs when model and netlist are further apart than 1% of the netlist's figure or 1 ps, whichever is larger, and a path timed on one side only also differs. The target fails on any difference. Each mode's self-test scales the late clock-to-output tables of one port by 1.05 in a copy of its SS model, and passes only if the comparison then reports that port. The port is ``tx0_data[0]`` against ``lclk`` in func (26.1 ps, 5.1%), ``scan_out[0]`` against ``sclk`` in shift (38.2 ps, 5.2%) and ``apb_prdata[0]`` against ``sclk`` in capture (23.2 ps, 4.9%).

In the test modes the netlist has ``sclk_lane`` and ``sclk_ingress``, for which the model has no pin. The model side reads them as virtual clocks of the ``sclk`` period, and the netlist side reports their paths under ``sclk``, the port they are generated from. Both sides take each logically exclusive clock group as the asynchronous crossings are taken, bounded by the capturing clock's period and without hold checks, so that the setup and clock-to-output arcs behind the group are compared. A bound from an input without a clock (the resets) gives a flop that both a functional clock and ``sclk`` reach the same slack against each, so such an input is also reported against each clock alone.

Results on the routed layout of run 09, with 615 figures at each corner, none of which differs:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Largest difference at SS
     - Largest difference at FF
   * - setup
     - 252
     - 0.15 ps (``scan_in[9]``, ``fclk``)
     - 0.09 ps (``scan_in[8]``, ``pclk``)
   * - hold
     - 233
     - 0.14 ps (``apb_pwdata[2]``, ``pclk``)
     - 0.08 ps (``bwm_count[4]``, ``lclk``)
   * - clock to output, late
     - 73
     - 1.23 ps, 0.17% (``scan_out[0]``, ``lclk``)
     - 0.58 ps, 0.16% (``scan_out[4]``, ``lclk``)
   * - clock to output, early
     - 57
     - 0.17 ps (``tx0_data[4]``, ``lclk``)
     - 0.11 ps (``tx0_data[2]``, ``lclk``)

Hold has fewer figures than setup because the ``scan_in`` and reset inputs have no hold check in ``func``, and early fewer than late for the same reason on ``scan_out``. Inputs have no driving cell and outputs carry 4 fF, so one point of each model table is compared. TT is not compared.

Results of the shift and capture models, run on the release 1.0 layout (built from commit ad92f69), with 882 figures at each corner, none of which differs. The two modes gave the same figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Largest difference at SS
     - Largest difference at FF
   * - setup
     - 450
     - 0.15 ps (``scan_in[9]``, ``fclk``)
     - 0.11 ps (``scan_in[8]``, ``sclk``)
   * - hold
     - 249
     - 0.58 ps (``apb_pwdata[2]``, ``sclk``)
     - 0.30 ps (``scan_in[8]``, ``sclk``)
   * - clock to output, late
     - 110
     - 1.23 ps, 0.17% (``scan_out[0]``, ``lclk``)
     - 0.58 ps, 0.16% (``scan_out[4]``, ``lclk``)
   * - clock to output, early
     - 73
     - 0.36 ps (``scan_out[9]``, ``sclk``)
     - 0.24 ps (``scan_out[0]``, ``sclk``)

Setup has more figures than in func because the functional inputs are also timed against ``sclk``, and hold has fewer than setup because the crossings between the functional clocks and ``sclk`` have no hold check.

The layout of run 27 passes the comparison in all three modes at both corners. Its closest figure is the hold of ``apb_penable`` against ``pclk`` at SS, 0.88 ps apart, 0.87 of its tolerance. The models are written by the router's timer, which gives the ``sclk`` side of the PCLK test mux's AND gate an output slew of 11.0 ps where the sign-off timer gives 14.5 ps, so ``sclk`` reaches the PCLK flops 1.0 ps earlier in the model than in the sign-off timing. A hold figure of about 100 ps at those flops is therefore close to its 1% tolerance on any layout, and the chip's timer may differ from the model by as much.

Typical-only SRAM views
-----------------------

The kit's SRAMs come with a typical Liberty view and an abstract only. The block therefore rests on them in these places, and each figure there is an estimate:

- Timing through the SRAMs uses the typical view at SS and FF alike, with a derate of 10% on their cells in place of the 5% on the logic. No port path passes an SRAM, so the port figures of the timing models do not depend on it.
- Power and the static drop count each SRAM at its typical view's power plus 1.5 mW, about three quarters of the block's power.
- The GDS has no SRAM layout, so the chip's DRC and layout-versus-schematic must take the real SRAMs' views, and the block's own checks saw the SRAMs as black boxes.
- Hold at the SRAM pins was repaired against the typical view, so the real SRAMs' hold times must be checked at the chip.
