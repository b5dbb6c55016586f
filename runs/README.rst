Runs
====

Each row is a run of the flow from a clean checkout of the named commit. Timing is setup at SS with 5% OCV; hold is at FF. A record beside this file gives the paths, the diagnosis and what followed for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - 5fbd4e2
     - synthesis
     - -75.6 (synthesis estimate)
     - -1,224.5
     - not run
     - not run
     - not run
     - 55,440 cells, 8,129 um2 (2 units); 59,961 cells (3 units)
     - ``01_first_synthesis.rst``
   * - 02
     - 0fc24e7
     - placement
     - +1.3 (lclk), +134.1 (fclk)
     - 0
     - not run
     - estimate only, tightest 127%
     - not run
     - die 224.21 x 140.13 um, 53% placed
     - ``02_first_placement.rst``
   * - 03
     - f83f58d, back end 1f080cc
     - routed, GDS
     - +23.2 (func); -1,677.8 on the scan ports (shift, capture)
     - 0 (func)
     - +3.1
     - 0
     - 0 router, 98 V1.S.3 at sign-off
     - 16,096 um2 placed, 54%
     - ``03_first_routed_layout.rst``

The checks of the project's own scripts on bad inputs are in ``own_checks.rst``.
