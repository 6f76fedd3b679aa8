.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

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
     - 276.5
     - 12.3 (3,065 registers)
     - 151.0 to 169.0
     - 116.0
   * - ``clk``
     - FF
     - 162.9
     - 6.3 (3,065 registers)
     - 89.5 to 106.3
     - 64.5
   * - ``ring_clk``
     - SS
     - 275.2
     - 2.3 (68 registers)
     -
     -
   * - ``ring_clk``
     - FF
     - 160.6
     - 3.7 (68 registers)
     -
     -

The register tree has 2 delay stages between the clock port and its root, and ``ring_clk`` has 5. Each macro clock pin is driven by its own clock gate, and the slew there is 33.3 to 34.2 ps at TT over the 32 macro clock pins.
