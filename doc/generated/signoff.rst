.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

The sign-off of run |run| ended in **SIGNOFF PASS**.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Checks
     - Count
     - Names
   * - passed
     - 28
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
   * - not applicable
     - 6
     - frozen, antenna, rebuilt, levels, faults, record
