Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - r01
     - before f5b1584
     - synthesis
     - +3 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - r02
     - before f5b1584 (16 samples)
     - detailed route, GDS
     - +10.3
     - 0
     - +5.0
     - 5 gcells
     - 0 router markers
     - 27,692
