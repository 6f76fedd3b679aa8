.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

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
     - 0.78 to 89.49
   * - ``stat_stall_hazard``
     - output
     - west
     - M4
     - 1
     - 77.48
   * - ``quad_valid``
     - input
     - west
     - M6
     - 1
     - 77.84
   * - ``stat_stall_tile``
     - output
     - west
     - M4
     - 1
     - 77.96
   * - ``quad_ready``
     - output
     - west
     - M6
     - 1
     - 77.97
   * - ``stat_idle``
     - output
     - west
     - M6
     - 1
     - 79.63
   * - ``stat_flush_done``
     - output
     - west
     - M4
     - 1
     - 79.69
   * - ``stat_retire``
     - output
     - west
     - M4
     - 1
     - 92.36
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
     - 50.99 to 63.18
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 53.29
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 54.06 to 65.68
   * - ``ring_out_valid``
     - output
     - north
     - M5
     - 1
     - 59.05
   * - ``ring_in_valid``
     - input
     - north
     - M5
     - 1
     - 59.15
   * - ``scan_en``
     - input
     - north
     - M7
     - 1
     - 63.63
   * - ``ring_rst_n``
     - input
     - north
     - M7
     - 1
     - 65.55
   * - ``rst_n``
     - input
     - north
     - M5
     - 1
     - 65.68
   * - ``scan_mode``
     - input
     - north
     - M5
     - 1
     - 65.77
   * - ``scan_out``
     - output
     - north
     - M5, M7
     - 8
     - 67.79 to 68.27
   * - ``clk``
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
     - 41.20 to 75.95
   * - ``l2_rsp_data``
     - input
     - east
     - M4, M6
     - 256
     - 45.90 to 87.76
   * - ``l2_rsp_valid``
     - input
     - east
     - M6
     - 1
     - 74.90
   * - ``l2_rsp_credit``
     - output
     - east
     - M4
     - 1
     - 79.98
   * - ``l2_req_credit``
     - input
     - east
     - M4
     - 1
     - 83.24
   * - ``l2_req_addr``
     - output
     - east
     - M4, M6
     - 27
     - 83.92 to 88.24
   * - ``l2_req_load``
     - output
     - east
     - M6
     - 1
     - 87.57
   * - ``l2_req_valid``
     - output
     - east
     - M6
     - 1
     - 87.82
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
