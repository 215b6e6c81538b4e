r20: release 2.0 baseline, release 1.2 timed at 0.909 ns
=======================================================

Release 2.0 closes revision 1 at 1.1 GHz. Before its first layout, the
final layout of release 1.2 (the clean build of r19, commit babfee9) was
timed against the constraints of commit af67a67 (``clk`` at 0.909 ns) with
sign-off's own extraction of that layout, and its power was simulated at the
new period. No layout was built for this record.

- ``make report-paths`` (this commit's path report, which now also counts
  the failing endpoints, their total and the cells on their paths by
  threshold voltage), pointed at the r19 layout and its extraction, 13 s
  on three threads.
- ``signoff run --only parasitics,slack,power`` in a scratch copy of the
  project whose build folder links to the r19 layout, with the workload at
  0.909 ns (``+period_ns=0.909``), 11 min 33 s in all.

Synthesis at 0.909 ns
---------------------

Synthesis reads the functional constraints, so the netlist changes with the
period. Both netlists are of the revision 1 RTL with the same script:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT cells
     - Estimate of the synthesis
   * - release 1.2 (1.0 ns)
     - 56,403
     - 11,430
     - 8,426.7
     - 6,103 (10.8%)
     - met by 5 ps
   * - release 2.0 (0.909 ns)
     - 58,001
     - 11,430
     - 8,570.7
     - 8,851 (15.3%)
     - met by 2 ps

The cells grow by 144.0 um2 (1.7%), well inside the 470 um2 that the fixed
outline allows at the floorplan check's 54% within 2 points. The macros'
4,961.1 um2 of Liberty area are left out of both figures.

Release 1.2 at 0.909 ns
-----------------------

Sign-off's slack check::

    fail setup/func/SS: -0.065745 ns (at least 0), u_front_end.u_splitter.depth[0]$_DFFE_PP_/QN
      to u_front_end.u_classify.guard_y_low[1][31]$_DFF_P_/D; 1013 of 23792 endpoints miss, by 29.93 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.065745 hold_slack_ns=0.003819

So release 1.2 misses the new period by 65.7 ps, its +25.3 ps of r18 less
91 ps, as the plan expected. Hold (+3.8 ps at FF) equals r18's. The path
report reads the same layout 6 ps worse (-71.9 ps, 1,069 endpoints, since
it takes the router's timer on sign-off's parasitics):

    =============================================  =================  ========  =========  ==========  =========  ===========
    Class                                          Failing endpoints  TNS (ps)  LVT cells  SLVT cells  RVT cells  Other cells
    =============================================  =================  ========  =========  ==========  =========  ===========
    whole design                                   1069               -32704.1  4405       1489        0          0
    convert, register to register                  66                 -1429.9   318        85          0          0
    classify, register to register                 69                 -2287.5   250        123         0          0
    splitter, register to register                 100                -3263.9   529        156         0          0
    reciprocal, register to register               27                 -775.0    99         32          0          0
    projection, register to register               311                -9828.2   1085       456         0          0
    edge setup, register to register               220                -4186.2   1072       143         0          0
    tile walker, register to register              63                 -1079.8   264        157         0          0
    setup queue control, register to register      1                  -12.0     15         7           0          0
    clock-gate enables                             2                  -14.7     15         0           0          0
    stall copies to pipeline enables               7                  -55.1     36         18          0          0
    coefficient broadcast into the coverage array  5                  -246.3    25         33          0          0
    shared reciprocal into projection              132                -5062.8   498        261         0          0
    =============================================  =================  ========  =========  ==========  =========  ===========

The cells are counted once for each class, flops included. A quarter of the
cells on failing paths are SLVT already. The worst paths of the arithmetic
classes are 17 to 23 cells deep with 0% to 2% of their delay in wires, so
cell delay limits them, not wires. Their ends arrive about 1,150 ps after
the clock's edge at its port, about 230 ps of which is the clock tree.

.. list-table::
   :header-rows: 1

   * - Class, setup at SS
     - Release 1.2 at 0.909 ns
   * - edge setup
     - -71.9 ps
   * - coefficient broadcast into the coverage array
     - -65.1 ps
   * - convert
     - -63.4 ps
   * - splitter
     - -62.8 ps
   * - reciprocal, shared reciprocal into projection
     - -61.9 ps
   * - projection
     - -59.7 ps
   * - classify
     - -55.7 ps
   * - tile walker
     - -47.7 ps
   * - stall copies to pipeline enables
     - -21.0 ps
   * - setup queue control
     - -12.0 ps
   * - clock-gate enables
     - -10.9 ps
   * - into the input / setup / output queue macros (estimate)
     - +55.6 / +98.9 / +315.6 ps
   * - out of the macros (estimate)
     - +597.8 ps or more
   * - shared reciprocal into the splitter
     - +75.8 ps

The stall copies keep less than the plan's 2 ps: ``u_stall.stall_fe[1]``
(fan-out 4, reaching 446 flops and 22 clock gates) misses by 21.0 ps on its
worst path, to ``u_front_end.u_reciprocal.index[5]``, which runs through 19
cells of the reciprocal's index logic after the enable. Every other copy
keeps 141 ps or more to flops and 250 ps to gates. The paths into and out of
the macros keep more than the 20 ps that the typical-only views ask for.

Power at 1.1 GHz, with the workload at 0.909 ns, sign-off at TT::

    PASS  power        4 of 4 items passed, 285 s
    figures: power_mw=31.449

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 1.0 GHz (r18)
     - Release 1.2 at 1.1 GHz (r20)
   * - power
     - 30.17 mW
     - 31.45 mW
   * - macros
     - 23.8 mW
     - 24.00 mW
   * - standard cells (clock tree, registers, logic)
     - 6.37 mW
     - 7.45 mW
   * - leakage
     - 1.267 mW
     - 1.269 mW

The cells' power rises by 17% where the plan estimated 10% (6.3 to
6.9 mW), so the block comes to 31.45 mW before any repair, against the
plan's 30.9 mW.

Goals
-----

Set from these figures before the first layout run, in
``signoff/rast.toml`` (sign-off's figures) and
``signoff/rast.own_goals.tsv`` (our own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - setup at SS, ``func``
     - +10 ps or more
     - a guard over the limit
   * - cell area
     - 9,950 um2 or less
     - 9,583.4 um2 (r18), 144 um2 of synthesis growth and about 220 um2
       for repair and hold buffers at the new period
   * - power at TT, workload
     - 31.80 mW or less
     - 31.45 mW on release 1.2's layout, with room for the growth in cells
       and for SLVT leakage
   * - leakage at TT
     - 1.35 mW or less
     - 1.269 mW at 6.05% SLVT, and about 0.05 mW more for each 10% of
       cells moved to SLVT, up to 20%
   * - SLVT share (own)
     - 20% or less
     - the plan expects 10% to 20%, within the specification's 32%
   * - hold buffers on functional paths / scan links (own)
     - 1,300 / 150 or less
     - 880 / 106 in release 1.2, with faster short paths to come
   * - worst setup of the macro classes at SS (own)
     - +20 ps or more
     - the typical-only views and their 10% derate

Release 1.2's goals on power, leakage and the SLVT share stay in its commit
and its pending row with them.
