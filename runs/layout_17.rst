Layout 17: repair on the global routes
======================================

Run
---

``make signoff NUM_CORES=8`` (cores 4 to 11, HOME unset) in a clean clone of
main, ``build`` linked to an empty cache folder; the cache of layout 16 was
gone. It started at ab45150 at 06:29 and repeated layout 16 through the global
route (synthesis, placement and tree figures equal; global route overflow 568,
-0.766 ns setup and -0.036 ns hold on the global routes). That run was stopped
in its detailed route at 09:17, after the trials below, and the clone was
brought to bfa4157, which repairs on the global routes; make kept every stage
through the clock tree (content hashes unchanged) and ran the route stage
again. These records landed while its detailed route ran.

Trials from layout 17's clock-tree database
-------------------------------------------

Each from a copy of ``4_cts.odb`` (or of ``5_1_grt.odb``) in a scratch cache,
beside the run:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - ``set_macro_extension 1`` in the global route (the macros' obstructions
       one gcell wider), against the router's shorts at the pool banks' corners
     - overflow 2,974 against 568 (met1 925, met2 920, met3 715, met4 414),
       hold on the global routes -0.315 ns; stopped at the global route, not
       taken
   * - repair_design and repair_timing in the global-route parasitics mode
     - repair_design 41 s; repair_timing made no move in 12 minutes on 424
       endpoints (every move routes its nets again); stopped
   * - one repair pass on the global routes' SPEF, changed nets on placement
       estimates (as the ECO does on the extraction)
     - estimates -0.235 ns; on the global routes after the incremental route
       -0.627 ns (TNS -53.5 ns), 80 slew pins, hold -0.045 ns
   * - three such passes (bfa4157)
     - on the global routes -0.627, -0.576, -0.479 ns; TNS -53.5, -46.5,
       -35.9 ns; slew 80, 67, 63; hold +0.043 ns; about 20 minutes

The worst endpoints after the third pass are the keystream's ``ks_data``
(-0.48 ns), the FEC's ``locator_value_1`` (-0.45 ns) and the keystream's
``request_word`` (-0.43 ns), the paths that the ECO's useful skew served on
earlier layouts. The repaired route stage in the run gave the same figures
as the trial (-0.479 ns, TNS -35.918 ns, 63 slew, hold +0.043 ns).

Detailed route (bfa4157)
------------------------

Violations after the first six iterations: 63,633, 22,257, 20,023, 2,116,
570, 314 (layout 16: 64,453, 22,497, 20,224, 2,234, 658, 415). The rest of
the base layout, its extraction, the ECO rounds and the sign-off run were not
reached when these records landed; the stages that finish are kept in the
run's cache by their content hashes.

Sign-off
--------

``make signoff`` on a clean checkout of 897f288 carried layout 17 through
its ECO rounds to the sign-off run, which failed; its failing items and the
causes traced are in runs/layout_18.rst.
