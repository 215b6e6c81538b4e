r15: release 1.1, clean checkout
================================

A fresh clone of commit 7512395 was built in an empty build folder on this
machine, in the order that a release needs:

==================================================================  ===========  ============================
Step                                                                Time         Result
==================================================================  ===========  ============================
``make signoff``: release 1.0 and the ECO rebuilt, both sign-offs   46 min 39 s  release 1.0 ``SIGNOFF PASS``,
side by side, every own check and proof                                          ECO ``SIGNOFF FAIL``, own
                                                                                 checks all pass
``signoff run signoff/rast_eco.toml --release`` (beside the above)  32 min 1 s   ``SIGNOFF FAIL``
``make views`` (first attempt)                                      9 min 42 s   view check FAIL, no chain
                                                                                 record found
``make views`` at 88c8d11                                           3 min 8 s    view check PASS
==================================================================  ===========  ============================

The rebuilt release 1.0 final DEF equalled the released one byte for byte
(``ECO: the rebuilt release 1.0 final DEF equals the released one``), and
release 1.0's sign-off read the same figures as r12::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO's configuration failed three items, and its own goals are open::

    ERROR equiv        5 of 6 items passed, 1463 s
            error registers: 5 of 11446 registers' next states are undecided: u_front_end.u_classify.guard_y_low[0][14], ...
    PASS  frozen       7 of 7 items passed, 201 s
            fail cells_added: 184 (at most 150) [open: ...]
            fail nets_rerouted: 446 (at most 400) [open: ...]
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rast_eco (not signed off): 27 passed; failed: equiv, record; open: goals; not applicable: antenna, rebuilt, levels, faults

- ``equiv`` is sign-off's proof of the ECO's final netlist against the
  resynthesized patched netlist. It stopped with five registers of
  classify's guard-band products undecided, at twice the default time. The
  project's own proof of the same two netlists (``make eco-equiv-final``)
  passed in this run register by register with every point decided, and the
  patched synthesized netlist was proved against the patched RTL
  (``make eco-equiv``). Commit 1070316 lists the item in ``signoff/pending``
  as a fault of the command.
- ``record`` has no row for the ECO until a run with ``--record``. The ECO's
  configuration was run again with ``--record`` on the same clean clone at
  1070316 (layout unchanged, only the pending list differs), and its rows
  were committed to ``runs/signoff.csv``.
- The two goals are the ECO's own size estimate, missed as r14 explains.

The run with ``--record`` (23 min 52 s, started at 1070316; the clone moved
to 88c8d11 during it, which changed only documents and the views' make
rule) wrote the ECO's rows of ``runs/signoff.csv`` and ended::

    OPEN  equiv        5 of 6 items passed, 1304 s
    OPEN  goals        7 of 9 items passed, 0 s
    SIGNOFF OPEN rast_eco (not signed off): 27 passed; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

The ``--release`` run failed on the same items, since a release admits no
open item. Release 1.1 is therefore not signed off.

The first ``make views`` looked for the ECO's chain record under a name that
the ECO does not write, so the view check found no stitched chain::

    views: 16 chains described, 0 stitched
    views: FAIL

Commit 88c8d11 points it at the stitch step's log, and ``make views`` in the
same clone then passed, with the new ``scan_en`` arcs within 0.004 ps of the
block's own shift timing at SS and FF::

    views: ss shift scan_en_clk setup       1 ports, model   194.0 ps, worst difference +0.004 ps at scan_en
    views: ff scan_en setup reaches 11510 of 11510 test enables
    views: PASS

Own checks on the ECO
---------------------

All passed in the same ``make signoff``: the four-state check of the patched
RTL and of the ECO's final netlist, the design targets (SLVT 8.2%), the
clock metrics (``clk`` insertion 274.1 ps and skew 63.2 ps at SS, 160.5 and
40.1 ps at FF), the scan shift through 16 chains (11,430 flops, 0
mismatches), both proofs, and the drain run with the drained check on the
final netlist::

    drain run PASS on build/eco/flow/results/asap7/rast/eco/6_final.v

Figures
-------

=========================================  ==============  ==============
Figure (sign-off)                          r12, rel. 1.0   r15, rel. 1.1
=========================================  ==============  ==============
setup slack, SS (ps)                       +39.1           +39.1
hold slack, FF (ps)                        +7.5            +7.5
clock latency / skew, SS (ps)              253 / 29        254 / 29
cell area (um2)                            9,858.5         9,876.0
wire length (um)                           432,658         436,683
placed cells                               63,254          63,416
power, TT workload (mW)                    30.18           30.20
static drop (mV, %)                        2.35, 0.34      2.35, 0.34
DRC windows judged, markers beyond stock   216 (r10), 0    59, 0
bench latency / cycles per tile            33 / 8          33 / 8
mutants by the testbench, all / control    27 / 20 of 30   28 / 20 of 30
=========================================  ==============  ==============

Not checked
-----------

- DRC ran on 59 of the die's 294 windows. No other seeds were drawn for the
  ECO's layout.
- The figures that rest on the macros' typical views (SRAM timing, power,
  static drop) are estimates, as for release 1.0.
