.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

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
     - 0.78 to 91.12
   * - ``stat_stall_hazard``
     - output
     - west
     - M6
     - 1
     - 79.76
   * - ``stat_stall_tile``
     - output
     - west
     - M4
     - 1
     - 80.27
   * - ``quad_valid``
     - input
     - west
     - M4
     - 1
     - 81.04
   * - ``quad_ready``
     - output
     - west
     - M6
     - 1
     - 81.04
   * - ``stat_idle``
     - output
     - west
     - M6
     - 1
     - 82.70
   * - ``stat_retire``
     - output
     - west
     - M6
     - 1
     - 85.90
   * - ``stat_flush_done``
     - output
     - west
     - M4
     - 1
     - 86.12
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
     - 48.27 to 63.47
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 50.06 to 65.48
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 53.77
   * - ``ring_in_valid``
     - input
     - north
     - M7
     - 1
     - 62.48
   * - ``scan_en``
     - input
     - north
     - M5
     - 1
     - 64.24
   * - ``ring_out_valid``
     - output
     - north
     - M7
     - 1
     - 65.17
   * - ``ring_rst_n``
     - input
     - north
     - M7
     - 1
     - 65.42
   * - ``rst_n``
     - input
     - north
     - M7
     - 1
     - 65.55
   * - ``scan_out``
     - output
     - north
     - M5, M7
     - 8
     - 67.40 to 68.24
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
   * - ``l2_req_data``
     - output
     - east
     - M4, M6
     - 256
     - 41.36 to 75.56
   * - ``l2_rsp_data``
     - input
     - east
     - M4, M6
     - 256
     - 43.02 to 88.04
   * - ``l2_rsp_credit``
     - output
     - east
     - M4
     - 1
     - 83.24
   * - ``l2_req_addr``
     - output
     - east
     - M4, M6
     - 27
     - 83.92 to 88.43
   * - ``l2_req_valid``
     - output
     - east
     - M4
     - 1
     - 84.30
   * - ``l2_req_load``
     - output
     - east
     - M4
     - 1
     - 84.49
   * - ``l2_rsp_valid``
     - input
     - east
     - M4
     - 1
     - 85.26
   * - ``l2_req_credit``
     - input
     - east
     - M4
     - 1
     - 87.18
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
