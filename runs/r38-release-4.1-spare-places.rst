r38: release 4.1 spare places moved until the spare check passes
==================================================================

r37 placed the groups where they served release 4.0's cells, and the placers
then moved the cells around them: 15 control cells ended up to 2.95 um
beyond 15 um. These rounds look for a table that the spare check passes on
the layout that the table itself gives, at the detailed placement, after the
clock tree and on the final DEF. Each round is a whole flow at six threads
(about 3 minutes), in a build of its own, at the flow of commit 04f12e1 with
the table and control list of the round.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Table
     - Made from
     - Control cells beyond 15 um
     - Worst control / other (um)
   * - A
     - r37's detailed placement, 1 um in hand, other logic 42 um, stall
       copies left out of the control list
     - 5 at the detailed placement
     - 16.39 / 40.93
   * - round 1
     - A, groups moved on A's detailed placement (``SPARE_START``)
     - 6 at the detailed placement (``u_config_sync.working_set``)
     - 17.47 / 40.96
   * - round 2 (file ``iter 1``)
     - round 1, moved on its detailed placement
     - 0 at the detailed placement; 1 after the clock tree
       (``u_front_end.u_classify.u_primitive_gate.u_icg``, 27.38 um)
     - 14.88 / 40.85
   * - rounds 6 to 8
     - moved on each round's final DEF
     - that clock gate, 18.1, 16.0 and 24.5 um, and up to two splitter
       registers at 15.2 um
     -
   * - round 9
     - the clock gates out of the control list, 1.5 um in hand
     - 0 at every stage
     - 14.71 / 41.12

A fresh derivation from A's layout, rather than moving A's groups, gave
47 um for the other logic and was not used. The greedy cover puts the groups
in new places each time, and the cells move again around them. Moving a few
groups by at most 4 um at a time converged.

The clock gate of classify's primitive register stood 16 to 27 um from every
group in each round, because the tree builder places clock gates among their
sinks after the groups are fixed, in another place each time. A change to a
gated clock is made in the enable logic, which stays in the control list,
so the gates left it in round 9.

The table of round 9 is committed as the level's spare table, with the
margin of 1.5 um and the other logic's 42 um in the flow settings. The same
table with release 4.0's recovery (round 10) left about 10,590 um2 of cells
(the recovery's 15,780.7 um2 less 5,078.5 um2 of macros and 112.4 um2 of
taps), 340 um2 over release 4.0's and 60 um2 under the goal, because the
recovery's power step was taken back in every round. r39 takes that up.
Round 10 was not judged by sign-off.

The spare check on the layout of round 10::

    ok    groups                       40 groups of 40 in the table, 480 spare cells
    ok    tied                         960 spare inputs, 0 off their group's tie net, 0 tie nets wrong
    ok    open                         440 spare outputs, 0 drive a pin or port
    ok    clocked                      spare flops on clk 36, on apb_clk 4 (at least 4), 0 not traced to a clock port through repeaters, 0 off the table's domain
    ok    chains                       11909 flops on 16 chains, 0 spare flops among them, 0 chains not traced
    ok    distance_control             3664 cells, worst 14.71 um (u_config_sync.working_set[171]$_DFF_P_) against 15 um, 0 over

``make LEVEL=rast16 test-spare-check`` on the same detailed placement: the
good database passed, each of the ten planted faults failed on its own item,
and the four unreadable inputs each ended with ``FAIL (cannot run ...)``.

Not checked
-----------

- Rounds 3 to 5 were not run, since round 2 passed at the detailed
  placement. Only round 9's table went on to sign-off.
- The groups' distances on a layout of another netlist are not known. A
  change that moves many cells could leave some control cells beyond 15 um.
