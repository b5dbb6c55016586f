Weft-TC integration notes
=========================

Weft-TC is delivered as one hard block, ``weft_tc``, for a line card that carries eight of them. This document gives what the chip around it must provide. The ports, registers and their behaviour are in the Weft-TC interface document, and the derivations of the sizes below are in the Weft-TC design plan.

Outline and pins
----------------

The block is 224.21 x 140.13 um with a 2.16 um margin around the core. Pins are placed by edge, from the data flow:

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

``lclk`` comes from the SerDes transmit PLL at 1244.16 MHz, ``fclk`` from the traffic manager at 1000 MHz, ``pclk`` at 100 MHz from the system, and ``sclk`` from the tester at up to 100 MHz in the test modes only. The three functional clocks are asynchronous to one another, and every crossing inside the block is synchronized. The insertion delay from each clock pin is held to at most 350 ps, the block's clock controller included, so that the block balances with its neighbours.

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
     - 2 ns each way in shift and capture

Budgets count from the mean clock arrival at the block's port registers.

Power
-----

The grid must be fed along all four edges, where the chip's mesh meets the block's M6 and M7 straps. The block's own static drop is planned at 2.48% of 0.63 V at SS, with 1.5 mW assumed for each SRAM. That figure is an estimate until the routed block's IR-drop check has run, and the chip's own drop adds to it, so the chip's budget must leave room for both.

Test
----

Scan uses 16 chains on ``scan_in`` and ``scan_out``, shifted on ``sclk`` with ``test_mode`` and ``scan_en`` at 1. For an at-speed capture the tester stops ``sclk`` low, selects one domain with ``test_capture_lclk`` or ``test_capture_fclk`` (and ``test_capture_double`` for two pulses), lowers ``scan_en``, waits at least 8 cycles of the chosen clock, and raises ``scan_en`` again before the unload. ``scan_en`` and the capture ports change only while ``sclk`` is low.

Hand-off views
--------------

The routed database, GDS, LEF, Liberty views for each corner, netlist, SPEF and the per-mode SDC files are made by the flow from a clean checkout. At this stage only the synthesized and placed netlists and the constraints exist; the routed views follow the first full pass.
