.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r40-build/ (run r40, commit 2493d36). Do not edit.

.. |run| replace:: r40
.. |commit| replace:: 2493d36
.. |verdict| replace:: SIGNOFF PASS
