.. Written by scripts/doc_tables.py from /var/cache/pileus-rop/r42-build/ (run r42, commit 4b32048). Do not edit.

.. |run| replace:: r42
.. |commit| replace:: 4b32048
.. |verdict| replace:: SIGNOFF PASS
