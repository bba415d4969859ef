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

f7: tree, repair and global route
---------------------------------

The flow of commit 3267fda adds two things to f6's
from the tree on: scan_en's own paths are left out of hold repair, since both sign-off modes
hold scan_en at a constant and time none of them, and slew is repaired again after each hold
repair. The tree is f6's::

    CTS 2492 clock gate clones
    TIMING clock clk at SS: 20546 sinks, insertion 489.5 to 544.0 ps, median 505.6 ps, skew 54.5 ps (25.0 ps without the first and last 1%)
    RSZ-0032 Inserted 2864 hold buffers.                                       (f6: 2,865)
    TIMING after repair at SS: setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 16.8 ps, TNS 0.0 ps
    TIMING after repair at FF: setup WNS 196.2 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps

so scan_en's hold buffers at the tree stage were one. Global route, 8 threads, 1,395 s::

    M2 34.79%, M3 29.01%, M4 22.44%, M5 10.93%, M6 14.42%, M7 1.91%; no overflow on any layer
    GRT-0018 Total wirelength: 1324790 um
    TIMING clock clk at SS: 20546 sinks, insertion 497.6 to 565.6 ps, median 518.9 ps, skew 67.9 ps (33.5 ps without the first and last 1%)
    TIMING after global route at SS: setup WNS -61.6 ps, TNS -5727.2 ps, hold WNS 8.4 ps, TNS 0.0 ps
    RSZ-0032 Inserted 618 hold buffers.                                        (f6: 703)
    TIMING after global route repair at SS: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 30.1 ps, TNS 0.0 ps
    TIMING after global route repair at FF: setup WNS 180.1 ps, TNS 0.0 ps, hold WNS 12.2 ps, TNS 0.0 ps

At global route 85 fewer hold buffers went in than in f6, which had put them on scan_en's
nets. The hold figures after repair leave out scan_en's paths, as sign-off does. Read on this
database with global-route parasitics (own scratch script, not committed), no pin was over
290 ps of slew at SS or FF, with scan_en free or held low.

f7: detailed route
------------------

12 threads, 1 h 39 min 49 s in the router (6,645 s for the stage), peak 40.6 GB. This
machine ran about 1.8 times slower than f6's (pass 0 took 37 min against 20.5)::

    iteration   0       1      2      3    4    5    6    7 (stubborn tiles)
    markers     38,280  4,241  2,469  34   5    4    4    0
    Total wire length = 1081783 um.   Total number of vias = 1448228.

The four markers left after iteration 4 were three M3 spacings between signal wires and
supply vias and one V4 cut spacing on a clock leaf net; the stubborn-tile iteration 7
cleared them.
