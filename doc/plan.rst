Wilhelmite-RAST specification
=============================

Wilhelmite-RAST is the GPU's only triangle rasterizer. It takes an ordered
stream of triangles in FP32 clip space and emits one 64-bit coverage mask for
each covered 8x8 tile, in primitive order. It is closed as one flat ASAP7 hard
macro (level and top module ``rast``) at SS, 0.63 V, 100 C, with about 50,000
cells and nine SRAM macros, in two speed grades of the same function and
abstract: 1.1 GHz (release 2.0) and 1.0 GHz (release 1.2).

This document is the specification. The reference model
(``model/rast_model_pkg.sv``) implements it bit for bit, and the testbench
compares every tile of the RTL against it. Ports, register fields and record
layouts are tabulated in the Wilhelmite-RAST interface document.

Revisions
---------

This is revision 1 of the block, laid out from its RTL as release 1.2.
Release 1.0 is revision 0. Release 1.1 made revision 1 as an ECO on the
routed layout of release 1.0, and release 1.2 has the same function and the
same abstract (outline, ports, pins and pin order) on a new layout, with the
hold padding and the SLVT cells that release 1.0 carried beyond its need
taken out. Revision 1 adds a drain request and a drained status, so that the
SoC's clock controller can stop ``clk`` safely, and a revision number in
INFO. It differs from revision 0 only in:

- the register CONTROL at 0x02C with bit 0 ``drain``, where revision 0 had
  no register and answered with an error;
- STATUS bit 3 ``drained``, which read 0 in revision 0;
- INFO bits 15:8 ``revision``, which read 0 in revision 0 and read 1 now;
- ``prim_ready``, which is also held low while the drain request stands.

The tile stream, the configuration transfer, the stall and every other
register bit are as in revision 0. With ``drain`` left at 0, revision 1
behaves as revision 0 except for those read values and the answer at 0x02C.

Release 2.0 is revision 1 closed at 1.1 GHz (``clk`` at 0.909 ns in
``func``). Its function, ports, pins, pin order and outline are those of
release 1.2, so that integration can exchange one grade for the other. The
grade and its budgets are given under Speed grades below.

The level ``rast16`` builds revision 1 at 16 samples per cycle on an outline
of its own, at 1.0 GHz (release 3.0) and 1.1 GHz (release 4.0). It is given
under Sample-rate derivative and 16-sample part at 1.1 GHz below.

Revision 2 was first made as release 4.2 of ``rast16``, on release 4.1's
routed layout in metal only, with its spare cells (section Revision 2 in
metal). The sources carry it as the parameter ``REVISION`` of ``rast``
(define ``RAST_REVISION``), which the design description of ``rast16`` sets
to 2. It differs from revision 1 only in:

- a write to COMMIT while the APB side's synchronized drained value
  (``u_apb_regs.drained_seen``) reads 1, whatever its data, ends in its
  access phase with ``apb_pslverr`` high and changes nothing, where revision 1
  held ``apb_pready`` low until the core's handshake, which never came with
  ``clk`` stopped;
- INFO bits 15:8 read 2 (0x0000_0210 at 16 samples per cycle).

A COMMIT write while that value is 0 is revision 1's. Releases 2.0, 2.1 and
4.1 are revision 1, releases 4.2 and 4.3 revision 2.

Releases 2.1 (``rast``) and 4.3 (``rast16``) are laid out anew from RTL in
which the refresh after a core reset stays pending until its handshake ends
and the three handshake ports are low from the edge at which their domain's
reset acts (section Resets). Their function is otherwise that of releases
2.0 and 4.2, and their outlines, ports, pins, pin order and macro places
are those of releases 2.0 and 4.1.

Data flow
---------

The front end is vertex-serial: one vertex moves per cycle, so one triangle
takes three cycles, which is the required setup rate, and one shared
reciprocal serves both projection and the splitter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - input port and queue
     - ``rast_input_queue``
     - registers ``prim_*`` at the west edge, 128 entries of 320 bits in five
       128x64 register files, flow-through path when empty
   * - convert
     - ``rast_convert``
     - decodes the nine FP32 values, flushes denormals, finds the shared
       exponent and aligns the values
   * - classify
     - ``rast_classify``
     - tests the whole triangle against the near plane and the four
       guard-band planes, and chooses pass, split or discard
   * - splitter
     - ``rast_splitter``
     - splits against one plane into one or two subtriangles and pushes them
       on the reinsertion stack
   * - reciprocal
     - ``rast_reciprocal``
     - one reciprocal a cycle, shared by splitter and projection
   * - projection
     - ``rast_project``
     - x/w and y/w, viewport transform, snap to 16.8
   * - cull and edge setup
     - ``rast_edge_setup``
     - signed area, cull, one edge a cycle, pixel box clipped to the scissor
   * - setup queue
     - ``rast_setup_queue``
     - 64 records of 512 bits in two 64x256 single-port SRAMs
   * - tile walker
     - ``rast_tile_walker``
     - steps the tiles of the box, trivial reject, coefficient broadcast
   * - coverage array
     - ``rast_coverage``
     - ``SAMPLES_PER_CYCLE`` sample lanes with three edge tests each
   * - output queue
     - ``rast_output_queue``
     - 128 tile records in two 128x64 register files, two-entry output
       register at the east edge
   * - APB registers
     - ``rast_apb_regs``
     - configuration and status in the ``apb_clk`` domain
   * - configuration transfer
     - ``rast_config_sync``
     - four-phase handshake of the committed set into the core domain
   * - stall
     - ``rast_stall``
     - registered back-pressure, in copies beside their loads

Wrappers hold every kit cell and macro that the RTL instantiates:
``rast_clock_gate``, ``rast_sync``, ``rast_reset_sync``,
``rast_regfile_128x64`` and ``rast_sram_64x256``.

Number formats
--------------

All arithmetic below is on exact integers. ``>>>`` is an arithmetic shift
right (floor division by a power of two), ``>>`` a logical one on a
non-negative value, and ``clamp(v, lo, hi)`` saturates.

Input values
~~~~~~~~~~~~

Each of the nine values (x, y, w of three vertices) is IEEE 754 binary32 with
sign ``s``, biased exponent ``e`` and fraction ``f``.

- ``e = 255`` (infinity or NaN) in any of the nine values discards the whole
  primitive. It produces no tile.
- ``e = 0`` (zero or denormal) reads as zero, of either sign.
- Otherwise the mantissa is ``m = 2^23 + f`` and the value is
  ``(-1)^s * m * 2^(e-150)``.

Shared exponent and aligned format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The triangle's shared exponent ``E`` is the largest ``e`` among its nine
values with ``e != 0``, or 0 when all nine are zero. Every value is aligned to
a 32-bit two's-complement integer ``q``::

    q = 0                                   if e = 0 or E - e > 30
    q = (-1)^s * ((m << 6) >> (E - e))      otherwise

So ``|q| < 2^30`` and one unit of ``q`` weighs ``2^(E-156)``. The shift
truncates toward zero. Values with ``e >= E - 6`` are aligned exactly, and
this is the dynamic range of the design. Smaller ones lose their low bits,
and those below ``2^(E-157)`` become zero. The aligned format keeps one bit
of headroom under the 32-bit range, which the splitter uses. Wherever the
splitter writes an aligned value it saturates it to ``[-2^31, 2^31 - 1]``.

Because x/w and y/w are ratios of aligned values, ``E`` cancels and is not
carried past the splitter. The quotient is taken through ``recip`` (section
Reciprocal), whose relative error reaches about 1.5e-5, so a snapped
position can differ by one unit (1/256 pixel) from the correctly rounded
quotient even inside the dynamic range. The reference model defines the
result, inside that range and outside it.

Near plane and guard band
~~~~~~~~~~~~~~~~~~~~~~~~~

The near plane is ``w = 2^-10``. A vertex of a primitive from the input is
inside it when its FP32 w is at least ``2^-10``, that is ``s = 0`` and
``e >= 117``. The test uses the FP32 value and not ``q``, because ``2^-10``
can fall below the last bit of the aligned format (for ``E > 146``).

The near plane in aligned units is ``N = 2^(146-E)`` for ``117 <= E <= 146``
and ``N = 0`` for ``E > 146`` (below one unit). A primitive that reaches the
splitter with a near-plane crossing always has ``E >= 117``.

The guard-band planes are ``x = -Gx*w`` (left), ``x = Gx*w`` (right),
``y = -Gy*w`` (bottom) and ``y = Gy*w`` (top), with ``Gx`` and ``Gy`` from
the GUARD register as unsigned 8.8 values. Every plane has a signed distance,
positive inside, computed in aligned units times 256::

    D_near   = (q_w - N) * 256
    D_left   = Gx * q_w + q_x * 256
    D_right  = Gx * q_w - q_x * 256
    D_bottom = Gy * q_w + q_y * 256
    D_top    = Gy * q_w - q_y * 256

``|D| < 2^48``, so each fits 49 bits with sign. A vertex is inside a
guard-band plane when ``D >= 0``. The near-plane distance is used only to
place new vertices; the near-plane inside test is always the FP32 one.

Classification and the reinsertion loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planes are taken in a fixed order: near (bit 0), left (bit 1), right (bit 2),
bottom (bit 3), top (bit 4). Every triangle carries a five-bit mask of the
planes that are resolved for it. A primitive from the input starts with an
empty mask. A plane in the mask is never tested again.

Classify looks at all planes outside the mask at once:

1. If any such plane has all three vertices outside, the triangle is
   discarded.
2. Otherwise every plane with all three vertices inside is added to the mask.
3. If a plane remains with one or two vertices outside, the triangle is split
   against the first such plane in the order above, and the children carry the
   parent's mask (with step 2's additions) plus that plane.
4. Otherwise the triangle goes to projection.

The near-plane test applies only to primitives from the input, since every
child has bit 0 set (a primitive that is wholly inside the near plane gets it
in step 2).

A split takes the vertices in cyclic order. With one vertex ``v_k`` outside
and ``v_i = v_(k+1)``, ``v_j = v_(k+2)`` (indices modulo 3) inside, the new
vertices are ``Qa`` on edge ``v_i``-``v_k`` and ``Qb`` on edge
``v_j``-``v_k``, and the children are ``(Qa, v_i, v_j)`` and
``(Qa, v_j, Qb)``. With two vertices ``v_i`` and ``v_j`` outside and ``v_k``
inside, the new vertices are ``Qa`` on edge ``v_k``-``v_i`` and ``Qb`` on edge
``v_k``-``v_j`` and the child is ``(v_k, Qa, Qb)``. Both keep the parent's
winding.

A new vertex on the edge from an inside vertex ``a`` to an outside vertex
``b`` of plane ``p`` is::

    den   = max(D_a - D_b, 1)
    (r,k) = recip(den)
    s     = max(k - 24, 0)
    t     = min(((D_a >> s) * r) >> (k - s + 1), 2^24)
    Q_c   = a_c + ((t * (b_c - a_c)) >>> 24)     for c in x, y, w

``t`` approximates ``D_a / (D_a - D_b)`` with 24 fraction bits. ``D_a >= 0``
and ``D_b <= 0`` for every split by construction (for the near plane this
follows from the FP32 test and the truncating alignment). The new vertex is
then placed on the plane exactly:

- near: ``Q_w = max(N, 1)``, so a plane below one unit gets the smallest
  positive w;
- left: ``Q_x = -((Gx * Q_w) >>> 8)``, right: ``Q_x = (Gx * Q_w) >>> 8``;
- bottom: ``Q_y = -((Gy * Q_w) >>> 8)``, top: ``Q_y = (Gy * Q_w) >>> 8``.

Each component is then saturated to 32 bits. Children carry the parent's tag.

Children go on a last-in, first-out stack of six entries, the second child
pushed first. A split pops its parent before it pushes, and every child
carries one more plane, so the stack never needs more than six entries and a
split always finds room for its children. The stack has priority over new primitives at the classify input,
and a new primitive waits while a split is pending, the splitter is busy or
the stack holds a subtriangle, so every subtriangle of a primitive leaves
before the next primitive. The order of tiles among the subtriangles of one
primitive is free; the model's order is the one above, first child first.

Reciprocal
~~~~~~~~~~

``recip(u)`` takes an unsigned integer ``1 <= u < 2^50`` (a zero input reads
as 1) and returns ``(r, k)`` with ``1/u`` close to ``r * 2^-(25+k)``::

    k     = floor(log2(u))
    f     = (u << (49 - k)) mod 2^49        49 fraction bits below the leading one
    i     = f >> 42                          7 bits
    frac  = (f >> 26) mod 2^16               16 bits
    r     = T[i] - (((T[i] - T[i+1]) * frac) >> 16)

with the table of 129 entries ``T[j] = floor((2^33 + 128 + j) / (256 + 2*j))``,
which is ``2^32 / (128 + j)`` rounded half up. ``T[0] = 2^25`` and
``T[128] = 2^24``, so ``r`` is an unsigned 26-bit value in ``(2^24, 2^25]``.
The table is generated by ``scripts/gen_recip_table.tcl`` and committed as
``rtl/rast_recip_table.vh`` together with the generator.

Projection and snap
~~~~~~~~~~~~~~~~~~~

For each vertex of a triangle that passes classify::

    u     = max(q_w, 1)
    (r,k) = recip(u)
    n_c   = clamp((q_c * r) >>> (k + 1), -2^33, 2^33 - 1)   for c in x, y
    M_c   = n_c * S_c
    X_c   = clamp(rne(M_c, 24) + O_c, -2^22, 2^22)

``n_c`` is c/w with 24 fraction bits. ``S_c`` (unsigned) and ``O_c`` (signed)
are the viewport scale and offset in pixels with 8 fraction bits.
``rne(M, 24)`` divides by ``2^24`` and rounds to nearest, ties to even. The
result ``X_c`` is the snapped position in 16.8 fixed point (24 bits with
sign) inside the +/-16,384-pixel guard band. A w that is zero or negative in
the aligned format (possible only outside the dynamic range) is read as one
unit.

Cull and edge setup
~~~~~~~~~~~~~~~~~~~

With snapped vertices ``P0``, ``P1``, ``P2``::

    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)

A triangle with ``area = 0`` is always culled. CULL.mode culls nothing (0),
``area < 0`` (1), ``area > 0`` (2) or both (3). For the edges the vertices
are taken as ``(p0, p1, p2) = (P0, P1, P2)`` when ``area > 0`` and
``(P0, P2, P1)`` when ``area < 0``, so the inside is positive. Edge ``k``
runs from ``p_k`` to ``p_(k+1)``::

    A_k = y(p_k) - y(p_(k+1))
    B_k = x(p_(k+1)) - x(p_k)

Both fit 25 bits with sign. Screen y grows downward.

The pixel box holds the pixels whose centres lie in the triangle's bounding
box, clipped to the scissor (inclusive pixel bounds)::

    px_min = max(ceil((min(x) - 128) / 256), SCISSOR.xmin)
    px_max = min(floor((max(x) - 128) / 256), SCISSOR.xmax)

and likewise in y. Since every snapped position lies in the guard band, the
box lies in ``[-16384, 16383]`` and tile coordinates fit 12 bits with sign. An empty box (``px_min > px_max`` or ``py_min > py_max``)
culls the triangle. Otherwise edge setup writes a setup record. The first
tile is ``(tx0, ty0) = (px_min >>> 3, py_min >>> 3)``, its first sample lies
at ``X0 = 2048 * tx0 + 128``, ``Y0 = 2048 * ty0 + 128``, and the record holds
for each edge::

    E0_k = A_k * (X0 - x(p_k)) + B_k * (Y0 - y(p_k))

exact, in 52 bits with sign. Every edge value is twice the area of a
triangle inside the guard band, so ``|E0| < 2^47`` and the upper bits are
sign copies. Both products are a coefficient times a
difference, and the RTL recodes each difference directly into radix-4
modified Booth digits from its two operands, without forming the sum first.

Tile walk and coverage
~~~~~~~~~~~~~~~~~~~~~~

The walker visits the tiles of the box in raster order, ``ty`` from ``ty0``
to ``py_max >>> 3`` and, in each row, ``tx`` from ``tx0`` to
``px_max >>> 3``. The edge value at a tile's first sample is
``E_k(tx, ty) = E0_k + 2048 * A_k * (tx - tx0) + 2048 * B_k * (ty - ty0)``,
kept exactly in the walker and broadcast saturated to
``Et_k = clamp(E_k, -2^36, 2^36 - 1)``. Within one tile an edge changes by
less than ``2^35``, so saturation never changes a sample's sign or zero test.

Sample ``(i, j)``, with ``i`` the column and ``j`` the row, lies at the pixel
centre ``(8*tx + i, 8*ty + j)``. It is covered when it lies in the pixel box
and, for all three edges::

    Es_k = Et_k + 256 * i * A_k + 256 * j * B_k
    Es_k > 0, or Es_k = 0 and (A_k > 0 or (A_k = 0 and B_k > 0))

The second clause is the top-left fill rule: with y down, a sample exactly on
an edge belongs to the triangle whose inside lies to the right of a left edge
or below a top edge, so two triangles that share an edge never both cover it.

The walker broadcasts, for every group of four lanes, its own copy of the
three ``A`` and of the edge values already offset to the group's first sample,
in units of 256 with the top-left rule folded in before the low bits are
dropped, so that a lane tests only a sign bit. That value is saturated to 29
bits with sign, which gives every sample the same decision as the saturated
``Et`` above. A lane group sees
170 bits: three ``A`` of 25 bits, three edge values of 30 bits, four column
bits and one row bit.

The tile's mask has bit ``8*j + i`` set for each covered sample. A tile whose
mask is zero is not sent. A tile rejected early by the walker (all samples
outside one edge) is one whose mask would be zero, so trivial reject changes
only timing, never the tile stream. The walker skips a rejected tile in one
cycle, also while the coverage array still works on the tile before, and
hands the next tile over once the array is free.

Every nonzero tile leaves as a tile record with the mask, ``tx``, ``ty`` and
the primitive's 24-bit tag, in primitive order, and within a triangle in
raster order.

Latency budget
~~~~~~~~~~~~~~

The latency of an unsplit triangle is counted from its input handshake
(cycle 0) to the handshake of its first tile, with empty queues, no
back-pressure and a first walked tile that is covered. Each queue passes a
record by its flow-through path in that case.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Ends in cycle (8 / 16 / 32 samples)
   * - port register and input queue flow-through
     - 2
     - 2
   * - convert (2), classify issue, reciprocal (4), projection (5) to
       vertex 0
     - 11
     - 13
   * - vertices 1 and 2
     - 2
     - 15
   * - area, cull and three edges to the setup record
     - 6
     - 21
   * - setup queue flow-through
     - 1
     - 22
   * - tile walker to the first broadcast
     - 2
     - 24
   * - coverage array, ``64 / SAMPLES_PER_CYCLE`` cycles
     - 8 / 4 / 2
     - 32 / 28 / 26
   * - output queue flow-through to ``tile_valid``
     - 1
     - 33 / 29 / 27

In time, the 33 cycles are 33.0 ns at 1.0 GHz and 30.0 ns at 1.1 GHz.
Against the 42 allowed, this leaves 9 cycles at 8 samples per cycle for
stages that closure may add. Any stage added later is entered here. Classify
issues vertex 0 into the reciprocal in the cycle it is chosen and decides
pass, split or discard while the vertices are in flight; a vertex of a
triangle that does not pass is dropped before projection ends, and nothing
else is issued while a split is pending.

Configuration
-------------

Registers
~~~~~~~~~

The APB registers, their fields and reset values are in the interface
document. Software writes the write registers and then writes COMMIT. The
commit copies the write registers into the committed set, which only a commit
or ``apb_rst_n`` changes.

Transfer to the core
~~~~~~~~~~~~~~~~~~~~

The committed set crosses to the core by a four-phase handshake. The APB side
raises ``req`` at the commit, the core sees it through a two-flop
synchronizer, captures the committed set into its holding register in the
next cycle, whatever the stall, and raises ``ack``. The APB side then lowers
``req`` and waits for ``ack`` to fall. Only a rising ``req`` causes a capture,
and a reset can only lower it, so the outcome never depends on the number of
earlier commits. The committed set is stable while ``req`` is high, since a
commit holds ``apb_pready`` low until its handshake has ended and a later
commit cannot start before.

The core applies the holding register at the next primitive boundary: it
stops taking primitives from the input queue, waits until the front end
through edge setup is empty, and then copies the holding register into the
working set. Every primitive is rasterized wholly with one working set, and
the switch is monotonic in primitive order. STATUS.applied reports that the
last committed set is in use.

Software that needs a commit to take effect at a known primitive stops
input, waits for STATUS.idle (port register, input queue and front end through
edge setup all empty), commits and waits for STATUS.applied before sending
again.

A commit while the core is in reset does not start a handshake. It updates the
committed set only, and the write completes at once. The core fetches that set
after its reset.

Resets
------

Both resets are asserted and released through a two-flop synchronizer of their
own clock, and every flop that needs a reset has a synchronous one. The
synchronizer output is timed to all flops as an ordinary path.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 4 ``apb_clk`` cycles
     - drops all queued and in-flight primitives and tiles and lowers
       ``prim_ready`` and ``tile_valid``; after release the core fetches the
       committed set through the handshake and raises ``prim_ready`` only
       then, so the working and holding sets need no reset; clears
       ``drained`` and keeps ``drain`` (section Drain handshake)
   * - ``apb_rst_n`` alone
     - 4 ``apb_clk`` cycles
     - sets the write registers and the committed set to their reset values
       and withdraws a handshake in flight; a commit whose capture has not
       happened is cancelled, and the core's working and holding sets stay as
       they are; clears ``drain``
   * - both
     - the longer of the two
     - as both; the core fetches the reset values once both have ended

The ``rst_n`` minimum includes four ``apb_clk`` cycles so that the APB side
sees the core's reset through its synchronizer and abandons a handshake in
flight. A reset acts two edges of its clock after the pin falls, and ends
two edges after it rises. No port accepts a transfer while the logic behind
it is in reset. ``prim_ready``, ``tile_valid`` and ``apb_pready`` are low
from the second edge of their own clock after their domain's reset pin falls
(the pin falling between edges), the edge at which the reset acts, and stay
low while that reset lasts. An APB access may begin its setup phase at the
second ``apb_clk`` edge after ``apb_rst_n`` rises, not earlier.

The refresh after a core reset, in which the core fetches the committed set
through the handshake, stays pending on the APB side until its handshake has
ended. The APB side's synchronizers of the core's status have no reset, so a
core reset that overlaps an APB reset is still seen. Both resets may be
released in either order and with any gap:

- When the two resets overlap, the core fetches, once both have ended, the
  committed set that the APB reset left, which is the reset values, and
  raises ``prim_ready``.
- An APB reset that meets the refresh before its handshake has ended
  withdraws it, and the refresh is made again once the APB reset has ended.
  The core then holds the reset values. A core that captured the withdrawn
  set before the withdrawal applies it and may raise ``prim_ready`` with it,
  and the reset values replace it at the next primitive boundary.
- An APB reset after the refresh has ended leaves the core's set as it is, as
  an APB reset alone does.

STATUS.idle reads 1 during a core reset, since nothing is in flight.
STATUS.applied reads 0 after an APB reset alone until the next commit has been
applied, because the committed set then differs from the core's working set.
After an APB reset that meets the refresh, it reads 0 from the APB reset and 1
once the repeated refresh has ended and the core has applied its set.
Only a COMMIT write holds ``apb_pready`` low, for the length given in the
interface document (section Registers). The fetch after a core reset never
stalls other accesses, and a commit that meets it waits for its own handshake.

Drain handshake
---------------

The SoC's clock controller stops ``clk`` while the raster unit holds no work.
In revision 0 it could not tell when that was: STATUS.idle covers only the
port register through edge setup, and ``prim_ready`` stays high in an empty
block, so a primitive offered while ``clk`` is stopped would be counted as
sent by primitive assembly and lost. Revision 1 adds a four-phase handshake
between software and the core. Software sets CONTROL.drain, the core stops
taking primitives and reports drained once every primitive that it took has
left as tiles, and software stops ``clk``. To restart, software starts
``clk`` and clears ``drain``.

Request
~~~~~~~

``drain`` is the APB register ``u_apb_regs.drain``. It is reset to 0 by
``apb_rst_n`` and by nothing else, is loaded by a CONTROL write at the end of
its access phase and reads back in the next access. It is not part of the
committed set and has no handshake of its own. The core takes it through the
two-flop synchronizer ``u_config_sync.u_drain_sync``, which ``rst`` clears.
Its output is called the synchronized request below.

While the synchronized request is high, the input queue loads ``prim_ready``
(register ``u_input_queue.ready``) with 0, whatever its other conditions. A
handshake in a cycle in which ``prim_ready`` is still high completes as
usual, including one in the cycle in which the synchronized request arrives,
and that primitive is rasterized and drained like any other. Once the request
is withdrawn, ``prim_ready`` follows its revision 0 conditions again (a
working set held and room in the queue).

Drained in the core
~~~~~~~~~~~~~~~~~~~

``u_config_sync.drained`` is reset to 0 by ``rst`` and loads at every ``clk``
edge the AND of these terms:

- the synchronized request is 1;
- ``prim_ready`` is low (``u_input_queue.ready`` is 0);
- the core is out of reset and holds a working set (``u_config_sync.valid``
  is 1);
- no configuration handshake or unapplied set is outstanding
  (``u_config_sync.u_req_sync.second_stage``, ``u_config_sync.ack`` and
  ``u_config_sync.pending`` are 0);
- every register that can hold a primitive, subtriangle, setup record or tile
  is empty, by the valid bits in the table below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register (empty when 0)
     - Holds
   * - port register
     - ``u_input_queue.port_valid``
     - a primitive taken at the port
   * - input queue
     - ``u_input_queue.write_pointer`` not equal to ``read_pointer``
     - entries in the five register files (at most 127, so equal pointers
       mean none)
   * - 
     - ``u_input_queue.read_first``, ``read_second``
     - a read in flight
   * - 
     - ``u_input_queue.next_valid``
     - the capture register's entry behind the head
   * - 
     - ``u_input_queue.head_valid``
     - the head register, which the flow-through path also loads
   * - convert
     - ``u_front_end.u_convert.stage1_valid``, ``conv_valid``
     - a primitive in either stage
   * - classify
     - ``u_front_end.u_classify.issue_history[1:0]``, ``split_start``
     - a triangle being sent vertex by vertex, a split decided
   * - splitter
     - ``u_front_end.u_splitter.step[4:0]``, any bit
     - a split in progress
   * - reinsertion stack
     - ``u_front_end.u_splitter.depth[2:0]``, any bit
     - subtriangles on the stack
   * - projection
     - ``u_front_end.u_project.valid[7:0]``, ``vtx_valid``
     - vertices beside the reciprocal, in projection and at its output
   * - edge setup
     - ``u_edge_setup.step[5:1]``, ``record_pending``
     - a triangle from its third vertex to its record
   * - setup queue
     - ``u_setup_queue.stored_count[6:0]``, any bit
     - records in the SRAMs
   * - 
     - ``u_setup_queue.hold_valid``
     - a record waiting for a write slot
   * - 
     - ``u_setup_queue.read_pending``, ``fetch_valid``
     - a read in flight, the fetched next head
   * - 
     - ``u_setup_queue.head_valid``
     - the head register, which is also the flow-through register
   * - tile walker
     - ``u_tile_walker.candidate_valid``
     - the record being walked and its next tile
   * - coverage array
     - ``u_tile_walker.broadcast_valid``
     - the tile in the sample lanes and in the partial mask register
   * - 
     - ``u_coverage.tile_wr_valid``
     - the finished tile record
   * - output queue
     - ``u_output_queue.count[7:0]``, any bit
     - tile records in the register files (up to 128, so the pointers
       cannot tell)
   * - 
     - ``u_output_queue.read_issued[1:0]``
     - reads in flight
   * - output register
     - ``u_output_queue.tile_valid``, ``skid_valid``
     - both entries

The other registers on the data path have no valid bit of their own and hold
work only while a bit above is set. Edge setup's vertex registers hold
vertices 0 and 1 only while the later vertices of the same triangle are in
``u_project.valid`` or ``vtx_valid``. The reciprocal's stages run beside
``u_project.valid``. Classify's triangle register and the splitter's result
registers hold a triangle only while ``issue_history``, ``split_start`` or
``step`` is set. ``fill_from_queue`` repeats ``read_issued[1]``.

Every transfer between these registers clears the valid bit of its source at
the same ``clk`` edge at which it sets the valid bit of its destination, and
both hold on the stall. A primitive, record or tile that is dropped (discard,
cull, a zero mask) clears its bit. So from the handshake at the port to the
tile handshake at the east edge, some term holds the work at every edge, and
``drained`` cannot read 1 while a record moves between stages. No term is a
present-cycle handshake (``prim_valid``, ``iq_take``, ``sq_take``,
``tile_ready``). Each is a register output, so every path into ``drained``
has a whole ``clk`` cycle.

Drained in the APB domain
~~~~~~~~~~~~~~~~~~~~~~~~~

The two-flop synchronizer ``u_apb_regs.u_drained_sync`` carries
``u_config_sync.drained`` into the APB domain. Like the other status
synchronizers it has no reset. STATUS.drained is the AND of:

- the synchronized drained value is 1;
- ``drain`` is 1;
- ``u_apb_regs.drained_low_seen`` is 1;
- no commit or fetch handshake is in flight on the APB side and the core is
  not seen in reset (``commit_pending``, ``copied``, ``request``,
  ``releasing``, ``stale`` and the output of ``u_core_reset_sync`` in
  ``u_apb_regs`` are 0).

``drained_low_seen`` is the guard against a stale 1. It is cleared by
``apb_rst_n`` and in every cycle in which ``drain`` is 0, and it is set at the
first ``apb_clk`` edge after ``drain`` has risen at which the synchronized
drained value is 0. A 1 that the core reported under an earlier request and
that is still on its way through the synchronizer is therefore never read as
drained for a new request. STATUS is read through the read data register, so
a read returns the terms as they stand at the edge that ends its setup phase.

In revision 2 the synchronized drained value (``drained_seen``, the output of
``u_drained_sync``) also refuses COMMIT writes. A write to COMMIT whose setup
phase ends at an ``apb_clk`` edge at which it reads 1 sets the error bit at
that edge, as an access outside the map does, and the handshake is not
started. Because ``u_config_sync.drained`` changes only at ``clk`` edges, and
``clk`` may only be stopped once STATUS.drained has read 1, the value stays 1
for the whole stop, whatever the APB side does: an APB reset, a CONTROL
write of 0 and both resets together (the core reset needs ``clk`` edges to
act) leave it at 1. It falls only after ``clk`` runs with ``drain`` at 0:

- the core's synchronized request falls at the second or third ``clk`` edge
  after the CONTROL write, and ``u_config_sync.drained`` at the next one;
- ``drained_seen`` falls at the second or third ``apb_clk`` edge after that.

At the planned clocks the first three steps take at most four ``clk`` cycles,
3.6 ns, so ``drained_seen`` reads 0 from the second ``apb_clk`` edge after
the CONTROL write's access phase. A COMMIT write in the next access, or after
one idle cycle, is refused, and one after a STATUS read is taken.

The synchronizer has no reset. After power-up its value is unknown until
``clk`` and ``apb_clk`` have run through the core reset (``rst_n``), which
clears ``u_config_sync.drained``, and for two ``apb_clk`` edges after it.
From then on it reads 0 until the block drains. An APB reset alone does not
change it. Software brings the block up with both resets and both clocks
running, as section Resets asks, before its first COMMIT, so the error bit
and ``apb_pready`` are never unknown after reset.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Lag
   * - CONTROL write, at the ``apb_clk`` edge that ends its access phase
     - the synchronized request changes
     - the second or third ``clk`` edge after it
   * - the same write
     - ``prim_ready`` falls after a request, or may rise after a withdrawal
     - the third or fourth ``clk`` edge after it
   * - the ``clk`` edge that clears the last term, such as the last tile
       handshake
     - ``u_config_sync.drained`` rises
     - the next ``clk`` edge
   * - ``u_config_sync.drained`` changes
     - the synchronized drained value changes
     - the second or third ``apb_clk`` edge after it
   * - the synchronized drained value and the guard are 1
     - STATUS.drained reads 1
     - in a read whose setup phase ends at a later ``apb_clk`` edge
   * - CONTROL write of ``drain`` = 0
     - STATUS.drained reads 0
     - in every later read

At the planned clocks (``clk`` at 1.0 or 1.1 GHz, ``apb_clk`` at 100 MHz) a request
into an empty block therefore gives ``drained`` in the core by the fifth
``clk`` edge after the write, before the next ``apb_clk`` edge. A STATUS read
in the access right after the write returns 0, and a read whose setup phase
ends at the third ``apb_clk`` edge after the write or later returns 1.

Spacing of request, withdrawal and new request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at least four times as fast as ``apb_clk``. The core sees a
change of ``drain`` by its third ``clk`` edge after the write and updates
``prim_ready`` and ``drained`` at the fourth. That edge comes before the next
``apb_clk`` edge, with almost one ``clk`` cycle to spare, so the APB
synchronizer samples the new ``drained`` at the first ``apb_clk`` edge after
the write and shows it from the second. Hence the shortest spacing that the
design supports is the APB's own, two ``apb_clk`` cycles between CONTROL
writes in consecutive accesses:

- Request to withdrawal. A request that stands for one access still lasts
  eight ``clk`` cycles or more, so the core always sees it. ``prim_ready`` is
  low for about that long, and the block goes on as before.
- Withdrawal to new request. The new request's guard is first evaluated at
  the first ``apb_clk`` edge after its write, from the synchronizer output of
  the edge before, which already carries the 0 that the core loaded after the
  withdrawal. The guard is therefore set by a 0 from after the withdrawal, and
  every later 1 comes from the core after it has seen the new request.

Software sequence
~~~~~~~~~~~~~~~~~

To stop:

1. Write CONTROL.drain = 1.
2. Read STATUS until drained reads 1.
3. Stop ``clk``. ``prim_ready`` stays low, so primitive assembly cannot hand
   over a primitive.

To restart:

1. Start ``clk``.
2. Write CONTROL.drain = 0. ``prim_ready`` rises with the lag above.
3. STATUS.drained reads 0 from the next access, so a new request may follow
   at once.

``clk`` must run in these cases, because each needs the core to act:

.. list-table::
   :header-rows: 1

   * - Case
     - ``clk`` runs from
     - until
   * - a commit
     - the setup phase of the COMMIT write
     - the core has applied the set (STATUS.applied reads 1)
   * - release of the core reset
     - ``rst_n`` rising
     - the core has applied the fetched set (STATUS.applied reads 1)
   * - a request
     - the CONTROL write of ``drain`` = 1
     - four ``clk`` cycles after it
   * - a withdrawal, by a CONTROL write of ``drain`` = 0 or an APB reset
     - the withdrawal, or the restart when ``clk`` is stopped
     - four ``clk`` cycles later, before ``drain`` is set again

While ``clk`` is stopped, software may read any register, write the write
registers and write CONTROL.drain = 0, but must not write COMMIT, or
CONTROL.drain = 1. In revision 2 a COMMIT write then ends with an error and
changes nothing, so a driver that cannot see the clock stop does not hang the
bus. Revision 2 does not change the rule on CONTROL.drain = 1. A CONTROL
write of 0 or an APB reset while ``clk`` is stopped clears ``drain``, and the
core lets primitives in again once ``clk`` runs. ``drain`` must not be set
again before ``clk`` has run for the four cycles that the table asks, or the
core would never see it at 0 and the guard would keep STATUS.drained at 0.

Resets and the drain handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - ``drain``
     - Core
     - STATUS.drained
     - First access after the reset ends
   * - ``rst_n`` alone
     - kept
     - ``drained`` and the synchronized request are 0 from the first edge of
       the reset, ``prim_ready`` is low as in revision 0, and after release it
       stays low while ``drain`` is set, because the request is seen again
       two edges after release, long before the fetch ends
     - can still read 1 in a read whose setup phase ends up to three
       ``apb_clk`` edges after the core's reset takes effect; then 0 until the
       fetched set has been applied and the core has drained again
     - CONTROL reads the kept ``drain``; STATUS.drained reads 0
   * - ``apb_rst_n`` alone
     - 0 from the first edge of the reset
     - sees ``drain`` at 0 once ``clk`` runs; ``prim_ready`` rises if the core
       holds a working set and has room
     - 0 until a new request has drained
     - CONTROL reads 0, STATUS.drained reads 0, INFO reads 0x0000_0108
   * - both
     - 0
     - as for ``rst_n``, and ``prim_ready`` rises after the fetch
     - 0 until a new request has drained
     - as for ``apb_rst_n``

The minimum reset lengths of revision 0 still hold. A core reset clears
``drained`` and ``u_drain_sync`` at its first edge, and an APB reset of four
``apb_clk`` cycles keeps ``drain`` at 0 for longer than the core needs to see
it.

Unit interfaces
---------------

Inside ``rast`` the core units share one synchronous, active-high reset
``rst`` (from ``rast_reset_sync``) and one stall scheme. A pipeline stage
advances only while its copy of the stall is low. The stall is known one
cycle ahead, so a stage never loses data: every producer that can still push
while the stall is being registered is counted in the threshold that raises
it. Pipeline registers that hold on the stall sit behind a ``rast_clock_gate``
whose enable is the inverted stall (or'ed with ``rst``), with its test enable
on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - input queue
     - convert
     - ``iq_valid``, ``iq_data[319:0]``, ``iq_take``
     - head of the queue from a register; ``iq_take`` pops it in the cycle
       it is high, and the next head may follow in the next cycle
   * - input queue
     - configuration transfer
     - ``iq_empty``
     - port register and queue empty
   * - front end
     - edge setup
     - ``vtx_valid``, ``vtx_index[1:0]``, ``vtx_x[23:0]``, ``vtx_y[23:0]``,
       ``vtx_tag[23:0]``
     - one snapped vertex a cycle, indices 0, 1, 2 of one triangle in order,
       gaps allowed
   * - front end, edge setup
     - configuration transfer
     - ``fe_busy``, ``es_busy``
     - a primitive is in flight between the input queue's read port and the
       setup queue's write port (the reinsertion stack included)
   * - edge setup
     - setup queue
     - ``rec_valid``, ``rec_data[511:0]``
     - one setup record, written in that cycle
   * - setup queue
     - tile walker
     - ``sq_valid``, ``sq_data[511:0]``, ``sq_take``
     - head record from a register; ``sq_take`` pops it
   * - setup queue
     - stall
     - ``sq_almost_full``
     - the front end must stop
   * - coverage array
     - output queue
     - ``tile_wr_valid``, ``tile_wr_data[111:0]``
     - one tile record, written in that cycle
   * - output queue
     - stall
     - ``oq_almost_full``
     - everything from the input queue's read port to the output queue's
       write port must stop
   * - stall
     - front end, edge setup
     - ``stall_fe[]``
     - registered ``oq_almost_full | sq_almost_full``, one copy a group
   * - stall
     - setup queue read side, walker, coverage
     - ``stall_be[]``
     - registered ``oq_almost_full``, one copy a group
   * - configuration transfer
     - front end, edge setup
     - ``cfg_*`` working set, ``cfg_hold``
     - working set, stable while any primitive is in the front end;
       ``cfg_hold`` stops the front end from taking new primitives
   * - configuration transfer
     - input queue
     - ``cfg_valid``
     - the core holds a working set; ``prim_ready`` stays low until then
   * - configuration transfer
     - input queue
     - ``drain_seen``
     - the synchronized drain request; ``prim_ready`` is loaded low while it
       is high
   * - APB registers
     - configuration transfer
     - ``drain_request``
     - ``u_apb_regs.drain``, a level, into ``u_drain_sync``
   * - configuration transfer
     - APB registers
     - ``core_drained``
     - ``u_config_sync.drained``, a level, into ``u_drained_sync``
   * - input queue, setup queue, tile walker, coverage array, output queue
     - configuration transfer
     - ``prim_ready``, ``iq_busy``, ``sq_empty``, ``walk_busy``,
       ``tile_wr_valid``, ``oq_busy``
     - the drained terms of these units, each the OR (for ``sq_empty`` the
       NOR) of the valid bits listed in section Drain handshake

The working set signals are ``cfg_vp_scale_x[23:0]``, ``cfg_vp_scale_y[23:0]``,
``cfg_vp_offset_x[23:0]``, ``cfg_vp_offset_y[23:0]``,
``cfg_scissor_xmin[15:0]``, ``cfg_scissor_xmax[15:0]``,
``cfg_scissor_ymin[15:0]``, ``cfg_scissor_ymax[15:0]``, ``cfg_guard_x[15:0]``,
``cfg_guard_y[15:0]`` and ``cfg_cull[1:0]``.

Setup record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0, 49:25, 101:50
     - edge 0: A, B (25 bits with sign), E0 (52 bits with sign)
   * - 203:102
     - edge 1, same layout
   * - 305:204
     - edge 2, same layout
   * - 321:306, 337:322
     - px_min, px_max (16 bits with sign)
   * - 353:338, 369:354
     - py_min, py_max
   * - 393:370
     - tag
   * - 511:394
     - zero

Memory wrappers
~~~~~~~~~~~~~~~

``rast_regfile_128x64`` has ``clk``, ``scan_en``, ``wen``, ``waddr[6:0]``,
``wdata[63:0]``, ``ren``, ``raddr[6:0]`` and ``rdata[63:0]``. A read with
``ren`` high in cycle t gives ``rdata`` from a capture register in cycle t+2,
whatever the stall, and holds it until the next read's data arrives. The
write and read clocks of the macro are gated by ``wen`` and ``ren``.

``rast_sram_64x256`` has ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[5:0]``,
``wdata[255:0]`` and ``rdata[255:0]``, with the same read timing. Its clock
is gated by ``ce``.

``rast_clock_gate`` has ``clk``, ``enable``, ``scan_en`` and ``gclk``.
``rast_sync`` has ``clk``, ``rst``, ``d`` and ``q`` (two flops).
``rast_reset_sync`` has ``clk``, ``rst_n_in`` and ``rst`` (active high,
asserted and released two edges after the pin).

Flow control and the stall
--------------------------

The input queue counts an entry as used at the registered handshake and
loads its ready register from the next value of that count, so that the
handshakes in flight can never overrun the queue.
The queue holds 128 primitives, 127 in the register files and one in the head
register, so a read and a write never meet on one address. With the reader
stalled and ``prim_valid`` held high, exactly 128 primitives are accepted.

The output queue's back-pressure is registered once in ``rast_stall``. Each
copy of the register drives a few hundred enables and clock gates and is
placed at the centroid of its loads, so that together the copies reach every
pipeline enable and clock gate between the input queue's read port and the
output queue's write port within the next cycle. No multicycle path is used.
The input queue's write side and the output queue's read side are the elastic
ends and are never stalled.

The front end, from the input queue's read port to edge setup, also stops
when the setup queue is almost full. That condition is registered in the same
copies, and its threshold counts the cycle of lag and every record that can
still arrive. The setup queue raises ``sq_almost_full`` when it stores 48 of
its 64 records. The 16 places kept free cover one record in the cycle of lag,
two in edge setup, seven in the front end and six subtriangles on the
reinsertion stack. While the tile walker is busy with one triangle and the
output is stalled, the block therefore holds at most 188 unsplit primitives:
the walker's record, the queue's head, 48 stored records, one in the cycle of
lag, two in edge setup, seven in the front end, and 128 in the input queue and
its port register together. The tile walker stops, without a stall, while the
setup queue is empty. It takes the next record in the cycle in which it
leaves the last tile of the current one, without a gap, so one tile every
64 / ``SAMPLES_PER_CYCLE`` cycles holds without back-pressure over a stream of
triangles of two tiles or more.

``tile_ready`` pops the two-entry output register directly, a short path at
the east edge. A registered copy drives the output queue's reads. A read is
issued only when the output register will have a free entry after the reads
already in flight have landed, so a burst that meets a falling ``tile_ready``
can never overflow the two entries.

Every SRAM wrapper captures read data in the cycle after the read whatever
the stall, so a stall never loses a read.

Clocks and test
---------------

``clk`` runs at 0.909 ns in ``func`` (1.0 ns in releases 1.2 and 3.0) and
10 ns in ``shift``; ``apb_clk`` at 10 ns in both. The two are asynchronous.
Setup uncertainty is 30 ps and hold 8 ps in every mode, with 5% derates
early and late on cells and nets, and 10% on the macros, whose views are
typical only. Figures that rest on those views are estimates.

The clock tree's insertion delay is at most 350 ps and its skew at most
80 ps, SRAM clock pins included. The SRAMs hang on the register tree, not on
a macro tree of their own. The insertion cap also bounds how early a clock
gate sees its enable, because the gate sits near the root of its subtree and
its enable comes from a stall copy beside it.

Full scan uses 16 chains, separate for each clock domain, whose lengths
differ by at most one flop within a domain. No chain ends on a
synchronizer's first stage. Clock gates pass the clock while ``scan_en`` is
high. The flops are swapped for scan flops after the floorplan and stitched
by location after the first global placement, each scan port behind a port
buffer of its own. Once the clock tree is built, each domain is walked again
leaf by leaf, so that almost every link joins two flops on one leaf net and
needs no hold buffer for the skew between leaves.

Speed grades
------------

Release 2.0 runs ``clk`` at 0.909 ns (1.1 GHz) and release 1.2 at 1.0 ns.
Everything else is shared: the RTL, the reference model, the testbench, the
counts in cycles (33 cycles of latency, 8 cycles a tile, 3 cycles a
triangle), ``apb_clk`` and the ``shift`` mode at 10 ns, uncertainty,
derates, insertion delay and skew. The port budgets outside the block are
absolute, because the neighbours' logic does not speed up with this part, so
the block gives up the whole 91 ps inside. Bounds that the specification
ties to the core period follow it.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz (release 1.2)
     - 1.1 GHz (release 2.0)
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 909 ps
   * - ``prim_*``: outside / left inside the block
     - 450 / 550 ps
     - 450 / 459 ps
   * - ``tile_*``: outside / left inside the block
     - 500 / 500 ps
     - 500 / 409 ps
   * - APB ports, on ``apb_clk``
     - 4 ns outside
     - 4 ns outside
   * - scan ports on ``clk``, 40% of the period outside
     - 400 ps
     - 363.6 ps
   * - crossings between ``clk`` and ``apb_clk``, and the reset pins
     - 1,000 ps
     - 909 ps
   * - latency of an unsplit triangle, 33 cycles
     - 33.0 ns
     - 30.0 ns
   * - tile rate, 8 cycles a tile
     - 8.0 ns
     - 7.27 ns

At 1.0 GHz the worst classes of release 1.2 kept +25 ps at sign-off, and
release 1.0's path classes (r07) had between +32 ps (edge setup) and +62 ps
(projection) on the arithmetic cones and +93 ps on the stall copies to the
pipeline enables. At 0.909 ns each loses 91 ps, so the arithmetic classes
must gain 29 to 59 ps (3% to 7% of their data delay) and the stall copies
are at the flow's own setup margin. The gain comes first from the layout:
the kit's SLVT cells are 15% to 19% faster than the LVT cells of the same
footprint at SS, and the share of SLVT cells is held to the specification's
32%. Each stage that repairs setup repairs against 0.909 ns, and the
recovery stage returns to LVT every SLVT cell that the period does not need.
If the layout alone leaves a class short and its paths show that logic
depth limits it, one timing-only RTL change may follow: a register moved or
added in a feed-forward stage, or copied, within the 42 cycles of latency,
with the latency table and every count of data in flight updated.

Synthesis reads the functional constraints, so the new period changes the
netlist. The outline is fixed and the floorplan check holds starting
utilization to 54% within 2 points, which leaves about 470 um2 of growth in
the synthesized cells against release 1.2's netlist.

Release 1.2's layout timed at 0.909 ns missed by 65.7 ps at sign-off, with
the stall copies at -21 ps (r20). The release flow aimed at the new period
closed it with the layout alone, at 7.0% SLVT cells and 144 um2 of
synthesis growth (r21), so the RTL change was not needed.

Sample-rate derivative
----------------------

The level ``rast16`` is revision 1 with ``SAMPLES_PER_CYCLE`` = 16: sixteen
coverage lanes, four broadcast copies of the edge coefficients (one for each
group of four lanes) and a tile every 4 cycles. Every other function, port and
register is that of ``rast``, and INFO reads 16 samples per cycle, revision 1.
It is closed at 1.0 GHz (``clk`` at 1.0 ns in ``func``) at SS, 0.63 V, 100 C,
on an outline of its own at 54% starting utilization. It is release 3.0
(commit bb08ea0, run r31), and its outline of 206.550 x 139.320 um stands in
its locked limits as a goal on die area (28,760 to 28,790 um2).

The size reaches the top as a define from the level's design description,
which ``rast.v`` reads for the parameter's default (8 without it). Elaboration
stops on any size other than 8, 16 or 32. Synthesis, the simulator, the
proofs and sign-off take the define from that one description, and the
locked limits hold ``rast16`` to 16 samples and at most 4 cycles a tile and
``rast`` to 8 and 8, so that no tool can build 8 samples under the
derivative's name unnoticed. One SDC for each mode serves both levels, with
the core period from the level's settings.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rast`` (release 1.2 at 1.0 GHz)
     - ``rast16``
   * - samples per cycle, cycles a tile
     - 8, 8
     - 16, 4
   * - latency of an unsplit triangle
     - 33 cycles
     - 29 cycles
   * - synthesized cells (registers), at 1.0 ns
     - 56,403 (11,430)
     - 58,614 (11,909)
   * - synthesized cell area, without macros
     - 8,426.6 um2
     - 8,797.3 um2
   * - cell area with scan flops
     - 9,212 um2
     - 9,665 um2
   * - die
     - 203.526 x 137.160 um
     - 206.550 x 139.320 um

The derivative's first synthesis (r24) came to 58,614 cells against about
58,500 expected from the trial synthesis of r01. The tile walker grew by
1,646 cells and 487 registers (the two extra broadcast copies) and the
coverage array by 893 cells. Through layout the 8-sample block grew by about
9%, so about 64,000 cells are expected after layout.

The outline follows from the first synthesis at 54% starting utilization and
1.5:1, as the outline script derives it: (9,665 + 5,078) / 0.54 =
27,302 um2 of core, which at 1.5:1 is 202.2 x 134.9 um, on the row and site
grid 202.230 x 135.000 um, inside a die of 206.550 x 139.320 um
(28,776.5 um2) with the 2.16 um ring. It is frozen after the first full pass.

The floorplan keeps ``rast``'s order from west to east. The west band keeps
the area in which the front end met 1.0 GHz in release 1.2, where 6,774 um2 of
front-end cells and the five input-queue register files filled
111.19 x 132.84 um at a density of 0.554. The setup queue's west edge is
placed so that the derivative's front end and input queue fill the band at
0.55, which puts it at 112.0 um, 0.54 of the core width. The east band takes
the growth of the tile walker and the coverage array. Each broadcast copy
feeds only its own four lanes, so the placer puts it among them. The output
queue sits at the east edge with its pins facing the array. Ports keep
release 1.0's sides and order, spread over the new edges, and the power grid,
clock tree and scan chains are derived from the new outline by the same
scripts.

16-sample part at 1.1 GHz
-------------------------

Release 4.0 is ``rast16`` closed at 1.1 GHz (``clk`` at 0.909 ns in
``func``) at SS, 0.63 V, 100 C. Its function is that of release 3.0 (revision
1 at 16 samples per cycle), and so are its outline of 206.550 x 139.320 um,
its pins and its pin order, so that integration can exchange one 16-sample
grade for the other. It delivers a tile every 3.64 ns against 4.0 ns.
Release 3.0 stays the 1.0 GHz grade of ``rast16`` and is rebuilt from its
commit. Release 2.0 (``rast`` at 1.1 GHz) stays on the main branch, and its
synthesized netlist and final DEF must stay those of r22.

What changes and what does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL, both SDCs, the testbench and the reference model stay as locked,
  and no RTL change is made for this grade. The locked limits still hold
  ``rast16`` to 16 samples and at most 4 cycles a tile.
- ``clk`` is 0.909 ns in ``func``. ``apb_clk`` stays at 10 ns, and both
  clocks stay at 10 ns in ``shift``. Uncertainty, the 5% derates, the 10%
  derate on the macros' typical-only views, insertion delay (350 ps at most)
  and skew (80 ps at most, macro clock pins included) are absolute and do
  not change.
- Outline, pins and pin order are those of release 3.0 (the pin table of
  r25), and the die area goal in the locked limits (28,760 to 28,790 um2)
  stands. Macro places, power grid, clock structure and the 16 scan chains
  stay as in release 3.0 unless a report of this job shows that one of them
  limits the period. Such a change is justified in its run record.
- The flow places the setup queue from the synthesized front end's area, so
  a netlist grown at the shorter period would move both SRAMs about 1.6 um
  east, with their straps and channel. The level's flow settings therefore
  hold the setup queue's west edge at release 3.0's place
  (``RAST_SETUP_QUEUE_X`` = 112.050 um), and every macro stays where release
  3.0 has it. The macro places of each final DEF are compared with release
  3.0's.

Counts in cycles stay those of release 3.0: 29 cycles of latency, 4 cycles a
tile and 3 cycles a triangle. The port budgets outside the block stay in
absolute time, because the neighbours' logic does not speed up with this
part, so the block gives up the whole 91 ps at its ports. The 40% budget of
the ports without a named budget and the crossings' one-period bounds follow
the period, as the functional SDC derives them from it.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz (release 3.0)
     - 1.1 GHz (release 4.0)
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 909 ps
   * - ``prim_*``: outside / left inside the block
     - 450 / 550 ps
     - 450 / 459 ps
   * - ``tile_*``: outside / left inside the block
     - 500 / 500 ps
     - 500 / 409 ps
   * - APB ports, on ``apb_clk``
     - 4 ns outside
     - 4 ns outside
   * - scan ports on ``clk``, 40% of the period outside
     - 400 ps
     - 363.6 ps
   * - crossings between ``clk`` and ``apb_clk``, and the reset pins
     - 1,000 ps
     - 909 ps
   * - latency of an unsplit triangle, 29 cycles
     - 29.0 ns
     - 26.4 ns
   * - tile rate, 4 cycles a tile
     - 4.0 ns
     - 3.64 ns
   * - setup rate, 3 cycles a triangle
     - 3.0 ns
     - 2.73 ns

Core period
~~~~~~~~~~~

The core period of a level stands in five places:

- the level's flow settings, as ``RAST_CORE_PERIOD`` in ps (909 for
  ``rast16``), which the Makefile and the functional SDC read;
- the sign-off configuration's ``func`` mode, which takes it from
  ``core_period_ps`` in the configuration's ``[vars]``;
- the design description's ``clk`` (``period_ns`` and ``target_ns``);
- the design description's bench runs (``+period_ns``);
- the sign-off configuration's further bench runs, whose ``+period_ns``
  comes from ``core_period_ns`` in ``[vars]``.

The period is set once for the level, in its flow settings, and each
sign-off configuration states it once in ``[vars]``. Sign-off holds the first
four places to the locked limits or to each other, but nothing in it checks
the further bench runs. Those would run the gate checks, the drain run and
the reset runs at 1.0 ns against a 0.909 ns part and still pass.
``make check-period`` reads the flow settings and fails when any of the five
places gives another period. CI runs it for both levels.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The floorplan check holds starting utilization to 54% within 2 points, and
it reads the placed design, on which release 3.0 stands at 54.99% (53.99% at
the floorplan). The room is about 1 point, about 270 um2 or 3% of the
synthesized cells, not the 5% that the floorplan's figure suggests.
Synthesis reads the functional SDC, so the new period changes the netlist.
At the same change release 2.0 grew by 144 um2 (1.7%) in synthesis and ended
at 55.75% on the placed check. The baseline (r32) records the synthesized
growth and the placed reading. A netlist that would exceed 56% is brought
back within the room in synthesis before any layout, because the outline is
a locked goal.

Budget at 0.909 ns
~~~~~~~~~~~~~~~~~~

Each of release 3.0's path classes at SS (r29) loses 91 ps at 0.909 ns.

.. list-table::
   :header-rows: 1

   * - Class, setup at SS
     - 1.0 ns (r29)
     - 0.909 ns
   * - tile walker, register to register
     - +25.8 ps
     - -65.2 ps
   * - reciprocal
     - +27.9 ps
     - -63.1 ps
   * - splitter
     - +28.6 ps
     - -62.4 ps
   * - projection
     - +29.8 ps
     - -61.2 ps
   * - classify
     - +30.0 ps
     - -61.0 ps
   * - edge setup
     - +30.1 ps
     - -60.9 ps
   * - shared reciprocal into projection
     - +30.5 ps
     - -60.5 ps
   * - coefficient broadcast into the coverage array
     - +32.8 ps
     - -58.2 ps
   * - convert
     - +33.4 ps
     - -57.6 ps
   * - stall copies to pipeline enables
     - +114.8 ps
     - +23.8 ps
   * - clock-gate enables
     - +131.2 ps
     - +40.2 ps
   * - shared reciprocal into the splitter
     - +133.9 ps
     - +42.9 ps
   * - setup queue control
     - +145.1 ps
     - +54.1 ps
   * - into the setup queue macros (estimate)
     - +164.5 ps
     - +73.5 ps

The arithmetic units, the tile walker and the coefficient broadcast miss by
58 to 65 ps, about 7% of their data delay, before the flow's own setup
margin. The whole block misses by 65.2 ps, against release 1.2's 65.7 ps at
the same period (r20). Release 2.0 closed that gap by the layout alone, with
7.0% SLVT cells and 2% more cell area, and it met the coefficient broadcast
at this period too (-65.1 ps in r20, +29.3 ps after its layout, r21). What is
new is the tile walker. At 16 samples it is release 3.0's worst class
(+25.8 ps, against +44.9 ps at 8 samples), and its paths into the broadcast
copies and the array's write valid are watched first.

Every stage that repairs setup aims at 0.909 ns, and the recovery stage
returns to LVT each SLVT cell that the period does not need. The SLVT share
stays within the specification's 32% of cells. Goals on power, leakage,
area, SLVT share and hold buffers are set from the baseline at 0.909 ns
(r32) before the first closure run, since release 3.0's goals do not carry
over to the new period.

Hold and power
~~~~~~~~~~~~~~

Hold is repaired as in release 3.0: once on global-route parasitics, and by
the removal rounds of the recovery stage after routing. Release 3.0's margins
(22 ps at global route, 8 ps in the recovery) are not reused. Both margins
are the router's optimism measured on a layout of this job at 0.909 ns
routed with the recovery stage off (r33), whose figures at global route and
sign-off's after routing describe the same netlist. That layout gave at most
25.1 ps at global route and 5.3 ps on the routed extraction, so release 4.0
repairs with 26 ps at global route and keeps 8 ps in the recovery.

Three layouts at this period left the same knot of two nets at an input
queue register file's pins (r33, r34), where through-routes on M5 beside the
pin edge crowd the pins' vias. The level's flow settings keep M5 free
0.25 um (five tracks) beside every macro pin edge
(``RAST_PIN_EDGE_KEEPOUT``), so the pins are reached along M4 from the
channel, and the recovery stage routes the nets at any router marker again.
Release 2.0 does not set the keep-out and is unchanged.

Power rises with the frequency and the repair. At the same change release
2.0's cell power rose by 17% and sign-off's macro figure by 0.9% (r20, r22).
Applied to release 3.0's 9.15 mW of cells and 24.29 mW of macros at TT with
the workload, the block comes to about 35.2 mW. The power grid is unchanged,
and the static IR drop is expected near 0.37%, against 0.35% at 1.0 GHz and
the 2.5% allowed. Both figures rest on the macros' stated power and are
estimates. Release 3.0's layout at 0.909 ns measured 33.57 mW (r32), and
release 4.0 33.68 mW with 0.53% of static drop (r34, r35).

If the period is missed
~~~~~~~~~~~~~~~~~~~~~~~

- The attempts use the layout alone: the critical cones weighted in
  timing-driven placement, the SLVT budget opened on those cones, and cell
  or broadcast-copy placement changed where the worst paths show long wires.
- The RTL is shared with release 2.0 and stays locked in this job. A class
  that three different, well-founded layout attempts leave short stays on
  the pending list with its best figure and the paths that limit it. The rest
  of the job goes on from the best routed database, and the README says that
  release 4.0 is not signed off.
- A timing change to the RTL would be a revision 2 of its own, planned and
  reviewed later.

Releases on the main branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main branch holds release 2.1 (``rast``, 8 samples, revision 1) and
release 4.3 (``rast16``, 16 samples, revision 2, with spare cells), both at
1.1 GHz and both laid out from the branch's sources. Release 4.2 is revision
2 made in metal on release 4.1, and its metal stage (section Revision 2 in
metal) needs release 4.1's sources, so releases 4.2, 4.1 and 2.0 are rebuilt
from a clean clone of commit 76f3f7f beside the lock. That commit's
``make LEVEL=rast16 signoff`` rebuilds release 4.1 and then release 4.2, and
its ``make signoff`` release 2.0. Release 4.0 is rebuilt from a clean clone
of 1e521f1 beside the lock. Once the period of ``rast16`` moved (commit
e24512d), a clone of any earlier commit fails ``signoff lock`` against the
lock, which compares every locked file whatever the level, so release 3.0 is
rebuilt from a clean clone of bb08ea0 in a folder with no lock beside it and
judged by the limits committed there. The release history gives the
commands for every release.

Spare cells in the 16-sample part
---------------------------------

Release 4.1 is release 4.0 laid out again with spare cells, so that the next
change to its function, or a late hold or slew fix, can be made in metal
only. Release 4.0 has no unused cell on the die, and any such change there
needs new base layers. The change itself (ECO 2) is not part of release 4.1.

The RTL, both SDCs, the testbench and the reference model stay as locked,
and ``clk`` stays at 0.909 ns. Outline, pins, pin order, macro places, the
power grid, the clock structure and the 16 scan chains with their flops are
release 4.0's, and every target and goal of release 4.0 holds. Release 4.0
stays buildable from its commit, and ``rast`` gets no spare cells. The flow
adds the spares to ``rast16`` alone, under a level setting; synthesis makes
none.

Spare group
~~~~~~~~~~~

The mix follows what a metal-only change in this block needs: a control fix
the size of ECO 1 (seven flops, four of them on ``apb_clk``, and about sixty
gates), a changed constant such as the INFO revision, which synthesis folds
into the APB read multiplexer, and a buffer for a hold or slew fix. Every
cell is LVT, the threshold voltage of most of the logic, so that a spare in
use times like the cells around it, and each is the smallest drive of its
function.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Width (um)
     - Use
   * - ``nand2_0``, ``nand2_1``
     - NAND2xp33
     - 2
     - 0.216
     - control terms, and with the inverters any gate
   * - ``nor2_0``, ``nor2_1``
     - NOR2xp33
     - 2
     - 0.216
     - control terms
   * - ``inv_0``, ``inv_1``
     - INVxp33
     - 2
     - 0.162
     - polarity, a changed constant bit
   * - ``aoi22``
     - AOI22xp33
     - 1
     - 0.324
     - a two-way select, a read multiplexer leg
   * - ``oai22``
     - OAI22xp33
     - 1
     - 0.324
     - a two-way select
   * - ``xor2``
     - XOR2xp5
     - 1
     - 0.486
     - a compare or a flipped bit
   * - ``buf``
     - BUFx2
     - 1
     - 0.270
     - a hold or slew fix
   * - ``flop``
     - SDFHx1, the chains' scan flop
     - 1
     - 1.350
     - a state bit
   * - ``tie``
     - TIELOx1
     - 1
     - 0.162
     - holds every input of the group low

A group is 12 cells in one row, 4.104 um wide and 1.108 um2. Each instance is
named ``spare_<group>_<role>`` (``spare_07_aoi22``), and the tie drives the
net ``spare_<group>_low``. Every input of the group is on that net, the flop's
data, scan input and scan enable included, and every output is left open.
Sign-off's frozen check of a later metal-only change matches ``spare_*``.

The flop's clock pin is on the root net of its domain's clock before the
tree is built, so that the tree takes it as an ungated sink. It then has no
unclocked or unconstrained endpoint, which CI and sign-off would fail and
which the locked SDCs cannot waive, and a change that uses it moves no sink
from one tree to the other. Its data pin is constant, so it has no timing
check. The four groups that reach the most APB registers carry their flop on
``apb_clk`` and the other 36 on ``clk``.

Spare flops stay out of the 16 chains. The scan stitch and restitch skip
``spare_*``, so the chains keep release 4.0's lengths and flops, and a
spare flop with its scan enable tied low cannot break a shift. The full-scan
item of the floorplan check lists the spare flops apart, with that reason,
and fails if one is on a chain. A change that uses a spare flop stitches it
into its own clock's chain in metal.

Room and count
~~~~~~~~~~~~~~

The floorplan check holds cells and macros over the core to 54% within 2
points, on the placed design, and it counts the spares like every other
cell. Like every tie cell, a group's tie stands aside with the taps, so a
group counts 1.064 um2. Release 4.0 reads 10,164.5 um2 of cells and
5,078.5 um2 of macros over the 27,301.1 um2 core, 55.83%, which leaves
45.6 um2 under 56.00%, or 42 groups. We place 40 groups (42.6 um2) and keep
2.9 um2 (0.011 points) for the sizing that timing-driven global placement
keeps, which moves with the placement. Release 4.1 reads 55.98% (10,205 um2
of cells, r39). The outline and the check stay as they are, and no area is
taken from the design's own cells.

Places and distances
~~~~~~~~~~~~~~~~~~~~

Synthesis keeps the names of registers and clock gates only, so the control
logic is found by its registers' names, given in the level's settings:

.. list-table::
   :header-rows: 1

   * - Control logic
     - Registers
     - Cells in release 4.1
   * - APB registers and configuration synchronizers
     - ``u_apb_regs.*``, ``u_config_sync.*``
     - 841
   * - splitter
     - ``u_front_end.u_splitter.*``
     - 2,505
   * - front-end control: the valid registers and classify's split decision
     - ``u_front_end.*valid*``, ``u_front_end.u_classify.split_*``
     - 318

The stall register has no flop of its own. Each bit of ``u_stall`` is a
copy placed beside its group of loads, so the copies count as other logic.
The front end's clock gates are left out too, because the clock-tree stage
moves them after the groups are fixed (one moved 27 um in r38), and a change
to a gated clock is made in the enable logic, not at the gate.

Every control cell must have a complete group within 15 um, and every other
cell one within 25 um. A cell is in reach of a group when the Manhattan
distance from the cell's centre to the centre of the group is within the
cell's distance. A square grid of pitch p leaves no point farther than p, so
the 25 um rule alone needs about 35 groups over the 21,000 um2 of
standard-cell area, and the control logic more.

``scripts/spare_grid.py`` (``make LEVEL=rast16 spare-table``) writes the
places into the level's spare table, one line per group with its centre and
the clock of its flop. It takes candidate places every tenth row and every
2.7 um along it, where a whole group fits inside the core and clear of every
macro's keep-out, so no group stands in a channel narrower than itself, and
puts each group where it serves the most cells still out of reach. On
release 4.0's final placement (r34c), 53 groups meet 15 and 25 um. The room
holds 40, so the other logic's distance widens first: 40 groups meet 15 and
37 um there.

The placers then move the cells around the fixed groups. On the first
layout with spares (r37) 15 control cells lay up to 2.95 um beyond 15 um,
and one clock gate 27 um after the clock tree. The table was therefore
derived again from r37's placement with 1.5 um kept in hand for the cells
that move, which widens the other logic's distance to 42 um, and its groups
were then moved by up to 4 um toward the cells left beyond their distance,
each time on the latest layout's final DEF (``SPARE_START``), until the
spare check passed on the detailed placement, after the clock tree and on
the final DEF (r38). Release 4.1 keeps every control cell within 14.7 um and
every other cell within 41.1 um (r39).

Release 4.3 is a new netlist, and the placer spreads its splitter over 83 x
86 um. Release 4.1's table left control cells up to 40.5 um from a group
there, and moving its groups stalled at 30.5 um. The table was therefore
derived anew from release 4.3's first layout and moved once on the layout
that it gave. It keeps the control logic within 18.8 um and the rest within
46.6 um, and both rules stay open in the pending list (r43).

What a metal-only change can build near each control unit, from the groups
within 15 um of at least one of its cells in release 4.1:

.. list-table::
   :header-rows: 1

   * - Control logic
     - Groups
     - ``apb_clk`` flops
     - ``clk`` flops
     - Gates
   * - APB registers and configuration synchronizers
     - 13
     - 4
     - 9
     - 130
   * - splitter
     - 23
     - 2
     - 21
     - 230
   * - front-end control
     - 17
     - 1
     - 16
     - 170

A fix the size of ECO 1 in the APB registers therefore finds its four
``apb_clk`` flops, three ``clk`` flops and sixty gates within reach. The
stall copies have 8 groups within 15 um of at least one of them.

Spares in the flow
~~~~~~~~~~~~~~~~~~

- ``flow/spares.tcl`` runs at the end of the floorplan, after the taps, the
  power grid and the floorplan's tie and buffer clean-up, from the scan swap
  hook when ``RAST_SPARE_TABLE`` is set. It places each group in the free
  row span nearest its table place, FIXED, ties the inputs and hangs the
  flop on its clock's root net. The placers then work around the groups.
- Every spare but the flop is marked do-not-touch, so that buffer removal
  and repair leave it. A flop marked so would stop the tree builder.
- The clean-up of buffers left on old scan links, at the clock-tree stage,
  skips ``spare_*``, since a spare buffer's open output would otherwise have
  it destroyed whatever its placement status.

Spare check
~~~~~~~~~~~

``make LEVEL=rast16 check-spares`` lists the groups in the database after
the clock tree and in the final DEF, and CI runs it on the placed design. It
fails when a group is incomplete or not FIXED, a spare input is not on its
group's tie net, a spare output drives a load, a spare flop is on a chain or
is not clocked from its table clock's port through buffers alone, fewer than
four spare flops are on ``apb_clk``, or a standard cell lies farther from a
complete group than its distance. It counts spare flops by clock domain and
draws a map of the groups over the layout. ``make LEVEL=rast16
test-spare-check`` plants each kind of bad input once and fails if the check
passes one.

Sign-off judges release 4.1 with the same limits and configuration as
release 4.0. Both proofs and sign-off's comparisons against the RTL must see
the spares as unobservable. Where a sign-off check cannot serve a spare cell,
the item stays on the pending list with a reason that starts with 'tool:',
and the spare check covers it. The record compares release 4.1 with release
4.0 on setup by path class, hold, insertion delay and skew of both clocks
with the spare flops, power by group, leakage, cell area by kind,
utilization and IR drop.

Revision 2 in metal
-------------------

Release 4.2 is revision 2 made on release 4.1's routed database with 11 of
its spare gates, in metal only. Its RTL and test changes are a patch set in
``eco/``, which make applies to a copy of release 4.1's sources in the build
folder, after it has rebuilt release 4.1's database byte for byte (final DEF
sha256 29dde11e..., r39). No cell is added, removed, resized or moved, fill
included. The stage, its patches and its sign-off configuration stay in the
tree and run at commit 76f3f7f, whose sources are release 4.1's. Release
4.3 carries revision 2 in its sources and needs none of them.

Patch
~~~~~

Revision 2 changes three terms of ``rast_apb_regs``. We read the synthesis
of revision 2 against release 4.1's synthesized netlist, and placed each
term at a net of the routed database that synthesis names the same way in
both, so that the one patch table (``eco/rast16_patch.tsv``) applies to the
routed database and to release 4.1's synthesized netlist alike:

- The COMMIT decode. ``_031842_`` (an AND5 of the setup phase, the write,
  the two address terms of word 8 and ``apb_pwdata[0]``) carries
  ``commit_write`` alone, to its three loads in the handshake logic. It is
  cut there, and its loads take ``commit_write`` AND NOT ``drained_seen``,
  from ``_011823_``, the synchronizer's inverted output.
- The error bit. The AO221 ahead of ``pslverr``'s input takes NOT
  ``access_error`` from ``_018698_`` on pin A2, ANDed there with the setup
  phase. That pin is cut, and takes NOT ``access_error`` AND NOT (word 8
  AND write AND ``drained_seen``). Word 8 is the AND of ``_031795_`` and
  ``_018380_``, and the write term is ``_018654_`` (write OR outside the
  map), which equals the write inside word 8.
- INFO bits 9:8. Bit 8 of the read value reaches ``prdata[8]``'s AO32 as
  ``_041321_``, which is 1 for INFO, and ``_018648_`` is 0 only for word
  10. The AO32's pin A3 is cut and takes ``_041321_`` AND ``_018648_``. Bit
  9's read value reaches the OA332 ahead of ``prdata[9]`` on pin B2 as
  ``_018687_``, which is cut and takes ``_018687_`` OR NOT ``_018648_``.

.. list-table::
   :header-rows: 1

   * - Term
     - Spare gates
     - Group
     - Cut pins
   * - commit held off
     - NAND2 (``_031842_``, ``_011823_``), INV
     - 14
     - ``_096646_/A2``, ``_085540_/B2``, ``_085388_/B1``
   * - error
     - INV (``drained_seen``), NAND2 (word 8)
     - 14
     - 
   * - 
     - NAND2 (write, ``drained_seen``), OAI22, INV
     - 08
     - ``_085420_/A2``
   * - INFO bit 8
     - NAND2 (``_041321_``, ``_018648_``), INV
     - 12
     - ``_093674_/A3``
   * - INFO bit 9
     - INV (``_018687_``), NAND2 (with ``_018648_``)
     - 12
     - ``_085365_/B2``

The cut drivers keep a load each (the AND5 drives the spare NAND2, and the
other three drive the gate that replaces their cut pin), so no gate is left
dead. Every cut and tapped net is wired on M1 to M5. The cone comparison
of the patched release netlist with release 4.1's names the 202 registers
whose next state changes: ``pslverr``, ``prdata[8]`` and ``prdata[9]``, and
behind the COMMIT decode ``waiting``, ``ready``, ``commit_pending``,
``copied``, ``sent`` and the 194 bits of ``committed``. No spare flop is
used.

Groups 14, 08 and 12 lie within the control distance of the APB registers
(13 groups in reach). Group 14 gives four gates, 08 gives three and 12 gives
four. Each keeps its flop, buffer, XOR, AOI22 and NOR2 gates.

Before the first run we estimated 11 gates from three groups and 23 nets
routed again: the 11 new nets, the nine design nets whose pins change, and
the tie nets of the three groups. No net has wiring above M5. The new paths
are all in ``apb_clk`` (10 ns), where the APB register paths keep several
nanoseconds of setup slack, and each adds two to three gates of delay, so
hold improves. The spare INVxp33 on the COMMIT decode drives three loads
within 3 um. The power of 11 small gates switching at APB rates is below a
microwatt.

Pre-check and proofs
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=rast16 eco-precheck`` compares, for every register outside
``u_apb_regs``, its fan-in cone in the resynthesis of revision 2 with that in
release 4.1's synthesized netlist, by cell type and connection with names
ignored. Where every cone is equal, sign-off's equivalence check compares
the final netlist with the resynthesis. Where any differs, it compares the
final netlist with release 4.1's synthesized netlist with the patch table
applied by the same stage, our own proof shows that netlist equal to the
resynthesis register by register, and sign-off's rtl check ties the final
netlist to revision 2's RTL. The run record says which held.

Metal stage
~~~~~~~~~~~

- make rebuilds release 4.1 from the branch and stops unless its final DEF
  equals r39's.
- ``flow/eco_patch.tcl`` applies the table's rows in order to the final
  database, each against the pin's net as the rows before left it, and
  removes the wiring of every net whose pins changed. A spare and its tie
  net are marked do-not-touch, which the stage lifts for each edit and sets
  again.
- Only the changed nets are routed, on M2 to M5, with every other net's
  wiring held, and their wiring is written into the patched database.
- The flow's finishing writes the final DEF, netlist, extraction and GDS.

Checks
~~~~~~

The ECO has its own sign-off configuration for ``rast16``, with the same
locked limits, the patched sources, the [frozen] table against release
4.1's final DEF (ports, pins, pin order, outline, placement, base layers and
clock tree kept, the layers above M5 unchanged) and goals of no cell added,
removed, resized or moved and no more than 23 nets routed again. Every
target and goal of release 4.1 holds. The spare check reads the patch table
on the final DEF: the used spares are those listed and wired as listed,
every other spare stays tied and open, the distance rules are judged on the
complete groups left, and the used groups are reported with what they have
left. Judged so, the control distance cannot hold after any change in the
APB area, because each group within reach of the APB registers is the only
one within 15 um of some control cell. On release 4.2 321 control cells lie
up to 25.62 um from a complete group (r41). The item stands in the pending
list and is printed as failed, and the three partly used groups keep 69
gates within 15 um of the APB registers. ``make LEVEL=rast16
test-spare-eco-check`` plants a used spare that the table lacks and a
listed spare left tied, and the check fails each on its own item.

Hold and leakage margins
------------------------

Hold is repaired once, on global-route parasitics, and only at ends that
miss the margin. The router's early slack at global route was at most
13.3 ps more optimistic than sign-off's final hold at FF on endpoints within
30 ps of the limit (r16, on release 1.0), so the repair keeps 14 ps on top of
the 8 ps uncertainty. On a 0.909 ns layout routed without the recovery stage
(r21) the same comparison gave 13.5 ps at the 99.9th percentile and 15.7 ps
at most. A run with 16 ps padded about 1,600 more scan links before routing
and ended with more area and hold buffers for the same hold at sign-off,
because the recovery stage repairs every end again on the routed
extraction, so the margin stays at 14 ps. The clock-tree stage repairs setup
only.

After detailed routing, a recovery stage on the routed database, before
fill, works in rounds on the flow's own extraction at both corners, with
``scan_en`` free so that shift paths are timed too:

- A hold buffer is removed when the early slack behind it, less its delay and
  that of the buffers of its chain already removed, keeps 5 ps. On its routed
  extraction the router was at most 9.6 ps optimistic against sign-off at FF
  on endpoints within 30 ps of the limit of release 1.1 (r16), all of them in
  one register group, and at most 4.2 ps at SS and 3.6 ps at FF on the first
  layout of release 1.2 (r17), whose 10 ps margin kept 755 functional buffers
  that sign-off did not need. Ends that then miss the
  margin are repaired again, and chains behind input ports are judged in the
  same way, since the port's early delay and driver are in the constraints.
- Repair cells and upsized cells are sized down and SLVT cells go back to
  LVT (same footprint) while setup keeps 20 ps in the router. The router
  read setup at least 2.7 ps worse than sign-off on every endpoint within
  100 ps of the limit (r16), so sign-off keeps more than the 20 ps that the
  SRAM estimates ask for. Setup is repaired with 25 ps in hand after the
  clock tree and at global route, which the recovery then spends.
- Clock-tree buffers, clock gates and port buffers keep their cells, so that
  insertion delay, skew and port timing stay as built.

The rounds end when none removes, swaps or resizes a cell, or when the hold
repair puts back what a round removed.

Floorplan
---------

The outline was derived at RTL freeze of revision 0 from the netlist and the
54% starting utilization (cells and macros over the core), and revision 1
keeps it, so that the abstract is unchanged. The synthesized netlist at 8 samples per cycle has
9,212 um2 of cells once the flops are scan flops, and the nine macros take
5,078 um2 (seven 128x64 register files of 8.36 x 33.60 um and two 64x256
SRAMs of 33.25 x 46.80 um). So the core needs (9,212 + 5,078) / 0.54 =
26,463 um2, which at 1.5:1 is 199.2 x 132.8 um, rounded up to the row and
track grid as 199.21 x 132.84 um, inside a die of 203.53 x 137.16 um with a
2.16 um ring. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Reason
   * - input queue
     - two columns at the west end, three macros against the west edge
       (mirrored, pins east) and two at x = 36 um (pins west)
     - both pin edges face one channel that holds the port register; the west
       pins cross the first column on M6
   * - setup queue
     - west edges at x = 113 um (0.56 of the core width), one macro flush
       with the south edge and one with the north, pins west
     - the front end holds three quarters of the cell area, so the
       cumulative area puts the split further east; the channel that the
       tile walker and coverage array need before the output queue caps it
       here, and the band between the macros carries the traffic east
   * - output queue
     - x = 172 um, stacked in the middle, pins west
     - pins face the coverage array; the output register sits between the
       macros and the east pins
   * - ports
     - ``prim_*`` west, ``tile_*`` east in data order, APB, clocks, resets and
       scan south, west of the south setup-queue macro
     - from the data flow and the neighbours' positions

Keep-outs are 5.40 um beside each macro in x and 2.16 um above and below it,
so that the M4 pins have room for their hold buffers and the rows beside a
macro still get taps. Signals use M2 to M7. M8 and M9 carry the power mesh
and the supply pins, joined to the M1 and M2 rails by straps on M5 (2.7 um
pitch), M6 (2.7 um) and M7 (5.4 um), with M8 and M9 at 10.8 um. The straps
reach the macros' M4 supply pins; the macro grid has a halo in x only, so
that stacked macros stay joined.

Verification
------------

The testbench (``tb/rast_tb.sv``) was written from this specification by an
engineer who did not write the RTL. It uses the reference model as its
scoreboard: every tile is compared in order, and the tiles of the children of
one split primitive are compared as a set, since their order is free. Unique
tags catch a lost, duplicated or reordered tile. It also checks that no port
accepts a transfer in reset, that a tile holds until taken, and that no output
is unknown after reset. The eleven runs take about 5 s together in Verilator
(each run once, on the bench of commit 55db40b).

The testbench itself stays at the ports, so that it runs unchanged on every
netlist. A second bench (``tb/rast_gate_checks.sv`` added to the same
testbench, listed as an extra bench in the sign-off configuration) binds
three checks into the macro models and the clock gate cells and reruns
``workload``, ``backpressure``, ``reset_traffic`` and ``reset_handshake``,
about 1.5 s more:

- Every macro clock pin (``rclk``, ``wclk`` of the register files, ``clk`` of
  the SRAMs) pulses in exactly the cycles whose access enable is high. The
  macro power and the static drop rest on this gating.
- The holding and working gates of the configuration transfer pass no edge
  from the fourth ``clk`` edge of a core reset until its release. A reset
  drops a captured set that is not yet applied, and the fetch after the
  reset replaces it.
- A census fails the run when the binds find other than 16 macro clock pins
  and 2 configuration gates. The configuration gates are found by instance
  name, which the flattened copy of the mutation check keeps.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - the figures (latency, cycles per tile, samples per cycle, cycles per
       triangle), then a scene-like mix under random back-pressure that gives
       the activity for power
   * - ``random`` (seeds 1 and 2)
     - random streams under random back-pressure, random configurations
       between streams, register read-back
   * - ``split``
     - near-plane splits followed at full rate by unsplit primitives, second
       guard-band splits, shared exponents of 12 and 30
   * - ``corner``
     - the model's self-checks, cull modes, zero area, NaN, infinity,
       denormals, vertices all outside one plane, a mesh in which every pixel
       is covered exactly once, edges at the guard band's extremes
   * - ``bigtri``
     - one triangle of 32x32 tiles, then 400 small ones with no
       back-pressure
   * - ``backpressure``
     - ``tile_ready`` held high, toggling, random and falling in a burst; the
       input queue filled with the output stalled; the setup queue's level:
       small triangles behind one of 576 tiles with the output stalled, at
       most 188 held
   * - ``commit``
     - commits in mid-traffic, a second commit before the first applies,
       commits that move the guard band with splits in flight, the exact
       switch after STATUS.idle, a commit during 10,000 stalled cycles with
       APB writes
   * - ``reset_traffic``
     - each reset alone and both together at minimum length in mid-traffic,
       from a random start, with an access and a primitive in the first cycle
       after release, and a core reset with ``tile_ready`` low and every
       queue full
   * - ``reset_handshake``
     - an APB reset and a core reset in each cycle of the commit handshake
   * - ``reset_refresh``
     - an APB reset in each ``apb_clk`` cycle from a core reset's release
       until after its refresh, then traffic without a COMMIT
   * - ``reset_config``
     - register map, commit A then part of B then a core reset, an APB reset
       then a core reset, APB resets after one to four commits, a commit while
       ``rst_n`` is held low
   * - ``reset_release``
     - both resets released in either order, zero to three ``apb_clk``
       cycles apart, then traffic without a COMMIT
   * - ``reset_ports``
     - ``prim_ready``, ``tile_valid`` and ``apb_pready`` after each of the
       first four edges after each reset pin falls, which must read 1 0 0 0

A run may name several tests and seeds, which run in turn (``reset_refresh``
after ``reset_handshake``, ``reset_release`` and ``reset_ports`` after
``reset_config``, and the commit run at seeds 7, 25, 52, 8 and 28), so the
list stays at the twelve runs that sign-off allows. The scoreboard closes a
primitive after 160 quiet cycles only when every set that it may still use
is decided. Otherwise the bench raises CONTROL.drain and waits for
STATUS.drained, which reads 1 only when the core holds no work, since a
primitive under a set that still gives it a tile can follow a quiet gap of
any length.

Sign-off's mutation check caught 29 of 30 drawn mutants and 20 of 20 in the
control logic (mutation check on commit 55db40b), and 27 of 30 and 20 of 20
with the testbench alone, which is what counts at a release. A stuck bit in
the setup queue's almost-full sum, which moved the threshold from 48 to 64
records, survived the earlier benches, since the stall still gates
``rec_valid`` in time and no record is lost. The ``backpressure`` run now
counts the primitives held behind a large triangle and fails at 201 against
the limit of 188 (185 held on the design).

Two survivors of the testbench are caught by the second bench only, since no
port shows them:

- The reset of ``pending`` in the configuration transfer. Without it, a set
  that was captured but not yet applied when a core reset starts is applied
  inside the reset, as soon as the front end has emptied. The fetch after the
  reset overwrites the working set before ``prim_ready`` rises. The working
  gate's edge inside the reset fails ``reset_handshake``.
- The read clock gate of one input-queue register file with its test enable
  inverted. The gate then passes every edge, but the macro reads only with
  ``ren`` high and the capture register loads only after a read, so only the
  power changes. The pin check fails in the first judged cycle of every run.

One survivor remains, the reset of the back-end stall register
(``stall_be``). Without it the register takes the output queue's almost-full
flag at the first edge of a core reset instead of zero, and that edge clears
the flag, so the register is zero again from the second edge. In that one
cycle every load of the register is also held off by a register that the same
edge clears: the setup queue's read and the tile walker's take by
``head_valid``, the walker's advance and broadcast gates by
``candidate_valid`` and ``broadcast_valid``, and the coverage array by
``broadcast_valid``. The
mutant is therefore equivalent at every port, at every other register and at
every gated clock. We tried:

- the new ``reset_traffic`` round, a core reset with the output stalled and
  every queue full, which holds the register high at the reset edge (seen
  through a probe in a scratch copy);
- the second bench, whose gate checks see no difference.

Both pass on the mutant. Only a check on the register's own value in the
first cycle of a reset could catch it, and that value has no effect. The
mutation check's flattened copy also merges the four copies into one unnamed
register, which no check in the bench can name.

Revision 1 adds to the testbench:

- A twelfth run, ``drain``, covers the drain handshake: a one-tile triangle
  into an empty block and one primitive into a drained block with STATUS read
  in back-to-back accesses, request, withdrawal and a new request in
  consecutive accesses, a commit, a core reset, an APB reset and both resets
  at zero to five ``apb_clk`` cycles after a request and after a withdrawal
  (again with the block drained and ``clk`` stopped), ``prim_valid`` held
  high through a drain, a clock stop and the restart under back-pressure, and
  the revision and the end of the map at 0x02C. Every STATUS read in every
  run checks that drained reads 1 only with ``drain`` set, the last commit
  applied, ``prim_ready`` and ``tile_valid`` low and no tile expected by the
  model.
- The second bench gains a drained check: in every ``clk`` cycle in which
  ``u_config_sync.drained`` is 1, the model holds no outstanding tile. It
  binds to the register in the RTL and to its flop by instance name in a
  netlist, and a census fails the run unless exactly one register matches.
  Sign-off runs the second bench on the RTL only, and its mutation check's
  flattened copy loses the register's name, so ``make check-drained`` runs
  ``drain`` with the second bench on the final netlist.

On the revision 1 RTL of commit c95d89e (sign-off's bench checks) the twelve
runs took about 3 s of simulation, sign-off's coverage check read 100% of
lines and branches, and its mutation check caught 28 of 30 drawn mutants with
the testbench alone (29 with the second bench) and 20 of 20 in the control
logic. The one survivor with both benches is the reset of ``stall_be``
described above.

The project's own checks cover what sign-off does not: ``make check-x`` (a
four-state simulation in which no control output is unknown after reset),
``make check-x-netlist`` (the same simulation on the final netlist with the
kit's cell models and ``scan_en`` low), ``make check-floorplan``,
``make check-targets``, ``make check-clocks`` and ``make check-scan`` (a
shift through every chain of the final netlist).

``make check-abstract`` compares the final layout's ports, pin shapes, pin
order and outline with those of release 1.0, which stand in a table written
from release 1.0's final DEF by ``make abstract-table RELEASE_DEF=...``.
``make check-clocks`` also follows the clock path of each flop that revision
1 adds back to its port, and fails where a clock gate or other logic lies on
it.

The netlists are also proved equal to the RTL in two steps. ``make equiv``
proves the synthesized netlist equal to the RTL, and ``make equiv-place`` and
``make equiv-final`` prove the placed and the final netlist equal to the
synthesized one, register by register, with ``scan_en`` held at 0. Together
they prove the hand-off netlist equal to the RTL. Sign-off's RTL check left
940 of 35,985 compare points to random cycles (r05), so it does not give that
claim alone. ``make signoff`` runs the own checks and the proofs of the
synthesized and final netlists after sign-off.
