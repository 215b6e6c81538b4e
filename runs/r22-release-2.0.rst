r22: release 2.0 from a clean checkout
======================================

A clean clone of commit b47b6c0 was built in an empty folder by
``make signoff``, with ``signoff run signoff/rast.toml --release --out
build/signoff-release`` started beside it once the GDS existed, and
``make views`` after it. The clone stood where ``signoff lock`` compares it
with the locked limits of the 1.1 GHz grade. The final DEF of the clean
build equals that of r21a byte for byte (sha256 e841e288...), so the flow
repeats exactly at its six threads and the DRC draws of r21a's layout below
judge this one.

Times:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis and the flow to GDS
     - 4 min 38 s
     - 
   * - ``make signoff``, from the clean checkout
     - 49 min 29 s
     - ``SIGNOFF PASS``, every own check and proof passes, own goals pass
   * - ``signoff run --release``, beside it
     - 37 min 20 s
     - ``SIGNOFF PASS``
   * - ``make views``, after ``make signoff``
     - 3 min 30 s
     - view check PASS

Results::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    (--release) SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... cell_area_um2=9780.2 ... power_mw=31.447 period_ns=0.909 setup_slack_ns=0.026266 hold_slack_ns=0.003899

The own checks of ``make signoff`` passed: four-state checks on RTL and
netlist, design targets, clock metrics at both corners with the seven
revision 1 flops on ungated leaves, the abstract against release 1.0, the
scan shift through 16 chains, the drain run on the final netlist at
0.909 ns, both proofs (``EQUIVALENT`` twice), and the own goals::

    pass  slvt_share_pct  6.997 (max 20)
    pass  functional_hold_buffers  1283 (max 1300)
    pass  scan_hold_buffers  111 (max 150)
    pass  macro_classes_setup_worst_ps  107.6 (min 20)
    own goals: PASS

The figures equal those of r21a, which the README and the integration notes
give.

Views
-----

``make views`` reused the extraction of ``make signoff``, ran the scan shift
again and ended with::

    views: 554 signal pins in the abstract
    views: abstract 203.526 x 137.160 um, die 203.526 x 137.160 um
    views: ss interpolation bound 3.37 ps against a tolerance of 5.0 ps
    views: ff interpolation bound 2.06 ps against a tolerance of 5.0 ps
    views: rast_ss.lib holds 4 scan_en arcs
    views: rast_ff.lib holds 4 scan_en arcs
    views: 16 scan chains described
    views: PASS

The port timing of each model agreed with the flat timing of the routed
block within 0.71 ps in every port group that the check compares. The abstract ``rast.lef`` equals release 1.2's byte for byte (r19),
so the chip's floorplan takes either grade. The timing models carry the
1.1 GHz figures; the worst arc of each port group is in the integration
notes.

DRC beyond the sampled windows
------------------------------

As in r10, ``signoff run signoff/rast.toml --only drc --seed N`` ran for
seeds 1 to 8 on the r21a layout, each with its own ``--out`` on three cores
(810 to 887 s each, one to three side by side), and
``scripts/drc_windows.py`` read them with the default draw of r21a's whole
sign-off. Every draw passed with no marker beyond the rules that stock
blocks also break.

=======  =======  ===  =============
Seed     Windows  New  Judged so far
=======  =======  ===  =============
default  59       59   59 of 294
1        59       38   97 of 294
2        59       33   130 of 294
3        59       17   147 of 294
4        59       20   167 of 294
5        59       15   182 of 294
6        59       14   196 of 294
7        59       9    205 of 294
8        59       5    210 of 294
=======  =======  ===  =============

The nine draws judged 210 of the 294 windows, 71.4% of the die, against
216 on release 1.0 (r10). The map shows the judged windows (``x``) by row,
from the south edge::

    13  .xxxxxxx.xxx...xxxxx.
    12  ..x.xxxxxxx.x..xxxxxx
    11  .xx.xxxxxxx.....x.xxx
    10  x.x.xxx.xxx....xxxxxx
     9  .xx.xxxxxxx....xxx.xx
     8  .xxx.xxxxxxxxxxxxxxx.
     7  .xxx.xxxxxxxxxxxxx.x.
     6  .xx..xxxxxxxxxxxx..x.
     5  .xx.xxxxxxxxxxxxx..x.
     4  ..xx.xxxxxxx...x.x.xx
     3  x.xxxxxxxxxx....xxxxx
     2  .xxxxxxx.xxx....xxxxx
     1  .xxxxxxxxxx.....xxxxx
     0  .x.xx.x.xxxxx...xxxxx

Markers in the rules that sign-off does not judge, by draw::

    Rule             default      seed_1      seed_2      seed_3      seed_4      seed_5      seed_6      seed_7      seed_8
    V7.M8.AUX.2        27294       26812       25534       26912       27583       27061       28151       29486       27412
    V6.M7.AUX.2        20275       20534       20126       20353       20829       21055       21359       22209       20497
    V4.M5.AUX.2        13334       13526       13294       13556       13450       13540       13318       13502       14268
    V5.M6.AUX.2         7823        8000        8032        8263        8489        8152        8347        8142        8698
    V2.M3.AUX.2         6346        6648        6541        6656        6536        6565        6235        6567        7012
    M1.S.2              3109        3407        2894        3037        3135        3264        2939        3424        3379
    LIG.S.4-5           2929        3203        2722        2847        2916        3072        2740        3169        3202
    M4.S.5              1202        1375        1611        1481        1713        1423        1501        1511        1618
    M5.S.5               358         362         334         396         400         342         362         344         406
    LIG.LISD.S.7         778         508         266          20         144         304         256         512         158
    V0.S.1               220         146          84          17          51          98          79         155          58
    M4.S.3                37          46          42          37          35          42          37          28          44
    GATE.S.1              22          11          11          22          22           0           0           0          22
    M4.S.4                 9          10          12          11          15          10          15          10           8
    total              83736       84588       81503       83608       85318       84928       85339       89059       86782

The windows that no draw judged gather in the first columns, where the
input queue's macros stand, in columns 12 to 15, which hold the setup
queue's macros, and in the last column, as in r10.

CI
--

A fresh clone of commit a063f0f (this record's figures, the release
commit's design and flow) ran ``.ci/run`` with an empty HOME and only PATH
set, and passed in 8 min 29 s: the lock, design, bench, coverage and
mutation checks, the four-state check of the RTL, synthesis and the flow
through global placement at 0.909 ns, both proofs, ``signoff run --early``
on the placed design and the floorplan check.

Release 1.1's pending proof, tried again
----------------------------------------

Release 1.1 (commit 49de671) was rebuilt by ``make eco`` from a clean clone
in a folder with no lock beside it (4 min 29 s), and sign-off's equivalence
check of its own configuration ran again with signoff 1.6d
(``--only equiv``, 18 min 37 s). It left the same five registers of
classify's guard-band products undecided::

    OPEN  equiv        5 of 6 items passed, 1114 s
            error registers: 5 of 11446 registers' next states are undecided: u_front_end.u_classify.guard_y_low[0][14], ...

so the row stays in that commit's pending list and release 1.1 stays not
signed off.
