Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) in functional mode, with 5% derates and the clocks'
setup uncertainty, on placement-estimated wires and ideal clocks. Hold is at the
slow corner too. Overflow is the global placer's final overflow. Area is the
standard-cell and SRAM area of the placed database.

No run of the full design has reached placement yet: the top level and the
regenerator, mixer, intake and 256x16 SRAM wrapper are still to land. The flow's
own checks were exercised on a bad input first (Flow checks on a bad input).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
