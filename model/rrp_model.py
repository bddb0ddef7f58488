from dataclasses import dataclass

WAYS = 16
SETS = 256
LANES = 4
PORTS = 48
CLASSES = 8

KIND_UNICAST = 1
KIND_HAIRPIN = 2
KIND_FLOOD = 3

LEARN_NONE = 0
LEARN_NEW = 1
LEARN_MOVE = 2
LEARN_REFRESH = 3

AGE_INVALID = 0
AGE_VALID = 1
AGE_HIT = 2
AGE_STATIC = 3

STOP_LEARNER = 4
STOP_TOP = 5

STATUS_DONE = 0
STATUS_ERROR = 1
STATUS_BUSY = 2

MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1

# LANE REGISTERS
LANE_CTRL = 0x0000
LANE_STATUS = 0x0001
LANE_THRESH = 0x0008
LANE_CNT_ACCEPTED = 0x0010
LANE_CNT_UNICAST = 0x0011
LANE_CNT_HAIRPIN = 0x0012
LANE_CNT_FLOOD = 0x0013
LANE_CNT_LEARN = 0x0014
TBL_INDEX = 0x0020
TBL_DATA_LO = 0x0021
TBL_DATA_HI = 0x0022
TBL_CMD = 0x0023

TABLE_VLAN = 0
TABLE_FLOOD = 1
TABLE_STATION = 2

# LEARNER REGISTERS
LEARNER_CTRL = 0x0000
LEARNER_STATUS = 0x0001
LEARNER_AGE_PERIOD = 0x0002
LEARNER_MOVE_REFILL = 0x0003
LEARNER_MOVE_DEPTH = 0x0004
LEARNER_FLUSH = 0x0005
LEARNER_CNT_EVENTS = 0x0010
LEARNER_CNT_DROPPED = 0x0011
LEARNER_CNT_MOVE_LIMITED = 0x0012
LEARNER_CNT_SET_FULL = 0x0013
LEARNER_CNT_AGED = 0x0014
LEARNER_CNT_STATIC_BLOCKED = 0x0015

CMD_READ_MASTER = 0
CMD_READ_AGE = 1
CMD_ADD_STATIC = 2
CMD_DELETE_STATIC = 3

FLUSH_PORT = 1
FLUSH_FID = 2
FLUSH_ALL = 3

# TOP REGISTERS
TOP_ID = 0x0000
TOP_STATUS = 0x0001
TOP_CNT_RES0 = 0x0010
TOP_CNT_RES1 = 0x0011

TOP_ID_VALUE = 0x0052_5250


def set_hash(fid, mac):
    folded = fid & 0xFF
    for octet in range(6):
        folded ^= (mac >> (8 * octet)) & 0xFF
    return folded


def is_group(mac):
    return (mac >> 40) & 1 == 1


@dataclass
class Entry:
    mac: int
    fid: int
    port: int
    static: bool = False

    def word(self):
        return (1 << 63) | (int(self.static) << 62) | (self.port << 56) | (self.fid << 48) | self.mac


@dataclass
class Descriptor:
    da: int
    sa: int
    vid: int
    pcp: int
    src_port: int
    handle: int

    def word(self):
        return (self.handle << 118) | (self.src_port << 112) | (self.pcp << 108) | (self.vid << 96) | (self.sa << 48) | self.da


@dataclass
class Result:
    handle: int
    mask: int
    kind: int
    pcp: int
    src_port: int

    def word(self):
        return (self.src_port << 101) | (self.pcp << 98) | (self.kind << 96) | (self.mask << 32) | self.handle


@dataclass
class LearnEvent:
    kind: int
    fid: int
    mac: int
    port: int


class Lane:
    def __init__(self):
        self.vlan = {}                  # vid -> (fid, group)
        self.flood = {}                 # group -> member mask
        self.relay_en = 0
        self.thresh = [0] * CLASSES
        self.depth = [0] * CLASSES
        self.index = 0
        self.data_lo = 0
        self.data_hi = 0
        self.counters = dict.fromkeys(
            (LANE_CNT_ACCEPTED, LANE_CNT_UNICAST, LANE_CNT_HAIRPIN, LANE_CNT_FLOOD, LANE_CNT_LEARN), 0)


class Learner:
    def __init__(self):
        self.master = [[None] * WAYS for _ in range(SETS)]
        self.age = [[AGE_INVALID] * WAYS for _ in range(SETS)]
        self.aging_en = 0
        self.age_period = 0
        self.move_refill = 1000
        self.move_depth = 4
        self.tokens = [4] * 64
        self.index = 0
        self.data_lo = 0
        self.data_hi = 0
        self.counters = dict.fromkeys(
            (LEARNER_CNT_EVENTS, LEARNER_CNT_DROPPED, LEARNER_CNT_MOVE_LIMITED, LEARNER_CNT_SET_FULL,
             LEARNER_CNT_AGED, LEARNER_CNT_STATIC_BLOCKED), 0)

    # TABLE SEARCH
    def find(self, fid, mac):
        row = self.master[set_hash(fid, mac)]
        for way, entry in enumerate(row):
            if entry is not None and entry.fid == fid and entry.mac == mac:
                return way
        return None

    def victim(self, index):
        ages = self.age[index]
        for way in range(WAYS):
            if ages[way] == AGE_INVALID:
                return way
        for way in range(WAYS):
            if ages[way] == AGE_VALID:
                return way
        dynamic = [way for way in range(WAYS) if ages[way] != AGE_STATIC]
        if not dynamic:
            return None
        if len(dynamic) > 1:
            # the round-robin pointer's position is free in the specification
            raise ScenarioError(f"victim in set {index:#x} depends on the round-robin pointer")
        return dynamic[0]

    # EVENTS
    def process(self, event):
        index = set_hash(event.fid, event.mac)
        self.counters[LEARNER_CNT_EVENTS] += 1
        way = self.find(event.fid, event.mac)
        if way is not None:
            entry = self.master[index][way]
            if entry.static:
                self.counters[LEARNER_CNT_STATIC_BLOCKED] += 1
            elif entry.port == event.port:
                self.age[index][way] = AGE_HIT
            elif self.tokens[event.port] > 0:
                self.tokens[event.port] -= 1
                entry.port = event.port
                self.age[index][way] = AGE_HIT
            else:
                self.counters[LEARNER_CNT_MOVE_LIMITED] += 1
            return
        way = self.victim(index)
        if way is None:
            self.counters[LEARNER_CNT_SET_FULL] += 1
            return
        self.master[index][way] = Entry(event.mac, event.fid, event.port)
        self.age[index][way] = AGE_HIT

    def refresh(self, event):
        way = self.find(event.fid, event.mac)
        if way is not None:
            index = set_hash(event.fid, event.mac)
            if self.age[index][way] == AGE_VALID:
                self.age[index][way] = AGE_HIT

    def refill_full(self):
        """Enough refill intervals have passed for every bucket to reach MOVE_DEPTH."""
        self.tokens = [max(tokens, self.move_depth) for tokens in self.tokens]

    # MAINTENANCE
    def add_static(self, fid, mac, port):
        index = set_hash(fid, mac)
        way = self.find(fid, mac)
        if way is None:
            way = self.victim(index)
        if way is None:
            self.counters[LEARNER_CNT_SET_FULL] += 1
            return False
        self.master[index][way] = Entry(mac, fid, port, static=True)
        self.age[index][way] = AGE_STATIC
        return True

    def delete_static(self, fid, mac):
        way = self.find(fid, mac)
        if way is None:
            return
        index = set_hash(fid, mac)
        if self.master[index][way].static:
            self.master[index][way] = None
            self.age[index][way] = AGE_INVALID

    def flush(self, kind, port, fid):
        for index in range(SETS):
            for way in range(WAYS):
                entry = self.master[index][way]
                if entry is None or entry.static:
                    continue
                if kind == FLUSH_ALL or (kind == FLUSH_PORT and entry.port == port) or (
                        kind == FLUSH_FID and entry.fid == fid):
                    self.master[index][way] = None
                    self.age[index][way] = AGE_INVALID

    def sweep(self):
        for index in range(SETS):
            for way in range(WAYS):
                code = self.age[index][way]
                if code == AGE_HIT:
                    self.age[index][way] = AGE_VALID
                elif code == AGE_VALID:
                    self.master[index][way] = None
                    self.age[index][way] = AGE_INVALID
                    self.counters[LEARNER_CNT_AGED] += 1

    def master_install(self, fid, mac, port):
        """Puts a station learned at a time the model does not follow where the learner would."""
        index = set_hash(fid, mac)
        way = self.find(fid, mac)
        if way is None:
            way = self.victim(index)
        self.master[index][way] = Entry(mac, fid, port)
        self.age[index][way] = AGE_HIT

    def entry_word(self, index, way):
        entry = self.master[index][way]
        return 0 if entry is None else entry.word()


class ScenarioError(Exception):
    pass


class Model:
    """Forwarding and learning as software sees them once the learner is idle."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.learner = Learner()
        self.pending = []
        self.uncertain = set()          # (stop, addr) of counters that races leave open

    # FORWARDING
    def lookup(self, fid, mac):
        way = self.learner.find(fid, mac)
        if way is None:
            return None
        return self.learner.master[set_hash(fid, mac)][way]

    def decide(self, lane_number, descriptor):
        """Result and learn event of one descriptor against the current tables."""
        lane = self.lanes[lane_number]
        fid, group = lane.vlan.get(descriptor.vid, (0, 0))
        src = descriptor.src_port
        if fid == 0:
            return Result(descriptor.handle, 0, KIND_FLOOD, descriptor.pcp, src), None

        destination = self.lookup(fid, descriptor.da)
        if destination is not None and destination.port != src:
            result = Result(descriptor.handle, 1 << destination.port, KIND_UNICAST, descriptor.pcp, src)
        elif destination is not None and lane.relay_en and lane.depth[descriptor.pcp] < lane.thresh[descriptor.pcp]:
            result = Result(descriptor.handle, 1 << src, KIND_HAIRPIN, descriptor.pcp, src)
        else:
            mask = lane.flood.get(group, 0) & ~(1 << src) & MASK64
            result = Result(descriptor.handle, mask, KIND_FLOOD, descriptor.pcp, src)

        event = None
        if not is_group(descriptor.sa):
            source = self.lookup(fid, descriptor.sa)
            if source is None:
                event = LearnEvent(LEARN_NEW, fid, descriptor.sa, src)
            elif source.static:
                event = None
            elif source.port != src:
                event = LearnEvent(LEARN_MOVE, fid, descriptor.sa, src)
            else:
                event = LearnEvent(LEARN_REFRESH, fid, descriptor.sa, src)
        return result, event

    def send(self, lane_number, descriptor, strict=True):
        """Takes one descriptor: counts it, queues its learn event, and returns its result.

        With strict set, the result and learn kind must not depend on learn events still
        in flight, so that the order the specification leaves free cannot change them.
        """
        result, event = self.decide(lane_number, descriptor)
        if strict and self.pending:
            settled = self.copy()
            settled.settle()
            other_result, other_event = settled.decide(lane_number, descriptor)
            same_kind = (event.kind if event else None) == (other_event.kind if other_event else None)
            if other_result != result or not same_kind:
                raise ScenarioError(f"descriptor {descriptor} races a learn event in flight")
        counters = self.lanes[lane_number].counters
        counters[LANE_CNT_ACCEPTED] += 1
        counters[{KIND_UNICAST: LANE_CNT_UNICAST, KIND_HAIRPIN: LANE_CNT_HAIRPIN,
                  KIND_FLOOD: LANE_CNT_FLOOD}[result.kind]] += 1
        if event is not None:
            counters[LANE_CNT_LEARN] += 1
            self.pending.append(event)
        return result

    def settle(self):
        for event in self.pending:
            if event.kind == LEARN_REFRESH:
                self.learner.refresh(event)
            else:
                self.learner.process(event)
        self.pending = []

    def copy(self):
        import copy
        return copy.deepcopy(self)

    # QUEUE DEPTHS
    def depth_update(self, port, pcp, depth, in_reset=False):
        """An update sent while the core reset is on, or before it has left its synchronizer, is dropped."""
        if not in_reset:
            self.lanes[port].depth[pcp] = depth & 0xFFFF

    # REGISTER ACCESS
    def ring(self, stop, write, addr, data):
        """Returns (status, read data, mask of the bits the specification defines)."""
        if stop < 4:
            return self.lane_access(self.lanes[stop], write, addr, data)
        if stop == STOP_LEARNER:
            return self.learner_access(write, addr, data)
        if stop == STOP_TOP:
            return self.top_access(write, addr, data)
        raise ScenarioError(f"no stop {stop}")

    def lane_access(self, lane, write, addr, data):
        if addr == LANE_CTRL:
            if write:
                lane.relay_en = data & 1
                return STATUS_DONE, 0, MASK32
            return STATUS_DONE, lane.relay_en, 0x1
        if addr == LANE_STATUS:
            return STATUS_DONE, 0 if write else 1, MASK32 if write else 0x1
        if LANE_THRESH <= addr < LANE_THRESH + CLASSES:
            if write:
                lane.thresh[addr - LANE_THRESH] = data & 0xFFFF
                return STATUS_DONE, 0, MASK32
            return STATUS_DONE, lane.thresh[addr - LANE_THRESH], 0xFFFF
        if addr in lane.counters:
            return STATUS_DONE, 0 if write else lane.counters[addr] & MASK32, MASK32
        if addr == TBL_INDEX:
            if write:
                lane.index = data & 0xFFF
                return STATUS_DONE, 0, MASK32
            return STATUS_DONE, lane.index, 0xFFF
        if addr in (TBL_DATA_LO, TBL_DATA_HI):
            if write:
                if addr == TBL_DATA_LO:
                    lane.data_lo = data & MASK32
                else:
                    lane.data_hi = data & MASK32
                return STATUS_DONE, 0, MASK32
            return STATUS_DONE, lane.data_lo if addr == TBL_DATA_LO else lane.data_hi, MASK32
        if addr == TBL_CMD:
            if write:
                return self.lane_table(lane, data & 3, (data >> 8) & 1)
            return STATUS_DONE, 0, MASK32
        return STATUS_ERROR, 0, 0

    def lane_table(self, lane, table, write):
        if table == TABLE_VLAN:
            if write:
                lane.vlan[lane.index] = (lane.data_lo & 0xFF, (lane.data_lo >> 8) & 0xFF)
            else:
                fid, group = lane.vlan.get(lane.index, (0, 0))
                lane.data_lo = fid | (group << 8)
                lane.data_hi = 0
            return STATUS_DONE, 0, MASK32
        if table == TABLE_FLOOD:
            group = lane.index & 0xFF
            if write:
                lane.flood[group] = (lane.data_hi << 32) | lane.data_lo
            else:
                mask = lane.flood.get(group, 0)
                lane.data_lo = mask & MASK32
                lane.data_hi = mask >> 32
            return STATUS_DONE, 0, MASK32
        if table == TABLE_STATION:
            if write:
                return STATUS_ERROR, 0, 0
            word = self.learner.entry_word(lane.index >> 4, lane.index & 0xF)
            lane.data_lo = word & MASK32
            lane.data_hi = word >> 32
            return STATUS_DONE, 0, MASK32
        raise ScenarioError(f"table {table} is not defined")

    def learner_access(self, write, addr, data):
        learner = self.learner
        registers = {
            LEARNER_CTRL: ("aging_en", 0x1),
            LEARNER_AGE_PERIOD: ("age_period", MASK32),
            LEARNER_MOVE_REFILL: ("move_refill", 0xFFFF),
            LEARNER_MOVE_DEPTH: ("move_depth", 0xF),
            TBL_INDEX: ("index", 0xFFF),
            TBL_DATA_LO: ("data_lo", MASK32),
            TBL_DATA_HI: ("data_hi", MASK32),
        }
        if addr in registers:
            name, mask = registers[addr]
            if write:
                setattr(learner, name, data & mask)
                return STATUS_DONE, 0, MASK32
            return STATUS_DONE, getattr(learner, name), mask
        if addr == LEARNER_STATUS:
            return STATUS_DONE, 0 if write else 1, MASK32 if write else 0x3
        if addr in learner.counters:
            return STATUS_DONE, 0 if write else learner.counters[addr] & MASK32, MASK32
        if addr in (LEARNER_FLUSH, TBL_CMD) and not write:
            return STATUS_DONE, 0, MASK32
        if addr == LEARNER_FLUSH:
            learner.flush(data & 3, (data >> 8) & 0x3F, (data >> 16) & 0xFF)
            return STATUS_DONE, 0, MASK32
        if addr == TBL_CMD:
            command = data & 3
            word = (learner.data_hi << 32) | learner.data_lo
            mac = word & ((1 << 48) - 1)
            fid = (word >> 48) & 0xFF
            port = (word >> 56) & 0x3F
            if command == CMD_READ_MASTER:
                word = learner.entry_word(learner.index >> 4, learner.index & 0xF)
                learner.data_lo = word & MASK32
                learner.data_hi = word >> 32
            elif command == CMD_READ_AGE:
                learner.data_lo = learner.age[learner.index >> 4][learner.index & 0xF]
            elif command == CMD_ADD_STATIC:
                if not learner.add_static(fid, mac, port):
                    return STATUS_ERROR, 0, MASK32
            else:
                learner.delete_static(fid, mac)
            return STATUS_DONE, 0, MASK32
        return STATUS_ERROR, 0, 0

    def top_access(self, write, addr, data):
        if addr == TOP_ID:
            return STATUS_DONE, 0 if write else TOP_ID_VALUE, MASK32
        if addr == TOP_STATUS:
            return STATUS_DONE, 0 if write else 0x1F, MASK32 if write else 0x1F
        if addr in (TOP_CNT_RES0, TOP_CNT_RES1):
            # Every bit is defined, but the split between the slots follows the cycle timing. The bench
            # counts each slot's results since the core reset, so a read must name its slot.
            return STATUS_DONE, 0, MASK32
        return STATUS_ERROR, 0, 0
