.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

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
     - 0.78 to 92.69
   * - ``stat_stall_hazard``
     - output
     - west
     - M4
     - 1
     - 79.31
   * - ``stat_stall_tile``
     - output
     - west
     - M6
     - 1
     - 79.50
   * - ``stat_retire``
     - output
     - west
     - M4
     - 1
     - 81.04
   * - ``quad_valid``
     - input
     - west
     - M4
     - 1
     - 81.32
   * - ``quad_ready``
     - output
     - west
     - M6
     - 1
     - 81.42
   * - ``stat_flush_done``
     - output
     - west
     - M6
     - 1
     - 82.58
   * - ``stat_idle``
     - output
     - west
     - M4
     - 1
     - 83.34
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
     - 50.80 to 64.40
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 53.14 to 65.87
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 54.83
   * - ``ring_in_valid``
     - input
     - north
     - M5
     - 1
     - 63.56
   * - ``ring_out_valid``
     - output
     - north
     - M5
     - 1
     - 65.68
   * - ``scan_en``
     - input
     - north
     - M5
     - 1
     - 66.25
   * - ``ring_rst_n``
     - input
     - north
     - M7
     - 1
     - 67.47
   * - ``rst_n``
     - input
     - north
     - M5
     - 1
     - 67.50
   * - ``scan_out``
     - output
     - north
     - M5, M7
     - 8
     - 67.79 to 68.24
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
     - 39.57 to 78.61
   * - ``l2_rsp_data``
     - input
     - east
     - M4, M6
     - 256
     - 43.60 to 88.43
   * - ``l2_req_valid``
     - output
     - east
     - M6
     - 1
     - 83.09
   * - ``l2_rsp_credit``
     - output
     - east
     - M4
     - 1
     - 83.24
   * - ``l2_req_load``
     - output
     - east
     - M4
     - 1
     - 83.34
   * - ``l2_req_addr``
     - output
     - east
     - M4, M6
     - 27
     - 83.47 to 87.85
   * - ``l2_req_credit``
     - input
     - east
     - M6
     - 1
     - 85.39
   * - ``l2_rsp_valid``
     - input
     - east
     - M4
     - 1
     - 88.04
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
