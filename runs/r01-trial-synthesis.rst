r01: trial synthesis and the choice of SAMPLES_PER_CYCLE
=========================================================

The whole RTL was synthesized at each allowed size with the project's
synthesis script (SS Liberty, LVT and SLVT, the ``func`` constraints, registers
kept), from the working tree just before commit f5b1584. The flops are swapped
one for one to scan flops after the floorplan, so the counts below already
stand for the scan netlist.

.. list-table::
   :header-rows: 1

   * - SAMPLES_PER_CYCLE
     - Cells
     - Flops
   * - 8
     - 55,742
     - 11,422
   * - 16
     - 58,537
     - 
   * - 32
     - 64,099
     - 

Eight comes nearest the planned 50,000 cells, so ``SAMPLES_PER_CYCLE`` is 8
from commit f5b1584 on. The front end is the largest part, at about 31,000
cells against 23,000 planned: classify's guard-band products and the
splitter's 25x33 multiplier and stack are larger than the plan's estimate.
At 8 samples a cycle the tile rate is 8 cycles a tile, which meets the
requirement of 64 / 8, and the latency budget leaves 9 cycles.

The placement-free estimate of synthesis met 1 GHz at SS by 3 ps; the worst
paths were the projection multipliers behind the reciprocal and the splitter's
depth counter into classify.
