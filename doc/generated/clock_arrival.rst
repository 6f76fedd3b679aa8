.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 282.7
     - 211.3
     - 170.2
   * - ``ring_clk``
     - 278.7
     - 206.8
     - 165.0
