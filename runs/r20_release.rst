====================
r20: release run 1.1
====================

Run r20 is the release run of ``rop`` 1.1, the block with gated register-file clocks. A fresh
clone of commit 6e4574e was built into an empty build folder with ``make signoff
SIGNOFF_ARGS=--record`` (53 min 46 s), and then ``signoff run -j 4 signoff/rop.toml --release
--out build/signoff/release`` was run on the same build.

::

    make signoff:         SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff --release:    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/r20_release_excerpt.txt`` holds the verdict lines and the power, slack, clocks and IR
items of both runs.

Commit 6e4574e differs from r19's a1122e4 in one placement step: the test enable of the 32
register-file gates now comes from a buffer in each pin channel, fed by one buffer beside the
``scan_mode`` port buffer (run record r19, View check). The final DEF and netlist of the fresh
clone are byte for byte those of the working build of the same commit (SHA-256
``8405661302b5`` and ``261d47e0af75``).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0.1)
     - r20 (release 1.1)
   * - Power on the workload at TT (target at most 125 mW)
     - 169.6 mW
     - 102.9 mW
   * - of it in the register files (target at most 90 mW)
     - 137.3 mW
     - 71.1 mW
   * - Setup WNS, func at SS / shift at SS
     - +35.8 ps / +3.11 ns
     - +35.0 ps / +3.07 ns
   * - Hold WNS, func at FF / SS
     - +2.8 ps / +11.8 ps
     - +3.0 ps / +16.6 ps
   * - Static IR drop, worst rail
     - 2.07% (14.5 mV)
     - 1.16% (8.1 mV)
   * - Worst clock-pin slew at TT
     - not recorded
     - 41.3 ps (limit 60 ps)
   * - Macro clock lead, FF / SS (clock stage)
     - 65.8 / 118.5 ps
     - 69.9 / 125.5 ps
   * - Sustained quad rate, two layers / one layer
     - 99.76% / 95.48%
     - 99.76% / 95.48%
   * - Cells placed, SLVT share
     - 53,934, 12.0%
     - 53,685, 12.6%
   * - Die area
     - 23,272.0 um2
     - 23,272.0 um2
   * - Global-route R/C figures outside 5%
     - 7 of 14
     - 3 of 14
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30, 20 of 20
     - 99.8%, 99.3%; 30 of 30, 20 of 20

The measured power agrees with the plan's derivation from the enable duty (103.4 mW for the
block and 71.1 mW for the register files, plan, Power). The register files' Liberty power fell
from 97.3 to 31.1 mW, and the 32 gates draw 0.17 mW between them.

Project checks
==============

Scan shift, the four-state reset check, the SLVT share, stage WNS, the two-lane bench (99.86%),
the register-file gating check and the hand-off view check pass. The gating check found every
enabled port edge on its gated clock net in all 12 bench runs, a mean duty of 30.07% over the
workload's rate window, and 96 quads that read in the clock in which their slot turned READY.

The R/C correlation fails with 3 misses (M6 R +19.0%, M6 C +17.3%, M7 R +12.2%), which
``signoff/pending`` lists, so the ``make signoff`` target exits with an error after the sign-off
itself passed. That equals the best figure so far (r11), on a placement that the factors were not
fitted on.

The view check passes: the models are within 4.7 ps of the flat block (``scan_in`` setup at SS),
the reset pins within 3.8 ps, and the SDCs of both modes within 1.1 ps of the sign-off's WNS at
every corner. The ``ring_out_valid`` group that r19 missed by 0.1 ps is now 0.9 ps apart.

Stage WNS against the sign-off: global route -5.4 ps, route and ECO -1.0 ps, and no endpoint that
met its margin at global route fails at sign-off. The ECO stage found nothing to fix.

The landing checks (``.ci/run``) passed 5 of 5 on commit d62f617, the release record, in a fresh
clone with an empty home folder (10 min 19 s).

Not run or unchecked
====================

- ``make model``: the protocol models have not changed.
- An IR sweep over bump landing phases on the routed layout.
- No simulation raises ``scan_mode``, so the macro gates' test enable is checked only by the
  sign-off's timing of the shift mode.
