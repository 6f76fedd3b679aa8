.. Written by scripts/doc_tables.py from /work/run/build/ (run r16, commit 04f10d9). Do not edit.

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
