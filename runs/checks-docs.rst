Document parse check
====================

``make check-docs`` (``scripts/checks/rst_parse.py``) parses every
reStructuredText file under ``doc/`` and ``runs/`` with docutils, the package
of the distribution that ``.ci/run`` installs, and fails a file on any
message of level WARNING or above. A missing folder, a folder without
reStructuredText, a crash of the parser or a missing docutils package fails
the check too. ``make ci`` runs it as its fourth step.

Seen to fail
------------

On the files of commit 79f9e65 the check failed on two of 22 files. One was
the row "tile --release" of the table of runs, whose first column ran one
character short of the column's edge, so that every later column was out of
line; the other file held two tables with a cell that ran into the column
margin::

   rst parse: FAIL runs/runs.rst: 1 message(s)
     runs/runs.rst:43: (ERROR/3) Malformed table.
     Text in column margin in table line 32.
   rst parse: FAIL runs/top-hold-buffers.rst: 2 message(s)
     runs/top-hold-buffers.rst:24: (ERROR/3) Malformed table.
     Text in column margin in table line 4.
     runs/top-hold-buffers.rst:97: (ERROR/3) Malformed table.
     Text in column margin in table line 5.
   rst parse: 22 files, 2 failed

The rows "tile --release" and "top --release" of the table of runs were
set back in line, and the launch column and the first column of the two
tables in ``top-hold-buffers.rst`` were widened. The check then passed on all
22 files with docutils 0.21.2.
