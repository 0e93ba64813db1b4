Runs
====

Each run that decided something has a record beside this table. Figures are
at the SS corner unless a record says otherwise. WNS and TNS are setup slack
in ns of the ``func`` mode, hold is the worst hold slack in ns, overflow is
the global router's, DRC is the router's violation count, and area is the
standard-cell area in um2 without macros.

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
