r13: ECO 1, the patched RTL
===========================

The revision 1 patch (``eco/10-drain-request.patch``, commit d293a15) was
applied to a copy of the release 1.0 sources by ``make eco-src`` and
synthesized by ``make eco-synth`` with the release's script and three
threads. No layout was run.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack at 1 GHz (ps)
   * - release 1.0
     - 55,672
     - 11,423
     - 13,340.4
     - +1
   * - revision 1
     - 56,403
     - 11,430
     - 13,387.8
     - +5

The register record lists the same 11,423 registers under the same names and
fates, and seven more: ``u_apb_regs.drain``, ``u_apb_regs.drained_low_seen``,
both stages of ``u_apb_regs.u_drained_sync``, ``u_config_sync.drained`` and
both stages of ``u_config_sync.u_drain_sync``. Each is clocked straight from
``clk`` or ``apb_clk``. The other 731 cells are synthesis choosing other
structures across the whole block from a slightly different input, not logic
of the change. The ECO copies only the cones below into the routed layout, so
the difference does not reach it.

Changed registers
-----------------

The two synthesized netlists were compared by the equivalence checker,
register by register, in two runs by hand in the build folder:

- as they stand: not equivalent, with five differing points, the data inputs
  of ``u_input_queue.ready``, ``u_apb_regs.pslverr`` and
  ``u_apb_regs.prdata`` bits 0, 3 and 8, and the seven new registers
  unpaired;
- with the data inputs of those five cut to new inputs in both netlists and
  the outputs of the seven new registers made inputs of the patched one:
  equivalent, so no other register or output changed. With only four of the
  five cut, the run fails again on the fifth (``u_input_queue.ready``).

``eco/cones.txt`` lists the twelve registers. In the patched netlist their
fan-in cones hold 165 gates, of which 47 feed only these registers and 118
are shared with logic that other registers read. The largest is the cone of
``u_config_sync.drained``, 59 gates over 80 register outputs, exactly the
terms of the specification's table. In the release netlist the cones of the
five changed registers hold 95 gates, 25 of them feeding only those
registers.

Proofs and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make eco-equiv``, patched netlist against patched RTL
     - EQUIVALENT, exit 0
   * - ``make eco-check-x``, four states on the patched RTL
     - XCHECK PASS (71 tiles taken); with the release's fault patch for
       ``tile_valid`` added, it fails
   * - sign-off ``--only design,bench`` on ``signoff/rast_eco.toml``
     - design 14 of 14; bench 10 of 11 runs pass

The failing run is ``reset_config``, which reads INFO and expects bits 31:8
at 0 (``BENCH FAIL INFO reads 00000108``). It stops there, so its later
checks of revision 0's map (an error at 0x02C) did not run and would fail too.
Every other release run passes unchanged on revision 1 with ``drain`` at 0.
The gate checks of the extra bench were not run here.
