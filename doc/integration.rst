Integration notes
=================

``rast`` is delivered as one flat hard macro of 203.526 x 137.160 um
(27,915.6 um2). It rasterizes an ordered triangle stream at 1.0 GHz at SS
(0.63 V, 100 C) and emits one coverage mask for each covered 8x8 tile, in
primitive order. This note is for the chip team that places it. The figures
are those of the release run r12 unless another run is named. The layout of
r12 is byte for byte that of r09 (the same final DEF).

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the finished
layout and then checks them against it (see View check). From a clean
checkout, ``make signoff`` followed by ``make views`` rebuilds them.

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
     - the gate-level netlist without taps and fill, a copy of the flow's
       ``6_final.v``, which is proved equal to the synthesized netlist
       register by register, as that one is proved equal to the RTL
   * - ``rast_ss.lib``, ``rast_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``rast_ss.spef``, ``rast_tt.spef``, ``rast_ff.spef``
     - sign-off's own extraction of the layout, one file for each corner
       that sign-off times (the kit has one set of rules, so the three are
       equal)
   * - ``rast_func.sdc``, ``rast_shift.sdc``
     - the constraints of each mode, with the port delays resolved
   * - ``rast.stil``
     - the scan chains (see Scan)

The nine macros stand in the GDS as empty cells (``fakeregfile_128x64``,
``fakeram7_64x256``), because the kit has no layout for them.

Placement, pins and keep-outs
-----------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Count
   * - west
     - ``prim_valid``, ``prim_data[319:0]``, ``prim_ready``
     - M6
     - 322
   * - east
     - ``tile_valid``, ``tile_data[111:0]``, ``tile_ready``
     - M4
     - 114
   * - south
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, APB, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - 118
   * - every edge
     - ``VDD``, ``VSS``
     - M9
     - 19 shapes each

The west pins face primitive assembly and the east pins the quad
dispatcher, which sits farther away, so ``tile_*`` are budgeted for 10 fF
of load against 4 fF elsewhere. Signals use M2 to M7 inside the block, and
the abstract blocks M1 to M9 over the whole outline, so no chip route may
cross it. The block's own cells stay 2.16 um inside its outline. We ask for
a placement halo of 2.16 um around the macro as well, so that the chip's
cells leave room for its own taps and for the pin access on M4 to M6, and
for a routing channel along the west edge wide enough for the 322-bit
primitive bus.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps: 1.6 um wide, at a 10.8 um
pitch for each rail, running north to south over the whole block above an
M8 mesh of the same pitch. The chip grid connects on M9, on top of these
straps, and should match their pitch. Sign-off fed the block over all 19
shapes of each rail, with ideal supplies, and read a static drop of
0.34% (2.35 mV) inside the block (estimate). The chip's own drop adds to it,
so the specification's 2.5% is to be shared between the chip grid and the
block.

The block draws 30.2 mW at TT with the activity of the sustained workload,
23.8 mW of it in the nine macros (estimate: the macros' power is what their
Liberty and the specification state, 2 mW for each 128x64 and 4 mW for each
64x256 macro, beside their internal power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Mean arrival at the registers (sign-off, SS / TT / FF)
     - Largest insertion, every sink (SS / FF)
     - Skew, every sink (SS / FF)
   * - ``clk``
     - 1.0 ns in func, 10 ns in shift
     - 253 / 186 / 148 ps
     - 274 / 160 ps
     - 63 / 40 ps
   * - ``apb_clk``
     - 10 ns
     - 88 / 65 / 51 ps
     - 93 / 54 ps
     - 3 / 3 ps

The chip balances its own registers on ``clk`` to the mean arrival, which is
the reference of every port budget. The insertion delay stays under the
specification's 350 ps, to which the neighbouring shader blocks are balanced.
Sign-off read a skew of 29 ps over the registers and 14 ps at the port
registers. The largest insertion and the skew over every sink include the
macro clock pins (own check, ``make check-clocks``).

The block gates its own clocks: 80 clock gates, each with its test enable on
``scan_en``, so that every clock passes in shift. Their enables come from
registers inside the block, except the output queue's skid gate, whose
enable follows ``tile_ready`` through three cells. That is why ``tile_ready``
is budgeted like a data input. The worst enable keeps +187.7 ps of setup at
SS (``tile_ready`` to that gate, the gate's clock at 158 ps), and the gates'
enables from the registered back-pressure keep +354.4 ps (run r07, on the
layout of r09).

Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers, as the
specification gives them: 450 ps outside the block on ``prim_*``, 500 ps on
``tile_*``, 4 ns on APB, and 40% of the clock's period on the scan ports.
The timing models state them as arcs from the clock pin, with the block's
clock tree included. The worst arc of each port group (ps, r12):

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - SS
     - FF
   * - ``prim_valid``, ``prim_data``
     - setup / hold
     - 9.7 / 179.4
     - -6.7 / 112.5
   * - ``prim_ready``
     - clock to output, late / early
     - 421.4 / 356.2
     - 236.4 / 204.2
   * - ``tile_valid``, ``tile_data``
     - clock to output, late / early
     - 428.3 / 318.7
     - 236.7 / 185.1
   * - ``tile_ready``
     - setup / hold
     - 12.8 / 164.4
     - -1.0 / 105.0
   * - APB inputs
     - setup / hold
     - 740.6 / 28.7
     - 393.0 / 23.1
   * - APB outputs
     - clock to output, late / early
     - 239.7 / 181.2
     - 127.1 / 100.9
   * - ``scan_in``
     - setup / hold
     - 13.1 / 174.7
     - 0.1 / 108.8
   * - ``scan_out``
     - clock to output, late / early
     - 551.2 / 185.1
     - 309.4 / 101.2

The setup and hold arcs hold the block's derates (5% on cells and nets,
10% on the macros). The clock-to-output arcs are written without them, so
the chip's own derate applies there. No arc holds clock uncertainty. The
arcs count from the clock pins, so the chip must time the models with
propagated clocks; with ideal clocks the timer takes the block's insertion
delay off every arc. The models are written from the ``func`` constraints
without driving cells, one corner a session, so the chip's own drivers
count once and the fast model keeps the fast clock-to-output delays.

The block closed with +39.1 ps of setup at SS and +7.5 ps of hold at FF
(estimates on the SRAM paths). Flat timing at the chip, with the chip's own
clock arrival at ``clk``, can read hold a few picoseconds worse than the
block alone, so the chip's hold check should be run flat or on the FF model
before that margin is counted on.

Resets
------

Both resets are asynchronous at the pins and are asserted and released
through a two-flop synchronizer of their own clock. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``apb_clk`` cycles
     - drops every queued and in-flight primitive and tile, lowers
       ``prim_ready`` and ``tile_valid``, and after release fetches the
       committed configuration from the APB side before ``prim_ready``
       rises
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - sets the APB registers and the committed configuration to their
       reset values and withdraws a commit in flight; the core keeps the
       configuration that it works with
   * - both
     - the longer of the two
     - as both, and the core fetches the reset values after release

Configuration
-------------

Viewport, scissor, guard band and cull mode are written over APB and take
effect with a commit. Software may write and commit while ``rst_n`` is still
low: the commit completes at once, and the core fetches the set after
release. To change the configuration at an exact primitive, software stops
input, waits for STATUS.idle, writes COMMIT, and waits for STATUS.applied.
A commit without that wait takes effect at a primitive boundary that the
ports do not show. The registers are in ``doc/interface.rst``.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en``
high. In shift both clocks run at 100 MHz (``rast_shift.sdc``). Chains 0 to
14 hold the 10,984 ``clk`` registers and chain 15 the 439 ``apb_clk``
registers, since no chain mixes clocks. The scan flops of ASAP7 have only an
inverted output, so each link between two flops inverts the data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Data at ``scan_out`` inverted
   * - 0 to 3
     - ``clk``
     - 733
     - yes
   * - 4 to 14
     - ``clk``
     - 732
     - no
   * - 15
     - ``apb_clk``
     - 439
     - yes

``rast.stil`` describes the chains in the ``ScanStructures`` block of
IEEE 1450 (STIL), written from ``rast.v`` by ``scripts/scan_description.py``.
For each chain it gives ``ScanIn``, ``ScanOut``, ``ScanEnable``,
``ScanMasterClock``, ``ScanLength``, ``ScanInversion`` (1 when the data at
``scan_out[i]`` is the complement of that shifted in) and ``ScanCells``, the
flops in shift order from the scan input by their instance names, with ``!``
before each flop whose data arrives inverted. The chains were walked by clock
leaf after the clock tree, so their order follows the tree, not the RTL.
The timing models carry no arcs on ``scan_en``, because ``func`` holds it
low, so shift timing at the chip uses the netlist with ``rast_shift.sdc``.

Performance
-----------

The sustained workload of the testbench, run by sign-off in r12, measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specification
   * - ``FIGURE latency_cycles``
     - 33
     - 42 or less, unsplit triangle, input handshake to first tile
   * - ``FIGURE cycles_per_tile``
     - 8.000
     - 64 / ``samples_per_cycle``
   * - ``FIGURE samples_per_cycle``
     - 8
     - 8 to 32
   * - ``FIGURE cycles_per_triangle``
     - 3.000
     - 3

A triangle that crosses the near plane or leaves the guard band holds the
splitter for about 25 cycles, in which no new primitive enters, so
split-heavy streams run below the setup rate.

Caveats
-------

- The macros have typical timing views only. Timing through them rests on
  those views with a 10% derate, and their power on the stated figures, so
  these figures are estimates. No timed path from or to a port of ``rast``
  passes through a macro, so no arc of the models rests on them (each
  library comment says so, and a group that did would carry the attribute
  ``typical_only_macro : true``).
- The model writer drops the exceptions given with ``-to`` or ``-through``
  (the bounded crossings between the two clocks and the reset pins), so the
  models may be tighter than the block there. The block's SDC holds them.
- The mode constraints count each port delay from one register near the
  mean clock arrival (``-reference_pin``), so they apply to the netlist with
  its SPEF and not to the models.
- DRC was judged on 216 of the die's 294 windows by nine draws of sign-off's
  deck (r09 and r10); the other 78 were not judged. Markers in the rules that
  stock blocks also break are not judged.
- LVS traces the GDS's metal and vias to every cell pin, supplies too, but
  extracts no devices, since the kit has no LVS deck.

View check
----------

``make views`` fails when the check (``flow/views_check.tcl``) fails. It
holds:

- every signal pin of the abstract on its edge and layer, ``VDD`` and
  ``VSS`` on M9 alone, M1 to M9 blocked, and the abstract's size equal to
  the die of ``6_final.def``;
- ``rast.gds`` and ``rast.v`` equal to the flow's files;
- the same signal pins in the abstract, the netlist and both models;
- each model's port arcs within 5 ps of the block's own timing of the same
  layout, per port group, at SS and FF;
- the chains of ``rast.stil`` equal, cell for cell, to those that the shift
  simulation traced and passed, with the lengths of the walk after the tree.

For the port timing, the block's figures come from the routed database with
the ``func`` constraints (without driving cells) and that corner's SPEF, one
corner a session, and the model's from a top that holds only the model,
timed with the same constraints and propagated clocks. The tolerance covers
the linear interpolation between the load points of the clock-to-output
tables, which errs by at most one eighth of the squared step times the
curvature of delay over load. That bound was 3.83 ps at SS and 2.07 ps at FF
in r12, and the check fails when it reaches 5 ps, which stays under the 8 ps
of hold uncertainty of the block's constraints. The largest difference
between model and block in r12 was 0.85 ps (``scan_out`` at SS). The check
was seen to fail on damaged copies of the views: a ``prim_*`` pin moved to
the east edge, 8 ps added to the timing tables of one input (with the 5 ps
tolerance; 5 ps failed under the earlier 3 ps), two scan cells swapped, the
abstract made narrower, a false count of typical-only groups, a model pin
renamed, a netlist bus narrowed, and a SPEF older than the layout.
