r10: DRC beyond the sampled windows
===================================

Sign-off's deck runs on 59 of the die's 294 windows (the die cut into
21 x 14), drawn by a seed. The whole sign-off of r09 judged its default
draw. We ran ``signoff run signoff/rast.toml --only drc --seed 1`` and
``--seed 2`` on the same layout, each with its own ``--out``
(``build/signoff-drc-seed1`` and ``build/signoff-drc-seed2``, three cores
each, 813 s and about the same), then seeds 3 and 4 on two cores each
(1,044 and 1,053 s), and seeds 5 to 8 on three cores each (606 to 622 s).
The layout was that of r08, whose final DEF is byte for byte the one that
r09 and the release run r11 rebuilt from their clean checkouts
(sha256 34cb990c...). All eight runs passed, the first with::

    PASS  drc          3 of 3 items passed, 813 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 84530 markers lie in 14 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` reads each run's window files and marker list and
gives the tables below. It finds a window by the centre of the layers whose
extent is near one window's, and it fails on a missing window file, an
unparsed marker line (both seen on a damaged copy of the second run's
folder) or two window files that it places in one window. That last fault
showed on seed 6 with a first version that also counted layers holding only
a small piece of a window, and the rule now keeps the layers whose extent
is between 0.7 and 1.5 windows.

Windows judged
--------------

=======  =======  ===  ===============
Seed     Windows  New  Judged so far
=======  =======  ===  ===============
default  59       59   59 of 294
1        59       36   95 of 294
2        59       36   131 of 294
3        59       22   153 of 294
4        59       22   175 of 294
5        59       13   188 of 294
6        59       14   202 of 294
7        59       6    208 of 294
8        59       8    216 of 294
=======  =======  ===  ===============

Together the nine draws judged 216 of the 294 windows, 73.5% of the die.
The other 78 windows were not judged by the deck. Every judged window held
no marker beyond the rules that stock blocks also break. Each new draw
judged fewer new windows (6 to 14 in the last four), and the windows left
out gather in the first column, where the input queue's macros stand, in
columns 12 to 15, which hold the setup queue's macros, and in the last
column. The map shows the judged windows
(``x``) by row, from the south edge::

    13  .xxxxxxxxxxx.x.xxxxxx
    12  .xx.xxxxxxx.x..xxxxxx
    11  .xxxxxxxxxxx...xxxxxx
    10  x.x.xxxxxxx....xxxxx.
     9  .xx.xxxxxxx....xxx.x.
     8  .xxx.xxxxxxxxxxxxxxx.
     7  .xxx.xxxxxxxxxxxxx.x.
     6  .xx..xxxxxxxxxxxx..x.
     5  .xxx.xxxxxxxx.xxx..x.
     4  ..xx.xxxxxxx.....x.xx
     3  x.xxxxxxxxxx....xxxxx
     2  .xxxxxxx.xxx....xxxxx
     1  .xxxxxxxxxx.....xxxxx
     0  .xxxxxx.xxxxx...xx.xx

Markers per rule
----------------

These are the markers that sign-off does not judge, since stock blocks break
the same rules. No other rule had a marker in any draw.

============  ========  ========  ========  ========  ========  ========  ========  ========  ========
Rule          default   seed 1    seed 2    seed 3    seed 4    seed 5    seed 6    seed 7    seed 8
============  ========  ========  ========  ========  ========  ========  ========  ========  ========
V7.M8.AUX.2   27,885    26,738    25,400    27,982    27,485    27,169    28,458    29,265    26,891
V6.M7.AUX.2   20,090    20,307    19,987    20,810    20,679    20,829    21,209    22,285    20,068
V4.M5.AUX.2   13,420    13,334    13,372    13,102    13,404    13,330    13,528    13,464    13,860
V5.M6.AUX.2   8,247     8,740     8,088     8,202     8,746     8,263     8,183     7,833     8,548
V2.M3.AUX.2   6,411     6,532     6,609     6,404     6,602     6,443     6,340     6,559     6,702
M1.S.2        2,857     3,077     3,316     2,988     3,132     3,384     2,913     3,099     3,053
LIG.S.4-5     2,780     2,941     3,184     2,920     3,049     3,285     2,805     3,009     2,949
M4.S.5        1,593     1,682     1,559     1,525     1,528     1,507     1,415     1,391     1,580
M5.S.5        406       440       378       360       404       398       392       290       386
LIG.LISD.S.7  368       516       204       104       112       352       272       428       164
V0.S.1        110       148       76        40        49        109       88        119       65
M4.S.3        31        50        33        32        47        31        35        40        58
M4.S.4        9         14        7         12        17        11        9         12        22
GATE.S.1      0         11        0         0         0         0         0         22        0
total         84,207    84,530    82,213    84,481    85,254    85,111    85,647    87,816    84,346
============  ========  ========  ========  ========  ========  ========  ========  ========  ========

Not done
--------

- 78 of the 294 windows (26.5% of the die) have not been judged by the
  deck. The last four draws judged 6 to 14 new windows each.
- The stock-rule markers were counted, not judged.
