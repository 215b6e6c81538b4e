r41: revision 2 in metal on release 4.1
=======================================

The first metal run of ECO 2 decided the patch: 11 spare gates of groups 14,
08 and 12, 23 nets routed again on M2 to M5 with every other net's wiring
held, and sign-off of the ECO's own configuration passed on the first try.
It ran in the main build, whose release 4.1 database make had rebuilt
unchanged (final DEF sha256 29dde11e..., equal to r39's, checked by the
metal stage before any edit), at commits 8fd0a6a and the working tree that
became the next commit (flow/eco.mk, the ECO's faults and the mask table).

Tests on release 4.1's RTL
--------------------------

The revised bench was run once on release 4.1's RTL (the main branch's
``rtl/`` with only the bench patch applied), with sign-off's bench check
(``--only design,bench``). The drain run stops on the bench's limit of 400
``apb_clk`` cycles for an APB access, which is the hang that revision 2
removes, and the register-map run on the INFO revision::

    FAIL  bench        14 of 16 items passed, 14 s
      fail run/test=reset_config,seed=10,period_ns=0.909: BENCH FAIL INFO reads 00000110 (test reset_config, cycle 121, 110000)
      fail run/test=drain,seed=11,period_ns=0.909: BENCH FAIL apb_pready stuck low on an access to 020 (test drain, cycle 937, 5122000)

With the clock-stopped case left out, the next new case fails on release
4.1 with "COMMIT write into a drained block ended without apb_pslverr". On
the patched copy all 12 runs pass (2.5 s of the 40 s budget).

Pre-check
---------

``make LEVEL=rast16 eco-precheck`` compared every register's fan-in cone in
the resynthesis of revision 2 with release 4.1's synthesized netlist, by
cell type and connection with names ignored::

    endpoints                     compared     equal  different
    registers and clock gates        11552      4671       6881
    macro input pins                  1552      1058        494
    output ports                       164       122         42
    eco_cones: FAIL 7417 cones differ and 0 endpoints are in one netlist only outside u_apb_regs.

Synthesis re-optimized the whole block after the small change (60,684 cells
against 60,828, the latest path moved from ``tile_data[105]`` to
``tile_data[89]``). Synthesis of the unchanged release RTL gave release
4.1's netlist byte for byte, so the difference comes from the edit. The
second route of the plan therefore holds:

- sign-off's equivalence check compares the final netlist with release
  4.1's synthesized netlist with the patch table applied by the metal
  stage's own script (``build/rast16/eco/base/rast.v``);
- our proof shows that netlist equal to the resynthesis register by
  register (EQUIVALENT, mode strict, 3 of the patch's spare cells taken out
  as unread and its 11 used ones kept);
- sign-off's rtl check ties the final netlist to revision 2's RTL.

Against release 4.1's netlist the patched netlist changes the cones of 202
registers: ``pslverr``, ``prdata[8]``, ``prdata[9]``, ``waiting``,
``ready``, ``commit_pending``, ``copied``, ``sent`` and 194 bits of
``committed``. No macro pin or output port changes.

Patch and routing
-----------------

- The patch stage applied the table's 61 rows to the routed database and
  found 23 nets changed: 11 new, 9 design nets whose pins changed
  (``_011823_``, ``_018380_``, ``_018648_``, ``_018654_``, ``_018687_``,
  ``_018698_``, ``_031795_``, ``_031842_``, ``_041321_``) and the tie nets
  of groups 08, 12 and 14.
- The routing session held 74,643 nets as special wiring (1,390,454 shapes)
  and routed the 23 on M2 to M5 in 15 s at four threads, with no violation
  and 188.7 um of wire::

    eco_route: 0 violations after detailed routing
    eco_route: read back: 23 nets wired, 0 with one pin left unwired, 188.69 um of wire

- The flow's finishing wrote the final files. The final DEF differs from
  release 4.1's in the 23 nets alone: components, pins, special nets and
  every other net are equal line by line.

Masks
-----

``make LEVEL=rast16 eco-masks`` compares the two streams. The 150,640
library cell placements are equal, so every base layer is release 4.1's.
The top cell's shapes changed on M2, M3, M4 and M5, and new via cells were
placed for VIA12 (11), VIA23 (17), VIA34 (54) and VIA45 (66). The VIA12
cells carry their lower enclosure on M1, so the masks that differ from
release 4.1 are M1 (enclosures of 11 vias only), V1, M2, V2, M3, V3, M4, V4
and M5. V5 and above, M6 and above, and every base layer are unchanged.
The comparison fails on a placement change: a scratch copy of the stream
with one decap cell moved by 0.054 um gave "library cell placements,
differ" and exit 1.

The spares used and their new wiring:

.. image:: r41-release-4.2-apb-area.png

Sign-off
--------

``signoff run signoff/rast16_eco.toml --record`` (24 min)::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 986 of 37443 compare points rest on 20000 random cycles
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        17 of 17 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast16_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off's mutant check caught 28 of 30 by the bench alone (29 with the
second bench's gate checks) and 20 of 20 in control logic, as on release
4.1, and its draw held one mutant of the new terms (``rast_apb_regs.v``
line 98), which the drain run caught. The survivor is release 4.1's, the
reset of the back-end stall register.

The goals: 0 cells added, removed, resized or moved, 23 nets routed again
(goal 23), and release 4.1's cell area, power, leakage and setup goals.
The own checks (``make -k`` of the ECO's own list) all passed: the
four-state checks on the patched RTL and the final netlist, targets, both
clocks, the abstract against the pin table, the scan shift through 16
chains (11,909 flops, the 40 spare flops on none), the drain run on the
final netlist, the three proofs, the spare check's faults, the 24 mutants
of the new terms, the figures and release 4.1's own goals.

The spare INVxp33 that drives the COMMIT decode's three loads carries
1.434 fF of pins on 4.62 um of wire, and the longest spare-driven net is
20.88 um (``eco_commit_word_n``, one load). Sign-off's electrical check
found no slew, capacitance or fanout limit missed.

The spare check passes every item on the final DEF but one, which stands
in ``signoff/pending``::

    ok    used             11 spares in the patch, 11 in use, 0 in use but not in the patch
    ok    wired            36 pins in the patch, 0 other pins of used spares, 0 off the patch
    ok    tied             941 spare inputs, 0 off their group's tie net
    FAIL  distance_control 3664 cells, worst 25.62 um (u_apb_regs.committed[82]) against 15 um, 321 over
    ok    distance_other   63840 cells, worst 41.12 um against 42 um, 0 over

Judged on the complete groups left, as the plan asks, 321 control cells no
longer have one within 15 um. Every group within reach of the APB registers
was the only one within 15 um of some cell, so any metal change there
misses this rule. The three partly used groups keep 69 gates within 15 um
of ``u_apb_regs``, and the check reports each control unit's reach.

Before and after
----------------

Release 4.1 figures are those of r40's clean build, and release 4.2's those
of this run, both on sign-off's own extraction (path classes from ``make
report-figures``).

=====================================  ==============  ==============
Figure                                 release 4.1     release 4.2
=====================================  ==============  ==============
setup at SS, whole design (sign-off)   +24.6 ps        +24.6 ps
hold at FF, both modes (sign-off)      +6.8 ps         +6.8 ps
APB registers, setup / hold            +9470.5 / +22.4 +9461.1 / +22.4
APB in, setup / hold                   +5129.9 / +15.8 +5107.1 / +15.7
APB out, setup / hold                  +5745.0 / +56.9 +5741.1 / +56.9
APB reset to every flop, hold          +19.4 ps        +21.2 ps
tile register to ``tile_*``, hold      +43.5 ps        +29.9 ps
``clk`` insertion / skew at SS         281.2 / 63.8    281.2 / 63.8
``apb_clk`` insertion / skew at SS     111.4 / 3.5     111.5 / 3.4
power at TT, workload                  33.976 mW       33.976 mW
leakage at TT                          1.281 mW        1.281 mW
cell area                              10,379.3 um2    10,379.3 um2
static IR drop                         0.47%           0.47%
DRC, default draw                      59 windows      59 windows, 0 markers
nets routed again / cells changed      -               23 / 0
=====================================  ==============  ==============

Every other path class is within 1 ps. The path report's hold on the tile
outputs moved by 13.6 ps at the same endpoint (``tile_data[29]``) and the
same data arrival, with no cell, clock net or port net changed. Sign-off's
own output hold at that port is +46.4 ps on both layouts. A probe session
of each layout (``report_checks -to tile_data[29] -path_delay min``, after
r42) found the cause. The port constraints take their reference edge at
the register nearest the mean clock arrival, and the path report's session
picked ``u_output_queue.tile_data[72]`` on release 4.1 but
``u_front_end.u_project.screen_y[15]`` on release 4.2, 0.9 ps apart in
arrival. The first shares the output queue's gated branch with the
launching flop, so 18.8 ps of reconvergence pessimism is removed against
4.2 ps for the second. The new wiring's coupling moved the mean by a
fraction of a picosecond and the pick with it. The port's timing is not
changed by the patch.

The DRC draws of seeds 1 to 12 on this stream are recorded with the release
run.

Weaknesses seen
---------------

- ``+test=commit +seed=8`` of the bench fails in Verilator on release 4.1
  as well ("tile of no pending primitive"). It is not in the run list, and
  it passes in the simulator. It was not looked into.
- The bench accepts either answer where the pins cannot tell whether the
  core has drained (4 of 75 commits in the drain run, all taken).
