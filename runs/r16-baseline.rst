r16: baseline figures of release 1.1 before the recovery stage
==============================================================

Release 1.2 lays revision 1 out anew, with one hold repair at global route
and a recovery stage after detailed routing. Its goals and its hold margin
are set from the figures below, taken on the layouts that we have now:

- release 1.1, the final layout of commit 49de671 as built and signed off
  in r15 (the ECO's ``6_final``), with the outputs of r15's sign-off run
  with ``--record`` (power table, ``report.json``, endpoint slacks and
  sign-off's own extraction), and the flow's own extraction
  ``6_final.spef``;
- release 1.0, as rebuilt in r15, for its global-route database
  ``5_1_grt.odb`` (after the hold repair of that stage) and its own sign-off
  run of r15.

No layout was built and no sign-off was run. The figures come from
``make report-figures`` (commit 6b08ca1), pointed at those folders::

    make report-figures FIGURES_RESULTS=<r15 build>/eco/flow/results/asap7/rast/eco \
      FIGURES_SIGNOFF=<r15 build>/signoff-eco-record \
      FIGURES_GRT_ODB=<r15 build>/flow/results/asap7/rast/base/5_1_grt.odb \
      FIGURES_GRT_SIGNOFF=<r15 build>/signoff/rast FIGURES_DIR=build/figures-rel11

It ran ``make report-paths`` on release 1.1 with sign-off's extraction,
four router sessions for the endpoint slacks, and the join, in 49 s on four
threads, and ended::

    figures: 412 figures in build/figures-rel11/figures.tsv
    figures: groups add up to 30.2003 mW against sign-off's 30.2003 mW, leakage 1.2959 against 1.2959 mW

Method
------

- Power is sign-off's own per-instance table at TT with the workload's
  activity. Each instance is given a kind by the flow's instance names
  (``hold*``, ``rebuffer*``, ``max_length*``, ``load_slew*``, ``remap*``,
  ``clkbuf*``, the port buffers' names, synthesis's ``_N_``) and by its
  master (macros, ``ICG*``, ``SDFH*``, ``TIE*``, taps, fill). An instance
  of no known kind is counted as other. The ECO's tap buffers
  (``eco1_tap_*``) count as timing-repair buffers and its cone gates
  (``eco1_cell*``) as logic. Sign-off adds 2 mW to each register file and
  4 mW to each SRAM, which the macro group carries as its own row.
- Leakage is split by the master's threshold voltage (``_L``, ``_SL``,
  ``_R``) and the macros. Area is the LEF size of each master.
- The SLVT share leaves out macros, taps, fill and tie cells, as the
  design-target check does.
- Hold buffers are traced by r07's method on sign-off's extraction at FF.
- The router's slacks come from one session for each mode with both corners
  loaded, as the flow loads them for repair, the mode's SDC with its case
  analysis, and either the flow's extraction of the routed layout or
  ``estimate_parasitics -global_routing`` on the global-route database. Each
  endpoint's worst slack is matched by pin name with sign-off's, and the
  difference is the router's slack less sign-off's, so a positive
  difference means that the router is optimistic. Percentiles interpolate
  linearly. Near-critical endpoints are those whose sign-off slack is under
  30 ps for hold and under 100 ps for setup.

Power by group
--------------

Release 1.1, TT, workload of r15's sign-off run (mW):

========================  =======  ========  =========  =======  =======
Group                     Cells    Internal  Switching  Leakage  Total
========================  =======  ========  =========  =======  =======
macros, Liberty           9        0.6281    0.0046     1.1601   1.7928
macros, sign-off's adder                                         22.0000
registers                 11,430   2.9482    0.1549     0.0447   3.1478
clock-tree buffers        641      0.8128    1.0903     0.0038   1.9068
clock gates               80       0.0461    0.0096     0.0002   0.0559
logic                     43,732   0.4076    0.4713     0.0678   0.9468
hold buffers              3,559    0.0442    0.0304     0.0012   0.0758
timing-repair buffers     2,592    0.0221    0.1570     0.0170   0.1961
timing-repair logic       156      0.0030    0.0027     0.0007   0.0064
port buffers              542      0.0223    0.0492     0.0003   0.0719
tie cells, taps, fill     74,673   0         0          0        0
other                     0
total                     137,414  4.9343    1.9701     1.2959   30.2003
========================  =======  ========  =========  =======  =======

The groups add up to sign-off's ``power_mw`` and ``leakage_power_mw`` to
better than 1e-9 mW. Sign-off's own groups agree as well: the clock-tree
buffers and gates give its ``clock_power_mw`` (1.9627), the registers its
``sequential_power_mw`` (3.1478), the macros with the adder its
``macro_power_mw`` (23.7928), and the rest its ``combinational_power_mw``
(1.2970). Sign-off counts a net's switching with its driver, so the clock
nets' switching (1.0999 mW) is in the clock-tree rows.

Leakage by threshold voltage
----------------------------

===========  ============
Vt           Leakage (mW)
===========  ============
LVT          0.0738
SLVT         0.0621
RVT          0
macros       1.1601
total        1.2959
===========  ============

The macros hold 90% of the leakage at TT. The SLVT cells leak 0.062 mW in
all, so a swap back to LVT can gain at most about 0.2% of the block's power
at TT.

Cells by kind
-------------

=====================  ======  ==========  ====
Kind                   Count   Area (um2)  SLVT
=====================  ======  ==========  ====
logic                  43,732  5,005.0     3,746
registers              11,430  4,180.0     340
clock gates            80      21.0        0
clock-tree buffers     641     149.5       0
hold buffers           3,559   225.7       0
timing-repair buffers  2,592   212.1       997
timing-repair logic    156     18.8        57
port buffers           542     34.1        1
tie cells              684     29.9        0
macros                 9       5,078.5
taps                   3,690   107.6
fill                   70,299  7,939.1
=====================  ======  ==========  ====

The cells other than macros, taps and fill come to 9,876.0 um2, which is
sign-off's ``cell_area_um2``. SLVT is 8.20% of cells (5,141 of 62,732).

Hold buffers by place and need
------------------------------

===============  ===============================  =====  ==========
Sits on          Misses hold without its chain    Count  Area (um2)
===============  ===============================  =====  ==========
scan link        both modes                       81     5.5
scan link        neither mode                     218    13.0
functional path  both modes                       939    68.8
functional path  neither mode                     2,321  138.4
===============  ===============================  =====  ==========

Every one of the 3,559 hold cells was traced in both modes, and each got the
same verdict in ``func`` and ``shift``, as in r07. Release 1.0 had 83, 213,
963 and 2,297 in these rows (r07). The ECO's repair added three buffers.

Router against sign-off
-----------------------

Release 1.1 routed, flow's extraction, ``func`` (ps):

==========================  ======  ======  ======  =====  =====  =====  =====  ======  =======
Check                       min     p1      p5      p50    p95    p99    p99.9  max     matched
==========================  ======  ======  ======  =====  =====  =====  =====  ======  =======
hold at FF                  -36.40  -9.15   -5.07   +0.45  +1.86  +2.81  +5.34  +9.58   23,755
hold at FF, near-critical   -8.95   -4.96   +0.07   +0.45  +1.45  +2.41  +3.49  +9.58   15,665
hold at SS                  -67.90  -16.04  -8.73   +0.95  +3.89  +5.62  +9.08  +13.97  23,755
hold at SS, near-critical   -1.89   -1.81   -1.13   +0.36  +1.84  +2.17  +2.19  +2.19   35
setup at SS                 -39.70  -21.88  -14.34  -1.91  -0.06  +1.60  +2.89  +5.37   23,956
setup at SS, near-critical  -30.29  -23.88  -15.56  -8.82  -4.70  -3.85  -2.92  -2.70   537
==========================  ======  ======  ======  =====  =====  =====  =====  ======  =======

Release 1.0 at global route, ``estimate_parasitics -global_routing``,
against release 1.0's final sign-off, ``func`` (ps):

==========================  ======  ======  ======  ======  =====  ======  ======  ======  =======
Check                       min     p1      p5      p50     p95    p99     p99.9   max     matched
==========================  ======  ======  ======  ======  =====  ======  ======  ======  =======
hold at FF                  -44.17  -11.62  -6.39   +0.22   +3.90  +7.40   +13.18  +20.43  23,742
hold at FF, near-critical   -11.80  -6.11   -2.04   +0.29   +3.03  +6.16   +10.05  +13.27  15,698
hold at SS                  -74.29  -19.18  -9.14   +0.62   +6.97  +12.75  +23.19  +33.79  23,742
hold at SS, near-critical   -0.43   -0.31   -0.08   +0.46   +4.29  +5.17   +5.35   +5.37   35
setup at SS                 -63.24  -39.87  -26.22  -2.60   +0.98  +4.67   +8.57   +39.22  23,942
setup at SS, near-critical  -50.34  -47.58  -28.46  -16.93  -8.71  -5.70   -4.54   -4.21   530
==========================  ======  ======  ======  ======  =====  ======  ======  ======  =======

Every endpoint matched by name in both directions. Sign-off lists the first
stages of two synchronizers twice among its setup ends, and the worse row was
taken. In ``shift`` the hold rows are the same from the first percentile up,
and only the minimum differs (-18.21 and -33.71 routed, -21.48 and -37.02 at
global route, at FF and SS). Setup in ``shift`` follows ``func`` with 9 ns
more slack, so it has no near-critical endpoint.

The worst endpoints:

===========================  ==============  ================  ==========================
Figure (``func``)            Router (ps)     Sign-off (ps)     At sign-off's worst end
===========================  ==============  ================  ==========================
routed, hold at FF           +7.68           +7.55             +0.13
routed, hold at SS           +23.85          +23.59            +0.26
routed, setup at SS          +27.37          +39.10            -8.51
global route, hold at FF     +7.65           +7.54             +0.11
global route, hold at SS     +23.83          +23.46            +0.37
global route, setup at SS    +20.67          +39.05            -18.38
===========================  ==============  ================  ==========================

The router is pessimistic on setup at every near-critical endpoint, by
2.7 ps at least on the routed layout and 4.2 ps at global route. On hold it
is close at the median and has an optimistic tail. The largest optimistic
differences among near-critical ends on the routed layout are all on
``u_config_sync.working_set[*]/D`` (+9.6 to +5.7 ps, nine ends over 5 ps).
At global route 294 near-critical ends lie over 5 ps and 16 over 10 ps,
mostly SRAM data inputs and the same ``working_set`` bits.

To tell the timer from the extraction we ran one more session by hand: the
router on release 1.1 with sign-off's own extraction, ``func``. Its hold at
FF came within +0.16 ps of sign-off's at every endpoint on the optimistic
side (+0.12 among near-critical ends), hold at SS within +1.75 and setup
within +1.83. The optimistic tail of the routed rows therefore comes from
the flow's extraction and not from the timer.

Read as the flow reads it at global route (``FIGURES_SCAN_EN_FREE=1``,
``scan_en`` free), the router times 11,064 more hold ends, the scan-enable
pins that sign-off's modes hold constant. The matched rows stay the same,
except the minimum, which then equals that of ``shift``.

Margins
-------

A hold repair that leaves every router slack at or above a margin leaves
sign-off's slack at or above zero wherever the difference is below that
margin. Among the near-critical ends at global route the largest optimistic
difference is +13.3 ps at FF and +5.4 ps at SS. Every end with a larger
difference had more than 30 ps of sign-off slack. These figures support:

- a margin of 14 ps on top of the specification's 8 ps of uncertainty for
  the one hold repair at global route, the largest difference rounded up.
  The 99.9th percentile (10 ps) would leave 16 near-critical ends of this
  layout short, and the recovery stage only removes buffers, so it could
  not mend them;
- a margin of 10 ps for the recovery stage's judgement on the flow's
  extraction of the routed layout (largest near-critical difference
  +9.6 ps, 99.9th percentile +3.5 ps). Judged on sign-off's own extraction
  instead, 1 ps would cover the differences seen.

``make report-figures`` writes these as ``hold_margin_grt_ps`` (14) and
``hold_margin_routed_ps`` (10).

Not checked
-----------

- The global-route figures are those of release 1.0 after its second hold
  repair, whose first repair had already padded most ends. Release 1.2's
  single repair will leave a different set of near-critical ends, so the
  margin must be checked again on release 1.2 by the same target.
- The router sessions read the kit's sequential Liberty, and sign-off its
  own copy in which the clock gates' arc conditions are dropped (r07).
- The sessions source the mode's SDC with the parasitics loaded, as
  sign-off does. The flow's global-route stage reads the SDC written after
  the clock tree, so its port delays may differ by the change of the mean
  clock arrival.
- The hold-buffer need is r07's estimate at FF, not a trial removal.
- Power is at TT only, as sign-off measures it.
- A truncated copy of the power table was seen to fail the target
  (``figures: FAIL build/signoff-truncated/power/instances.tsv line 83993:
  3 fields, expected 6``). The same table cut at a line end failed on the
  count (``26010 cells in the power table against 63416 placed cells in
  report.json``), a cut ``sta.tsv`` failed with ``no end row, the table is
  cut short``, and the release 1.1 results folder, which has no
  ``5_1_grt.odb``, failed with ``figures: FAIL missing``.
