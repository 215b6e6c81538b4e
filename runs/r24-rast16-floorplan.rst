r24: rast16 trial netlist, outline and floorplan
===============================================

The first synthesis of ``rast16`` at 1.0 ns (``make LEVEL=rast16 synth``,
four threads) and its floorplan, judged at placement and global route before
any detailed routing.

Netlist
-------

Cells, registers and cell area by unit (``scripts/unit_cells.py``, which
gives each cell the unit of the first register or macro that it feeds, on the
synthesized netlists with plain flops; macros left out), against release
1.2's netlist (commit babfee9 synthesized again at 1.0 ns, 8 samples):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, release 1.2
     - Cells, rast16
     - Registers, release 1.2
     - Registers, rast16
     - Area, release 1.2 (um2)
     - Area, rast16 (um2)
   * - front end (convert, classify, splitter, reciprocal, projection)
     - 31,470
     - 31,278
     - 5,082
     - 5,082
     - 4,591.9
     - 4,578.3
   * - edge setup
     - 9,208
     - 9,121
     - 1,560
     - 1,560
     - 1,413.3
     - 1,408.6
   * - tile walker
     - 5,685
     - 7,331
     - 1,258
     - 1,745
     - 850.0
     - 1,136.6
   * - setup queue
     - 3,125
     - 3,091
     - 1,170
     - 1,170
     - 492.6
     - 491.3
   * - input queue
     - 2,345
     - 2,345
     - 969
     - 969
     - 388.1
     - 388.1
   * - coverage array
     - 1,215
     - 2,108
     - 169
     - 161
     - 169.8
     - 273.1
   * - APB registers, configuration transfer, stall, resets
     - 2,155
     - 2,149
     - 853
     - 853
     - 354.1
     - 354.8
   * - output queue
     - 1,038
     - 1,043
     - 369
     - 369
     - 159.8
     - 159.9
   * - driving ports only
     - 153
     - 139
     - 0
     - 0
     - 7.2
     - 6.5
   * - total
     - 56,394
     - 58,605
     - 11,430
     - 11,909
     - 8,426.6
     - 8,797.3

With the nine macros the derivative has 58,614 cells, against 58,537 in the
trial synthesis of r01 at 16 samples and about 58,500 in the plan, so the
estimate stands. The growth is the tile walker's two extra broadcast copies
(487 registers) and the coverage array's eight extra lanes. The coverage array
holds 8 fewer registers, since its partial mask is 64 - 16 bits wide. The
synthesis estimate met 1.0 ns with 1 ps to spare.

Outline
-------

The flow's outline script derived the outline from this netlist at 54% and
1.5:1: 9,665 um2 of cells once the flops are scan flops and 5,078 um2 of
macros need a core of 27,302 um2, 202.230 x 135.000 um on the row and site
grid, in a die of 206.550 x 139.320 um (plan: about 206 x 139 um). The
floorplan check read 54.99% on the placed design.

Floorplan
---------

The first floorplan used the flow's rule of ``rast`` with a west band at
``rast``'s density at 0.909 ns (0.562, from release 2.0's netlist). That put
the setup queue's west edge at 109.7 um, 0.53 of the core width, which is the
failing case of review finding T3, because the derivative's front end at
1.0 ns is smaller than release 2.0's at 0.909 ns. The run was stopped during
global placement. The density is now taken from release 1.2, whose floorplan
(commit babfee9, run again to its floorplan) gave::

    Setup queue: front end 6774 um2, back end 1683 um2, by area at 141.7 um, channel limit 113.3 um, placed at 0.56 of the width

so its front end and the five input-queue register files (1,404.5 um2) filled
the west band of 111.19 x 132.84 um at 0.554. The derivative's band is sized
at 0.55 (``RAST_WEST_BAND_DENSITY`` in its flow settings only)::

    Setup queue: front end 6752 um2, back end 2072 um2, by area at 112.0 um, channel limit 116.3 um, placed at 0.54 of the width

The floorplan check (``make LEVEL=rast16 check-floorplan``) passed every item,
with the setup queue at 0.543 of the width, the output queue 20.5 um from the
east edge, 554 pins on their sides and 16 chains (15 of 764 or 765 flops on
``clk``, one of 443 on ``apb_clk``).

Each broadcast copy sits among the cells that it drives
(``scripts/broadcast_place.tcl`` on the global placement)::

    copy  registers  register_x  register_y  loads  load_x  load_y  distance_um
    0     250        175.1       107.4       811    175.8   107.5   0.7
    1     250        182.2       107.6       833    183.1   107.7   1.0
    2     250        178.7       107.5       815    179.9   107.6   1.2
    3     250        184.5       108.0       805    185.3   108.6   1.0

Placement and global route
--------------------------

Density and congestion (``make LEVEL=rast16 maps``, pictures beside this
record): the placed density peaks at 0.70 in 5 um bins, with no bin over 0.8.
At global route no layer overflows in the database's gcells (M2 74.1% of
capacity, M3 58.3%, M4 59.7%, M5 48.6%, M6 66.3%, M7 58.8%), and the router
reported 2 tracks of overflow on 2 gcell edges at the end of its last pass,
as release 2.0 did. The busiest area is the front end around x = 60 to 75 um,
at about 0.9 of capacity summed over the layers. Over the macros the map reads
full because the macros' obstructions count as usage.

.. image:: r24-density.png
.. image:: r24-congestion.png

Worst setup slack by class at SS with scan flops, clock gates, OCV and
uncertainty, on the detailed placement (ideal clocks, placement parasitics)
and at global route (the built tree, global-route parasitics), by ``make
LEVEL=rast16 report-paths-early PATHS_STAGE=3_place`` (and ``5_1_grt``). The
path report gained the estimated parasitics and the timer setting of r26 for
this, and the figures below are from that script. A working copy without the
timer setting read the same stages 2 to 12 ps worse (edge setup +1.9 ps at
placement and +33.4 ps at global route).

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (ps)
     - Global route (ps)
   * - projection
     - +13.7
     - +35.7
   * - edge setup
     - +14.0
     - +46.1
   * - tile walker
     - +18.6
     - +46.8
   * - splitter
     - +20.9
     - +42.3
   * - shared reciprocal into projection
     - +21.8
     - +42.3
   * - classify
     - +27.2
     - +45.8
   * - coefficient broadcast into the coverage array
     - +36.7
     - +42.0
   * - reciprocal
     - +42.8
     - +52.5
   * - convert
     - +54.2
     - +44.8
   * - stall copies to pipeline enables
     - +87.1
     - +117.3
   * - every other class
     - +157 or more
     - +135 or more

No class misses the period at either stage. The clock tree came out at
210 to 276 ps of latency with 65 ps of skew on ``clk``. Nothing in the paths
called for a change before routing, so the first full pass (r25) goes on from
this floorplan.
