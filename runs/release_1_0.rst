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
