# ----------------------------------------------------------------------------
# make_cases.py    testbench cases from the reference model
# ----------------------------------------------------------------------------
"""Write tests/cases/<case>/ for the testbench.

python3 model/make_cases.py [FOLDER] writes to tests/cases, or to FOLDER.
The output depends only on the seeds below, so a second run gives the same
files.
"""

import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.pme_model import (BUCKETS, MAX_SHIFT, TABLE_CANDIDATE, TABLE_PATTERN, TABLE_SHIFT, block_hash,
                             build_tables, cross_check, scan_packet)
from model.workload import (BEAT_BYTES, Packet, plant_random, random_bytes, unique_flows, workload_packets,
                            workload_patterns)

COMMAND = "python3 model/make_cases.py"
CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
FILLER_SEED = 0x46494C4C
BEAT_MARKER = 0xF << 156
RECORD_MARKER = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, summary, patterns, phases, junk_pattern_tails=True, notes=()):
        self.name = name
        self.summary = summary
        self.tables = build_tables(patterns)
        self.phases = phases
        self.junk_pattern_tails = junk_pattern_tails
        self.notes = list(notes)


def pattern_filler(pattern_id, count):
    return random_bytes(random.Random(FILLER_SEED + pattern_id), count)


def pattern_with_home(rng, length, home, prefix=None):
    """Random pattern whose bytes 5 to 7 hash to the given home bucket."""
    while True:
        head = prefix if prefix is not None else random_bytes(rng, 5)
        block = random_bytes(rng, 3)
        if block_hash(*block) >> 4 == home:
            return head + block + random_bytes(rng, length - 8)


# ----------------------------------------------------------------------------
# Beats, stale slot contents and records
# ----------------------------------------------------------------------------

def lane_beat_slots(lane_packets):
    return [(packet, index) for packet in lane_packets for index in range(packet.beat_count())]


def beat_bytes(packet, index):
    start = index * BEAT_BYTES
    data = bytes(packet.payload[start:start + BEAT_BYTES])
    if index == packet.beat_count() - 1:
        tail = packet.tail if packet.tail is not None else bytes(BEAT_BYTES - len(data))
        data += bytes(tail)
    return data


def copy_stale_tails(lane_packets):
    # The slot that a last beat lands in held the lane's beat four beats
    # earlier, when slots are filled in turn. Give that beat the same bytes
    # above the end, so a compare past the end finds the pattern tail in the
    # slot whether the unused bytes of the last beat are written or not.
    slots = lane_beat_slots(lane_packets)
    for number, (packet, index) in enumerate(slots):
        if not packet.stale_tail or index != packet.beat_count() - 1 or number < 4:
            continue
        earlier, earlier_index = slots[number - 4]
        valid = packet.last_beat_bytes()
        if earlier.tail is None:
            earlier.tail = bytes(BEAT_BYTES - earlier.last_beat_bytes())
        earlier_tail = bytearray(earlier.tail)
        for offset in range(valid, BEAT_BYTES):
            position = earlier_index * BEAT_BYTES + offset
            if position < len(earlier.payload):
                if not earlier.is_protected(position):
                    earlier.payload[position] = packet.tail[offset - valid]
            else:
                earlier_tail[position - len(earlier.payload)] = packet.tail[offset - valid]
        earlier.tail = bytes(earlier_tail)


def interleave(lanes_packets):
    queues = [lane_beat_slots(lane_packets) for lane_packets in lanes_packets]
    beats = []
    while any(queues):
        for queue in queues:
            if queue:
                packet, index = queue.pop(0)
                last = index == packet.beat_count() - 1
                flow = packet.flow if index == 0 else packet.later_flow
                count = packet.last_beat_bytes() if last else BEAT_BYTES
                data = int.from_bytes(beat_bytes(packet, index), "little")
                beats.append((packet.lane << 156) | (int(last) << 152) | (count << 144) | (flow << 128) | data)
    return beats


def expected_records(tables, lanes_packets, statistics):
    records = []
    for lane_packets in lanes_packets:
        for packet in lane_packets:
            result = cross_check(tables, bytes(packet.payload), packet.lane, packet.flow)
            records.extend(result.records)
            lane = statistics.setdefault(packet.lane, [0, 0, 0, 0])
            lane[0] += 1
            lane[1] += len(packet.payload)
            lane[2] += result.decisions
            lane[3] += len(result.matches)
    return records


def table_loads(case):
    tables = case.tables
    filler = pattern_filler if case.junk_pattern_tails else None
    groups = [
        [(TABLE_SHIFT, index, tables.shift_word(index)) for index in range(BUCKETS)],
        [(TABLE_CANDIDATE, index, tables.candidate_word(index)) for index in range(BUCKETS)],
        [(TABLE_PATTERN, pattern_id, tables.pattern_word(pattern_id, filler)) for pattern_id in tables.patterns],
    ]
    loads = []
    for group in groups:
        loads.extend(sorted(group, key=lambda load: (load[2], load[1])))
    return [(table << 266) | (index << 256) | data for table, index, data in loads]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(case, contents):
    lines = [f"// Generated by `{COMMAND}`. Do not edit.", f"// Case {case.name}: {case.summary}"]
    lines += [f"// {note}" for note in case.notes]
    lines += [f"// {line}" for line in contents]
    return lines


def write_values(path, lines, values, digits):
    text = lines + [f"{value:0{digits}X}" for value in values]
    path.write_text("\n".join(text) + "\n")


def write_case(case, root=CASE_ROOT):
    statistics = []
    beats = []
    records = []
    for phase_number, lanes_packets in enumerate(case.phases):
        for lane_packets in lanes_packets:
            copy_stale_tails(lane_packets)
        phase_statistics = {}
        if phase_number:
            beats.append(BEAT_MARKER)
            records.append(RECORD_MARKER)
        beats.extend(interleave(lanes_packets))
        records.extend(expected_records(case.tables, lanes_packets, phase_statistics))
        statistics.append(phase_statistics)
    loads = table_loads(case)

    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_values(folder / "loads.hex", header(case, [
        "One table commit a line, 272 bits: [267:266] table (0 shift, 1 candidate, 2 pattern),",
        "[265:256] index, [255:0] load data (shift uses [63:0], candidate [127:0]). Commit in this order.",
    ]), loads, 68)
    write_values(folder / "beats.hex", header(case, [
        "One beat a line in sending order, 160 bits: [159:156] lane, [155:152] eop, [151:144] bytes,",
        "[143:128] flow tag, [127:0] data (byte 0 in [7:0]). Bytes above the count of a last beat are",
        "filler and must be sent as given.",
    ]), beats, 40)
    write_values(folder / "records.hex", header(case, [
        "Expected records, 64 bits, lane by lane, each lane's records in the order the lane sends them.",
        "The lane is field [51:48].",
    ]), records, 16)

    summary = []
    for phase_number, phase_statistics in enumerate(statistics):
        for lane in sorted(phase_statistics):
            packets, length, decisions, matches = phase_statistics[lane]
            prefix = f"phase {phase_number + 1} " if len(statistics) > 1 else ""
            summary.append(f"{prefix}lane {lane}: packets {packets}, bytes {length}, decisions {decisions}, "
                           f"matches {matches}")
    write_values(folder / "counts.hex", header(case, [
        "Number of lines in loads.hex, beats.hex and records.hex, marker lines included.",
        "Lane figures for the counters (decisions are the windows formed, one a shift-table read):",
    ] + summary), [len(loads), len(beats), len(records)], 8)
    return len(loads), len(beats), len(records), statistics


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_lane_packets(rng, patterns, lanes, per_lane, shortest, longest, plants):
    flows = unique_flows(rng, lanes * per_lane)
    result = []
    for lane in range(lanes):
        lane_packets = []
        for index in range(per_lane):
            length = rng.randint(shortest, longest)
            packet = Packet(lane, flows[lane * per_lane + index], random_bytes(rng, length))
            plant_random(rng, packet, patterns, rng.randint(*plants))
            packet.tail = random_bytes(rng, BEAT_BYTES - packet.last_beat_bytes())
            lane_packets.append(packet)
        result.append(lane_packets)
    return result


def case_workload():
    patterns = workload_patterns()
    return Case("workload", "512 patterns of 8 to 32 bytes, 10 random packets of 64 to 1,518 bytes a lane.",
                patterns, [workload_packets(patterns)], junk_pattern_tails=False,
                notes=["Pattern bytes past each pattern's length are written as zero."])


def case_small():
    rng = random.Random(0x534D)
    lengths = {0: 8, 1: 11, 2: 16, 3: 32, 1020: 9, 1021: 20, 1022: 27, 1023: 13}
    patterns = {pattern_id: random_bytes(rng, length) for pattern_id, length in lengths.items()}
    return Case("small", "8 patterns, 3 packets of 64 to 256 bytes a lane.", patterns,
                [random_lane_packets(rng, patterns, 4, 3, 64, 256, (1, 2))])


def case_reset():
    rng = random.Random(0x5253)
    lengths = {4: 8, 5: 14, 6: 21, 7: 32, 200: 10, 301: 17, 402: 25, 603: 12}
    patterns = {pattern_id: random_bytes(rng, length) for pattern_id, length in lengths.items()}
    before = random_lane_packets(rng, patterns, 4, 3, 200, 600, (1, 3))
    after = random_lane_packets(rng, patterns, 4, 2, 64, 300, (1, 2))
    return Case("reset", "8 patterns, beats before and after a core reset, tables kept.", patterns,
                [before, after], notes=[
                    "A marker line splits the case: beat F000...0 in beats.hex and record FFFF...F in",
                    "records.hex. Beats before the marker are sent before the core reset, beats after it once",
                    "ing_credit_clear has fallen. Records before the marker may be cut short by the reset: the",
                    "records a lane sends before the reset are a leading part of that lane's list. Records",
                    "after the marker are all expected. The tables are loaded once, before the first beat.",
                    "The sender discards the rest of every packet it had started when ing_credit_clear rose, so",
                    "the first beat of each lane after the marker starts a new packet.",
                ])


def case_same_bank():
    rng = random.Random(0x5342)
    patterns = {0: b"A" * 8, 4: b"A" * 13, 8: b"A" * 24, 12: b"A" * 32, 16: b"A" * 9 + b"B",
                20: random_bytes(rng, 18)}
    flows = unique_flows(rng, 8)
    lanes = []
    for lane in range(4):
        long_packet = Packet(lane, flows[2 * lane], b"A" * (600 - 80 * lane), random_bytes(rng, 16))
        long_packet.tail = random_bytes(rng, BEAT_BYTES - long_packet.last_beat_bytes())
        short_packet = Packet(lane, flows[2 * lane + 1], b"A" * 63 + b"B", b"")
        lanes.append([long_packet, short_packet])
    return Case("same_bank", "every pattern in bank 0, payload of 0x41, every window a zero shift.", patterns,
                [lanes], notes=["Bucket of \"AAAAAAAA\" holds four patterns of one tag, the fifth is chained."])


def case_chain():
    rng = random.Random(0x4348)
    home = 0xFE
    patterns = {}
    for pattern_id in range(10):
        patterns[pattern_id] = pattern_with_home(rng, 8 + 3 * pattern_id, home)
    patterns[8] = pattern_with_home(rng, 8, home)
    patterns[9] = patterns[8] + random_bytes(rng, 24)
    patterns[10] = pattern_with_home(rng, 16, 0x00)
    patterns[11] = pattern_with_home(rng, 12, 0xFF)

    flows = unique_flows(rng, 8)
    lanes = [[] for _ in range(4)]
    order = [list(range(12)), [9, 8, 7, 4, 3, 0], [11, 10, 9, 5], [2, 6, 9, 1]]
    for lane in range(4):
        payload = bytearray()
        positions = []
        for pattern_id in order[lane]:
            payload += random_bytes(rng, rng.randint(3, 20))
            positions.append((len(payload), pattern_id))
            payload += patterns[pattern_id]
        payload += random_bytes(rng, rng.randint(8, 24))
        packet = Packet(lane, flows[2 * lane], payload)
        for position, pattern_id in positions:
            packet.protected.append((position, position + len(patterns[pattern_id])))
        packet.tail = random_bytes(rng, BEAT_BYTES - packet.last_beat_bytes())
        lanes[lane].append(packet)

        # Tag hit in bucket b+2 whose compare fails
        decoy = bytearray(random_bytes(rng, 96))
        decoy[40:48] = patterns[9][:8]
        decoy[48] = patterns[9][8] ^ 0x01
        decoy[60:60 + len(patterns[10])] = patterns[10]
        packet = Packet(lane, flows[2 * lane + 1], decoy)
        packet.tail = random_bytes(rng, BEAT_BYTES - packet.last_beat_bytes())
        lanes[lane].append(packet)
    return Case("chain", "patterns homed in bucket 254 spread over buckets 254, 255 and 0.", patterns, [lanes],
                notes=["IDs 0 to 3 sit in bucket 254, 4 to 7 in 255 and 8 to 11 in 0 (8 and 9 share one tag)."])


def edge_packet(rng, lane, flow, length, plants=(), tail=None, stale=False):
    packet = Packet(lane, flow, random_bytes(rng, length), later_flow=flow ^ 0xFFFF)
    for position, pattern in plants:
        packet.plant(position, pattern)
    filler = BEAT_BYTES - packet.last_beat_bytes()
    tail = bytes(tail or b"")[:filler]
    packet.tail = tail + random_bytes(rng, filler - len(tail))
    packet.stale_tail = stale
    return packet


def case_edges():
    rng = random.Random(0x4544)
    e8 = random_bytes(rng, 8)
    patterns = {1023: e8, 2: e8 + random_bytes(rng, 1), 513: random_bytes(rng, 12), 256: random_bytes(rng, 16),
                769: random_bytes(rng, 32), 5: random_bytes(rng, 20)}
    e9, e12, e16, e32, e20 = patterns[2], patterns[513], patterns[256], patterns[769], patterns[5]
    flows = iter(unique_flows(rng, 64))

    # Lane 0: short packets back to back, each with the rest of a pattern above its end
    lane0 = [edge_packet(rng, 0, next(flows), length, [(0, e8[:length])], e8[length:]) for length in range(1, 8)]
    lane0 += [edge_packet(rng, 0, next(flows), 8, [(0, e8)], e9[8:]),
              edge_packet(rng, 0, next(flows), 9, [(0, e9)]),
              edge_packet(rng, 0, next(flows), 9, [(1, e8)]),
              edge_packet(rng, 0, next(flows), 17, [(9, e8)]),
              edge_packet(rng, 0, next(flows), 16, [(0, e16)]),
              edge_packet(rng, 0, next(flows), 15, [(0, e16[:15])], e16[15:]),
              edge_packet(rng, 0, next(flows), 1),
              edge_packet(rng, 0, next(flows), 8, [(0, e8)])]

    # Lane 1: pattern tails above the end of partial last beats, also left in the slot
    lane1 = [edge_packet(rng, 1, next(flows), 64, [(0, e16)]),
             edge_packet(rng, 1, next(flows), 40, [(32, e12[:8])], e12[8:], stale=True),
             edge_packet(rng, 1, next(flows), 50, [(34, e16)]),
             edge_packet(rng, 1, next(flows), 49, [(34, e16[:15])], e16[15:], stale=True),
             edge_packet(rng, 1, next(flows), 45, [(25, e20)]),
             edge_packet(rng, 1, next(flows), 16, [(8, e8)]),
             edge_packet(rng, 1, next(flows), 44, [(25, e20[:19])], e20[19:], stale=True)]

    # Lane 2: long patterns across three rows and at the end
    lane2 = [edge_packet(rng, 2, next(flows), 96, [(15, e32), (64, e32)]),
             edge_packet(rng, 2, next(flows), 33, [(1, e32)]),
             edge_packet(rng, 2, next(flows), 34, [(3, e32[:31])], e32[31:], stale=True),
             edge_packet(rng, 2, next(flows), 32, [(0, e32)])]

    # Lane 3: mixed lengths with patterns on beat boundaries
    lane3 = [edge_packet(rng, 3, next(flows), 70, [(12, e8), (29, e12), (47, e9)]),
             edge_packet(rng, 3, next(flows), 2),
             edge_packet(rng, 3, next(flows), 24, [(16, e8)]),
             edge_packet(rng, 3, next(flows), 31, [(11, e20)], e20[:1]),
             edge_packet(rng, 3, next(flows), 7, [(0, e9[:7])], e9[7:])]

    # Cut patterns whose span ends in its first, second and third row. Each
    # group repeats with a period of three beats, so that the end row meets
    # every slot. In the first group two rows go ahead of the cut pattern, so
    # the next packet's first row is in by the time it is found.
    for _ in range(4):
        lane3.append(edge_packet(rng, 3, next(flows), 44, [(32, e16[:12])], e16[12:]))
    for _ in range(4):
        lane3.append(edge_packet(rng, 3, next(flows), 18, [(0, e20[:18])], e20[18:]))
        lane3.append(edge_packet(rng, 3, next(flows), 5))
    for _ in range(4):
        lane3.append(edge_packet(rng, 3, next(flows), 33, [(14, e20[:19])], e20[19:]))
    return Case("edges", "packets of 1 to 8 bytes, patterns at and past packet ends, back-to-back packets.",
                patterns, [[lane0, lane1, lane2, lane3]], notes=[
                    "The flow tag of every beat after the first is the first beat's tag inverted and must be",
                    "ignored. Filler bytes of a partial last beat often hold the rest of a pattern, and on lanes",
                    "1 and 2 the lane's beat four beats earlier holds the same bytes there.",
                ])


def walks_of(tables, payload):
    result = scan_packet(tables, bytes(payload))
    return {position: (buckets, candidates) for position, buckets, candidates in result.walks}, result.matches


def case_directed():
    rng = random.Random(0x4449)
    chain_home = 0x80

    # Late end: the window at byte 4 holds the first 9 bytes of a 32-byte
    # pattern, and a 16-byte pattern starts one byte later.
    late = random_bytes(rng, 32)
    patterns = {100: late, 101: late[1:17], 102: random_bytes(rng, 12)}

    # Two-step chain: ten patterns of one home fill it and the next bucket,
    # and the last two land two buckets on. The last starts one byte into the
    # one before it, so both of their windows are zeros.
    for pattern_id in range(200, 208):
        patterns[pattern_id] = pattern_with_home(rng, rng.randint(8, 20), chain_home)
    while True:
        first = pattern_with_home(rng, 20, chain_home)
        if block_hash(first[6], first[7], first[8]) >> 4 == chain_home:
            break
    patterns[208] = first
    patterns[209] = first[1:14]

    case = Case("directed", "late packet end, completions under back-pressure, a two-step chain then a zero.",
                patterns, [], notes=[
                    "Four phases split by marker lines. Pattern 100 is 32 bytes, 101 is its bytes 1 to 16,",
                    "102 is the match of phase 3, and 200 to 209 share home bucket 128 (208 and 209 in 130).",
                    "Shift fields that the builder sets to 6 are written as 6 to 15, which advance alike.",
                ])
    tables = case.tables
    for index, field in enumerate(tables.shift):
        if field == MAX_SHIFT:
            tables.shift[index] = rng.randint(MAX_SHIFT, 15)
    assert tables.placement[208][2] == 2 and tables.placement[209][2] == 2, "chain patterns not two buckets on"
    assert all(tables.placement[pattern_id][0] not in range(chain_home, chain_home + 3)
               for pattern_id in (100, 101, 102)), "a late-end pattern lands in the chain's buckets"

    flows = iter(unique_flows(rng, 256))
    late_end = []
    completions = []
    backlog = []
    chain = []
    for lane in range(4):
        # phase 1: 24 bytes, the end beat of 8 bytes holding more of pattern 100 above the end
        payload = random_bytes(rng, 4) + late[:20]
        walks, matches = walks_of(tables, payload)
        assert 100 in walks[4][1] and 101 in walks[5][1] and matches == [(5, 101)], "late-end windows moved"
        packet = Packet(lane, next(flows), payload, late[20:28])
        late_end.append([packet])
        packet = Packet(lane, next(flows), random_bytes(rng, 64))
        packet.plant(16 + lane, late)
        packet.plant(52, patterns[101][:12])
        packet.tail = random_bytes(rng, BEAT_BYTES - packet.last_beat_bytes())
        late_end[lane].append(packet)

        # phase 2: completions only
        completions.append([Packet(lane, next(flows), random_bytes(rng, 7), random_bytes(rng, 9))
                            for _ in range(32)])

        # phase 3: 7 + lane completions ahead of a match and its completion
        packets = [Packet(lane, next(flows), random_bytes(rng, 7), random_bytes(rng, 9)) for _ in range(7 + lane)]
        packet = Packet(lane, next(flows), patterns[102] + random_bytes(rng, 4), b"")
        _, matches = walks_of(tables, packet.payload)
        assert matches == [(0, 102)], "phase 3 match moved"
        packets += [packet, Packet(lane, next(flows), random_bytes(rng, 7), random_bytes(rng, 9))]
        backlog.append(packets)

        # phase 4: pattern 208 two buckets from home, pattern 209 one byte later
        payload = bytearray(random_bytes(rng, 20 + 3 * lane) + first + random_bytes(rng, 24))
        position = 20 + 3 * lane
        walks, matches = walks_of(tables, payload)
        assert walks[position][0] == 3 and walks[position + 1][0] == 3, "chain windows moved"
        assert (position, 208) in matches and (position + 1, 209) in matches, "chain matches missing"
        packet = Packet(lane, next(flows), payload)
        packet.protected.append((position, position + len(first)))
        packet.tail = random_bytes(rng, BEAT_BYTES - packet.last_beat_bytes())
        chain.append([packet])
    case.phases = [late_end, completions, backlog, chain]
    return case


def pattern_with_tag(rng, home, tag):
    """Random 8-byte pattern with the given prefix tag and home bucket."""
    byte0, byte1, byte2 = random_bytes(rng, 3)
    head = bytes([byte0, byte1, byte2, byte1 ^ (tag >> 8), byte0 ^ byte2 ^ (tag & 0xFF)])
    return pattern_with_home(rng, 8, home, head)


def case_handoff():
    rng = random.Random(0x4846)
    home = 0x40
    tag = rng.getrandbits(16)

    # Twelve patterns of one tag fill the home bucket and the two after it.
    # A window that hits them walks three buckets and leaves twelve
    # candidates, so the completion marker behind it waits for queue room.
    patterns = {}
    while len(patterns) < 12:
        pattern = pattern_with_tag(rng, home, tag)
        if pattern not in patterns.values():
            patterns[300 + len(patterns)] = pattern
    blind = pattern_with_home(rng, 8, 0x90)
    late = pattern_with_home(rng, 10, 0xC0)
    patterns[400] = blind
    patterns[401] = late

    case = Case("handoff", "a completion marker that waits for queue room, then the next packet's zero.",
                patterns, [], notes=[
                    "Four phases split by marker lines, each on lane 0 alone. Patterns 300 to 311 share one",
                    "tag and fill buckets 64 to 66. Packet P ends on a window that hits all twelve, and",
                    "packet Q starts with a zero in bucket 144 that hits nothing, then forms seven windows up",
                    "to pattern 401 at byte 36. P and Q together fill the four slots.",
                ])
    tables = case.tables
    assert sorted(tables.placement[pattern_id][0] for pattern_id in range(300, 312)) == \
        [home] * 4 + [home + 1] * 4 + [home + 2] * 4, "tag patterns not spread over three buckets"
    assert tables.placement[400][2] == 0 and tables.placement[401][2] == 0, "probe patterns not at home"

    flows = iter(unique_flows(rng, 16))
    phases = []
    for variant in range(4):
        # P: 0, 2, 4 or 6 random bytes, then a pattern of the tag
        length = 8 + 2 * variant
        while True:
            payload = random_bytes(rng, length - 8) + patterns[300 + variant]
            walks, matches = walks_of(tables, payload)
            if list(walks) == [length - 8]:
                break
        assert walks[length - 8] == (3, list(range(300, 312))), "tag window does not hit all twelve"
        assert matches == [(length - 8, 300 + variant)], "tag window match moved"
        first = Packet(0, next(flows), payload, random_bytes(rng, BEAT_BYTES - length))

        # Q: a zero without a tag hit at byte 0, seven windows to pattern 401 at byte 36
        while True:
            payload = bytearray(random_bytes(rng, 48))
            payload[0:8] = random_bytes(rng, 5) + blind[5:8]
            payload[36:46] = late
            walks, matches = walks_of(tables, payload)
            windows = scan_packet(tables, bytes(payload)).window_positions
            if walks == {0: (1, []), 36: (1, [401])} and matches == [(36, 401)] and windows.index(36) == 7:
                break
        second = Packet(0, next(flows), payload, b"")
        phases.append([[first, second], [], [], []])
    case.phases = phases
    return case


CASES = [case_small, case_edges, case_chain, case_same_bank, case_reset, case_workload, case_directed,
         case_handoff]


def main(root=CASE_ROOT):
    total = 0
    for make in CASES:
        case = make()
        loads, beats, records, _ = write_case(case, root)
        size = sum(path.stat().st_size for path in (Path(root) / case.name).iterdir())
        total += size
        print(f"{case.name:10s} loads {loads:5d}  beats {beats:5d}  records {records:5d}  {size / 1024:7.1f} KiB")
    print(f"{'total':10s} {total / 1024:.1f} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:2]))
