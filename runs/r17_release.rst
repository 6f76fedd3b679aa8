====================
r17: release run 1.0
====================

Run r17 is the release run of ``rop`` 1.0. A fresh clone of commit b3c9ea7 was built into an
empty build folder with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, and then
``signoff run -j 8 signoff/rop.toml --release`` was run on the same build.

::

    make signoff:         SIGNOFF PASS rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff --release:    SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/r17_release_excerpt.txt`` holds the verdict lines of the release run. Every figure of the
sign-off equals r16's (commit 04f10d9), whose commit differs from b3c9ea7 only in documents, run
records and the pipeline model, and ``--record`` left ``runs/signoff.csv`` unchanged. The layout
picture drawn from this build is the same file as r16's.

The project's own checks in the same ``make signoff`` ended as in r16: scan shift, four-state
reset check, SLVT share (12.0% at the end), stage WNS and the two-lane bench (99.86%) pass, and
two fail as listed in ``signoff/pending``: the R/C correlation (7 misses) and the hand-off view
check (16 misses, the SS model and the shift-mode SDC). The target ``make signoff`` therefore
exits with an error, after the sign-off itself passed.

The tables of the hand-off and flow notes were written from this build with ``make docs-tables
RUN=r17``.

Not run on this commit: ``make model`` (run on the pipeline model's own commit 23eff2f, no
error, and unchanged since), and the CI script, which passed 5 of 5 in a fresh clone of
b3c9ea7 with an empty home folder (10 min).
