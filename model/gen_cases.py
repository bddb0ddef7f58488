#!/usr/bin/env python3

import argparse
import pathlib
import random

from bench_script import Script, mac_in_set, ALLOW_DONE, ALLOW_ERROR, ALLOW_BUSY, ALLOW_NONE, OP_CORE_RESET, OP_QD
from rrp_model import (
    LANES, WAYS, SETS, STOP_LEARNER, STOP_TOP, MASK32, MASK64, set_hash, KIND_UNICAST, KIND_HAIRPIN, KIND_FLOOD,
    LANE_CTRL, LANE_STATUS, LANE_THRESH, LANE_CNT_ACCEPTED, LANE_CNT_UNICAST, LANE_CNT_HAIRPIN, TABLE_FLOOD,
    LANE_CNT_FLOOD, LANE_CNT_LEARN, TBL_INDEX, TBL_DATA_LO, TBL_DATA_HI, TBL_CMD, TABLE_STATION, TABLE_VLAN,
    LEARNER_CTRL, LEARNER_STATUS, LEARNER_AGE_PERIOD, LEARNER_MOVE_REFILL, LEARNER_MOVE_DEPTH,
    LEARNER_FLUSH, LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED, LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_SET_FULL,
    LEARNER_CNT_AGED, LEARNER_CNT_STATIC_BLOCKED, CMD_ADD_STATIC, CMD_READ_MASTER, TOP_ID, TOP_STATUS, TOP_CNT_RES0, TOP_CNT_RES1,
    FLUSH_PORT, FLUSH_FID, FLUSH_ALL, LearnEvent, LEARN_NEW, LEARN_REFRESH, Entry, AGE_INVALID, AGE_VALID, AGE_HIT,
    AGE_STATIC)

GENERATOR = "model/gen_cases.py"
BROADCAST = 0xFFFF_FFFF_FFFF
ALL_PORTS = (1 << 48) - 1

# VLANS
VID_A = 10          # fid 1, group 1
VID_B = 20          # fid 2, group 2
VID_C = 30          # fid 3, group 3
VID_NONE = 40       # never written, so fid 0
FID_A = 1
FID_B = 2
FID_C = 3
GROUP_MASKS = {1: ALL_PORTS, 2: 0x0000_5A5A_F0F0_0FF0 | (1 << 3) | (1 << 17), 3: 0x0000_8421_1248_8421}
LANE_PORT = [3, 17, 29, 42]


def station(number, fid=FID_A, salt=0x02_00_00):
    """A locally administered unicast address; the set follows from the number."""
    mac = 0x0200_0000_0000 | (salt << 16) | (number & 0xFFFF)
    return mac


def standard_config(script):
    script.configure({VID_A: (FID_A, 1), VID_B: (FID_B, 2), VID_C: (FID_C, 3)}, GROUP_MASKS)


def check_lane_counters(script, lanes=range(LANES)):
    with script.parallel():
        for lane in lanes:
            for counter in (LANE_CNT_ACCEPTED, LANE_CNT_UNICAST, LANE_CNT_HAIRPIN, LANE_CNT_FLOOD, LANE_CNT_LEARN):
                script.rd(lane, counter, nowait=True)
    script.rsync()


def check_learner_counters(script, counters=None):
    counters = counters or (LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED, LEARNER_CNT_MOVE_LIMITED,
                            LEARNER_CNT_SET_FULL, LEARNER_CNT_AGED, LEARNER_CNT_STATIC_BLOCKED)
    for counter in counters:
        script.rd(STOP_LEARNER, counter)


def learn(script, entries, vid=VID_A, lanes=None):
    """Sends one frame from each (mac, port) and waits until all are learned.

    The frames take turns between the lanes, one a slot, which is the rate the learner guarantees."""
    lanes = lanes or [0]
    for number, (mac, port) in enumerate(entries):
        sender = lanes[number % len(lanes)]
        script.dsc(sender, BROADCAST, mac, vid, 0, port)
        if len(lanes) > 1:
            for lane in range(LANES):
                if lane != sender:
                    script.bubble(lane)
    script.settle()


def expect_unicast_everywhere(script, macs, vid=VID_A, src=47):
    for mac in macs:
        for lane in range(LANES):
            result = script.dsc(lane, mac, station(0xFFF0 + lane, salt=0x7E), vid, lane, src)
            assert result.kind == KIND_UNICAST, hex(mac)


def wide_station(upper, number, target, fid=FID_A):
    """A unicast address with the given top 16 bits, whose key falls in set target."""
    mac = (upper << 32) | ((number & 0xFF_FFFF) << 8)
    mac |= set_hash(fid, mac) ^ target
    assert set_hash(fid, mac) == target and not (mac >> 40) & 1
    return mac


def sa_free(lane):
    """A group source address, so that a probe frame is never learned."""
    return 0x0100_5E00_0000 | (lane << 8) | 0x11


def probe(script, mac, vid=VID_A, src=47, lanes=range(LANES)):
    """Frames to mac from every lane, with a group source address that is never learned."""
    kinds = []
    for lane in lanes:
        kinds.append(script.dsc(lane, mac, sa_free(lane), vid, lane % 8, src).kind)
    return kinds


# FORWARDING

def test_forward(script):
    standard_config(script)
    stations = [(station(0x100), 5), (station(0x101), 9), (station(0x102), 3), (station(0x103), 17)]
    learn(script, stations, lanes=[0, 1, 2, 3])

    # unicast from every lane and class
    script.note(1)
    for lane in range(LANES):
        for pcp in range(8):
            script.dsc(lane, station(0x101), station(0x100), VID_A, pcp, 5)
            script.dsc(lane, station(0x100), station(0x103), VID_A, pcp, 17)

    # addresses that set bits 32 to 47 but the group bit, each pattern in an even and an odd way
    patterns = [(0xFEFF, 0x5655), (0x5655, 0xFEFF), (0xAAAA, 0x02FE), (0x02FE, 0xAAAA)]
    wide = []
    for number, pair in enumerate(patterns):
        for way, upper in enumerate(pair):
            mac = wide_station(upper, 0xA5_0000 | 0x3C3 * (2 * number + way), 0xC1 + number)
            wide.append((mac, 33 + 4 * number + way))
    learn(script, wide, lanes=[0, 1, 2, 3])
    for mac, _ in wide:
        probe(script, mac)
    script.drain()
    for number in range(len(patterns)):
        script.check_tables(0xC1 + number, [0, 1])

    # flood of an unknown destination, the source port removed from the group
    script.note(2)
    for lane in range(LANES):
        script.dsc(lane, station(0x1FF), station(0x102), VID_A, 0, 3)
        script.dsc(lane, station(0x1FF), sa_free(lane), VID_B, 1, 3)
        script.dsc(lane, BROADCAST, station(0x103), VID_A, 2, 17)
    script.settle()

    # hairpin: relay off floods, relay on admits against the class threshold
    script.note(3)
    for lane in range(LANES):
        script.dsc(lane, station(0x100), sa_free(lane), VID_A, 0, 5)
    script.drain()
    for lane in range(LANES):
        script.wr(lane, LANE_CTRL, 1, nowait=True)
        for pcp in range(8):
            script.wr(lane, LANE_THRESH + pcp, 10 + pcp, nowait=True)
    script.rsync()
    for lane in range(LANES):
        for pcp in range(8):
            script.dsc(lane, station(0x100), sa_free(lane), VID_A, pcp, 5)
    script.drain()
    for depth_offset in (-1, 0, 1):
        for lane in range(LANES):
            for pcp in range(8):
                script.qd(lane, pcp, 10 + pcp + depth_offset)
        for lane in range(LANES):
            for pcp in range(8):
                script.dsc(lane, station(0x100), sa_free(lane), VID_A, pcp, 5)
        script.drain()
    # depth back under the threshold in one class of one lane at a time
    for lane in range(LANES):
        script.qd(lane, lane + 2, 0)
        for other in range(LANES):
            for pcp in range(8):
                script.dsc(other, station(0x100), sa_free(other), VID_A, pcp, 5)
        script.drain()
    script.wr(1, LANE_CTRL, 0)
    for lane in range(LANES):
        script.dsc(lane, station(0x100), sa_free(lane), VID_A, 2 + lane, 5)
    script.drain()
    # threshold 0 never admits
    script.wr(2, LANE_THRESH + 4, 0)
    script.qd(2, 4, 0)
    script.dsc(2, station(0x100), sa_free(2), VID_A, 4, 5)
    script.drain()

    # fid 0: flood with an empty mask, nothing learned
    script.note(4)
    unknown = station(0x300)
    for lane in range(LANES):
        script.dsc(lane, station(0x100), unknown, VID_NONE, 0, 9)
        script.dsc(lane, unknown, station(0x101), VID_NONE, 0, 9)
    script.settle()
    probe(script, unknown)
    script.dsc(0, station(0x100), unknown, VID_A, 0, 11)
    script.settle()
    probe(script, unknown)
    script.read_master(set_hash(0, unknown), 0)
    script.rsync()

    # a group source address is never learned, so a later frame to it floods
    script.note(5)
    group_source = 0x0300_0000_0042
    for lane in range(LANES):
        script.dsc(lane, station(0x100), group_source, VID_A, 0, 20 + lane)
    script.dsc(0, station(0x100), BROADCAST, VID_A, 0, 21)
    script.settle()
    probe(script, group_source)
    probe(script, BROADCAST)
    script.read_master(set_hash(FID_A, group_source), 0)
    script.rsync()

    # DR1: stations installed beside live ones in the same rows of one set
    script.note(6)
    target = 0x5A
    row_mates = [(mac_in_set(target, FID_A, 0x400 + k), 30 + k) for k in range(6)]
    for count, (mac, port) in enumerate(row_mates):
        script.dsc(count % LANES, BROADCAST, mac, VID_A, 0, port)
        script.settle()
        for earlier, _ in row_mates[:count + 1]:
            assert probe(script, earlier) == [KIND_UNICAST] * LANES
    script.drain()
    script.check_tables(target, range(7))

    # full sets whose indexes differ from set 0 in one bit each, written after set 0: every master
    # and replica row keeps its own set
    script.note(7)
    master = script.model.learner.master
    centre = next(index for index in range(SETS)
                  if not any(any(master[index ^ flip]) for flip in [0] + [1 << bit for bit in range(8)]))
    base = [(mac_in_set(centre, FID_A, 0x4100 + way), 32 + way % 8) for way in range(WAYS)]
    learn(script, base, lanes=[0, 1, 2, 3])
    for bit in range(8):
        neighbours = [(mac_in_set(centre ^ (1 << bit), FID_A, 0x4200 + 16 * bit + way), 24 + way % 8)
                      for way in range(WAYS)]
        learn(script, neighbours, lanes=[0, 1, 2, 3])
    for number in range(WAYS * 9):
        probe(script, mac_in_set(centre, FID_A, 0x4100 + number) if number < WAYS else
              mac_in_set(centre ^ (1 << (number // WAYS - 1)), FID_A, 0x4200 + number - WAYS),
              lanes=[number % LANES])
    script.drain()
    with script.parallel():
        for way in range(WAYS):
            script.read_master(centre, way)
            script.read_replica(way % LANES, centre, way)
    script.rsync()

    check_lane_counters(script)
    check_learner_counters(script)
    script.rd(STOP_TOP, TOP_CNT_RES0, res_slot=0)
    script.rd(STOP_TOP, TOP_CNT_RES1, res_slot=1)
    script.end()


# LEARNING

def exhaust_buckets(script, movers, spare, twins=None, ports=range(48)):
    """Moves every mover to each port in turn, one frame a slot, so that the last movers of each
    round find the bucket empty. The movers start on the last port, and the spare stands in for the one
    that stays there. With twins, two lanes also learn a new station in one slot on every sixth port."""
    home = ports[-1]
    learn(script, [(mac, home) for mac in movers], lanes=[0, 1, 2, 3])
    for port in ports:
        batch = movers
        if port == home:
            learn(script, [(spare, 0)])
            batch = movers[:-1] + [spare]
        if twins is not None and port % 6 == 0:
            twin = station(twins + port)
            script.dsc(0, BROADCAST, twin, VID_A, 0, port, strict=False)
            script.dsc(1, BROADCAST, twin, VID_A, 0, port, strict=False)
            script.bubble(2)
            script.bubble(3)
        for number, mac in enumerate(batch):
            for lane in range(LANES):
                if lane == number % LANES:
                    script.dsc(lane, BROADCAST, mac, VID_A, 0, port, strict=False)
                else:
                    script.bubble(lane)
    script.settle()
    return movers + [spare]


def test_learn(script):
    # the token refill period is set before anything else, so that no refill falls in the test
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 0xFFFF)
    standard_config(script)

    # new stations from every lane, seen as unicast in every lane
    script.note(1)
    news = [(station(0x500 + k), 4 + k) for k in range(8)]
    learn(script, news, lanes=[0, 1, 2, 3])
    for mac, _ in news:
        probe(script, mac)
    script.settle()
    script.check_tables(set_hash(FID_A, news[0][0]), [0])

    # the same address in another fid is another station
    learn(script, [(news[0][0], 40)], vid=VID_B)
    probe(script, news[0][0], vid=VID_B)
    probe(script, news[0][0], vid=VID_A)

    # refresh: a known source on its own port sends a refresh and changes nothing else
    script.note(2)
    for lane in range(LANES):
        script.dsc(lane, news[1][0], news[0][0], VID_A, 0, news[0][1])
    script.settle()
    script.read_age(set_hash(FID_A, news[0][0]), 0)
    script.rsync()

    # moves take a token of the new port; the fifth move to one port finds none
    script.note(3)
    movers = [mac for mac, _ in news[:5]]
    for number, mac in enumerate(movers):
        script.dsc(number % LANES, station(0x5FF), mac, VID_A, 0, 46)
        for lane in range(LANES):
            if lane != number % LANES:
                script.bubble(lane)
    script.settle()
    for mac in movers:
        probe(script, mac)
    script.settle()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_DROPPED))
    # the discarded move is sent again with the next frame and is discarded again
    script.dsc(1, station(0x5FF), movers[4], VID_A, 0, 46)
    script.settle()
    probe(script, movers[4])
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED))
    # moves to another port still have tokens
    script.dsc(2, station(0x5FF), movers[4], VID_A, 0, 45)
    script.settle()
    probe(script, movers[4])
    script.settle()

    # two lanes learning one station in one slot: one entry, on one of the two ports
    script.note(4)
    twin = station(0x5A0)
    script.dsc(0, station(0x5FF), twin, VID_A, 0, 33)
    script.dsc(1, station(0x5FF), twin, VID_A, 0, 33, strict=False)
    script.settle()
    probe(script, twin)
    script.read_master(set_hash(FID_A, twin), 0)
    script.read_master(set_hash(FID_A, twin), 1)
    script.rsync()

    # review case 3: a new or move never overwrites a static entry
    script.note(5)
    fixed = station(0x5B0)
    script.static(FID_A, fixed, 12)
    script.settle()
    for lane in range(LANES):
        script.dsc(lane, station(0x5FF), fixed, VID_A, 0, 13 + lane)
    script.settle()
    probe(script, fixed)
    script.read_master(set_hash(FID_A, fixed), 0)
    script.read_age(set_hash(FID_A, fixed), 0)
    script.rsync()
    # a static write over a learned station makes it static in place
    learned = station(0x5B1)
    learn(script, [(learned, 8)])
    script.static(FID_A, learned, 9)
    script.settle()
    probe(script, learned)
    script.dsc(3, station(0x5FF), learned, VID_A, 0, 8)
    script.settle()
    probe(script, learned)
    script.check_tables(set_hash(FID_A, learned), [0, 1])
    # delete static, then learned again as a dynamic entry
    script.static(FID_A, fixed, 12, delete=True)
    script.settle()
    probe(script, fixed)
    script.dsc(0, station(0x5FF), fixed, VID_A, 0, 14)
    script.settle()
    probe(script, fixed)
    script.check_tables(set_hash(FID_A, fixed), [0])

    # review case 1, static: refreshes in flight when an entry turns static leave code 3
    script.note(6)
    racer = station(0x5C0)
    learn(script, [(racer, 6)])
    script.stream(1, 200, station(0x500), racer, VID_A, 1, 6)
    script.wait(150)
    script.static(FID_A, racer, 6)
    script.settle()
    script.model.uncertain.add((1, LANE_CNT_LEARN))
    script.read_age(set_hash(FID_A, racer), 0)
    script.read_master(set_hash(FID_A, racer), 0)
    script.rsync()
    probe(script, racer, src=5)
    script.settle()

    # every port's bucket within one refill interval: four moves, then a fifth discarded with its
    # station left on the old port; a same-port event from a second lane in the same slot takes no token
    script.note(7)
    movers = [station(0x5D0 + k) for k in range(5)]
    for mac in exhaust_buckets(script, movers, station(0x5DF), twins=0x5E0):
        probe(script, mac)
    for port in range(0, 48, 6):
        probe(script, station(0x5E0 + port))
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED))

    # refills stop at MOVE_DEPTH in every bucket
    script.note(8)
    script.wr(STOP_LEARNER, LEARNER_MOVE_DEPTH, 6)
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 2)
    script.wait(400)
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 0xFFFF)
    script.rsync()
    script.model.learner.refill_full()
    movers = [station(0x5E80 + k) for k in range(7)]
    for mac in exhaust_buckets(script, movers, station(0x5E8F)):
        probe(script, mac)
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_MOVE_LIMITED,))

    # an event that waits in the queue behind a walk while a static write of its key overtakes it
    script.note(9)
    blocked_set = 0xB7
    blocked = mac_in_set(blocked_set, FID_A, 0x5F80)
    word = (12 << 56) | (FID_A << 48) | blocked
    script.wr(STOP_LEARNER, TBL_DATA_LO, word & MASK32)
    script.wr(STOP_LEARNER, TBL_DATA_HI, word >> 32)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_FID | (0xEE << 16))
    backlog = []
    number = 0
    while len(backlog) < 47:
        mac = station(0x5F00 + number, salt=0x5F)
        number += 1
        if set_hash(FID_A, mac) != blocked_set:
            backlog.append(mac)
    for number, mac in enumerate(backlog + [blocked]):
        for lane in range(LANES):
            if lane == number % LANES:
                script.dsc(lane, BROADCAST, mac, VID_A, 0, 13 + lane, strict=False)
            else:
                script.bubble(lane)
    script.wait(180)
    script.wr(STOP_LEARNER, TBL_CMD, CMD_ADD_STATIC)
    script.settle()
    script.wait_learner_idle()
    probe(script, blocked)
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_STATIC_BLOCKED, LEARNER_CNT_DROPPED))

    check_lane_counters(script)
    check_learner_counters(script, (LEARNER_CNT_DROPPED, LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_SET_FULL,
                                    LEARNER_CNT_AGED))

    # moves to one port in every slot with a refill every two slots: about half are discarded
    script.note(10)
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 2)
    burst = [station(0x5C00 + k, salt=0x5C) for k in range(40)]
    learn(script, [(mac, 8) for mac in burst], lanes=[0, 1, 2, 3])
    limited_before = script.model.learner.counters[LEARNER_CNT_MOVE_LIMITED]
    for number, mac in enumerate(burst):
        for lane in range(LANES):
            if lane == number % LANES:
                script.dsc(lane, BROADCAST, mac, VID_A, 0, 7, strict=False)
            else:
                script.bubble(lane)
    script.model.pending = []
    script.model.learner.counters[LEARNER_CNT_EVENTS] += len(burst)
    script.settle()
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_MOVE_LIMITED, expect=limited_before + 12, mask=MASK32,
                    at_least=True)
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_MOVE_LIMITED, expect=limited_before + 18, mask=MASK32,
                    at_most=True)
    script.model.uncertain.add((STOP_LEARNER, LEARNER_CNT_MOVE_LIMITED))
    for port in (7, 8):
        script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_PORT | (port << 8))
        script.model.learner.flush(FLUSH_PORT, port, 0)
        script.wait_learner_idle()
    for mac in burst[::5]:
        probe(script, mac)
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED))

    # every way of a full set is found again: the twelfth station comes from two lanes in one slot,
    # and then each of the sixteen moves to a port of its own
    script.note(11)
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 0xFFFF)
    script.model.learner.refill_full()
    master = script.model.learner.master
    full_set = next(index for index in range(SETS) if not any(master[index]))
    residents = [mac_in_set(full_set, FID_A, 0x5900 + way) for way in range(WAYS)]
    learn(script, [(mac, 20) for mac in residents[:11]], lanes=[0, 1, 2, 3])
    script.dsc(0, BROADCAST, residents[11], VID_A, 0, 21)
    script.dsc(1, BROADCAST, residents[11], VID_A, 0, 21, strict=False)
    script.settle()
    learn(script, [(mac, 20) for mac in residents[12:]], lanes=[0, 1, 2, 3])
    assert [script.model.learner.find(FID_A, mac) for mac in residents] == list(range(WAYS))
    script.check_tables(full_set, [10, 11, 12])
    # the discards of step 10 leave CNT_MOVE_LIMITED open, so the moves are checked against its value here
    limited_seen = 0xF1
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_MOVE_LIMITED, keep=limited_seen)
    for number, mac in enumerate(residents):
        assert script.model.learner.tokens[48 + number] > 0
        for lane in range(LANES):
            if lane == number % LANES:
                script.dsc(lane, BROADCAST, mac, VID_A, 0, 48 + number)
            else:
                script.bubble(lane)
    script.settle()
    for mac in residents:
        probe(script, mac)
    script.drain()
    script.check_tables(full_set, range(WAYS))
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_MOVE_LIMITED, expect=0, mask=MASK32, since=limited_seen)
    check_learner_counters(script)
    script.end()


# SOURCE PORTS 48 TO 63

VID_WIDE = 50       # fid 1, group 4
GROUP_WIDE = 4
HIGH_PORTS = range(48, 64)

# VLANS OF BOTH MACROS
# Each vid of the upper macro and its twin 2048 below share a row address and differ in fid and group.
UPPER_VLANS = {2048: (0x41, 0x81), 2049: (0x42, 0x82), 3000: (0x43, 0x83), 4095: (0x44, 0x84)}
LOWER_TWINS = {vid - 2048: (fid + 0x10, group + 0x10) for vid, (fid, group) in UPPER_VLANS.items()}
TWIN_MASKS = {
    0x81: 0x0000_0000_FFFF_0F0F, 0x82: 0x5555_0000_AAAA_0003, 0x83: 0x0F0F_F0F0_0000_1248, 0x84: 0xFFFF_0000_0000_8421,
    0x91: 0x0000_FFFF_0000_F0F0, 0x92: 0xAAAA_5555_0000_000C, 0x93: 0xF0F0_0F0F_1248_0000, 0x94: 0x0000_FFFF_8421_0000,
}


def test_src_high(script):
    # the token refill period is set before anything else, so that no refill falls in the test
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 0xFFFF)
    script.configure({VID_A: (FID_A, 1), VID_B: (FID_B, 2), VID_WIDE: (FID_A, GROUP_WIDE)},
                     {1: GROUP_MASKS[1], 2: GROUP_MASKS[2], GROUP_WIDE: MASK64})

    # new stations on every high port, seen as unicast from every lane
    script.note(1)
    highs = [(station(0x3000 + port), port) for port in HIGH_PORTS]
    learn(script, highs, lanes=[0, 1, 2, 3])
    for mac, port in highs:
        probe(script, mac)
        probe(script, mac, vid=VID_WIDE, src=port ^ 1)
    script.settle()
    for mac, _ in highs[5:8]:
        script.check_tables(set_hash(FID_A, mac), [script.model.learner.find(FID_A, mac)])

    # a frame from the station's own port sends a refresh, which the learner does not count
    script.note(2)
    for number, (mac, port) in enumerate(highs):
        script.dsc(number % LANES, BROADCAST, mac, VID_A, 0, port)
    script.settle()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED))

    # floods from high ports: the source bit leaves a group that holds it, and fid 0 stays empty
    script.note(3)
    unknown = station(0x30FF)
    for lane in range(LANES):
        for port in HIGH_PORTS:
            script.dsc(lane, unknown, sa_free(lane), VID_WIDE, port % 8, port)
            script.dsc(lane, unknown, sa_free(lane), VID_A, port % 8, port)
        script.dsc(lane, highs[5][0], station(0x30F0 + lane), VID_NONE, 0, 53 + 2 * (lane % 2))
    script.settle()
    for lane in range(LANES):
        probe(script, station(0x30F0 + lane))

    # unicast between high ports, and hairpin on ports 53 and 55 under the class threshold
    script.note(4)
    at_53 = highs[5][0]
    at_55 = highs[7][0]
    for lane in range(LANES):
        script.dsc(lane, at_55, sa_free(lane), VID_WIDE, 3, 53)
        script.dsc(lane, at_53, sa_free(lane), VID_WIDE, 3, 53)
    script.drain()
    for lane in range(LANES):
        script.wr(lane, LANE_CTRL, 1, nowait=True)
        script.wr(lane, LANE_THRESH + 3, 8, nowait=True)
    script.rsync()
    for depth in (7, 8):
        for lane in range(LANES):
            script.qd(lane, 3, depth)
        for lane in range(LANES):
            script.dsc(lane, at_53, sa_free(lane), VID_WIDE, 3, 53)
            script.dsc(lane, at_55, sa_free(lane), VID_WIDE, 3, 55)
            script.dsc(lane, at_55, sa_free(lane), VID_WIDE, 3, 53)
        script.drain()
    for lane in range(LANES):
        script.wr(lane, LANE_CTRL, 0, nowait=True)
    script.rsync()

    # a static entry on port 55 forwards there and is never learned over
    script.note(5)
    fixed = station(0x3100)
    script.static(FID_A, fixed, 55)
    script.settle()
    probe(script, fixed)
    for lane in range(LANES):
        script.dsc(lane, BROADCAST, fixed, VID_A, 0, 60 + lane)
    script.settle()
    probe(script, fixed, src=55)
    script.check_tables(set_hash(FID_A, fixed), [script.model.learner.find(FID_A, fixed)])

    # a flush of port 55 keeps stations on the ports that share its low bits
    script.note(6)
    aliases = [(station(0x3200 + port), port) for port in (7, 23, 39, 54, 63)]
    learn(script, aliases, lanes=[0, 1, 2, 3])
    for lane in range(LANES):
        for mac, _ in aliases:
            script.dsc(lane, mac, sa_free(lane), VID_A, lane, 55)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_PORT | (55 << 8))
    script.model.learner.flush(FLUSH_PORT, 55, 0)
    script.wait_learner_idle()
    for mac, _ in highs + aliases + [(fixed, 55)]:
        probe(script, mac)
    script.settle()

    # every high port's bucket: four moves, then a fifth discarded with its station left in place
    script.note(7)
    movers = [station(0x3300 + k) for k in range(5)]
    for mac in exhaust_buckets(script, movers, station(0x330F), ports=HIGH_PORTS):
        probe(script, mac)
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED))
    # the buckets of ports 0 to 47 are still full
    movers = [station(0x3400 + k) for k in range(5)]
    for mac in exhaust_buckets(script, movers, station(0x340F)):
        probe(script, mac)
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED))

    # refills stop at MOVE_DEPTH in every bucket. The depth is odd because a decrement with bit 1 or
    # bit 2 inverted still empties a bucket of 4 or 6 tokens in 4 or 6 moves.
    script.note(8)
    script.wr(STOP_LEARNER, LEARNER_MOVE_DEPTH, 7)
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 2)
    script.wait(400)
    script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 0xFFFF)
    script.rsync()
    script.model.learner.refill_full()
    movers = [station(0x3500 + k) for k in range(8)]
    for mac in exhaust_buckets(script, movers, station(0x350F), ports=range(64)):
        probe(script, mac)
    script.drain()
    check_learner_counters(script, (LEARNER_CNT_EVENTS, LEARNER_CNT_MOVE_LIMITED))

    check_lane_counters(script)
    check_learner_counters(script)
    script.end()


# STATIC ENTRIES AND AGING

def wait_sweep(script):
    """Waits for an aging sweep to start and then to end."""
    script.poll(STOP_LEARNER, LEARNER_STATUS, 0x3, 0x3, limit=20000)
    script.poll(STOP_LEARNER, LEARNER_STATUS, 0x1, 0x3, limit=20000)


def test_static_aging(script):
    standard_config(script)
    target = 0x33

    # DR6: a full set never gives up a static entry
    script.note(1)
    statics = [mac_in_set(target, FID_A, 0x600 + k) for k in range(WAYS - 1)]
    for number, mac in enumerate(statics):
        script.static(FID_A, mac, number)
    script.settle()
    dynamic = [mac_in_set(target, FID_A, 0x680 + k) for k in range(3)]
    learn(script, [(dynamic[0], 40)])
    probe(script, dynamic[0])
    learn(script, [(dynamic[1], 41)])
    probe(script, dynamic[0])
    probe(script, dynamic[1])
    for mac in statics:
        probe(script, mac, lanes=[statics.index(mac) % LANES])
    script.settle()
    script.check_tables(target, [WAYS - 1])

    # a static write takes the last dynamic way; then a new station finds every way static
    fifteenth = mac_in_set(target, FID_A, 0x6F0)
    script.static(FID_A, fifteenth, 44)
    script.settle()
    learn(script, [(dynamic[2], 42)])
    probe(script, dynamic[1])
    probe(script, dynamic[2])
    probe(script, fifteenth)
    script.static(FID_A, mac_in_set(target, FID_A, 0x6F1), 45)
    script.settle()
    check_learner_counters(script, (LEARNER_CNT_SET_FULL, LEARNER_CNT_STATIC_BLOCKED))
    # a static write of a key that is already static rewrites it in place, also in a full set, and
    # frames from static stations on other ports send no learn event
    script.static(FID_A, statics[0], 33)
    script.settle()
    probe(script, statics[0])
    for number, mac in enumerate(statics + [fifteenth]):
        script.dsc(number % LANES, BROADCAST, mac, VID_A, 0, 46)
    script.settle()
    check_learner_counters(script, (LEARNER_CNT_SET_FULL, LEARNER_CNT_STATIC_BLOCKED))
    for number, mac in enumerate(statics[:4]):
        script.static(FID_A, mac, number, delete=True)
    script.settle()
    script.check_tables(target, [0, WAYS - 1])

    # stations that will age, and one that is hit after the first sweep
    script.note(2)
    aging = [(station(0x700 + k), 20 + k) for k in range(6)]
    learn(script, aging, lanes=[0, 1, 2, 3])
    # a station for each of three lanes, each alone in its age row
    master = script.model.learner.master
    quiet_rows = [row for row in range(SETS // 2) if not any(master[2 * row]) and not any(master[2 * row + 1])]
    busy = [(mac_in_set(2 * quiet_rows[3 * k], FID_A, 0x7300 + k), 36 + k) for k in range(3)]
    learn(script, busy, lanes=[0, 1, 2])
    kept_static = station(0x7A0)
    script.static(FID_A, kept_static, 21)
    script.settle()
    # four full sets, two of each half of an age row, for refreshes and expiries in every way
    master = script.model.learner.master
    block = next(index for index in range(0, SETS, 4) if not any(any(master[index + k]) for k in range(4)))
    matrix = [[(mac_in_set(block + offset, FID_A, 0x7400 + 16 * offset + way), 24 + way % 8) for way in range(WAYS)]
              for offset in range(4)]
    learn(script, [entry for row in matrix for entry in row], lanes=[0, 1, 2, 3])

    # three sweeps; the bench follows them through the running bit
    period = 3500
    script.wr(STOP_LEARNER, LEARNER_AGE_PERIOD, period)
    script.rd(STOP_LEARNER, LEARNER_AGE_PERIOD)
    script.wr(STOP_LEARNER, LEARNER_CTRL, 1)
    wait_sweep(script)
    script.model.learner.sweep()
    for mac, _ in aging[:2]:
        script.read_age(set_hash(FID_A, mac), script.model.learner.find(FID_A, mac))
    script.rsync()
    # three lanes refresh their own stations in every slot; each lane has a refresh taken within four
    # slots, so all three codes are valid and hit while the frames still arrive
    with script.concurrent():
        for lane, (mac, port) in enumerate(busy):
            script.stream(lane, 400, BROADCAST, mac, VID_A, 0, port)
        script.wait(240)
        for mac, port in busy:
            script.model.learner.refresh(LearnEvent(LEARN_REFRESH, FID_A, mac, port))
            script.read_age(set_hash(FID_A, mac), script.model.learner.find(FID_A, mac))
    script.rsync()
    script.drain()
    # refresh of a valid entry between sweeps
    refreshed = aging[0]
    script.dsc(0, station(0x6FF), refreshed[0], VID_A, 0, refreshed[1])
    # odd ways of the first two matrix sets and even ways of the other two; every lane's last learn
    # event is one of these refreshes
    kept = [row[way] for offset, row in enumerate(matrix) for way in range(WAYS) if way % 2 == (offset < 2)]
    for number, (mac, port) in enumerate(kept):
        for lane in range(LANES):
            if lane == number % LANES:
                script.dsc(lane, BROADCAST, mac, VID_A, 0, port, strict=False)
            else:
                script.bubble(lane)
    script.settle()
    script.read_age(set_hash(FID_A, refreshed[0]), script.model.learner.find(FID_A, refreshed[0]))
    script.rsync()

    wait_sweep(script)
    script.model.learner.sweep()
    for mac, _ in aging:
        probe(script, mac)
    probe(script, kept_static)
    for mac in statics[4:8]:
        probe(script, mac)
    for number, (mac, _) in enumerate(entry for row in matrix for entry in row):
        probe(script, mac, lanes=[number % LANES])
    script.settle()
    script.rd(STOP_LEARNER, LEARNER_CNT_AGED)

    wait_sweep(script)
    script.model.learner.sweep()
    script.wr(STOP_LEARNER, LEARNER_CTRL, 0)
    script.wait_learner_idle()
    for mac, _ in aging:
        probe(script, mac)
    probe(script, kept_static)
    for mac in statics[4:]:
        probe(script, mac, lanes=[0])
    for number, (mac, _) in enumerate(entry for row in matrix for entry in row):
        probe(script, mac, lanes=[number % LANES])
    script.settle()
    script.check_tables(set_hash(FID_A, kept_static), [0])
    script.check_tables(target, [4, WAYS - 1])

    # a full set of hit entries with two static ways: fourteen new stations take the fourteen
    # dynamic ways in turn, wherever the round-robin pointer starts
    script.note(3)
    master = script.model.learner.master
    crowded = next(index for index in range(SETS) if not any(master[index]))
    olds = [mac_in_set(crowded, FID_A, 0x7C00 + k) for k in range(14)]
    walls = [mac_in_set(crowded, FID_A, 0x7C20 + k) for k in range(2)]
    learn(script, [(mac, 30) for mac in olds[:3]])
    script.static(FID_A, walls[0], 31)
    learn(script, [(mac, 30) for mac in olds[3:11]])
    script.static(FID_A, walls[1], 31)
    learn(script, [(mac, 30) for mac in olds[11:]])
    news = [mac_in_set(crowded, FID_A, 0x7C40 + k) for k in range(14)]
    for mac in news:
        script.dsc(0, BROADCAST, mac, VID_A, 0, 32, strict=False)
    script.model.pending = []
    learner = script.model.learner
    for old, new in zip(olds, news):
        learner.master[crowded][learner.find(FID_A, old)] = Entry(new, FID_A, 32)
    learner.counters[LEARNER_CNT_EVENTS] += len(news)
    script.settle()
    for number, mac in enumerate(olds + news + walls):
        probe(script, mac, lanes=[number % LANES])
    script.drain()

    # a sweep over sets whose way 8, the even way of row 4, holds each age code: valid, valid and hit,
    # static, and invalid beside a static or a hit way 9. Ways 0 to 7 are learned first and ways 8 and 9
    # one at a time, so that the victim order puts each station into the way of its number.
    script.note(4)
    master = script.model.learner.master
    quiet = [index for index in range(SETS) if not any(master[index])]
    valid_set, hit_set, static_set, empty_static, empty_hit = quiet[:5]
    members = {index: [mac_in_set(index, FID_A, 0x7E00 + 0x10 * number + way) for way in range(10)]
               for number, index in enumerate(quiet[:5])}
    home_ports = [20 + way % 8 for way in range(10)]

    def fill(index, statics=(), deleted=None):
        entries = list(zip(members[index], home_ports))
        learn(script, entries[:8], lanes=[0, 1, 2, 3])
        for way in (8, 9):
            if way in statics:
                script.static(FID_A, *entries[way])
                script.settle()
            else:
                learn(script, [entries[way]])
        if deleted is not None:
            script.static(FID_A, members[index][deleted], home_ports[deleted], delete=True)
            script.settle()

    def sweep_once():
        script.wr(STOP_LEARNER, LEARNER_CTRL, 1)
        wait_sweep(script)
        script.wr(STOP_LEARNER, LEARNER_CTRL, 0)
        script.rsync()
        script.model.learner.sweep()

    script.wr(STOP_LEARNER, LEARNER_AGE_PERIOD, 3000)
    fill(valid_set)
    fill(empty_static, statics=(8, 9), deleted=8)
    sweep_once()
    for way in (1, 9):
        script.dsc(way % LANES, station(0x6FF), members[valid_set][way], VID_A, 0, home_ports[way])
    fill(hit_set)
    fill(static_set, statics=(8,))
    fill(empty_hit, statics=(8,), deleted=8)
    script.settle()
    assert [learner.age[index][8] for index in quiet[:5]] == [AGE_VALID, AGE_HIT, AGE_STATIC, AGE_INVALID, AGE_INVALID]
    present = {mac for index in quiet[:5] for mac in members[index] if learner.find(FID_A, mac) is not None}
    sweep_once()
    script.rd(STOP_LEARNER, LEARNER_CNT_AGED)
    for index in quiet[:5]:
        script.check_tables(index, [0, 7, 8, 9])
    for number, mac in enumerate(mac for index in quiet[:5] for mac in members[index]):
        probe(script, mac, lanes=[number % LANES])
    script.drain()

    # the aged stations are learned again into their own ways, and new ones take the empty way 8
    aged = [(mac, home_ports[way]) for index in quiet[:5] for way, mac in enumerate(members[index])
            if mac in present and learner.find(FID_A, mac) is None]
    learn(script, aged, lanes=[0, 1, 2, 3])
    newcomers = [(mac_in_set(index, FID_A, 0x7E80 + number), 30 + number)
                 for number, index in enumerate((empty_static, empty_hit))]
    learn(script, newcomers, lanes=[0, 1])
    for index in quiet[:5]:
        script.check_tables(index, [8])
    for number, (mac, _) in enumerate(aged + newcomers):
        probe(script, mac, lanes=[number % LANES])
    script.drain()

    check_learner_counters(script)
    check_lane_counters(script)
    script.end()


# FLUSHES

# Events counted 1,200 load frames into a walk under full load, one slot in two for events. The
# sequencer is about 32 frames ahead of the transfers and the two reads take a ring round trip each.
WALK_EVENTS_LOW = 540
WALK_EVENTS_HIGH = 640


def test_flush(script):
    standard_config(script)
    target = 0x77

    # DR5: two stations of one port in one set, in different rows
    script.note(1)
    doomed = [mac_in_set(target, FID_A, 0x800 + k) for k in range(5)]
    layout = [(doomed[0], 5), (doomed[1], 9), (doomed[2], 9), (doomed[3], 5), (doomed[4], 9)]
    for mac, port in layout:
        learn(script, [(mac, port)])
    # the rest of the set, so that every way holds a station of the flushed port or of another
    layout += [(mac_in_set(target, FID_A, 0x810 + k), 5 if k % 2 else 9) for k in range(WAYS - 5)]
    learn(script, layout[5:])
    others = [(station(0x880 + k), 5 if k % 2 else 7) for k in range(12)]
    learn(script, others, lanes=[0, 1, 2, 3])
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_PORT | (5 << 8))
    script.model.learner.flush(FLUSH_PORT, 5, 0)
    # a second flush while one runs is refused
    script.ring_raw(STOP_LEARNER, True, LEARNER_FLUSH, FLUSH_ALL, allow=ALLOW_ERROR)
    script.wait_learner_idle()
    for mac, _ in layout + others:
        probe(script, mac)
    script.settle()
    script.check_tables(target, range(5))

    # flush of a fid, then of everything but static entries
    script.note(2)
    in_b = [(station(0x900 + k), 10 + k) for k in range(6)]
    learn(script, in_b, vid=VID_B, lanes=[0, 1, 2, 3])
    fixed = station(0x9A0)
    script.static(FID_B, fixed, 30)
    script.settle()
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_FID | (FID_B << 16))
    script.model.learner.flush(FLUSH_FID, 0, FID_B)
    script.wait_learner_idle()
    for mac, _ in in_b + others:
        probe(script, mac, vid=VID_B)
        probe(script, mac, vid=VID_A)
    probe(script, fixed, vid=VID_B)
    script.settle()
    edges = [(mac_in_set(index, FID_A, 0x9C0 + index), 11) for index in (0x00, 0x01, 0x7F, 0x80, 0xFE)]
    edges += [(mac_in_set(0xFF, FID_A, 0x9D0 + way), 12 + way % 4) for way in range(WAYS)]
    learn(script, edges, lanes=[0, 1, 2, 3])
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.model.learner.flush(FLUSH_ALL, 0, 0)
    script.wait_learner_idle()
    for mac, _ in others:
        probe(script, mac)
    for number, (mac, _) in enumerate(edges):
        probe(script, mac, lanes=[number % LANES])
    probe(script, fixed, vid=VID_B)
    script.settle()

    # review cases 1 and 4: a port flush under full learning load while lane 0 learns a new
    # station every frame and lane 1 keeps refreshing a station of the flushed port
    script.note(3)
    keeper = station(0xA00)
    learn(script, [(keeper, 40)])
    victim_set = 0x3C
    refreshed = mac_in_set(victim_set, FID_A, 0xA10)
    learn(script, [(refreshed, 6)])
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_PORT | (6 << 8))
    script.model.learner.flush(FLUSH_PORT, 6, 0)
    events_before = script.model.learner.counters[LEARNER_CNT_EVENTS]
    load = []
    number = 0
    while len(load) < 4200:
        mac = station(0xB000 + number, salt=0x0B)
        number += 1
        # the load stays out of the destination's set, where it would take the round-robin way
        if set_hash(FID_A, mac) not in (victim_set, set_hash(FID_A, keeper)):
            load.append(mac)
    with script.concurrent():
        script.stream(1, 4400, keeper, refreshed, VID_A, 3, 6)
        for number, mac in enumerate(load):
            script.dsc(0, keeper, mac, VID_A, 1, 7, strict=False)
            if number == 1200:
                # while both wait, events and walk steps alternate exactly
                script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, expect=events_before + WALK_EVENTS_LOW,
                                mask=MASK32, at_least=True)
                script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, expect=events_before + WALK_EVENTS_HIGH,
                                mask=MASK32, at_most=True)
    script.model.pending = []
    for counter in (LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED):
        script.model.uncertain.add((STOP_LEARNER, counter))
    for lane in (0, 1):
        script.model.uncertain.add((lane, LANE_CNT_LEARN))
    # the sequencer has queued the last load frame; the flush began with the load and ends
    # within the specification's 4,096 slots under full load
    script.wait(300)
    script.rd(STOP_LEARNER, LEARNER_STATUS, mask=0x2)
    # events keep at least one slot in two during the walk
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, expect=events_before + 1800, mask=MASK32,
                    at_least=True)
    script.settle()
    # every station of the load is learned once it is sent again at a rate the learner takes
    for count, mac in enumerate(load[:400]):
        for lane in range(LANES):
            if lane == count % LANES:
                script.dsc(lane, keeper, mac, VID_A, 1, 7, strict=False)
            else:
                script.bubble(lane)
    script.settle()
    script.model.pending = []
    for mac in load[:400]:
        script.model.learner.master_install(FID_A, mac, 7)
    for mac in load[:400:7]:
        probe(script, mac)
    # the refreshed station was cleared once and learned again into the same way with a hit
    script.model.learner.master_install(FID_A, refreshed, 6)
    script.check_tables(victim_set, [0, 1])
    check_lane_counters(script)

    # a flush written during a sweep starts in the cycle after the sweep's last step and must still
    # reach every row of sets 0 and 1, the first it walks
    script.note(4)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.model.learner.flush(FLUSH_ALL, 0, 0)
    script.wait_learner_idle()
    master = script.model.learner.master
    corner = [(mac_in_set(index, FID_A, 0xC00 + 0x20 * index + way), 20 + way % 8)
              for index in (0x00, 0x01) for way in range(WAYS) if master[index][way] is None]
    learn(script, corner, lanes=[0, 1, 2, 3])
    script.wr(STOP_LEARNER, LEARNER_AGE_PERIOD, 5000)
    script.wr(STOP_LEARNER, LEARNER_CTRL, 1)
    script.poll(STOP_LEARNER, LEARNER_STATUS, 0x3, 0x3, limit=20000)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.wr(STOP_LEARNER, LEARNER_CTRL, 0)
    script.model.learner.sweep()
    script.model.learner.flush(FLUSH_ALL, 0, 0)
    script.wait_learner_idle()
    for number, (mac, _) in enumerate(corner):
        probe(script, mac, lanes=[number % LANES])
    script.drain()
    script.end()


# WORKLOAD

def test_workload(script, slots=3600, new_every=4, seed=7):
    rng = random.Random(seed)
    standard_config(script)
    for lane in (0, 2):
        script.wr(lane, LANE_CTRL, 1, nowait=True)
        for pcp in range(8):
            script.wr(lane, LANE_THRESH + pcp, 100, nowait=True)
    script.rsync()
    for pcp in range(8):
        script.qd(0, pcp, 50 if pcp < 4 else 150)
        script.qd(2, pcp, 150 if pcp < 4 else 50)

    # warm-up: one new station a slot across the lanes, so nothing is dropped
    known = []
    for number in range(96):
        port = rng.randrange(48)
        known.append((station(0xC00 + number, salt=0x0C), port))
    for number, (mac, port) in enumerate(known + known):
        lane = number % LANES
        for other in range(LANES):
            if other == lane:
                script.dsc(lane, BROADCAST, mac, VID_A if number < len(known) else VID_B, number % 8, port)
            else:
                script.bubble(other)
    script.settle()

    # sustained: all lanes every slot; one new station every few slots
    fresh = []
    born = {}
    new_count = 0
    for slot in range(slots):
        newcomer_lane = (slot // new_every) % LANES if slot % new_every == 0 else None
        for lane in range(LANES):
            pcp = rng.randrange(8)
            if lane == newcomer_lane:
                mac = station(0xD000 + new_count, salt=0x0D)
                port = rng.randrange(48)
                new_count += 1
                source = (mac, port)
                born[mac] = slot
            else:
                source = rng.choice(known)
            choice = rng.random()
            settled = [entry for entry in fresh if slot - born[entry[0]] > 160]
            if choice < 0.45:
                destination = rng.choice(settled or known)[0]
            elif choice < 0.7:
                mates = [entry for entry in known if entry[1] == source[1] and entry[0] != source[0]]
                destination = rng.choice(mates)[0] if mates else rng.choice(known)[0]
            elif choice < 0.85:
                destination = station(0xE000 + rng.randrange(4096), salt=0x0E)
            else:
                destination = BROADCAST
            vid = VID_A if lane == newcomer_lane or rng.random() < 0.8 else VID_B
            script.dsc(lane, destination, source[0], vid, pcp, source[1], window=True, strict=False)
            if lane == newcomer_lane:
                fresh.append(source)
        # learn events become visible well after their slot
        retire_before = slot - 150
        script.model.pending = [event for event in script.model.pending if event.kind != 3]
        while script.model.pending and born.get(script.model.pending[0].mac, -1) <= retire_before:
            event = script.model.pending.pop(0)
            script.model.learner.process(event)
    script.settle()

    # DR2: every new station was learned and nothing was dropped
    for number, (mac, port) in enumerate(fresh):
        script.dsc(number % LANES, mac, sa_free(number % LANES), VID_A, 0, 47)
    script.settle()
    script.rd(STOP_LEARNER, LEARNER_CNT_DROPPED)
    script.rd(STOP_LEARNER, LEARNER_CNT_EVENTS)
    check_lane_counters(script)
    script.rd(STOP_TOP, TOP_CNT_RES0, res_slot=0)
    script.rd(STOP_TOP, TOP_CNT_RES1, res_slot=1)
    script.end()


# REGISTER RING

def test_ring(script):
    # reset values of every stop
    script.note(1)
    with script.parallel():
        for lane in range(LANES):
            script.rd(lane, LANE_CTRL, nowait=True)
            script.rd(lane, LANE_STATUS, nowait=True)
            for pcp in range(8):
                script.rd(lane, LANE_THRESH + pcp, nowait=True)
            for counter in (LANE_CNT_ACCEPTED, LANE_CNT_UNICAST, LANE_CNT_HAIRPIN, LANE_CNT_FLOOD, LANE_CNT_LEARN):
                script.rd(lane, counter, nowait=True)
        for register in (LEARNER_CTRL, LEARNER_STATUS, LEARNER_AGE_PERIOD, LEARNER_MOVE_REFILL, LEARNER_MOVE_DEPTH,
                         LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED, LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_SET_FULL,
                         LEARNER_CNT_AGED, LEARNER_CNT_STATIC_BLOCKED):
            script.rd(STOP_LEARNER, register, nowait=True)
        script.rd(STOP_TOP, TOP_ID, nowait=True)
        script.rd(STOP_TOP, TOP_STATUS, nowait=True)
        script.rd(STOP_TOP, TOP_CNT_RES0, res_slot=0, nowait=True)
        script.rd(STOP_TOP, TOP_CNT_RES1, res_slot=1, nowait=True)
    script.rsync()

    # writes and reads of every writable register, undefined bits set
    script.note(2)
    with script.parallel():
        for lane in range(LANES):
            script.wr(lane, LANE_CTRL, 0xFFFF_FFFF, nowait=True)
            script.rd(lane, LANE_CTRL, nowait=True)
            for pcp in range(8):
                script.wr(lane, LANE_THRESH + pcp, 0xABCD_0000 | (0x1111 * pcp + 0x10 * lane + 1), nowait=True)
            for pcp in range(8):
                script.rd(lane, LANE_THRESH + pcp, nowait=True)
            script.wr(lane, TBL_INDEX, 0xFFFF_F000 | (0x5A5 + lane), nowait=True)
            script.rd(lane, TBL_INDEX, nowait=True)
            script.wr(lane, TBL_DATA_LO, 0x1234_5678 + lane, nowait=True)
            script.wr(lane, TBL_DATA_HI, 0x8765_4321 - lane, nowait=True)
            script.rd(lane, TBL_DATA_LO, nowait=True)
            script.rd(lane, TBL_DATA_HI, nowait=True)
            script.rd(lane, TBL_INDEX, nowait=True)
            script.wr(lane, LANE_CTRL, 0, nowait=True)
            script.rd(lane, LANE_CTRL, nowait=True)
            script.rd(lane, TBL_INDEX, nowait=True)
            # read-only registers ignore writes
            script.wr(lane, LANE_STATUS, 0, nowait=True)
            script.rd(lane, LANE_STATUS, nowait=True)
            script.wr(lane, LANE_CNT_FLOOD, 0x55, nowait=True)
            script.rd(lane, LANE_CNT_FLOOD, nowait=True)
            script.rd(lane, TBL_CMD, nowait=True)
        script.wr(STOP_LEARNER, LEARNER_AGE_PERIOD, 0xFFFF_FFF0, nowait=True)
        script.rd(STOP_LEARNER, LEARNER_AGE_PERIOD, nowait=True)
        script.wr(STOP_LEARNER, LEARNER_MOVE_REFILL, 0x0001_2345, nowait=True)
        script.rd(STOP_LEARNER, LEARNER_MOVE_REFILL, nowait=True)
        script.wr(STOP_LEARNER, LEARNER_MOVE_DEPTH, 0x13, nowait=True)
        script.rd(STOP_LEARNER, LEARNER_MOVE_DEPTH, nowait=True)
        script.wr(STOP_LEARNER, LEARNER_MOVE_DEPTH, 4, nowait=True)
        script.wr(STOP_LEARNER, TBL_INDEX, 0xABC, nowait=True)
        script.rd(STOP_LEARNER, TBL_INDEX, nowait=True)
        script.wr(STOP_LEARNER, TBL_DATA_LO, 0xCAFE_F00D, nowait=True)
        script.wr(STOP_LEARNER, TBL_DATA_HI, 0x0BAD_BEEF, nowait=True)
        script.rd(STOP_LEARNER, TBL_DATA_LO, nowait=True)
        script.rd(STOP_LEARNER, TBL_DATA_HI, nowait=True)
        script.rd(STOP_LEARNER, TBL_INDEX, nowait=True)
        script.wr(STOP_LEARNER, LEARNER_CNT_AGED, 7, nowait=True)
        script.rd(STOP_LEARNER, LEARNER_CNT_AGED, nowait=True)
        script.wr(STOP_LEARNER, LEARNER_STATUS, 0, nowait=True)
        script.rd(STOP_LEARNER, LEARNER_STATUS, nowait=True)
        script.wr(STOP_TOP, TOP_ID, 0, nowait=True)
        script.rd(STOP_TOP, TOP_ID, nowait=True)
        script.wr(STOP_TOP, TOP_STATUS, 0, nowait=True)
        script.rd(STOP_TOP, TOP_STATUS, nowait=True)
    script.rsync()

    # unmapped addresses and a station replica write give errors
    script.note(3)
    with script.parallel():
        for stop in range(6):
            for addr in (0x0006, 0x0040, 0x7FFF, 0xFFFF):
                script.rd(stop, addr, nowait=True)
                script.wr(stop, addr, 0x1, nowait=True)
        for lane in range(LANES):
            script.wr(lane, TBL_INDEX, 0x123, nowait=True)
            script.wr(lane, TBL_CMD, TABLE_STATION | 0x100, nowait=True)
    script.rsync()

    # VLAN writes keep the other entries of their row; both VLAN macros and the row ends
    script.note(4)
    with script.parallel():
        for lane in range(LANES):
            for vid in list(range(8, 16)) + [0, 7, 2048, 2055, 4095]:
                script.vlan(lane, vid, (vid * 7 + lane) & 0xFF, (vid * 3 + 1) & 0xFF)
        for lane in range(LANES):
            for vid in list(range(8, 16)) + [0, 7, 2048, 2055, 4095, 16, 2047]:
                script.read_vlan(lane, vid)
    script.rsync()
    # overwrite one entry of a row and read the whole row again
    with script.parallel():
        for lane in range(LANES):
            script.vlan(lane, 12, 0xEE, 0x77)
            for vid in range(8, 16):
                script.read_vlan(lane, vid)
    script.rsync()

    # flood rows
    with script.parallel():
        for lane in range(LANES):
            for group, mask in ((0, 0x0000_FFFF_0000_FFFF), (1, 0x0123_4567_89AB_CDEF), (255, 0xFFFF_FFFF_FFFF_FFFF)):
                script.flood(lane, group, mask ^ lane)
            for group in (0, 1, 2, 255):
                script.read_flood(lane, group)
    script.rsync()

    # table writes read back through the data registers with no table read between
    # Only a table read loads TBL_DATA_LO and TBL_DATA_HI. The VLAN write leaves data in the bits that
    # its entry ignores and in TBL_DATA_HI, and the flood write replaces a mask that differs in both
    # halves, so that a write which loads either register, with its row or with the entry, shows here.
    with script.parallel():
        for lane in range(LANES):
            script.wr(lane, TBL_DATA_LO, 0xC3A5_A400 | (0x5B ^ lane), nowait=True)
            script.wr(lane, TBL_DATA_HI, 0x9C00_0F5A ^ (lane << 20), nowait=True)
            script.wr(lane, TBL_INDEX, 13, nowait=True)
            script.wr(lane, TBL_CMD, TABLE_VLAN | 0x100, nowait=True)
            script.rd(lane, TBL_DATA_LO, nowait=True)
            script.rd(lane, TBL_DATA_HI, nowait=True)
            script.rd(lane, TBL_INDEX, nowait=True)
            for vid in range(8, 16):
                script.read_vlan(lane, vid)
            script.wr(lane, TBL_DATA_LO, 0x3C5A_96E1 ^ lane, nowait=True)
            script.wr(lane, TBL_DATA_HI, 0xE169_A5C3 ^ lane, nowait=True)
            script.wr(lane, TBL_INDEX, 0x301, nowait=True)
            script.wr(lane, TBL_CMD, TABLE_FLOOD | 0x100, nowait=True)
            script.rd(lane, TBL_DATA_LO, nowait=True)
            script.rd(lane, TBL_DATA_HI, nowait=True)
            script.rd(lane, TBL_INDEX, nowait=True)
            script.read_flood(lane, 1)
    script.rsync()

    # station replica and master reads after learning through traffic
    script.note(5)
    script.configure({VID_A: (FID_A, 1)}, {1: ALL_PORTS})
    stations = [(station(0x1000 + k), k) for k in range(4)]
    learn(script, stations, lanes=[0, 1, 2, 3])
    for mac, _ in stations:
        script.check_tables(set_hash(FID_A, mac), [0, 1])

    # a busy stop answers a second request in its own flit and does not carry it out
    script.note(6)
    for stop in range(6):
        register = LANE_THRESH if stop < 4 else (LEARNER_AGE_PERIOD if stop == STOP_LEARNER else TOP_ID)
        script.wr(stop, register, 0x0000_0055, nowait=True)
        script.ring_raw(stop, True, register, 0x0000_00AA, allow=ALLOW_BUSY, same_flit=True, nowait=True,
                        force=True)
        script.rsync()
        script.rd(stop, register)
    # a read behind a read
    for stop in range(6):
        script.rd(stop, LANE_STATUS if stop < 4 else 1, nowait=True)
        script.ring_raw(stop, False, 1, allow=ALLOW_BUSY, same_flit=True, nowait=True, force=True)
        script.rsync()

    # responses wait for an empty flit
    script.note(7)
    for stop in range(6):
        script.rd(stop, 1, nowait=True)
    script.fill(60)
    script.rsync()
    script.rd(0, LANE_CTRL, nowait=True)
    script.fill(40)
    script.rd(5, TOP_ID, nowait=True)
    script.fill(3)
    script.rd(STOP_LEARNER, LEARNER_MOVE_DEPTH, nowait=True)
    script.fill(25)
    script.rsync()

    # requests to all stops back to back
    for round_number in range(4):
        for stop in (5, 4, 3, 2, 1, 0):
            script.rd(stop, 1, nowait=True)
    script.rsync()

    # lookups in both VLAN macros: one station known in both fids of a pair on different ports, and
    # one known only below
    script.note(8)
    script.configure({**UPPER_VLANS, **LOWER_TWINS}, TWIN_MASKS)
    with script.parallel():
        for lane in range(LANES):
            for vid in list(UPPER_VLANS) + list(LOWER_TWINS):
                script.read_vlan(lane, vid)
    script.rsync()
    pairs = list(zip(UPPER_VLANS, LOWER_TWINS))
    shared = [station(0x1400 + number) for number in range(len(pairs))]
    below = [station(0x1410 + number) for number in range(len(pairs))]
    for number, (upper, lower) in enumerate(pairs):
        learn(script, [(shared[number], 8 + number)], vid=upper, lanes=[number])
        learn(script, [(shared[number], 12 + number), (below[number], 16 + number)], vid=lower,
              lanes=[(number + 1) % LANES, (number + 2) % LANES])
    for number, (upper, lower) in enumerate(pairs):
        for vid in (upper, lower):
            for lane in range(LANES):
                script.dsc(lane, shared[number], sa_free(lane), vid, lane, 40 + lane)
                kind = script.dsc(lane, below[number], sa_free(lane), vid, lane, 44 + lane).kind
                assert kind == (KIND_FLOOD if vid == upper else KIND_UNICAST)
                script.dsc(lane, station(0x14FF), sa_free(lane), vid, lane, 4 * number + lane)
                script.dsc(lane, BROADCAST, sa_free(lane), vid, lane, 48 + 4 * number + lane)
    script.drain()
    for number, (upper, lower) in enumerate(pairs):
        for fid in (UPPER_VLANS[upper][0], LOWER_TWINS[lower][0]):
            script.check_tables(set_hash(fid, shared[number]), [script.model.learner.find(fid, shared[number])])
    script.end()


# RESETS

def ring_traffic(script):
    """Requests to every stop without waiting, so that some are in flight at a reset."""
    for stop in (0, 4, 5, 1, 2, 3):
        script.rd(stop, 0 if stop != STOP_TOP else TOP_ID, nowait=True)


def lane_streams(script, count, vid=VID_A, da=None):
    for lane in range(LANES):
        script.stream(lane, count, da if da is not None else station(0x100), sa_free(lane), vid, lane, 40 + lane)


def test_ring_reset(script):
    standard_config(script)
    learn(script, [(station(0x100), 5)])

    # ring reset in mid-traffic: lookups and learning go on
    script.note(1)
    lane_streams(script, 300)
    fresh = [(station(0x1100 + k), 6 + k) for k in range(6)]
    ring_traffic(script)
    script.wait(100)
    script.ring_reset(length_ps=40000, offset_ps=300)
    ring_traffic(script)
    script.rsync()
    script.drain()
    learn(script, fresh)
    script.ring_reset(length_ps=16000, offset_ps=700)
    for mac, _ in fresh:
        probe(script, mac)
    script.drain()
    check_lane_counters(script)

    # a ring reset in each cycle of a register write's handshake
    script.note(2)
    stops = [0, 1, STOP_LEARNER, 2, 3, STOP_TOP]
    for delay in range(0, 64):
        stop = stops[delay % len(stops)]
        if stop < 4:
            register, mask = LANE_THRESH + delay % 8, 0xFFFF
        else:
            register, mask = (LEARNER_AGE_PERIOD, MASK32) if stop == STOP_LEARNER else (TOP_ID, MASK32)
        old = script.model.ring(stop, False, register, 0)[1]
        new = old if stop == STOP_TOP else 0x100 + delay
        script.ring_raw(stop, True, register, new, allow=ALLOW_DONE | ALLOW_NONE, launch_sync=True, nowait=True)
        script.wait(delay)
        script.ring_reset(length_ps=16000, offset_ps=(delay * 137) % 1000)
        # the first request after the stops leave reset; the write is done or dropped
        script.ring_raw(stop, False, register, allow=ALLOW_DONE, expect=old, mask=mask, alternate=new)
        script.wr(stop, register, new)
    script.rsync()

    # a ring reset while a table write is under way
    for delay in range(0, 44, 3):
        lane = delay % LANES
        vid = 100 + delay
        script.wr(lane, TBL_DATA_LO, (FID_B << 0) | (2 << 8))
        script.wr(lane, TBL_INDEX, vid)
        script.ring_raw(lane, True, TBL_CMD, 0x100, allow=ALLOW_DONE | ALLOW_NONE, launch_sync=True, nowait=True)
        script.wait(delay)
        script.ring_reset(length_ps=16000, offset_ps=(delay * 211) % 1000)
        script.wr(lane, TBL_INDEX, vid)
        script.wr(lane, TBL_CMD, TABLE_VLAN)
        script.ring_raw(lane, False, TBL_DATA_LO, allow=ALLOW_DONE, expect=0, mask=0xFFFF,
                        alternate=FID_B | (2 << 8))
        # the lane then uses a known mapping
        script.vlan(lane, vid, FID_B, 2)
        script.rsync()
    script.end()


def recover(script):
    """First accesses after a core reset: a descriptor in the first ready cycle, then the ring."""
    for lane in range(LANES):
        script.dsc(lane, station(0x100), sa_free(lane), VID_A, lane, 40 + lane)
    # during the table clear the stops answer with errors in the request's own flit, and a write is
    # not carried out
    script.ring_raw(STOP_TOP, False, TOP_ID, allow=ALLOW_ERROR, same_flit=True)
    script.ring_raw(STOP_LEARNER, True, LEARNER_AGE_PERIOD, 0x0000_7700, allow=ALLOW_ERROR, same_flit=True)
    script.ring_raw(STOP_LEARNER, False, LEARNER_STATUS, allow=ALLOW_ERROR, same_flit=True)
    script.wait_ready(ring_cycles=0)
    script.ring_raw(STOP_TOP, False, TOP_STATUS, allow=ALLOW_DONE | ALLOW_ERROR, expect=0x1F, mask=0x1F)
    script.ring_raw(STOP_LEARNER, False, LEARNER_STATUS, allow=ALLOW_DONE | ALLOW_ERROR, expect=0x1, mask=0x3)
    script.poll(STOP_TOP, TOP_STATUS, 0x1F, 0x1F)
    script.rd(STOP_LEARNER, LEARNER_STATUS)
    script.rd(STOP_LEARNER, LEARNER_AGE_PERIOD)


def core_reset_with_depths(script, last, pcp, depth, length_ps=16000, offset_ps=600):
    """A core reset whose first cycles carry a depth update to every lane, the one to lane last at the
    end. The reset must drop them all."""
    script.emit(OP_CORE_RESET, flags=1, count=length_ps, low=(depth << 48) | (last << 36) | (pcp << 32) | offset_ps)
    script.model.core_reset()
    script.wait_ready()


def core_reset_through_depths(script, last, pcp, depth, length_ps=36000, offset_ps=600):
    """A core reset with a depth update in each of its cycles, every lane and class in turn, and two to
    lane last, classes pcp and pcp + 1, before the reset synchronizer releases. The reset drops them all."""
    script.emit(OP_CORE_RESET, flags=2, count=length_ps, low=(depth << 48) | (last << 36) | (pcp << 32) | offset_ps)
    script.model.core_reset()
    for lane in range(LANES):
        for pcp_index in range(8):
            script.model.depth_update(lane, pcp_index, depth, in_reset=True)
    script.wait_ready(ring_cycles=0)


# Frames of each lane's stream in step 6. Lanes 0 and 2 fill res0 and lanes 1 and 3 res1, so each
# slot counts 132,000 results (0x2_03A0) and more.
COUNTER_FRAMES = 66_000


def test_core_reset(script):
    standard_config(script)
    stations = [(station(0x2000 + k), 4 + k) for k in range(8)]
    learn(script, stations, lanes=[0, 1, 2, 3])

    # DR4: core reset in mid-traffic with learning and replica writes in flight
    script.note(1)
    touched = []
    for slot in range(40):
        for lane in range(LANES):
            mac = station(0x2100 + 4 * slot + lane)
            touched.append(mac)
            script.dsc(lane, stations[slot % 8][0], mac, VID_A, 0, 20 + lane, strict=False)
    ring_traffic(script)
    script.model.pending = []
    script.core_reset(length_ps=20000, offset_ps=400, wait_ready=False)
    recover(script)

    # every table is clear and every replica equals the master
    script.note(2)
    for mac in touched[-16:] + [mac for mac, _ in stations[:4]]:
        script.check_tables(set_hash(FID_A, mac), [0])
    for mac, _ in stations:
        probe(script, mac)
    script.drain()
    check_lane_counters(script)
    check_learner_counters(script)

    # the tables fill again and the replicas follow the master
    standard_config(script)
    learn(script, stations, lanes=[0, 1, 2, 3])
    for mac, _ in stations:
        probe(script, mac)
    for mac, _ in stations[:3]:
        script.check_tables(set_hash(FID_A, mac), [0, 1])
    for mac in touched[-8:]:
        script.compare_replicas(set_hash(FID_A, mac), [0, 1])

    # a core reset in each cycle of a register write's handshake, every stop in turn
    script.note(3)
    stops = [0, 1, STOP_LEARNER, 2, 3, STOP_TOP]
    for delay in range(0, 64):
        stop = stops[delay % len(stops)]
        register = LANE_THRESH + 1 if stop < 4 else (LEARNER_AGE_PERIOD if stop == STOP_LEARNER else TOP_ID)
        script.ring_raw(stop, True, register, 0x3000 + delay, allow=ALLOW_DONE | ALLOW_ERROR | ALLOW_NONE,
                        launch_sync=True, nowait=True)
        script.wait(delay)
        script.core_reset(length_ps=16000, offset_ps=(delay * 173) % 1000, wait_ready=False)
        recover(script)
        script.rd(stop, register)
    script.rsync()

    # a core reset during an aging sweep and a flush
    script.note(4)
    standard_config(script)
    learn(script, stations, lanes=[0, 1, 2, 3])
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.wait(600)
    script.core_reset(length_ps=16000, offset_ps=250, wait_ready=False)
    recover(script)
    script.rd(STOP_LEARNER, LEARNER_STATUS, mask=0x3)
    for mac, _ in stations[:4]:
        script.check_tables(set_hash(FID_A, mac), [0])

    # queue depths and result counters across core resets
    # Every depth is 0xFFFF when a reset comes, the last update only a cycle before it and more in
    # its first cycles, and the threshold is 1 on both sides. A depth bit or an update that outlives
    # the reset then turns a hairpin into a flood. The top's update register holds one update, so
    # each lane in turn takes the last one before and during a reset.
    script.note(5)
    home = (station(0x2300), 12)

    def relay_on():
        with script.parallel():
            for lane in range(LANES):
                script.wr(lane, LANE_CTRL, 1, nowait=True)
                for pcp in range(8):
                    script.wr(lane, LANE_THRESH + pcp, 1, nowait=True)
        script.rsync()

    def hairpins():
        for lane in range(LANES):
            for pcp in range(8):
                script.dsc(lane, home[0], sa_free(lane), VID_A, pcp, home[1])
        script.drain()

    def result_counters():
        script.rd(STOP_TOP, TOP_CNT_RES0, res_slot=0)
        script.rd(STOP_TOP, TOP_CNT_RES1, res_slot=1)
        script.rsync()

    standard_config(script)
    learn(script, [home])
    relay_on()
    hairpins()
    for last in range(LANES):
        for step in range(1, LANES + 1):
            for pcp in range(8):
                script.qd((last + step) % LANES, pcp, 0xFFFF)
        hairpins()
        result_counters()
        script.qd(last, (2 * last + 5) % 8, 0xFFFF)
        core_reset_with_depths(script, last, (2 * last + 2) % 8, 0xFFFF, offset_ps=(last * 290 + 100) % 1000)
        result_counters()
        standard_config(script)
        learn(script, [home])
        relay_on()
        hairpins()
        result_counters()
    check_lane_counters(script)

    # result counters past bit 17 and lane counters past bit 16, then cleared by a core reset
    # The counters are read-only and cannot be preset near the wrap, so unicast streams from every lane
    # take them there instead, in about 200,000 cycles.
    script.note(6)
    for lane in range(LANES):
        script.stream(lane, COUNTER_FRAMES, home[0], sa_free(lane), VID_A, lane, 40 + lane)
    script.drain()
    result_counters()
    check_lane_counters(script)
    script.core_reset()
    result_counters()
    check_lane_counters(script)

    # depth updates in every cycle of a core reset and up to the release of its synchronizer, at or
    # above the threshold written after it: every class is admitted as with depth 0. An update sent
    # in the first cycles of ready is taken, and only its class floods.
    script.note(7)
    threshold = 0x40

    def admission_on():
        with script.parallel():
            for lane in range(LANES):
                script.wr(lane, LANE_CTRL, 1, nowait=True)
                for pcp in range(8):
                    script.wr(lane, LANE_THRESH + pcp, threshold, nowait=True)
        script.rsync()

    for last in range(LANES):
        for lane in range(LANES):
            for pcp in range(8):
                script.qd(lane, pcp, 0xFFFF)
        first_class = (3 * last + 1) % 8
        taken_class = (first_class + 4) % 8
        depth = threshold if last % 2 else 0xFFFF
        core_reset_through_depths(script, last, first_class, depth, offset_ps=(last * 370 + 150) % 1000)
        script.model.depth_update(last, taken_class, threshold)
        script.emit(OP_QD, low=(threshold << 5) | (taken_class << 2) | last)
        # the ring side sees init done some ring cycles after ready rises
        script.wait(24)
        standard_config(script)
        learn(script, [home])
        admission_on()
        hairpins()
    check_lane_counters(script)
    script.end()


def test_reset_min(script):
    standard_config(script)
    learn(script, [(station(0x100), 5)])

    # core resets of the minimum length at every phase of the slot and of the ring
    script.note(1)
    for phase in range(12):
        lane_streams(script, 400)
        ring_traffic(script)
        script.wait(20 + 5 * phase)
        script.core_reset(length_ps=16000, offset_ps=(phase * 330) % 1000, wait_ready=False)
        recover(script)
        ring_traffic(script)
        lane_streams(script, 30, vid=VID_A)
        script.drain()
        script.rsync()
    standard_config(script)
    learn(script, [(station(0x100), 5)])

    # ring resets of the minimum length with traffic and ring requests in flight
    script.note(2)
    for phase in range(12):
        lane_streams(script, 200)
        ring_traffic(script)
        script.wait(3 + 7 * phase)
        script.ring_reset(length_ps=16000, offset_ps=(phase * 290) % 1000)
        ring_traffic(script)
        script.rsync()
        script.drain()

    # both resets together at the minimum length
    script.note(3)
    for phase in range(8):
        lane_streams(script, 300)
        ring_traffic(script)
        script.wait(11 + 13 * phase)
        script.both_reset(core_ps=16000, ring_ps=16000, offset_ps=(phase * 410) % 1000, wait_ready=False)
        recover(script)
        ring_traffic(script)
        script.rsync()
        script.drain()
    standard_config(script)
    learn(script, [(station(0x100), 5), (station(0x101), 9)], lanes=[1, 2])
    probe(script, station(0x100))
    probe(script, station(0x101))
    script.drain()
    check_lane_counters(script)
    script.end()


# WHERE REQUESTS MEET

# A learner table access made 150 slots into a stream of two new stations a slot is answered when
# about 160 events have been processed. Events alone would fill 600 slots and then drain the queue.
TABLE_TURN_EVENTS = 400


def test_protocol(script):
    standard_config(script)
    base = [(station(0x100), 5), (station(0x101), 9)]
    learn(script, base, lanes=[0, 1])

    # a VLAN entry rewritten while lookups read it: whole old or whole new entry, then new
    script.note(1)
    before = script.model.copy()
    with script.parallel():
        for lane in range(LANES):
            script.vlan(lane, VID_C, FID_A, 1)
    after = script.model.copy()
    with script.concurrent():
        for slot in range(120):
            for lane in range(LANES):
                script.dsc_either(lane, station(0x100), sa_free(lane), VID_C, slot % 8, 40 + lane, before, after)
    script.rsync()
    script.drain()
    for lane in range(LANES):
        script.dsc(lane, station(0x100), sa_free(lane), VID_C, 0, 40 + lane)
    script.drain()

    # a replica row write and lookups of the same set: old or new row
    script.note(2)
    newcomer = mac_in_set(set_hash(FID_A, station(0x100)), FID_A, station(0x1200))
    before = script.model.copy()
    script.dsc(0, station(0x101), newcomer, VID_A, 0, 9)
    after = script.model.copy()
    after.settle()
    for slot in range(100):
        for lane in range(1, LANES):
            script.dsc_either(lane, newcomer, sa_free(lane), VID_A, 1, 40 + lane, before, after)
            script.dsc_either(lane, station(0x100), sa_free(lane), VID_A, 2, 40 + lane, before, after)
        script.bubble(0)
    script.settle()
    probe(script, newcomer)
    probe(script, station(0x100))

    # two lanes learn one station in one slot from different ports: one entry, moved to the second
    script.note(3)
    twin = station(0x1300)
    script.dsc(0, station(0x101), twin, VID_A, 0, 11)
    script.dsc(1, station(0x101), twin, VID_A, 0, 12, strict=False)
    script.model.pending = []
    first_11 = script.model.copy()
    first_12 = script.model.copy()
    for model, order in ((first_11, (11, 12)), (first_12, (12, 11))):
        for port in order:
            model.learner.process(LearnEvent(LEARN_NEW, FID_A, twin, port))
    script.settle()
    script.model = first_11
    for lane in range(LANES):
        script.dsc_either(lane, twin, sa_free(lane), VID_A, 0, 40, first_11, first_12)
    script.drain()
    script.rd(STOP_LEARNER, LEARNER_CNT_EVENTS)
    # the table is left as one of the two; a delete-free flush of port 11 and 12 makes it known again
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_FID | (FID_A << 16))
    script.model.learner.flush(FLUSH_FID, 0, FID_A)
    script.wait_learner_idle()
    learn(script, base, lanes=[0, 1])

    # a flush step and an event on one set: both take effect
    script.note(4)
    shared_set = 0x21
    flushed = [mac_in_set(shared_set, FID_A, 0x1400 + k) for k in range(3)]
    learn(script, [(mac, 5) for mac in flushed])
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_PORT | (5 << 8))
    script.model.learner.flush(FLUSH_PORT, 5, 0)
    arrivals = [mac_in_set(shared_set, FID_A, 0x1480 + k) for k in range(3)]
    with script.concurrent():
        for number, mac in enumerate(arrivals):
            script.dsc(number, station(0x101), mac, VID_A, 0, 7, strict=False)
            script.wait(600)
    script.model.pending = []
    script.wait_learner_idle()
    script.settle()
    for mac in arrivals:
        script.model.learner.master_install(FID_A, mac, 7)
    for mac in flushed + arrivals:
        probe(script, mac)
    script.drain()

    # a static write and a queued event for the same key: the result is the static entry
    script.note(5)
    busy = [station(0x1680 + k, salt=0x16) for k in range(4 * 20)]
    crowded = {set_hash(FID_A, mac) for mac in busy + arrivals + flushed}
    keyed = mac_in_set(min(set(range(256)) - crowded), FID_A, 0x1600)
    for slot in range(20):
        for lane in range(LANES):
            mac = keyed if (slot, lane) == (10, 0) else busy[4 * slot + lane]
            script.dsc(lane, station(0x101), mac, VID_A, 0, 24 + lane, strict=False)
    script.model.pending = []
    script.static(FID_A, keyed, 30)
    script.settle()
    probe(script, keyed)
    script.read_age(set_hash(FID_A, keyed), script.model.learner.find(FID_A, keyed))
    script.rsync()
    # new stations on every lane in every slot overflow the queue; drops are counted and every
    # station is learned when it is sent again
    script.note(6)
    events_before = script.model.learner.counters[LEARNER_CNT_EVENTS]
    flood_in = [station(0x1500 + k, salt=0x15) for k in range(4 * 150)]
    for slot in range(150):
        for lane in range(LANES):
            script.dsc(lane, station(0x101), flood_in[4 * slot + lane], VID_A, 0, 20 + lane, strict=False)
    script.model.pending = []
    script.settle()
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_DROPPED, expect=600 - 150 - 60, mask=MASK32, at_least=True)
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, expect=events_before + 140, mask=MASK32, at_least=True)
    for number, mac in enumerate(flood_in):
        for lane in range(LANES):
            if lane == number % LANES:
                script.dsc(lane, station(0x101), mac, VID_A, 0, 20 + lane, strict=False)
            else:
                script.bubble(lane)
    script.model.pending = []
    script.settle()
    for number, mac in enumerate(flood_in):
        script.model.learner.master_install(FID_A, mac, 20 + number % LANES)
    for mac in flood_in[::9]:
        probe(script, mac)
    script.drain()
    for counter in (LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED):
        script.model.uncertain.add((STOP_LEARNER, counter))

    # cases of the learner table protocol note
    script.note(7)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.model.learner.flush(FLUSH_ALL, 0, 0)
    script.wait_learner_idle()
    learn(script, base, lanes=[0, 1])

    # back-to-back row writes of one set reach every lane in order
    burst_set = 0x5D
    burst = [mac_in_set(burst_set, FID_A, 0x1B00 + k) for k in range(8)]
    for number, mac in enumerate(burst):
        script.dsc(1, station(0x101), mac, VID_A, 0, 33 + number % LANES)
    script.settle()
    for mac in burst:
        probe(script, mac)
    script.drain()
    script.compare_replicas(burst_set, range(9))

    # a static delete of a dynamic key changes nothing
    script.static(FID_A, burst[0], 9, delete=True)
    script.settle()
    probe(script, burst[0])
    script.drain()

    # a stale refresh or move from the lanes while a full set replaces its only dynamic entry
    full_set = 0x6A
    walls = [mac_in_set(full_set, FID_A, 0x1C00 + k) for k in range(WAYS - 1)]
    for number, mac in enumerate(walls):
        script.static(FID_A, mac, number)
    script.settle()
    older = mac_in_set(full_set, FID_A, 0x1C40)
    newer = mac_in_set(full_set, FID_A, 0x1C41)
    learn(script, [(older, 3)])
    script.stream(1, 6, station(0x101), older, VID_A, 0, 3)
    script.stream(2, 6, station(0x101), older, VID_A, 0, 4)
    script.dsc(0, station(0x101), newer, VID_A, 0, 5, strict=False)
    script.model.pending = []
    script.settle()
    for mac in walls:
        probe(script, mac, lanes=[walls.index(mac) % LANES])
    script.drain()
    # whichever of the two holds the dynamic way, every replica equals the master
    script.compare_replicas(full_set, range(WAYS))
    for counter in (LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_SET_FULL, LEARNER_CNT_STATIC_BLOCKED):
        script.model.uncertain.add((STOP_LEARNER, counter))

    # refreshes streaming through aging sweeps: master, age codes and replicas still agree
    swept = mac_in_set(0x7B, FID_A, 0x1D00)
    learn(script, [(swept, 6)])
    script.wr(STOP_LEARNER, LEARNER_AGE_PERIOD, 2100)
    script.wr(STOP_LEARNER, LEARNER_CTRL, 1)
    script.stream(3, 2400, BROADCAST, swept, VID_A, 0, 6)
    script.drain()
    script.wr(STOP_LEARNER, LEARNER_CTRL, 0)
    script.wait_learner_idle()
    script.settle()
    probe(script, swept)
    script.drain()
    script.compare_replicas(0x7B, range(2))
    for counter in (LEARNER_CNT_AGED,):
        script.model.uncertain.add((STOP_LEARNER, counter))

    # ring reads and writes of the flood table while every lane looks up a flood group in every slot
    script.note(8)
    with script.concurrent():
        with script.parallel():
            for lane in range(LANES):
                for round_number in range(3):
                    script.read_flood(lane, 2)
                    script.flood(lane, 200 + round_number, 0x0000_9ABC_5678_1234 ^ (lane << 8) ^ round_number)
                    script.read_flood(lane, 3)
        for lane in range(LANES):
            script.stream(lane, 800, station(0x1FF0), sa_free(lane), VID_A, lane, 40 + lane)
    script.rsync()
    script.drain()
    for lane in range(LANES):
        script.read_flood(lane, 201)
    script.rsync()

    # a ring table access to the learner while two lanes send a new station in every slot: the access
    # takes its turn with the events and is answered long before the queue drains
    script.note(9)
    events_seen = 0xF0
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, keep=events_seen)
    with script.concurrent():
        for slot in range(600):
            script.dsc(0, BROADCAST, station(0x2400 + slot, salt=0x24), VID_B, 0, 20, strict=False)
            script.dsc(2, BROADCAST, station(0x2A00 + slot, salt=0x24), VID_B, 0, 22, strict=False)
            if slot == 150:
                script.wr(STOP_LEARNER, TBL_INDEX, 0x010)
                script.wr(STOP_LEARNER, TBL_CMD, CMD_READ_MASTER)
                script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, expect=TABLE_TURN_EVENTS, mask=MASK32,
                                at_most=True, since=events_seen)
    script.model.pending = []
    script.settle()
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_FID | (FID_B << 16))
    script.model.learner.flush(FLUSH_FID, 0, FID_B)
    script.wait_learner_idle()
    script.read_master(0x01, 0)
    script.rsync()

    for lane in range(LANES):
        script.model.uncertain.add((lane, LANE_CNT_LEARN))
    check_lane_counters(script)
    script.end()


# REVIEW CASES

# Review case 7: the stream of new stations, the frames that learn the two ways of the read row, and
# the frame after which the reads are sent. The sequencer runs up to 32 frames ahead of the transfers,
# so the reads reach the lanes some 60 slots before the second way's frame is taken.
REVIEW_STREAM = 240
REVIEW_FIRST = 4
REVIEW_SECOND = 150
REVIEW_READ = 100


def test_review(script):
    standard_config(script)
    home = [(station(0x100), 5), (station(0x101), 9)]
    learn(script, home, lanes=[0, 1])

    # 1: a refresh never changes a static code ...
    script.note(1)
    racer = station(0x1700)
    learn(script, [(racer, 6)])
    script.stream(1, 300, station(0x100), racer, VID_A, 1, 6)
    script.wait(200)
    script.static(FID_A, racer, 6)
    script.settle()
    script.read_age(set_hash(FID_A, racer), 0)
    script.rsync()
    script.model.uncertain.add((1, LANE_CNT_LEARN))
    # ... nor an invalid one: refreshes stream while a flush clears the entry, which is then
    # learned again into the same way
    lonely_set = 0x66
    lonely = mac_in_set(lonely_set, FID_A, 0x1710)
    learn(script, [(lonely, 8)])
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_PORT | (8 << 8))
    with script.concurrent():
        script.stream(2, 2400, station(0x101), lonely, VID_A, 2, 8)
    script.wait_learner_idle()
    script.settle()
    script.model.learner.master_install(FID_A, lonely, 8)
    script.model.uncertain.add((2, LANE_CNT_LEARN))
    script.check_tables(lonely_set, [0, 1])

    # 2: a group source address is never learned
    script.note(2)
    group_source = 0x0100_0000_0077
    for lane in range(LANES):
        script.dsc(lane, station(0x100), group_source, VID_A, 0, 10 + lane)
    script.settle()
    probe(script, group_source)
    script.read_master(set_hash(FID_A, group_source), 0)
    script.rsync()

    # 3: a move or new never overwrites a static entry
    script.note(3)
    fixed = station(0x1720)
    script.static(FID_A, fixed, 12)
    script.settle()
    for lane in range(LANES):
        script.dsc(lane, station(0x100), fixed, VID_A, 0, 13 + lane)
    script.settle()
    probe(script, fixed)
    script.check_tables(set_hash(FID_A, fixed), [0])

    # 4: a flush completes while one lane learns a new station every frame, and learning goes on
    script.note(4)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.model.learner.flush(FLUSH_ALL, 0, 0)
    events_before = script.model.learner.counters[LEARNER_CNT_EVENTS]
    load = [station(0x1800 + k, salt=0x18) for k in range(4100)]
    with script.concurrent():
        for mac in load:
            script.dsc(0, BROADCAST, mac, VID_A, 0, 30, strict=False)
    script.model.pending = []
    script.wait(300)
    script.rd(STOP_LEARNER, LEARNER_STATUS, mask=0x2)
    script.ring_raw(STOP_LEARNER, False, LEARNER_CNT_EVENTS, expect=events_before + 1800, mask=MASK32,
                    at_least=True)
    for counter in (LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED):
        script.model.uncertain.add((STOP_LEARNER, counter))
    script.model.uncertain.add((0, LANE_CNT_LEARN))
    script.settle()
    script.model.learner.flush(FLUSH_ALL, 0, 0)
    script.wr(STOP_LEARNER, LEARNER_FLUSH, FLUSH_ALL)
    script.wait_learner_idle()
    later = [(station(0x1900 + k), 31 + k % 4) for k in range(12)]
    learn(script, later, lanes=[0, 1, 2, 3])
    for mac, _ in later:
        probe(script, mac)

    # 5: fid 0 floods with an empty mask and learns nothing
    script.note(5)
    stranger = station(0x1A00)
    for lane in range(LANES):
        script.dsc(lane, station(0x100), stranger, VID_NONE, lane, 20 + lane)
    script.settle()
    probe(script, stranger, vid=VID_NONE)
    probe(script, stranger)
    script.read_master(set_hash(0, stranger), 0)
    script.rsync()

    # 6: a second request to a busy stop is answered busy and not carried out, and completed
    # responses wait for an empty flit
    script.note(6)
    script.wr(0, LANE_THRESH, 0x21, nowait=True)
    script.ring_raw(0, True, LANE_THRESH, 0x42, allow=ALLOW_BUSY, same_flit=True, nowait=True, force=True)
    script.fill(50)
    script.rsync()
    script.rd(0, LANE_THRESH)
    for stop in range(6):
        script.rd(stop, 1, nowait=True)
    script.fill(80)
    script.rsync()

    # 7: ring reads of a station row in two lanes while lane 0 learns a new station in every slot. A
    # replica row waits in every write cycle, so the first reads wait until the stream ends and return
    # the way that was learned only after they were sent
    script.note(7)
    master = script.model.learner.master
    quiet_set = next(index for index in range(SETS) if not any(master[index]))
    first = mac_in_set(quiet_set, FID_A, 0x1E00)
    second = mac_in_set(quiet_set, FID_A, 0x1E01)
    stream = []
    number = 0
    while len(stream) < REVIEW_STREAM:
        mac = station(0x1F00 + number, salt=0x1F)
        number += 1
        if set_hash(FID_A, mac) != quiet_set:
            stream.append(mac)
    stream[REVIEW_FIRST] = first
    stream[REVIEW_SECOND] = second
    row = [Entry(first, FID_A, 36).word(), Entry(second, FID_A, 37).word()]
    with script.concurrent():
        for slot, mac in enumerate(stream):
            script.dsc(0, BROADCAST, mac, VID_A, 0, {first: 36, second: 37}.get(mac, 38), strict=False)
            if slot == REVIEW_READ:
                with script.parallel():
                    for lane in (1, 2):
                        for way, word in reversed(list(enumerate(row))):
                            script.wr(lane, TBL_INDEX, (quiet_set << 4) | way, nowait=True)
                            script.ring_raw(lane, True, TBL_CMD, TABLE_STATION, nowait=True)
                            script.ring_raw(lane, False, TBL_DATA_LO, expect=word & MASK32, mask=MASK32,
                                            nowait=True)
                            script.ring_raw(lane, False, TBL_DATA_HI, expect=word >> 32, mask=MASK32,
                                            nowait=True)
                            script.model.lanes[lane].data_lo = word & MASK32
                            script.model.lanes[lane].data_hi = word >> 32
    script.settle()
    assert [script.model.learner.entry_word(quiet_set, way) for way in (0, 1)] == row
    script.check_tables(quiet_set, [0, 1])

    check_lane_counters(script)
    check_learner_counters(script)
    script.end()


TESTS = {
    "forward": test_forward,
    "learn": test_learn,
    "src_high": test_src_high,
    "static_aging": test_static_aging,
    "flush": test_flush,
    "workload": test_workload,
    "ring": test_ring,
    "ring_reset": test_ring_reset,
    "core_reset": test_core_reset,
    "reset_min": test_reset_min,
    "protocol": test_protocol,
    "review": test_review,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the command streams of the testbench.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("tests", nargs="*")
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in options.tests or TESTS:
        script = Script(name, GENERATOR)
        TESTS[name](script)
        script.write(out / f"{name}.hex")
        print(f"{name}: {len(script.words)} commands")


if __name__ == "__main__":
    main()
