.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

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
