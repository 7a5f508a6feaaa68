.. ----------------------------------------------------------------------------
.. r13_release.rst
.. Run R13, the release run of release 1.1 (stopped)
.. ----------------------------------------------------------------------------

==================================================
Run R13: release run of release 1.1 (stopped)
==================================================

1. What runs
============

R13 is the release run of release 1.1. A fresh clone of the release commit
``7f678b3`` (RTL ``eef449e``, flow as ``03749a3``, the record of R12b in
``runs/signoff.csv`` and an empty pending list) with an empty build folder
runs ``make signoff THREADS=8``, then ``make handoff`` and ``signoff run
signoff/madoc_pal.toml --release``. It started at 07:38 UTC on 2026-12-24.
At this machine's speed it spans working sessions. Between sessions it is
resumed from its build folder, and no stage output is copied in from
another folder.

2. Stages so far
================

Each stage output so far has the same SHA-256 as R12b's, which is expected
because the stage inputs are the same.

.. table::

   ==================  ==========  ======================================
   Stage               Time (s)    Output against R12b
   ==================  ==========  ======================================
   synthesis           547         same netlist
   floorplan, PDN      30, 172     same databases
   scan                19          same database
   global placement    1,494       same database
   resize, detail      161, 106    same databases
   maps                67
   scan stitch         24          same database
   clock tree          2,433       same database
   clock reports       94, 81      SS, FF
   ==================  ==========  ======================================

Global route was running when the working session ended, which stopped
the run. Its build folder did not survive to the next session, so R13 ended
at the clock tree stage. The detailed route, the sign-off command, the
project's own checks, the hand-off views and the ``--release`` run never ran
on it, and release 1.1 was never signed off. The register handshake mend of
run R14 changed the RTL after it, so R13 is not resumed.
