# Bench cases

Each folder holds one run of the top-level bench (`+test=NAME`). The files are
written by `python3 model/agg_model.py`, which also prints a summary of every
run. Write one run again with `python3 model/agg_model.py --run NAME`. The
first line of each file names the command that wrote it.

The bench holds twelve runs, so `resync` and `read_marks` are run as an extra
bench of the same testbench, listed in both sign-off configurations.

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
