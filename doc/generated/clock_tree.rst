.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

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
     - 276.2
     - 22.4 (9,826 registers)
     - 20.8 (9,826 registers)
     - 151.4 to 169.3
     - 115.4
   * - ``clk``
     - FF
     - 164.0
     - 11.2 (9,826 registers)
     - 9.3 (9,826 registers)
     - 89.8 to 106.5
     - 65.3
   * - ``ring_clk``
     - SS
     - 277.9
     - not measured
     - not measured
     -
     -
   * - ``ring_clk``
     - FF
     - 162.7
     - not measured
     - not measured
     -
     -

The register tree has 1 delay stage between the clock port and its root, and ``ring_clk`` has 5. Each macro clock pin is driven by its own clock gate, and the slew there is 33.1 to 34.0 ps at TT over the 32 macro clock pins.
