.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track use
     - R (ohm/um)
     - R residual (%)
     - C (fF/um)
     - C residual, rms (%)
     - C residual, worst (%)
     - Kit R (ohm/um) / C (fF/um)
     - Global-route factors R / C
   * - M1
     - 0.3
     - 31.29
     - 0.00
     - 0.1121
     - 57.46
     - 86.27
     - 70.4 / 0.0000
     - 1 / 1
   * - M2
     - 0.6
     - 29.71
     - 0.00
     - 0.1666
     - 40.74
     - 81.20
     - 46.2 / 0.1845
     - 1.25 / 1.42
   * - M3
     - 0.6
     - 31.29
     - 0.00
     - 0.1542
     - 38.23
     - 79.24
     - 36.3 / 0.1540
     - 1 / 1.04
   * - M4
     - 0.5
     - 18.04
     - 0.00
     - 0.1606
     - 42.52
     - 79.18
     - 20.3 / 0.1894
     - 1 / 1
   * - M5
     - 0.5
     - 18.99
     - 0.00
     - 0.1630
     - 43.80
     - 79.53
     - 19.3 / 0.1716
     - 1.09 / 1.29
   * - M6
     - 0.4
     - 11.88
     - 0.00
     - 0.1510
     - 52.55
     - 69.82
     - 11.9 / 0.1761
     - 1 / 1
   * - M7
     - 0.4
     - 12.51
     - 0.00
     - 0.1524
     - 52.10
     - 72.68
     - 12.5 / 0.1470
     - 1 / 1
   * - M8
     - 0.9
     - 8.45
     - 0.00
     - 0.2137
     - 16.86
     - 86.29
     - none
     - 1 / 1
   * - M9
     - 0.9
     - 8.89
     - 0.00
     - 0.2140
     - 17.33
     - 87.77
     - none
     - 1 / 1
