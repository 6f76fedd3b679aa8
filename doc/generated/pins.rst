.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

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
     - 0.78 to 91.66
   * - ``stat_stall_hazard``
     - output
     - west
     - M4
     - 1
     - 81.13
   * - ``stat_stall_tile``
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
     - 83.05
   * - ``quad_valid``
     - input
     - west
     - M4
     - 1
     - 83.15
   * - ``stat_flush_done``
     - output
     - west
     - M4
     - 1
     - 85.74
   * - ``stat_idle``
     - output
     - west
     - M4
     - 1
     - 86.51
   * - ``stat_retire``
     - output
     - west
     - M6
     - 1
     - 88.59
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
     - 49.07 to 64.66
   * - ``ring_out_data``
     - output
     - north
     - M5, M7
     - 32
     - 51.95 to 66.06
   * - ``ring_clk``
     - input
     - north
     - M5
     - 1
     - 53.10
   * - ``ring_in_valid``
     - input
     - north
     - M7
     - 1
     - 63.76
   * - ``scan_en``
     - input
     - north
     - M5
     - 1
     - 64.72
   * - ``ring_out_valid``
     - output
     - north
     - M5
     - 1
     - 64.81
   * - ``ring_rst_n``
     - input
     - north
     - M5
     - 1
     - 65.29
   * - ``rst_n``
     - input
     - north
     - M7
     - 1
     - 65.30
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
     - 42.92 to 88.34
   * - ``l2_req_data``
     - output
     - east
     - M4, M6
     - 256
     - 43.79 to 74.32
   * - ``l2_req_valid``
     - output
     - east
     - M6
     - 1
     - 83.98
   * - ``l2_req_load``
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
     - 84.40 to 88.33
   * - ``l2_rsp_credit``
     - output
     - east
     - M6
     - 1
     - 84.50
   * - ``l2_rsp_valid``
     - input
     - east
     - M6
     - 1
     - 87.70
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
