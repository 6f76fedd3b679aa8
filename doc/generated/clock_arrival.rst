.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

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
