#!/usr/bin/env python3
# Newmarket-AGG bench cases

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from line_format import self_test, SYNC_WORD, SLOTS, KEYSTREAM  # noqa: E402
from lane_model import sched_fields, run_lane, KIND_PAYLOAD, SYNC  # noqa: E402
from scenario import (  # noqa: E402
    Scenario, LineFlags, entry_value, standard_schedule, sparse_schedule,
    read_contexts, lane_sched, lane_ctrl, lane_status, lane_clear, lane_drops,
    stream_map, lane_words, isp_words, stage_drops, out_sched,
    HUB_ID, HUB_CTRL, HUB_STATUS, SCHED_SWAP, HUB_ID_VALUE, LANE_CTRL_RESET,
    LANE_CTRL_MASK, READY_LOW, READY_HIGH, READY_RANDOM, READY_TOGGLE,
    RESET_CFG, EXACT, EB_DROP, STAGE_DROP, HS_PS, LS_PS)

ROOT = Path(__file__).resolve().parent.parent
ALL_LANES = 0xF


def header_offset(table, slot):
    """Words from the sync word to the header of a slot."""
    return 1 + sum(sched_fields(table[s])[0] + 2 for s in range(slot))


def plain_table(rng, contexts, length=7, spare=True):
    return [entry_value(length, rng.choice(contexts),
                        spare=rng.getrandbits(6) if spare else 0)
            for _ in range(64)]


def traffic(scenario, lanes, frames, close_last=True, lead_in=True,
            lead_out=True):
    for lane in lanes:
        stim = scenario.lanes[lane]
        if lead_in:
            stim.lead_in()
        for number in range(frames):
            stim.superframe(close=close_last and number == frames - 1)
        if lead_out:
            stim.lead_out()


def finish(scenario, throughput=False):
    scenario.phase("drain")
    scenario.op("ready", READY_HIGH)
    scenario.op("drain", 300)
    scenario.phase("counters")
    scenario.op("counters", ALL_LANES)
    if throughput:
        scenario.op("throughput")


# Full four-lane load, every slot enabled
def workload(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    tables = {}
    for lane in range(4):
        used = rng.sample(range(contexts - 1), 4)
        if lane == 3:
            used.append(contexts - 1)
        tables[lane] = plain_table(rng, used)
    sc.setup(standard_schedule(rng), tables)
    sc.phase("traffic")
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 5)
    sc.op("wait_word", 0, sc.lanes[0].frames[2]["sync"])
    for lane in range(4):
        sc.read(lane_status(lane), 0x3, 0xF)
    if mode == "hs":
        sc.op("freeze", 300)
    sc.op("wait_hold", ALL_LANES)
    for lane in range(4):
        sc.read(lane_status(lane), 0x0, 0x3)
    finish(sc, throughput=True)
    return sc


def bypass_table(rng, contexts, lane):
    normal_a, normal_b, shared = rng.sample(range(contexts), 3)
    table = [entry_value(1, normal_a, enable=0) for _ in range(64)]
    for slot, length, context in ((2, 2, normal_a), (12, 3, normal_b),
                                  (30, 1, normal_a), (58, 4, normal_b)):
        table[slot] = entry_value(length, context)
    for slot, length in ((5, 1), (6, 2), (7, 3), (20, 4), (33, 5), (50, 1)):
        table[slot] = entry_value(length, normal_b, reserved=1)
    # A reserved slot between two slots of the same context
    table[44] = entry_value(1, shared)
    table[45] = entry_value(1, shared, reserved=1)
    table[46] = entry_value(1, shared)
    return table, shared


# Reserved slots on one lane at a time, sparse strobes for a clean latency
def bypass(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=2, lines_per_frame=2)
    tables = {}
    shared = {}
    for lane in range(4):
        tables[lane], shared[lane] = bypass_table(rng, contexts, lane)
    sc.setup(sparse_schedule(rng), tables)
    for lane in range(4):
        sc.lanes[lane].flags[shared[lane]] = LineFlags(rng, 2, 2, min_slots=2)
    sc.op("latency", 1)
    for lane in range(4):
        sc.phase("lane %d" % lane)
        sc.op("start", 1 << lane)
        traffic(sc, [lane], 5)
        sc.op("wait_hold", 1 << lane)
        sc.op("drain", 200)
    sc.op("latency", 0)
    finish(sc)
    return sc


# Reserved slots on all lanes at once, above the port's capacity for a while
def bypass_contention(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=2)
    tables = {}
    shared = {}
    for lane in range(4):
        used = rng.sample(range(contexts), 4)
        table = []
        for slot in range(64):
            if 1 <= slot <= 24:
                table.append(entry_value(7, used[0], reserved=1))
            elif slot <= 40:
                table.append(entry_value(7, rng.choice(used[:3])))
            else:
                table.append(entry_value(3, rng.choice(used[:3])))
        table[50] = entry_value(1, used[1], reserved=1)
        table[55] = entry_value(2, used[2], reserved=1)
        table[44] = entry_value(1, used[3])
        table[45] = entry_value(1, used[3], reserved=1)
        table[46] = entry_value(1, used[3])
        shared[lane] = used[3]
        tables[lane] = table
    sc.setup(standard_schedule(rng), tables)
    for lane in range(4):
        sc.lanes[lane].flags[shared[lane]] = LineFlags(rng, 2, 2, min_slots=2)
    sc.phase("contention")
    sc.op("safety_run", 0)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 5)
    sc.op("wait_hold", ALL_LANES)
    sc.op("safety_run", 400)
    finish(sc)
    return sc


# CRC and sync errors in 1-word and 255-word slots, odd and unended lines
def errors(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3, unterminated=0.25)
    tables = {}
    for lane in range(4):
        used = rng.sample(range(contexts - 1), 3) + [contexts - 1]
        table = [entry_value(rng.randint(2, 7), rng.choice(used))
                 for _ in range(64)]
        for slot in (1, 2, 10, 11, 30, 41):
            table[slot] = entry_value(1, rng.choice(used))
        table[20] = entry_value(0, rng.choice(used))
        for slot in (3, 40):
            table[slot] = entry_value(255, rng.choice(used))
        table[50] = entry_value(3, contexts)
        table[51] = entry_value(4, used[0], enable=0)
        tables[lane] = table
    sc.setup(standard_schedule(rng), tables)
    sc.phase("errors")
    sc.op("start", ALL_LANES)
    for lane in range(4):
        stim = sc.lanes[lane]
        normal = [s for s in range(4, 64) if s not in (20, 30, 40, 41, 50, 51)]
        stim.lead_in()
        stim.superframe()
        stim.superframe(errors={1: "crc", 3: "crc", rng.choice(normal): "crc"},
                        close=True)
        stim.superframe(errors={30: "index"}, close=True)
        stim.superframe()
        stim.superframe(errors={0: "crc", 40: "crc"})
        stim.superframe(close=True)
        stim.superframe(sync_word=rng.getrandbits(31) << 1)
        stim.superframe(close=True)
        stim.superframe(errors={40: "index"}, close=True)
        stim.superframe(errors={0: "crc"})
        stim.superframe()
        stim.superframe(errors={11: "crc", 41: "crc", 20: "crc"})
        stim.superframe(close=True)
        stim.lead_out()
    sc.op("wait_hold", ALL_LANES)
    finish(sc)
    return sc


# Lanes at +-300 ppm against the core
def drift(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    sc.spread_phases = True
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    tables = {lane: plain_table(rng, rng.sample(range(contexts), 4))
              for lane in range(4)}
    sc.boot()
    sc.op("lane_clock", 0x3, HS_PS, 300)
    sc.op("lane_clock", 0xC, HS_PS, -300)
    sc.setup(standard_schedule(rng), tables, boot=False)
    sc.phase("drift")
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 9)
    sc.op("wait_hold", ALL_LANES)
    finish(sc, throughput=False)
    return sc


# ISP stalls, staging overflow and elastic-buffer overflow
def isp_stall(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    tables = {}
    for lane in range(4):
        # Lanes 0 and 1 use every context, and lanes 2 and 3 seven of them,
        # which keeps the counter reads short. The first half of the
        # superframe cycles through one group and the second half through
        # the other, so an overflow can be placed on one group. Reserved
        # slots have a context of their own.
        normal = list(range(contexts))
        reserved = normal.pop(rng.randrange(contexts))
        rng.shuffle(normal)
        if lane >= 2:
            normal = normal[:6]
        groups = (normal[:len(normal) // 2], normal[len(normal) // 2:])
        table = []
        for slot in range(64):
            if slot % 8 == 4:
                table.append(entry_value(7, reserved, reserved=1))
            else:
                group = groups[slot // 32]
                table.append(entry_value(7, group[len(table) % len(group)],
                                         spare=rng.getrandbits(6)))
        tables[lane] = table
    sc.setup(standard_schedule(rng), tables)

    sc.phase("random")
    sc.op("ready", READY_RANDOM, 230)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 4)
    sc.op("wait_hold", ALL_LANES)
    sc.op("drain", 200)

    sc.phase("toggle")
    sc.op("ready", READY_TOGGLE)
    sc.op("start", 0x3)
    traffic(sc, range(2), 4)
    sc.op("wait_hold", 0x3)
    sc.op("drain", 200)

    sc.phase("stall")
    sc.op("ready", READY_HIGH)
    for stim in sc.lanes:
        stim.set_class(STAGE_DROP)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 5)
    sc.op("wait_word", 0, sc.lanes[0].frames[-4]["sync"])
    sc.op("ready", READY_LOW)
    sc.op("bypass_window", 1)
    sc.op("wait_ns", 2500)
    sc.op("bypass_window", 0)
    sc.op("ready", READY_HIGH)
    sc.op("burst", 256)
    sc.op("wait_hold", ALL_LANES)
    sc.op("drain", 300)

    # Elastic-buffer overflow in the second half of a superframe, then in
    # the first half, so every context drops while others go on
    sc.phase("eb tail")
    for stim in sc.lanes:
        stim.set_class(EB_DROP)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 3)
    sc.op("wait_word", 0, sc.lanes[0].frames[-1]["headers"][4])
    sc.write(HUB_CTRL, 0)
    sc.op("wait_hold", ALL_LANES)
    sc.write(HUB_CTRL, 1)
    sc.op("drain", 400)

    sc.phase("eb head")
    sc.write(HUB_CTRL, 0)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 2)
    sc.op("wait_word", 0, sc.lanes[0].frames[-1]["headers"][36])
    sc.write(HUB_CTRL, 1)
    sc.op("wait_hold", ALL_LANES)
    sc.op("drain", 400)

    sc.phase("eb after")
    for stim in sc.lanes:
        stim.set_class(EXACT)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 1)
    sc.op("wait_hold", ALL_LANES)
    finish(sc)
    return sc


LOSS_OFFSETS = ("first", "second", "middle", "last", "trailer")


# Lock loss in mid-slot at several offsets
def lock_loss(name, mode, seed, contexts, reserved_loss=True):
    sc = Scenario(name, seed, contexts, mode)
    sc.spread_phases = True
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    tables = {}
    for lane in range(4):
        used = rng.sample(range(contexts), 5)
        table = [entry_value(rng.randint(2, 7), rng.choice(used))
                 for _ in range(64)]
        for slot in rng.sample(range(5, 45), 2):
            table[slot] = entry_value(rng.randint(3, 6), used[0], reserved=1)
        tables[lane] = table
    sc.setup(standard_schedule(rng), tables)
    sc.phase("lock loss")
    sc.op("start", ALL_LANES)
    for lane in range(4):
        stim = sc.lanes[lane]
        table = tables[lane]
        stim.lead_in()
        losses = {}
        offsets = list(LOSS_OFFSETS) + ["reserved" if reserved_loss else "middle"]
        rng.shuffle(offsets)
        for number, offset in zip((2, 4, 6, 8, 10, 12), offsets):
            losses[number] = offset
        for number in range(14):
            frame = stim.superframe(close=number == 13)
            offset = losses.get(number)
            if offset is None:
                continue
            reserved = offset == "reserved"
            slots = [s for s in range(5, 45)
                     if sched_fields(table[s])[2] == reserved]
            slot = rng.choice(slots)
            length = sched_fields(table[slot])[0]
            header = frame["headers"][slot]
            at = {"first": header + 1, "second": header + 2,
                  "middle": header + 1 + length // 2,
                  "last": header + length, "trailer": header + length + 1,
                  "reserved": header + 1 + length // 2}[offset]
            stim.drop_lock(at, rng.randint(10, 40))
        stim.lead_out()
    sc.op("wait_hold", ALL_LANES)
    finish(sc)
    return sc


# Lane and output schedules, registers
def schedules(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    sc.boot()
    register_checks(sc, contexts)
    tables = {}
    used = {}
    for lane in range(4):
        used[lane] = rng.sample(range(contexts), 5)
        table = plain_table(rng, used[lane][:4])
        if lane == 2:
            for slot in range(50, 64):
                table[slot] = entry_value(7, used[lane][0], enable=0)
        if lane == 1:
            table[20] = entry_value(7, used[lane][0])
        tables[lane] = table
    schedule = standard_schedule(rng)
    sc.setup(schedule, tables, boot=False)
    for lane in range(4):
        sc.map_streams(lane, used[lane])
    # Lanes 0 and 3 wait for 60 entries at each slot boundary
    for lane in (0, 3):
        sc.sync_enable(lane, 1, marks=(60, 96))

    sc.phase("lane sched")
    sc.op("first_mark")
    sc.op("start", ALL_LANES)
    changes = {
        0: (1, 10, entry_value(7, used[0][4])),
        1: (1, 20, entry_value(7, used[1][4], reserved=1)),
        3: (2, 40, entry_value(7, used[3][4])),
    }
    for lane in (0, 1, 3):
        stim = sc.lanes[lane]
        stim.lead_in()
        when, slot, value = changes[lane]
        for number in range(6):
            if number == when + (0 if lane == 3 else 1):
                stim.tx_table[slot] = value
            stim.superframe(close=number == 5)
        stim.lead_out()
    stim = sc.lanes[2]
    stim.lead_in()
    for number in range(3):
        stim.superframe(close=number == 2)
    pause = stim.here()
    stim.filler(800, 1)
    resume = stim.here()
    new_lengths = {slot: rng.randint(1, 5) for slot in range(1, 9)}
    for slot, length in new_lengths.items():
        stim.tx_table[slot] = entry_value(length, used[2][slot % 4])
    for number in range(3):
        stim.superframe(close=number == 2)
    stim.lead_out()

    # Live context and reserved changes, after and ahead of the prefetch
    base = {lane: sc.lanes[lane].frames for lane in range(4)}
    for lane in (0, 1):
        when, slot, value = changes[lane]
        frames = base[lane]
        issue = frames[when]["headers"][slot] + 1
        deadline = frames[when + 1]["headers"][slot - 1] - 4
        sc.op("wait_word", lane, issue)
        sc.write(lane_sched(lane, slot), value)
        sc.lane_event(lane, ("sched", slot, value), (issue, deadline))
        sc.op("before", lane, deadline)
        sc.read(lane_sched(lane, slot), value, 0x1FFFFF)
    when, slot, value = changes[3]
    frames = base[3]
    issue = frames[when]["headers"][20]
    deadline = frames[when]["headers"][slot - 1] - 4
    sc.op("wait_word", 3, issue)
    sc.write(lane_sched(3, slot), value)
    sc.lane_event(3, ("sched", slot, value), (issue, deadline))
    sc.op("before", 3, deadline)
    sc.op("first_gap", 0, 1, 200)
    sc.op("first_gap", 3, 1, 200)
    for lane in (0, 1, 3):
        for slot in rng.sample(range(41, 64), 2):
            sc.read(lane_sched(lane, slot), tables[lane][slot], 0x1FFFFF)

    # Length change with sync disabled
    frames = base[2]
    issue = frames[2]["headers"][52]
    deadline = frames[2]["headers"][62]
    sc.op("wait_word", 2, issue)
    sc.sync_enable(2, 0, (issue, deadline))
    sc.op("before", 2, deadline)
    sc.op("wait_word", 2, pause + 10)
    for slot in new_lengths:
        value = stim.tx_table[slot]
        sc.write(lane_sched(2, slot), value)
        sc.lane_event(2, ("sched", slot, value), (pause + 10, resume - 20))
    sc.sync_enable(2, 1, (pause + 10, resume - 20))
    sc.op("before", 2, resume - 20)
    sc.op("wait_hold", ALL_LANES)
    sc.op("drain", 200)

    # Rewrite the idle table, swap under traffic, then write straight away
    sc.phase("out sched")
    rewrite = standard_schedule(rng, (2, 0, 3, 1))
    sc.out_schedule(rewrite)
    sc.read(out_sched(7), rewrite[7])
    for lane, low_mark in ((0, 4), (1, 60), (2, 60), (3, 4)):
        sc.sync_enable(lane, 1, marks=(low_mark, 96))
    sc.op("first_mark")
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 9)
    sc.op("wait_word", 0, sc.lanes[0].frames[-7]["sync"])
    sc.op("first_gap", 1, 0, 200)
    sc.op("first_gap", 2, 3, 200)
    sc.read(HUB_STATUS, 1, 1)
    sc.op("swap", 0)
    zeros = [rng.getrandbits(32) & ~4 for _ in range(64)]
    for slot, value in enumerate(zeros):
        sc.write(out_sched(slot), value)
    sc.read(HUB_STATUS, 0, 1)
    sc.read(out_sched(5), zeros[5])
    sc.read(out_sched(100), schedule[100])
    # Lane schedule accesses compete with the prefetch under traffic
    for _ in range(10):
        for lane in range(4):
            slot = rng.randrange(64)
            value = sc.lanes[lane].table[slot]
            if rng.random() < 0.4:
                sc.write(lane_sched(lane, slot), value)
            sc.read(lane_sched(lane, slot), value, 0x1FFFFF)
    sc.op("wait_hold", ALL_LANES)
    finish(sc)

    # Test mode with scan_clk held still, in the middle of a read
    sc.phase("test mode")
    sc.op("test_mode", 0, HUB_ID, HUB_ID_VALUE)
    return sc


def register_checks(sc, contexts):
    rng = sc.rng
    sc.phase("registers")
    # Reset values
    sc.read(HUB_ID, HUB_ID_VALUE)
    sc.read(HUB_CTRL, 0, 1)
    sc.read(HUB_STATUS, 0, 1)
    for lane in range(4):
        sc.read(stage_drops(lane), 0)
        sc.read(lane_ctrl(lane), LANE_CTRL_RESET, LANE_CTRL_MASK)
        sc.read(lane_status(lane), 0, 0xF)
        sc.read(stream_map(lane, rng.randrange(contexts)), 0, 0xFF)
        context = rng.randrange(contexts)
        for offset in (0, 4, 8):
            sc.read(lane_words(lane, context) + offset, 0)
        sc.read(lane_drops(lane, rng.randrange(contexts)), 0)
        sc.read(isp_words(lane, context), 0)
        sc.read(isp_words(lane, context) + 4, 0)
    # Byte offset bits are ignored
    sc.read(HUB_ID + 3, HUB_ID_VALUE)
    # Read-only registers ignore writes
    sc.write(HUB_ID, 0)
    sc.read(HUB_ID, HUB_ID_VALUE)
    sc.write(HUB_STATUS, 1)
    sc.read(HUB_STATUS, 0, 1)
    sc.write(stage_drops(1), 0x1234)
    sc.read(stage_drops(1), 0)
    sc.write(lane_status(2), 0xF)
    sc.read(lane_status(2), 0, 0xF)
    sc.write(lane_words(3, 1), 77)
    sc.read(lane_words(3, 1), 0)
    sc.write(lane_drops(0, 2), 55)
    sc.read(lane_drops(0, 2), 0)
    sc.write(isp_words(1, 3), 99)
    sc.read(isp_words(1, 3), 0)
    # Read-write registers
    sc.write(HUB_CTRL, 1)
    sc.read(HUB_CTRL, 1, 1)
    sc.write(HUB_CTRL, 0)
    sc.read(HUB_CTRL, 0, 1)
    sc.write(lane_ctrl(1), 0x307F00)
    sc.read(lane_ctrl(1), 0x307F00, LANE_CTRL_MASK)
    sc.write(lane_ctrl(1), LANE_CTRL_RESET)
    sc.write(stream_map(3, contexts - 1) + 2, 0xA5)
    sc.read(stream_map(3, contexts - 1), 0xA5, 0xFF)
    sc.write(stream_map(3, contexts - 1), 0)
    value = rng.getrandbits(21)
    sc.write(lane_sched(0, 63), value)
    sc.read(lane_sched(0, 63), value, 0x1FFFFF)
    value = rng.getrandbits(32)
    sc.write(out_sched(255), value)
    sc.read(out_sched(255), value)
    sc.write(out_sched(0), ~value)
    sc.read(out_sched(0), ~value & 0xFFFFFFFF)
    sc.read(out_sched(255), value)
    # Write-only registers are acknowledged
    sc.write(lane_clear(0), 1)
    sc.access_only(lane_clear(0))
    sc.access_only(SCHED_SWAP)
    # Unmapped addresses read 0 and ignore writes
    unmapped = [0x0020, 0x03FC, 0x0800, 0x0FFC, 0x5000, 0x7FFC,
                0x8000 + 8 * contexts, 0x8000 + 0x400 * 4, 0xFFFC]
    for lane in (0, 3):
        base = 0x1000 * (lane + 1)
        unmapped += [base + 0x00C, base + 0x100 + 4 * contexts,
                     base + 0x20C, base + 0x200 + 16 * contexts,
                     base + 0x600 + 4 * contexts, base + 0x900, base + 0xFFC]
    for address in unmapped:
        sc.write(address, 0xFFFFFFFF)
        sc.read(address, 0)
    sc.read(HUB_CTRL, 0, 1)
    sc.read(HUB_ID, HUB_ID_VALUE)


# Each reset alone in mid-traffic, the rx-side access rule, all resets at once
def resets(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    sc.spread_phases = True
    rng = sc.rng
    sc.flow_options = dict(max_slots=1, lines_per_frame=3)
    tables = {}
    used = {}
    for lane in range(4):
        used[lane] = rng.sample(range(contexts), 4)
        table = plain_table(rng, used[lane], length=3)
        for slot in range(48, 64):
            table[slot] = entry_value(3, used[lane][0], enable=0)
        tables[lane] = table
    schedule = standard_schedule(rng)
    sc.setup(schedule, tables)
    sc.phase("resets")
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 24)
    frames = [sc.lanes[lane].frames for lane in range(4)]

    sc.phase("cfg reset")
    sc.op("wait_word", 0, frames[0][2]["headers"][20])
    sc.op("pulse", RESET_CFG, 80, HUB_CTRL, 1)
    for delay in (17, 43):
        context = used[1][0]
        sc.op("cut_access", delay, stream_map(1, context),
              sc.stream_ids[1][context])
        sc.read(stream_map(1, context), sc.stream_ids[1][context], 0xFF)

    for lane in range(4):
        sc.phase("phy%d reset" % lane)
        frame = frames[lane][3 + 2 * lane]
        at = frame["headers"][rng.randint(5, 40)] + 2
        sc.op("wait_word", lane, at)
        context = used[lane][1]
        sc.op("pulse", 4 << lane, 40, stream_map(lane, context),
              sc.stream_ids[lane][context])
        stim = sc.lanes[lane]
        stim.events.append((at, at + 2, ("reset", True)))
        stim.events.append((at + 16, at + 60, ("reset", False)))
        stim.cuts.append((at - 128, at + 60))

    sc.phase("core reset")
    restart(sc, frames, 11, 16, used, held=True)
    sc.phase("all resets")
    restart(sc, frames, 17, 22, used, held=False)
    sc.op("wait_hold", ALL_LANES)
    sc.op("drain", 300)

    sc.phase("rx access")
    sc.op("assert", 0x3C)
    for lane in range(4):
        context = used[lane][2]
        sc.lane_event(lane, ("reset", True))
        # Core-side registers answer as usual and leave rx_access_missed clear
        sc.read(stream_map(lane, context), sc.stream_ids[lane][context], 0xFF)
        sc.read(lane_ctrl(lane), 0x600401, LANE_CTRL_MASK)
        sc.read(lane_status(lane), 0x8, 0xE)
        sc.read(lane_sched(lane, 5), 0)
        sc.read(lane_status(lane), 0xC, 0xC)
        sc.write(lane_sched(lane, 5), tables[lane][5] ^ 0x1F00FF)
        sc.read(lane_drops(lane, context), 0)
        sc.read(stream_map(lane, context), sc.stream_ids[lane][context], 0xFF)
    sc.op("release", 0x3C)
    sc.op("wait_ns", 300)
    for lane in range(4):
        sc.lane_event(lane, ("reset", False))
        sc.read(lane_status(lane), 0x4, 0xC)
        sc.read(lane_sched(lane, 5), tables[lane][5], 0x1FFFFF)
        sc.write(lane_clear(lane), 1)
        sc.read(lane_status(lane), 0, 0xC)

    # Release each rx reset at four phases of cfg_clk, with a read at once
    sc.phase("rx release")
    for lane in range(4):
        table = sc.lanes[lane].table
        for step in range(4):
            before, after = rng.sample(range(64), 2)
            while table[before] == table[after]:
                before, after = rng.sample(range(64), 2)
            sc.read(lane_sched(lane, before), table[before], 0x1FFFFF)
            sc.lane_event(lane, ("reset", True))
            sc.op("reset_read", lane, lane_sched(lane, after), table[after],
                  step * 2500 + lane * 625)
            sc.lane_event(lane, ("reset", False))
        sc.write(lane_clear(lane), 1)
        sc.read(lane_status(lane), 0, 0xC)
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 3)
    sc.op("wait_hold", ALL_LANES)
    finish(sc)
    return sc


def restart(sc, frames, number, resume, used, held):
    """Core reset in the disabled slots of superframe `number`, then the
    register program again, with sync enabled before superframe `resume`."""
    at = {lane: frames[lane][number]["headers"][50] for lane in range(4)}
    if held:
        context = used[0][0]
        sc.op("wait_word", 0, at[0])
        sc.op("core_reset", 40, stream_map(0, context),
              sc.stream_ids[0][context])
        sc.read(stream_map(0, context), sc.stream_ids[0][context], 0xFF)
        sc.read(HUB_STATUS, 0, 1)
    else:
        sc.op("wait_word", 0, at[0])
        sc.op("pulse", 0x3F, 80, HUB_ID, HUB_ID_VALUE)
    for lane in range(4):
        stim = sc.lanes[lane]
        stim.events.append((at[lane] - 2, at[lane] + 10, ("enable", 0)))
        stim.cuts.append((at[lane] - 128, at[lane] + 10))
        if not held:
            stim.events.append((at[lane] - 2, at[lane] + 2, ("reset", True)))
            stim.events.append((at[lane] + 16, at[lane] + 60, ("reset", False)))
    for lane in range(4):
        sc.map_streams(lane, used[lane])
    sc.op("swap", 1)
    sc.write(HUB_CTRL, 1)
    target = {lane: frames[lane][resume]["sync"] for lane in range(4)}
    sc.op("before", 0, target[0] - 200)
    sc.op("wait_word", 0, target[0] - 200)
    for lane in range(4):
        sc.sync_enable(lane, 1, (target[lane] - 202, target[lane] - 10))
    for lane in range(4):
        sc.op("before", lane, target[lane] - 10)


# Live HS/LS switches under traffic
def rate_switch(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    sc.spread_phases = True
    rng = sc.rng
    sc.flow_options = dict(max_slots=2, lines_per_frame=1)
    tables = {}
    for lane in range(4):
        used = rng.sample(range(contexts), 4)
        table = [entry_value(rng.randint(1, 3), rng.choice(used[:3]))
                 for _ in range(64)]
        table[rng.randrange(1, 60)] = entry_value(2, used[3], reserved=1)
        tables[lane] = table
    sc.setup(standard_schedule(rng), tables)
    ls = False
    for switch in range(11):
        sc.phase("%s %d" % ("ls" if ls else "hs", switch))
        sc.op("start", ALL_LANES)
        for lane in range(4):
            stim = sc.lanes[lane]
            table = tables[lane]
            stim.lead_in()
            for number in range(2):
                stim.superframe()
            slots = [s for s in range(2, 62)
                     if sched_fields(table[s])[0] >= 2
                     and not sched_fields(table[s])[2]]
            slot = rng.choice(slots)
            stop = header_offset(table, slot) + 2
            stim.superframe(stop=stop)
            stim.filler(12, 0)
            stim.end()
        sc.op("wait_hold", ALL_LANES)
        sc.op("drain", 300)
        if switch == 10:
            break
        ls = not ls
        sc.op("core_sel", 1 if ls else 0)
        sc.op("lane_clock", ALL_LANES, LS_PS if ls else HS_PS, 0)
    finish(sc)
    return sc


# Superframes cut after a header index error, the next one sent at once
def resync(name, mode, seed, contexts, gaps=(1, 2)):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=1, lines_per_frame=3)
    tables = {}
    for lane in range(4):
        used = rng.sample(range(contexts), 4)
        tables[lane] = [entry_value(1, rng.choice(used)) for _ in range(64)]
    sc.setup(standard_schedule(rng), tables)
    sc.phase("resync")
    sc.op("start", ALL_LANES)
    for lane in range(4):
        stim = sc.lanes[lane]
        table = tables[lane]
        stim.lead_in()
        stim.superframe()
        for number in range(6):
            # Send the next sync word after a gap of one or more words that
            # follow the bad header. A lane that went on counting slots while
            # hunting would take the sync word as a trailer or a header.
            slot = rng.randrange(4, 60)
            stop = header_offset(table, slot) + 1 + gaps[number % len(gaps)]
            stim.superframe(errors={slot: "index"}, stop=stop)
            stim.superframe()
        stim.superframe(close=True)
        stim.lead_out()
    sc.op("wait_hold", ALL_LANES)
    finish(sc)
    return sc


# The next sync word right after the bad header, which the lane compares
def resync_next_word(name, mode, seed, contexts):
    return resync(name, mode, seed, contexts, gaps=(0,))


def delivered_words(stim, context, last_word):
    """Payload words of a context that the model writes up to a word."""
    lane = stim.model()
    return sum(bin(entry.keep).count("1") for entry in lane.entries
               if entry.kind == KIND_PAYLOAD and entry.context == context
               and entry.word <= last_word
               and stim.class_at(entry.word) == EXACT)


# Idle skip above the high mark, and a slot popped to its end below the low mark
def read_marks(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=1, lines_per_frame=2)
    long_length = 255
    tables = {}
    live = {}
    for lane in range(4):
        long_context, short_context = rng.sample(range(contexts), 2)

        # Start with every context out of range, so that nothing is written
        table = [entry_value(1, contexts), entry_value(long_length, contexts)]
        for slot in range(2, 64):
            table.append(entry_value(1 if slot % 2 == 0 else 12, contexts))
        tables[lane] = table

        # Deliver the long slot and the 1-word slots later. One entry every
        # 17 words moves the write pointer within 64 core cycles, so the low
        # mark always holds.
        live[lane] = [(1, entry_value(long_length, long_context))]
        live[lane] += [(slot, entry_value(1, short_context))
                       for slot in range(2, 64, 2)]

    # Hold the strobes, with the high mark at 0
    sc.setup(standard_schedule(rng), tables, marks=(4, 0))
    sc.write(HUB_CTRL, 0)

    # Idle entries only: each one at the head is dropped without a strobe
    sc.phase("idle skip")
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 2)
    sc.op("wait_hold", ALL_LANES)

    # Slots delivered live, then a full buffer of one slot's entries
    sc.phase("full")
    for lane in range(4):
        stim = sc.lanes[lane]
        for slot, value in live[lane]:
            sc.write(lane_sched(lane, slot), value)
            sc.lane_event(lane, ("sched", slot, value))
            stim.tx_table[slot] = value
        sc.map_streams(lane, sorted({sched_fields(value)[1]
                                     for _, value in live[lane]}))
    sc.op("start", ALL_LANES)
    for lane in range(4):
        stim = sc.lanes[lane]
        stim.lead_in()
        frame = stim.superframe()
        # Let every entry after the long slot meet a full buffer: its 128
        # entries fill the buffer exactly once the idle entries are skipped.
        trailer = frame["headers"][1] + long_length + 1
        stim.classes.append((trailer + 1, EB_DROP))
        stim.superframe()
        stim.lead_out()
    sc.op("wait_hold", ALL_LANES)
    sc.write(HUB_CTRL, 1)
    sc.op("drain", 300)

    # The long slot starts at the low mark and goes on below it
    sc.phase("mid slot")
    for lane in range(4):
        sc.sync_enable(lane, 1, marks=(100, 120))
        sc.lanes[lane].set_class(EXACT)
    sc.op("start", ALL_LANES)
    due = {}
    for lane in range(4):
        stim = sc.lanes[lane]
        stim.lead_in()
        frame = stim.superframe()
        trailer = frame["headers"][1] + long_length + 1
        stim.superframe(close=True)
        stim.lead_out()
        due[lane] = trailer
    for lane in range(4):
        stim = sc.lanes[lane]
        context = sched_fields(live[lane][0][1])[1]
        # Check the long slot 700 ns after its trailer: about 100 entries
        # wait there, and a strobe comes at least every 5 core cycles.
        sc.op("wait_word", lane, due[lane] + 280)
        sc.op("delivered", lane, context,
              delivered_words(stim, context, due[lane]))
    sc.op("wait_hold", ALL_LANES)
    finish(sc)
    return sc


def hunt_table(rng, contexts):
    used = rng.sample(range(contexts), 4)
    table = [entry_value(3, rng.choice(used[:3])) for _ in range(64)]
    table[0] = entry_value(4, rng.choice(used[:3]))
    # Slot 63 has a context of its own, since a placed trailer brings its
    # own line flags
    table[63] = entry_value(6, used[3])
    return table


def index_zero_word(rng, position=0):
    """A line word whose index bits read 0 at a keystream position, counted
    from a freshly loaded keystream."""
    return (rng.getrandbits(32) & ~0x3F) | (KEYSTREAM[position] & 0x3F)


def hunt_after_lock(sc, label, line, superframes=7):
    """Lock rises just after a sync word and sync enable follows, with the
    same line words placed in every superframe. Returns the word at which the
    lane must reach SYNC: the trailer of the next superframe's slot 0."""
    stim = sc.lanes[0]
    sc.phase(label)
    stim.filler(20, 0)
    first = stim.superframe(line=line)
    stim.drop_lock(first["sync"], 1)
    frames = [first]
    for number in range(superframes):
        frames.append(stim.superframe(line=line, close=number == superframes - 1))
    stim.lead_out()

    sc.op("start", 1)
    issue = first["sync"] + 8
    deadline = first["headers"][56]
    sc.op("wait_word", 0, issue)
    sc.sync_enable(0, 1, (issue, deadline))
    sc.op("before", 0, deadline)
    sc.op("wait_word", 0, frames[2]["sync"])
    sc.read(lane_status(0), 0x3, 0x3)
    sc.op("wait_hold", 1)
    sc.sync_enable(0, 0)
    sc.op("drain", 200)
    return frames[1]["headers"][0] + sched_fields(stim.tx_table[0])[0] + 1


def check_hunts(stim, due):
    """Each run must reach SYNC once, at its due word, and keep it."""
    syncs = [word for word, state in stim.model().history if state == "SYNC"]
    if syncs != due:
        raise AssertionError("lane %d reaches SYNC at words %s, due at %s"
                             % (stim.lane, syncs, due))


def hunt_case(name, mode, seed, contexts, runs):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    sc.setup(standard_schedule(rng), {0: hunt_table(rng, contexts)})
    sc.sync_enable(0, 0)
    due = [hunt_after_lock(sc, label, line) for label, line in runs(rng)]
    check_hunts(sc.lanes[0], due)
    finish(sc)
    return sc


# The last payload word of slot 63 reads as the sync word
def false_sync_tail(name, mode, seed, contexts):
    return hunt_case(name, mode, seed, contexts,
                     lambda rng: [("tail", {(63, 6): SYNC_WORD})])


# A false sync word whose next word reads as slot 0's header, so that its
# check runs over the real sync word
def false_sync_header(name, mode, seed, contexts):
    return hunt_case(name, mode, seed, contexts, lambda rng: [
        ("header", {(63, 3): SYNC_WORD, (63, 4): index_zero_word(rng)})])


# The sync pattern inside the real slot 0, with an index 0 after it, then as
# slot 63's trailer
def false_sync_places(name, mode, seed, contexts):
    return hunt_case(name, mode, seed, contexts, lambda rng: [
        ("slot 0", {(0, 2): SYNC_WORD, (0, 3): index_zero_word(rng)}),
        ("trailer", {(63, 7): SYNC_WORD})])


# Slot 0 and slot 63 lengths of the checker runs
CHECK_LENGTH = 8
TAIL_LENGTH = 14


def tail_word(before):
    """Slot 63's word that comes a number of words before the sync word."""
    return (63, TAIL_LENGTH + 2 - before)


def running_checks(stim, word):
    """Sync checks the model holds after a word."""
    return len(lane_after(stim, word + 1).checks)


def checker_runs(rng):
    """Line words around the sync word and the checks running after given
    words, counted from the sync word."""
    # Two checks run when the sync pattern comes inside the real slot 0, so
    # it is ignored. The false candidate finds both checkers free and takes
    # the first; the real sync word takes the second.
    both_running = ({tail_word(5): SYNC_WORD, tail_word(4): index_zero_word(rng),
                     (0, 2): SYNC_WORD},
                    {-6: 0, -5: 1, 0: 2, 3: 2, 5: 1})

    # The first false candidate fails at its trailer, three words before the
    # sync word. The word after that trailer would read as an index 0 header
    # to a check that went on, which leaves the second false candidate as
    # the only check when the real sync word comes.
    failed_trailer = ({tail_word(13): SYNC_WORD,
                       tail_word(12): index_zero_word(rng),
                       tail_word(6): SYNC_WORD,
                       tail_word(5): index_zero_word(rng),
                       tail_word(2): index_zero_word(rng, CHECK_LENGTH + 2)},
                      {-14: 0, -13: 1, -6: 2, -3: 1, -2: 1, 0: 2})
    return [("both running", *both_running),
            ("failed crc", *failed_trailer)]


# False candidates that keep both checkers running over the real sync word and
# a later sync pattern, then one that frees its checker at a bad trailer
def false_sync_checkers(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)

    # Slot 0 long enough for a check to run from slot 63 into the next slot 0
    table = hunt_table(rng, contexts)
    table[0] = (table[0] & ~0xFF) | CHECK_LENGTH
    table[63] = (table[63] & ~0xFF) | TAIL_LENGTH
    sc.setup(standard_schedule(rng), {0: table})
    sc.sync_enable(0, 0)

    stim = sc.lanes[0]
    due = []
    for label, line, running in checker_runs(rng):
        due.append(hunt_after_lock(sc, label, line))
        sync = due[-1] - CHECK_LENGTH - 2
        for offset, count in running.items():
            found = running_checks(stim, sync + offset)
            if found != count:
                raise AssertionError("%s: %d checks run after the word at "
                                     "%+d from the sync word, %d wanted"
                                     % (label, found, offset, count))
    check_hunts(stim, due)
    finish(sc)
    return sc


# Held writes cut by core_rst_n before their acknowledge
def core_reset_request(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    sc.flow_options = dict(max_slots=3, lines_per_frame=3)
    tables = {lane: plain_table(rng, rng.sample(range(contexts), 4), length=3)
              for lane in range(4)}
    sc.setup(standard_schedule(rng), tables)
    sc.phase("traffic")
    sc.op("start", ALL_LANES)
    traffic(sc, range(4), 2)
    sc.op("wait_hold", ALL_LANES)
    finish(sc)

    # The write reaches the core before the reset, so only a write served
    # again after it leaves HUB_CTRL.run at 1
    for length in (40, 50, 60):
        sc.phase("reset %d ns" % length)
        for delay in range(15, 40):
            sc.op("reset_request", delay, HUB_CTRL, 1, length)
            sc.read(HUB_CTRL, 1, 1)
    return sc


def lane_after(stim, word):
    """The lane model after the words before a word, with early events."""
    events = {}
    for low, _, event in stim.events:
        events.setdefault(low, []).append(event)
    return run_lane(stim.scenario.contexts, [None] * SLOTS, stim.words[:word],
                    events)


# Lock falls at the rx edge that presents a trailer, normal and reserved slots
def trailer_lock_loss(name, mode, seed, contexts):
    sc = Scenario(name, seed, contexts, mode)
    rng = sc.rng
    # Lines never end, so a slot's last word waits in its context or pairs
    sc.flow_options = dict(min_slots=1 << 20, max_slots=1 << 20)
    used = rng.sample(range(contexts), 4)
    table = [entry_value(3, rng.choice(used[:3])) for _ in range(64)]
    table[21] = entry_value(4, used[3], reserved=1)
    table[43] = entry_value(3, used[3], reserved=1)
    sc.setup(standard_schedule(rng), {0: table})
    sc.phase("trailer loss")
    sc.op("start", 1)
    stim = sc.lanes[0]
    stim.lead_in()

    # Each loss follows a superframe in SYNC and is followed by a hunt
    losses = {1: ("pair", 1 << 16), 3: ("alone", 1 << 17),
              5: ("reserved", 1 << 16), 7: ("reserved", 1 << 17)}
    reserved_slots = [21, 43]
    for number in range(10):
        frame = stim.superframe(close=number == 9)
        if number not in losses:
            continue
        kind, flag = losses[number]
        if kind == "reserved":
            slot = reserved_slots.pop(0)
        else:
            candidates = [s for s in range(5, 50) if not sched_fields(table[s])[2]]
            rng.shuffle(candidates)
            for slot in candidates:
                length, context, _, _ = sched_fields(table[slot])
                lane = lane_after(stim, frame["headers"][slot] + length + 1)
                if (context in lane.halves) == (kind == "pair"):
                    break
            else:
                raise AssertionError("no slot for a %s loss" % kind)
        length = sched_fields(table[slot])[0]
        trailer = frame["headers"][slot] + length + 1
        lane = lane_after(stim, trailer)
        assert lane.state == SYNC and lane.open and lane.delivered, (number, slot)

        # The PHY's first unlocked word would descramble with line end or
        # frame end set, then come random words
        position = trailer - frame["sync"] - 1
        first = (rng.getrandbits(32) | flag) ^ KEYSTREAM[position]
        rest = [rng.getrandbits(32) for _ in range(rng.randint(12, 40))]
        assert SYNC_WORD not in rest
        stim.unlock(trailer, [first] + rest)
    stim.lead_out()
    sc.op("wait_hold", 1)
    finish(sc)
    return sc


RUNS = {
    "workload_hs": (workload, "hs", 11),
    "workload_ls": (workload, "ls", 12),
    "bypass_hs": (bypass, "hs", 21),
    "bypass_ls": (bypass, "ls", 22),
    "bypass_contention": (bypass_contention, "hs", 23),
    "errors": (errors, "hs", 31),
    "drift": (drift, "hs", 41),
    "isp_stall": (isp_stall, "hs", 51),
    "lock_loss": (lock_loss, "hs", 61),
    "schedules": (schedules, "hs", 71),
    "resets": (resets, "hs", 81),
    "rate_switch": (rate_switch, "hs", 91),
    "resync": (resync, "hs", 101),
    "resync_next_word": (resync_next_word, "hs", 102),
    "read_marks": (read_marks, "hs", 111),
    "false_sync_tail": (false_sync_tail, "hs", 121),
    "false_sync_header": (false_sync_header, "hs", 122),
    "false_sync_places": (false_sync_places, "hs", 123),
    "false_sync_checkers": (false_sync_checkers, "hs", 124),
    "core_reset_request": (core_reset_request, "hs", 131),
    "trailer_lock_loss": (trailer_lock_loss, "hs", 141),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--run", action="append", choices=sorted(RUNS))
    args = parser.parse_args()
    self_test()
    contexts = read_contexts(ROOT)
    names = args.run or list(RUNS)
    print("CONTEXTS = %d" % contexts)
    for name in names:
        builder, mode, seed = RUNS[name]
        scenario = builder(name, mode, seed, contexts)
        command = "python3 model/agg_model.py --run %s" % name
        summary = scenario.write_case(args.out, command)
        print("%-19s %s  words %s  ops %4d  entries %5d  payload words %6d  "
              "bypass words %5d  aborts %3d  idle %4d"
              % (name, mode, summary["words"], summary["ops"],
                 summary["entries"], summary["payload_words"],
                 summary["bypass_words"], summary["aborts"], summary["idle"]))
        for lane in summary["lanes"]:
            contexts_text = " ".join(
                "c%d:%d/%d/%d" % (context, *totals)
                for context, totals in sorted(lane["contexts"].items()))
            syncs = sum(1 for _, state in lane["states"] if state == "SYNC")
            print("    lane %d  entries %5d  bypass %4d  sync %2d  "
                  "words/frames/crc %s" % (lane["lane"], lane["entries"],
                                           lane["bypass"], syncs, contexts_text))


if __name__ == "__main__":
    main()
