.. Written by scripts/doc_tables.py from build/ (run r26, commit 31ffafc). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 282.0
     - 212.4
     - 173.1
   * - ``ring_clk``
     - 281.5
     - 208.6
     - 166.4
