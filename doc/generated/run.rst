.. Written by scripts/doc_tables.py from build/ (run r17, commit b3c9ea7). Do not edit.

.. |run| replace:: r17
.. |commit| replace:: b3c9ea7
.. |verdict| replace:: SIGNOFF PASS
