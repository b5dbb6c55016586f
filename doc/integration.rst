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
     - 2 ns each way, in every mode

Budgets count from the mean clock arrival at the block's port registers. The block is flat, with no hardened partition inside, so timing across a hierarchy does not apply within it. The chip times the block at these ports.

Power
-----

The grid must be fed along all four edges of the core ring, where the chip's mesh meets the block's M6 and M7 straps. The block's own static drop at SS is 2.42% of 0.63 V on VDD and 1.96% on VSS in the workload run (run 06), with each SRAM drawing its typical view's power plus 1.5 mW. That is more than the requirements' 1.5 mW an SRAM, so the figure errs on the high side, but it rests on typical-only SRAM views and is an estimate. The chip's own drop adds to it, so the chip's budget must leave room for both.

Test
----

Scan uses 16 chains on ``scan_in`` and ``scan_out``, shifted on ``sclk`` with ``test_mode`` and ``scan_en`` at 1. For an at-speed capture the tester stops ``sclk`` low, selects one domain with ``test_capture_lclk`` or ``test_capture_fclk`` (and ``test_capture_double`` for two pulses), lowers ``scan_en``, waits at least 8 cycles of the chosen clock, and raises ``scan_en`` again before the unload. ``scan_en`` and the capture ports change only while ``sclk`` is low. The chains, the controllers and the full test protocol are described in Scan and clock controllers.

Hand-off views
--------------

``make backend`` makes the routed database, DEF, GDS, netlist and SPEF from a clean checkout, and the per-mode SDC files are in ``constraints/``. The LEF abstract and the Liberty views for each corner are not made yet.
