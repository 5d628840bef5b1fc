Runs
====

One row for each run that decided something. Slack is the worst at the slow corner (setup) or the fast corner (hold), with ideal clocks before the clock tree stage and propagated clocks after it. Overflow is the global router's, DRC the detailed router's violation count, area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - synthesis, four netlists
     - +3.59 (core_clk, zero-wire estimate)
     - 0
     - +0.05
     -
     -
     - 426,264
     - r01_trial_synthesis
   * - r02
     - clock trees and repair
     - +0.16 (hclk)
     - 0
     - +0.10
     - 0 (estimate at placement)
     -
     - 
     - r02_placed_and_trees
