.. Written by scripts/doc_tables.py from /work/run/build/ (run r16, commit 04f10d9). Do not edit.

.. |run| replace:: r16
.. |commit| replace:: 04f10d9
.. |verdict| replace:: SIGNOFF PASS
