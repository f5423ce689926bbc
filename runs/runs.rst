Runs
====

One line for each run that reached a stage worth recording. WNS is setup at SS in functional mode (worst clock, ps), hold is the worst hold slack at FF (ps), area is standard-cell area without taps (um2). A dash means the stage did not produce the figure.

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
     - Record
   * - trial-64
     - 42bc335
     - detailed placement, ideal clocks
     - +76
     - 0
     - +5
     - -
     - -
     - 4,610 (synthesis)
     - :doc:`sizing`
   * - trial-128
     - 42bc335 with PHASE_BINS 128
     - detailed placement, ideal clocks
     - +60
     - 0
     - +5
     - -
     - -
     - -
     - :doc:`sizing`
