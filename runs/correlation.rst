Correlation: estimated against extracted timing on layout 1
===========================================================

Runs: ``flow/correlation.tcl`` at commit 8445b3d, 2 threads, on the routed
database of layout 1 (``6_final.odb``) with the sign-off run's extraction at
ss_100C_1v60 (maximum RC), the ss Liberty, the SRAMs' run-time views and the
func constraints. It was then run on the same layout's ``4_cts.odb`` with the
paths of the first run. The command, from the project's root::

    CORRELATION_DB=build/flow/results/sky130hd/longclaw_gtc/base/6_final.odb \
    CORRELATION_SPEF=build/signoff/longclaw_gtc/parasitics/ss_100C_1v60.spef \
    CORRELATION_RC="$FLOW_HOME/platforms/sky130hd/setRC.tcl flow/wire_rc.tcl" \
    CORRELATION_OUT=build/correlation SRAM_VIEWS=build/flow/macros \
    openroad -threads 2 -exit flow/correlation.tcl

The script takes the worst 100 setup endpoints on the extraction (register
and output checks, no recovery and no reset max delay), reports each one's
worst path, and times the same path again with ``-through`` on every pin
under placement estimates for each RC file. Every path is split into launch
latency, capture latency, data cell delay, data wire delay, pessimism removal
and setup time. It also reads the routed length of every net by layer and
fits the extracted R and C against it. It stops when the database has no
clock net (tried on ``3_place.odb``), when a path's pin is missing, or when
fewer than 100 setup endpoints are found.

Where the 1.2 ns goes
---------------------

The clock-tree stage ended at -0.077 ns on estimates and the extracted layout
at -1.291 ns. On the worst 100 endpoints the estimate with the platform's RC
is 1.19 ns more optimistic on average:

.. list-table::
   :header-rows: 1

   * - component (ns)
     - extracted, mean / worst
     - platform RC, mean / worst
     - estimate minus extraction, mean
   * - slack
     - -0.912 / -1.291
     - +0.279 / -0.014
     - +1.191
   * - launch latency
     - 6.276 / 6.418
     - 5.919 / 6.178
     - -0.357
   * - capture latency
     - 5.341 / 3.828
     - 5.313 / 4.063
     - -0.028
   * - data cell delay
     - 11.809 / 12.663
     - 11.033 / 11.561
     - -0.776
   * - data wire delay
     - 0.130 / 0.343
     - 0.061 / 0.111
     - -0.069
   * - pessimism removal
     - 0.077
     - 0.090
     - +0.012
   * - setup time
     - 0.586 / 1.146
     - 0.581 / 1.101
     - -0.005

Worst is the largest delay and the smallest capture latency or slack. The
wire delays themselves are small. The loss is in the cells, which drive more
capacitance than the estimate gives them, and in the launch branch of the
register tree. The worst path shows both (extraction, then estimate)::

    clkbuf_0_clk_core_regs/X               cap 0.281 pF  delay 0.512   |  cap 0.152  delay 0.383
    clkbuf_1_1_0_clk_core_regs/X           cap 0.194 pF  delay 0.625   |  cap 0.128  delay 0.451
    u_keystream/request_key[30]$_DFFE_PP_/Q  cap 0.085 pF  delay 1.782 |  cap 0.054  delay 1.650
    u_keystream/g_unit[4].u_round/_07287_/X  cap 0.047 pF  delay 1.091 |  cap 0.026  delay 0.897

The netlist after the tree is not the cause. The estimates on ``4_cts.odb``
differ from those on ``6_final.odb`` by at most 6 ps in the mean of every
component, and 98 of the 100 slacks agree within 10 ps. Every pin of the 100
paths is in both databases, and the antenna diodes that detailed routing
added to their nets make no visible difference.

Three things make up the gap:

- Signal capacitance. The platform estimates every signal on met1 at
  1.724e-4 pF/um. The extraction gives 1.960e-4 pF/um of routed length, and
  the router's detour (routed over Steiner length, 1.10 over all signal nets)
  brings it to 2.154e-4 pF/um of Steiner length, 25% above the estimate.
  Nets on the worst paths detour more than the average: 1.22 for
  ``request_key[30]`` (308 um routed) and 1.55 for ``net883`` (209 um).
- Signal resistance. The extraction gives 2.412e-3 kohm/um of Steiner length
  against the platform's 8.93e-4. The per-layer fit puts met1 and met2 at
  1.66e-3 and 1.64e-3 kohm/um (the platform has 8.93e-4) and the vias at
  about 6.6 ohm each. Wire delay stays small because the critical nets are
  short, but the extra resistance adds to the slew at the far pins.
- Clock trunk nets. The top nets of the register tree go around the SRAM
  macros. ``clknet_0_clk_core_regs`` has three pins and a Steiner length of
  632 um, and is routed over 1,239 um on met3 and met4, so it carries 0.265 pF
  where the estimate has 0.14 pF. The launch branch of the worst paths passes
  two such nets, and the capture branch (clk_core's own tree to the round
  units' clock gates) passes none.

Layers in use
-------------

The platform estimates signals on met1 and clocks on met3. The router used:

.. list-table::
   :header-rows: 1

   * - nets
     - routed length (mm)
     - met1
     - met2
     - met3
     - met4
   * - signal (95,696)
     - 5,298.7
     - 27.4%
     - 39.3%
     - 18.7%
     - 14.6%
   * - clock (1,860)
     - 306.5
     - 25.0%
     - 32.8%
     - 22.6%
     - 19.7%

Fitted wire RC
--------------

Net R is the sum of the extracted resistors and net C the extracted
capacitance with coupling grounded, as read_spef annotates it.

.. list-table::
   :header-rows: 1

   * - figure
     - signal R (kohm/um)
     - signal C (pF/um)
     - clock R
     - clock C
   * - platform (setRC.tcl)
     - 8.929e-4
     - 1.724e-4
     - 1.567e-4
     - 2.150e-4
   * - extracted, per routed um
     - 2.196e-3
     - 1.960e-4
     - 2.065e-3
     - 1.899e-4
   * - extracted, per Steiner um
     - 2.412e-3
     - 2.154e-4
     - 2.147e-3
     - 1.975e-4
   * - extracted, met3 and met4 fit times detour
     - 
     - 
     - 1.56e-4
     - 
   * - flow/wire_rc.tcl
     - 2.412e-3
     - 2.154e-4
     - 1.56e-4
     - 1.975e-4

Signals take the per-Steiner-um figures, which carry the detour and the vias.
For clocks the class average was tried first: it counts the met1 and met2
stubs at the sinks, and on the long trunk nets it put the capture latency
0.90 ns above the extraction's and the slack 0.93 ns off. Clock resistance is
therefore the met3 and met4 fit times the clock detour (1.04).
``flow/wire_rc.tcl`` also sets the per-layer figures of the fit for the
global-route estimate, and the via resistances of the sign-off extraction
(the platform's via3 figure is 0.38 ohm against 3.41).

Estimate with the new figures
-----------------------------

.. list-table::
   :header-rows: 1

   * - component (ns), estimate minus extraction
     - platform RC, mean / largest
     - flow/wire_rc.tcl, mean / largest
   * - slack
     - +1.191 / +1.570
     - +0.551 / +0.910
   * - launch latency
     - -0.357 / -0.435
     - -0.563 / -0.644
   * - capture latency
     - -0.028 / -0.276
     - -0.203 / -0.461
   * - data cell delay
     - -0.776 / -1.451
     - -0.235 / -0.847
   * - data wire delay
     - -0.069 / -0.267
     - +0.049 / +0.142
   * - worst slack of the design
     - -0.061
     - -0.917

The spread of the slack error over the 100 endpoints stays at 0.19 ns, so the
order of the endpoints is about the same under both figures. On
``4_cts.odb`` the new figures give the same errors within 8 ps (worst slack
-0.917 ns). The data path now comes within 0.2 ns of the extraction on
average. Both clock latencies come out lower than with the platform's
figures, because the clock capacitance per um is below the platform's. The
launch latency remains 0.56 ns short, since the trunk nets' detour around the
macros is twice the average and no figure per um can follow it. That part has
to be fixed in the tree (trunk buffers placed clear of the macros), or
covered by a setup margin in the repair after the tree.

Hook into the flow
------------------

The flow reads a wire RC file through ``LAYER_PARASITICS_FILE``, which
replaces the platform's ``setRC.tcl`` wherever ``load_design`` runs. In
``flow/config.mk``, under ``# PLACEMENT``::

    export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl

and in the ``Makefile``, ``flow/wire_rc.tcl`` joins ``PLACE_INPUTS`` so that
placement and the stages after it run again when the file changes. It is then
read by global placement, resize with ``flow/place_repair.tcl``, the clock
tree with ``flow/post_cts.tcl``, ``flow/global_route.tcl`` (set_layer_rc for
the global-route estimate), detailed routing, the final report and
``flow/eco.tcl`` (only the layer figures matter there, as it reads the SPEF).
Floorplan makes no estimate. Detailed placement sources the platform's
``setRC.tcl`` again after loading, but only for its metrics report, which
this flow skips.

Not checked
-----------

- The figures come from layout 1 and were judged on the same layout. A new
  placement will detour differently, so the residual 0.55 ns is not a
  prediction for the next layout.
- Only the slow corner is in ``flow/wire_rc.tcl``. ``set_wire_rc`` without
  ``-corner`` applies the maximum-RC figures to the fast corner too, and hold
  with them was not compared with the ff extraction. The same script on the
  ff_n40C_1v95 extraction (fit only, 5 endpoints) gives per Steiner um a
  signal R of 1.824e-3 kohm/um and C of 1.735e-4 pF/um, a clock C of
  1.601e-4, and met3 and met4 clock resistance of about 4.9e-5 after the
  detour. These would serve a ``-corner fast`` set, untried.
- The flow has not been run with the new figures. The larger estimates give
  the repair after placement and after the tree more to do, and their run
  time and cell count are not known.
- Timing on the SRAM paths rests on the typical-only macro models, so those
  endpoints' figures are estimates.
