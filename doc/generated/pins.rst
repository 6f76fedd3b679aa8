.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layers
     - Pins
     - Position (um, y on west and east, x on north)
   * - ``quad_data``
     - input
     - west
     - M4, M6
     - 352
     - 0.78 to 92.43
   * - ``stat_retire``
     - output
     - west
     - M4
     - 1
     - 80.84
   * - ``quad_valid``
     - input
     - west
     - M6
     - 1
     - 81.42
   * - ``stat_stall_hazard``
     - output
     - west
     - M4
     - 1
     - 81.52
   * - ``quad_ready``
     - output
     - west
     - M4
     - 1
     - 81.61
   * - ``stat_stall_tile``
     - output
     - west
     - M4
     - 1
     - 81.80
   * - ``stat_idle``
     - output
     - west
     - M4
     - 1
     - 83.05
   * - ``stat_flush_done``
     - output
     - west
     - M6
     - 1
     - 86.93
   * - ``scan_in``
     - input
     - north
     - M5, M7
     - 8
     - 2.19 to 2.58
   * - ``ring_in_data``
     - input
     - north
     - M5, M7
     - 32
     - 52.04 to 60.82
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 54.16 to 62.10
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 54.35
   * - ``ring_out_valid``
     - output
     - north
     - M7
     - 1
     - 57.10
   * - ``ring_in_valid``
     - input
     - north
     - M5
     - 1
     - 57.32
   * - ``ring_rst_n``
     - input
     - north
     - M5
     - 1
     - 64.33
   * - ``rst_n``
     - input
     - north
     - M5
     - 1
     - 64.43
   * - ``scan_en``
     - input
     - north
     - M5
     - 1
     - 66.16
   * - ``scan_out``
     - output
     - north
     - M5, M7
     - 8
     - 67.34 to 68.24
   * - ``clk``
     - input
     - north
     - M5
     - 1
     - 68.36
   * - ``scan_mode``
     - input
     - north
     - M7
     - 1
     - 68.37
   * - ``l2_rsp_data``
     - input
     - east
     - M4, M6
     - 256
     - 40.85 to 88.34
   * - ``l2_req_data``
     - output
     - east
     - M4, M6
     - 256
     - 44.65 to 72.49
   * - ``l2_req_valid``
     - output
     - east
     - M6
     - 1
     - 84.62
   * - ``l2_req_addr``
     - output
     - east
     - M4, M6
     - 27
     - 84.68 to 88.21
   * - ``l2_req_load``
     - output
     - east
     - M4
     - 1
     - 84.88
   * - ``l2_rsp_credit``
     - output
     - east
     - M4
     - 1
     - 85.26
   * - ``l2_rsp_valid``
     - input
     - east
     - M4
     - 1
     - 86.99
   * - ``l2_req_credit``
     - input
     - east
     - M4
     - 1
     - 88.43
   * - ``VDD``
     - inout
     - over the die
     - M9
     - 22 straps
     -
   * - ``VSS``
     - inout
     - over the die
     - M9
     - 23 straps
     -
