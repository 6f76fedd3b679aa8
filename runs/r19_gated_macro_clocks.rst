==========================================
r19: register-file clock gating, first run
==========================================

Run r19 is the first full run with the register-file clock gates: ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of commit a1122e4 into an empty build folder. It ended
in SIGNOFF PASS with 28 checks, and the register files fell from 137.3 to 71.1 mW on the
workload. The view check missed one port group by 0.1 ps, so r19 is not a release. Run r20
repeats it with the fix.

Register-file gates
===================

Each macro clock pin has its own ICGx5 in ``rop_sram_128x64``, enabled by its port's enable and
opened by ``scan_mode``. Placement finds each gate as the driver of a macro clock pin and moves it
into the pin channel beside that pin. The clock stage takes the gates' clock pins onto the macro
branch. At the clock stage the lead was 67.9 ps at FF and 120.8 ps at SS, and the 32 macro clock
pins saw 33.4 to 34.2 ps of slew at TT. The sign-off's ``clocks`` check read 36.9 ps as the worst
clock-pin slew at TT. The register tree needs three delay stages ahead of its root, one more than
in r18, because the branch is a gate delay longer.

The ENA pins of the macro gates had 332 ps of setup slack at placement with ideal clocks, so the
read enables stay combinational from RD as the plan asks.

Global-route overflow
=====================

The first route stage stopped on one horizontal gcell edge a track over capacity in the band
between the macro rows, at (122.0, 75.8) um. That edge sits beside an M5 strap pair, whose via
stacks take M2 and M4 tracks, where the east-west traffic of the band is densest. In turn:

- Placement aimed at 0.80 of the routing capacity instead of 0.85. The first global route was
  then clean, but the route after timing repair left the same edge over.
- The repair had taken 3,613 plain buffers for hold, against 2,296 in a rebuild of r18's commit.
  The clock arrivals at the registers moved later by 31 ps on average from the clock stage's
  estimate to the global route's, with a spread of 66 ps (13 and 34 ps in the rebuild of r18).
  The latest were the registers behind ``u_back.u_gate_b1``, whose leaf nets the global route
  made longer than the placement estimate. The route stage now frees the delay cells for hold
  repair, as the clock and ECO stages do, and took 2,719 cells.
- Global routing holds back 45% of M2 instead of 50%. The router had reported free M2 tracks at
  that edge. Both global routes then ended without overflow, and detailed routing left no
  violation.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0.1)
     - r19
   * - Setup WNS, func at SS
     - +35.8 ps
     - +36.8 ps
   * - Hold WNS, worst (func at FF)
     - +2.8 ps
     - +0.4 ps, input ``quad_data[68]`` into the skid buffer
   * - Power on the workload at TT
     - 169.6 mW
     - 103.0 mW
   * - of it in the register files
     - 137.3 mW
     - 71.1 mW
   * - Static IR drop, worst rail
     - 2.07%
     - 1.18%
   * - Cells placed, SLVT share
     - 53,934, 12.0%
     - 54,768, 11.0%
   * - Global-route R/C misses
     - 7 of 14
     - 3 of 14 (M6 R +16.9%, M6 C +12.7%, M7 R +12.5%)

The ECO stage found nothing to fix. It read hold at FF as +4.4 ps, where the sign-off reads
+0.4 ps on an input port path. The two timers differ on paths from ports, whose delays count
from a reference pin inside the block, so the ECO stage does not see this path as the sign-off
does.

View check
==========

The view check missed one of 52 port groups of the SS model::

    ring_out_valid       setup      1955.0     1960.1     +5.1 FAIL
    model_SS_port_groups_off 1 =0 of 52 (+-5 ps) FAIL

The path runs from the ``ring_clk`` reset synchronizer through an AOI22 whose other input is the
buffered ``scan_mode``. With the 32 macro gates on it, that net reached along both macro rows and
had 127 ps of slew at SS. ``scan_mode`` is held at 0, but the sign-off's timer still takes the
worst slew over every input of the AOI22, 47.6 ps at its output, where the layout tool's timer,
which writes the model, takes 28.5 ps. The later stages then run 5.7 ps slower in the flat block.
Commit 6e4574e gives the macro gates' test enable a buffer in each pin channel, fed by one buffer
beside the ``scan_mode`` port buffer, so that the port's net is as short as before the gates.

Not run
=======

``signoff run --release`` was not run on r19, because its view check failed.
