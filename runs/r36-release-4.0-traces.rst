r36: release 4.0 traced: workload length and static IR drop
=============================================================

Release 4.0's review left two figures open. The power workload of
``rast16`` takes 31,251 cycles at 0.909 ns against 27,173 at 1.0 ns with
the same RTL and bench, and sign-off's static IR drop rose from 0.35% to
0.53% for 0.25 mW more power. Both are traced here from the reports of
release 4.0's sign-off of r35 and release 3.0's sign-off of r35 (clean
clone of bb08ea0). Nothing was rebuilt or laid out again.

What was run:

- The locked bench, built as sign-off builds it, with a counting module of
  our own bound into ``rast_tb`` outside the repository, at
  ``+test=workload`` and periods from 0.80 to 1.10 ns (about 0.3 s a run).
  At 1.0 and 0.909 ns it prints exactly the bench lines of the two
  sign-offs.
- The gate-level activity bench that release 4.0's sign-off built, run
  again at ``+period_ns=1.0`` and ``+period_ns=0.909`` into counts of our
  own.
- Scripts of our own over the sign-off files: the bench and activity logs,
  ``power/instances.tsv``, ``ir/VDD.*`` and ``ir/VSS.*``, the final DEF and
  netlist, and ``report.json``.

Workload length
---------------

The two sign-offs do not run the same workload::

    bench: 1002 primitives, 4571 tiles, 122 split, 240 drawn, 762 without tiles, 27172 cycles
    bench: 1002 primitives, 5513 tiles, 122 split, 248 drawn, 754 without tiles, 31216 cycles

The first line is release 3.0's run at 1.0 ns, the second release 4.0's
at 0.909 ns. The review's 31,251 and 27,173 are the simulated time over the
nominal period (28,407.358 ns / 0.909 ns). The bench counts 31,216 clk
cycles because its clock runs at 0.910 ns. The half period
(``period_ns / 2.0``, ``tb/rast_tb.sv`` line 158) is rounded to the bench's
1 ps precision (line 3), as sign-off's power check also reports::

    period/clk  the workload test=workload,period_ns=0.909 runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns

The cause lies in the testbench. The first 602 primitives (the latency
triangle, the full-tile triangle and the 600 setup-rate triangles) are
built from fixed positions, and their vertex data is equal in both runs.
The 400 triangles of the mix (lines 1311 to 1317) are drawn from
``$urandom`` in zero time once ``set_config`` returns. The bench seeds one
generator (line 2415), and the simulator serves every ``$urandom`` of every
process from it. The other processes draw first: the primitive driver
draws ten values in each clk cycle in which it has nothing to send
(line 339) and one in each cycle in which it sends (line 334), and each APB
access draws a few (lines 908 and 942 to 944). The configuration writes
and STATUS polls run on ``apb_clk``, whose half period is fixed at
5.019 ns (lines 39 and 164 to 169). At 0.909 ns they therefore span more
clk cycles. Before the mix is drawn, the driver has 6,210 idle clk cycles
at 0.909 ns against 6,095 at 1.0 ns, so about 1,150 more draws. The mix
then starts at another point of the same random sequence. The 0.909 ns
run's tenth triangle is the 1.0 ns run's 92nd, and from there both runs
share 309 triangles, which give 3,127 tiles in each. The 91 triangles that
only one run has give 410 tiles at 1.0 ns and 1,352 at 0.909 ns, five of
them between 114 and 221 tiles each.

We counted a cycle as busy when any unit held work (``iq_busy``,
``fe_busy``, ``es_busy``, ``sq_empty`` low, ``walk_busy``,
``tile_wr_valid`` or ``oq_busy``). Each part below runs until the next
configuration is committed, so its configuration writes count with it.

.. list-table::
   :header-rows: 1

   * - Part of the workload
     - Cycles, 1.0 ns
     - Cycles, 0.909 ns
     - Busy, 1.0 ns
     - Busy, 0.909 ns
     - Idle, 1.0 ns
     - Idle, 0.909 ns
   * - reset (4 ``apb_clk`` edges)
     - 37
     - 41
     - 0
     - 0
     - 37
     - 41
   * - latency triangle
     - 595
     - 631
     - 65
     - 65
     - 530
     - 566
   * - full-tile triangle (1,024 tiles)
     - 4,708
     - 4,743
     - 4,121
     - 4,121
     - 587
     - 622
   * - setup rate (600 triangles)
     - 2,017
     - 2,041
     - 1,818
     - 1,818
     - 199
     - 223
   * - mix (400 triangles)
     - 19,815
     - 23,760
     - 19,433
     - 23,325
     - 382
     - 435
   * - whole run
     - 27,172
     - 31,216
     - 25,437
     - 29,329
     - 1,735
     - 1,887

Of the 4,044 extra cycles, 3,892 are busy cycles of the different mix,
4.13 for each of its 942 extra tiles, at 4 cycles a tile and a sink that
is ready 85% of the time. The other 152 are idle: 4 of reset, 95 in the
fixed parts, where the stimulus is the same and only the APB accesses and
STATUS polls span more clk cycles, and 53 in the mix. No other wait or
time-out is timed in ns, since the drain waits count clk cycles
(line 1202). The length does not follow the period smoothly, which
shows the draw at work:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - 0.80
     - 0.85
     - 0.90
     - 0.909
     - 0.95
     - 1.00
     - 1.05
     - 1.10
   * - Cycles
     - 30,615
     - 30,397
     - 31,307
     - 31,216
     - 31,117
     - 27,172
     - 27,293
     - 28,033
   * - Tiles of the mix
     - 4,308
     - 4,427
     - 4,505
     - 4,479
     - 4,452
     - 3,537
     - 3,685
     - 3,836

Power per busy cycle, from each sign-off's power figures (cells are the
clock, sequential and combinational groups, without the macros) over the
run's simulated time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - simulated clk period (ns)
     - 1.000
     - 0.910
   * - cell power (mW), of it leakage
     - 9.151, 0.119
     - 9.435, 0.131
   * - macro power (mW)
     - 24.29
     - 24.25
   * - dynamic cell energy of the run (nJ)
     - 245.4
     - 264.3
   * - per cycle (pJ)
     - 9.03
     - 8.47
   * - per busy cycle (pJ)
     - 9.65
     - 9.01

Release 4.0's run spends 6.6% less dynamic cell energy per busy cycle,
because its extra cycles walk the tiles of a few large triangles while the
front end and edge setup wait behind their clock gates. Both runs pass the
same 1,002 primitives through the front end. On release 4.0's own netlist
the difference shows without any layout change: with release 3.0's
stimulus (``+period_ns=1.0``) its nets toggle 1,949.9 times a cycle,
against 1,829.8 with its own. Scaling each cell's dynamic power in release
4.0's power table by the toggles per cycle of its output net (for a flop's
internal power, of its clock net) gives about 10.04 mW of dynamic cell
power for release 4.0 on release 3.0's stimulus, so about 10.17 mW of
cells against release 3.0's 9.15 mW (+11%). This is an estimate from toggle
counts, not a power run. It agrees with the 10% of the frequency and the
grown clock tree.

So the two grades' power figures cannot be compared as they stand. The
locked bench draws a different workload at each core period, and the 3% is
the frequency less the lighter mix that 0.909 ns happens to draw. For the
pending list, the bench gives 27,172 cycles and 4,571 tiles at 1.0 ns
(33.44 mW), and 31,216 cycles and 5,513 tiles at 0.909 ns (33.68 mW).

Static IR drop
--------------

Sign-off's IR items::

    release 4.0  drop/VDD  0.52614 % (at most 2.5), 3.68 mV at clkbuf_0__012947_ (189.864, 94.77)
    release 4.0  drop/VSS  0.31371 % (at most 2.5), 2.2 mV at clkbuf_leaf_13_clk (189.864, 94.5)
    release 3.0  drop/VDD  0.355 % (at most 2.5), 2.48 mV at clkbuf_leaf_2_clk (169.29, 86.13)
    release 3.0  drop/VSS  0.17343 % (at most 2.5), 1.21 mV at clkbuf_leaf_47_clk (189.864, 68.04)

The rise is local. The grid as a whole did not move: the average VDD drop
is 0.104 mV against 0.102 mV, the largest VDD grid current (M8 beside the
input queue) is 466 uA against 468 uA, and the largest VSS current is
284 uA in both. The macros have the same places and the same stated power,
and the drop at the input queue macros is 1.13 mV against 1.14 mV.

Both worst points lie on a rail stub. The output queue macros stand at
x = 175.56 to 183.92 um, and the rows east of their halo start at
x = 189.378 um. There the M1 and M2 rails run about 2 um to the first via
stack to the straps (M2 to M3 at x = 191.511 um), and every cell on the
stub is fed through that one stack. Release 3.0's worst point is the
mirror case, the east end of a row west of the halo, 2 um past the stack
at x = 167.319 um. From ``ir/VDD.current.csv``, the M2 to M3 via at
(191.511, 94.77) carries 42 uA in release 4.0 and 0.35 uA in release 3.0,
and the M1 rail beside the worst cell falls from 3.68 mV to 2.09 mV about
1 um east of it.

What sits there in release 4.0 is the clock of the tile walker's four
step gates (``u_tile_walker.copies[0..3].step_gate.u_icg``): the leaf
buffer that clocks them and the root buffers of their gated clocks, all
BUFx12. The four gates stand within 0.4 um of x = 189.4 um between
y = 93.96 and 96.93 um, and the five buffers beside them.
``clkbuf_leaf_13_clk`` and ``clkbuf_0__012947_`` share the VDD rail at
y = 94.77 um. In release 3.0 the same gates and
buffers stood spread over about 9 x 3 um north of the output queue, away
from the row ends, where the drop reached 1.0 mV at most:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Release 3.0 place (um)
     - Power (uW)
     - Release 4.0 place (um)
     - Power (uW)
   * - leaf to the four step gates
     - (176.364, 107.46)
     - 15.7
     - (189.432, 94.50)
     - 20.8
   * - ``clkbuf_0__012947_``
     - (183.222, 105.84)
     - 11.7
     - (189.432, 94.77)
     - 15.2
   * - ``clkbuf_0__012948_``
     - (178.092, 107.73)
     - 11.9
     - (189.432, 93.69)
     - 15.0
   * - ``clkbuf_0__012949_``
     - (182.682, 106.11)
     - 10.0
     - (190.728, 96.66)
     - 17.4
   * - ``clkbuf_0__012950_``
     - (174.798, 106.92)
     - 9.9
     - (189.432, 95.31)
     - 16.0
   * - the five together
     -
     - 59.2
     -
     - 84.4

The leaf buffer is ``clkbuf_leaf_19_clk`` in release 3.0 and
``clkbuf_leaf_13_clk`` in release 4.0. The power given to the IR solver
around each worst point, summed over square boxes of the given half width:

.. list-table::
   :header-rows: 1

   * - Half width (um)
     - Release 4.0's point, release 3.0 (uW)
     - Release 4.0's point, release 4.0 (uW)
     - Release 3.0's point, release 3.0 (uW)
     - Release 3.0's point, release 4.0 (uW)
   * - 1.5
     - 0.4
     - 70.2
     - 29.3
     - 5.6
   * - 3
     - 2.6
     - 91.3
     - 32.1
     - 28.5
   * - 5
     - 9.7
     - 112.7
     - 65.2
     - 72.8
   * - 10
     - 93.3
     - 196.3
     - 145.9
     - 126.3

Release 3.0's worst point holds one BUFx12 (``clkbuf_leaf_2_clk``,
23.4 uW) on its stub, whose stack carries 27 uA. Release 4.0's holds four
within 1.5 um (67 uW), two of them on one VDD rail. Its second worst point
(1.99 mV at (189.864, 79.11), ``clkbuf_leaf_3__012872_``) is another row
start east of the output queue, and so is release 3.0's worst VSS point,
with two BUFx12 leaf buffers (20.9 uW within 1.5 um).

The rise therefore comes from the clock tree and the placement of the
walker's step gates, which moved onto the rail stubs beside the output
queue in release 4.0's layout. It does not come from a macro or from the
current distribution of the block as a whole. The rate adds to it: the
five buffers draw 43% more than in release 3.0, from the frequency and the
heavier walking of release 4.0's mix (27,382 walking cycles against 23,254,
about 13% more per microsecond), and from a load that we did not trace.
The drop stays far under the specification's 2.5% per rail.

Not checked
-----------

- No sign-off check was run again. The power of release 4.0 on release
  3.0's stimulus is an estimate from toggle counts, and the macros' part
  was not estimated.
- The busy counts come from the RTL bench, not the netlist, and the runs
  used seed 1 only, as sign-off does.
- We did not trace why the placer put the step gates at the row starts, or
  the load behind the 43% rise of their buffers.
- The bench's clock runs 0.1% slower than 0.909 ns, so the power figure is
  taken at 1.0989 GHz. It was not corrected.
