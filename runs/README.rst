Runs
====

Each row is one flow run that decided something. The records beside this file give the cause, the
fix and the figures before and after. WNS and TNS are at the SS corner with placement parasitics,
5% OCV and the setup uncertainty, from the flow SDC. Timing through the SRAMs rests on their
typical-only views with a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `flow-bringup <flow-bringup.rst>`_
     - stand-in top with the real ports and macros
     - global placement (detailed placement stopped)
     - -445.5 at global placement
     - -12,058 (all groups)
     - cfg_clk -5.3
     - not run
     - not run
     - 5,604 (synthesis), 6,120 (scan)
