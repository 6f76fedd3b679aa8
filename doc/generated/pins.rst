.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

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
     - 0.78 to 90.44
   * - ``stat_stall_tile``
     - output
     - west
     - M4
     - 1
     - 80.84
   * - ``stat_stall_hazard``
     - output
     - west
     - M4
     - 1
     - 80.94
   * - ``quad_valid``
     - input
     - west
     - M6
     - 1
     - 81.81
   * - ``quad_ready``
     - output
     - west
     - M4
     - 1
     - 81.90
   * - ``stat_idle``
     - output
     - west
     - M4
     - 1
     - 82.48
   * - ``stat_flush_done``
     - output
     - west
     - M4
     - 1
     - 83.44
   * - ``stat_retire``
     - output
     - west
     - M4
     - 1
     - 88.43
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
     - 51.47 to 62.89
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 53.58 to 65.20
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 55.12
   * - ``ring_out_valid``
     - output
     - north
     - M7
     - 1
     - 59.92
   * - ``ring_in_valid``
     - input
     - north
     - M7
     - 1
     - 60.18
   * - ``ring_rst_n``
     - input
     - north
     - M7
     - 1
     - 65.30
   * - ``rst_n``
     - input
     - north
     - M5
     - 1
     - 65.48
   * - ``scan_mode``
     - input
     - north
     - M5
     - 1
     - 65.58
   * - ``scan_en``
     - input
     - north
     - M5
     - 1
     - 65.68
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
     - 42.26 to 80.53
   * - ``l2_rsp_data``
     - input
     - east
     - M4, M6
     - 256
     - 47.12 to 88.34
   * - ``l2_req_credit``
     - input
     - east
     - M4
     - 1
     - 81.90
   * - ``l2_req_valid``
     - output
     - east
     - M4
     - 1
     - 82.00
   * - ``l2_req_load``
     - output
     - east
     - M4
     - 1
     - 82.28
   * - ``l2_req_addr``
     - output
     - east
     - M4, M6
     - 27
     - 82.45 to 87.82
   * - ``l2_rsp_credit``
     - output
     - east
     - M6
     - 1
     - 83.22
   * - ``l2_rsp_valid``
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
