.. ==========================================================================
.. 14_eco_stage.rst
.. ECO stage on the routed database of both levels
.. ==========================================================================

==========================================
Run 14: ECO stage on the routed database
==========================================

Both levels now pass through a stage 9_eco between detailed routing and
finish (commit 1aeb0ca). The stage reads 9_droute.odb, extracts the routed
wires with the flow's rules and scales, and times the design with the
slow and fast corners in one session. Every limit and slack check of the
stage is made at both corners, and slew, capacitance and fanout are
checked with ``scan_en`` and ``test_mode`` free of case analysis, as
sign-off checks their trees. Repairs run only where something fails.
The stage writes 9_eco.odb, which 10_finish reads, and 9_eco SPEF files,
which the top's hand-off views and the flat timing and power checks now
read.

The corners can share a session because neither level has a generated
clock, whose latency would mix the corners, and the top reads each lane
view written in a session of its own. The extraction sits in one
procedure, ``extract_routed`` in flow/common/eco.tcl, so that an extraction
with the metal fill can replace it without a change to either stage.

Stage
=====

When a check fails, the stage does the following:

1. It records every signal net's pins with their cells, masters and
   places, takes the decap cells out, and opens an incremental global
   route.
2. It runs design repair on the violating nets alone, holding all other
   nets, with 10% of each slew limit in hand. Setup repair runs where
   setup fails, keeping logic and buffers. Hold repair runs where hold
   fails, aiming at 0.03 ns of slack.
3. At the top, it gives lane pin diodes back to nets that the repairs
   split.
4. It legalizes the new and resized cells with every other cell held
   firm, and puts decap back in every gap that holds one.
5. It finds the nets whose pin records changed, destroys their wires,
   closes the incremental route and runs the detailed router.
6. It checks the router's markers, antennas and supplies.

Where nothing fails, the routed database and DEF are copied unchanged.
A make gate requires ``router 9_eco: 0 violations`` and
``antenna 9_eco: 0 nets`` before finish.

Frozen design
=============

Both levels were built from the floorplan through 9_eco to filled GDS and
hand-off views (``make lane-handoff``, then ``make top-gds top-handoff``
against the lane's hand-off views). Nothing fails at either level, so the
stage repaired nothing. The finished databases and DEFs, the filled GDS
and every hand-off view of both levels are byte for byte those of the
build of main before the stage (cc6af3b), except the top's SPEF. The
top's 9_eco SPEF differs from its 9_droute SPEF only in the order of the
antenna diodes' name map.

.. code-block:: text

   lane 9_eco
   eco 9_eco: 0 nets over their limits, 0 setup and 0 hold endpoints repaired
   eco 9_eco: 0 cells added, 0 removed, 0 resized, 0 nets rerouted
   router 9_eco: 0 violations
   antenna 9_eco: 0 nets
   top 9_eco
   eco 9_eco: 0 nets over their limits, 0 setup and 0 hold endpoints repaired
   eco 9_eco: 0 cells added, 0 removed, 0 resized, 0 nets rerouted
   router 9_eco: 0 violations
   antenna 9_eco: 0 nets

The stage reports the top's fast-corner hold as +0.085 ns, where
9_droute reported +0.079 ns. The stage reads the constraints again on
the extracted wires, so the port budgets count from the extracted mean
clock arrival. Sign-off reads +0.086 ns. The stage took 8 to 21 s at the
lane and 13 to 59 s at the top, depending on the machine's load.

The table below compares the figures that the stage read at its start
(9_eco_in) and at its end (9_eco).

.. table:: Frozen design before and after the stage

   ==============================  ============  ============  ============  ============
   Figure                          Lane before   Lane after    Top before    Top after
   ==============================  ============  ============  ============  ============
   Setup WNS, slow                 +0.606 ns     +0.606 ns     +0.423 ns     +0.423 ns
   Setup WNS, fast                 +3.413 ns     +3.413 ns     +2.265 ns     +2.265 ns
   Hold WNS, slow                  +0.196 ns     +0.196 ns     +0.298 ns     +0.298 ns
   Hold WNS, fast                  +0.032 ns     +0.032 ns     +0.085 ns     +0.085 ns
   Slew violations, slow and fast  0 and 0       0 and 0       0 and 0       0 and 0
   Worst slew slack, slow          0.10 ns       0.10 ns       0.04 ns       0.04 ns
   Capacitance violations          0 and 0       0 and 0       0 and 0       0 and 0
   Router violations               0             0             0             0
   Antenna nets                    0             0             0             0
   Cells added                     none          0             none          0
   ==============================  ============  ============  ============  ============

Repairs on tighter constraints
==============================

The frozen design does not exercise the repairs, so the stage was also
run on scratch copies of each 9_droute database against tighter copies
of the functional constraints, given through ``LANE_SDC`` and
``TOP_SDC``. The lane's copy raises setup uncertainty to 0.85 ns, hold
uncertainty to 0.09 ns and lowers the transition limit to 0.85 ns. The
top's copy sets 0.66 ns, 0.14 ns and 0.93 ns. The results were
discarded.

.. table:: Scratch runs on tighter constraints

   ==============================  ============  ============  ============  ============
   Figure                          Lane before   Lane after    Top before    Top after
   ==============================  ============  ============  ============  ============
   Setup WNS, slow                 -0.024 ns     +0.032 ns     -0.017 ns     +0.020 ns
   Setup WNS, fast                 +2.783 ns     +2.783 ns     +1.825 ns     +1.784 ns
   Hold WNS, slow                  +0.156 ns     +0.269 ns     +0.208 ns     +0.342 ns
   Hold WNS, fast                  -0.008 ns     +0.073 ns     -0.005 ns     +0.062 ns
   Failing ends, setup and hold    1 and 4       0 and 0       1 and 2       0 and 0
   Slew violations, slow           9 pins        0             3 pins        0
   Worst slew slack, slow          -0.05 ns      +0.06 ns      -0.03 ns      +0.11 ns
   Capacitance violations          0             0             0             0
   Router violations               n/r           0             n/r           0
   Antenna nets                    n/r           0             n/r           0
   Cells added, resized            n/r           146, 18       n/r           1,482, 122
   Nets rerouted                   n/r           289           n/r           2,832
   Stage time                      n/r           14 s          n/r           27 s
   ==============================  ============  ============  ============  ============

A comparison of the DEFs before and after shows that no cell moved at
the lane except one that was resized. At the top, 35 resized cells and
one port buffer (``input11365``) moved. The port buffer was moved by the
repairs themselves, before legalization, and its nets were rerouted
with the others. Beside
the rerouted nets, the router moved the wires of 32 other nets at the
lane and of about 360 at the top to make way. Hold repair pads every end
under its 0.03 ns aim, not only the failing ones, so the top's 0.09 ns
rise in hold uncertainty cost 1,482 cells for two failing ends.

Spare reconnection
==================

``reconnect_spare`` in flow/common/eco.tcl takes a placed spare into the
logic. It takes pairs of a spare pin and either a net or a load pin.
A load pin leaves its net for a new net that the spare pin drives. Each
spare pin leaves its tie net, the changed nets alone are rerouted, and
the procedure fails if any cell was added, removed, moved or resized.

It was run once in a scratch session on a copy of the lane's routed
database. The spare buffer ``spare_0_buf_4_3`` of group 0 was spliced
ahead of the load ``rebuffer1569/A`` of ``u_source_window.capture_data[110]``,
42.6 um away:

.. code-block:: text

   reconnect_spare spare_0_buf_4_3 {A u_source_window.capture_data\[110\] X rebuffer1569/A} ...

   demo: spare_0_buf_4_3 pins before: {X -} {A spare_0_tielow_0_net}
   demo: rerouted spare_0_tielow_0_net, u_source_window.capture_data\[110\], spare_0_buf_4_3_X, overflow 0, 1.278 s
   demo: spare_0_buf_4_3 pins after: {X spare_0_buf_4_3_X} {A {u_source_window.capture_data\[110\]}}
   router demo: 0 violations
   antenna demo: 0 nets

The DEF comparison showed no cell added, moved or resized. Two existing
nets changed their wires, and one new net was routed. The setup slack
through the load fell from 2.753 ns to 2.599 ns, hold rose from 0.438 ns
to 0.493 ns, and the lane's worst setup (+0.606 ns) and hold (+0.032 ns)
stayed as they were. The metal-only check was first run on the same
database with ``spare_0_inv_1_0`` moved by one site, and failed as it
must (``cells changed in a metal-only change: 1 faults``).

The spare check (``check-lane-spares``) failed on the reconnected DEF,
because it judged the inputs of every spare before it knew whether the
spare was used (``FAIL ties: spare_0_buf_4_3/A is driven by
sg13g2_sdfrbpq_1, not a tie cell``). Commit 92ffad2 checks the inputs of
unused spares alone. The check then passed on that DEF and counted one
spare in use. It still failed, with exit 1, on a DEF in which the input
of the unused ``spare_1_inv_1_0`` was moved to a logic net.

Own checks and sign-off
=======================

The project's checks all passed on the final databases:

.. table:: Project checks after the stage

   ========================  ==================================================  ======
   Target                    Result                                              State
   ========================  ==================================================  ======
   check-lane-spares         1.40%, farthest flop 131.1 um, every input tied     pass
   check-lane-decap          48,095 decap, 10,667 filler, no open gap            pass
   check-top-spares          1.40%, farthest flop 130.0 um, every input tied     pass
   check-top-decap           38,142 decap, 19,833 filler, no open gap or hole    pass
   check-lane-floorplan      outline, pins, layers, 4 chains                     pass
   check-top-floorplan       lanes, channels, pins, layers, 20 chains            pass
   ========================  ==================================================  ======

Partial sign-off runs (``--only structure,electrical,slack,routing``)
ran on both levels, each with its own output folder:

.. code-block:: text

   quinoa_lane
   PASS  structure    6 of 6 items passed, 14 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        42 of 42 items passed, 169 s
   PASS  routing      6 of 6 items passed, 1702 s
   figures: wire_length_um=1.3443e+06 period_ns=7.407 setup_slack_ns=0.69336 hold_slack_ns=0.026035

   quinoa_mbe
   PASS  structure    7 of 7 items passed, 42 s
   PASS  electrical   19 of 19 items passed, 301 s
   PASS  slack        48 of 48 items passed, 302 s
   PASS  routing      6 of 6 items passed, 1660 s
   figures: wire_length_um=3.1301e+06 period_ns=7.407 setup_slack_ns=0.51661 hold_slack_ns=0.086224

Sign-off's worst slew slack is 0.109 ns at the lane and 0.028 ns at the
top (``rebuffer10044/A``, 0.972 ns), against the stage's 0.10 ns and
0.04 ns.

Not checked
===========

- DRC, LVS and the remaining sign-off checks were not run on this build.
  Its finished databases and GDS equal those of the build of main before
  the stage.
- The repairs ran only against tighter constraints on scratch copies.
  No sign-off ran on their results.
- The extraction ignores the metal fill, as before.
- A spare's tie cell whose every load has been reconnected stays in
  place, driving nothing.
- The procedure and the stage leave antenna cures to the router. A
  router cure that adds a cell fails a spare reconnection as not
  metal-only.
