Runs
====

Each run that decided something has a record in this folder. Figures are at the SS corner in
the ``func`` mode with OCV and uncertainty, on the placement wire estimate and ideal clocks
unless a record says otherwise; after the clock tree the clocks are propagated. Hold is the SS
worst hold slack in ps, and DRC the router's marker count when it stopped.

``signoff.csv`` is written by ``signoff run --record`` and holds the main figures of the
release 1.9 build's sign-off run (runs/18), against which later runs are compared.

The layout pictures in ``images/`` are drawn by ``make picture`` with the two scripts beside
them: ``place.png`` from the closure run's placement (runs/07), ``release.png`` from release 1.7's
routed database (runs/16) with ``PICTURE_ODB=build/flow/final.odb PICTURE_PNG=runs/images/release.png``,
with the spare cells black and each cluster ringed, ``eco_zoom.png`` from release 1.6's routed
database with ``pic_window=124 0 139 10`` (runs/15), ``metal_fix_zoom.png`` from release 1.8's
patched database (runs/17), and ``status_fix_zoom.png`` from release 1.9's (runs/18) with the
command that its record gives. Areas include the macros.
``clock_tree.png`` is drawn by ``make clock-picture`` from the release 1.5 build's final layout on
its SS extraction (runs/14), whose tree release 1.6 keeps.

================================  ===========  =========  ========  ==========  =========  ========  ======  ==========
run                               commit       stage      WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     area (um2)
================================  ===========  =========  ========  ==========  =========  ========  ======  ==========
queue sizing (01)                 ``4ee0d8a``  synthesis                                                     11,788
first placement (02)              ``4ee0d8a``  placement  -479.3    -510,477
placement after RTL changes (02)  ``31877c7``  placement  -4.1      -16.9                                    13,745
placement after DR-18 fix (02)    ``b865f4d``  placement  -26.8     -145.9                                   13,726
sampler RTL (04)                  ``2d7f27a``  placement  -59.3     -1,311.8                                 13,772
clock tree trial (05)             ``d41919b``  route      -235.2    -98,517.5   -87.1      0         17,398  13,936
clock tree, gates balanced (05)   ``2d7f27a``  cts        -120.5    -118,301.5
gate clones with subtrees (06)    ``2d7f27a``  grt        -178.8    -34,947.4   12.6       0                 14,770
frozen RTL (06)                   ``06019b9``  placement  -5.2      -30.5                                    13,699
frozen RTL (06)                   ``06019b9``  cts        -84.0     -2,422.2    11.8                         14,085
frozen RTL (06)                   ``06019b9``  grt        -103.7    -4,916.9    15.0       0                 14,116
frozen RTL, sign-off (06)         ``06019b9``  signoff    -83.6     -1,225.0    -10.3      0         0       14,116
repair after routing (08)         ``06019b9``  eco        -74.5     -763.0      11.6                 0       14,118
repair after routing, sign-off    ``06019b9``  signoff    -74.5     -747.2      11.6                         14,118
event counts (07)                 ``12c7af5``  placement  -53.9     -2,296.4                                 13,753
event counts, 40 ps margin (07)   ``12c7af5``  placement  -47.1     -1,545.3                                 13,789
staged realignment (07)           ``0fc479a``  placement  -166.8    -59,491.5                                14,127
new tree, frozen placement (07)   ``06019b9``  cts        -62.2     -5,450.0    23.4                         14,132
new tree, event counts (07)       ``12c7af5``  cts        -77.2     -3,584.2    16.2                         14,404
same, groups to 90% (07)          ``12c7af5``  cts        -89.1     -4,071.4    16.7                         14,543
same, global route (07)           ``12c7af5``  grt        -341.2    -91,718.3   -42.8      0
closure run (07)                  ``12c7af5``  placement  +2.8      0                                        13,643
closure run (07)                  ``12c7af5``  cts        -60.2     -1,234.1    21.1                         14,096
closure run (07)                  ``12c7af5``  grt        -93.8     -2,770.3    23.7       0                 14,184
closure run (07)                  ``12c7af5``  route      -93.6     -2,772.2    23.7       0         0       14,184
closure run (07)                  ``12c7af5``  eco        -60.9     -736.9      17.5       0         0       14,186
ECO trial, closure database (09)  ``aff68f1``  eco        -46.3     -458.7      21.8       0         0       14,202
release build (09)                ``a3972d8``  placement  +13.1     0                                        13,665
release build (09)                ``a3972d8``  cts        -41.8     -3,549.1    14.5                         14,113
release build (09)                ``a3972d8``  grt        -60.1     -2,131.3    24.3       0                 14,142
release build (09)                ``a3972d8``  route      -60.0     -2,125.2    25.0       0         0       14,142
release build A (09)              ``bebe6ba``  eco        -31.0     -442.8      10.8       0         0       14,147
release build B (09)              ``2a4164b``  eco        -14.6     -65.1       11.1       0         0       14,153
release build B, sign-off (09)    ``0fd44b0``  signoff    -14.6     -65.1       11.1                 0       14,153
bank clock trial (10)             ``03c86d3``  eco        +0.8      0           6.4        0         0       14,154
clean build (10)                  ``7680565``  placement  +13.1     0                                        13,665
clean build (10)                  ``7680565``  cts        -41.8     -3,549.1    14.5                         14,113
clean build (10)                  ``7680565``  grt        -60.1     -2,131.3    24.3       0                 14,142
clean build (10)                  ``7680565``  route      -60.0     -2,125.2    25.0       0         0       14,142
clean build (10)                  ``7680565``  eco        -4.3      -6.9        6.0        0         0       14,155
clean build, hold margin (10)     ``7903a66``  eco        -5.5      -9.4        6.0        0         0       14,168
release 1.1, sign-off (10)        ``64e4697``  signoff    -5.5      -9.4        6.0                  0       14,168
clean build (11)                  ``bcecb34``  placement  -12.8     -14.4                                    13,679
clean build (11)                  ``bcecb34``  cts        -58.2     -1,226.7    22.2                         14,106
clean build (11)                  ``bcecb34``  grt        -73.6     -1,812.3    22.6       0                 14,149
clean build (11)                  ``bcecb34``  route      -74.1     -1,871.8    22.6       0         0       14,149
clean build, patch (11)           ``aeac13b``  eco        -25.6     -158.5      18.2       0         0       14,176
clean build, swaps (11)           ``b091c95``  eco        +3.0      0           14.3       0         0       14,176
release 1.2, sign-off (11)        ``80c5b1c``  signoff    +3.0      0           14.3                 0       14,176
second clean build (11)           ``80c5b1c``  route      -74.1     -1,871.8    22.6       0         0       14,149
second clean build, patch (11)    ``80c5b1c``  eco        -42.7     -487.2      12.3       0         0       14,178
second clean build, swaps (11)    ``80c5b1c``  eco        -11.4     -53.7       12.3       0         0       14,178
release 1.3 build (12)            ``020317d``  cts        -58.2     -1,226.7    22.2                         14,105
release 1.3 build (12)            ``020317d``  grt        -73.6     -1,812.3    22.6       0                 14,148
release 1.3 build (12)            ``020317d``  route      -74.1     -1,871.8    22.6       0         0       14,148
release 1.3 build, patch (12)     ``020317d``  eco        -18.6     -149.1      17.3       0         339     14,176
release 1.3 build, swaps (12)     ``020317d``  eco        +2.1      0           15.3       0         339     14,176
release 1.3, sign-off (12)        ``020317d``  signoff    +2.1      0           15.3                 0       14,176
third clean build, patch (12)     ``020317d``  eco        -42.2     -494.6      16.4       0         0
third clean build, swaps (12)     ``020317d``  eco        -5.4      -6.4        15.7       0         0
third clean build, sign-off (12)  ``020317d``  signoff    -5.4      -6.4
trial, valid copy (13)            ``b6cb84c``  placement  -25.8     -257.5
trial, valid copy (13)            ``b6cb84c``  cts        -63.5     -1,581.4    14.7                         14,156
clean build (13)                  ``b59c2e5``  placement  -14.3     -32.5
clean build (13)                  ``b59c2e5``  cts        -41.8     -363.3      19.8                         14,087
clean build (13)                  ``b59c2e5``  grt        -64.3     -901.2      20.4       0                 14,117
clean build (13)                  ``b59c2e5``  route      -63.9     -889.3      20.3       0         0       14,117
clean build, patch (13)           ``b59c2e5``  eco        -40.8     -318.8      18.4       0         0       14,138
clean build, swaps (13)           ``b59c2e5``  eco        -6.9      -11.6       14.8       0         0       14,138
frozen RTL trial (13)             ``b59c2e5``  cts        -35.2     -428.9      18.3
frozen RTL trial (13)             ``b59c2e5``  grt        -75.7     -6,041.5    19.4       0
realigned masks (13)              ``b974f26``  placement  -52.2     -981.1
release 1.4 builds (13)           ``10d3938``  cts        -58.2     -1,211.8    22.2                         14,105
release 1.4 builds (13)           ``10d3938``  grt        -74.0     -2,084.6    20.4       0                 14,143
release 1.4 builds (13)           ``10d3938``  route      -74.5     -2,133.8    20.4       0         0       14,143
release 1.4 builds, patch (13)    ``10d3938``  eco        -29.3     -230.2      9.2        0         0       14,170
release 1.4 builds, swaps (13)    ``10d3938``  eco        +2.0      0           12.3       0         0       14,170
release 1.5 builds, cts (14)      ``3eed0a2``  cts        -26.1     -276.1      14.3                         13,884
release 1.5 builds, grt (14)      ``3eed0a2``  grt        -52.1     -1,289.9    20.1       0                 13,898
release 1.5 builds, patch (14)    ``3eed0a2``  eco        -22.9     -131.1      19.7       0         0       13,913
release 1.5 builds, swaps (14)    ``3eed0a2``  eco        +2.3      0           19.7       0         0       13,913
release 1.6 ECO (15)              ``81fdef8``  eco        +2.3      0           20.3       0         0       13,913
release 1.6 ECO, sign-off (15)    ``182d198``  signoff    +2.3      0           20.3                 0       13,913
release 1.6 builds, signoff (15)  ``8ba7093``  signoff    +2.3      0           20.3                 0       13,913
development build (16)            ``10813be``  placement  +25.2     0
development build (16)            ``10813be``  cts        +1.3      0           25.6                         13,989
development build (16)            ``10813be``  grt        -26.9     -308.1      26.0       0                 14,003
development build (16)            ``10813be``  route      -26.6     -304.1      26.1       0         0       14,003
development build, patch (16)     ``10813be``  eco        +4.2      0           25.5       0         0       14,009
development build, sign-off (16)  ``10813be``  signoff    +4.2      0           25.5                 0       14,009
first 1.7 builds (16)             ``84667f6``  cts        +1.3      0           25.6                         13,989
first 1.7 builds (16)             ``84667f6``  grt        -19.4     -146.6      26.1       0                 14,003
first 1.7 builds (16)             ``84667f6``  route      -19.0     -142.3      26.1       0         0       14,003
first 1.7 builds, patch (16)      ``84667f6``  eco        +16.0     0           19.8       0         0       14,009
first 1.7 builds, sign-off (16)   ``84667f6``  signoff    +16.0     0           19.3                 0       14,009
second 1.7 builds (16)            ``0b65133``  grt        -16.1     -147.7      26.0       0                 14,003
second 1.7 builds (16)            ``0b65133``  route      -16.1     -146.9      26.0       0         0       14,003
second 1.7 builds, patch (16)     ``0b65133``  eco        +2.0      0           24.4       0         0       14,010
second 1.7 builds, sign-off (16)  ``0b65133``  signoff    +1.96     0           24.4                 0       14,010
release 1.7 builds, swaps (16)    ``976acb5``  eco        +4.5      0           24.4       0         0       14,010
release 1.7 builds, signoff (16)  ``976acb5``  signoff    +4.5      0           24.4                 0       14,010
release 1.8 builds, metal (17)    ``e0fa853``  eco        +4.5      0           24.4       0         0       14,010
release 1.8 first build (17)      ``e0fa853``  signoff    +4.5      0           24.4                 0       14,010
release 1.8 third build (17)      ``9826128``  signoff    +4.5      0           24.4                 0       14,010
release 1.9 builds, metal (18)    ``1d71717``  eco        +4.5      0           24.4       0         0       14,010
release 1.9 builds (18)           ``1d71717``  signoff    +4.5      0           24.4                 0       14,010
================================  ===========  =========  ========  ==========  =========  ========  ======  ==========

The frozen RTL rows use the flow of ``352463e``, and the gate clone row the flow of ``9794ccb``.
The repair rows use the flow of ``4d403ed`` on the routed database of runs/06. They are from
extracted parasitics, and their sign-off ran the slack, clocks and electrical checks only. The
tree row on the frozen placement uses the tree of ``8427342`` without the SLVT swap, and the
other rows of runs/07 the flow of ``72ed435``. The global route row is before its repair, which
was stopped at -154.3 ps once the placement's wirelength had been found at fault. The closure
run uses the flow of ``be44aad`` up to the tree and of ``9e71ba4`` from global routing on; its
route row is on the global routing estimate and its ECO row on extracted parasitics.
The release build's rows use the RTL of ``a3972d8`` built from an empty folder; its
stages up to routing ran at ``a3972d8``, build A's ECO stage at ``bebe6ba`` and build B's at
``2a4164b`` (runs/09). The ECO trial row is the second trial of runs/09 on the closure run's routed
database, with the stage of ``aff68f1`` less its slew and load margin. The bank clock trial row is
the ECO stage of ``03c86d3`` on a copy of the release build's routed database, and the clean
build's rows come from an empty folder at ``7680565`` (runs/10). The rows of runs/11 come from an
empty folder at ``bcecb34`` (RTL of ``70ba41a``), with the ECO stage redone at ``aeac13b`` and its
swaps at ``b091c95``. The rows of runs/12 come from single ``make signoff`` runs from empty
folders at ``020317d`` (the release build at eight threads, the third clean build at six); the
release build's ECO DRC figure is the router's report after its retry, which does not describe
the final wires (runs/12). The rows of runs/13 come from single ``make signoff`` runs from empty
folders at eight threads; the trial rows are a placement and tree stage of the RTL of ``b6cb84c``
with a second copy of each staged valid flop, which the commit left out, and the frozen RTL trial
is the flow of ``b59c2e5`` with the candidate generator of ``70ba41a``, stopped in detailed routing.
The release 1.4 rows hold for both builds of ``10d3938``, whose databases are byte-identical. The ECO rows are on extracted parasitics. Areas after the tree are
standard cells without taps and fill, plus the macros. The sign-off rows are from extracted
parasitics, with DRC
the sign-off deck's judged markers.
The rows of runs/14 hold for both builds of ``3eed0a2``, whose databases are byte-identical;
the ECO rows are on extracted parasitics.
The rows of runs/15 are the functional ECO on release 1.5's rebuilt ``final.odb``: the ECO row
from the stage's own extraction, the sign-off row from ``make signoff`` of the development
checkout, whose flow inputs equal those of the release commit ``8ba7093``, and the builds' row from
both clean builds of ``8ba7093``, whose databases are byte-identical to it.
The rows of runs/16 come from empty folders at eight threads: the development build with the flow
of ``10813be`` up to the tree (its spare stage gave the control clusters by the furthest-register
rule alone) and of ``f495328`` from the ECO stage on, the two first builds of ``84667f6``, the
two second builds of ``0b65133``, and the same two clones moved to ``976acb5`` for the swaps and
every later stage, each pair byte-identical. All of them wrote the same
``place.odb``, so the placement row is given once. The ECO rows are on extracted parasitics. Up to ``0b65133`` the patch rows are
also the final ones, since the swaps, aiming at 2 ps, kept no swap. The sign-off row of the second
builds read +1.96 ps at SS, under the release floor of +2.0 ps.
The rows of runs/17 are release 1.7's rebuilt routed layout with the metal-only fix, from clean
builds whose databases are byte-identical; the second build's sign-off was killed out of memory
before its end, and a third clean build's ran to its end. The rows of runs/18 are release 1.8's
layout with the second metal-only fix, from two clean builds whose databases are byte-identical.
