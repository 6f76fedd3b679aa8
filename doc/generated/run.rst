.. Written by scripts/doc_tables.py from build/ (run r23, commit 8942081). Do not edit.

.. |run| replace:: r23
.. |commit| replace:: 8942081
.. |verdict| replace:: SIGNOFF PASS
