=========================================
r16: closure sign-off on the new handover
=========================================

Run r16 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from an empty build folder on
commit 04f10d9. It holds the tile handover with OPEN taken at IN, the ECO stage between route and
finish, the check of the hand-off views, the new bench tests and the quad-only rate figures. It
ends in SIGNOFF PASS with 28 checks passed (``runs/r16_signoff_excerpt.txt``). The layout is the
same as r15's, whose route and clock tree it repeats to the last figure.

The ECO stage timed both modes at the three corners alone and found nothing to fix, so it wrote
the routed database through unchanged::

    Nothing to fix: no violation in the 6 timing sessions of the routed layout.
    func   SS     setup         34.5         0.0           0       34.5        0.0          0
    func   FF     hold           2.8         0.0           0        2.8        0.0          0

Stage slack against sign-off
============================

From ``make check-stage-wns`` in this run (setup at SS, each stage against its own margin):

::

    stage         wns_ps      tns_ps  margin_ps  wns_vs_signoff_ps
    place           79.0         0.0       40.0               43.2
    cts             31.6         0.0       25.0               -4.2
    grt             26.1         0.0       20.0               -9.7
    route           32.0         0.0        0.0               -3.8
    eco             34.5         0.0        0.0               -1.3
    signoff         35.8                                       0.0
    grt_cleared_signoff_failing_endpoints 0 =0 PASS

Every stage after placement stayed within its margin of the sign-off figure. The margins of
each stage, the per-layer fit residuals of the layer RC and the global-route R/C table of this
run are in the flow bring-up record, written from this build by ``scripts/doc_tables.py``.

R/C correlation
===============

``make check-rc`` fails on 7 of 14 figures (M2 C -7.2%, M3 R +6.4%, M3 C +8.5%, M6 R +16.6%,
M6 C +12.8%, M7 R +6.9%, M7 C -6.6%). The correlation factors were fitted on the r11 placement,
and r13 tried per-region global-route capacities on that placement, which overflowed. This is
the closing figure, on a placement that neither was fitted on.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, eight chains on the final netlist
     - pass
   * - Four-state reset check
     - pass
   * - SLVT share
     - pass: 18.1% after synthesis, 12.0% at the end
   * - R/C correlation
     - fail: 7 misses, listed
   * - Stage WNS
     - pass
   * - Two-lane bench
     - pass: workload 99.86% of the two-lane peak
   * - Hand-off views
     - fail: 16 misses, listed (SS model: quad_ready hold 6.2 ps and the reset pins 8.5 ps over
       5 ps; the shift-mode SDC in OpenSTA), the LEF, netlist, SPEF, GDS, TT and FF models and
       the functional SDC pass

Not run in r16: ``make model`` (run separately on the pipeline model's commit, no error) and the
CI script.
