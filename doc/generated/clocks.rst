.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``clk``
     - ``clk``
     - 909
     - 30
     - 8
   * - ``ring_clk``
     - ``ring_clk``
     - 4000
     - 120
     - 8
