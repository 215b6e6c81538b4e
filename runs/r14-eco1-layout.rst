r14: ECO 1 on the routed release 1.0 database
=============================================

``make eco`` rebuilds release 1.0, checks that its final DEF equals the
released one (sha256 34cb990ce504..., ``eco/release-1.0.sha256``), and then
runs the ECO's steps on the routed release database before fill
(``5_2_route.odb``), each saving its own database: the cone copy, placement,
clocks, chain stitch and incremental route, after which the flow's own
steps fill, report and stream the result as the variant ``eco``. The whole
ECO takes under a minute after the release rebuild. The figures below are
from the layout of commit 1070316 (scripts of 699234f), judged by the
clean-checkout run r15.

First pass and fixes
--------------------

The first pass (scripts of 775eeef) was judged with
``signoff run signoff/rast_eco.toml --only logic,timing,layout``. Timing and
layout passed, and two items could not run to a verdict::

    error registers: 125 of 11446 registers' next states are undecided: u_front_end.u_classify.guard_x_high[1][11], ...
    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

- The frozen comparison's reader is older than the router's database
  schema. The patch step now writes the routed release database as a DEF,
  which is the comparison's start.
- Synthesis of the patched RTL restructured release logic far from the
  change (731 more cells than release 1.0's netlist), and sign-off's proof of
  the ECO's netlist against it left registers of classify's guard-band
  products undecided. At twice its time (``patience = 2``) five remain
  (u_front_end.u_classify.guard_y_low[0][14] to [18]), and the same five at
  four and eight times its time in trial runs. The project's own
  proof of the same two netlists, register by register, passes with every
  point decided (``make eco-equiv-final``), so the item stands in
  ``signoff/pending`` as a fault of the command.
- The cone copy first added all 165 cone gates. It now takes a gate from the
  release database where one of the same function already sits on the same
  input nets (52 of the 165).
- The second stage of each new synchronizer now hangs on the leaf of its
  first stage, so that no skew lies between them.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (estimate before the first run)
     - r14 layout, sign-off r15
   * - cells added
     - 150 or fewer
     - 184 (7 flops, 113 cone gates, 20 tap buffers beside release
       registers that feed distant new cells, 44 repeaters and repair cells)
   * - cells removed
     - 60 or fewer
     - 22 (the dead gates of the old ``prim_ready``, error and read data
       cones)
   * - cells resized, moved
     - none moved
     - 0, 0
   * - nets rerouted
     - 400 or fewer
     - 446

The plan counted about sixty gates. The cones of the twelve new and changed
registers hold 165 gates in the resynthesized netlist, because the drained
AND reads 80 valid bits and the read data cones were copied whole, so two
goals are missed and listed in ``signoff/pending`` with their figures.

New paths by class
------------------

From ``make eco-report`` (router's extraction, the release layout timed in
the same sessions), worst slack in ps:

========================  =================  ================  ==================  =================
Class                     func, setup at SS  func, hold at FF  shift, setup at SS  shift, hold at FF
========================  =================  ================  ==================  =================
whole block               +28.6              +7.7              +5098.2             +7.7
whole block, release 1.0  +28.6              +7.7              +5130.8             +7.7
drained terms             +263.9             +54.3             +9263.9             +54.3
synchronizers             +652.2             +38.6             +9652.2             +38.6
APB read                  +5500.7            +30.8             +5500.7             +30.8
prim_ready                +136.4             +30.8             +9136.4             +30.8
scan links                +768.7             +15.1             +9768.7             +15.1
========================  =================  ================  ==================  =================

Sign-off's timing of the whole block (r15) reads setup +39.1 ps at SS and
hold +7.5 ps at FF, as for release 1.0 (r12: +39.1 and +7.5).

Clocks of the new flops
-----------------------

Each new flop hangs on an ungated leaf of its own clock, found by query, and
no clock gate lies between its clock pin and the root (``make eco-report``,
SS, flow's extraction):

==============================================  =================  ================  ==========
Flop                                            Leaf               Insertion (ps)    Skew (ps)
==============================================  =================  ================  ==========
``u_apb_regs.drain``                            clkbuf_leaf_4      96.9              4.9
``u_apb_regs.drained_low_seen``                 clkbuf_leaf_3      98.2              4.9
``u_apb_regs.u_drained_sync.first_stage``       clkbuf_leaf_3      99.2              4.9
``u_apb_regs.u_drained_sync.second_stage``      clkbuf_leaf_3      98.9              4.9
``u_config_sync.drained``                       clkbuf_leaf_38     271.1             66.0
``u_config_sync.u_drain_sync.first_stage``      clkbuf_leaf_44     261.0             66.0
``u_config_sync.u_drain_sync.second_stage``     clkbuf_leaf_44     261.5             66.0
==============================================  =================  ================  ==========

Skew is that of the domain with the new flop, against 80 ps allowed. The
own clock check of the final layout reads 274.1 ps of insertion and 63.2 ps
of skew for ``clk`` at SS, every sink and macro clock pin included, as for
release 1.0.

Chains
------

The four APB flops go into the APB chain and the three core flops into
three of the shortest ``clk`` chains, each between two neighbours, and no
chain ends on a synchronizer's first stage. The scan shift of the final
netlist traced 15 ``clk`` chains of 732 or 733 flops and the APB chain of
443, 11,430 flops and no mismatch.

What was not done
-----------------

- The size goals are missed (above).
- The second bench's drained check runs on the final netlist only through
  ``make eco-check-drained`` (the drain run, seed 11), not in sign-off's
  gate simulation, which runs the main bench alone.
- DRC judged 59 of the die's 294 windows in r15, with no marker beyond the
  stock rules. The windows around the new cells were not chosen on purpose.
