.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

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
     - 263.6
     - 18.4 (9,830 registers)
     - 17.4 (9,830 registers)
     - 151.4 to 169.8
     - 102.7
   * - ``clk``
     - FF
     - 156.2
     - 19.2 (9,830 registers)
     - 18.3 (9,830 registers)
     - 89.8 to 106.9
     - 57.4
   * - ``ring_clk``
     - SS
     - 258.6
     - not measured
     - not measured
     -
     -
   * - ``ring_clk``
     - FF
     - 151.7
     - not measured
     - not measured
     -
     -

The register tree has 1 delay stage between the clock port and its root, and ``ring_clk`` has 5. Each macro clock pin is driven by its own clock gate, and the slew there is 33.2 to 34.5 ps at TT over the 32 macro clock pins.
