.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - List
     - Cells
     - Reason
   * - Clock buffers
     - ``BUFx4_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L``, ``BUFx16f_ASAP7_75t_L``, ``BUFx24_ASAP7_75t_L``
     - The tree builder takes these buffers. BUFx16f and BUFx24 also drive the macro clock branch, and BUFx4 the delay stages ahead of the register tree.
   * - Clock inverters
     - ``CKINVDCx5p33_ASAP7_75t_L``, ``CKINVDCx8_ASAP7_75t_L``, ``CKINVDCx12_ASAP7_75t_L``, ``CKINVDCx16_ASAP7_75t_L``
     - Listed with the tree's LVT cells, but the tree builder is given the buffers alone, so the flow places none of these.
   * - Clock root buffer
     - ``BUFx24_ASAP7_75t_L``
     - The largest LVT buffer drives the root of each register tree, which fans out over the whole core.
   * - Clock gates
     - ``ICGx1_ASAP7_75t_L``, ``ICGx5_ASAP7_75t_L``
     - The RTL instantiates these behind the wrapper rop_clock_gate, and ICG* is barred from mapping, so no other gate enters the netlist. ICGx1 gates registers. ICGx5 gates each of the 32 register-file clock pins (drive option 5 of the wrapper): a pin is 25 fF, which an ICGx1 takes to about 190 ps of slew at TT against the 60 ps allowed, and to 155 ps of delay at SS. From the kit's TT tables, ICGx5 gives about 47 ps of slew into 28 fF, and ICGx4 about 56 ps, too close to the limit once the wire is added.
   * - Hold buffers
     - ``BUFx2_ASAP7_75t_R``, ``HB1xp67_ASAP7_75t_R``, ``HB2xp67_ASAP7_75t_R``, ``HB3xp67_ASAP7_75t_R``, ``HB4xp67_ASAP7_75t_R``
     - Hold repair frees these cells for its own step and bars them again after it. The HB delay cells are named because about 2,300 macro inputs need 55 ps of hold at every corner.
   * - Tap and end cap
     - ``TAPCELL_ASAP7_75t_L``
     - Placed as the end cap of every row and every 25 um along the rows, to tie the wells.
   * - Fillers
     - ``FILLERxp5_ASAP7_75t_L``, ``FILLER_ASAP7_75t_L``
     - Fill the gaps that remain in the rows at the end. FILLERxp5 is one site wide and FILLER two. The finishing stage adds their RVT and SLVT twins, because each threshold flavour has its own implant layer and a gap takes the flavour of its neighbour.
