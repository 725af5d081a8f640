Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) in functional mode, with 5% derates and the clocks'
setup uncertainty, on placement-estimated wires and ideal clocks. Hold is at the
slow corner too. Overflow is the global placer's final overflow. Area is the
standard-cell and SRAM area of the placed database.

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
