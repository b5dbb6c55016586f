Weft-TC integration notes
=========================

Weft-TC is delivered as one hard block, ``weft_tc``, for a line card that carries eight of them. This document gives what the chip around it must provide. The ports, registers and their behaviour are in the Weft-TC interface document, and the derivations of the sizes below are in the Weft-TC design plan.

Outline and pins
----------------

The block is 218.21 x 136.35 um with a 2.16 um margin around the core. Pins are placed by edge, from the data flow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``s_axis_*``, ``fclk``, ``frst_n``
     - M4
   * - east
     - ``tx0_*`` north of ``tx1_*`` in the middle third, ``bwm_*`` and ``lrst_n`` on either side
     - M4
   * - south
     - ``lclk`` at the middle, ``apb_*``, ``pclk``, ``prst_n``, ``sclk`` and the test ports
     - M5

Routing inside the block uses M1 to M7, supplies included. The block's supply pins are its M7 straps.

Clocks and resets
-----------------

``lclk`` comes from the SerDes transmit PLL at 1244.16 MHz, ``fclk`` from the traffic manager at 1000 MHz, ``pclk`` at 100 MHz from the system, and ``sclk`` from the tester at up to 100 MHz in the test modes only. The three functional clocks are asynchronous to one another, and every crossing inside the block is synchronized. The insertion delay from each clock pin is held to at most 350 ps, the block's clock controller included, so that the block balances with its neighbours. In run 09 it is 284 ps on ``lclk``, 307 ps on ``fclk`` and 205 ps on ``pclk`` at SS, and 179, 202 and 131 ps at FF.

The three resets are active low and asynchronous at the pins. Each is synchronized inside its domain and may be asserted alone at any time. At power-up the three must overlap for at least 4 cycles of the slowest running clock.

Port timing
-----------

Every budgeted port is registered at the pin. Inputs are characterized against a ``BUFx4_ASAP7_75t_R`` driver and outputs against 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - AXI4-Stream
     - ``fclk``
     - 450 ps input and output delay
   * - lanes to the FEC encoder
     - ``lclk``
     - 320 ps output delay
   * - bandwidth map
     - ``lclk``
     - 400 ps input delay, 320 ps on ``bwm_open``
   * - APB
     - ``pclk``
     - 4 ns each way
   * - scan
     - ``sclk``
     - 2 ns each way, in every mode

Budgets count from the mean clock arrival at the block's port registers. The block is flat, with no hardened partition inside, so timing across a hierarchy does not apply within it. The chip times the block at these ports.

Power
-----

The grid must be fed along all four edges of the core ring, where the chip's mesh meets the block's M6 and M7 straps. The block draws 105.7 mW at SS in the workload run, 81.2 mW of it in the SRAMs, and its own static drop is 2.01% of 0.63 V on VDD and 2.03% on VSS (run 09), with each SRAM drawing its typical view's power plus 1.5 mW. That is more than the requirements' 1.5 mW an SRAM, so the figure errs on the high side, but it rests on typical-only SRAM views and is an estimate. The chip's own drop adds to it, so the chip's budget must leave room for both.

Test
----

Scan uses 16 chains on ``scan_in`` and ``scan_out``, shifted on ``sclk`` with ``test_mode`` and ``scan_en`` at 1. For an at-speed capture the tester stops ``sclk`` low, selects one domain with ``test_capture_lclk`` or ``test_capture_fclk`` (and ``test_capture_double`` for two pulses), lowers ``scan_en``, waits at least 8 cycles of the chosen clock, and raises ``scan_en`` again before the unload. ``scan_en`` and the capture ports change only while ``sclk`` is low. The chains, the controllers and the full test protocol are described in Scan and clock controllers.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the routed layout of ``make backend``, then checks that they agree with one another.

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

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and each timing model carries its corner's operating conditions. Each model is written in a session of its own from the routed parasitics and the functional constraints without the input driving cell, which would otherwise be counted into every arc. Setup and hold arcs count from the block's clock pin, so they contain the insertion delay. They include the block's derates (5% on cells and 10% on the SRAMs) and no clock uncertainty. Clock-to-output and clock tree arcs carry no derate, so the chip derates them as it does its own cells. Exceptions that name an endpoint or a point on the way are left out of the models, so a model can be tighter than the block's own timing. The SRAMs have typical views only, which serve at every corner, so the timing models are estimates.

The constraint files name the register clock pin that each port budget is referenced to, and need no Tcl helper. Read back on the routed block, each gives the same worst slack for every clock, corner and check as the block's own constraints.

Figures from the timing models of run 09, in ps, at 20 ps transitions on the clock and data pins and 4 fF on the output:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock
     - SS
     - TT
     - FF
   * - ``bwm_data[14]`` setup
     - ``lclk``
     - -64.9
     - -69.1
     - -67.5
   * - ``bwm_data[14]`` hold
     - ``lclk``
     - 150.5
     - 128.8
     - 119.1
   * - ``tx0_data[0]`` clock to output, late
     - ``lclk``
     - 494.2
     - 351.8
     - 273.5
   * - ``tx0_data[0]`` clock to output, early
     - ``lclk``
     - 466.0
     - 334.6
     - 261.9
   * - insertion delay, late
     - ``lclk``
     - 273.9
     - 210.4
     - 176.8
   * - insertion delay, late
     - ``fclk``
     - 301.1
     - 234.4
     - 199.0
