Integration notes
=================

``rast`` is delivered as one flat hard macro of 203.526 x 137.160 um. This
note is for the chip team that places it. ``make views`` writes the hand-off
views into ``build/views`` from the finished layout and checks them against
it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rast.gds``
     - the layout, a copy of the flow's ``6_final.gds``
   * - ``rast.lef``
     - the abstract: signal pins on their edges, M1 to M9 blocked over the
       whole block, ``VDD`` and ``VSS`` on M9
   * - ``rast.v``
     - the gate-level netlist without taps, fill and decap, a copy of the
       flow's ``6_final.v``
   * - ``rast_ss.lib``, ``rast_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``rast_ss.spef``, ``rast_tt.spef``, ``rast_ff.spef``
     - parasitics at each corner that sign-off extracts
   * - ``rast_func.sdc``, ``rast_shift.sdc``
     - the constraints of each mode, with the port delays resolved
   * - ``rast.stil``
     - the scan chains (see Scan)

The nine macros stand in the GDS as empty cells (``fakeregfile_128x64``,
``fakeram7_64x256``), because the kit has no layout for them. The netlist is
the flow's own file, byte for byte, since that is the file that the
equivalence proof reads. A netlist written again from the database differs
from it.

The Liberty models are written one corner at a time from the ``func``
constraints without driving cells, so that the chip's own drivers count once.
Their setup and hold arcs already hold the block's derates (5% on cells and
nets, 10% on the macros), while the clock-to-output arcs are written without
them, so the chip's own derate applies there. No arc holds clock uncertainty.
The arcs count from the ``clk`` and ``apb_clk`` pins and include the block's
clock tree, so the chip must time them with propagated clocks. With ideal
clocks the timer takes the block's insertion delay off every arc.

The model writer left out the exceptions given with ``-to`` or ``-through``
(the bounded crossings between the two clocks), so the models may be tighter
than the block on those paths. The models carry no arcs on ``scan_en``,
because ``func`` holds it low. Shift timing at the chip must use the netlist
with ``rast_shift.sdc``.

The macros have typical timing views only. Each model's library comment says
so and gives the number of timing groups that rest on them. A group whose port
has a timed path through a macro, or a clock's minimum period whose worst path
runs through one, carries the user attribute ``typical_only_macro : true``.
No timed path from or to a port of ``rast`` passes through a macro, so in the
views of the r06 layout no group is marked (0 of 1,088 at SS and at FF).

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. They come from the router's own extraction, which is not
the one that sign-off runs. We timed the r06 layout once at SS with each
file in the same session: the worst setup slack inside the block was
+15.0 ps on the views' SPEF and +21.0 ps on sign-off's, and the port figures
of the view check moved by up to 11 ps (APB input setup), 6 ps on the
outputs and 4.6 ps on the ``prim_*`` hold requirement, which is smaller on
the views' SPEF. A chip hold check at the ``prim_*`` inputs should therefore
keep that much margin, or be run flat on sign-off's parasitics. The mode constraints count each port delay from the clock
arrival at one register near the mean (``-reference_pin``). They therefore
apply to the netlist with its SPEF, for flat timing at the chip, and not to
the timing models.

Placement and pins
------------------

- Primitive input pins (``prim_*``) are on the west edge, facing primitive
  assembly.
- Tile output pins (``tile_*``) are on the east edge, facing the quad
  dispatcher. The output port budget assumes 10 fF of load, because the
  dispatcher sits farther away.
- APB, ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n`` and the scan pins are on
  the south edge.
- Signals use M2 to M7 inside the macro. M8 and M9 carry the power mesh and
  the supply pins (``VDD``, ``VSS``); the chip grid connects on M9.

Timing budgets
--------------

Port budgets are taken against the mean clock arrival at the macro's port
registers, in both directions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Outside delay
     - Driver and load
   * - ``prim_*``
     - func
     - 450 ps in and out
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``tile_*``
     - func
     - 500 ps in and out
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``apb_*``
     - func
     - 4 ns in and out
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - every other port
     - func and shift
     - 40% of its clock's period
     - ``BUFx4_ASAP7_75t_L``, 4 fF

The core clock tree has at most 350 ps of insertion delay, so that the
neighbouring shader blocks, which are balanced to that figure, can share the
chip-level clock without extra skew. Run r06 measured 275 ps at SS and
162 ps at FF over every sink, the macro clock pins included, and sign-off
read 256 ps at the registers (SS).

The block closed with +23.1 ps of setup slack at SS and +6.4 ps of hold
slack at FF (r06, estimates on the SRAM paths). The hold margin is small:
flat timing at the chip level, with the chip's own clock arrival at the
``clk`` pin, can read a few picoseconds less than the block alone, so the
chip's hold check should be run flat or on the FF view before the block's
margin is counted on.

Resets and bring-up
-------------------

Both resets are asynchronous at the pins and synchronized inside, for
assertion and release. Their minimum lengths are in the specification's
Resets section. After ``rst_n`` the macro fetches its configuration from the
APB side by itself; ``prim_ready`` rises only once it holds a set. Software may
write and commit the configuration while ``rst_n`` is still low: the commit
completes at once and the core picks the set up after release.

To change the viewport, scissor, guard band or cull mode at an exact
primitive, software stops input, waits for STATUS.idle, commits, and waits for
STATUS.applied. A commit without that wait takes effect at a primitive
boundary that the ports do not show.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en``
high and both clocks at 10 ns. Chains 0 to 14 hold the ``clk`` registers and
chain 15 the ``apb_clk`` registers. The scan flops of ASAP7 have only an
inverted output, so each link between two flops inverts the data.

``rast.stil`` describes the chains in the ``ScanStructures`` block of
IEEE 1450 (STIL). It is written from ``rast.v`` by
``scripts/scan_description.py``, which traces each chain back from its scan
output through the netlist. For each chain it gives:

- ``ScanIn`` and ``ScanOut``, the chain's ports;
- ``ScanMasterClock``, the clock port that its flops trace back to;
- ``ScanEnable``, always ``scan_en``, active high;
- ``ScanLength``, the number of flops;
- ``ScanInversion``, 1 when the data at ``scan_out[i]`` is the complement of
  the data shifted in at ``scan_in[i]``;
- ``ScanCells``, the flops in shift order from the scan input, by their
  instance names in the netlist, with ``!`` before each flop whose data
  arrives inverted.

An example, cut short::

    ScanChain "chain_0" {
      ScanLength 733;
      ScanIn "scan_in[0]";
      ScanOut "scan_out[0]";
      ScanEnable "scan_en";
      ScanMasterClock "clk";
      ScanInversion 1;
      ScanCells
        "u_front_end.u_project.ratio_y[10]$_DFF_P_"
        ! "u_front_end.u_project.ratio_y[9]$_DFF_P_"
        ...
      ;
    }

.. list-table:: Chains in the views of the r06 layout
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ScanInversion
   * - 0 to 13
     - ``clk``
     - 733
     - 1
   * - 14
     - ``clk``
     - 722
     - 0
   * - 15
     - ``apb_clk``
     - 439
     - 1

Building the views
------------------

From a clean checkout, ``make views`` runs synthesis and the layout to GDS
where the build folder lacks them, then the shift simulation of
``make check-scan``, then writes every view and runs the view check. The
target fails when the check fails. Every session of the router is pinned to
``FLOW_NUM_CORES`` threads. The rules are in ``flow/views.mk``, which no
layout stage reads, so a change to the views never rebuilds the layout.

A clean checkout of commit 9ff11a8 took 8 min 45 s for ``make views`` on two
threads (``FLOW_NUM_CORES=2 SYNTH_THREADS=2``) and passed the check.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 0.5 min
   * - layout to GDS
     - 3.5 min
   * - shift simulation
     - 3.9 min
   * - views and check
     - 1.0 min

It rebuilt the same ``6_final.def`` and ``6_final.v``, byte for byte, as the
six-thread build of the r06 layout. The GDS differs only in the dates that it
records. Once the layout is built, the target redoes only the views whose
inputs changed, but the shift simulation always runs.

View check
----------

The check (``flow/views_check.tcl``) holds the views to the layout and to
each other. Its log is ``build/flow/logs/asap7/rast/base/views_check.log``.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - pin edges
     - ``prim_*`` west on M6, ``tile_*`` east on M4, APB, clocks, resets and
       scan south on M5, ``VDD`` and ``VSS`` on M9 alone
   * - obstructions
     - M1 to M9 blocked over the whole block
   * - size
     - the abstract's size equals the die of ``6_final.def``
   * - copies
     - ``rast.gds`` and ``rast.v`` equal the flow's ``6_final.gds`` and
       ``6_final.v``
   * - pins
     - the same signal pins in the abstract, the netlist and both models
   * - typical-only marks
     - each model's stated count equals its marked groups
   * - port timing
     - each figure of each model within 3 ps of the block's own, per port
       group, at SS and FF
   * - scan
     - the chains of ``rast.stil`` equal, cell for cell, the chains that the
       shift simulation traced and passed, with the clock and length that
       the stitch gave them

For port timing we compare one figure per port and kind. For an input it is
the setup or hold requirement against the clock pin, and for an output the
late or early clock-to-output delay. The block's figures come from the
routed database with the ``func`` constraints (without driving cells) and
that corner's SPEF, one corner a session. The model's come from a top that
holds only the model, read with its LEF and timed with the same constraints
and propagated clocks. Uncertainty is taken out on both sides, and only
paths within the port's own clock count. The port groups are ``prim_*``
inputs, ``prim_ready``, ``tile_*`` outputs, ``tile_ready``, APB inputs, APB
outputs, ``scan_in`` and ``scan_out``. The resets are left out, because they
are bounded by a max delay and have no clock relation.

The tolerance of 3 ps follows from how the model is sampled. The writer takes
its tables from the block's own timing graph, so at a table point the two
agree to the rounding of the file (0.005 ps). The port loads (4 fF, and 10 fF
on ``tile_*``) fall between the load points of the clock-to-output tables,
where linear interpolation errs by at most one eighth of the squared step
between the points times the curvature of delay over load. That bound is
2.59 ps at SS and 1.94 ps at FF in the views of the r06 layout, and the check
computes it again on every run and fails when it reaches the tolerance. We
take the larger bound rounded up. 3 ps is also small against the 8 ps of
hold uncertainty that the block's own constraints carry.

.. list-table:: Largest difference between model and block in the views of the r06 layout (ps)
   :header-rows: 1

   * - Port group
     - SS
     - FF
   * - ``prim_*`` inputs
     - 0.005
     - 0.005
   * - ``prim_ready``
     - 0.224
     - 0.158
   * - ``tile_*`` outputs
     - 0.352
     - 0.221
   * - ``tile_ready``
     - 0.003
     - 0.004
   * - APB inputs
     - 0.141
     - 0.043
   * - APB outputs
     - 0.231
     - 0.173
   * - ``scan_in``
     - 0.005
     - 0.005
   * - ``scan_out``
     - 0.830
     - 0.441

The check was seen to fail on damaged copies of the views (``VIEWS`` and
``VIEW_CHECKS`` pointed at a copy of ``build/views``): a ``prim_*`` pin moved
to the east edge, 5 ps added to a setup table, two scan cells swapped, the
abstract made narrower, a false typical-only count, a model pin renamed and a
netlist bus narrowed each gave its own fault and ``views: FAIL``.
