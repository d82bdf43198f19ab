Runs
====

One row per flow or sign-off run that decided something. Slack is at the slow
corner (setup) and the fast corner (hold) in ps; area is placed cells and
utilization. The record of each run is in the file named in the first column.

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
     - Area
     - Commit
   * - ``fifo_depth``
     - partition
     - model and unit bench
     - 
     - 
     - 
     - 
     - 
     - 46,214 cells at synthesis
     - ``07cbc8d``
   * - ``bench_integration``
     - top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``9655514``
   * - ``partition_place`` (90 x 135 um)
     - partition
     - placement, stopped (RSZ-0025)
     - 
     - 
     - 
     - 
     - 
     - 69.9% at floorplan
     - ``07cbc8d``
   * - ``partition_place``
     - partition
     - placement
     - -13.8
     - -587
     - +2.8
     - 
     - 
     - 60,414 cells, 55.1%
     - ``aa9839d``, RTL of ``9655514``
