r04: whole sign-off with the scan-output buffers, recorded
==========================================================

Commit fb73a2d (RTL of f5b1584) was rebuilt to GDS and judged by
``make signoff`` with ``--record``, which also ran the project's own
checks. The stitching now buffers every scan output, so electrical passes.

28 checks passed and four had nothing to judge (frozen, rebuilt, antenna,
levels). Two failed::

    faults   scan_clock_cut: the fault's build failed, which is no catch
             (bash: -c: line 1: syntax error near unexpected token `)')
    record   nothing fails under the pending row rast:record: remove the row

The damage command of the scan fault held a quote inside a quoted sed
expression. It now leaves the first flop's clock pin open instead, and the
scan shift check was seen to fail on that netlist (chain 15, 359
mismatches). The record row was removed, and runs/signoff.csv, written by
this run, is committed. The own checks all passed: X check, design targets
(SLVT 4.5% of cells), clock metrics at SS (``clk`` 275 ps insertion, 66 ps
skew over every sink with the macro clock pins) and at FF (162 ps, 42 ps),
and the shift through all 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup slack, func, SS
     - +21.5 ps
     - +23.1 ps
   * - hold slack, FF
     - +4.7 ps
     - +6.4 ps
   * - clock latency / skew (sign-off, registers)
     - 247 / 32 ps
     - 256 / 27 ps
   * - port skew
     - 11 ps
     - 9 ps
   * - utilization placed
     - 57.7%
     - 57.6%
   * - static IR drop
     - 0.32%
     - 0.18%
   * - power (TT, workload)
     - 30.2 mW
     - 30.2 mW
   * - router violations / DRC markers beyond stock
     - 0 / 0
     - 0 / 0
