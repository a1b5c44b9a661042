Runs
====

Each row is a run that reached a stage of the flow or decided a design question. Slack is at
SS in the functional mode, in ps, with ideal clocks before the clock tree. Area is the
standard-cell area in um2, macros excluded. A record of each deciding run is linked in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - :doc:`r01_transpose_credits`
     - RTL before 1c8fbf0
     - unit bench
     - .
     - .
     - .
     - .
     - .
     - .
     - .
   * - :doc:`r02_first_synthesis`
     - 1c8fbf0
     - synthesis
     - -69
     - -1,348
     - not run
     - .
     - .
     - 11,410
     - 65,006
   * - :doc:`r03_first_placement`
     - 2fe881d
     - global and detailed placement
     - +13.9
     - 0
     - not run
     - 0
     - not run
     - 13,009
     - 65,006 before repair
