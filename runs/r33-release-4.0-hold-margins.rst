r33: release 4.0 hold margins measured at 0.909 ns
===================================================

The hold margins of release 4.0 come from its own layout at 0.909 ns, as
release 3.0's came from r28. At commit 7ec24b2 (the goals of r32, the
setup queue held at 112.050 um, hold margin 22 ps at global route and 8 ps
in the recovery, release 3.0's figures):

- The netlist of r32 through the whole flow at six threads with the
  recovery stage left out (``make LEVEL=rast16 BUILD=build/rast16-norec
  FLOW_OPTIONS=PRE_FILLCELL_TCL= gds``, 3 min 55 s), so that the router's
  hold at global route and sign-off's after routing describe one netlist.
- ``signoff run signoff/rast16.toml -D build=build/rast16-norec --only
  parasitics,slack,power,placement`` (7 min 8 s) and ``make LEVEL=rast16
  BUILD=build/rast16-norec report-figures`` (45 s).

Sign-off of the layout without the recovery stage::

    figures: die_area_um2=28777 core_area_um2=27301 cell_area_um2=11010 power_mw=34.129 period_ns=0.909 setup_slack_ns=0.019761 hold_slack_ns=0.007491
    SIGNOFF PARTIAL rast16 (not signed off): 4 passed; not run: ...

So the layout meets 0.909 ns before the recovery stage (+19.8 ps at SS,
+7.5 ps of hold at FF), with 18.2% SLVT cells and 9,911 hold buffers
(3,604 on functional paths, 744 of them needed at sign-off; 6,307 on scan
links, 45 needed).

The router's optimism, its hold slack less sign-off's, endpoint by endpoint,
on the ends that sign-off reads within 30 ps of the hold limit (both modes
give the same figures):

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Near ends
     - 99th percentile (ps)
     - 99.9th percentile (ps)
     - Largest (ps)
   * - global route against sign-off, SS
     - 1
     - 25.09
     - 25.09
     - 25.09
   * - global route against sign-off, FF
     - 11,686
     - 8.36
     - 14.07
     - 19.73
   * - routed extraction against sign-off, SS
     - 1
     - 5.07
     - 5.07
     - 5.07
   * - routed extraction against sign-off, FF
     - 11,686
     - 2.63
     - 3.49
     - 5.30

Against release 3.0's measurement (r28: 21.81 ps at global route, 4.77 ps
routed, largest of both corners), the margin at global route must rise to
26 ps to cover the largest, which falls on the one end that sign-off reads
near the limit at SS. At FF 22 ps covers every near end. The recovery's
8 ps covers the 5.30 ps routed here; its other measurement, on the final
layout with the recovery in, comes from the closure run (r34).

Decision: the global-route hold margin of ``rast16`` goes from 22 to 26 ps
(r34b, r34c). The first closure run, r34a, had started with 22 ps beside this
measurement and is judged as well, but it cannot be the release, since its
margin stands under the measurement.
