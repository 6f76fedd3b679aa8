===================================================
r15: first sign-off of the handover with OPEN at IN
===================================================

Run r15 is ``make signoff`` from an empty build on commit ffe1782, the first layout of the tile
handover in which a plain OPEN takes the pending place from the input stage (plan, Sustained
rate). It was run without ``--record``, so the one check that failed is ``record``: the two new
figures of the raster-order one-layer case were not yet in ``runs/signoff.csv``. Every other
check passed, and the goals now pass 3 of 3:

::

    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_one_layer_raster_rate_pct, ...
    figures: bench_quad_rate_pct=99.76 ... bench_one_layer_rate_pct=95.48 ... bench_one_layer_raster_rate_pct=95.48 ...
    SIGNOFF FAIL rop (not signed off): 28 passed; failed: record; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (ead303c)
     - r15 (ffe1782)
   * - One-layer rate, quads only
     - 94.2% (94.57% counted as words)
     - 95.48%, and 95.48% in raster order
   * - Workload rate, quads only
     - 100.0% (words)
     - 99.76%
   * - Setup, func SS
     - +38.1 ps
     - +35.8 ps
   * - Hold, func FF
     - +3.7 ps
     - +2.8 ps (scan-in of a response-buffer flop)
   * - Cells placed, SLVT share
     - 54,604, 12.4%
     - 53,934, 12.0%
   * - IR drop, power
     - 2.09%, 169.6 mW
     - 2.07%, 169.6 mW
   * - Mutants, design and control
     - 28 of 30, 17 of 20
     - 29 of 30, 20 of 20
   * - R/C misses against 5%
     - 3
     - 7

The stage slack against sign-off was place +43.2, clock tree -4.2, global route -9.7 and route
-3.8 ps, and no endpoint that met its margin at global route failed at sign-off.

R/C correlation on a new placement
==================================

The layer correlation factors were fitted on two routes of the r10 and r11 placement. On this
placement, which they were not fitted on, seven of fourteen figures miss 5%:

::

    rc_M2_cap_error_pct -7.16 +-5 FAIL
    rc_M3_res_error_pct +6.42 +-5 FAIL
    rc_M3_cap_error_pct +8.47 +-5 FAIL
    rc_M6_res_error_pct +16.64 +-5 FAIL
    rc_M6_cap_error_pct +12.81 +-5 FAIL
    rc_M7_res_error_pct +6.93 +-5 FAIL
    rc_M7_cap_error_pct -6.62 +-5 FAIL

M6 still reads high for the cause that r13 measured. M2 capacitance now reads low, so its factor
of 1.28 no longer covers the pin access of this placement. The factors move with the placement
by as much as r09 saw, so they are not refitted here.

Hold margin trial
=================

The hold slack at FF fell to +2.8 ps, on the scan input of a response-buffer flop. We raised the
hold repair on the global routes from 6 to 10 ps (commit c7f7ecb) and ran the route stage again
on the r15 clock tree. The repair then found 4,354 endpoints under 10 ps, nearly all scan inputs,
inserted 4,784 hold cells and left one gcell over capacity, which stops the stage. The margin
went back to 6 ps (commit b9a8df7). The thin hold slack at FF stays a listed weakness.
