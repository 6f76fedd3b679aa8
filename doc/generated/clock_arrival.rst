.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 268.2
     - 200.5
     - 162.2
   * - ``ring_clk``
     - 265.8
     - 197.6
     - 158.2
