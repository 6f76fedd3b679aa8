.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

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
