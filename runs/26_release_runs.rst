Run 26: make signoff of all seven levels and the release runs
=============================================================

The build folder of run 25 was no longer on the machine (15 cores, runs of four threads each),
so the release runs needed the layouts again. A fresh clone of commit 4e4d6bf ran ``make signoff`` with an empty
build folder. Its design and flow are those of commit 25aaa2e (run 25): the commits since change documents,
records and one comment in the compact derivative's settings. It took 127.2 minutes, from 11:31:52 to 13:39:01,
with nothing beside it::

   released-defs: base equals release 1.4 (4009f295)
   released-defs: eco1 equals release 1.4 (c9fd4b57)
   released-defs: eco2 equals release 1.4 (52e9aefb)
   released-defs: 1g equals release 1.4 (69656ecd)
   released-defs: spare equals release 1.4 (c1dbb0ef)
   released-defs: eco3 equals release 1.4 (202e902c)
   eco-scan-case: hold slack 8.8 ps
   SIGNOFF PASS velella_rp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed on compact
   bench-agree: FAIL, the simulators reach different outcomes in test=target
   bench-agree-fails: the disagreement of the released bench was found
   make signoff passed

Each level's own checks passed, as did the failing cases of the released-DEF, supply-pin and spare-cell checks.
The compact derivative's DEF came out as in runs 23 and 25 (SHA-256 71c08780), and the record rows that the
sign-offs wrote with ``--record`` left runs/signoff.csv as committed, so every figure equals run 25's. The
derivative's own checks gave the same figures as in run 25::

   sch port registers         258     226.0     238.8     246.9      20.8           54.3
   limits: sch insertion delay 250.0 ps at the slow corner, sch arrival within 55.6 ps of the mean
   PASS SLVT share 7.8%, at most 28%
   utilization at floorplan 54.98% (core 239.652 x 160.380 um)
   utilization of the layout 57.31% (cells 9292.3 um2, macros 12736.1 um2, left out 60769 DECAP, 32896 FILLER, 5011 TAPCELL)
   spare-cells: PASS, 180 of 180 spares in 18 groups, 0 used and 180 unused, 22.045 um2, placed within 6 um of their groups' centres

The read-back of the derivative's hand-off views in OpenSTA gave setup +30.8 ps at SS and hold +4.5 ps at FF in
mode ``func``, hold +24.0 ps at SS, and no miss in either mode at either corner.

The machine's Verilator is still 5.046, so the pending tool row was tried again by this run's ``make
bench-agree``: it failed as before, with the same outcomes as in run 24.

Release runs
------------

``make release`` then ran the sign-off of each level under the release bars on the same layouts, which compare
every figure with the committed record. CI (``.ci/run`` in a clean clone of commit 4e4d6bf with PATH and HOME
alone) ran beside its first 18 minutes and passed 24 of 24 steps in 17.9 minutes.

It passed in 116 minutes, from 14:10 to 16:06::

   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release passed

Not checked here: the power and the IR drop rest on the typical-only SRAM views, capture in test mode has no
sign-off mode, and ECO 3 is not laid out on the 1 GHz grade, as in release 1.4. The derivative's thin clock
margins and hold remain as listed in the README.
