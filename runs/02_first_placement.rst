First placement of the whole design
===================================

The flow was run from a clean checkout of commit 0fc24e7 through synthesis, floorplan, power grid, scan-flop swap and global and detailed placement (``make flow-ci``), with two round units and the committed constraints. Timing is at SS with 5% OCV and the setup uncertainty, with ideal clocks and wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS, ps
     - TNS, ps
     - Goal before going past placement
   * - ``lclk`` (func and capture)
     - +1.3
     - 0
     - -40
   * - ``fclk`` (func and capture)
     - +134.1
     - 0
     - -50
   * - ``pclk`` (func)
     - +5,420.0
     - 0
     -

The worst LCLK path runs in port 0's packer from the map entry index (``u_packer0.entry_index[7]``) to the header's map buffer (``u_packer0.map_buffer[0][57]``). The next 150 paths lie within 10 ps of it in the same group, so the map fetch is where the first clock tree will cost slack. The other close groups are the register bridge's acknowledge data, which cross from PCLK under a one-period bound and show 130 ps of slack.

The global router's estimate says the design will route: the tightest area, at (147.1, 33.1) in port 1's east-third logic, asks for 127% of what detailed routing fills easily, and 1% of the die asks for over 100%. Placement used 53% of the core (15,811 um2 of cells and macros), against the 56% that the floorplan allows for after scan, trees and repair.

.. image:: ../doc/figures/placement_run02.png

.. image:: ../doc/figures/congestion_run02.png

The whole chain took 62 seconds of tool time (synthesis 15 s and the per-unit count 17 s, placement 14 s). Not checked in this run: hold (no clock tree yet), routing, and the IR drop, whose strap sizes are derived in the plan but not yet measured.
