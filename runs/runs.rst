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
   * - r03
     - f871d21
     - GDS, whole sign-off
     - +21.5
     - 0
     - +4.7
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r04
     - see r04 record
     - GDS, whole sign-off, recorded
     - +23.1
     - 0
     - +6.4
     - 0 router markers
     - 0 beyond stock
     - 26,463
