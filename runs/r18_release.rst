======================
r18: release run 1.0.1
======================

Run r18 is the release run of ``rop`` 1.0.1. A fresh clone of commit 918d8d4 was built into an
empty build folder with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (45 min 35 s), and
then ``signoff run -j 8 signoff/rop.toml --release --out build/signoff/release`` was run on the
same build.

::

    make signoff:         SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff --release:    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/r18_release_excerpt.txt`` holds the verdict lines of the release run.

Commit 918d8d4 differs from release 1.0 (b3c9ea7) in the hand-off views, the view check, the
stamps of the stages and the open items, not in the design or the layout scripts. The final DEF
and netlist of r18 are byte for byte those of r17 (SHA-256 ``ae92718b38a4`` and
``befb38a5838a``), so every layout and sign-off figure of r17 holds for r18. The views' LEF,
netlist and SDC of both modes are unchanged too. The three Liberty models changed.

Project checks
==============

The ``make signoff`` run also ran the project's own checks. Scan shift, the four-state reset
check, the SLVT share (12.0% at the end), stage WNS, the two-lane bench (99.86%) and the
hand-off view check pass. The R/C correlation fails with the same 7 misses as in r17, which
``signoff/pending`` lists, so the ``make signoff`` target exits with an error after the sign-off
itself passed.

View check
==========

In r17 the view check (``make check-views``) failed on 16 items. Two causes were found, and one
of them was a fault of the check itself.

The SS model's ``quad_ready`` hold
    In the flat block this hold is 124.1 ps, and in the model 118.0 ps. The path runs through an
    OA331 with two inputs on one net. The layout tool's timer, which writes the models, treats
    inputs on the same net as switching together by default. This made the gate 6.2 ps faster
    (29.8 ps against 35.9 ps) than OpenSTA reads it, and OpenSTA is what the flat check and the
    sign-off use. The view sessions now take each input on its own
    (``tools/views_timer.tcl``). The difference is now 0.3 ps.

The reset pins (8.5 ps in r17)
    This was a fault in the check. A reset pin's flat slack is bounded by a ``set_max_delay
    -ignore_clock_latency``. The model's setup arc instead carries the clock arrival at each
    register that the pin reaches. The check added the arrival of the register with the worst
    plain slack only. It now takes the least slack plus arrival over all the registers (3 for
    each pin). It leaves out the 5 and 6 gate ends where constants stop the paths and no clock
    arrives, and the check stops with an error if the worst path ends at one of them. The
    difference is now -3.7 ps at SS, -2.8 at TT and -0.6 at FF.

The shift-mode SDC
    The kit's clock gates carry two falling CLK-to-GCLK arcs with a condition on ENA and SE, as
    well as an unconditional arc with both edges. OpenSTA turns off an unconditional arc when
    constants hold a conditional arc between the same pins true, and ``scan_en`` at 1 does that.
    The rising edge then stops at every clock gate: in r17, two reference pins had no clock and
    the output WNS was 'none'. The SDC sessions now read copies of the kit's sequential
    libraries, written by the check into its work folder, in which those two conditions are
    removed (20 in each library). Delay tables and all other groups are unchanged. The
    functional sessions' figures are unchanged by the copies, since no constant decides the
    conditions there.

Figures of r18. Each model compares 52 port-group figures against the flat block, limit 5 ps.
Each SDC session compares four WNS figures against the sign-off, limit 2 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Port groups off by more than 5 ps
     - 0 of 52
     - 0 of 52
     - 0 of 52
   * - Largest model difference
     - 3.9 ps (``l2_req_credit`` setup)
     - 3.7 ps (``scan_in`` hold)
     - 3.5 ps (``scan_in`` setup)
   * - ``clk`` insertion, model against flat
     - 131.4..284.3 / 131.3..283.9 ps
     - 97.6..212.8 / 97.6..212.5 ps
     - 78.7..172.5 / 78.7..172.3 ps
   * - Shift SDC, setup WNS against sign-off
     - 3103.90 / 3105.38 ps
     - 3345.08 / 3346.00 ps
     - 3477.28 / 3478.12 ps
   * - Shift SDC, output setup WNS against sign-off
     - 3406.94 / 3405.40 ps
     - 3573.22 / 3572.10 ps
     - 3667.72 / 3666.70 ps
   * - Shift SDC, hold and output hold WNS against sign-off
     - 11.75 / 11.75, 78.02 / 77.11 ps
     - 8.21 / 8.21, 51.39 / 50.38 ps
     - 2.85 / 2.85, 35.90 / 34.83 ps

The functional SDC gives the same figures as in r17. The LEF, netlist, SPEF and GDS checks pass
as before, and all 62 items of the check pass.

The check was seen to fail on bad inputs after these changes. These were run on the views of
commit 371e487, whose files have the same digests as r18's:

- A copy of the views with ``l2_req_valid`` moved by 2.16 um (``scripts/views_faults.py``):
  ``lef_pins_unlike_def 1 =0 FAIL``.
- A copy with ``quad_ready``'s SS clock-to-output made 20 ps later: ``quad_ready`` hold +18.7
  and setup -21.0 ps, ``model_SS_port_groups_off 2 =0 FAIL``.
- The library copy given a sequential library whose clock gates have no conditional output arc
  stops with "has clock gates without a conditional arc on their output". Given libraries with
  no clock gate, it stops with "no library of the set-up holds a clock gate".
- Without the copies, the shift SDC sessions fail on unclocked reference pins and a missing
  output WNS, as in r17.

The stamps now give each input inside the checkout by its path from the top of the checkout. In
a clone in another folder, the absolute path of the technology set-up alone had changed the
stamps and redone every stage.

The tables of the hand-off and flow notes were written from this build with ``make docs-tables
RUN=r18``. ``make runs-picture`` on this build wrote the same ``runs/layout.png`` as r17's, byte for
byte.

The CI script passed 5 of 5 on the tag ``v1.0.1`` (commit b9605d4), in a fresh clone with an
empty home folder (7 min 57 s).

Not run on this commit: ``make model``, which ran on the pipeline model's own commit 23eff2f with
no error, and the pipeline model has not changed since.
