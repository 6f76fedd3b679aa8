.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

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
     - 286.2
     - 9.8 (3,064 registers)
     - 151.2 to 169.6
     - 125.5
   * - ``clk``
     - FF
     - 168.5
     - 7.1 (3,064 registers)
     - 89.6 to 106.8
     - 69.9
   * - ``ring_clk``
     - SS
     - 296.9
     - 2.8 (68 registers)
     -
     -
   * - ``ring_clk``
     - FF
     - 173.3
     - 2.2 (68 registers)
     -
     -

The register tree has 3 delay stages between the clock port and its root, and ``ring_clk`` has 6. Each macro clock pin is driven by its own clock gate, and the slew there is 33.3 to 34.4 ps at TT over the 32 macro clock pins.
