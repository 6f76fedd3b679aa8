.. Written by scripts/doc_tables.py from build/ (run r29, commit 7704903). Do not edit.

.. |run| replace:: r29
.. |commit| replace:: 7704903
.. |verdict| replace:: SIGNOFF PASS
