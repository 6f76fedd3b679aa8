.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 14 14

   * - Ports
     - Direction
     - Clock
     - Max delay (ps)
     - Max delay (% of period)
     - Min delay (ps)
   * - ``quad_valid quad_data[*]``
     - input
     - ``clk``
     - 360
     - 40
     - 0
   * - ``quad_ready stat_retire stat_flush_done stat_stall_hazard stat_stall_tile stat_idle``
     - output
     - ``clk``
     - 400
     - 44
     - 0
   * - ``l2_req_credit l2_rsp_valid l2_rsp_data[*]``
     - input
     - ``clk``
     - 480
     - 53
     - 0
   * - ``l2_req_valid l2_req_load l2_req_addr[*] l2_req_data[*] l2_rsp_credit``
     - output
     - ``clk``
     - 480
     - 53
     - 0
   * - ``ring_in_valid ring_in_data[*]``
     - input
     - ``ring_clk``
     - 1600
     - 40
     - 0
   * - ``ring_out_valid ring_out_data[*]``
     - output
     - ``ring_clk``
     - 1600
     - 40
     - 0
   * - ``scan_in[*]``
     - input
     - ``clk``
     - 364
     - 40
     - 0
   * - ``scan_en scan_mode``
     - input
     - ``clk``
     - 364
     - 40
     - 0
   * - ``scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]``
     - output
     - ``clk``
     - 364
     - 40
     - 0
   * - ``scan_out[7]``
     - output
     - ``ring_clk``
     - 1600
     - 40
     - 0
   * - ``rst_n``
     - input
     - ``clk``
     - 0
     - 0
     - 0
   * - ``ring_rst_n``
     - input
     - ``ring_clk``
     - 0
     - 0
     - 0
