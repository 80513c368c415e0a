=======================
Release 1.0 (run R1)
=======================

Release 1.0 is commit e5392fc. This record gives the one clean-checkout run that made it.

Run
===

``git clone`` of the repository at e5392fc into an empty folder, then, alone on the machine
(15 cores, 47 GB)::

    env HOME=<empty folder> make release NUM_CORES=14

``make release`` is ``make signoff SIGNOFF_FLAGS=--release`` (the frozen level from synthesis to
GDS, ``signoff run signoff/rename.toml --release``, ``make own-checks``, then the ECO for integer
register 0 on that database, ``signoff run signoff/rename_eco.toml --release`` and
``make eco-own-checks``), followed by ``make views`` and ``make eco-views``. The build folder
started empty; nothing was reused from earlier builds.

Result: exit status 0, 16,460 s (4 h 34 min 20 s), started 02:45:34 and ended 07:19:54 UTC.

Wall time by part, read from the times of the files that each part wrote:

============================================  ===========  =============
Part                                          Ended (UTC)  Time
============================================  ===========  =============
synthesis to global route (frozen)            03:06:12     20 min 38 s
detailed route (ended by itself, no marker)   06:08:55     3 h 02 min 43 s
timing ECO, finishing, GDS                    06:14:40     5 min 45 s
``signoff run signoff/rename.toml --release`` 06:29:32     14 min 52 s
own checks of the frozen database             about 06:33  about 4 min
ECO layout (global step, route, finish, GDS)  06:54:14     about 21 min
ECO'd RTL synthesized for equivalence         06:57:29     3 min 15 s
``signoff run signoff/rename_eco.toml ...``   07:09:34     12 min 05 s
own checks of the ECO'd database              07:13:14     3 min 40 s
views of both levels                          07:19:54     6 min 40 s
============================================  ===========  =============

``make signoff`` (everything but the views) took 4 h 27 min 40 s, and the frozen level
(``make signoff-frozen``) about 3 h 48 min. The 4 hours asked of ``make signoff`` are missed by
about 28 minutes. The detailed router of the frozen level is 3 h 03 min of it; its passes 0 and 1
gave 28,447 and 7,117 markers, as in B10, and its long tail over a few M6 markers above log macro
0 is described in the README and in backend_sixth_pass.

Figures
=======

The two sign-off reports (report.json) hold 92 and 97 figures, and every one equals that of the
``--release`` runs on B10 and E2 but the RTL simulation's own run time (setup slack
0.009448 and 0.013456 ns at SS, hold slack 0.006185 and 0.002761 ns at FF, wire length 909,971
and 911,950 um, power 124.78 and 124.82 mW, 53,921 and 53,794 synthesized cells), and each
``record`` check passed 18 of 18 against runs/signoff.csv. The ECO's router ran 5 passes
(4,595, 248, 104, 3, 0 markers), as in E2, and the ECO touched 20 of 64,433 instances.

Excerpts of the two sign-off runs' last lines (from the run's console output)::

    SIGNOFF PASS rename: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rename_eco: 31 passed; not applicable: antenna, rebuilt, levels

Own checks of the frozen database (``make own-checks``)::

    PASS utilization            49.0% (13744 of 28061 um2, cells, taps and macros over the L)
    PASS pin_sides              1387 ports on their planned edges, decode and dispatch in lane order
    PASS scan_chains            16 chains of 343 to 344 flops from scan_in to scan_out
    PASS slvt_share             14.8% (9094 of 61603 cells)
    check_floorplan: passed
    port registers     1320    275.8    298.3    337.8     62.1     39.5   (SS, without derates)
    port registers     1320    168.8    181.3    225.5     56.7     44.2   (FF, without derates)
    scan_shift: 16 chains passed, 0 failed
    fourstate: 9 passed, 0 failed

Own checks of the ECO'd database (``make eco-own-checks``)::

    PASS utilization            49.0% (13746 of 28061 um2, cells, taps and macros over the L)
    PASS slvt_share             14.8% (9114 of 61623 cells)
    check_floorplan: passed
    port registers     1320    276.1    298.8    342.3     66.1     43.5   (SS, without derates)
    port registers     1320    169.0    181.6    228.9     59.9     47.3   (FF, without derates)
    scan_shift: 16 chains passed, 0 failed
    PASS touched 20 of 64433 instances (0.03%), limit 2.0%
    PASS macros every macro keeps its master, place and orientation

The views of both levels (GDS, LEF, netlist, pin order, SDC by mode, SPEF for each corner, and
the Liberty model for the slow, typical and fast corners, each written in a session of its own)
were written into the clone's build/views and build/eco/views. They are not committed.

What this run does not show
===========================

- It ran on one machine. The earlier clean-checkout run of the frozen level (914e385) and the
  B10 and E2 builds gave the same figures, but no other machine has run e5392fc.
- The sign-off notes that each run prints (the DRC deck on 73 of 361 windows, no device-level
  LVS, typical-only SRAM views, 5 compare points on random cycles) stand as in the README.

Second run on another machine (run R2, commit dbc7bec)
======================================================

Commit dbc7bec changes only how ``make signoff`` orders its work (``flow/backend.mk``,
``eco/eco.mk``, ``Makefile``): it is one make of up to four parts side by side. The ECO'd RTL is
synthesized beside the frozen level's stages; once the frozen level's final database exists, the
ECO layout and the ECO's sign-off run take NUM_CORES less SIDE_CORES threads (10) while the frozen
level's sign-off run and then the own checks of both levels take SIDE_CORES (4). Every stage up to
the frozen level's final database runs on NUM_CORES threads as before.

``git clone`` of dbc7bec into an empty folder on a second machine of the same kind (15 cores,
47 GB), alone on it, empty HOME and empty build folder::

    make release NUM_CORES=14

Result: exit status 0 in 13,058 s (3 h 37 min 38 s), 08:27:51 to 12:05:29 UTC. Times read from
the files each part wrote:

============================================  ===========  =============
Part                                          Ended (UTC)  Time
============================================  ===========  =============
synthesis to global route (frozen)            08:45:35     17 min 44 s
detailed route (ended by itself, no marker)   11:25:47     2 h 40 min 12 s
timing ECO, finishing, GDS                    11:29:48     4 min 01 s
ECO layout (beside the frozen sign-off run)   11:49:07     19 min 19 s
``signoff run signoff/rename.toml --release`` 11:51:15     21 min 27 s (-j 4)
own checks of both levels                     11:56 to     on 4 threads
``signoff run signoff/rename_eco.toml ...``   12:00:19     11 min 12 s (-j 10)
views of both levels                          12:05:29     5 min 07 s
============================================  ===========  =============

``make signoff`` (everything before the views) took about 3 h 32 min 31 s (08:27:51 to 12:00:22,
when the views began): within the 4 hours asked. Of the gain against R1 (4 h 27 min 40 s),
about 30 minutes come from running the parts after the frozen level's final database side by
side (34.6 minutes from the router's end to the last check, against about 64 in R1) and the rest
from this machine's faster router (2 h 40 min against 3 h 03 min, the same 32 passes).

Figures: the router's passes gave 28,447, 7,117, 6,140, 180 and 18 markers through pass 4 and
ended with none after pass 32, as in B10 and R1. SIGNOFF PASS rename (29 passed) and SIGNOFF
PASS rename_eco (30 passed), both with ``--release``; each ``record`` check passed 18 of 18.
Setup +9.448 / +13.456 ps at SS, hold +6.185 / +2.761 ps at FF, wire 909,971 / 911,950 um,
power 124.78 / 124.82 mW, 53,921 / 53,794 synthesized and 61,603 / 61,623 placed cells, IR drop
2.51%: the same figures as R1. The own checks of both levels passed with the same lines as R1
(utilization 49.0%, SLVT 14.8%, 16 chains shifted, four-state 9 passed, 20 of 64,433 instances
touched, macros kept).

What R2 does not show: ``lock`` was not applicable in both runs, since the clone had no locked
files beside it (R1 compared them; CI on a clean clone compares them where they are beside it).
The memory of the parts side by side was logged every 30 s but not analysed beyond the run
ending without a crash.
