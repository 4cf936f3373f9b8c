Release 1.8: DR-35 fixed in metal alone
=======================================

Release 1.8 is release 1.7's routed layout (``976acb5``) with DR-35 fixed by one spare cell and
new wires and vias. It is the first fix to take a spare. Figures are at SS in the ``func`` mode
unless a table says otherwise.

The fix's form
--------------

In release 1.7 a transfer whose ready register is set at the edge at which the synchronized APB
reset is asserted completes in the reset's first cycle. A configuration write completed so is then
overwritten by the defaults, and a counter read returns the answer to a request sent before the
reset. The form that the design review first proposed gated the register's input with the reset
synchronizer's first stage, which fails sign-off's crossing check (DR-40). The forms that read
only the last stage, ``apb_reset_n_sync``, were judged as follows:

==========================================  ====================================================
form                                        outcome
==========================================  ====================================================
ready register's D gated by the last stage  one edge too late, since the last stage and the
                                            ready register change at the same edge
third synchronizer stage, the registers'    needs a spare flop, a change of the APB chain and
reset taken one edge later                  every reset load rewired, and the write is still
                                            overwritten by the defaults
port held low by the last stage             one NOR2 on two nets that the layout has, the port
(``ready & ~apb_reset``), chosen            no longer straight from a register
==========================================  ====================================================

With the chosen form a transfer whose ready register is set at the assert edge is not seen
complete, and is decided again after the reset as one still in flight at the assert edge, which
the interface document's Resets section now states case by case. ``write_commit`` and the decision
read the ungated register (``ready``), and a commit in that cycle is discarded by the reset.
``apb_rdata`` and ``apb_slverr`` can carry the response in that one cycle with ``apb_ready`` low,
and are cleared at the next edge. The port's costs, all within the limits: its setup budget keeps
4.76 ns at SS (below), the timing view carries arcs from the ready register and from the last
stage, the last stage joins the port registers of the skew limit, and the port is known from the
first reset cycle, so the four-state reset check passes.

RTL and bench
-------------

``rtl/apb_regs.sv`` keeps the register as ``ready`` and drives the port as
``assign apb_ready = ready & ~apb_reset;`` (``4c06b6f``). The model now counts a transfer whose
ready rises as the reset takes effect as still in flight, and lands a CTRL write in flight after
the transfer of the defaults (``ee5388d``). ``reset_apb`` gained ten transfers whose ready register is set at
the assert edge: five counter reads, a STATUS read, a CTRL read and three CTRL writes, with the
master reset together with the block in two of them. Run with sign-off's bench on release 1.7's
RTL (``976acb5``, its ``rtl/`` alone), the run stops at its fifth failure::

    FAIL  bench        15 of 16 items passed, 29 s
        fail run/test=reset_apb: BENCH FAIL cycle 18252: apb_ready high in the APB cycle that begins at edge 2028, the APB reset's assert edge

With ``+failure_limit=100000`` the same binary gives 467 failures, among them::

    BENCH FAIL cycle 18259: APB operation 71, counter read at 0x110 with its setup at APB edge 2024, reset released at edge 2030: completed at edge 2028, expected at edge 2034, too early for its own request, sent at edge 2031 at the earliest: on the answer to a request sent before the reset
    BENCH FAIL cycle 19789: APB operation 82, read at 0x010 with its setup at APB edge 2197, reset asserted at edge 2198 and released at edge 2202: read 0x00000000, expected 0x00000002
    BENCH FAIL cycle 20401: APB operation 88, write at 0x000 with its setup at APB edge 2265, reset asserted at edge 2266 and released at edge 2268: completed at edge 2266, expected at edge 2272
    BENCH FAIL cycle 20563: APB operation 89 op 2 at 0x000: read 0x0000003f, expected 0x0000002f

On the fix every run passes (``PASS bench 16 of 16 items passed``), and ``reset_apb`` ends::

    26 counter reads across an APB reset completed in time with the model's count
    4 register accesses across an APB reset completed in time
    BENCH PASS

Sign-off's ``gatesim`` runs the 12 runs on the resynthesised netlist of the fixed RTL and on the
patched routed netlist, and passed 24 of 24 on both release builds.

Sign-off's mutants drew none of their 30 on the changed lines, so ``tests/mutants/apb_ready.sh``
mutates them by hand and runs the 12 runs on each (3 minutes 10 s)::

    none: 0 runs fail
    ungated: reset_apb
    inverted: workload latency burst stall feedback apb reset_core reset_apb config streams idle random
    decide_port: SURVIVES
    commit_port: SURVIVES
    core_gate: apb reset_core reset_apb random

``commit_port`` (the commit reads the port) is equivalent, since a commit in the cycle that the
assert edge begins is discarded by the reset. ``decide_port`` (the decision reads the port)
differs only when the master changes the address of a transfer that is waiting, which the APB
protocol forbids, and the bench drives no such master. Both are listed survivors.

Metal-only ECO
--------------

The stage of ``flow/eco/`` (``make LAYOUT=eco metal-eco``, the integration notes' Late logic fixes
section) runs on release 1.7's ``final.odb``, rebuilt from ``976acb5`` in ``build/base`` and
checked against ``831f8a79...`` and its GDS against ``aa3f3128...``. In the base the port buffer
of ``apb_ready`` takes the ready register's QN (``_00079_``) through an inverter, whose output also
feeds an AND4 of the decision, and the last stage's QN (``_08275_``) is ``apb_reset``. The fix
script ``flow/eco/apb_ready_reset.tcl`` checks that the last stage takes its D from the first stage
alone, takes ``spare_44_nor2_0`` (NOR2x1 of cluster 44, the APB control cluster nearest the port),
moves its inputs from their tie nets to ``_00079_`` and ``_08275_``, and drives the port buffer
from its output on the new net ``eco_apb_ready_gated``. The inverter keeps its AND4 load, so every
register still sees the ungated ready.

==============================  ==============  ===================================
cell                            place (um)      from ``spare_44_nor2_0`` (Manhattan)
==============================  ==============  ===================================
``spare_44_nor2_0``             126.20, 6.62
``apb_ready$_SDFF_PN0_``        131.46, 2.57    9.3 um
``apb_reset_n_sync$_DFF_P_``    128.93, 3.11    6.2 um
port buffer ``output23746``     131.30, 2.30    9.4 um
==============================  ==============  ===================================

The other APB control cluster (40) stands about 20 um further east, and no grid cluster lies
nearer.

The stage's summary and the wire comparison against the base::

    spares used       1 spare_44_nor2_0
      spare_44_nor2_0 NOR2x1_ASAP7_75t_L A=_00079_ B=_08275_ Y=eco_apb_ready_gated
    cells changed     0
    changed nets      6 _00079_ _08275_ eco_apb_ready_gated net23746 spare_44_tie_0 spare_44_tie_1
    net                               removed    added  layers of the change
    _00079_                                11       40  M2 M3 VIA12 VIA23
    _08275_                                73      138  M2 M3 M4 VIA12 VIA23 VIA34
    eco_apb_ready_gated                     0       23  M2 M3 VIA12 VIA23
    net23746                                2        0  M2 VIA12
    spare_44_tie_0                         33       39  M2 M3 M4 VIA12 VIA23 VIA34
    spare_44_tie_1                         44       42  M2 M3 M4 VIA12 VIA23 VIA34
    nets with changed wires  6

The counts are wire shapes and vias. Every other net's wire equals the base's. The edit took
20 s, and the scratch session routed the six nets on M2 and M3 with 0 markers in 106 s. The
new wires lengthen ``_00079_`` from 2.93 to 12.03 um and ``_08275_`` from 21.41 to 27.78 um, and
``eco_apb_ready_gated`` takes 9.86 um. ``net23746`` keeps only the inverter and the AND4 and
shortens from 1.01 to 0.69 um, and the two tie nets, which keep the cluster's other spares, go
from 5.45 to 5.47 um and from 5.69 to 6.08 um. The M4 and VIA34 entries are the old wires that
the three nets lose, since the new ones stay on M2 and M3. The fill is unchanged, and
``final.odb`` is ``metal_eco.odb`` with no further change.

``make masks`` compares release 1.7's GDS with release 1.8's layer by layer in KLayout
(``flow/eco/mask_diff.py``)::

    mask    shapes before  shapes after  differing um2
    M1            1486627       1486629         0.0017
    V1            2233688       2233690         0.0110
    M2            1022939       1023057         0.7424
    V2             449121        449195         0.0518
    M3             873890        873974         0.5709
    V3             149808        149792         0.0069
    M4             274496        274471         0.3134
    V4              65971         65971         0.0000
    ...
    M7               2568          2568         0.0000
    masks changed  7 M1 V1 M2 V2 M3 V3 M4
    masks held     6 V4 M5 V5 M6 V6 M7

M1 and V1 change because every via down to a cell pin draws its M1 enclosure, and V3 and M4 only
by the removal of the old wires. Holding M4 as well was tried on the development build and failed
three ways: a changed net's unchanged part kept as special wire makes the whole net special to the
detailed router (``DRT-0626``, guide loading failed), the global router passes over a net that
already has a wire, and ``global_route -start_incremental`` in the scratch session aborts. The
scratch session's global route of the six nets alone stands in for the incremental global route.
Sign-off's ``frozen`` holds the six upper layers, with ``keep`` as the configuration lists::

    PASS  frozen       12 of 12 items passed, 873 s

No ``except`` is listed, since the used spare keeps its master and place and sign-off fails an
``except`` that matches no change.

Timing of the changed paths
---------------------------

``flow/eco/metal_eco_timing.tcl`` extracts the patched database at SS and FF and times every
path through the used spare, which here are the two arcs into the port::

    corner check  slack_ps  startpoint -> endpoint
    slow   setup    4756.3  apb_reset_n_sync$_DFF_P_/QN -> apb_ready
    slow   setup    4800.9  apb_ready$_SDFF_PN0_/QN -> apb_ready
    slow   hold      127.5  apb_ready$_SDFF_PN0_/QN -> apb_ready
    slow   hold      154.9  apb_reset_n_sync$_DFF_P_/QN -> apb_ready
    fast   setup    4863.5  apb_reset_n_sync$_DFF_P_/QN -> apb_ready
    fast   setup    4883.6  apb_ready$_SDFF_PN0_/QN -> apb_ready
    fast   hold       58.0  apb_ready$_SDFF_PN0_/QN -> apb_ready
    fast   hold       73.0  apb_reset_n_sync$_DFF_P_/QN -> apb_ready
    no path through the used spares misses at either corner

The block's worst slack on the same extraction is as in release 1.7: setup +4.5 ps at SS and
+163.3 ps at FF, hold +24.4 ps at SS and +7.9 ps at FF, with no slew, capacitance or fanout
violation.

Sign-off against release 1.7
----------------------------

Sign-off's figures on release 1.8 (``signoff/l2pf_eco.toml``) against release 1.7's
(runs/16):

===================================  ================================  ================================
figure                               release 1.7                       release 1.8
===================================  ================================  ================================
setup, ``func``, SS / TT / FF        +4.531 / +127.593 / +163.398 ps   +4.531 / +127.593 / +163.398 ps
setup, ``shift``, SS / TT / FF       +4.437 / +4.583 / +4.664 ns       +4.437 / +4.583 / +4.664 ns
hold, SS / TT / FF                   +24.372 / +15.002 / +7.888 ps     +24.372 / +15.002 / +7.888 ps
port register skew, SS               17.68 ps                          17.68 ps
clock slew, TT                       41.5 ps                           41.5 ps
IR drop, VDD                         7.35 mV (1.17%)                   7.35 mV (1.17%)
power, sustained workload            84.4 mW                           84.4 mW
cells, placed                        61,445                            61,445
wire length                          527,173 um                        527,198 um
cells of the resynthesised RTL       52,626                            52,715
nets rerouted, router violations     (full flow)                       6, 0
crossings                            passed                            95, 8 of 8 items
===================================  ================================  ================================

The worst paths of the block do not pass the fix, so the slack is release 1.7's to the femtosecond,
well inside the 0.5 ps allowed, and above the release floors of +2.0 ps setup at SS and +5.5 ps hold
at FF. The new port arc keeps 4,756 ps of setup at SS, inside the APB output budget. The run
ended::

    SIGNOFF PASS l2pf: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 0 of 9 failed
    make signoff: 0 failed steps

Builds
------

Two clean clones were built side by side at eight threads from empty build folders. Their
``make signoff`` at ``8b2425c`` rebuilt release 1.7 from ``976acb5`` in each (``base: ... final.odb
and its GDS equal the release's``) and wrote byte-identical ``metal_eco.odb`` and ``final.odb``
(``94a3065d...``) and ``final.gds`` (``607ab7e2...``), but the timing step stopped on a missing SS
Liberty, which a clean build had not unpacked yet (fixed in ``e0fa853``). The clones were moved
to ``e0fa853``, whose only flow change is that dependency, and ``make signoff`` went on from the
timing step. The first build's run ended as above. The second build's sign-off was killed by the
kernel's out-of-memory killer (6.5 GB resident) beside the first build's sign-off, a full flow
build and a review's simulations, and its ``make signoff`` was run again at ``e0fa853`` on the
idle stages, and was killed again beside the first build's record run and the full flow's
sign-off, after every check that it reached had passed (crossings, frozen, gatesim 24 of 24,
mutants, LVS, power and more). A further clean clone, built on a new machine from an empty
folder at ``9826128`` (whose flow and sign-off inputs equal ``e0fa853``'s, with comments and
documents added), rebuilt release 1.7 byte for byte and wrote the same ``final.odb`` and
``final.gds``, and its ``make signoff`` ran to its end beside one other build in 2 hours 19
minutes from the empty folder, with the first build's figures in every row of the table above::

    SIGNOFF PASS l2pf: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 0 of 9 failed
    make signoff: 0 failed steps

Release 1.8 is signed off on two clean builds. CI's flow, rerun on the fixed RTL, had stopped
in scan stitching: its placement without timing repair left the chain slab at x 74.7 to 92.0 um
with 1,163 flops, all behind clock gates, so that no chain end could be timed in shift. Scan
stitching now lends such a group the nearest flop on an ungated clock from a neighbour
(``1d8dd64``), which gives chains of 1,161 to 1,164 flops there. The release layout takes its
scan chains from release 1.7 and is not touched by this change.

===========================================  ==============================================
step                                         minutes
===========================================  ==============================================
base rebuild, both side by side              153, beside CI and a full flow build
edit, metal route and splice                 2.5 (route of the six nets 106 s)
timing of the changed paths                  3
final, GDS, views and resynthesis            about 20
sign-off and own checks                      about 55, beside the other build and a full build
===========================================  ==============================================

The full flow of the fixed RTL (``make signoff SIGNOFF_LAYOUT=full`` at ``1d8dd64``, eight threads,
empty folder) was built beside them as the next revision's base. Its final stage reads +1.3 ps of
setup at SS and +6.9 ps of hold at FF on the flow's extraction (global route -61.6 ps before
repair, ECO patch -33.3 ps, swaps +1.3 ps), under the release floor of +2.0 ps at SS, and its
sign-off had not ended when this record was written.

Review
------

A reviewer given only the requirements, the interface document's APB and Resets sections, the
RTL diff and the ECO script worked the reset cases in a directed testbench of its own: 122 checks
on the fixed RTL, 92 on the resynthesised netlist and 51 on the patched routed netlist, with no
failure, 27 failures with the fix reversed and 20 on release 1.7's routed netlist. Its crossing run
on release 1.8 passed 8 of 8 items (95 crossings). It found no design fault and raised DR-41 to
DR-45: the interface text for both resets together (DR-41) and for three outcomes that it leaves
undefined (DR-42), the bench's reset gaps (DR-43), a pulse of up to about 70 ps on ``apb_ready``
after the assert edge (DR-44, now stated in the interface document), and the fix script's
unchecked reset polarity (DR-45). DR-41, DR-42, DR-43 and DR-45 stay open in release 1.8.

Open
----

- V3 and M4 change, because the old wires of three changed nets reached M4, and the router cannot
  keep part of a changed net's wire (integration notes, Late logic fixes).
- ``decide_port`` and ``commit_port`` survive as above.
- The full flow of the fixed RTL builds through routing and closes at +1.3 ps at SS, under the
  release floor, with its sign-off not yet read.
- DR-41, DR-42, DR-43 and DR-45 are open.
- DRC ran on 56 of the die's 280 windows, as in every run.
