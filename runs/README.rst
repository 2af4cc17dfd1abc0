Runs
====

One row for each run that decided something. Times are at the slow corner in
function mode; slack before the clock tree is on ideal clocks. Records of the
runs are beside this file.

======  =========  ==================  ==============  ===========  =========  ==========  =====  ==========
run     commit     stage reached       WNS (ps)        TNS (ps)     hold       overflow    DRC    area (um2)
======  =========  ==================  ==============  ===========  =========  ==========  =====  ==========
r01     9cdb536    synthesis           -78.6 ideal     -9,683       not run    not run     no     21,271
r02 A   dbcf4d1    detailed placement  -114.8 / 0.0    -4,621 / 0   not run    not run     no     23,331
r02 B   c2b6196    detailed placement  -88.1 / +85.4   -468 / 0     not run    not run     no     23,551
======  =========  ==================  ==============  ===========  =========  ==========  =====  ==========

Placement figures are before / after the placement stage's setup repair.

- r01_first_synthesis.rst: cell count by unit, and the engine count.
- r02_first_placement.rst: the first placements, the loop fixes between them.
