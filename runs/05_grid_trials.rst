Power grid trials
=================

Seven grids were tried after run 04, each in a copy of the working tree between commits 86ea430 and 32bf5c4 with a build folder of its own, four threads each and two to three side by side. Each was taken to global routing, and those with no overflow to GDS, the sign-off power and IR-drop checks with their own feed points, and in D the routing and DRC checks. The strap derivation in every trial took the currents of run 04's sign-off power run: 39 mA of cells and 6.77 mW an SRAM, 168 mA a rail.

.. list-table::
   :header-rows: 1

   * - Trial
     - M2 rails
     - M5 pitch, um
     - M6 straps
     - M7 straps, share a rail
     - Global route
     - Result
   * - A
     - no
     - 5.4
     - 0.544 um every 2.7 um
     - every 1.664 um, 32.7%
     - overflow 2
     - stopped before detailed routing
   * - B
     - yes
     - 5.4
     - 0.544 um every 2.7 um
     - every 1.664 um, 32.7%
     - overflow 3
     - stopped
   * - C
     - yes
     - 5.4
     - 0.544 um every 5.4 um
     - every 1.472 um, 37.0%
     - overflow 1
     - stopped
   * - D
     - yes
     - 5.4
     - 0.288 um every 5.4 um
     - every 1.472 um, 37.0%
     - overflow 0
     - routed; IR 2.59% VDD, 2.52% VSS; no V1.S.3 marker; routing passes
   * - E
     - yes
     - 2.7
     - 0.288 um every 5.4 um
     - every 1.536 um, 35.4%
     - overflow 0
     - routed; IR 2.42% VDD, 1.96% VSS
   * - F
     - yes
     - 5.4
     - 0.416 um every 5.4 um
     - every 1.472 um, 37.0%
     - overflow 1
     - stopped
   * - G
     - yes
     - 2.7
     - 0.416 um every 5.4 um
     - every 1.536 um, 35.4%
     - overflow 1
     - stopped

Every overflow lay in one or two gcells beside the lower corners of the key SRAMs (84.4, 34.2 to 40.5 um, and 99.2, 24.5 um), on the horizontal layers, where the SRAM blocks M1 to M4 and wider M6 straps leave too few tracks. The flow does not start detailed routing with any overflow, so wider M6 straps were given up, although they would have fed the west and east edges better.

The M2 rails (D) brought the drop from 5.96% to 2.59% on VDD. They halve the rail resistance and give every grid V1 cut a continuous M2 wire, which also cleared the V1.S.3 markers. D's worst drop lay at rows ending beside the ingress SRAMs, about 5 um from the nearest M5 strap (``clkbuf_4_3__f__013768_``, 16.3 mV). Halving the M5 pitch (E) shortened those rail ends, and the worst drop moved into an ingress SRAM:

::

    drop/VDD: 2.4198 % (at most 2.5), 15.2 mV at u_ingress.u_ring0_2.u_macro (56.02, 121.296)
    drop/VSS: 1.9605 % (at most 2.5), 12.4 mV at u_ingress.u_ring0_1.u_macro (31.116, 120.912)

E was committed as 32bf5c4. Its routed timing in the flow was +35.6 ps of setup at SS and +2.9 ps of hold at FF. Only D was run through DRC before E was chosen, and E's DRC is that of run 06.
