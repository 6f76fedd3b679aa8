.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r39-build/ (run r39, commit c8d463c). Do not edit.

.. |run| replace:: r39
.. |commit| replace:: c8d463c
.. |verdict| replace:: SIGNOFF PASS
