r26: the path report against sign-off
=====================================

The path report (``make report-paths``) times the finished layout with the
router's timer, one session for each mode and corner. On release 2.0 (r21a,
equal to r22) it read the worst end 23 ps worse than sign-off: +3.2 ps
against +27.6 ps on ``u_edge_setup.area_zero`` at SS. r21 put 12.5 ps of that
on clock reconvergence credit that only sign-off gave. We traced it on copies
of r22's final database, sign-off's SPEF and sign-off's timing folders, with
``RAST_CORE_PERIOD`` = 909.

What was run
------------

- The path report as it stood, func and shift at SS and FF, on sign-off's
  SPEF, and the router's timer dumping every setup end at SS and every hold
  end at FF.
- An OpenSTA session (``openroad``) on the final DEF with the same
  libraries, SPEF and SDC, set up as sign-off's timing script sets it up
  (read from sign-off's ``timing/func/SS`` and ``FF`` folders). Its endpoint
  slacks equal sign-off's at every end within 0.005 ps (23,956 setup ends,
  23,755 hold ends), so it stands for sign-off in the tables below.

Causes
------

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off
     - Path report
     - Effect
   * - gate inputs that switch together
     - each arc timed alone
     - the router's timer models them by default and slows such a gate
     - ``area_zero`` +3.2 against +27.6 ps, up to 30 ps at register ends
       at SS and 33 ps at FF hold; the whole gap on the worst end
   * - clock reconvergence credit
     - same-pin, 12.5 ps on ``area_zero``
     - same-pin, 12.5 ps
     - none, against r21's reading
   * - delay calculation, SPEF reading, clock source and driver
     - 
     - the same
     - none (within 0.35 ps at SS and 1.4 ps at FF with the model off)
   * - output delays with a reference pin
     - the reference register's clock is derated like the data path, with
       no credit
     - derated as a capture clock, with credit
     - output rows 8 to 32 ps worse at SS and 4 to 16 ps at FF
   * - reference register chosen at the mean arrival
     - one register
     - another, within 0.1 ps of the mean
     - input rows about 1 ps

Fix
---

The path report now turns the model of inputs that switch together off
(``RAST_TIMER_SETTINGS`` in the tool include, since the command is the
router's own). Before and after, func, against sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS before
     - after
     - sign-off
     - Hold FF before
     - after
     - sign-off
   * - whole design
     - +3.2
     - +26.3
     - +26.3
     - +3.9
     - +3.9
     - +3.9
   * - edge setup
     - +3.2
     - +27.5
     - +27.6
     - +4.8
     - +4.8
     - +4.8
   * - classify
     - +24.3
     - +29.9
     - +30.1
     - +26.7
     - +26.8
     - +26.8
   * - splitter
     - +28.0
     - +29.7
     - +29.8
     - +4.5
     - +4.5
     - +4.5
   * - stall copies to pipeline enables
     - +42.1
     - +48.4
     - +48.4
     - +46.3
     - +49.2
     - +49.1
   * - into the input queue macros (estimate)
     - +222.1
     - +231.9
     - +231.9
     - +6.8
     - +6.8
     - +6.8
   * - tile register to ``tile_*``
     - +102.3
     - +102.3
     - +134.0
     - +35.2
     - +35.2
     - +51.5
   * - ``prim_ready`` out
     - +131.8
     - +131.8
     - +154.0
     - +103.3
     - +103.3
     - +116.6

After the change every register-to-register and macro class is within
0.2 ps of sign-off. In shift mode the worst setup at SS moved from +5,286.7
to +5,290.5 ps (sign-off +5,290.6) and the worst hold at FF stays at +3.9 ps.

Remaining difference and what was not traced
--------------------------------------------

- The output rows stay 8 to 32 ps worse than sign-off at SS, because the two
  timers treat the reference register's clock of an output delay
  differently. No setting of the router's timer changes this, and a change in
  the constraints would move sign-off too, so the output rows are a lower
  bound.
- The input rows differ by about 1 ps, from the reference register that each
  timer picks at the mean arrival.
- The rule by which the router's timer decides which inputs switch together
  was not found, only its size on each arc and its effect on each end.
- Shift mode was compared on its worst slacks only, not end by end.
- The flow's own repairs and the router's endpoint slacks of the figures
  (``scripts/figures_timing.tcl``) still time with the model on. The hold
  margins measured in r21 and r27 (router against sign-off) include its
  effect. For the flow of ``rast`` the setting stays as it is, since a change
  there would move release 2.0.
