r03: first whole sign-off
=========================

The RTL of commit f5b1584 (8 samples per cycle) was synthesized, taken
through the flow to GDS in 1 min 40 s, and judged by one whole
``signoff run signoff/rast.toml`` in both modes at SS, TT and FF, which took
24.5 minutes. The layout scripts were those of bb91661; the constraints and
the sign-off configuration were those committed in f871d21, except the
crossing entry noted below.

Of 33 checks, 26 passed, four had nothing to judge (antenna, since ASAP7 has
no antenna rules; frozen; rebuilt; levels) and three failed::

    crossings    reset/rst_n#2: rst_n, apb_rst_n: matches no crossing that an
                 earlier entry has not taken
    electrical   port_buffers: 5 ports meet logic with no buffer or pad
                 between: scan_out[15], scan_out[1], scan_out[2], ...
    record       runs/signoff.csv has no row for rast

The crossing entry for the shift mode matched nothing, because the shift
constraints time the reset pins as synchronous inputs; the entry was removed
before f871d21 was committed, and crossings passes without it. The scan
outputs of five chains are driven by their last flop with no port buffer; the
stitching now inserts one at every scan output. The record is written by the
first run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +21.5 ps
   * - hold slack, func, FF
     - +4.7 ps
   * - clock latency / skew (``clk``, SS)
     - 247 ps / 32 ps
   * - port skew
     - 11 ps
   * - utilization (cells, taps and macros over the core)
     - 57.7%
   * - core
     - 199.21 x 132.84 um
   * - placed cells / logic cells
     - 66,363 / 55,527
   * - power with the workload's activity (TT)
     - 30.2 mW, 23.8 mW of it in the macros
   * - static IR drop
     - 2.2 mV, 0.32%
   * - router violations / DRC markers beyond the stock set
     - 0 / 0
   * - LVS
     - clean

The static drop is far below the 2.5% limit because sign-off feeds each net
over all the block's M9 supply pins. The power is low because every macro
clock is gated by its access enable (review R12), so the macros draw their
Liberty power only at the access rate.

Not run here: the project's own checks, which ran separately on the same
layout (scan shift, X check, clock metrics and design targets all passed).
