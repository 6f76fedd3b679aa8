.. Written by scripts/doc_tables.py from build/ (run r24, commit e292409). Do not edit.

.. |run| replace:: r24
.. |commit| replace:: e292409
.. |verdict| replace:: SIGNOFF PASS
