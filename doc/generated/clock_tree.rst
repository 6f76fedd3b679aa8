.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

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
     - 278.0
     - 13.6 (9,834 registers)
     - 12.2 (9,834 registers)
     - 151.5 to 169.7
     - 117.0
   * - ``clk``
     - FF
     - 163.9
     - 10.7 (9,834 registers)
     - 8.1 (9,834 registers)
     - 89.9 to 106.8
     - 65.0
   * - ``ring_clk``
     - SS
     - 273.4
     - not measured
     - not measured
     -
     -
   * - ``ring_clk``
     - FF
     - 159.4
     - not measured
     - not measured
     -
     -

The register tree has 1 delay stage between the clock port and its root, and ``ring_clk`` has 5. Each macro clock pin is driven by its own clock gate, and the slew there is 33.2 to 34.2 ps at TT over the 32 macro clock pins.
