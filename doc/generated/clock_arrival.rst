.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 290.4
     - 216.5
     - 174.3
   * - ``ring_clk``
     - 300.3
     - 222.7
     - 177.5
