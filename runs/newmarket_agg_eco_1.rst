Top level, post-route repair trial on the first full pass
=========================================================

The first full sign-off run of the top (run newmarket_agg_signoff_1,
commit e79ecce) missed setup by 48.1 ps, hold by up to 32.4 ps and the
transition limit on 16 pins. This record follows a post-route ECO on that
run's routed database (``6_1_fill.odb``, copied out of the release clone),
in rounds of one corner and one mode each, with the script that became
``flow/newmarket_agg/repair_rounds.tcl``. Figures are the flow's own
timing: extracted wires (OpenRCX, the platform's rules) for routed nets and
the placement estimate for nets that a round left open.

Repair rounds
-------------

========================= ================================================ ===================================
Round                     Before                                           Change
========================= ================================================ ===================================
1 HS, slow: slew, setup,  setup -48.1 ps (43 endpoints, TNS -853.7 ps),    89 new cells, 5 resized; 186 nets
hold                      hold -22.5 ps (57), 16 slew pins                 opened
2 HS, fast: hold          hold -16.7 ps (74 endpoints)                     97 delay cells; 188 nets opened
3 shift, fast: hold       hold -32.3 ps (69 endpoints)                     103 delay cells (up to four deep)
4 HS, slow: slew, setup,  setup +1.9 ps, hold +2.8 ps, 7 slew pins         41 new cells, most on the
hold                                                                       isp_ready branches
========================= ================================================ ===================================

Three faults of the first version of the rounds were found on the way:

- At the fast corner, ``repair_timing -hold`` sees no slow-corner setup.
  It put two HB4xp67 cells on ``isp_ready``, one at the port, which cost
  about 240 ps at the slow corner: round 4 then began at setup -130.4 ps
  (98 endpoints, TNS -8.68 ns). The fast rounds now put HB1xp67 cells in
  front of the failing endpoints only, where the slow round's setup slack,
  less 50 ps for each cell, keeps 20 ps.
- The registers behind ``isp_ready`` (``u_counters.update_*``,
  ``u_stage.isp_*``) miss hold at the fast corner by up to 16.4 ps with 8 to
  56 ps of slow-corner setup slack: the ISP port budget leaves little room
  between the two. Round 4 puts delay cells on the branch of each one's
  shortest path that keeps 60 ps of slow-corner setup slack: 41 cells at
  the 36 endpoints that the fast round left; at 23 of them a further cell
  found no such pin, and those misses stay.
- openroad stopped on an assertion in ``Properties::getProperty`` when the
  script read a path object after ``repair_timing`` had changed the
  netlist, and ``insert_buffer`` stopped with SIGFPE in
  ``Opendp::pointOffMacro`` when no repair had set up the legalizer. The
  script reads endpoints from the timer's report text, and runs
  ``detailed_placement`` once before it repairs.

Incremental detailed routing
----------------------------

The last round left 572 nets without wires, each with a guide from the
incremental global route. Detailed routing of them did not converge:

- 12 threads, the routed nets' guides kept: the first pass reported 0
  violations at 10%, 323,225 at 20% (6 min 33 s, 16.6 GB) and 539,195 at
  30%. Track assignment took every net's guide (256,000 wires). Stopped.
- The same with the guides of the 29,245 routed nets cleared: track
  assignment took the open nets alone (3,562 wires), but the first pass
  again reported 323,270 violations at 20% and 539,247 at 30% and 40%.
  Stopped.
- The unchanged routed database, with one two-pin net opened and the other
  guides cleared: detailed routing stopped after 7 minutes with DRT-1231
  (``u_counters.g_lane[2].g_stream[6].words_count[20]$_DFF_P_/D`` has no
  access point), on a net that had not been touched.
- An earlier single-round trial on 4 threads stayed below 20% of its first
  pass for 15 minutes and was stopped.

The cause was not found. The violation counts stand at 0 for the first
tenth and jump in the second, on the routed nets rather than the open
ones, so the router takes the existing wires for violations; the DRT-1231
on an untouched net points the same way.

Repair rounds before detailed routing
-------------------------------------

The same rounds, moved ahead of detailed routing (commit 29f1470, then up
to ten delay cells deep and with output ports in commit 028f11f), ran on a
copy of the global-routed database of the second pass (flow of commit
48bd969, with the 10.8 um mesh), on global-route parasitics, with margins of
25 ps for setup and 15 ps for hold. That pass was still in detailed routing
with the flow before the rounds, so these figures are estimates of a layout
that no flow has routed:

========================= ================================================ ================================================ ==============
Round                     Before                                           After                                            Cells
========================= ================================================ ================================================ ==============
1 HS, slow: slew, setup,  setup -61.6 ps (21 endpoints), hold -25.4 ps     setup +0.2 ps, hold +15.1 ps, 4 slew pins        66 new, 11
hold                      (9), 58 slew pins                                                                                 resized
2 HS, fast: hold          hold -35.0 ps (281 endpoints)                    hold -9.8 ps (20 endpoints)                      1,973
3 shift, fast: hold       hold -111.0 ps (82 endpoints)                    hold -45.5 ps (66 endpoints)                     214
4 HS, slow: slew, setup,  setup +3.0 ps, hold +15.1 ps, 6 slew pins        setup +3.0 ps, hold +15.1 ps, 4 slew pins        21
hold
========================= ================================================ ================================================ ==============

Round 1 did not reach its setup margin: repair_timing stopped at +0.2 ps.
The 20 fast-corner misses after round 2 are the registers behind
``isp_ready``. The shift misses left after round 3 were the register port's
``u_request_sync.stages[0]`` (-46.5 ps) and ``access_wdata`` (down to
-36.9 ps), whose slow-corner setup slack in HS ran out after five cells:
their data inputs are not used in shift. Commit c3b8874 drops hold into the
data inputs of scan flops and synchronizer first stages in shift, with a
proof (``make check-shift-cuts``), so the rounds no longer buffer them. In
openroad the first stages' pattern of that commit matched nothing (escaped
brackets after a leading ``*``), which commit 7304621 mended. Round 3 again,
on round 2's output with the constraints of 7304621: hold -8.2 ps at the
fast corner in shift (14 endpoints) became +15.0 ps with 39 delay cells.
Round 4 has not run since.

A trial for the flat-only shift misses from ``scan_in`` into the
partitions' chain heads (-43.1 ps at the fast corner) put six HB1xp67 in
front of each of the 16 partition scan inputs in round 3. On global-route
parasitics 12 of those cells then saw input transitions of 0.33 to
1.47 ns (limit 0.32), so the change was not adopted; those misses stay
open.

What followed
-------------

The repairs that the misses call for moved ahead of detailed routing
(commit recorded in the runs table): the route stage now runs the same
rounds on the global-routed database with global-route parasitics and
margins of 25 ps for setup and 15 ps for hold, then routes in detail as
before. No layout routed that way exists yet, so the pending rows
``newmarket_agg:slack`` and ``:electrical`` keep the first pass's figures.
