RTL mends after freeze, and the partition laid out again
=========================================================

Four faults were reported against the frozen RTL. Each breaks a rule of
the requirements, the specification or the interface, so the RTL of both
levels changed after freeze (commits 0afaf94, 94414e0 and d5595cf), and
both levels have to be laid out and signed off again. This record gives the
reason for each change, the tests that show it, and how far the new layout
got: the partition was laid out twice, the top not yet.

Reasons for the RTL changes
---------------------------

Sync hunt
   A payload word may go on the line as the sync pattern, and in a still
   scene it does so at the same place in every superframe. The lane formed
   a bad header index from the registered word, one cycle late, so the word
   after a false sync word's "header" was never compared; when the real sync
   word came right there, the lane missed it in every superframe. A false
   candidate whose next word happened to read as index 0 swallowed the real
   sync word as payload and failed only at its trailer. In both cases
   LANE_STATUS read 0x1 and nothing was delivered six superframes after
   lock, against the requirement that streams flow within two superframes.
   The same one-word delay followed a bad header index in SYNC.

   The mend judges candidates on the incoming word. The first candidate
   is followed by the frame counters, keystream and slot CRC that SYNC
   uses, which are otherwise idle in CHECK, and a second checker with its
   own keystream, length and CRC takes over from it when it fails. Every
   word is compared with the sync word while either is free, and the word
   after a bad header in SYNC is compared too. A passing candidate enters
   SYNC at slot 1, and slot 1's entry is read in its trailer's cycle. The
   slot CRC now runs on the incoming word rather than a stage later, and
   the packer takes the registered verdict with the word as before.
   The specification (Sync hunt and lock) now says when CHECK returns to
   HUNT and what becomes of a sync word seen during CHECK: it gets its own
   check unless two others are still running, so a sync word is missed only
   behind two false candidates that both read as index 0.

Trailer with lock low
   The packer let a trailer complete its slot in the cycle of a loss, so a
   trailer sampled with lock low wrote the slot's last word with line flags
   and a CRC verdict from whatever the PHY drove while unlocked, and no
   abort entry. The front end now tells the packer when a loss is a lock
   loss, such a trailer is discarded, and the slot ends in an abort entry (a
   reserved slot without a marker). A trailer in the cycle where a cleared
   sync enable is seen was sampled with lock high and still completes.

Register port during core_rst_n
   The cfg side raised ``cfg_ack`` from its copy of the core side's
   acknowledge and had no view of ``core_rst_n``, so an acknowledge on its
   way when the reset fell raised ``cfg_ack`` during the reset, for a write
   that the reset then undid and that was never served again. A copy of
   ``core_rst_n`` on ``cfg_clk`` that asserts at once
   (``u_clocking.u_core_reset_register_sync``) now blocks the acknowledge,
   and the request stays up and is served after the reset. The interface's
   minimum core reset of 40 ns is longer than the two ``cfg_clk`` cycles in
   which the stale acknowledge falls, so it is gone before the copy is
   released.

Lane register crossings
   The held fields of the lane's register handshake were cleared by one
   side's own reset while the other side still used them. The core side's
   ``addr``, ``write`` and ``wdata`` now have no reset and change only while
   the bus request is high. A core reset lasts at least 40 ns, and the rx
   side's copy of the request falls within two lane cycles (at most 10 ns in
   LS) of the reset, so the fields stand while the rx side drives the
   schedule SRAM from them. The rx side's ``result`` has no reset and is
   loaded only when it answers, which needs a new request, so it stands
   whether the core side sees the acknowledge or the rx reset first; the
   read then returns the answer or completes as missed, never mixed bits.
   The two crossing reasons in the partition's sign-off configuration say
   this. Zero-delay simulation cannot show either window, so no test fails
   before this change, and it rests on the reasoning above.

The first version of the mend (0afaf94, 94414e0) used two checkers of
their own beside the frame counters. Its partition synthesized to 23,162
cells, and the floorplan, which sized the outline for 54% utilization, grew
to 91.314 x 91.53 um (8,358 um2). That layout met timing in every mode and
corner, but its sign-off failed the goal of at most 7,890 um2 that the
outline at freeze sets (below). Folding the first checker into the frame
counters (d5595cf) brings the partition to 22,705 cells, against 22,320
before the mends and the specification's 23,000, and the floorplan now
keeps the outline of freeze, 88.776 x 88.83 um, at 55.8% utilization.

Tests
-----

Seven directed cases joined the extra bench of both levels, written by the
reference model, whose sync hunt and lock-loss rules follow the
specification as it now reads. On the RTL before the mends (ca175d9) each of
the first six fails; all pass on the mended RTL.

=================== ============================================================================= =============================================
Case                What it holds                                                                 Failure before the mends
=================== ============================================================================= =============================================
false_sync_tail     slot 63's last payload word reads as sync                                     LANE_STATUS 0x1, nothing delivered
false_sync_header   a false candidate with index 0 over the real sync word                        LANE_STATUS 0x1, nothing delivered
false_sync_places   the pattern inside the real slot 0, and slot 63's trailer as the pattern      LANE_STATUS 0x1 (second variant)
resync_next_word    a bad index in SYNC followed by a sync word                                   20 entries missing
core_reset_request  core_rst_n 15 to 39 core cycles into a HUB_CTRL write, 40 to 60 ns            cfg_ack during the reset, HUB_CTRL 0
trailer_lock_loss   lock falls at trailers of normal and reserved slots                           slot completed with the unlocked word's flags
false_sync_checkers a third pattern while two checks run, and a bad-CRC trailer freeing its check added for two surviving mutants
=================== ============================================================================= =============================================

The existing case lock_loss now expects an abort entry where lock falls at
a trailer (16 to 20 aborts), and fails before the mends. Every other case is
written unchanged.

Two mutants in the first version's checkers survived its first mutant run:
the second checker's ``check_left`` held at 0, and the trailer's
CRC-mismatch term in ``check_fail`` inverted. false_sync_checkers fails
with each put into a copy of that RTL and passes without. On the RTL of
d5595cf (``signoff run --only lock,design,bench,coverage,mutants`` at the
partition) the bars are met, and three mutants survive:

- 7 and 9, the rx access acknowledge held during an rx hold and the lane
  clock mux's ``enable1_on_n``, listed with their reasons since the fourth
  pass (runs/newmarket_agg_signoff_4.rst).
- 108, ``state == CHECK`` stuck at 1 in ``active``, which lets the frame
  counters run in IDLE and HUNT. Read from the RTL (not proved): nothing
  they drive there reaches an output. The packer writes only for an open
  slot, which needs SYNC, the idle entry and the SYNC-side losses test the
  state themselves, and a candidate restarts the counters. The proof was
  undecided within the tool's minute, so it stands as a survivor.

Not covered by any case: a real sync word lost behind two false candidates
that both read as index 0 (the rule allows it), a cleared sync enable
landing on a trailer (only the model holds this rule, since the bench cannot
time a register write to one word), and the register crossing windows
above.

First layout, at 94414e0
------------------------

``make signoff`` in a clean clone whose build folder was empty at its
start, 22:08 UTC, at commit 94414e0. Later commits changed only the model,
the bench, the cases and the extra-bench lists, and the clone moved to them
before the partition's sign-off read them (bf79844).

- The partition's flow and views took 6,302 s (1 h 45 min, against 46 min
  in the tenth pass). Detailed routing took 41 min 38 s, 9,644 / 1,372 /
  1,012 / 26 / 5 / 5 / 0 violations by pass. Continuous integration and
  the test work shared the machine from 23:42; thread counts are pinned, so
  that changed times only.
- Final timing, every mode: setup +37.4 ps at SS in HS and shift, hold
  +2.0 ps at FF.
- Sign-off of the partition, 1,921 s:

.. code-block:: text

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 8358 (at most 7890)
   FAIL  record       10 of 17 items passed
   SIGNOFF FAIL agg_lane (not signed off): 26 passed; failed: goals, record

Every other check passed, among them slack, electrical, IR, DRC, LVS,
crossings (with the two new reasons), equivalence, gate-level simulation
and the mutants. The record item compares with the row that an earlier
sign-off recorded, so every figure that the new RTL moves (cells, area,
wire length, endpoints) fails it until a signed-off run is recorded again.

The top's stages began at 23:59 with a floorplan built around the larger
partition, so they were stopped at 00:38, during the repair rounds after
global route, and none of their figures is used.

Second layout, at d5595cf
-------------------------

The partition alone (``make views-agg_lane``, then ``make
signoff-agg_lane``) in a clean clone whose build folder was empty at its
start, 00:41 UTC, at commit d5595cf. The top was not run.

- Synthesis 22,705 cells; floorplan at the outline of freeze, 55.8%
  utilization, and the floorplan check passes (54% +/- 2).
- Flow and views 1 h 41 min (00:41 to 02:22): clock tree 1,033 s, route
  stage 3,021 s with detailed routing 33 min 50 s, 9,824 / 1,278 / 1,011 /
  29 / 2 / 2 / 0 violations by pass; global route 182,272 um with its gate
  at +48.9 ps setup and +10 ps hold.
- Final timing, every mode: setup +67.4 ps at SS in HS and shift
  (+445.1 ps in LS), hold +6.6 ps at FF; 21,724 cells in the final count,
  no SLVT.

Sign-off of the partition, 02:22 to 03:01 (2,359 s):

.. code-block:: text

   FAIL  record       13 of 17 items passed
           fail cell_area_um2: 3591.3, recorded as 3482.7 (within 69.7)
           fail excepted_endpoints: 41457, recorded as 40137 (within 0.02)
           fail setup_slack_ns: 0.067412, recorded as 0.027289 (within 0.02)
           fail synth_cells: 22705, recorded as 20947 (within 419)
   SIGNOFF FAIL agg_lane (not signed off): 27 passed; failed: record

Every other check passed, the goal among them (die 7,886 um2): slack,
electrical, IR (VDD 0.59%), power 23.93 mW, DRC, LVS, crossings,
equivalence, gate-level simulation, coverage (100% of lines and branches)
and mutants (28 of 30, 19 of 20; survivors 7, 9 and 108, above). The record
item fails only because the RTL change moved the recorded figures. A second
sign-off of the same layout and commit with ``--record``, which renews
them, ran 02:36 to 03:18:

.. code-block:: text

   SIGNOFF PASS agg_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures replace the partition's rows of runs/signoff.csv.

Not done
--------

The top has not been laid out on the mended RTL, so its sign-off, the own
checks of the final layouts and the hand-off views are still those of the
tenth pass, on the RTL before the mends.
