.. Written by scripts/doc_tables.py from build/ (run r17, commit b3c9ea7). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 272.4
     - 204.5
     - 166.3
   * - ``ring_clk``
     - 268.0
     - 199.2
     - 159.4
