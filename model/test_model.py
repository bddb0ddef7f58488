import unittest

from bench_script import mac_in_set
from rrp_model import (
    Model, Descriptor, LearnEvent, ScenarioError, set_hash, KIND_UNICAST, KIND_HAIRPIN, KIND_FLOOD,
    LEARN_NEW, LEARN_MOVE, LEARN_REFRESH, AGE_HIT, AGE_VALID, AGE_STATIC, AGE_INVALID, WAYS,
    LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_SET_FULL, LEARNER_CNT_STATIC_BLOCKED, LEARNER_CNT_AGED,
    FLUSH_PORT, MASK32, STOP_TOP, STOP_LEARNER, LEARNER_FLUSH, TOP_CNT_RES0, TOP_CNT_RES1, TBL_INDEX, TBL_DATA_LO,
    TBL_DATA_HI, TBL_CMD, LANE_CNT_ACCEPTED)

STATION = 0x0200_0000_0100
OTHER = 0x0200_0000_0200


def configured():
    model = Model()
    for lane in model.lanes:
        lane.vlan[10] = (1, 1)
        lane.flood[1] = (1 << 48) - 1
    return model


class Forwarding(unittest.TestCase):
    def test_set_hash_folds_seven_bytes(self):
        self.assertEqual(set_hash(0x01, 0x0102_0304_0506), 0x01 ^ 0x01 ^ 0x02 ^ 0x03 ^ 0x04 ^ 0x05 ^ 0x06)

    def test_unicast_hairpin_flood(self):
        model = configured()
        model.learner.process(LearnEvent(LEARN_NEW, 1, STATION, 5))
        result, event = model.decide(0, Descriptor(STATION, OTHER, 10, 2, 9, 7))
        self.assertEqual((result.kind, result.mask, event.kind), (KIND_UNICAST, 1 << 5, LEARN_NEW))
        result, _ = model.decide(0, Descriptor(STATION, OTHER, 10, 2, 5, 7))
        self.assertEqual((result.kind, result.mask), (KIND_FLOOD, ((1 << 48) - 1) & ~(1 << 5)))
        model.lanes[0].relay_en = 1
        model.lanes[0].thresh[2] = 4
        model.lanes[0].depth[2] = 3
        result, _ = model.decide(0, Descriptor(STATION, OTHER, 10, 2, 5, 7))
        self.assertEqual((result.kind, result.mask), (KIND_HAIRPIN, 1 << 5))
        model.lanes[0].depth[2] = 4
        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 10, 2, 5, 7))[0].kind, KIND_FLOOD)

    def test_fid_zero_and_group_source(self):
        model = configured()
        result, event = model.decide(1, Descriptor(STATION, OTHER, 11, 0, 3, 1))
        self.assertEqual((result.kind, result.mask, event), (KIND_FLOOD, 0, None))
        _, event = model.decide(1, Descriptor(STATION, 0x0100_0000_0001, 10, 0, 3, 1))
        self.assertIsNone(event)

    def test_high_source_port(self):
        model = configured()
        model.lanes[0].flood[1] = (1 << 64) - 1
        result, event = model.decide(0, Descriptor(OTHER, STATION, 10, 1, 53, 7))
        self.assertEqual((result.kind, result.mask, result.src_port), (KIND_FLOOD, ((1 << 64) - 1) & ~(1 << 53), 53))
        self.assertEqual((event.kind, event.port), (LEARN_NEW, 53))
        model.learner.process(event)
        self.assertEqual(model.decide(1, Descriptor(STATION, OTHER, 10, 0, 55, 7))[0].mask, 1 << 53)

    def test_learn_kinds(self):
        model = configured()
        model.learner.process(LearnEvent(LEARN_NEW, 1, OTHER, 3))
        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 10, 0, 3, 1))[1].kind, LEARN_REFRESH)
        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 10, 0, 4, 1))[1].kind, LEARN_MOVE)
        model.learner.add_static(1, OTHER, 3)
        self.assertIsNone(model.decide(0, Descriptor(STATION, OTHER, 10, 0, 4, 1))[1])


class Learning(unittest.TestCase):
    def test_victim_order(self):
        model = configured()
        macs = [mac_in_set(0x40, 1, number) for number in range(WAYS + 1)]
        for mac in macs[:WAYS]:
            model.learner.process(LearnEvent(LEARN_NEW, 1, mac, 2))
        model.learner.age[0x40][6] = AGE_VALID
        model.learner.process(LearnEvent(LEARN_NEW, 1, macs[WAYS], 2))
        self.assertEqual(model.learner.find(1, macs[WAYS]), 6)

    def test_round_robin_victim_is_left_to_the_scenario(self):
        model = configured()
        for number in range(WAYS):
            model.learner.process(LearnEvent(LEARN_NEW, 1, mac_in_set(0x41, 1, number), 2))
        with self.assertRaises(ScenarioError):
            model.learner.process(LearnEvent(LEARN_NEW, 1, mac_in_set(0x41, 1, 99), 2))

    def test_static_set_full_and_blocked(self):
        model = configured()
        for number in range(WAYS):
            model.learner.add_static(1, mac_in_set(0x42, 1, number), 1)
        model.learner.process(LearnEvent(LEARN_NEW, 1, mac_in_set(0x42, 1, 50), 2))
        model.learner.process(LearnEvent(LEARN_MOVE, 1, mac_in_set(0x42, 1, 3), 2))
        counters = model.learner.counters
        self.assertEqual((counters[LEARNER_CNT_SET_FULL], counters[LEARNER_CNT_STATIC_BLOCKED]), (1, 1))
        self.assertEqual(model.learner.age[0x42], [AGE_STATIC] * WAYS)
        self.assertFalse(model.learner.add_static(1, mac_in_set(0x42, 1, 51), 1))
        self.assertEqual(counters[LEARNER_CNT_SET_FULL], 2)

    def test_move_tokens(self):
        model = configured()
        for number in range(5):
            model.learner.process(LearnEvent(LEARN_NEW, 1, OTHER + number, 3))
        for number in range(5):
            model.learner.process(LearnEvent(LEARN_MOVE, 1, OTHER + number, 46))
        self.assertEqual(model.learner.counters[LEARNER_CNT_MOVE_LIMITED], 1)
        self.assertEqual(model.lookup(1, OTHER + 4).port, 3)

    def test_move_tokens_of_high_ports(self):
        model = configured()
        for number in range(5):
            model.learner.process(LearnEvent(LEARN_NEW, 1, OTHER + number, 53))
        for number in range(5):
            model.learner.process(LearnEvent(LEARN_MOVE, 1, OTHER + number, 55))
        self.assertEqual(model.learner.tokens[53:56], [4, 4, 0])
        self.assertEqual(model.learner.tokens[55 - 48], 4)
        self.assertEqual(model.lookup(1, OTHER + 4).port, 53)

    def test_refresh_sweep_flush(self):
        model = configured()
        model.learner.process(LearnEvent(LEARN_NEW, 1, OTHER, 3))
        model.learner.add_static(1, STATION, 4)
        index = set_hash(1, OTHER)
        model.learner.sweep()
        self.assertEqual(model.learner.age[index][0], AGE_VALID)
        model.learner.refresh(LearnEvent(LEARN_REFRESH, 1, OTHER, 3))
        self.assertEqual(model.learner.age[index][0], AGE_HIT)
        model.learner.sweep()
        model.learner.sweep()
        self.assertEqual((model.learner.age[index][0], model.learner.counters[LEARNER_CNT_AGED]), (AGE_INVALID, 1))
        model.learner.refresh(LearnEvent(LEARN_REFRESH, 1, OTHER, 3))
        self.assertEqual(model.learner.age[index][0], AGE_INVALID)
        model.learner.flush(FLUSH_PORT, 4, 0)
        self.assertEqual(model.lookup(1, STATION).port, 4)

    def test_sweep_over_every_code(self):
        model = configured()
        index = 0x52
        macs = [mac_in_set(index, 1, number) for number in range(10)]
        for mac in macs[:8]:
            model.learner.process(LearnEvent(LEARN_NEW, 1, mac, 2))
        model.learner.add_static(1, macs[8], 3)
        model.learner.process(LearnEvent(LEARN_NEW, 1, macs[9], 2))
        model.learner.delete_static(1, macs[8])
        model.learner.sweep()
        model.learner.add_static(1, macs[8], 3)
        model.learner.refresh(LearnEvent(LEARN_REFRESH, 1, macs[9], 2))
        self.assertEqual(model.learner.age[index][7:10], [AGE_VALID, AGE_STATIC, AGE_HIT])
        model.learner.sweep()
        self.assertEqual(model.learner.age[index][7:10], [AGE_INVALID, AGE_STATIC, AGE_VALID])
        self.assertEqual(model.learner.counters[LEARNER_CNT_AGED], 8)
        self.assertEqual([model.learner.find(1, mac) for mac in macs[7:]], [None, 8, 9])

    def test_strict_send_refuses_a_race(self):
        model = configured()
        model.send(0, Descriptor(STATION, OTHER, 10, 0, 3, 1))
        with self.assertRaises(ScenarioError):
            model.send(1, Descriptor(OTHER, STATION, 10, 0, 4, 2))
        self.assertEqual(model.learner.age[set_hash(1, OTHER)][0], AGE_INVALID)
        model.settle()
        self.assertEqual(model.learner.age[set_hash(1, OTHER)][0], AGE_HIT)


class Registers(unittest.TestCase):
    def test_table_write_keeps_the_data_registers(self):
        model = configured()
        for addr, data in ((TBL_DATA_LO, 0xC3A5_A45B), (TBL_DATA_HI, 0x9C00_0F5A), (TBL_INDEX, 13), (TBL_CMD, 0x100)):
            model.ring(0, True, addr, data)
        self.assertEqual(model.lanes[0].vlan[13], (0x5B, 0xA4))
        self.assertEqual(model.ring(0, False, TBL_DATA_LO, 0), (0, 0xC3A5_A45B, MASK32))
        self.assertEqual(model.ring(0, False, TBL_DATA_HI, 0), (0, 0x9C00_0F5A, MASK32))
        for addr, data in ((TBL_INDEX, 0x301), (TBL_CMD, 0x101)):
            model.ring(0, True, addr, data)
        self.assertEqual(model.lanes[0].flood[1], 0x9C00_0F5A_C3A5_A45B)
        self.assertEqual(model.ring(0, False, TBL_DATA_LO, 0)[1], 0xC3A5_A45B)
        for addr, data in ((TBL_INDEX, 13), (TBL_CMD, 0)):
            model.ring(0, True, addr, data)
        self.assertEqual((model.lanes[0].data_lo, model.lanes[0].data_hi), (0xA45B, 0))

    def test_core_reset_clears_depths(self):
        model = configured()
        model.learner.process(LearnEvent(LEARN_NEW, 1, STATION, 5))
        model.lanes[2].relay_en = 1
        model.lanes[2].thresh[3] = 1
        model.lanes[2].depth[3] = 0xFFFF
        self.assertEqual(model.decide(2, Descriptor(STATION, OTHER | 1 << 40, 10, 3, 5, 7))[0].kind, KIND_FLOOD)
        model.core_reset()
        self.assertEqual([lane.depth for lane in model.lanes], [[0] * 8] * 4)
        model.lanes[2].vlan[10] = (1, 1)
        model.lanes[2].relay_en = 1
        model.lanes[2].thresh[3] = 1
        model.learner.process(LearnEvent(LEARN_NEW, 1, STATION, 5))
        self.assertEqual(model.decide(2, Descriptor(STATION, OTHER | 1 << 40, 10, 3, 5, 7))[0].kind, KIND_HAIRPIN)

    def test_result_counters_are_whole_words(self):
        for addr in (TOP_CNT_RES0, TOP_CNT_RES1):
            self.assertEqual(Model().ring(STOP_TOP, False, addr, 0)[2], MASK32)

    def test_vlan_halves_are_apart(self):
        model = configured()
        for vid, entry in ((2048 + 10, 0x0302), (4095, 0x0403), (2047, 0x0504)):
            for addr, data in ((TBL_DATA_LO, entry), (TBL_INDEX, vid), (TBL_CMD, 0x100)):
                model.ring(0, True, addr, data)
        self.assertEqual([model.lanes[0].vlan[vid] for vid in (10, 2058, 4095, 2047)], [(1, 1), (2, 3), (3, 4), (4, 5)])
        model.lanes[0].flood[3] = 0xF0
        result, event = model.decide(0, Descriptor(STATION, OTHER, 2058, 0, 5, 7))
        self.assertEqual((result.kind, result.mask, event.fid), (KIND_FLOOD, 0xD0, 2))

    def test_lane_counters_wrap(self):
        model = configured()
        model.lanes[1].counters[LANE_CNT_ACCEPTED] = MASK32
        model.send(1, Descriptor(STATION, 0x0100_0000_0001, 10, 0, 3, 1))
        self.assertEqual(model.ring(1, False, LANE_CNT_ACCEPTED, 0), (0, 0, MASK32))

    def test_lane_command_register_reads_zero(self):
        model = configured()
        self.assertEqual(model.ring(2, False, TBL_CMD, 0), (0, 0, MASK32))
        self.assertEqual(model.ring(2, True, TBL_INDEX, 10), (0, 0, MASK32))
        self.assertEqual(model.ring(2, True, TBL_CMD, 0), (0, 0, MASK32))
        self.assertEqual(model.ring(2, False, TBL_CMD, 0), (0, 0, MASK32))
        self.assertEqual(model.ring(2, False, TBL_DATA_LO, 0)[1], 1 | (1 << 8))

    def test_learner_command_registers_read_zero(self):
        model = configured()
        for addr in (LEARNER_FLUSH, TBL_CMD):
            self.assertEqual(model.ring(STOP_LEARNER, False, addr, 0), (0, 0, MASK32))

    def test_depth_updates_in_reset_are_dropped(self):
        model = configured()
        model.learner.process(LearnEvent(LEARN_NEW, 1, STATION, 5))
        lane = model.lanes[1]
        lane.relay_en = 1
        lane.thresh[4] = 0x40
        model.depth_update(1, 4, 0x40, in_reset=True)
        self.assertEqual(lane.depth[4], 0)
        self.assertEqual(model.decide(1, Descriptor(STATION, OTHER | 1 << 40, 10, 4, 5, 7))[0].kind, KIND_HAIRPIN)
        model.depth_update(1, 4, 0x1_0040)
        self.assertEqual(lane.depth[4], 0x40)
        self.assertEqual(model.decide(1, Descriptor(STATION, OTHER | 1 << 40, 10, 4, 5, 7))[0].kind, KIND_FLOOD)
        self.assertEqual([other.depth for other in model.lanes if other is not lane], [[0] * 8] * 3)


if __name__ == "__main__":
    unittest.main()
