.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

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
     - 261.3
     - 8.2 (3,063 registers)
     - 137.1 to 155.1
     - 114.6
   * - ``clk``
     - FF
     - 153.9
     - 7.3 (3,063 registers)
     - 83.0 to 99.8
     - 61.8
   * - ``ring_clk``
     - SS
     - 262.9
     - 6.2 (68 registers)
     -
     -
   * - ``ring_clk``
     - FF
     - 154.0
     - 2.0 (68 registers)
     -
     -

The register tree has 2 delay stages between the clock port and its root, and ``ring_clk`` has 5.
