.. Written by scripts/doc_tables.py from build/ (run r18, commit 918d8d4). Do not edit.

.. |run| replace:: r18
.. |commit| replace:: 918d8d4
.. |verdict| replace:: SIGNOFF PASS
