r21: release 2.0 layouts at 0.909 ns
====================================

Three layouts of the revision 1 RTL at 0.909 ns were built from the
synthesized netlist of r20, each by the whole flow at six threads in its own
build folder, and judged by sign-off:

- r21a, the release flow of commit b287d1c unchanged: every setup repair
  now aims at 0.909 ns less its 25 ps margin, hold is repaired once at
  global route with 14 ps (r16), and the recovery stage runs after routing.
  Flow 3 min 4 s, then ``make signoff`` (43 min 19 s).
- r21b, the same flow with the recovery stage left out, so that the router's
  hold figures at global route and sign-off's after routing describe one
  netlist (review finding S4). Flow 2 min 24 s, then ``signoff run --only
  parasitics,slack,power,placement`` and ``make report-figures``.
- r21c, r21a with the hold margin at global route raised to the 16 ps that
  r21b measured. Flow 4 min 23 s, then the same partial sign-off and
  figures.

The layout alone closes the period. No RTL change was needed, so the
reserve attempt of the plan was not used.

Closure at the cause
--------------------

The baseline (r20) showed cell delay, not wires, limiting every failing
class: 17 to 23 cells deep with 0% to 2% of the delay in wires, and three
quarters of the cells on failing paths LVT. So the fix is the one that the
plan gives for such paths, SLVT and upsizing on the critical cones, which
the flow's setup repair already does once it aims at the right period.
Placement, macros, pins, the clock tree and the power grid were left as in
release 1.2, since no report of this job pointed at them (wire share at
most 2% on the worst paths, no overflow at global route, the same insertion
delay and skew).

The repair after the clock tree of r21a started from -183.0 ps and
9,395 ps of TNS on 320 endpoints (placement parasitics) and ended at
+39.0 ps::

    Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS     | TNS     | Viol
       0 |       0 |       0 |        0 |      0 |     0 | +0.0% | -183.028 | -9395.1 | 320
     31c |     974 |   22611 |      693 |      0 |   133 | +0.0% |   39.003 |     0.0 |   0
    [INFO RSZ-0051] Resized 22611 instances: 4573 up, 0 up match, 1747 down, 16291 VT

Global route then kept +35.6 ps, with one gcell edge on M2 one track over
its adjusted capacity (it still had free tracks) and 24.3% of the routing
resources used, and detailed routing ended with no router marker. After routing the layout held 18.5% SLVT cells, and the
recovery stage returned 7,600 of them to LVT in its first round (2,202
taken back where a path fell under the 20 ps margin), so 6.92% stayed SLVT
with +20.1 ps of setup in the router::

    recover: routed: worst setup 33.4 ps, worst hold 6.6 ps, SLVT 12012 of 64942 cells (18.50%), cell area 15216.0 um2
    recover: round 1 removed 1443 hold buffers, swapped 7600 cells to LVT (2202 taken back), sizes changed 0
    recover: recovered: worst setup 20.1 ps, worst hold 5.1 ps, SLVT 4419 of 63849 cells (6.92%), cell area 14966.3 um2

Sign-off of r21a::

    SIGNOFF FAIL rast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    figures: ... cell_area_um2=9780.2 ... power_mw=31.447 period_ns=0.909 setup_slack_ns=0.026266 hold_slack_ns=0.003899

The one failure was the record, which still held release 1.2's figures. A
run of the record's checks with ``--record`` renewed ``runs/signoff.csv``
from this layout. Every own check of ``make signoff`` passed, both proofs
included, and so did the own goals::

    pass  slvt_share_pct  6.997 (max 20)
    pass  functional_hold_buffers  1283 (max 1300)
    pass  scan_hold_buffers  111 (max 150)
    pass  macro_classes_setup_worst_ps  107.6 (min 20)

Path classes
------------

Worst setup at SS in ``func`` by class, from ``make report-paths`` with
sign-off's extraction. The report times with the router's timer, which read
the worst end of r21a 23 ps worse than sign-off (+3.2 ps against +27.6 ps
on ``u_edge_setup.area_zero``, where sign-off also credits 12.5 ps of
clock reconvergence), so its figures are a lower bound. No endpoint of any
class fails in either mode.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 at 0.909 ns (r20)
     - r21a
   * - edge setup
     - -71.9
     - +3.2
   * - convert
     - -63.4
     - +25.6
   * - classify
     - -55.7
     - +24.3
   * - splitter
     - -62.8
     - +28.0
   * - reciprocal
     - -61.9
     - +28.2
   * - projection
     - -59.7
     - +27.1
   * - tile walker
     - -47.7
     - +37.7
   * - coefficient broadcast into the coverage array
     - -65.1
     - +29.3
   * - shared reciprocal into projection
     - -61.9
     - +28.8
   * - shared reciprocal into the splitter
     - +75.8
     - +119.1
   * - setup queue control
     - -12.0
     - +101.0
   * - stall copies to pipeline enables
     - -21.0
     - +42.1
   * - stall copies to clock-gate enables
     - +250.5
     - +284.5
   * - clock-gate enables
     - -10.9
     - +120.1
   * - into the input / setup / output queue macros (estimate)
     - +55.6 / +98.9 / +315.6
     - +222.1 / +107.6 / +330.7
   * - out of the macros (estimate)
     - +597.8 or more
     - +614.4 or more
   * - failing endpoints, TNS
     - 1,069, -32,704 ps
     - 0, 0

The stall copies were repaired like the arithmetic classes. Their worst
path in r21a runs from ``u_stall.stall_fe[1]`` (fan-out 4, reaching 446
flops and 22 clock gates) into the reciprocal's index logic, as in r20, and
keeps +42.1 ps.

Hold margins
------------

r21b's router figures at global route against sign-off's hold after
routing, on the same netlist, over the 16,197 ends within 30 ps of the
limit at FF: the router was optimistic by 0.3 ps at the median, 8.0 ps at
the 99th percentile, 13.5 ps at the 99.9th and 15.7 ps at most, so the
measured margin is 16 ps, against 13.3 ps on release 1.0 (r16). r21b itself
kept +6.1 ps of hold at sign-off with the 14 ps margin and no recovery.

r21c applied the measured 16 ps. It padded 2,011 scan links at global route
against 409 in r21a, which the recovery stage then removed again, and ended
with more cell area and more hold buffers than r21a at the same sign-off
hold, so it misses two goals that r21a meets:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21a (14 ps)
     - r21c (16 ps)
   * - hold at FF, sign-off
     - +3.9 ps
     - +4.3 ps
   * - setup at SS, sign-off
     - +26.3 ps
     - +25.6 ps
   * - cell area, sign-off
     - 9,780.2 um2
     - 9,960.8 um2 (goal 9,950)
   * - hold buffers, functional / scan
     - 1,283 / 111
     - 1,484 / 100 (goal 1,300 functional)
   * - power
     - 31.447 mW
     - 31.515 mW

One run cannot separate the cost of the margin from the run-to-run spread
of the repair after it. The hold that sign-off judges is set by the
recovery stage, which repairs every end again on the routed extraction, so
the margin at global route only decides how much padding goes in before
routing. We kept 14 ps and r21a. On r21a the router's routed extraction was
optimistic against sign-off by at most 8.1 ps at FF (4.3 ps at SS) over the
same near ends, 3.4 ps at the 99.9th percentile, against the recovery
stage's 5 ps margin. Sign-off's hold check, not these margins, is what
holds hold at zero or more, and it passed in both modes at every corner.

Before and after
----------------

Release 1.2's figures are those of r17e and r18 (the same layout), at its
own period. ``make report-figures`` and ``make check-clocks`` give the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r18, 1.0 ns)
     - r21b (no recovery)
     - r21a
   * - setup at SS, func, sign-off
     - +25.3 ps
     - +46.1 ps
     - +26.3 ps
   * - hold at FF / SS, sign-off
     - +3.8 / +19.9 ps
     - +6.1 ps
     - +3.9 / +12.8 ps
   * - TNS
     - 0
     - 0
     - 0
   * - SLVT share of cells
     - 6.05%
     - 18.70%
     - 7.00% (4,419 of 63,156)
   * - cell area, sign-off
     - 9,583.4 um2
     - 10,029.9 um2
     - 9,780.2 um2
   * - area of logic / registers / clock tree / hold buffers / repair buffers / repair logic
     - 
     - 
     - 4,968.7 / 4,191.4 / 151.9 / 103.5 / 250.4 / 29.9 um2
   * - hold buffers, functional (needed) / scan (needed)
     - 880 (657) / 106 (43)
     - 2,294 (818) / 414 (57)
     - 1,283 (792) / 111 (50)
   * - power at TT, workload
     - 30.17 mW
     - 31.68 mW
     - 31.45 mW
   * - power of macros / registers / clock tree / logic
     - 23.8 mW / / /
     - 
     - 24.00 / 3.70 / 2.30 / 1.06 mW
   * - leakage at TT, cells LVT + SLVT / macros
     - 0.072 + 0.035 / 1.160 mW
     - 1.372 mW in all
     - 0.075 + 0.046 / 1.160 mW
   * - clk insertion / skew at SS, every sink
     - 275 / 60 ps
     - 
     - 271 / 62 ps
   * - clk insertion / skew at FF, every sink
     - 164 / 39 ps
     - 
     - 161 / 41 ps
   * - static IR drop
     - 0.34%, 2.36 mV
     - 
     - 0.35%, 2.47 mV
   * - utilization at the floorplan
     - 54.2%
     - 
     - 54.7%
   * - DRC windows judged
     - 59 of 294
     - 
     - 59 of 294 (default draw)

The power of r21a equals that of release 1.2's layout at 1.1 GHz (r20,
31.45 mW): the cells added for the period are offset by the SLVT cells that
went back to LVT.

The layout picture of r21a is ``doc/layout.png``.

New checks seen to fail
-----------------------

The path report's count of failing endpoints, the figure of the macro
classes and its own goal were each run once on a damaged copy of r21a's
outputs:

- ``scripts/own_goals.py`` with ``macro_classes_setup_worst_ps`` set to
  12.5 in a copy of ``figures.tsv``: ``FAIL macro_classes_setup_worst_ps
  12.5 (min 20)`` and exit 1.
- ``scripts/path_record.tcl`` on a copy of the path tables without the
  whole design's count: ``path_record: FAIL func_SS: no count of failing
  endpoints`` and exit 1.
- ``read_macro_classes`` of ``scripts/figures.py`` on a copy without the
  row of the setup queue's inputs: ``5 macro classes, expected 6``.

Not checked
-----------

- r21b and r21c had the partial sign-off only (placement, parasitics,
  slack, power), no DRC, LVS or function checks.
- The path report's timer reads the worst ends up to 23 ps worse than
  sign-off on r21a. The cause (reconvergence credit and the timer's own
  delay calculation) was not traced further.
