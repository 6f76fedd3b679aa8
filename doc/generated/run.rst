.. Written by scripts/doc_tables.py from /work/r20/build/ (run r20, commit 6e4574e). Do not edit.

.. |run| replace:: r20
.. |commit| replace:: 6e4574e
.. |verdict| replace:: SIGNOFF PASS
