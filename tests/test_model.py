import copy
import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fetx_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"

FRAME_CASES = [
    "frame_1byte",
    "frame_64byte",
    "frame_65byte",
    "two_starts",
    "errored",
    "damaged",
    "damaged_open",
    "lost_start",
]


def load(name):
    return json.loads((CASES / (name + ".json")).read_text())


def segment_from(spec):
    segment = {key: value for key, value in spec.items() if key not in ("data", "fill")}
    if "fill" in spec:
        first, count = spec["fill"]
        segment["data"] = bytes((first + index) & 0xFF for index in range(count))
    else:
        segment["data"] = bytes.fromhex(spec["data"])
    return segment


def block_from(flag, text):
    return (flag, int(text, 16))


def calendar_from(spec):
    entries = [0] * model.SLOTS
    for key, value in spec.items():
        if key == "all":
            entries = [int(value, 16)] * model.SLOTS
        else:
            entries[int(key)] = int(value, 16)
    return entries


def expand(tokens):
    result = []
    for token in tokens.split():
        name, _, count = token.partition("*")
        result.extend([name] * int(count or 1))
    return result


def crc_bitwise(data):
    crc = 0xFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = (crc >> 15 & 1) ^ (byte >> bit & 1)
            crc = crc << 1 & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


# blocks and lane form

def test_lane_form():
    case = load("lane")
    for item in case["blocks"]:
        flag, text = item["block"]
        assert model.lane_block(block_from(flag, text)) == int(item["lane"], 16)

    tail = bytes.fromhex(case["terminate"]["tail"])
    assert model.terminate_block(tail) == (1, int(case["terminate"]["payload"], 16))

    blocks = [block_from(flag, text) for flag, text in case["word"]["blocks"]]
    assert model.lane_words(blocks) == [int(case["word"]["lane"], 16)]


# client stream

@pytest.mark.parametrize("name", FRAME_CASES)
def test_frames(name):
    case = load(name)
    segments = [segment_from(spec) for spec in case["segments"]]
    assert [model.segment_charge(segment) for segment in segments] == case["charges"]

    entries, drops = model.encode_client(segments, case.get("free"))
    expected = [(kind, flag, int(text, 16), deletable)
                for kind, flag, text, deletable in case["blocks"]]
    found = [(model.block_kind(block), block[0], block[1], deletable)
             for block, deletable in entries]
    assert found == expected
    assert drops == case["drops"]

    if "yields" in case:
        state = model.ClientState()
        yields = [len(model.encode_segment(state, segment)) for segment in segments]
        assert yields == case["yields"]

    if "after_deletion" in case:
        kept = model.delete_gaps(entries, 1024, 1024)
        assert [model.block_kind(block) for block in kept] == case["after_deletion"]
        assert model.delete_gaps(entries, 1023, 1024) == [block for block, _ in entries]

    if "lane" in case:
        lanes = [model.lane_block(block) for block, _ in entries]
        assert lanes == [int(text, 16) for text in case["lane"]]


def test_multiple_clients():
    case = load("multi_client")
    segments = [segment_from(spec) for spec in case["segments"]]
    streams, drops, drop_other = model.encode_segments(segments, case["clients"])
    found = {str(client): [model.block_kind(block) for block, _ in entries]
             for client, entries in streams.items()}
    assert found == case["streams"]
    assert drop_other == case["drop_other"]


# region charge and pause

def test_charge_and_pause():
    case = load("charge")
    for item in case["segments"]:
        assert model.segment_charge(segment_from(item["segment"])) == item["charge"]
    assert model.PAUSE_THRESHOLD == case["pause_threshold"]
    for item in case["pause"]:
        assert model.pause(item["size"], item["fill"], item["in_flight"]) == item["pause"]


def random_segments(generator, count):
    segments = []
    in_frame = False
    for _ in range(count):
        valid = generator.randint(1, model.SEGMENT_BYTES)
        starts = []
        ends = []
        position = 0
        while position < valid and generator.random() < 0.9:
            if len(ends if in_frame else starts) == 2:
                break
            position = generator.randint(position, valid - 1)
            if in_frame:
                ends.append(position)
                in_frame = False
                position += 1
            else:
                if ends and ends[-1] == position:
                    position += 1
                    continue
                starts.append(position)
                in_frame = True
        segment = {
            "data": bytes(generator.randrange(256) for _ in range(valid)),
            "starts": starts,
            "ends": ends,
            "errs": [generator.random() < 0.2 for _ in ends],
        }
        segments.append(segment)
    return segments


def test_charge_covers_every_segment():
    sweep = load("charge")["sweep"]
    generator = random.Random(sweep["seed"])
    segments = random_segments(generator, sweep["segments"])
    free = [generator.choice([0, 100, 100, 100]) for _ in segments]
    state = model.ClientState()
    for segment, space in zip(segments, free):
        if space == 0:
            # the start that follows carries the close, the costlier case for its charge
            if not state.damaged:
                assert len(model.close_frame(copy.deepcopy(state))) <= model.CLOSE_CHARGE
            state.damaged = True
            continue
        if state.damaged and not segment["starts"]:
            continue
        close = state.damaged
        state.damaged = False
        yielded = len(model.encode_segment(state, segment, close))
        assert yielded <= model.segment_charge(segment) <= sweep["max_charge"]


# overhead

def test_overhead_frames():
    case = load("overhead")
    check = case["crc_check"]
    assert crc_bitwise(check["text"].encode()) == int(check["crc"], 16)

    for item in case["frames"]:
        cal_a = calendar_from(item["cal_a"])
        cal_b = calendar_from(item["cal_b"])
        blocks = model.overhead_blocks(item["instance"], item["frame"], cal_a, cal_b,
                                       item["cal_in_use"], int(item["group_id"], 16))
        assert len(blocks) == model.FRAME_BLOCKS
        assert blocks[:2] == [block_from(flag, text) for flag, text in item["blocks"]]

        crc_bytes = bytes.fromhex(item["crc_bytes"].replace(" ", ""))
        listed = b"".join(int(text, 16).to_bytes(8, "little") for _, text in item["blocks"])
        assert crc_bytes == listed[1:] + bytes(6)
        crc = crc_bitwise(crc_bytes)
        assert blocks[2] == (0, (crc >> 8) << 48 | (crc & 0xFF) << 56)
        assert blocks[3:] == [(0, 0)] * 5


# walk

def test_walk_order():
    case = load("walk")
    streams = {int(client): [block_from(flag, text) for flag, text in blocks]
               for client, blocks in case["streams"].items()}
    cal_a = calendar_from(case["cal_a"])
    lanes, trace, underruns = model.walk(streams, cal_a, [0] * model.SLOTS,
                                         case["rounds"], case["oh_period"])

    pairs = [[] for _ in range(model.INSTANCES)]
    for entry in trace:
        pairs[entry[1]].append(entry)
    for instance in range(model.INSTANCES):
        pairs[instance] = list(zip(pairs[instance], lanes[instance]))

    for instance in range(model.INSTANCES):
        names = [model.block_kind(block) if entry[3] == "C" else entry[3]
                 for entry, block in pairs[instance]]
        expected = []
        for text in case["lanes"][instance]:
            expected.extend(expand(text))
        assert names == expected

    for client, payloads in case["client_order"].items():
        sent = [block[1] for instance in range(model.INSTANCES)
                for entry, block in pairs[instance]
                if entry[0] == 0 and entry[3] == "C" and entry[4] == int(client)]
        assert sent == [int(text, 16) for text in payloads]

    assert {str(client): count for client, count in underruns.items()} == case["underruns"]


@pytest.mark.parametrize("oh_period", load("calswitch")["oh_periods"])
def test_calendar_switch(oh_period):
    case = load("calswitch")
    streams = {client: [(0, index) for index in range(case["stream_blocks"])]
               for client in (1, 2)}
    first = case["select_from_round"]
    lanes, trace, _ = model.walk(streams, calendar_from(case["cal_a"]),
                                 calendar_from(case["cal_b"]), case["rounds"], oh_period,
                                 cal_select=lambda round_number: int(round_number >= first))

    lane = [(entry, block) for entry, block in
            zip((t for t in trace if t[1] == 0), lanes[0])]
    for check in case["checks"]:
        in_round = [(entry, block) for entry, block in lane if entry[0] == check["round"]]
        assert in_round[0][0][3] == "O"
        slot_zero = [entry for entry, _ in in_round if entry[2] == 0][0]
        assert slot_zero[4] == check["client"]
        if "overhead" in check:
            flag, text = check["overhead"]
            assert in_round[0][1] == block_from(flag, text)


# capacity

def test_capacity():
    case = load("capacity")
    for item in case["settings"]:
        figure = model.capacity_gbps(item["oh_period"], item["am_period"], item["am_length"])
        assert figure == pytest.approx(item["gbps"], abs=case["tolerance"])
    assert model.capacity_gbps() >= case["goal_gbps"]
    assert model.lane_blocks_per_core_cycle() == pytest.approx(case["lane_blocks_per_cycle"],
                                                               abs=1e-4)


# read path

def read_calendar(spec):
    if "all" in spec:
        return [spec["all"]] * model.SLOTS
    if "alternate" in spec:
        return [spec["alternate"][slot % 2] for slot in range(model.SLOTS)]
    return [spec["halves"][slot * 2 // model.SLOTS] for slot in range(model.SLOTS)]


@pytest.mark.parametrize("index", range(len(load("readpath")["cases"])))
def test_read_path(index):
    suite = load("readpath")
    case = suite["cases"][index]
    calendar = read_calendar(case["calendar"])
    tails = None
    kinds = None
    if "tail" in case:
        tails = lambda client, cycle: case["tail"]
        kinds = lambda client, block: case["kinds"].get(str(block), "D")
    rows = model.read_path(calendar, suite["sustain_cycles"], tails, kinds)

    for row, expected in zip(rows, case["cycles"]):
        assert row["decision"] == expected["decision"]
        assert row["reservation"] == expected["reservation"]
        refill = expected["refill"]
        assert row["refill"] == (tuple(refill) if refill else None)
        assert {str(client): count for client, count in row["queue"].items()} == \
            expected["queue"]
        assert row["read"] == expected["read"]

    assert model.walk_rate(rows, suite["warmup"]) >= case["min_rate"]


# lane fifo timing

def test_lane_fifo_spare():
    case = load("lanefifo")
    result = model.lane_fifo_timing(case["cycles"], depth=case["depth"])
    assert result["hold"] == pytest.approx(case["hold"], abs=case["tolerance"])
    assert len(result["underruns"]) == case["underruns"]
    assert result["started"] == sorted(result["started"])
