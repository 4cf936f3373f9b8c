Release 1.9: STATUS.config_busy fixed in metal alone
====================================================

Release 1.9 is release 1.8's routed layout with DR-46 fixed by one more spare cell and new wires
and vias. Release 1.8 is in turn release 1.7's layout (``976acb5``) with the fix of runs/17.
Figures are at SS in the ``func`` mode unless a table says otherwise.

The fault
---------

``STATUS.config_busy`` must read 1 whenever ``STATUS.core_reset`` does, since during a core reset
the configuration is due to be sent again. The read data took the bit as
``config_pending | send_pending``, and ``send_pending`` is set by the ``core_in_reset`` branch of
the transfer process, one ``apb_clk`` edge after ``core_in_reset`` rises. A STATUS read set up at
that edge returned 0x1. When the handshake toggle stood at 1, the core reset's clearing of
``config_seen`` usually made ``config_pending`` 1 in that cycle by chance, so most phases read
0x3 and the fault showed mainly after a configuration write had left the toggle at 0. The fix
takes ``core_in_reset`` into the bit (``db3bc19``). The other users of ``core_in_reset``, the
counter read's error and the write decision, take it directly and do not lag.

Bench
-----

The ``reset_core`` run now closes with a STATUS sweep (``938d9f8``): after the case, STATUS is read
back to back across 40 core resets alone, with ``rst_n`` falling at 20 ``clk`` phases spread over
two APB cycles, once after the resend and once after a CTRL write. Every read that returns
``core_reset`` must return ``config_busy``, ``core_reset`` must read 1 from the second APB edge
after the core reset starts to the second after it ends, and the sweep fails unless it reads at
the edge where ``core_reset`` first shows. The sweep closes an existing run because sign-off takes
at most 12 bench runs. Sign-off's bench on release 1.8's RTL with the new bench::

    FAIL  bench        15 of 16 items passed, 32 s
        fail run/test=reset_core: BENCH FAIL phase 0 after a CTRL write, rst_n fell 1.324 ns after APB edge 1764: STATUS read with its setup at APB edge 1766: read 0x00000001, core_reset without config_busy (core_reset shows from edge 1766)

With ``+failure_limit=1000`` the run gives 12 failures in 448 reads, 11 after a CTRL write and one
after the resend. On the fix it ends::

    448 STATUS reads checked across 40 core resets, 22 of them set up at the edge where core_reset first shows
    BENCH PASS

``tests/mutants/apb_ready.sh none`` gives ``0 runs fail`` on the fix, so the other 11 runs are
unchanged, and the run's simulated time grows from 17 to 29 us.

Metal-only ECO
--------------

The fixes of ``flow/eco/layout.mk`` now run in order, each on the database of the one before. The
release 1.8 fix writes ``metal_apb_ready_reset.odb``, which must equal release 1.8's database
(``94a3065d...``), and ``flow/eco/status_core_reset.tcl`` runs on it. In the base the read data mux
forms the inverse of the STATUS bit in an AO21 (``_75311_``), with A1 on the QN of
``send_pending`` (``_08209_``) and A2 on an XNOR of the QNs of ``config_request`` and
``config_ack``. The script walks the fan-in cone of ``apb_rdata[1]``, finds the one input that
takes ``send_pending``'s QN on its true side, and stops unless it is an AO21 product whose other
input is that XNOR. It takes ``spare_44_and2_0``, moves its inputs from their tie net to
``_08209_`` and the QN of ``core_in_reset`` (``_00078_``), and drives the AO21's A1 from its output
on the new net ``eco_status_idle_n``. The product is then the inverse of
``core_in_reset | config_pending | send_pending``, and ``send_pending``'s QN keeps its other loads.

==================================  ==============  ====================================
cell                                place (um)      from ``spare_44_and2_0`` (Manhattan)
==================================  ==============  ====================================
``spare_44_and2_0``                 127.17, 7.29
AO21 ``_75311_``                    129.92, 4.59    5.5 um
``u_apb_regs.send_pending``         128.47, 4.05    4.5 um
``u_apb_regs.core_in_reset``        127.71, 4.32    3.5 um
==================================  ==============  ====================================

The stage's summary and the wire comparison against release 1.8::

    spares used       1 spare_44_and2_0
      spare_44_and2_0 AND2x2_ASAP7_75t_L A=_08209_ B=_00078_ Y=eco_status_idle_n
    cells changed     0
    changed nets      4 _00078_ _08209_ eco_status_idle_n spare_44_tie_1
    net                               removed    added  layers of the change
    _00078_                                42       65  M2 M3 M4 VIA12 VIA23 VIA34
    _08209_                                22       37  M2 M3 VIA12 VIA23
    eco_status_idle_n                       0       19  M2 M3 VIA12 VIA23
    spare_44_tie_1                         50       39  M2 M3 VIA12 VIA23
    nets with changed wires  4

The scratch session routed the four nets on M2 and M3 with 0 markers in 80 to 104 s. The new
wires lengthen ``_00078_`` from 12.21 to 18.13 um and ``_08209_`` from 4.34 to 7.83 um, and
``eco_status_idle_n`` takes 6.07 um. ``spare_44_tie_1``, which keeps the cluster's other spares,
goes from 6.08 to 5.67 um. The M4 and VIA34 entries are the old wire that ``_00078_`` loses.
Against release 1.8 the masks of M1, V1, M2, V2, M3, V3 and M4 therefore change, and V4 to M7 are
held, which sign-off's ``frozen`` check confirms against release 1.8's database.

.. image:: images/status_fix_zoom.png

The picture is drawn by ``make LAYOUT=eco picture PICTURE_ODB=build/release/metal_status_core_reset.odb
PICTURE_PNG=runs/images/status_fix_zoom.png PICTURE_WINDOW="121 0 139 11"
PICTURE_NETS="_00078_ _08209_ eco_status_idle_n"``. The used spares are ringed in red, release
1.8's NOR2 to the west and release 1.9's AND2 to the east, inside cluster 44 (black). The wires of
the three nets are blue on M2 and magenta on M3. APB registers are yellow and candidate generator
registers green.

Timing of the changed paths
---------------------------

``flow/eco/metal_eco_timing.tcl`` times every path through the used spares at SS and FF. It now
lists the worst path of every startpoint into every register and port that they reach, not only
their direct loads. The new arcs::

    slow   setup    9565.8  u_apb_regs.core_in_reset$_DFF_P_/QN -> apb_rdata[1]$_SDFF_PP0_/D
    slow   setup    9654.3  u_apb_regs.send_pending$_SDFF_PP1_/QN -> apb_rdata[1]$_SDFF_PP0_/D
    fast   hold       87.6  u_apb_regs.send_pending$_SDFF_PP1_/QN -> apb_rdata[1]$_SDFF_PP0_/D
    fast   hold       93.0  u_apb_regs.core_in_reset$_DFF_P_/QN -> apb_rdata[1]$_SDFF_PP0_/D
    no path through the used spares misses at either corner

The block's worst slack on the same extraction is as in release 1.8: setup +4.5 ps at SS and
+163.3 ps at FF, hold +24.4 ps at SS and +7.9 ps at FF.

Sign-off against release 1.8
----------------------------

Sign-off's figures on release 1.9 (``signoff/l2pf_eco.toml``, ``[frozen]`` on release 1.8's
database) against release 1.8's (runs/17):

===================================  ================================  ================================
figure                               release 1.8                       release 1.9
===================================  ================================  ================================
setup, ``func``, SS / TT / FF        +4.531 / +127.593 / +163.398 ps   +4.531 / +127.593 / +163.398 ps
setup, ``shift``, SS / TT / FF       +4.437 / +4.583 / +4.664 ns       +4.437 / +4.583 / +4.664 ns
hold, SS / TT / FF                   +24.372 / +15.002 / +7.888 ps     +24.372 / +15.002 / +7.888 ps
port register skew, SS               17.68 ps                          17.68 ps
IR drop, VDD                         7.35 mV (1.17%)                   7.35 mV (1.17%)
power, sustained workload            84.4 mW                           84.4 mW
cells, placed                        61,445                            61,445
wire length                          527,198 um                        527,213 um
cells of the resynthesised RTL       52,715                            52,388
nets rerouted, router violations     6, 0 (against release 1.7)        4, 0 (against release 1.8)
crossings                            95, 8 of 8 items                  95, 8 of 8 items
===================================  ================================  ================================

The worst paths of the block do not pass either fix, so the slack is release 1.8's to the
femtosecond in ``func``. The shift setup at SS moves by 0.014 ps, since ``_00078_`` also feeds
the scan input of ``apb_rdata[28]``. The resynthesis of the fixed RTL, which ``equiv`` compares
with the patched netlist, comes out 327 cells smaller than release 1.8's. ``gatesim`` runs the 12
runs on that resynthesis and on the patched routed netlist, 24 of 24, and the STATUS sweep passes
on the routed netlist from each of its start states (``448 STATUS reads checked ... BENCH PASS``).
``frozen`` passes 12 of 12 items with V4 to M7 held against release 1.8. ``make masks`` against
release 1.7 gives the same seven changed layers as release 1.8::

    mask    shapes before  shapes after  differing um2
    M1            1486627       1486629         0.0024
    V1            2233688       2233690         0.0168
    M2            1022939       1023096         1.0953
    V2             449121        449224         0.0742
    M3             873890        874012         0.9662
    V3             149808        149788         0.0086
    M4             274496        274465         0.4199
    V4              65971         65971         0.0000
    ...
    M7               2568          2568         0.0000
    masks changed  7 M1 V1 M2 V2 M3 V3 M4
    masks held     6 V4 M5 V5 M6 V6 M7

The run ended::

    SIGNOFF PASS l2pf: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 0 of 9 failed
    make signoff: 0 failed steps

Builds
------

Two clones were built side by side at eight threads from empty folders on a new machine at
``9826128``, release 1.8's tree. Both rebuilt release 1.7 from ``976acb5`` byte for byte
(``base: ... final.odb and its GDS equal the release's``, 82 minutes side by side) and wrote
release 1.8's ``metal_eco.odb`` (``94a3065d...``). The first ran release 1.8's ``make signoff`` to
its end (runs/17). Both were then moved to ``1d71717``, where ``make signoff`` redid every stage
from the release 1.8 fix on, since each stage is keyed to the content of its inputs: the release
1.8 fix wrote ``94a3065d...`` again in both, and the two builds wrote byte-identical
``metal_status_core_reset.odb`` and ``final.odb`` (``3a3e87e8...``) and ``final.gds``
(``6166a430...``). In one of the two the base's tree stages were also run a second time by a
stray ``make`` in the same folder while the build was placing, and its base still matched both
checksums.

===========================================  ==============================================
step                                         minutes
===========================================  ==============================================
base rebuild, both side by side              82
release 1.8 fix: edit, metal route, splice   2.5
release 1.9 fix: edit, metal route, splice   3 (route of the four nets 80 to 104 s)
timing of the changed paths                  2.5
final, GDS, views and resynthesis            about 9
sign-off and own checks                      about 28, beside the other build's sign-off
===========================================  ==============================================

``signoff run --record`` on the first release 1.9 build wrote ``runs/signoff.csv``.

Open
----

- Against release 1.8, V3 and M4 change as well as M1 to M3, because the old wire of ``_00078_``
  reached M4.
- The STATUS sweep drives core resets alone. A sweep across both resets together is not run
  (DR-41).
- No simulation with delays was run on the patched netlist.
- DR-41, DR-42, DR-43 and DR-45 stay open, and the full flow of release 1.9's RTL has not been
  built.
- DRC ran on 56 of the die's 280 windows, as in every run.
