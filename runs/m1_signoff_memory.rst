Run m1: memory and wall time of each sign-off run
=================================================

Run s9 ran four sign-off runs side by side with a power run of the
development build, and the kernel's out-of-memory killer ended release
1.1's run with no verdict. Run m1 measures each run on its own.

It ran ``scripts/signoff_jobs.py --jobs 2`` in the working tree of commit
2b23b5f (the build folder held the four layouts of run s9, final DEFs
c7540c59, 9706c77a, 01f238fe and b30037d8), with the four sign-off runs
and the four power runs (``--only power,ir``) of releases 1.2 and 1.3, two
at once, each in an output folder of its own. The script samples the
resident memory of every process of a run's session every two seconds
and keeps the peak of the sum. Nothing else ran beside them but two
short routing-stage reruns of run h1 (four threads, under 1 GiB).

=============== ==================== ======== ==========
run             verdict              wall     peak
=============== ==================== ======== ==========
1.0             SIGNOFF PASS         22.9 min 12.26 GiB
1.1             SIGNOFF PASS         23.4 min 13.69 GiB
1.2             SIGNOFF PASS         23.0 min 13.32 GiB
1.3             SIGNOFF OPEN         23.2 min 12.59 GiB
1.2 mem_test    SIGNOFF PARTIAL      5.3 min  2.81 GiB
1.2 traffic     SIGNOFF PARTIAL      4.5 min  2.77 GiB
1.3 mem_test    SIGNOFF PARTIAL      5.3 min  2.79 GiB
1.3 traffic     SIGNOFF PARTIAL      4.4 min  2.79 GiB
=============== ==================== ======== ==========

(``runs/m1/runs.tsv``, generated; its verdict column holds the whole
verdict line, which the script now cuts to the verdict and the name.)
Release 1.3's open item is the cell area goal alone, and its record check
passed, 21 of 21 figures, now that run s8's row is committed.

Four sign-off runs at once need about 4 x 13.7 = 55 GiB, more than the
machine's 47.2 GiB, which is what ended release 1.1's run in s9. Three
need 41 GiB, which leaves 6 GiB for everything else only if the peaks do
not line up and nothing grows. ``make signoff`` therefore gives each run
1.2 times the largest measured peak (16.4 GiB) and keeps 6 GiB free:
``SIGNOFF_JOBS`` defaults to two on this machine, computed from the
machine's own memory, so a larger machine runs more at once.
