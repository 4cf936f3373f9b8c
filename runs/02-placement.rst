Placement at 900 MHz
====================

The full design was taken through synthesis, floorplan, power grid, scan replacement and
timing-driven global placement with repair (``make place``), and timed at the SS corner with
the ``func`` constraints, 5% derates, the 10% macro derate, 35 ps of setup uncertainty and ideal
clocks, on the placement wire estimate.

First placement
---------------

The first placement of the complete RTL (commit ``4ee0d8a``, 48 queue entries) ended far from
the clock. Repair left these worst endpoints by unit::

    unit                         wns_ps     tns_ps  failing  endpoint
    u_event_counters             -479.3   -43999.8      229  u_event_counters.counts[126]$_SDFF_PN0_/D
    u_usefulness_sampler         -448.6   -11415.9      136  u_usefulness_sampler.update_pending$_SDFF_PN0_/D
    u_candidate_gen              -347.5  -432234.7     1459  u_candidate_gen.context_map[169]$_DFF_P_/D
    top                          -342.5    -8499.1      108  pair_prediction[1]$_DFFE_PP_/D
    u_pattern_unit               -198.8    -6584.2       65  u_pattern_unit.u_pattern_bank1.macro/addr_in[7]
    u_region_trainer             -117.5    -4621.2       59  u_region_trainer.queue_index[0][0]$_DFFE_PP_/D

The paths showed four causes, none of which repair can reach:

* The event counters added increments that arrive about 1 ns into the cycle (the candidate
  generator's mask counts) through a 32-bit adder, which synthesis had built as a chain of OR5
  gates. The increments are now registered ahead of the adders, so the counters lag the events
  by one cycle, and the interface document says so.
* The sampler's feedback update read the pattern entry's valid bit from the feedback index,
  which itself comes late from a bitmap macro through the trigger search and the hash. The
  check now runs in the next cycle from a registered index, and excludes an allocation of the
  same entry in the cycle before, so the rule (valid at the start of ``c + 2``) is unchanged.
* The trainer's search for the next accessed line was synthesized as a 20-deep AND chain. It now
  finds the next pair one pair ahead with a log-depth search.
* The candidate generator formed and accepted four masks a cycle in series after the bank
  outputs. Everything that does not depend on the word is now computed from registers, each
  word is evaluated for every combination of earlier acceptances, and merges into the mark buffer
  are applied early in the next cycle. The pattern unit's bank address path improved with it,
  since the age order of the chains no longer feeds the candidate generator's context selection
  in series.

Every change kept the behaviour at the ports, and all twelve bench runs still match the model.

Placement after the RTL changes
-------------------------------

With the changes (commit ``31877c7`` and the flow of that commit, 32 queue entries) the placed
design is within a few picoseconds of the clock::

    unit                         wns_ps     tns_ps  failing  endpoint
    u_candidate_gen                -4.1      -11.3        6  u_candidate_gen.g_staged[3].l2_held[4]$_DFF_P_/D
    u_event_counters               -3.6       -3.6        1  u_event_counters.g_counter[14].increment[2]$_SDFF_PN0_/D
    u_pattern_unit                 -1.1       -1.9        2  u_pattern_unit.u_pattern_bank3.macro/addr_in[4]
    u_region_table                  0.6        0.0        0  u_region_table.u_prefetch_map1.macro/wdata_in[18]
    u_issue_queue                   5.2        0.0        0  u_issue_queue.entry_valid[22]$_SDFFE_PN0P_/D
    ports                         145.5        0.0        0  pf_level

=======================  ==========  ==========
figure                   first       after
=======================  ==========  ==========
WNS (ps)                 -479.3      -4.1
TNS (ps)                 -510,477    -16.9
failing endpoints        2,620       8
SLVT share of cells      6.0%        4.8%
=======================  ==========  ==========

The die is 198.45 by 132.30 um with a core of 194.13 by 127.98 um at 52.0% utilization of cells
and macros after scan replacement, and 55% after placement, with buffers, resized cells and taps.
The grid takes 15.6% of the M6 tracks and 20.3% of the M7 tracks. The flow's own estimate of the
static drop (``make ir-drop``, inputs toggling at 0.2 and the specification's macro powers) is
2.07% on VDD and 1.82% on VSS. It is not the sign-off figure. ``signoff run --early`` on the placed database passes its tap, constraint, exception
and SDC checks.

The fix of design review DR-18 (commit ``b865f4d``) changed only the APB registers, but the
netlist and so the placement differ. From a clean clone that commit places at -26.8 ps WNS and
-145.9 ps TNS with 5.6% SLVT, still within the target of -55 ps::

    unit                         wns_ps     tns_ps  failing  endpoint
    u_event_counters              -26.8      -72.4        4  u_event_counters.g_counter[14].increment[1]$_SDFF_PN0_/D
    u_candidate_gen               -22.8      -67.5        9  u_candidate_gen.g_staged[3].l2_held[5]$_DFF_P_/D
    u_issue_queue                  -4.0       -4.0        1  u_issue_queue.u_stage_gate.icg/ENA
    top                            -2.0       -2.0        1  pair_prediction[0]$_DFFE_PP_/D

The variation between the two runs is in the same two paths: the candidate generator's staged
marks, and the mask counts that it sends to the event counters. Both start late in the cycle at
the bank outputs. The counts can be registered inside the candidate generator if the clock tree
does not leave enough room.

The remaining misses are a few tens of picoseconds at most and lie in those two paths. They are
left to repair after the clock tree, where the timing changes anyway. Clock tree, routing, hold, the fast corner, IR drop and the layer
check of the GDS were not run.
