Integration notes
=================

``rast`` is delivered as one flat hard macro. ``make views`` writes the
hand-off views into ``build/views``: the GDS, the abstract LEF (every routing
layer blocked, supply pins on M9), the gate-level netlist, Liberty timing
models at SS and FF, the SPEF and the SDC of each mode. This note is for the
chip team that places it.

The Liberty models are written one corner at a time from the ``func``
constraints without driving cells, so that the chip's own drivers count once.
The model writer left out the exceptions given with ``-to`` or ``-through``
(the bounded crossings between the two clocks), so the models may be tighter
than the block on those paths.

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
high and both clocks at 10 ns. The chains of ``clk`` and ``apb_clk`` are
separate. The scan flops of ASAP7 have only an inverted output, so each chain
inverts the data an odd or even number of times; the chain lengths and the
inversion of each are in the stitch report of the flow.
