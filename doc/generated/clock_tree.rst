.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Port-register skew (ps)
     - Macro clock pins (ps)
     - Macro lead (ps)
   * - ``clk``
     - SS
     - 265.2
     - 16.0 (3,064 registers)
     - 137.1 to 155.0
     - 118.5
   * - ``clk``
     - FF
     - 158.0
     - 9.5 (3,064 registers)
     - 83.0 to 99.7
     - 65.8
   * - ``ring_clk``
     - SS
     - 263.9
     - 4.1 (68 registers)
     -
     -
   * - ``ring_clk``
     - FF
     - 154.2
     - 3.3 (68 registers)
     -
     -

The register tree has 2 delay stages between the clock port and its root, and ``ring_clk`` has 5.
