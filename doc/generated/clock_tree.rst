.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Port skew, trial route (ps)
     - Port skew, route extraction (ps)
     - Macro clock pins (ps)
     - Macro lead (ps)
   * - ``clk``
     - SS
     - 273.6
     - 24.8 (9,810 registers)
     - 19.3 (9,810 registers)
     - 151.3 to 169.3
     - 112.9
   * - ``clk``
     - FF
     - 164.1
     - 23.7 (9,810 registers)
     - 19.4 (9,810 registers)
     - 89.7 to 106.5
     - 65.5
   * - ``ring_clk``
     - SS
     - 277.8
     - not measured
     - not measured
     -
     -
   * - ``ring_clk``
     - FF
     - 162.0
     - not measured
     - not measured
     -
     -

The register tree has 1 delay stage between the clock port and its root, and ``ring_clk`` has 6. Each macro clock pin is driven by its own clock gate, and the slew there is 33.2 to 34.2 ps at TT over the 32 macro clock pins.
