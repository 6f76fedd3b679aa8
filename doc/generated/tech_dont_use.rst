.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patterns
     - Reason
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - The platform bars the fractional drive strengths, whose pins are hard to reach at this pitch.
   * - ``SDF*``, ``ICG*``
     - The platform bars scan flops and clock gates from mapping. Scan flops are swapped in after the floorplan, and the clock gates stand in the RTL.
   * - ``DFFHQx4_ASAP7*``, ``DFFLQx4_ASAP7*``
     - These flops have a Q output and no scan twin. Barred, the registers map to DFFHQN, which swaps one to one to SDFH.
   * - ``DFFL*``, ``SDFL*``
     - The slice has no falling-edge register, so a negative-edge flop can only come from a mapping error.
   * - ``DHL*``, ``DLL*``
     - The RTL holds no latch. The lockup latch of chain 7 (DLLx1) is placed by the scan step, which does not consult this list.
   * - ``DFFASRHQN*``
     - The flop with asynchronous set and reset has no scan twin, and every register of the slice resets synchronously.
   * - ``*DFF*_ASAP7_75t_R``, ``*DFF*_ASAP7_75t_SL``, ``ICG*_ASAP7_75t_R``, ``ICG*_ASAP7_75t_SL``
     - Flops and clock gates are LVT. The cycle budget assumes the LVT scan flop (63 ps clock to output, 24 ps setup).
