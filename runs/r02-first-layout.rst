r02: first layout of the whole RTL
==================================

The first pass took the whole RTL, then still at 16 samples per cycle (working
tree of 23:33, before commit f5b1584), from a netlist of 61,418 cells through
the flow in ``flow/`` to a routed layout and GDS, in under two minutes of
layout time.

- Outline from 54% utilization: die 208.22 x 140.13 um, core 203.90 x
  135.81 um, with 9,877 um2 of cells (scan flops included) and 5,078 um2 of
  macros.
- The area rule placed the setup queue's west edge at 139 um; the channel to
  the output queue capped it at 118 um, 0.57 of the width (review R11).
- Global placement: 55.4% utilization, placer overflow 0.099.
- Clock tree: ``clk`` 213 to 282 ps, skew 69 ps; ``apb_clk`` 106 to 109 ps.
- Hold repair: 4,545 buffers after the tree and 1,652 at global route, almost
  all on scan links between leaf clusters.
- Global route: 5 overflowing gcells; detailed route: no violations.
- Extracted at SS: worst setup slack +10.3 ps (``u_reciprocal.reciprocal`` to
  ``u_project.quotient_y_high``), no negative slack; hold at FF +5.0 ps.
- The flow's own static drop analysis with default activity (130 mW): 15.4 mV
  on VDD and 14.2 mV on VSS, 2.4% of 0.63 V, with hot spots over the front
  end's adders. Sign-off's figure with the workload's activity is still to
  come.

Two faults of the first grid were found and fixed on the way: a macro grid
halo cut the M5 straps where stacked macros meet (13.6% of a macro's supply
pins unjoined), and the core's M5 straps running up to the west pins of R0
macros left 652 router violations. The macro grid now has a halo in x only
and its straps start 1.08 um inside the west edge.

Not run on this pass: the sign-off command, KLayout's DRC (stopped after 45
minutes in its ACTIVE rules), and static drop with the workload's activity.
