Wilhelmite-RAST interface
=========================

This is what is seen at the ports and registers of ``rast`` in revision 1
(release 1.1), with the differences from revision 0 (release 1.0) marked
where they occur. The arithmetic behind the tile stream, the drain handshake
and its timing are in the Wilhelmite-RAST specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.1 GHz in func (1.0 GHz in releases 1.0 to 1.2), 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``prim_valid``
     - in
     - 1
     - ``clk``
     - west
     - primitive offered
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - west
     - primitive accepted when high together with ``prim_valid``
   * - ``prim_data``
     - in
     - 320
     - ``clk``
     - west
     - primitive, layout below
   * - ``tile_valid``
     - out
     - 1
     - ``clk``
     - east
     - tile record offered
   * - ``tile_ready``
     - in
     - 1
     - ``clk``
     - east
     - tile record taken when high together with ``tile_valid``
   * - ``tile_data``
     - out
     - 112
     - ``clk``
     - east
     - tile record, layout below
   * - ``apb_clk``
     - in
     - 1
     - 
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - south
     - AMBA APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - south
     - byte address; bits 1:0 are not read
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - south
     - read data, valid in the access phase with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - south
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - south
     - error: address outside the map, or a write to STATUS or INFO
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - scan chain outputs; low in the RTL until the chains are stitched

Primitive input
---------------

A primitive is transferred in a cycle where ``prim_valid`` and
``prim_ready`` are both high. ``prim_data`` must be stable while
``prim_valid`` is high and ``prim_ready`` low. ``prim_valid`` may fall before
its handshake, which withdraws the offer. ``prim_ready`` comes from a
register, gated with the synchronized core reset. It is low from the second
``clk`` edge after ``rst_n`` falls, and after the reset until the core has
fetched the committed configuration. In revision 1 it is also low while a
drain request stands (CONTROL.drain, below).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - v0.x, FP32
   * - 63:32
     - v0.y
   * - 95:64
     - v0.w
   * - 127:96, 159:128, 191:160
     - v1.x, v1.y, v1.w
   * - 223:192, 255:224, 287:256
     - v2.x, v2.y, v2.w
   * - 311:288
     - tag, copied into every tile record of the primitive
   * - 319:312
     - not read; reserved for primitive assembly's own flags, which the
       rasterizer has no use for

Tile output
-----------

A tile record is transferred in a cycle where ``tile_valid`` and
``tile_ready`` are both high. ``tile_valid`` and ``tile_data`` hold until
then.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - coverage mask, bit ``8*j + i`` for the sample in column ``i`` and
       row ``j`` of the tile
   * - 75:64
     - tile x, signed, in tiles of 8 pixels
   * - 87:76
     - tile y, signed
   * - 111:88
     - tag of the primitive

Records leave in primitive order and, within a triangle, in raster order of
the tiles (rows from top to bottom, left to right in a row). Among the
subtriangles of one split primitive the order is free. A record is never
duplicated or lost under any pattern of ``tile_ready``.

Registers
---------

All registers are 32 bits wide at word addresses. Accesses take two APB
cycles, except a COMMIT write, which holds ``apb_pready`` low until its
handshake with the core has ended and ends at once while the core is in
reset. With ``clk`` at least four times as fast as ``apb_clk``, a COMMIT
write takes at most nine ``apb_clk`` cycles from the start of its setup phase
to the end of its access phase, seven of them with ``apb_pready`` low. A
COMMIT write that meets the fetch after a core reset waits for that
handshake to end first, which brings it to at most 16 cycles. In revision 2 a
write to COMMIT into a drained block is refused with an error instead
(section Revision 2 below). Unused bits read as zero and are not written.

An access may begin its setup phase at the second ``apb_clk`` edge after
``apb_rst_n`` rises, not earlier.

The map runs from 0x000 to 0x02C. An access to a word above 0x02C, or a
write to STATUS or INFO, ends with ``apb_pslverr`` high, changes no register
and, for a read, returns 0. In revision 0 (release 1.0) the map ended at
0x028, so an access to 0x02C was an error there.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - VP_SCALE_X
     - 23:0
     - 0x010000
     - viewport half width in pixels, unsigned 16.8
   * - 0x004
     - VP_SCALE_Y
     - 23:0
     - 0x010000
     - viewport half height, unsigned 16.8
   * - 0x008
     - VP_OFFSET_X
     - 23:0
     - 0x010000
     - viewport centre x in pixels, signed 16.8
   * - 0x00C
     - VP_OFFSET_Y
     - 23:0
     - 0x010000
     - viewport centre y, signed 16.8
   * - 0x010
     - SCISSOR_X
     - 15:0 xmin, 31:16 xmax
     - 0x01FF_0000
     - inclusive pixel columns, signed
   * - 0x014
     - SCISSOR_Y
     - 15:0 ymin, 31:16 ymax
     - 0x01FF_0000
     - inclusive pixel rows, signed
   * - 0x018
     - GUARD
     - 15:0 Gx, 31:16 Gy
     - 0x0100_0100
     - guard band in clip space, unsigned 8.8 (1.0 at reset)
   * - 0x01C
     - CULL
     - 1:0 mode
     - 0
     - 0 none, 1 area below 0, 2 area above 0, 3 both
   * - 0x020
     - COMMIT
     - 0 (write 1)
     - 0
     - copies the write registers into the committed set and sends it to
       the core; reads 0. Revision 2: refused with ``apb_pslverr`` while
       the block is drained (section Revision 2)
   * - 0x024
     - STATUS
     - 0 idle, 1 applied, 2 core_reset, 3 drained
     - 
     - read only; idle: port register, input queue and front end through
       edge setup empty; applied: the last committed set is the core's
       working set; core_reset: the core is in reset; drained: the drain
       request is set and the core holds no work (specification, section
       Drain handshake)
   * - 0x028
     - INFO
     - 7:0 samples_per_cycle, 15:8 revision
     - 
     - read only: the coverage array's ``SAMPLES_PER_CYCLE`` (8, or 16 in
       ``rast16``), and the revision: 1 (0x0000_0108 at 8 samples per
       cycle, 0x0000_0110 at 16), or 2 in revision 2 (0x0000_0210 at 16)
   * - 0x02C
     - CONTROL
     - 0 drain
     - 0
     - drain request; read back in the next access, not part of the
       committed set, reset by ``apb_rst_n`` only

The registers at 0x000 to 0x01C are the write registers. They read back what
was written, not the committed or working set. STATUS bits are synchronized
from the core and lag it by up to three ``apb_clk`` cycles.

CONTROL bits 31:1 read 0, and a write to them has no effect. A CONTROL write
acts at once and never waits for the core. STATUS.drained reads 1 only while
``drain`` is set, and only from a value that the core sampled after it had
seen the request.

Revision 1 differs from revision 0 at the registers in CONTROL, STATUS bit 3
and INFO bits 15:8, which read 0 in revision 0, and in the error response at
0x02C. All other registers and bits are as in revision 0.

Revision 2
----------

Revision 2 is release 4.2 of ``rast16``. Releases 2.0 (``rast``) and 4.1
are revision 1. Revision 2 differs from revision 1 in two places only: the
answer to a write to COMMIT while the block is drained, and INFO bits 15:8,
which read 2 (0x0000_0210 at 16 samples per cycle).

The key is the APB side's copy of the core's drained bit, taken through its
two-flop synchronizer (``drained_seen``, given in the specification's
section Drained in the APB domain). It is not STATUS.drained and not
CONTROL.drain:

- While the key reads 1, a write to COMMIT, whatever its data (bit 0 set or
  clear), ends in its access phase like any other access, two ``apb_clk``
  cycles from its setup phase, with ``apb_pslverr`` high. It starts no
  handshake and changes nothing: no write register, no committed set, no
  STATUS bit, not ``drain``, and nothing in the core.
- While the key reads 0, a write to COMMIT is revision 1's: with bit 0 set it
  waits for the core's handshake, or ends at once while the core is in reset;
  with bit 0 clear it ends in two cycles without an error and does nothing.
- A read of COMMIT returns 0 without an error, drained or not.

The key takes the value that the core's ``drained`` register holds, two or
three ``apb_clk`` edges later. That register changes only on a ``clk`` edge, and
software stops ``clk`` only after STATUS.drained has read 1, so the key stays
1 for the whole stop: through an APB reset, a CONTROL write of 0, and both
resets together (the core reset needs ``clk`` edges to act). The key has no
reset; its value after power-up is given in the specification (section
Drained in the APB domain) and is 0 once both resets have been applied with
both clocks running.

After CONTROL.drain is cleared with ``clk`` running, the key falls with a lag:
the core's ``drained`` falls at the third or fourth ``clk`` edge after the
CONTROL write, and the key at the second or third ``apb_clk`` edge after
that. A COMMIT write whose setup phase ends no later than that edge is
refused. At the planned clocks
(``clk`` at 0.909 ns, ``apb_clk`` at 10 ns) the lag ends at the second
``apb_clk`` edge after the CONTROL write's access phase: a COMMIT write in the
next access, or after one idle cycle, is refused, and one after a STATUS
read is taken.

Revision 1 uses that revision 2 withdraws, with the sequence that replaces
each:

.. list-table::
   :header-rows: 1

   * - Withdrawn use (revision 1)
     - Revision 2's answer
     - Replacement sequence
   * - Commit into a block that is drained, with ``clk`` stopped (the hang:
       ``apb_pready`` stayed low until ``apb_rst_n``)
     - error, nothing changes
     - start ``clk``, write CONTROL.drain = 0, read STATUS, then commit
   * - Reconfiguration of a drained block with ``clk`` running (commit while
       STATUS.drained reads 1)
     - error, nothing changes
     - commit first and drain after; or write CONTROL.drain = 0, read
       STATUS and commit, with the primitive source held upstream and
       STATUS.idle read where the exact first primitive matters
   * - A commit and a drain request in the order in which the block has
       drained first (drain, drained, then commit)
     - error, nothing changes
     - commit first and drain after: the commit waits for the core, so every
       later primitive uses the new set
   * - Commit after an APB reset or a CONTROL write of 0 while ``clk`` is
       stopped (forbidden in revision 1; it hung)
     - error, nothing changes
     - start ``clk``, then as the first row

A commit before the block has drained, or while the core is in reset, is
revision 1's. The owner of ``clk`` and ``drain`` retries a refused commit
after the restart (integration notes, section Drain and clock stop).

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Read and write of one input or output queue entry in one cycle
     - Never issued. The write pointer cannot reach an entry until its read
       has been taken, because the count reserves it at the registered
       handshake.
   * - Setup queue read and write
     - The single port writes in even cycles and reads in odd cycles, so
       they never meet. An empty queue passes a record by the flow-through
       register instead.
   * - APB write to a write register while a commit is pending
     - Cannot happen: the commit holds ``apb_pready`` low until its
       handshake has ended. A write after it changes the write registers
       only, and the committed set only at the next commit.
   * - Commit against primitives in flight
     - Primitives already past the input queue's read port finish with the
       old working set. The new set applies to every later primitive.
       Which primitive is the first is not visible at the ports unless
       software waits for STATUS.idle before committing.
   * - A second commit before the first is applied
     - The second replaces the captured set; the first is never applied.
   * - The fetch after ``rst_n`` and ``apb_rst_n``
     - The fetch stays pending until its handshake has ended, so the resets
       may be released in either order with any gap. With overlapping
       resets, or an APB reset that meets the fetch before its handshake has
       ended, the core fetches the reset values once both resets have ended
       and raises ``prim_ready``. A set that the core captured from a
       withdrawn fetch may be used until the reset values apply at a
       primitive boundary. STATUS.applied reads 0 from the APB reset until
       the repeated fetch has been applied. An APB reset after the fetch
       leaves the core's set as it is.
   * - Tiles of sibling subtriangles of one split primitive
     - Order free; each sibling's own tiles stay in raster order.
   * - Shared reciprocal
     - The splitter owns it in every cycle that classify's input is held for
       a split; projection has nothing to send then.
   * - Drain request and a primitive handshake in one cycle
     - Every handshake while ``prim_ready`` is still high, including one in
       the cycle in which the synchronized request arrives, is completed.
       The primitive is rasterized, and STATUS.drained reads 1 only after
       its last tile has been taken.
   * - Drain request and a commit
     - Both proceed while the block has not yet drained. The commit's
       handshake and the apply are unchanged, and no primitive enters
       meanwhile. STATUS.drained reads 0 from the COMMIT write until its
       handshake has ended and the core has applied the set, and 1 again
       once the synchronized drained value is 1. ``clk`` must run through
       the commit. In revision 2, once the synchronized drained bit reads 1,
       the commit is refused (next row).
   * - COMMIT write meeting a drained block, an APB reset and a clock stop
       (revision 2)
     - While the APB side's synchronized drained bit reads 1, the write ends
       in two cycles with ``apb_pslverr`` and changes nothing. The bit has
       no reset and changes only after ``clk`` edges, so an APB reset, a
       CONTROL write of 0 or both resets while ``clk`` is stopped leave it
       at 1, and the commit is refused, not held. It falls after ``clk``
       runs with ``drain`` clear, with the lag given in section Revision 2.
       In revision 1 the same write held ``apb_pready`` low until the next
       ``apb_rst_n``.
   * - Drain request and ``rst_n``
     - ``drain`` is kept. The core drops its work, ``prim_ready`` stays low
       after the release because the request is seen again long before the
       fetch of the committed set ends, and the core reports drained again
       once the fetched set is applied. STATUS.drained reads 0 in between,
       from the lag given in the specification's reset table.
   * - Drain request and ``apb_rst_n``
     - The reset clears ``drain``, so the request is withdrawn and
       STATUS.drained reads 0. Once ``clk`` runs, the core raises
       ``prim_ready`` again as after a withdrawal. Software must request
       again after the reset.
   * - Withdrawal and a new request
     - Any spacing that the APB allows, down to back-to-back CONTROL writes,
       gives a correct STATUS.drained: the guard takes no 1 that the core
       reported before it saw the new request.
