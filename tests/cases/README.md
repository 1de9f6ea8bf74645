# Bench cases

Each folder holds one run of the top-level bench (`+test=NAME`). The files are
written by `python3 model/agg_model.py`, which also prints a summary of every
run. Write one run again with `python3 model/agg_model.py --run NAME`. The
first line of each file names the command that wrote it.

The bench holds twelve runs, so the directed cases below are run as an extra
bench of the same testbench, listed in both sign-off configurations.

| Run                  | What it checks                                                      |
|----------------------|---------------------------------------------------------------------|
| `resync`             | a header index error in SYNC, the next sync word 1 or 2 words later |
| `resync_next_word`   | the same, with the next sync word right after the bad header        |
| `read_marks`         | idle skip above the high mark, a slot popped below the low mark     |
| `false_sync_tail`    | slot 63's last payload word reads as the sync word in every superframe; the lane must lock on the real one that follows |
| `false_sync_header`  | a false sync word in slot 63 followed by a word with header index 0, so that its check runs over the real sync word |
| `false_sync_places`  | the sync pattern inside the real slot 0, then as slot 63's trailer  |
| `false_sync_checkers` | with an 8-word slot 0: a false candidate's check and the real one's still running at the sync pattern inside the real slot 0, which is ignored; then two false candidates, the first failing at a bad CRC, which frees a checker for the real sync word |
| `core_reset_request` | `core_rst_n` 15 to 39 core cycles after a write request and before its `cfg_ack`, for 40, 50 and 60 ns: no `cfg_ack` during the reset, and the write served after it |
| `trailer_lock_loss`  | lock falls at a trailer with lines left open: an abort entry for a normal slot, nothing for a reserved one |

The `false_sync` runs raise lock just after a sync word, then set sync enable,
and read `LANE_STATUS` two superframes later; each runs for seven superframes
after lock. Their line words are placed with `place_line_words` in
`model/line_format.py`. A placed trailer takes its CRC and flags from the line
word and sets the ignored bits `[31:18]` as the line word needs.

| File          | Line format (hex)                                          |
|---------------|------------------------------------------------------------|
| `laneN.hex`   | 9 digits: `[33]` segment end, `[32]` lock, `[31:0]` word   |
| `expected.hex`| 32 digits: one elastic-buffer entry the model expects      |
| `script.hex`  | 32 digits: opcode `[127:120]`, then arguments a, b, c, d   |

A PHY presents one word of its lane file per rx cycle and stops after a word
marked as a segment end, until the script starts the next segment.

An expected entry has `[31:0]` and `[63:32]` data, `[65:64]` keep, `[69:66]`
line flags in ISP order, `[70]` error, `[71]` slot end, `[73:72]` kind,
`[78:74]` context, `[81:80]` lane, `[89:82]` stream ID, `[91:90]` class and
`[127]` set. The class says what the bench accepts when the entry is missing:
nothing (0), a drop at a full elastic buffer (1) or staging FIFO (2), or a
loss to a reset (3).

The opcodes are listed in `model/scenario.py`.
