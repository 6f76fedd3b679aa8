.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Margin (ps)
     - Reason
   * - synth
     - 60
     - Synthesis times ideal clocks and wires estimated from fan-out. Placement, the tree's skew and scan swapping take about 6% of the cycle on this kit.
   * - floorplan
     - 50
     - Scan flops are swapped in after the floorplan, and each scan path loses about 18 ps to the multiplexer.
   * - place
     - 40
     - Placement times ideal clocks. The tree adds skew between the macro branch and the registers, and legalisation of the repair buffers moves cells.
   * - cts
     - 25
     - After the tree, global routing detours round the macro pin channels and adds coupling that placement estimates do not see.
   * - grt
     - 20
     - Global-route parasitics must be pessimistic, so that an endpoint that meets its margin here also meets at sign-off.
   * - route
     - 0
     - Detailed routing is judged by sign-off extraction, with no margin of its own.
