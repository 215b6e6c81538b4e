Integration notes
=================

``rast`` is delivered as one flat hard macro. It rasterizes an ordered
triangle stream at SS (0.63 V, 100 C) and emits one coverage mask for each
covered 8x8 tile, in primitive order. It comes in two sizes of the coverage
array with the same function, ports and port order. The 8-sample block is a
macro of 203.526 x 137.160 um (27,915.6 um2) in two speed grades with the
same pins and outline: 1.1 GHz (release 2.1, and release 2.0 before it)
and 1.0 GHz (release 1.2). The 16-sample block walks a tile in half the
cycles on an outline of its own, 206.550 x 139.320 um (28,776.5 um2), with
its own pin positions, in two speed grades with the same pins and outline:
1.1 GHz (release 4.3, and releases 4.2, 4.1 and 4.0 before it) and 1.0 GHz
(release 3.0). The main branch builds releases 4.3 and 2.1, which carry the
mended reset logic (section Resets). Older releases are rebuilt from clean
clones of their commits. This note is for the chip team that places it.

These notes cover revision 1 of the block, which adds a drain request, a
drained status and a revision number to revision 0, so that the SoC's clock
controller can stop ``clk`` without losing a primitive. Release 1.1 made
revision 1 as a functional ECO on the routed layout of release 1.0. Release
1.2 lays the same revision 1 RTL out anew with the release flow. It has the
function of release 1.1 and the same abstract (ports, pins, outline and the
set of timing arcs in the models, ``scan_en`` arcs included) on a new
layout. Only the figures of the arcs follow the new layout, so a chip that
integrates release 1.1 takes release 1.2 without a change to its floorplan
or constraints. Every fact of release 1.0 below still holds for releases 1.1
and 1.2 unless the text says otherwise.

Figures are those of the release 1.0 run r12 unless another run is named.
The layout of r12 is byte for byte that of r09 (the same final DEF). Figures
of release 1.1 are those of run r15, a clean checkout of commit 7512395,
from the ECO's sign-off configuration, our own checks of the ECO's layout
and ``make views``. Release 1.1 is not signed off: its sign-off leaves two
of the ECO's own size goals and one proof open (see the release history in
the documentation and the pending list of commit 49de671), and every own check passed. Figures of
release 1.2 are those of run r18, a clean checkout of commit babfee9, and
are gathered in the section on release 1.2. Figures of release 2.0, the
1.1 GHz grade, are those of run r22, a clean checkout of commit b47b6c0,
and are gathered in the section on speed grades. Figures of release 3.0,
the 16-sample block, are those of run r31, a clean checkout of commit
bb08ea0, and are gathered in the section on release 3.0. Figures of
release 4.0, the 16-sample block at 1.1 GHz, are those of run r35, a clean
checkout of commit 1e521f1, and are gathered in the section on release 4.0.
Figures of release 4.1, the same grade with spare cells, are those of the
closure run r39 and are gathered in the section on release 4.1. Figures of
releases 4.3 and 2.1 are those of run r44, a clean checkout of their
release commit, and are gathered in their own section at the end.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Revision (INFO bits 15:8)
     - Layout
     - Differences from the release before
   * - 1.0
     - 0
     - r12, commit 4955444
     - first release
   * - 1.1
     - 1
     - the ECO on the routed database of release 1.0, before fill, commit
       49de671
     - CONTROL.drain, STATUS.drained, INFO.revision, ``prim_ready`` held low
       while a drain request stands, and ``scan_en`` arcs in the timing
       models
   * - 1.2
     - 1
     - revision 1 laid out from its RTL by the release flow, r18, commit
       babfee9
     - none at the ports, pins, outline or registers; a new placement and
       routing inside the outline
   * - 2.0
     - 1
     - revision 1 closed at 1.1 GHz (``clk`` at 0.909 ns), r22,
       commit b47b6c0
     - none at the ports, pins, outline or registers; the 1.1 GHz grade,
       with a new placement and routing inside the outline
   * - 3.0
     - 1
     - revision 1 with 16 samples a cycle at 1.0 GHz (level ``rast16``),
       r31, commit bb08ea0
     - a tile every 4 cycles in place of 8 and INFO's samples per cycle
       reading 16; the same ports, port order, registers and functions on
       an outline of its own, 3.024 um wider and 2.160 um taller, with its
       own pin positions
   * - 4.0
     - 1
     - revision 1 with 16 samples a cycle at 1.1 GHz (level ``rast16``,
       ``clk`` at 0.909 ns), r35, commit 1e521f1
     - none at the ports, pins, outline, macro places or registers against
       release 3.0; the 1.1 GHz grade of the 16-sample block, with a new
       placement and routing inside the outline
   * - 4.1
     - 1
     - release 4.0 laid out again with 40 spare groups (level ``rast16``,
       ``clk`` at 0.909 ns), closure run r39, release commit 6db590c (r40)
     - none at the ports, pins, outline, macro places, power grid or
       registers against release 4.0; spare cells for metal-only changes,
       with a new placement and routing inside the outline
   * - 4.2
     - 2
     - revision 2 made on release 4.1's routed database in metal only
       (level ``rast16``, ``clk`` at 0.909 ns), with 11 spare gates, metal
       run r41, release commit 5a4f3a4 (r42)
     - a write to COMMIT into a drained block ends with ``apb_pslverr``
       and changes nothing, where release 4.1 held the bus; INFO reads
       0x0000_0210; cells, places, pins, outline, clock tree and the layers
       above M5 are release 4.1's
   * - 2.1
     - 1
     - release 2.0's RTL with the mended reset logic, laid out anew
       (``clk`` at 0.909 ns), r43, release commit 56de142 (r44)
     - the refresh after a core reset is no longer lost when an APB reset
       meets it; ``prim_ready``, ``tile_valid`` and ``apb_pready`` are low
       one edge earlier after a reset pin falls; the same ports, pins,
       outline and registers, with a new placement and routing
   * - 4.3
     - 2
     - release 4.2's RTL with the mended reset logic, laid out anew with 40
       spare groups (level ``rast16``, ``clk`` at 0.909 ns), r43, release
       commit 56de142 (r44)
     - the reset changes of release 2.1; the function of release 4.2 on
       release 4.1's ports, pins, outline and macro places, with a new
       placement, new spare places and routing

With ``drain`` left at 0, revision 1 behaves at the ports as revision 0. Only
the new register bits read differently, and an access to 0x02C, which ended
with ``apb_pslverr`` in revision 0, is now a register access.

Speed grades
------------

Release 2.0 and release 1.2 are the same revision 1 at two clock periods.
The function, the registers, the ports, pin shapes, pin order and outline,
the macros, the power grid, the clock structure and the 16 scan chains are
the same, and our abstract check against release 1.0's table passed on
both, so a chip can exchange one grade for the other without a change to its
floorplan. Only the period of ``clk`` in ``func`` and the figures of the
views differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 1.1 GHz (r22)
     - Release 1.2, 1.0 GHz (r18)
   * - commit
     - b47b6c0
     - babfee9
   * - ``clk`` period in ``func``
     - 0.909 ns
     - 1.0 ns
   * - setup at SS / hold at FF, sign-off
     - +26.3 / +3.9 ps
     - +25.3 / +3.8 ps
   * - latency of an unsplit triangle, 33 cycles
     - 30.0 ns
     - 33.0 ns
   * - tile rate, 8 cycles a tile
     - 7.27 ns
     - 8.0 ns
   * - ``clk`` insertion / skew at SS, every sink
     - 271 / 62 ps
     - 275 / 60 ps
   * - ``clk`` latency / skew as sign-off reads them
     - 244 / 38 ps
     - 254 / 28 ps
   * - power at TT, workload activity (estimate)
     - 31.45 mW, 24.0 mW in the macros
     - 30.17 mW, 23.8 mW in the macros
   * - leakage at TT (estimate)
     - 1.281 mW
     - 1.267 mW
   * - static IR drop (estimate)
     - 0.35%, 2.47 mV
     - 0.34%, 2.36 mV
   * - SLVT cells
     - 7.0%
     - 6.05%

The port budgets outside the block are the same absolute figures in both
grades: 450 ps on ``prim_*``, 500 ps on ``tile_*`` and 4 ns on APB, counted
from the mean clock arrival at the registers. At 1.1 GHz the block keeps
91 ps less for its own logic behind them, so the chip's side of each port
stays as it is. The scan ports keep 40% of the period outside, 363.6 ps at
0.909 ns. The worst model arc of each port group in ``func``, in ps, as the
view check of ``make views`` prints them:

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - Release 2.0, SS
     - Release 2.0, FF
     - Release 1.2, SS
     - Release 1.2, FF
   * - ``prim_valid``, ``prim_data``
     - setup / hold
     - 19.8 / 179.3
     - -2.6 / 114.3
     - 11.9 / 195.3
     - -7.6 / 122.0
   * - ``prim_ready``
     - clock to output, late / early
     - 515.8 / 437.5
     - 286.8 / 248.8
     - 554.0 / 480.0
     - 310.4 / 268.5
   * - ``tile_valid``, ``tile_data``
     - clock to output, late / early
     - 485.7 / 317.0
     - 267.4 / 183.6
     - 478.3 / 325.4
     - 265.0 / 189.2
   * - ``tile_ready``
     - setup / hold
     - -1.7 / 158.7
     - -8.2 / 101.2
     - 4.6 / 179.0
     - -8.0 / 112.8
   * - APB inputs
     - setup / hold
     - 591.2 / 26.6
     - 310.4 / 22.2
     - 546.6 / 27.4
     - 288.0 / 21.7
   * - APB outputs
     - clock to output, late / early
     - 254.6 / 191.0
     - 134.5 / 106.8
     - 230.9 / 179.7
     - 122.2 / 99.3
   * - ``scan_in``
     - setup / hold
     - 42.0 / 174.6
     - 16.7 / 110.0
     - 31.7 / 174.5
     - 12.6 / 109.5
   * - ``scan_out``
     - clock to output, late / early
     - 588.3 / 204.8
     - 320.4 / 112.4
     - 633.9 / 187.1
     - 348.9 / 102.4

The release 2.0 columns are those of r22 and the release 1.2 columns those
of r19. Each release's views are built from its own commit (see Hand-off
views).

Release 1.2
-----------

Release 1.2 has the function and the abstract of release 1.1 on a new
layout. Our abstract check compares every port's name, direction, use,
shapes and placement, the pin order and the outline with a table written
from release 1.0's final layout, and it passed in r18. The placement inside
the outline, the clock tree and the scan chains are new, so every timing
figure of the views moves a little. The layout carries fewer hold buffers
and SLVT cells than release 1.1 (986 and 6.05% against 3,559 and 8.2%).

.. list-table::
   :header-rows: 1

   * - Figure (r18)
     - Release 1.2
     - Release 1.1 (r15)
   * - setup at SS / hold at FF, sign-off
     - +25.3 / +3.8 ps
     - +39.1 / +7.5 ps
   * - ``clk`` insertion / skew at SS, every sink
     - 275 / 60 ps
     - 274 / 63 ps
   * - ``clk`` latency / skew as sign-off reads them
     - 254 / 28 ps
     - 254 / 29 ps
   * - ``apb_clk`` insertion / skew at SS
     - 91 / 2 ps
     - 
   * - power at TT, workload activity (estimate)
     - 30.17 mW, 23.8 mW in the macros
     - 30.20 mW
   * - static IR drop (estimate)
     - 0.34%, 2.36 mV
     - 0.34%, 2.35 mV
   * - scan chains
     - 15 on ``clk`` of 732 or 733 flops, 1 on ``apb_clk`` of 443
     - the same lengths

The hold margin inside the block is smaller than in release 1.1, because the
padding that release 1.0 put on paths that met hold without it is gone. A
chip whose own hold at the block's pins reads a few picoseconds worse than
the block alone should time the block flat with its SPEF, as the section on
timing budgets describes.

Hand-off views
--------------

``make views`` writes the views of the release into ``build/views`` from the
flow's final database and then checks them against it (see View check). The
SPEF comes from sign-off's extraction of that layout under
``signoff/rast.toml``, and the scan description from the final netlist,
whose chain lengths are those of the walk after the clock tree. From a clean
checkout, ``make signoff`` followed by ``make views`` rebuilds them.

Integration rebuilds each release's views from a clean checkout of its own
commit with the same two commands:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Views
   * - 1.0
     - 4955444
     - as delivered, without the ``scan_en`` arcs
   * - 1.1
     - 49de671
     - from the ECO's final database; ``make views-1.0`` there builds the
       views of the release 1.0 layout with the ``scan_en`` arcs
   * - 1.2
     - babfee9
     - from the flow's final database, with the ``scan_en`` arcs; built by
       ``make views`` alone from a clean checkout and checked in r19
   * - 2.0
     - b47b6c0, rebuilt from the main branch at release 4.0's commit
       (1e521f1) or later (see the release history)
     - from the flow's final database at 0.909 ns, with the ``scan_en``
       arcs; built from a clean checkout and checked in r22
   * - 3.0
     - bb08ea0
     - ``make LEVEL=rast16 signoff`` then ``make LEVEL=rast16 views``, into
       ``build/rast16/views``: from the derivative's final database at
       1.0 ns, with the ``scan_en`` arcs; built from a clean checkout and
       checked in r31; only from a clean clone of bb08ea0
   * - 4.0
     - 1e521f1
     - ``make LEVEL=rast16 signoff`` then ``make LEVEL=rast16 views``, into
       ``build/rast16/views``: from the final database at 0.909 ns, with the
       ``scan_en`` arcs; built from a clean checkout and checked in r35

The views of the release 1.0 layout that commit 49de671 builds carry the
``scan_en`` arcs that the views delivered with release 1.0 lacked. Their port
arcs equal those of models written the old way, and only the minimum period
of ``clk`` at SS differs (964.3 ps against 967.7 ps, see Caveats).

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
     - timing models at SS (0.63 V, 100 C) and FF, with the ``scan_en`` arcs
       (see Scan enable timing)
   * - ``rast_ss.spef``, ``rast_tt.spef``, ``rast_ff.spef``
     - sign-off's own extraction of the layout, one file for each corner
       that sign-off times (the kit has one set of rules, so the three are
       equal)
   * - ``rast_func.sdc``, ``rast_shift.sdc``
     - the constraints of each mode, with the port delays resolved
   * - ``rast.stil``
     - the scan chains (see Scan)

Release 3.0's views carry the same file names: its LEF macro and Liberty
cell are named ``rast`` like those of the 8-sample releases, since a chip
holds one rasterizer. A view belongs to the release whose build folder it
came from (``build/views`` for ``rast``, ``build/rast16/views`` for release
3.0); the abstract's size (206.550 x 139.320 um for release 3.0) and the
samples per cycle in INFO tell them apart.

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
primitive bus. The ECO places its cells in free sites inside the outline and
keeps every pin, so none of this changes in release 1.1.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps: 1.6 um wide, at a 10.8 um
pitch for each rail, running north to south over the whole block above an
M8 mesh of the same pitch. The chip grid connects on M9, on top of these
straps, and should match their pitch. Sign-off fed the block over all 19
shapes of each rail, with ideal supplies, and read a static drop of
0.34% (2.35 mV) inside the block in release 1.0 (estimate), and again
0.34% (2.35 mV) in release 1.1 (r15, estimate). The chip's own drop adds
to it, so the specification's 2.5% is to be shared between the chip grid and the
block.

The block draws 30.2 mW at TT with the activity of the sustained workload,
23.8 mW of it in the nine macros (release 1.0, estimate: the macros' power
is what their Liberty and the specification state, 2 mW for each 128x64 and
4 mW for each 64x256 macro, beside their internal power). Release 1.1 draws
30.2 mW at TT, 23.8 mW of it in the macros (r15, estimate on the same
grounds).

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
     - 0.909 ns in func (1.0 ns in releases 1.0 to 1.2), 10 ns in shift
     - 253 / 186 / 148 ps
     - 274 / 160 ps
     - 63 / 40 ps
   * - ``apb_clk``
     - 10 ns
     - 88 / 65 / 51 ps
     - 93 / 54 ps
     - 3 / 3 ps

These are the figures of release 1.0. In release 1.1 (r15) the mean
arrival comes from the sign-off report and the insertion and skew from
``make check-clocks`` on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Pin
     - Mean arrival at the registers (sign-off, SS / TT / FF)
     - Largest insertion, every sink (SS / FF)
     - Skew, every sink (SS / FF)
   * - ``clk``
     - 253.6 / 186.0 / 147.8 ps
     - 274.1 / 160.5 ps
     - 63.2 / 40.1 ps
   * - ``apb_clk``
     - 88.6 / 64.8 / 51.4 ps
     - 94.5 / 55.1 ps
     - 4.6 / 4.2 ps

The ECO builds no new tree. Each of its seven flops hangs on an existing leaf
of its own clock that no clock gate drives.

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
clock tree included. The worst arc of each port group, in ps, is the model
figure that the view check prints for the group (the largest setup, hold and
late figure, and the smallest early one):

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - Release 1.1, SS
     - Release 1.1, FF
     - Release 1.0, SS
     - Release 1.0, FF
   * - ``prim_valid``, ``prim_data``
     - setup / hold
     - 9.7 / 179.4
     - -6.7 / 112.5
     - 9.7 / 179.4
     - -6.7 / 112.5
   * - ``prim_ready``
     - clock to output, late / early
     - 426.1 / 360.1
     - 239.1 / 206.2
     - 421.4 / 356.2
     - 236.4 / 204.2
   * - ``tile_valid``, ``tile_data``
     - clock to output, late / early
     - 428.3 / 318.8
     - 236.7 / 185.1
     - 428.3 / 318.7
     - 236.7 / 185.1
   * - ``tile_ready``
     - setup / hold
     - 12.9 / 164.5
     - -0.9 / 105.0
     - 12.8 / 164.4
     - -1.0 / 105.0
   * - APB inputs
     - setup / hold
     - 769.5 / 27.8
     - 406.7 / 22.7
     - 740.6 / 28.7
     - 393.0 / 23.1
   * - APB outputs
     - clock to output, late / early
     - 244.6 / 181.1
     - 129.8 / 100.9
     - 239.7 / 181.2
     - 127.1 / 100.9
   * - ``scan_in``
     - setup / hold
     - 13.4 / 174.6
     - 0.3 / 108.8
     - 13.1 / 174.7
     - 0.1 / 108.8
   * - ``scan_out``
     - clock to output, late / early
     - 551.5 / 185.1
     - 309.4 / 101.2
     - 551.2 / 185.1
     - 309.4 / 101.2

The release 1.1 columns take the lines ``views: ss func`` and
``views: ff func`` of the view check of ``make views``. The ``scan_en`` arcs
are in Scan enable timing.

The setup and hold arcs hold the block's derates (5% on cells and nets,
10% on the macros). The clock-to-output arcs are written without them, so
the chip's own derate applies there. No arc holds clock uncertainty. The
arcs count from the clock pins, so the chip must time the models with
propagated clocks; with ideal clocks the timer takes the block's insertion
delay off every arc. The models are written from the ``func`` constraints
without driving cells, one corner a session, so the chip's own drivers
count once and the fast model keeps the fast clock-to-output delays.

Release 1.0 closed with +39.1 ps of setup at SS and +7.5 ps of hold at FF
(estimates on the SRAM paths), release 1.1 with the same figures in r15
(+39.1 ps and +7.5 ps), and release 1.2 with +25.3 ps and +3.8 ps in r18.
Flat timing at the chip, with the chip's own
clock arrival at ``clk``, can read hold a few picoseconds worse than the
block alone, so the chip's hold check should be run flat or on the FF model
before that margin is counted on.

Drain and clock stop
--------------------

Revision 1 lets software stop the block's input and learn when the block
holds no more work, so that ``clk`` can be stopped. The registers are in the
interface document (section Registers), and the handshake with its lags in
the specification (section Drain handshake).

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bit
     - Field
     - Reset
     - Meaning
   * - 0x02C
     - CONTROL
     - 0
     - ``drain``
     - 0, by ``apb_rst_n`` only
     - drain request, read and write; not part of the committed set, and
       acts without a commit
   * - 0x024
     - STATUS
     - 3
     - ``drained``
     - 0
     - read only; 1 while ``drain`` is set, no commit is in flight, and the
       core has seen the request and holds no primitive, subtriangle, setup
       record or tile
   * - 0x028
     - INFO
     - 15:8
     - ``revision``
     - 1
     - read only; release 1.0 reads 0 here

While the request stands, the block holds ``prim_ready`` low, so primitive
assembly cannot hand over a primitive. A handshake that was already under way
when the request reached the core is completed, and that primitive is
rasterized and drained like any other. STATUS.drained never shows a 1 left
over from an earlier request.

To stop ``clk``:

1. Write CONTROL.drain = 1.
2. Read STATUS until ``drained`` reads 1.
3. Stop ``clk``.

To start it again:

1. Start ``clk``.
2. Write CONTROL.drain = 0. ``prim_ready`` rises within a few core cycles.
3. Read STATUS until ``drained`` reads 0, which it does from the next
   access, before ``drain`` is set again.

``clk`` must run during a commit (from the COMMIT write until STATUS.applied
reads 1), while the core reset is released (until STATUS.applied reads 1),
for four ``clk`` cycles after CONTROL.drain is set, and for four ``clk``
cycles after ``drain`` is cleared, by a CONTROL write or by ``apb_rst_n``,
before it is set again. While ``clk`` is stopped, software may read every
register, write the write registers and write CONTROL.drain = 0, but must not
write COMMIT, or CONTROL.drain = 1.

The chip's clock controller stops ``clk`` by itself once the block reports
drained, so a driver cannot always keep that rule for COMMIT. In revision 1
(releases 2.0 and 4.1) a COMMIT write into a stopped block holds
``apb_pready`` low, and with it the bus and the CPU that issued the access,
until ``apb_rst_n``. An APB reset while ``clk`` is stopped clears ``drain``
but leaves the block drained, so a COMMIT after it hangs the same way.
Revision 2 (release 4.2) answers every write to COMMIT into a drained block
with an error instead, in two ``apb_clk`` cycles, and changes nothing:

- The block counts as drained while the APB side's synchronized drained bit
  reads 1. That bit has no reset and follows the core only while ``clk``
  runs, so it stays 1 through a clock stop, an APB reset, a CONTROL write of
  0 and both resets. It falls after ``clk`` has run with ``drain`` at 0, by
  the second ``apb_clk`` edge after the CONTROL write at the planned clocks.
- The error reaches the driver as ``apb_pslverr`` on the write. Many chips
  report an APB error to the CPU as an asynchronous abort (a bus fault), so
  the driver's fault handler must expect it at this address.
- The owner of ``clk`` and ``drain`` retries the commit after the restart:
  start ``clk``, write CONTROL.drain = 0, read STATUS, and write COMMIT
  again. Where the exact first primitive matters, hold the primitive source
  upstream and read STATUS.idle before the commit.
- To change the set of a block that is about to drain, commit first and
  drain after. The commit waits for the core, so every later primitive uses
  the new set.

The interface document (section Revision 2) lists the revision 1 sequences
that revision 2 withdraws, each with its replacement. A commit before the
block has drained, or while the core is in reset, is revision 1's. At the planned clocks, a request into an empty block reads drained
from the STATUS read whose setup phase ends at the third ``apb_clk`` edge
after the write.

Software tells the revisions apart by INFO bits 15:8. At 8 samples per cycle
INFO reads 0x0000_0108 in release 1.1 and 0x0000_0008 in release 1.0. At 16
samples per cycle it reads 0x0000_0110 in releases 3.0 to 4.1 and
0x0000_0210 in releases 4.2 and 4.3. Releases 2.1 and 4.3 read as releases
2.0 and 4.2 do, since their reset repair adds no register. Driver
code that must run on both should test the revision before it touches
CONTROL, because release 1.0 answers an access to 0x02C with
``apb_pslverr``.

Resets
------

Both resets are asynchronous at the pins and are asserted and released
through a two-flop synchronizer of their own clock. No port accepts a
transfer while the logic behind it is in reset. In releases 2.1 and 4.3
``prim_ready``, ``tile_valid`` and ``apb_pready`` are low from the second
edge of their own clock after the pin falls. In older releases they fell one
edge later, so a primitive or a tile could change hands at the edge that
reset the queues. The minimum lengths of release 1.0 hold in every release.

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
       rises; keeps ``drain``, so ``prim_ready`` stays low after the fetch
       while the request stands
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - sets the APB registers and the committed configuration to their
       reset values and withdraws a commit in flight; the core keeps the
       configuration that it works with; clears ``drain``, so the core lets
       primitives in again once ``clk`` runs
   * - both
     - the longer of the two
     - as both, and the core fetches the reset values once both have ended,
       released in either order

STATUS.drained reads 0 in the first access after either reset. The first
access after ``apb_rst_n`` may begin its setup phase at the second
``apb_clk`` edge after the pin rises, not earlier.

In releases 2.1 and 4.3 the refresh after a core reset stays pending until
its handshake ends. In releases 2.0 and 4.2 a core reset released inside an
APB reset, or an APB reset during that refresh, left the core without a set,
and ``prim_ready`` low, until software wrote COMMIT. A driver for those
releases that resets the APB side around a core reset should write COMMIT
after both resets.

Configuration
-------------

Viewport, scissor, guard band and cull mode are written over APB and take
effect with a commit. Software may write and commit while ``rst_n`` is still
low: the commit completes at once, and the core fetches the set after
release. To change the configuration at an exact primitive, software stops
input, waits for STATUS.idle, writes COMMIT, and waits for STATUS.applied.
A commit without that wait takes effect at a primitive boundary that the
ports do not show. A commit may meet a drain request in either order, and
``clk`` must run through it. The registers are in the interface document
(section Registers).

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en``
high. In shift both clocks run at 100 MHz (``rast_shift.sdc``). Chains 0 to
14 hold the ``clk`` registers and chain 15 the ``apb_clk`` registers, since
no chain mixes clocks. The scan flops of ASAP7 have only an inverted output,
so each link between two flops inverts the data.

In release 1.0 the chains hold 10,984 ``clk`` registers and 439 ``apb_clk``
registers. The ECO stitches its three new ``clk`` flops and four new
``apb_clk`` flops into the chains of their own clock, each between two
neighbours, so that the lengths within a clock still differ by at most one
flop.

.. list-table::
   :header-rows: 1

   * - Chains, release 1.0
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

In release 1.1 the scan shift simulation that ``make views`` runs in r15
traced the chains below with no mismatch, and ``rast.stil`` gives their
inversion. The view check of r15, run again at commit 88c8d11, compared
``rast.stil`` with them and with the ECO's stitch record (see View check).

.. list-table::
   :header-rows: 1

   * - Chains, release 1.1
     - Clock
     - Flops each
     - Data at ``scan_out`` inverted
   * - 0 to 6
     - ``clk``
     - 733
     - yes
   * - 7 to 14
     - ``clk``
     - 732
     - no
   * - 15
     - ``apb_clk``
     - 443
     - yes

``rast.stil`` describes the chains in the ``ScanStructures`` block of
IEEE 1450 (STIL), written from ``rast.v`` by ``scripts/scan_description.py``.
For each chain it gives ``ScanIn``, ``ScanOut``, ``ScanEnable``,
``ScanMasterClock``, ``ScanLength``, ``ScanInversion`` (1 when the data at
``scan_out[i]`` is the complement of that shifted in) and ``ScanCells``, the
flops in shift order from the scan input by their instance names, with ``!``
before each flop whose data arrives inverted. The chains were walked by clock
leaf after the clock tree, so their order follows the tree, not the RTL.

Scan enable timing
------------------

``scan_en`` changes only in test, when it falls after the last shift cycle
and rises again after the capture cycle, with both clocks at the shift
mode's 10 ns. The timing models therefore carry setup and hold arcs from
``scan_en`` to ``clk`` and to ``apb_clk``, which the chip times in its test
mode. The block's constraints hold ``scan_en`` by case analysis in both
modes (0 in ``func``, 1 in ``shift``), and ``constraints/`` stays as
released, so the session that writes the models lifts that case analysis
itself. ``scan_en`` drives only test enables, so the port arcs stay as they
were.

In ``func``, ``scan_en`` is static at 0. The models keep the arcs, and the
chip's functional constraints hold ``scan_en`` at 0 by case analysis, as the
block's own do, which leaves the arcs untimed. The view check confirms that
with the ``func`` constraints neither the block nor the model times
``scan_en``.

The block's own figures are timed on the routed database with the ``shift``
constraints and the case analysis lifted. The constraints give ``scan_en`` an
input delay against ``clk`` alone, so for the measurement it is set against
each clock in turn, and every path then starts and ends on one clock. Each
arc covers every scan flop's ``SE`` pin and every clock gate's test enable.
In release 1.0 that is 11,503 pins (11,423 flops and 80 gates), and the view
check counts them in every run.

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - Release 1.1, SS
     - Release 1.1, FF
     - Release 1.0 database, SS
     - Release 1.0 database, FF
   * - ``scan_en`` setup to ``clk``
     - 194.0
     - 121.0
     - 193.7
     - 120.5
   * - ``scan_en`` hold to ``clk``
     - 192.4
     - 107.7
     - 192.4
     - 107.7
   * - ``scan_en`` setup to ``apb_clk``
     - 119.5
     - 72.0
     - 119.5
     - 72.0
   * - ``scan_en`` hold to ``apb_clk``
     - 36.3
     - 19.2
     - 36.4
     - 19.2

The release 1.1 columns take the lines ``views: ss shift`` and
``views: ff shift`` of the view check of ``make views``. The release 1.0
figures are those of ``make views-1.0`` at commit 49de671, where the models
lie within 0.005 ps of the block's own figures. At 10 ns a window of under 400 ps
around each clock edge leaves the chip's test controller ample room.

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

The ECO leaves the data path as it was, and with ``drain`` at 0 the block
behaves as release 1.0. The workload run of the ECO's sign-off in r15
gives the same figures::

    FIGURE samples_per_cycle 8
    FIGURE latency_cycles 33
    FIGURE cycles_per_tile 8.000
    FIGURE cycles_per_triangle 3.000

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
- Sign-off times ``scan_en`` in neither mode, because both constraint sets
  hold it by case analysis. Its arcs rest on the views' own sessions. On the
  layout of release 1.0, a session of sign-off's timer (OpenSTA), with the
  constraints' case analysis and input delay on ``scan_en`` left out, read
  the same four arcs within 0.1 ps at SS and FF.
- The view check takes the block's figures and the models from the same
  timer, the layout tool's, so a fault common to both would pass it. With a
  case analysis in force that timer takes a slower state-dependent arc of a
  full adder than sign-off's timer does, which on one path of release 1.0
  (``u_edge_setup.area_rows[241]`` to ``u_edge_setup.area_zero``) gave an
  arrival 28 ps later at SS. That path set the minimum period of ``clk`` in
  the delivered SS model of release 1.0 (967.7 ps). With ``scan_en``'s case
  analysis lifted the two timers agree on it within 0.6 ps, and the SS model
  reads 964.3 ps. No port arc changes.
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
- setup and hold arcs from ``scan_en`` against ``clk`` and ``apb_clk`` in
  both models;
- each model's port arcs within 5 ps of the block's own timing of the same
  layout, per port group, at SS and FF, with the ``func`` constraints;
- ``scan_en`` untimed in both the block and the models with the ``func``
  constraints, and its arcs at each clock within 5 ps of the block's own
  with the ``shift`` constraints and the case analysis lifted;
- the ``scan_en`` arcs of the block reaching every ``SE`` pin of the
  layout, for setup and for hold;
- the chains of ``rast.stil`` equal, cell for cell, to those that the shift
  simulation traced and passed, with the lengths of the stitch record (the
  walk after the tree in releases 1.0 and 1.2, the ECO's record in release
  1.1).

For the port timing, the block's figures come from the routed database with
the mode's constraints (without driving cells) and that corner's SPEF, one
corner a session, and the model's from a top that holds only the model,
timed with the same constraints and propagated clocks. The tolerance covers
the linear interpolation between the load points of the clock-to-output
tables, which errs by at most one eighth of the squared step times the
curvature of delay over load. That bound was 3.83 ps at SS and 2.07 ps at FF
in r12, and the check fails when it reaches 5 ps, which stays under the 8 ps
of hold uncertainty of the block's constraints. The largest difference
between model and block in r12 was 0.85 ps (``scan_out`` at SS), and in
r15 it was again 0.85 ps (``scan_out[9]`` at SS).

In r15 the first ``make views`` of release 1.1 failed, because the check
looked for the ECO's chain record under a name that the ECO does not write::

    views: missing build/eco/flow/logs/asap7/rast/eco/chains.log

Commit 88c8d11 points the check at the chain lengths that the ECO's stitch
step prints, and ``make views`` in the same clone then passed
(``views: 16 scan chains described``, ``views: PASS``), so the chains of
release 1.1's ``rast.stil`` were compared with the stitch record and the
shift simulation.

The check was seen to fail on damaged copies of the views: a ``prim_*`` pin
moved to the east edge, 8 ps added to the timing tables of one input (with
the 5 ps tolerance; 5 ps failed under the earlier 3 ps), two scan cells
swapped, the abstract made narrower, a false count of typical-only groups, a
model pin renamed, a netlist bus narrowed, and a SPEF older than the layout.
On the views of the release 1.0 layout it was also seen to fail on models
with the four ``scan_en`` timing groups removed, on a ``scan_en`` hold
figure of the FF model raised by 8 ps, on a ``scan_en`` setup figure given
to the FF model in ``func``, and on a count of reached test enables one
short.

Release 3.0: the 16-sample derivative
-------------------------------------

Release 3.0 is revision 1 built with ``SAMPLES_PER_CYCLE`` = 16 (the level
``rast16``): sixteen coverage lanes and four broadcast copies of the edge
coefficients, so that a fully covered 8x8 tile leaves in 4 cycles in place
of 8. Every other function, port, register and mode is that of release 2.0,
and INFO reads 16 samples per cycle, revision 1, so software can tell the
two apart. It is closed at 1.0 GHz at SS on an outline of its own. Its
figures are those of run r31, a clean checkout of commit bb08ea0, whose
final DEF equals that of the closure run r29 byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0, 16 samples (r31)
     - Release 2.0, 8 samples (r22)
   * - commit
     - bb08ea0
     - b47b6c0
   * - samples per cycle (INFO bits 7:0)
     - 16
     - 8
   * - ``clk`` period in ``func``
     - 1.0 ns
     - 0.909 ns
   * - outline (die)
     - 206.550 x 139.320 um, 28,776.5 um2
     - 203.526 x 137.160 um, 27,915.6 um2
   * - ports
     - 556, the same names, directions, sides and order
     - 556
   * - setup at SS / hold at FF, sign-off
     - +25.8 / +5.9 ps
     - +26.3 / +3.9 ps
   * - latency of an unsplit triangle
     - 29 cycles, 29.0 ns
     - 33 cycles, 30.0 ns
   * - tile rate, fully covered tile
     - 4 cycles, 4.0 ns
     - 8 cycles, 7.27 ns
   * - setup rate, 3 cycles a triangle
     - 3.0 ns
     - 2.73 ns
   * - ``clk`` insertion / skew at SS, every sink
     - 266 / 66 ps
     - 271 / 62 ps
   * - power at TT, workload activity (estimate)
     - 33.44 mW, 24.29 mW in the macros
     - 31.45 mW, 24.0 mW in the macros
   * - leakage at TT (estimate)
     - 1.279 mW
     - 1.281 mW
   * - static IR drop (estimate)
     - 0.35%, 2.48 mV
     - 0.35%, 2.47 mV
   * - SLVT cells
     - 6.52%
     - 7.0%
   * - scan chains
     - 16: 764 or 765 flops a ``clk`` chain, 443 in the ``apb_clk`` chain
     - 16: 732 or 733, and 443

Outline and pins. The die is 3.024 um wider and 2.160 um taller than
release 2.0's; the cells stay 2.16 um inside it, and the power straps and
M9 supply pins follow the new outline. The ports keep release 1.0's sides
and order (``prim_*`` and APB west, ``tile_*`` east, scan and the rest as
in release 1.0), spread over the new edges, so their positions differ
from release 2.0's: a chip that exchanges the two blocks moves its pin
access and its floorplan slot. The derivative's own pin table, written
from its first closed layout (r25), is the reference for its later
releases, and our abstract check against it passed in r31.

Period and port timing. ``clk`` runs at 1.0 ns in ``func``; ``apb_clk`` at
10 ns, and both clocks at 10 ns in ``shift``, as in every release. The
port budgets outside the block are the same absolute figures as in
release 2.0: 450 ps on ``prim_*``, 500 ps on ``tile_*`` and 4 ns on APB,
counted from the mean clock arrival at the registers, and 40% of the period
on the other ports (400 ps at 1.0 ns). The constraints are the same two
SDC files with the period taken from the level's settings. The worst model
arc of each port group in ``func``, in ps, as the view check of
``make LEVEL=rast16 views`` in r31 prints them:

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - Release 3.0, SS
     - Release 3.0, FF
     - Release 2.0, SS
     - Release 2.0, FF
   * - ``prim_valid``, ``prim_data``
     - setup / hold
     - 15.3 / 166.2
     - -5.4 / 108.2
     - 19.8 / 179.3
     - -2.6 / 114.3
   * - ``prim_ready``
     - clock to output, late / early
     - 475.7 / 410.8
     - 271.3 / 235.8
     - 515.8 / 437.5
     - 286.8 / 248.8
   * - ``tile_valid``, ``tile_data``
     - clock to output, late / early
     - 414.7 / 306.9
     - 233.8 / 180.1
     - 485.7 / 317.0
     - 267.4 / 183.6
   * - ``tile_ready``
     - setup / hold
     - 14.1 / 140.8
     - -1.0 / 95.2
     - -1.7 / 158.7
     - -8.2 / 101.2
   * - APB inputs
     - setup / hold
     - 593.7 / 24.2
     - 307.9 / 20.3
     - 591.2 / 26.6
     - 310.4 / 22.2
   * - APB outputs
     - clock to output, late / early
     - 306.7 / 215.4
     - 160.3 / 118.7
     - 254.6 / 191.0
     - 134.5 / 106.8
   * - ``scan_in``
     - setup / hold
     - 55.2 / 188.1
     - 23.1 / 108.2
     - 42.0 / 174.6
     - 16.7 / 110.0
   * - ``scan_out``
     - clock to output, late / early
     - 586.9 / 230.1
     - 321.8 / 126.7
     - 588.3 / 204.8
     - 320.4 / 112.4

The release 3.0 columns are those of r31 and the release 2.0 columns those of
r22. The model arcs of release 3.0 agreed with the flat timing of its routed
layout within 0.56 ps in every port group that the check compares (scan_out[11] at SS).

Rates. The fully covered tile of the workload leaves every 4 cycles, and a
triangle is set up every 3 cycles, so the ``tile_*`` consumer sees up to one
record every 4 cycles (4.0 ns) against one every 8 cycles (7.27 ns) from
release 2.0. The output queue can drain one record a cycle once
``tile_ready`` returns. Latency from acceptance to the first tile is 29
cycles against 33.

Power. The workload's tiles come out in half the cycles, so the coverage
array and the output queue switch about twice as often: 33.44 mW, 24.29 mW in the macros at TT with the
workload's activity, against 31.45 mW for release 2.0 at 1.1 GHz and
30.17 mW for release 1.2 at 1.0 GHz. The macros' part is their stated
power, so the figures are estimates. The supply pins and the power grid are
built as in release 2.0 on the new outline.

Views. Release 3.0's views are built by ``make LEVEL=rast16 views`` into
``build/rast16/views`` and carry the names of the 8-sample views (see
Hand-off views): use them only with release 3.0's GDS and LEF.

The drain handshake, resets, configuration, clock structure and scan
architecture are as described for ``rast`` above; only the chain lengths
differ.

Release 4.0: the 16-sample part at 1.1 GHz
------------------------------------------

Release 4.0 is release 3.0's 16-sample block closed at 1.1 GHz (``clk`` at
0.909 ns in ``func``). Its function, registers, ports, pin shapes, pin
order, outline and macro places are those of release 3.0, and our abstract
check against release 3.0's pin table passed, so a chip can exchange one
16-sample grade for the other without a change to its floorplan. The
figures of release 4.0 are those of run r35, a clean checkout of commit
1e521f1, whose final DEF equals that of the closure run r34c byte for byte.
Release 4.0 is now rebuilt from a clean clone of 1e521f1, and release 3.0
from a clean clone of bb08ea0 (see the release history).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0, 16 samples (r35)
     - Release 3.0, 16 samples (r31)
     - Release 2.0, 8 samples (r22)
   * - commit
     - 1e521f1
     - bb08ea0
     - b47b6c0
   * - ``clk`` period in ``func``
     - 0.909 ns
     - 1.0 ns
     - 0.909 ns
   * - outline (die)
     - 206.550 x 139.320 um, 28,776.5 um2
     - 206.550 x 139.320 um, 28,776.5 um2
     - 203.526 x 137.160 um, 27,915.6 um2
   * - ports and pins
     - 556, release 3.0's positions and order
     - 556
     - 556, release 1.0's positions and order
   * - setup at SS / hold at FF, sign-off
     - +26.6 / +6.5 ps
     - +25.8 / +5.9 ps
     - +26.3 / +3.9 ps
   * - latency of an unsplit triangle
     - 29 cycles, 26.4 ns
     - 29 cycles, 29.0 ns
     - 33 cycles, 30.0 ns
   * - tile rate, fully covered tile
     - 4 cycles, 3.64 ns
     - 4 cycles, 4.0 ns
     - 8 cycles, 7.27 ns
   * - setup rate, 3 cycles a triangle
     - 2.73 ns
     - 3.0 ns
     - 2.73 ns
   * - ``clk`` insertion / skew at SS, every sink
     - 282 / 65 ps
     - 266 / 66 ps
     - 271 / 62 ps
   * - power at TT, workload activity (estimate)
     - 33.68 mW, 24.25 mW in the macros
     - 33.44 mW, 24.29 mW in the macros
     - 31.45 mW, 24.0 mW in the macros
   * - leakage at TT (estimate)
     - 1.291 mW
     - 1.279 mW
     - 1.281 mW
   * - static IR drop (estimate)
     - 0.53%, 3.68 mV
     - 0.35%, 2.48 mV
     - 0.35%, 2.47 mV
   * - SLVT cells
     - 8.38%
     - 6.52%
     - 7.0%

Period and port timing. The port budgets outside the block are the same
absolute figures in every grade: 450 ps on ``prim_*``, 500 ps on
``tile_*`` and 4 ns on APB, counted from the mean clock arrival at the
registers. At 1.1 GHz the block gives up the whole 91 ps inside, so the
chip's side of each port stays as it is for release 3.0. The scan ports
keep 40% of the period outside (363.6 ps at 0.909 ns), and the crossings'
bounds follow the period. The worst model arc of each port group in
``func``, in ps, as the view check of ``make LEVEL=rast16 views`` prints
them:

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - Release 4.0, SS
     - Release 4.0, FF
     - Release 3.0, SS
     - Release 3.0, FF
   * - ``prim_valid``, ``prim_data``
     - setup / hold
     - 22.7 / 191.0
     - -1.2 / 120.0
     - 15.3 / 166.2
     - -5.4 / 108.2
   * - ``prim_ready``
     - clock to output, late / early
     - 476.0 / 417.4
     - 268.4 / 235.6
     - 475.7 / 410.8
     - 271.3 / 235.8
   * - ``tile_valid``, ``tile_data``
     - clock to output, late / early
     - 488.2 / 332.5
     - 270.7 / 194.8
     - 414.7 / 306.9
     - 233.8 / 180.1
   * - ``tile_ready``
     - setup / hold
     - 71.9 / 136.8
     - 23.6 / 97.0
     - 14.1 / 140.8
     - -1.0 / 95.2
   * - APB inputs
     - setup / hold
     - 831.1 / 20.4
     - 434.5 / 18.1
     - 593.7 / 24.2
     - 307.9 / 20.3
   * - APB outputs
     - clock to output, late / early
     - 306.1 / 205.4
     - 160.9 / 115.1
     - 306.7 / 215.4
     - 160.3 / 118.7
   * - ``scan_in``
     - setup / hold
     - 47.4 / 178.5
     - 16.4 / 109.8
     - 55.2 / 188.1
     - 23.1 / 108.2
   * - ``scan_out``
     - clock to output, late / early
     - 625.8 / 201.3
     - 339.5 / 112.9
     - 586.9 / 230.1
     - 321.8 / 126.7

The release 4.0 columns are those of r35 and the release 3.0 columns those
of r31. The model arcs of release 4.0 agreed with the flat timing of its
routed layout within 0.77 ps in every port group that the check compares
(``scan_out[11]`` at SS). The APB inputs' setup arc grew by 237 ps at SS
against release 3.0: the worst APB input path of the layout is now 14
cells and 873.6 ps deep, against 11 cells and 644.9 ps, and keeps
+5,053.5 ps at SS within the unchanged 4 ns budget outside (path report,
r34c and r31).

Rates. A fully covered tile leaves every 4 cycles (3.64 ns) and a triangle
is set up every 3 cycles (2.73 ns), so the ``tile_*`` consumer sees up to
one record every 3.64 ns against 4.0 ns from release 3.0. Latency from
acceptance to the first tile is 29 cycles, 26.4 ns.

Power. The workload at 0.909 ns gives 33.68 mW at TT against release 3.0's
33.44 mW, with the macros' stated power unchanged (24.25 mW), so the
figures are estimates. The supply pins and the power grid are release
3.0's.

Views. Release 4.0's views are built by ``make LEVEL=rast16 views`` into
``build/rast16/views``, with Liberty at SS and FF for the 0.909 ns clock,
and carry the names of the other releases' views: use them only with
release 4.0's GDS and LEF. Release 3.0's views are built from its own
commit.

Release 4.1: spare cells in the 16-sample part
----------------------------------------------

Release 4.1 is release 4.0 laid out again with 40 groups of spare cells, so
that a later change of function, or a hold or slew fix found late, can be
made in metal only. Its function, registers, ports, pin shapes, pin order,
outline, macro places, power grid, supply pins and port timing budgets are
those of release 4.0. Our abstract check against release 3.0's pin table
passed in r39, and the macro placements, pins and supply nets of r39's final
DEF equal release 4.0's. A chip that integrates release 4.0 therefore takes
release 4.1 without a change to its floorplan or constraints. The figures
below are those of the closure run r39. The release commit, its clean
rebuild and the hand-off views are those of run r40.

Release 4.1 is commit 6db590c. Its clean checkout gave ``SIGNOFF PASS``
with every own check, the spare check and both proofs, r39's final DEF
byte for byte, ``SIGNOFF PASS`` under ``--release`` and views that passed
their check (r40). The scan description of the views lists the 40 spare
flops outside scan, each with its clock.

Spare groups. Every group holds twelve LVT cells at the smallest drive of
each function, with every input on the group's tie net and every output
open:

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell
   * - ``spare_<group>_nand2_0``, ``spare_<group>_nand2_1``
     - NAND2xp33
   * - ``spare_<group>_nor2_0``, ``spare_<group>_nor2_1``
     - NOR2xp33
   * - ``spare_<group>_inv_0``, ``spare_<group>_inv_1``
     - INVxp33
   * - ``spare_<group>_aoi22``
     - AOI22xp33
   * - ``spare_<group>_oai22``
     - OAI22xp33
   * - ``spare_<group>_xor2``
     - XOR2xp5
   * - ``spare_<group>_buf``
     - BUFx2
   * - ``spare_<group>_flop``
     - SDFHx1, the scan flop of the chains
   * - ``spare_<group>_tie``
     - TIELOx1, which drives the net ``spare_<group>_low``

The 40 groups hold 480 cells and 44.3 um2. Their places are centres in die
coordinates, from the spare check of r39's final DEF. Every cell of the
control logic (the APB registers and configuration synchronizers, the
splitter and the front end's valid registers and split decision) has a
complete group within 15 um, and every other cell one within 42 um
(14.71 um and 41.12 um at worst in r39). The four groups that reach the
most APB registers carry their flop on ``apb_clk``.

=====  =======  =======  ==================
Group  x (um)   y (um)   Clock of the flop
=====  =======  =======  ==================
00      28.512    2.565  ``clk``
01     174.312    2.565  ``clk``
02      39.312    7.695  ``clk``
03      81.432    9.045  ``clk``
04      51.192   10.935  ``clk``
05      42.012   15.795  ``clk``
06      39.312   20.925  ``clk``
07      71.712   26.595  ``clk``
08      89.532   27.945  ``apb_clk``
09      79.812   29.295  ``clk``
10     179.712   29.295  ``clk``
11      52.272   29.835  ``clk``
12      96.012   40.635  ``apb_clk``
13      60.912   45.495  ``clk``
14      87.912   45.495  ``apb_clk``
15     155.412   50.895  ``clk``
16     123.012   53.595  ``clk``
17     132.192   54.945  ``clk``
18     104.112   56.295  ``apb_clk``
19      52.380   58.185  ``clk``
20      74.412   58.725  ``clk``
21      28.512   61.695  ``clk``
22     112.212   61.695  ``clk``
23      55.512   69.795  ``clk``
24      90.612   69.795  ``clk``
25      63.072   75.195  ``clk``
26     193.212   75.195  ``clk``
27      77.328   80.595  ``clk``
28      60.912   83.295  ``clk``
29      52.380   89.235  ``clk``
30     100.332   89.775  ``clk``
31      90.612   94.095  ``clk``
32     195.912   96.795  ``clk``
33      69.012   99.495  ``clk``
34      76.572  103.005  ``clk``
35      96.012  104.895  ``clk``
36     155.412  104.895  ``clk``
37     179.712  110.295  ``clk``
38      29.052  121.905  ``clk``
39      80.892  121.905  ``clk``
=====  =======  =======  ==================

Metal changes. A change that uses a spare cell moves the inputs it needs
from ``spare_<group>_low`` to the new nets and leaves the rest tied.
Instance names keep their ``spare_`` prefix, which is what the frozen check
of a later metal-only change matches. A spare flop's clock pin is already
on the root net of its clock, so the flop is a sink of that clock's tree,
and using it changes no tree's sinks. Its data, scan input and scan enable
are tied low, and it stands on no scan chain. A change that uses one
stitches it into a chain of its own clock in metal, between two
neighbours. The 16 chains of release 4.1 have release 4.0's flops and
lengths, and the scan description of the views lists the 40 spare flops as
outside scan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1, 16 samples (r39)
     - Release 4.0, 16 samples (r35)
     - Release 2.0, 8 samples (r22)
   * - commit
     - 6db590c
     - 1e521f1
     - b47b6c0
   * - ``clk`` period in ``func``
     - 0.909 ns
     - 0.909 ns
     - 0.909 ns
   * - outline (die)
     - 206.550 x 139.320 um, 28,776.5 um2
     - 206.550 x 139.320 um, 28,776.5 um2
     - 203.526 x 137.160 um, 27,915.6 um2
   * - ports and pins
     - 556, release 3.0's positions and order
     - 556, release 3.0's positions and order
     - 556, release 1.0's positions and order
   * - spare cells
     - 40 groups, 480 cells, 44.3 um2
     - none
     - none
   * - setup at SS / hold at FF, sign-off
     - +24.6 / +6.8 ps
     - +26.6 / +6.5 ps
     - +26.3 / +3.9 ps
   * - latency of an unsplit triangle
     - 29 cycles, 26.4 ns
     - 29 cycles, 26.4 ns
     - 33 cycles, 30.0 ns
   * - tile rate, fully covered tile
     - 4 cycles, 3.64 ns
     - 4 cycles, 3.64 ns
     - 8 cycles, 7.27 ns
   * - setup rate, 3 cycles a triangle
     - 2.73 ns
     - 2.73 ns
     - 2.73 ns
   * - ``clk`` insertion / skew at SS, every sink
     - 281 / 64 ps
     - 282 / 65 ps
     - 271 / 62 ps
   * - ``apb_clk`` insertion / skew at SS
     - 111 / 4 ps
     - 107 / 5 ps
     -
   * - power at TT, workload activity (estimate)
     - 33.98 mW, 24.25 mW in the macros
     - 33.68 mW, 24.25 mW in the macros
     - 31.45 mW, 24.0 mW in the macros
   * - leakage at TT (estimate)
     - 1.281 mW
     - 1.291 mW
     - 1.281 mW
   * - static IR drop (estimate)
     - 0.47%, 3.28 mV
     - 0.53%, 3.68 mV
     - 0.35%, 2.47 mV
   * - SLVT cells
     - 6.29%
     - 8.38%
     - 7.0%

Releases 4.1 and 4.0 draw the same workload at 0.909 ns (31,216 cycles,
5,513 tiles), so their power figures compare directly. The spare cells
draw 0.05 mW, and the larger clock tree 0.24 mW more. The worst setup end
of release 4.1 is ``tile_ready`` into the output queue's skid gate
(+24.6 ps at SS), with the 500 ps outside the block unchanged.

Release 4.2: revision 2 in metal
--------------------------------

Release 4.2 is release 4.1 with revision 2, made on its routed database in
metal only. It is commit 5a4f3a4, whose clean checkout gave ``SIGNOFF
PASS`` for release 4.1 and for the ECO's own configuration, with every own
check, and views that passed their check (r42). Its ports, pin shapes, pin order, outline, cells and their
places, fill, power grid, clock tree and every wire above M5 are release
4.1's, so a chip that integrates release 4.1 takes release 4.2 without a
change to its floorplan, constraints or power grid. The only change at the
ports is revision 2's answer to a COMMIT write into a drained block
(section Drain and clock stop, and the interface document's section
Revision 2), and INFO, which reads 0x0000_0210.

The change uses 11 spare gates of groups 14, 08 and 12 (the specification's
section Revision 2 in metal). The used spares keep their names. Every
other spare stays tied and open, so a later metal change still finds 469
spare cells, 37 complete groups among them. The three partly used groups
keep their flops, buffers, XOR, AOI22 and NOR2 gates, and 69 gates stand
within 15 um of the APB registers.

The hand-off views (``make LEVEL=rast16 eco-views``) carry release 4.1's
pins, pin shapes and timing arcs, and the same 1,092 timing groups. The
new logic lies on ``apb_clk`` paths from the APB inputs and the drained
synchronizer to ``pslverr``, the handshake registers and ``prdata``, so
the APB input setup arc grows from 751.9 to 774.9 ps at SS (392.8 to
404.5 ps at FF) and the APB output arc from 306.7 to 310.6 ps at SS,
far inside the 4 ns APB budgets. Every other arc moves by 1.5 ps or less.
The abstract lists the supply pins first, where release 4.1's lists them
last, and is otherwise equal.

Releases 4.3 and 2.1: the reset repair
--------------------------------------

Releases 4.3 and 2.1 are releases 4.2 and 2.0 with the mended reset logic
(section Resets), laid out anew. They are commit 56de142, whose clean
checkout built both and passed their own checks, proofs and goals, and
whose views passed their check (r44). Ports, pin shapes, pin order,
outline, macro places, power grid and clock structure are those of
releases 4.1 and 2.0, so a chip that integrates those takes these without
a change to its floorplan or power grid. The placement, the routing and,
in release 4.3, the places of the 40 spare groups are new, so timing
arcs, clock latency and spare places must be taken from the new views.

``prim_ready`` and ``tile_valid`` now leave the block through a gate that
the synchronized core reset closes, and ``apb_pready`` through one that the
APB reset closes, so their clock-to-output arcs include that gate. The
models' output arcs at SS (FF in parentheses):

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 4.3
     - Release 2.1
   * - ``prim_ready``, late / early
     - 558.0 / 474.8 ps (308.3 / 261.5 ps)
     - 518.1 / 418.9 ps (289.1 / 232.7 ps)
   * - ``tile_*``, late / early
     - 531.4 / 328.9 ps (301.0 / 191.7 ps)
     - 544.5 / 333.2 ps (307.2 / 192.6 ps)
   * - APB outputs, late / early
     - 392.8 / 191.2 ps (214.4 / 106.3 ps)
     - 367.8 / 205.8 ps (201.2 / 117.9 ps)

Sign-off holds these ports to the same budgets outside the block as
before (450 ps on ``prim_*``, 500 ps on ``tile_*``, 4 ns on APB), with +27.2 ps (release 4.3) and +25.9 ps (release 2.1) of setup
at SS on the worst end. Figures of both releases against the targets are
in the README. The spare groups of release 4.3 keep the control logic
within 18.8 um and the rest within 46.6 um, which the specification's
section on spare cells gives; the integration of a later metal change
reads the group places from the level's spare table.
