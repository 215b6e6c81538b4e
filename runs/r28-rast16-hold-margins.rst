r28: rast16 hold margins measured
=================================

The hold margins of the derivative's flow come from its own layouts, as
those of release 2.0 came from r21b. At commit 87f5de5 (the settings of r27,
hold margin 14 ps at global route and 5 ps in the recovery):

- The same netlist through the whole flow at six threads with the recovery
  stage left out (``make LEVEL=rast16 BUILD=build/rast16-norec
  FLOW_OPTIONS=PRE_FILLCELL_TCL= gds``, 3 min), so that the router's hold
  at global route and sign-off's after routing describe one netlist.
- ``signoff run signoff/rast16.toml -D build=build/rast16-norec --only
  parasitics,slack,power,placement`` (7 min) and ``make LEVEL=rast16
  BUILD=build/rast16-norec report-figures`` (5 min).
- The routed figure of the recovery also from r27's final layout, with the
  recovery stage in, through the same figures.

Sign-off of the layout without the recovery stage::

    figures: die_area_um2=28777 core_area_um2=27301 cell_area_um2=10280 power_mw=33.591 period_ns=1 setup_slack_ns=0.051029 hold_slack_ns=0.00469
    SIGNOFF PARTIAL rast16 (not signed off): 4 passed; not run: ...

The previous machine's run of the same commands (lost with it) gave the same
four figures.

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
   * - global route against sign-off, SS (r28)
     - 300
     - 14.47
     - 19.82
     - 21.81
   * - global route against sign-off, FF (r28)
     - 16,277
     - 8.96
     - 11.99
     - 16.78
   * - routed extraction against sign-off, SS (r28)
     - 300
     - 3.29
     - 3.60
     - 3.60
   * - routed extraction against sign-off, FF (r28)
     - 16,277
     - 2.71
     - 3.91
     - 4.77
   * - routed extraction against sign-off, SS (r27, recovery in)
     - 438
     - 5.72
     - 7.25
     - 7.35
   * - routed extraction against sign-off, FF (r27, recovery in)
     - 16,086
     - 2.69
     - 3.78
     - 4.79

So the margin at global route that covers every near end is 22 ps (release
2.0's 14 ps is 7.8 ps under it, at SS), and the recovery's is 8 ps (5 ps is
2.35 ps under r27's largest, at SS). Without the recovery the layout keeps
2,271 hold buffers (1,444 functional, 688 of them needed at sign-off; 827 on
scan links, 81 needed) and 16.6% SLVT cells, against 1,172 and 6.4% with it
(r27).

Decision: the derivative's settings take 22 ps at global route and 8 ps in
the recovery (commit b03478c), the first closure run (r29).
