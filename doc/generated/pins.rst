.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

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
     - 0.78 to 93.71
   * - ``stat_stall_hazard``
     - output
     - west
     - M6
     - 1
     - 80.53
   * - ``quad_valid``
     - input
     - west
     - M6
     - 1
     - 80.78
   * - ``quad_ready``
     - output
     - west
     - M4
     - 1
     - 80.84
   * - ``stat_stall_tile``
     - output
     - west
     - M4
     - 1
     - 80.94
   * - ``stat_retire``
     - output
     - west
     - M6
     - 1
     - 81.55
   * - ``stat_idle``
     - output
     - west
     - M4
     - 1
     - 82.76
   * - ``stat_flush_done``
     - output
     - west
     - M4
     - 1
     - 85.26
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
     - 49.07 to 63.95
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 52.72 to 65.39
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 54.54
   * - ``ring_out_valid``
     - output
     - north
     - M7
     - 1
     - 62.48
   * - ``ring_in_valid``
     - input
     - north
     - M7
     - 1
     - 63.25
   * - ``scan_en``
     - input
     - north
     - M5
     - 1
     - 64.81
   * - ``ring_rst_n``
     - input
     - north
     - M5
     - 1
     - 65.87
   * - ``rst_n``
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
   * - ``l2_rsp_data``
     - input
     - east
     - M4, M6
     - 256
     - 42.16 to 87.66
   * - ``l2_req_data``
     - output
     - east
     - M4, M6
     - 256
     - 46.10 to 72.88
   * - ``l2_req_valid``
     - output
     - east
     - M6
     - 1
     - 84.11
   * - ``l2_rsp_credit``
     - output
     - east
     - M6
     - 1
     - 84.37
   * - ``l2_req_addr``
     - output
     - east
     - M4, M6
     - 27
     - 85.16 to 88.43
   * - ``l2_req_load``
     - output
     - east
     - M4
     - 1
     - 85.55
   * - ``l2_rsp_valid``
     - input
     - east
     - M6
     - 1
     - 86.67
   * - ``l2_req_credit``
     - input
     - east
     - M4
     - 1
     - 86.80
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
