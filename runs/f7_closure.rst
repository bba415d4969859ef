Run f7: the f6 flow rebuilt, with scan_en left out of hold repair
================================================================

The build folder of f6 was lost with the machine, so every stage was built again from the
committed files: synthesis (116,569 cells, as f6), floorplan, power grid, scan and placement
at 8 threads. Global placement read WNS -33.1 ps (TNS -1,581.7 ps, 159 endpoints) and
detailed placement +22.1 ps, both as in f6, so the flow repeats exactly at a fixed thread
count.

CI
--

``.ci/run`` on a fresh clone of commit 9f7b99a, with HOME empty and THREADS=4, ended in
32 min 28 s with every step passed: lock N/A (no lock beside the clone), design 14 of 14,
bench 15 of 15, coverage 3 of 3, mutants 2 of 2; the flow to global placement; the early check
(placement, exceptions, constrained 19 of 19, sdc 21 of 21); the floorplan check 13 of 13.

Experiment x1: HB4xp67 stages in the leaf delay pads
-----------------------------------------------------

The leaf balancing of the tree stage pads early leaf nets with BUFx2 stages of 22 ps at SS
(0.073 um2 each). HB4xp67 in the same threshold gives 56 ps rising at SS for 0.102 um2, and
tracks BUFx2 across corners (FF over SS 0.53 for both; a chain of four ahead of an ICGx5,
OpenSTA on the kit's Liberty). x1 made each pad of HB4xp67 stages first and BUFx2 stages for
the rest, on f7's placement::

    f6   CTS 5775 delay stages toward a leaf arrival of 517.1 ps
         skew 54.5 ps (25.0 ps without the first and last 1%)
    x1   CTS 4460 delay stages (635 of them HB4xp67) toward a leaf arrival of 517.1 ps
         skew 54.9 ps (40.1 ps without the first and last 1%)

Most pads need one to three BUFx2 stages, too few for an HB4xp67, so the area fell by only
77 um2 (0.08 points of utilization), and the coarser stage put the body of the distribution
15 ps wider. x1 was stopped in its repair stage and not taken further.
