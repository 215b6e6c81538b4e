r08: scan chains walked by clock leaf
=====================================

The first layout (r02) and every layout since put about two thirds of their
hold buffers on scan links. The chains were stitched after global placement,
walking the flops in 10 um bands, before the clock tree existed. The tree
builder then clustered the flops of each gated clock net into leaves of up
to 30 sinks, so that 6,567 of the 11,325 flop-to-flop links of r06 that we
traced joined flops on different leaf nets. Each such link sees the skew
between two leaves, and hold repair put 4,416 buffers on scan links in the
layout of r06.

Fix
---

The stitch procedures moved to ``flow/scan_common.tcl``. After the tree is
built and the macro clock pins are hung on it, and before the timing repair
of the tree stage, ``flow/scan_restitch.tcl`` walks each domain again: the
leaf nets in 10 um bands of their flops' centre, and the flops of one leaf in
2 um bands. The walk is cut into chains whose lengths differ by at most one
flop (the stitch after global placement now does the same, where the last
``clk`` chain had been 11 flops short), and no chain ends on a synchronizer's
first stage. Buffers that placement repair had left on the old links, and
that now drive nothing, are removed (14). Every flop keeps its domain and its
chain index.

The first trial (commit 63f4d06) failed two sign-off items::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[12]
    fail hold/func/SS: -0.006183 ns (at least 0), scan_in[10] to u_coverage.partial[25]$_DFF_P_/SI

Port buffering runs before the chains exist and skips the unread scan
inputs. In r06 every scan input had reached a hold buffer first, so the
missing port buffer had not shown. With fewer hold buffers, ``scan_in[10]``
drove a 21.7 fF wire straight to a flop whose gated clock arrives 32 ps after
the port's reference register at SS. The stitch now gives every scan input a
port buffer at its pin, as it already did for every scan output (commit
fba5da7), and both items pass.

Before and after
----------------

Both layouts have the outline fixed at RTL freeze (die 203.526 x 137.160 um)
and the frozen netlist. The figures after the fix are from layout C of this
run, built at commit fba5da7, with sign-off's ``slack``, ``electrical``,
``power``, ``routing``, ``size`` and ``placement`` checks run alone on it
(all passed), and ``make report-paths``, ``make check-targets`` and
``make check-scan`` (passed).

============================================  ================  ==================
Figure                                        r06 (4d8895c)     r08 (fba5da7)
============================================  ================  ==================
hold buffers                                  6,577             3,556
hold buffers on scan links                    4,416             296
hold buffers on functional paths              2,161             3,260
links within one leaf net                     4,758 of 11,325   10,895 of 11,407
cell area, sign-off (um2)                     10,060            9,858.5
placed utilization, last legalization         57.8%             57.0%
cells in the final netlist                    65,597            62,570
SLVT share of cells                           4.5%              8.1%
power, workload activity at TT (mW)           30.239            30.184
setup slack, func and shift, SS (ps)          +23.1             +39.1
hold slack, func, FF (ps)                     +6.4              +7.5
hold slack, shift, FF (ps)                    +6.4              +7.5
hold slack, func and shift, SS (ps)           +19.7             +23.5
routed wire length (um)                       437,940           432,660
============================================  ================  ==================

The r06 count covers the links that could be traced back through hold
buffers to a flop (11,325 of 11,407). The hold
buffer split is that of ``make report-paths`` (a buffer is on a scan link
when every load behind its chain is an ``SI`` pin or a scan output).

Functional hold buffers rose by about 1,100. A trial with the chains of this
run's global placement left as they were (no walk after the tree) had 1,432
buffers on functional ``D`` pins, against 2,668 with the walk, on the same
placement and tree. The repair after the walk made 5,710 threshold swaps at
global route against 2,321 without it, and the SLVT share rose from 5.1% to
7.7%, so functional paths became faster and more of them met the 5 ps hold
margin of the flow only with a buffer. We did not trace this further. Of the
3,260 functional buffers, 2,379 sit on paths that would still meet hold
without their chain (``make report-paths``), which is padding by the repair
beyond the flow's margin.

We keep the walk by leaf: every measured figure is better or equal except
the SLVT share, which stays far under the specification's 32%, and the
power, which includes the SLVT leakage, is 0.05 mW lower.

Not done
--------

- The leaves are ordered by band only. Ordering them so that consecutive
  leaves share a parent buffer or clock gate could remove part of the 296
  buffers left on scan links.
- The functional padding was not reduced. The repair's option to pad only
  the ends that miss the margin was not tried, because the padding is what
  an integrating design draws on when its own hold at the block's pins is a
  few picoseconds worse than the block's alone.
