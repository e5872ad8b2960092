=========================================================
R19: the current RTL laid out, release 1.4 (in progress)
=========================================================

R19 is the release run of release 1.4: one ``make signoff SIGNOFF_FLAGS=--record`` at e227eb8 in a
fresh clone whose build folder was empty at the start, with the locked limits beside the clone, at
eight threads. It repeats R18 (run record "R18: the current RTL laid out, stopped in detailed
routing"), whose databases were lost with the machine before it could resume. The RTL and every flow
input are those of R18 at 9bfeedc; between the two commits only documents, run records and the head
comment of flow/grt.tcl changed. The RTL's changes against release 1.3 and the hold rounds of global
routing are given in R18's record.

Flow
----

The run started at 14:27 on a machine that had just been started, with nothing else running beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement, scan stitch
     - in progress
     -
