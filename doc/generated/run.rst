.. Written by scripts/doc_tables.py from build/ (run r26, commit 31ffafc). Do not edit.

.. |run| replace:: r26
.. |commit| replace:: 31ffafc
.. |verdict| replace:: SIGNOFF PASS
