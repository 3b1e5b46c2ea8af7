Runs
====

Setup figures are at ss_100C_1v60 and hold at ff_n40C_1v95, in the func mode,
with placement parasitics. Area is the standard-cell area without taps.
Overflow and DRC counts need global and detailed routing, which no run has
reached.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - stand-in top with the eight macros
     - detailed placement
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - stand-in
     - flow bring-up, early sign-off passed
   * - placement 0
     - resize (stopped)
     - none
     - none
     - none
     - not run
     - not run
     - 
     - place_1.rst (scan_en with 12,884 sinks)
   * - placement 1
     - detailed placement
     - -4.004
     - -1142.4
     - +0.084
     - not run
     - not run
     - 1,141,114
     - place_1.rst
   * - placement 2
     - detailed placement
     - -2.135
     - -368.1
     - +0.104
     - not run
     - not run
     - 1,133,891
     - place_2.rst
   * - placement 3
     - detailed placement
     - -1.146
     - -41.3
     - +0.116
     - not run
     - not run
     - 1,136,155
     - place_3.rst
   * - placement 4
     - detailed placement
     - -2.076
     - -161.2
     - +0.106
     - not run
     - not run
     - 1,143,489
     - place_4.rst
   * - placement 5
     - detailed placement
     - -0.652
     - -15.1
     - +0.109
     - not run
     - not run
     - 1,141,559
     - place_5.rst
   * - ECO 1 on layout 1 (sign-off extraction)
     - GDS
     - -6.218
     - -1134.0
     - +0.077
     - not measured
     - 0
     - 1,234,325
     - eco_1.rst
