Edge feed and the scan-port constraints
=======================================

The flow of run 03 was rebuilt from an empty build folder at commit 2a271ab, on a machine of the same kind, in 6 minutes from synthesis to GDS. The sign-off command was then run on that layout in parts, each with its own output folder: coverage and gate-level simulation, power and IR drop with the feed points of design review finding R10, DRC, and slack, clocks, electrical and constrained with the scan-port exceptions that landed as 86ea430.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage (RTL)
     - 97.98% of lines, 97.21% of branches: passes, and joins CI
   * - gatesim
     - every bench run passes on the synthesized and the routed netlist, from three random starts and from all ones
   * - slack, every mode and corner
     - setup +36.1 ps at SS, hold +6.1 ps at FF (``u_ingress.u_write.ring_wdata[33]`` into an ingress SRAM)
   * - clocks, electrical
     - pass, with the ``sclk`` port buffer driving the two scan-enable latches
   * - constrained
     - fails: no input or output delay on the scan ports in func, and no bound on the paths between the scan ports and lclk or fclk in shift and capture
   * - ir, fed at the core ring
     - ``drop/VDD: 5.9567 % (at most 2.5), 37.5 mV at clkbuf_4_3__f__013768_ (50.166, 112.59)``, VSS 5.41%
   * - drc
     - ``rule/V1.S.3: 99 of 'Min. corner-to-corner spacing between two V1 instances ... both without a 5 nm M2 end-cap : 30nm'``

The scan-port exceptions of 86ea430 were false paths, which cleared slack but are no bound in the constraint check's view of a crossing. They were replaced by a bound of one ``sclk`` period and by port delays on ``sclk`` in every mode (b64cd3d).

Fed at the 240 VDD points of the core ring instead of over every M7 strap, the drop doubled. The sign-off power run gives 105.8 mW, of which 81.2 mW is the twelve SRAMs' (their typical views plus the 1.5 mW a macro that the check adds), against 18 mW at the requirements' 1.5 mW an SRAM. A map of the worst drop in 10 um squares showed a bowl over the west third, where the eight ingress SRAMs draw about 98 mA, with 16 to 22 mV even beside the west ring, since only the thin M6 straps carry current across from it. The strap derivation was redone with the measured currents (run 05).

The V1.S.3 markers lie 0.05 and 0.24 um left of the M5 straps, at the V1 cuts of the grid's M1-to-M5 stacks next to a signal V1. The grid's V1 cuts had an M2 landing only as large as the via, so neither cut of the pair has the M2 end cap under which the rule does not apply. Stock blocks, whose rails are doubled on M2, have none.
