.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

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
