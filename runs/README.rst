====
Runs
====

Every run that reached a stage worth recording is listed here, newest last.
Slacks are setup WNS and TNS at SS and hold at FF, in ps, with ideal clocks and
placement parasitics. Overflow and DRC counts need global and detailed routing,
which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,767 (partition, TAPS = 2)
     - ``r01_sizing.rst``
   * - r02
     - partition
     - placement
     - +79.8 (CORE_CLK)
     - 0
     - +5.7
     - n/a
     - n/a
     - 8,275.5
     - ``r02_channel_place.rst``
   * - r03
     - top
     - placement
     - +0.2 (reset bound), +2.7 (CORE_CLK)
     - 0
     - -32.0
     - n/a
     - n/a
     - not measured
     - ``r03_top_place.rst``
