====
Runs
====

Each row is one run of the flow on the full-size design. Slack is setup slack at the SS
corner with 5% OCV, 10% on the macros and 40 ps of uncertainty, with ideal clocks before the
clock tree and propagated clocks after it. Hold is read after the tree at the corner named.
DRC and IR are not judged before routing, so those columns read "not run". The records below the table give the cause and the fix.

======== ===========  ============  ====================  =============  ============  =======  ========  ============  ========  ==================
Run      RTL          Stage         Setup WNS / TNS (ps)  Hold WNS (ps)  Overflow      DRC      Area um2  Cells         Util (L)  Record
======== ===========  ============  ====================  =============  ============  =======  ========  ============  ========  ==================
S1       71dfce0      synthesis     not timed             not run        not run       not run  11,884    53,312        not run   trial_placement
P1       71dfce0      placement     +65.8 / 0             not run        not run       not run  not kept  not kept      not kept  trial_placement
P2       e064b98      placement     -819 / -1,426,571     not run        not run       not run  not kept  not kept      not kept  trial_placement
S2       e064b98      synthesis     not timed             not run        not run       not run  11,912    53,685        not run   half_lanes
S3       e064b98 H=4  synthesis     not timed             not run        not run       not run  11,973    54,161        not run   half_lanes
S4       e064b98 H=6  synthesis     not timed             not run        not run       not run  11,913    53,729        not run   half_lanes
P3       e064b98      placement     +85.1 / 0             not run        0 (trial GR)  not run  12,929    54,530        46.8%     trial_placement
B1 CTS   e064b98      clock tree    +44.8 / 0             +1.0 fast      not run       not run  not read  64,753        not read  backend_first_pass
B1 GR    e064b98      global route  +10.1 / 0             0.0 slow       0             not run  not read  about 64,780  not read  backend_first_pass
S5       bed6943      synthesis     not timed             not run        not run       not run  11,927    53,498        not run   backend_second_pass
P4       bed6943      placement     +125.7 / 0            not run        0 (trial GR)  not run  12,908    54,020        46.7%     backend_second_pass
B2 CTS   bed6943      clock tree    +25.6 / 0             +4.5 fast      not run       not run  not read  60,187        not read  backend_second_pass
B2 GR    bed6943      global route  +6.0 / 0              +1.6 fast      0             not run  not read  about 60,210  not read  backend_second_pass
B3 CTS   bed6943      clock tree    +42.4 / 0             -40.9 fast     not run       not run  not read  61,466        not read  backend_second_pass
B3 GR    bed6943      global route  +8.6 / 0              +1.3 fast      0             not run  not read  not read      not read  backend_second_pass
B4 CTS   bed6943      clock tree    +5.3 / 0              -13.0 fast     not run       not run  not read  61,618        not read  backend_second_pass
B4 GR    bed6943      global route  -3.6 / -5.1           -5.4 fast      0             not run  not read  not read      not read  backend_second_pass
B5 CTS   bed6943      clock tree    +8.7 / 0              +1.0 fast      not run       not run  not read  61,618        not read  backend_second_pass
B5 GR    bed6943      global route  +8.2 / 0              +0.2 fast      0             not run  not read  not read      not read  backend_second_pass
B5 DR    bed6943      detail route  not timed             not run        0             70,328   not read  not read      not read  backend_third_pass
P5       bed6943      placement     +27.7 / 0             not run        not run       not run  13,044    55,368        46.5%     backend_third_pass
B6 CTS   bed6943      clock tree    +0.9 / 0              -8.9 fast      not run       not run  not read  not read      not read  backend_third_pass
B6 GR    bed6943      global route  +6.0 / 0              +0.2 fast      0             not run  not read  63,465        not read  backend_third_pass
B6 DR    bed6943      detail route  -24.0 / -174.7        -4.6 fast      0             53,613   not read  63,465        not read  backend_third_pass
B6 SO    bed6943      sign-off      -24.0 / -174.7        -4.6 FF        0             fail     14,033    63,465        50.0%     backend_third_pass
S6       d24b94a      synthesis     not timed             not run        not run       not run  11,928    53,937        not run   backend_fourth_pass
P6       d24b94a      placement     +82.6 / 0             not run        not run       not run  13,049    55,709        46.5%     backend_fourth_pass
B7a CTS  d24b94a      clock tree    +1.2 / 0              +0.4 fast      not run       not run  not read  62,995        not read  backend_fourth_pass
B7a GR   d24b94a      global route  +27.8 / 0             +1.2 fast      0             not run  not read  not read      not read  backend_fourth_pass
B7 CTS   d24b94a      clock tree    +1.5 / 0              +8.9 fast      not run       not run  not read  61,620        not read  backend_fourth_pass
B7 GR    d24b94a      global route  +7.1 / 0              +0.2 fast      0             not run  not read  not read      not read  backend_fourth_pass
B7 DR    d24b94a      detail route  -12.2 / -19.8         +0.5 fast      0             37,521   not read  61,651        not read  backend_fourth_pass
B7 SO    d24b94a      sign-off      -12.2 / -19.8         +0.5 FF        0             fail     13,732    61,651        48.9%     backend_fourth_pass
E1 GR    d24b94a+ECO  ECO global    +36.6 expected        +51.7 fast     0             not run  not read  61,671        not read  eco_zero_dest
E1 DR    d24b94a+ECO  ECO route     not run               not run        0             stopped  not read  61,671        not read  eco_zero_dest
S7       d24b94a      synthesis     not timed             not run        not run       not run  11,945    53,942        not run   backend_fifth_pass
P7       d24b94a      placement     -49.3 / -49.3         not run        not run       not run  not read  55,831        not read  backend_fifth_pass
B8 CTS   d24b94a      clock tree    +15.0 / 0             +7.0 fast      not run       not run  not read  62,005        not read  backend_fifth_pass
B8 GR    d24b94a      global route  +10.1 / 0             +1.3 fast      0             not run  not read  about 62,000  not read  backend_fifth_pass
T1 CTS   d24b94a      clock tree    +33.2 / 0             +8.0 fast      not run       not run  not read  61,721        not read  backend_fifth_pass
T1 GR    d24b94a      global route  +7.2 / 0              +0.6 fast      0             not run  not read  about 61,700  not read  backend_fifth_pass
B8 DR    d24b94a      detail route  not timed             not run        0             8,971    not read  about 62,000  not read  backend_fifth_pass
B9 CTS   d24b94a      clock tree    +34.7 / 0             +9.0 fast      not run       not run  not read  61,565        not read  backend_fifth_pass
B9 GR    d24b94a      global route  +7.5 / 0              +0.1 fast      0             not run  not read  about 61,600  not read  backend_fifth_pass
B9 DR    d24b94a      detail route  not timed             not run        0             1,170    not read  about 61,600  not read  backend_sixth_pass
B10 CTS  d24b94a      clock tree    +11.2 / 0             +6.4 fast      not run       not run  not read  61,565        not read  backend_sixth_pass
B10 GR   d24b94a      global route  +7.0 / 0              +1.4 fast      0             not run  not read  about 61,600  not read  backend_sixth_pass
B10 DR   d24b94a      detail route  +19.3 / 0             -16.9 fast     0             0        not read  61,603        not read  backend_sixth_pass
B10 ECO  d24b94a      timing ECO    +9.4 / 0              +6.2 fast      0             0        not read  61,603        49.0%     backend_sixth_pass
B10 SO   d24b94a      sign-off      +9.4 / 0              +6.2 fast      0             pass     8,082     61,603        49.0%     backend_sixth_pass
E2 GR    d24b94a+ECO  ECO global    +24.7 expected        +100.4 fast    0             not run  not read  61,623        not read  eco_zero_dest
E2 DR    d24b94a+ECO  ECO route     +13.5 / 0             +2.8 fast      0             0        not read  61,623        not read  eco_zero_dest
E2 SO    d24b94a+ECO  sign-off      +13.5 / 0             +2.8 fast      0             pass     8,084     61,623        49.0%     eco_zero_dest
R1 SO    d24b94a      sign-off      +9.4 / 0              +6.2 fast      0             pass     8,082     61,603        49.0%     release_1_0
R1E SO   d24b94a+ECO  sign-off      +13.5 / 0             +2.8 fast      0             pass     8,084     61,623        49.0%     release_1_0
R2 SO    d24b94a      sign-off      +9.4 / 0              +6.2 fast      0             pass     8,082     61,603        49.0%     release_1_0
R2E SO   d24b94a+ECO  sign-off      +13.5 / 0             +2.8 fast      0             pass     8,084     61,623        49.0%     release_1_0
B10R CTS d24b94a      clock tree    +11.2 / 0             +6.4 fast      not run       not run  not read  61,565        not read  release_1_1
B10R GR  d24b94a      global route  +10.6 / 0             +1.3 fast      0             not run  not read  not read      not read  release_1_1
C1 CTS   d24b94a      clock tree    +14.8 / 0             +9.0 fast      not run       not run  not read  61,725        not read  release_1_1
C2 CTS   d24b94a      clock tree    +15.4 / 0             +9.0 fast      not run       not run  not read  60,387        not read  release_1_1
C3 CTS   d24b94a      clock tree    +36.1 / 0             +11.2 fast     not run       not run  not read  60,451        not read  release_1_1
C3 GR    d24b94a      global route  +17.7 / 0             +3.3 fast      0             not run  not read  not read      not read  release_1_1
C3H GR   d24b94a      global route  +17.7 / 0             +10.0 fast     0             not run  not read  not read      not read  release_1_1
M1 CTS   d24b94a      clock tree    +33.9 / 0             +11.5 fast     not run       not run  not read  not read      not read  release_1_1
M1 GR    d24b94a      global route  +17.4 / 0             +10.0 fast     0             not run  not read  61,090        49.1%     release_1_1
M2 CTS   d24b94a      clock tree    +33.9 / 0             +6.6 fast      not run       not run  not read  not read      not read  release_1_1
M2 GR    d24b94a      global route  +16.5 / 0             +10.0 fast     0             not run  not read  59,479        48.5%     release_1_1
B11 CTS  0c32891      clock tree    +18.0 / 0             +9.0 fast      not run       not run  not read  not read      not read  release_1_0_1
B11 GR   0c32891      global route  +5.3 / 0              +10.0 fast     0             not run  not read  not read      not read  release_1_0_1
B11 SO   0c32891      sign-off      +4.9 / 0              +5.1 fast      0             pass     7,997     59,612        48.7%     release_1_0_1
E3 GR    0c32891+ECO  ECO global    +256.4 expected       +40.4 fast     not read      not run  not read  59,632        not read  release_1_0_1
E3 DR    0c32891+ECO  ECO route     +5.0 / 0              +5.1 fast      not read      67       not read  59,632        not read  release_1_0_1
E3 SO    0c32891+ECO  sign-off      +5.0 / 0              +5.1 fast      0             pass     7,999     59,632        48.7%     release_1_0_1
R3 SO    0c32891      sign-off      +4.9 / 0              +5.1 fast      0             pass     7,997     59,612        48.7%     release_1_0_1
R3E SO   0c32891+ECO  sign-off      +5.0 / 0              +5.1 fast      0             pass     7,999     59,632        48.7%     release_1_0_1
B12 CTS  0c32891      clock tree    +18.0 / 0             +9.0 fast      not run       not run  not read  not read      not read  slew_eco_rounds
B12 GR   0c32891      global route  +5.3 / 0              +10.0 fast     0             not run  not read  not read      not read  slew_eco_rounds
B12 DR   0c32891      route         -17.7 / -59.5         +0.7 fast      not read      0        not read  not read      not read  slew_eco_rounds
B12 SO   0c32891      sign-off      not run               not run        not run       not run  not read  not read      not read  slew_eco_rounds
B12R DR  0c32891      ECO round 1   +4.9 / 0              +5.1 fast      not read      877      not read  59,612        not read  slew_eco_rounds
B12R SO  0c32891      sign-off      +4.9 / 0              +5.1 fast      0             pass     7,997     59,612        48.7%     slew_eco_rounds
B12RE SO 0c32891+ECO  sign-off      +5.0 / 0              +5.1 fast      0             pass     7,999     59,632        48.7%     slew_eco_rounds
B12F DR  0c32891      ECO round 2   +7.2 / 0              +5.1 fast      not read      0        not read  not read      not read  slew_eco_rounds
======== ===========  ============  ====================  =============  ============  =======  ========  ============  ========  ==================

Area is the synthesized area with macros for S rows, and cells, taps and macros over the
L-shaped core for P3. Cells count standard cells and macros; P3's count excludes the 2,785 taps.
Overflow for P3 is that of a global route that is run for the congestion report and not kept.
S3 and S4 differ from S2 only in FIRST_HALF_LANES (4 and 6).
P5 is B6's placement. DR rows (detail route) are one pass of the detailed router (``ROUTE_END_ITER=0``); DRC
there is the router's own marker count, and B6 DR's slack is OpenROAD's own extraction in the
finishing stage. B5 DR's database was not kept: its second pass had begun when it was stopped.
B6 SO is the whole sign-off run; its DRC column reads fail for the deck, the router's rules and
LVS, and its area is cells, taps and macros over the L from ``scripts/check_floorplan.tcl``.
B7a is the old tree stage run on P6, to compare the two trees on one placement. B7's rows after
GR come from the rebuild described in its record. B7 DR's slack is the finishing stage's own
extraction. E1 is the ECO for integer register 0 on B7's final database; its GR row gives the
slack expected at the change's endpoints after detailed routing (global-route estimates' change
added to the extracted slack), not the block's worst. E1 DR was stopped in its fourth attempt,
after three had stopped on pins without access, and left no database. S7 bars AO221x1, AO33x2
and OA33x2. P7 is the back end's detailed placement of B8 (ideal clocks, with the port budgets
that hold before the tree). T1 is the tree stage run again on P7 with the macro leaves on the
trunk; B8's detailed route is described in its record (its DRC column gives the markers after
the third pass, the last that ended before this record). B9 is built from commit 6dd447c (B7's grid, the barred
cells and T1's tree). B9 DR's DRC column gives the markers after its pass 6 (of passes 0
to 6 that ended before it was stopped). B10 is B9 with the trunk's rule at double spacing and the
layers' own width (commit 58018aa). B10 DR is the route to its end (the router stopped by itself with no marker after pass 32),
timed by the ECO stage's own extraction. B10 ECO is the timing ECO stage (38 threshold-voltage
swaps, no routing, commit 95296c9), timed by the finishing stage; B10 SO is the whole sign-off run
on it (SIGNOFF PASS), whose area column is sign-off's cell area. E2 is the ECO for integer
register 0 on B10's final database; as for E1, its GR row gives the slack expected at the
change's 43 endpoints. E2 DR is the ECO's detailed route to its end (commit c813849, the
router stopped by itself with no marker after its pass 4), timed by the finishing stage's own
extraction; E2 SO is ``signoff run signoff/rename_eco.toml`` on it (SIGNOFF PASS), whose area
column is sign-off's cell area. R1 is release 1.0: one clean-checkout
``make release NUM_CORES=14`` of commit e5392fc from an empty build folder (4 h 34 min 20 s), whose
R1 SO and R1E SO rows are its ``--release`` sign-off runs of the frozen and the ECO'd level; every
figure of both reports but the RTL simulation's run time equals B10 SO's and E2 SO's. R2 is the same release
run of commit dbc7bec (the same design; make signoff runs its independent parts side by side)
on a second machine, 3 h 37 min 38 s, with the same figures.
B10R is release 1.0 built again from cab2401 on another machine of the same kind, for release
1.1's baseline; its tree stage equals B10's, and its global route and router passes differ
slightly (release_1_1). C1 to C3 are release 1.1's tree stage on B10R's detailed placement, and
C3 GR is release 1.0's global-route stage on C3's tree; C3H GR repairs hold to 10 ps there. M1
is main's whole back end to global route, spare groups included; its cell count is the floorplan
check's (taps, fillers and macros aside), of which 594 are spare cells. M2 is M1 with hold
repaired to 10 ps at the tree stage. B11 is release 1.0.1's frozen level: main's back end with the mended
register port RTL, ``scan_en`` timed in shift and M6 derated over the macros at global route; B11
SO is its ``--record`` and ``--release`` sign-off (SIGNOFF PASS), whose area column is sign-off's
cell area and whose cell count is the floorplan check's. E3 is the ECO for integer register 0 on B11's final
database (commit 8f2fa86); its GR row gives the slack expected at the change's endpoints, and its
DR row the finishing stage's own extraction, with the ECO router's own marker count, which the
router's check does not find on the written database (release_1_0_1). E3 SO is its ``--record``
sign-off. R3 is ``make release NUM_CORES=14`` on the build folder that held B11 and E3 (48 min
23 s, nothing rebuilt), whose R3 SO and R3E SO rows are its ``--release`` sign-off runs; every
recorded figure equals B11 SO's and E3 SO's.
B12 is ``make signoff`` on a clean clone of f4c6cfc with the default 8 threads; its DR row is the
timing ECO's start extraction, with the routing stage's router's own marker count. Its timing ECO,
run again alone, ended with B11's figures (+4.9 ps, +5.1 ps, no slew miss, 877 router markers).
B12 SO is sign-off's electrical check alone on B12 finished with f4c6cfc's scripts (PASS, 13 of 13
items, worst slew 318.2 ps at SS); the other groups were not run. B12R is ``make signoff`` of
commit 937cddc (the timing ECO in rounds) on 8 threads in the clone that held B12, from B12's
routed database: its DR row is round 1's own extraction with its router's own marker count, and
its SO row the frozen level's sign-off run (SIGNOFF PASS rename, 30 passed); B12RE SO is the
ECO level's sign-off run in the same make (SIGNOFF PASS rename_eco, 31 passed). B12F DR is round 2 on
the repaired test fault (a driver slowed in round 1's database, whose bytes B12R's round 1 wrote
again), by its own extraction and router. The trial ECO in rounds on B12's routed database (commit 20e99bb, backed out) had not
ended its first round when it was stopped, so it has no row.
