r10: DRC beyond the sampled windows
===================================

Sign-off's deck runs on 59 of the die's 294 windows (the die cut into
21 x 14), drawn by a seed. The whole sign-off of r09 judged its default
draw. We ran ``signoff run signoff/rast.toml --only drc --seed 1`` and
``--seed 2`` on the same layout, each with its own ``--out``
(``build/signoff-drc-seed1`` and ``build/signoff-drc-seed2``, three cores
each, 813 s and about the same), and then seeds 3 and 4 on two cores each
(1,044 and 1,053 s). The layout was that of r08, whose final DEF
is byte for byte the one that r09 rebuilt from its clean checkout
(sha256 34cb990c...). All four runs passed, the first with::

    PASS  drc          3 of 3 items passed, 813 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 84530 markers lie in 14 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` reads each run's window files and marker list and
gives the tables below. It finds a window by the centre of the layers whose
extent is near one window's, and it fails on a missing window file or an
unparsed marker line (seen on a damaged copy of the second run's folder).

Windows judged
--------------

=======  =======  ===  ===============
Seed     Windows  New  Judged so far
=======  =======  ===  ===============
default  59       59   59 of 294
1        59       36   95 of 294
2        59       35   130 of 294
3        59       22   152 of 294
4        59       22   174 of 294
=======  =======  ===  ===============

Together the five draws judged 174 of the 294 windows, 59.2% of the die.
The other 120 windows were not judged by the deck. Every judged window held
no marker beyond the rules that stock blocks also break. Each new draw
judged fewer new windows, and the windows left out gather in the first
column and in columns 12 to 15, which hold the input queue's and the setup
queue's macros. The map shows the judged windows (``x``) by row, from the
south edge::

    13  .xx..xxxxxxx...xxxxxx
    12  .xx.xxxxxxx....xxx.xx
    11  ..xxxxxxxxxx...xx.xxx
    10  .xx.xxxxxxx....xxxxx.
     9  .xx..xxx.xx.....x....
     8  .xxx.xxx.xxxxxxxx..x.
     7  .xxx.xxxxxxxx.xx.....
     6  .xx..xxxxxxx.xxxx..x.
     5  ..x..xxxxxxxx.x......
     4  ..xx.xxx.xx......x.xx
     3  ..xxxxxx.xxx....x..xx
     2  .xxxxx.x.xxx....xxxxx
     1  ..x.x..x..x.....xxxx.
     0  ..xxxxx.xxxx....x..xx

Markers per rule
----------------

These are the markers that sign-off does not judge, since stock blocks break
the same rules. No other rule had a marker in any draw.

============  =======  ======  ======  ======  ======
Rule          default  seed 1  seed 2  seed 3  seed 4
============  =======  ======  ======  ======  ======
V7.M8.AUX.2   27,885   26,738  25,400  27,982  27,485
V6.M7.AUX.2   20,090   20,307  19,987  20,810  20,679
V4.M5.AUX.2   13,420   13,334  13,372  13,102  13,404
V5.M6.AUX.2   8,247    8,740   8,088   8,202   8,746
V2.M3.AUX.2   6,411    6,532   6,609   6,404   6,602
M1.S.2        2,857    3,077   3,316   2,988   3,132
LIG.S.4-5     2,780    2,941   3,184   2,920   3,049
M4.S.5        1,593    1,682   1,559   1,525   1,528
M5.S.5        406      440     378     360     404
LIG.LISD.S.7  368      516     204     104     112
V0.S.1        110      148     76      40      49
M4.S.3        31       50      33      32      47
M4.S.4        9        14      7       12      17
GATE.S.1      0        11      0       0       0
total         84,207   84,530  82,213  84,481  85,254
============  =======  ======  ======  ======  ======

Not done
--------

- 120 of the 294 windows (40.8% of the die) have not been judged by the
  deck. The last two draws judged 22 new windows each, in about 17 minutes
  on two cores.
- The stock-rule markers were counted, not judged.
