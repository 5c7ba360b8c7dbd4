====
Runs
====

One row for each run that decided something, failed ones included. Figures are at SS with 5% OCV
unless a column says otherwise. WNS and TNS are setup slack at the clock named, hold is the worst hold
slack at FF, overflow is global-route overflow, DRC counts detailed-route violations. Area is standard
cell area without fill. Each run with a record has a file of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Clock (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
