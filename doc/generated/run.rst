.. Written by scripts/doc_tables.py from build/ (run reference, commit d367892). Do not edit.

.. |run| replace:: reference
.. |commit| replace:: d367892
.. |verdict| replace:: SIGNOFF FAIL
