First synthesis and the number of round units
=============================================

The whole RTL was synthesized flat at the slow corner (SS, LVT and RVT, the macros' typical views) with registers kept, once with two round units and once with three, on the RTL of commit 5fbd4e2. The cell counts per unit come from a second, hierarchical run of the same settings. Cells exclude the 12 macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2 units
     - Flops, 2 units
     - Cells, 3 units
     - Flops, 3 units
   * - ``u_engine``
     - 12,640
     - 1,803
     - 18,191
     - 2,572
   * - ``u_ingress``
     - 9,795
     - 3,159
     - 9,775
     - 3,159
   * - ``u_apb``
     - 7,458
     - 1,920
     - 7,223
     - 1,920
   * - ``u_packer0`` and ``u_packer1``
     - 8,926
     - 2,162
     - 9,093
     - 2,162
   * - ``u_sched0`` and ``u_sched1``
     - 7,891
     - 1,406
     - 6,999
     - 1,406
   * - ``u_aligner0`` and ``u_aligner1``
     - 3,776
     - 1,052
     - 3,804
     - 1,052
   * - ``u_key0`` and ``u_key1``
     - 2,200
     - 772
     - 2,175
     - 772
   * - ``u_lregs`` and ``u_fregs``
     - 2,490
     - 493
     - 2,445
     - 493
   * - clock controllers, test mux, reset synchronizers, top
     - 264
     - 104
     - 256
     - 104
   * - total
     - 55,440
     - 12,873
     - 59,961
     - 13,642

Two units come nearer the planned 50,000 cells, so ``ROUND_UNITS`` is 2. The estimate was low in two places. The APB side holds the four 48-byte PLOAM slots and the key staging in 1,920 flops, about 7,500 cells where the plan had allowed for a small register block, because the plan keeps the PLOAM queue in flops on the APB side. The ingress buffer's descriptor slots, skid buffer and per-port read queues come to 3,159 flops. Neither was padded or cut: both serve the function as specified.

The synthesizer's own timing estimate with two units left one LCLK path at -75.6 ps (from ``u_sched1.rest_valid`` to ``u_sched1.e_last_index``). The synthesizer stretches logic into any slack it has, so its estimate is only a first look, and placed timing decides (see the run table).
