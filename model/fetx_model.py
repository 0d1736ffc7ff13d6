DATA = 0
CONTROL = 1

TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
OVERHEAD_TYPE = 0x4B
OVERHEAD_CODE = 0x05

START_PAYLOAD = 0xD555555555555578
IDLE_PAYLOAD = 0x000000000000001E
ERROR_PAYLOAD = 0x3C78F1E3C78F1E1E

DATA_HEADER = 0b10
CONTROL_HEADER = 0b01

SEGMENT_BYTES = 64
BLOCK_BYTES = 8
MAX_CHARGE = 16
CLOSE_CHARGE = 1
PAUSE_REACTION = 4
PAUSE_THRESHOLD = (PAUSE_REACTION + 3) * MAX_CHARGE

INSTANCES = 4
INSTANCE_SLOTS = 20
SLOTS = INSTANCES * INSTANCE_SLOTS
WALK_WIDTH = 5
RA_DEPTH = 8
REFILL_LATENCY = 2
READ_DELAY = 3
WRITE_DELAY = 5
LANE_FIFO_BLOCKS = 64
LANE_START_FILL = 24
LANE_JOIN_LEAD = 15
FRAME_BLOCKS = 8
MULTIFRAME_FRAMES = 32

CORE_MHZ = 1350.0
LANE_MHZ = 781.25
LANE_BLOCKS = 2
OH_PERIOD = 1023
AM_PERIOD = 163840
AM_LENGTH = 10

CRC_POLYNOMIAL = 0x1021
CRC_INIT = 0xFFFF


# blocks

def payload(data):
    return int.from_bytes(bytes(data), "little")


def data_block(data):
    if len(data) != BLOCK_BYTES:
        raise ValueError("a data block holds eight bytes")
    return (DATA, payload(data))


def start_block():
    return (CONTROL, START_PAYLOAD)


def terminate_block(tail):
    if len(tail) >= BLOCK_BYTES:
        raise ValueError("a terminate block holds at most seven bytes")
    return (CONTROL, TERMINATE_TYPES[len(tail)] | payload(tail) << 8)


def idle_block():
    return (CONTROL, IDLE_PAYLOAD)


def error_block():
    return (CONTROL, ERROR_PAYLOAD)


def block_kind(block):
    flag, value = block
    if flag == DATA:
        return "D"
    block_type = value & 0xFF
    if value == START_PAYLOAD:
        return "S0"
    if block_type in TERMINATE_TYPES:
        return "T%d" % TERMINATE_TYPES.index(block_type)
    if value == IDLE_PAYLOAD:
        return "I"
    if value == ERROR_PAYLOAD:
        return "E"
    if block_type == OVERHEAD_TYPE:
        return "O"
    return "?"


def lane_block(block):
    flag, value = block
    header = CONTROL_HEADER if flag == CONTROL else DATA_HEADER
    return value << 2 | header


def lane_words(blocks):
    if len(blocks) % LANE_BLOCKS:
        raise ValueError("a lane word holds two blocks")
    words = []
    for index in range(0, len(blocks), LANE_BLOCKS):
        words.append(lane_block(blocks[index]) | lane_block(blocks[index + 1]) << 66)
    return words


# segments and region charge

def valid_bytes(segment):
    if "empty" in segment:
        return SEGMENT_BYTES - segment["empty"]
    return len(segment["data"])


def segment_charge(segment):
    valid = valid_bytes(segment)
    ends = len(segment.get("ends", ()))
    starts = len(segment.get("starts", ()))
    return (valid + 7 + BLOCK_BYTES - 1) // BLOCK_BYTES + 2 * ends + starts + 1


def free_blocks(region_size, fill, in_flight):
    return region_size - fill - in_flight


def pause(region_size, fill, in_flight):
    if region_size == 0:
        return True
    return free_blocks(region_size, fill, in_flight) < PAUSE_THRESHOLD


# encoder

class ClientState:
    def __init__(self):
        self.partial = []
        self.in_frame = False
        self.damaged = False


def close_frame(state):
    entries = []
    if state.in_frame:
        entries.append((error_block(), False))
    state.in_frame = False
    state.partial = []
    return entries


def encode_segment(state, segment, close=False):
    data = segment["data"]
    valid = valid_bytes(segment)
    starts = sorted(segment.get("starts", ()))
    errs = segment.get("errs", [False] * len(segment.get("ends", ())))
    ends = dict(zip(segment.get("ends", ()), errs))
    entries = []

    # a start taken before the close of its damaged frame carries that close
    first = 0
    if close:
        entries.extend(close_frame(state))
        first = starts[0]

    for index in range(first, valid):
        if index in starts and not state.in_frame:
            entries.append((start_block(), False))
            state.in_frame = True
            state.partial = []
        if not state.in_frame:
            continue

        state.partial.append(data[index])
        if len(state.partial) == BLOCK_BYTES:
            entries.append((data_block(state.partial), False))
            state.partial = []

        if index in ends:
            if ends[index]:
                entries.append((error_block(), False))
                entries.append((idle_block(), False))
            else:
                tail = state.partial
                entries.append((terminate_block(tail), False))
                entries.append((idle_block(), len(tail) <= 3))
            state.in_frame = False
            state.partial = []

    return entries


def encode_client(segments, free=None):
    state = ClientState()
    entries = []
    drops = 0
    for number, segment in enumerate(segments):
        has_start = bool(segment.get("starts"))
        fits = free is None or segment_charge(segment) <= free[number]
        if state.damaged and not has_start:
            drops += 1
            continue
        if not fits:
            drops += 1
            if not state.damaged:
                entries.extend(close_frame(state))
            state.damaged = True
            continue
        state.damaged = False
        entries.extend(encode_segment(state, segment))
    return entries, drops


def encode_segments(segments, clients, free=None):
    streams = {}
    drops = {}
    drop_other = 0
    by_client = {}
    for number, segment in enumerate(segments):
        client = segment.get("client", 0)
        if client >= clients:
            drop_other += 1
            continue
        limit = None if free is None else free[number]
        by_client.setdefault(client, []).append((segment, limit))
    for client, items in by_client.items():
        limits = None if free is None else [limit for _, limit in items]
        streams[client], drops[client] = encode_client([segment for segment, _ in items], limits)
    return streams, drops, drop_other


def delete_gaps(entries, fills, threshold):
    if isinstance(fills, int):
        fills = [fills] * len(entries)
    kept = []
    for (block, deletable), fill in zip(entries, fills):
        if deletable and fill >= threshold:
            continue
        kept.append(block)
    return kept


# overhead

def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = (value << 1) ^ (CRC_POLYNOMIAL if value & 0x8000 else 0)
        table.append(value & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16(data):
    value = CRC_INIT
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ CRC_TABLE[(value >> 8) ^ byte]
    return value


def overhead_blocks(instance, frame, cal_a, cal_b, cal_in_use, group_id):
    first = [OVERHEAD_TYPE, (frame >> 4 & 1) << 1 | cal_in_use,
             group_id & 0xFF, group_id >> 8 & 0xFF, OVERHEAD_CODE, instance + 1, 0, 0]
    second = [0] * BLOCK_BYTES
    if frame < INSTANCE_SLOTS:
        slot = INSTANCE_SLOTS * instance + frame
        second[0] = cal_a[slot] & 0x7F
        second[1] = cal_b[slot] & 0x7F
    third = [0] * BLOCK_BYTES
    crc = crc16(first[1:] + second + third[:6])
    third[6] = crc >> 8
    third[7] = crc & 0xFF
    blocks = [(CONTROL, payload(first)), (DATA, payload(second)), (DATA, payload(third))]
    blocks.extend((DATA, 0) for _ in range(FRAME_BLOCKS - 3))
    return blocks


# walk

def round_positions(overhead_due):
    positions = []
    for instance in range(INSTANCES):
        if overhead_due:
            positions.append((instance, None))
        for slot in range(INSTANCE_SLOTS):
            positions.append((instance, slot))
    return positions


def walk(streams, cal_a, cal_b, rounds, oh_period=OH_PERIOD, group_id=0, cal_select=0):
    period = max(oh_period, 1)
    select = cal_select if callable(cal_select) else (lambda round_number: cal_select)
    lanes = [[] for _ in range(INSTANCES)]
    trace = []
    underruns = {}
    next_block = {client: 0 for client in streams}
    boundary = {client: True for client in streams}
    cal_in_use = 0
    overhead_count = 0

    for round_number in range(rounds):
        overhead_due = round_number % period == 0
        if overhead_due:
            index = overhead_count % FRAME_BLOCKS
            frame = overhead_count // FRAME_BLOCKS % MULTIFRAME_FRAMES
            if index == 0 and frame == 0:
                cal_in_use = select(round_number)
            overhead_count += 1
        calendar = cal_b if cal_in_use else cal_a

        for instance, slot in round_positions(overhead_due):
            if slot is None:
                block = overhead_blocks(instance, frame, cal_a, cal_b, cal_in_use, group_id)[index]
                lanes[instance].append(block)
                trace.append((round_number, instance, None, "O", None))
                continue

            entry = calendar[INSTANCE_SLOTS * instance + slot]
            if not entry & 0x40:
                lanes[instance].append(error_block())
                trace.append((round_number, instance, slot, "E", None))
                continue

            client = entry & 0x3F
            stream = streams.get(client, [])
            position = next_block.get(client, 0)
            if position < len(stream):
                block = stream[position]
                next_block[client] = position + 1
                boundary[client] = block_kind(block)[0] in "TIE"
                kind = "C"
            elif boundary.get(client, True):
                block = idle_block()
                kind = "I"
            else:
                block = error_block()
                kind = "U"
                underruns[client] = underruns.get(client, 0) + 1
            lanes[instance].append(block)
            trace.append((round_number, instance, slot, kind, client))

    return lanes, trace, underruns


# capacity and rates

def capacity_gbps(oh_period=OH_PERIOD, am_period=AM_PERIOD, am_length=AM_LENGTH):
    period = max(oh_period, 1)
    lane_blocks = INSTANCES * LANE_BLOCKS * LANE_MHZ * 1e6 * (am_period - am_length) / am_period
    slot_share = INSTANCE_SLOTS * period / (INSTANCE_SLOTS * period + 1)
    return lane_blocks * slot_share * 64 / 1e9


def lane_blocks_per_core_cycle():
    return INSTANCES * LANE_BLOCKS * LANE_MHZ / CORE_MHZ


# read path, cycle by cycle

def _walk_groups(calendar, oh_period):
    period = max(oh_period, 1)
    round_number = 0
    while True:
        for instance, slot in round_positions(round_number % period == 0):
            if slot is None:
                yield ("O", None)
            elif calendar[INSTANCE_SLOTS * instance + slot] is None:
                yield ("E", None)
            else:
                yield ("C", calendar[INSTANCE_SLOTS * instance + slot])
        round_number += 1


def read_path(calendar, cycles, tails=None, kinds=None, oh_period=OH_PERIOD):
    clients = sorted({client for client in calendar if client is not None})
    unlimited = 1 << 60
    tail = {client: unlimited for client in clients}
    fetch = {client: 0 for client in clients}
    decided = {client: 0 for client in clients}
    last_read = {client: "I" for client in clients}
    lanes = {client: [None] * RA_DEPTH for client in clients}
    refills = {}
    reads = {}
    unread = {client: 0 for client in clients}
    last_served = -1
    positions = _walk_groups(calendar, oh_period)
    group = [next(positions) for _ in range(WALK_WIDTH)]
    rows = []

    for cycle in range(cycles):
        if tails is not None:
            for client in clients:
                tail[client] = tails(client, cycle)
        start = {client: (tail[client], fetch[client], decided[client]) for client in clients}
        queue = {client: sum(1 for entry in lanes[client] if entry is not None)
                 for client in clients}

        # decision of the group
        reservation = None
        counts = {}
        outcome = []
        hold = False
        for kind, client in group:
            if kind != "C":
                outcome.append(kind)
                continue
            block = decided[client] + counts.get(client, 0)
            covered = block < fetch[client] or reservation == client
            if not covered and block < tail[client] and reservation is None:
                reservation = client
                covered = True
            boundary = unread[client] == 0 and counts.get(client, 0) == 0 and \
                last_read[client] in "TIE"
            if covered and block < tail[client]:
                counts[client] = counts.get(client, 0) + 1
                outcome.append(client)
            elif boundary:
                outcome.append("I")
            elif block >= tail[client]:
                outcome.append("U")
            else:
                hold = True
        if hold:
            counts = {}
        else:
            read_list = []
            for client, count in counts.items():
                for offset in range(count):
                    read_list.append((client, decided[client] + offset))
                decided[client] += count
                unread[client] += count
            reads[cycle + READ_DELAY] = read_list
            group = [next(positions) for _ in range(WALK_WIDTH)]

        # refill selection from the state at the start of the cycle
        served = reservation
        if served is None:
            waiting = [client for client in clients
                       if start[client][1] < min(start[client][0], start[client][2] + RA_DEPTH)]
            if waiting:
                empty = [client for client in waiting if start[client][1] == start[client][2]]
                choice = empty or waiting
                order = sorted(choice, key=lambda client: (client - last_served - 1) % 256)
                served = order[0]
        refill = None
        if served is not None:
            old_tail, old_fetch, old_decided = start[served]
            end = min(old_tail, old_decided + RA_DEPTH)
            refill = (served, old_fetch, end)
            fetch[served] = end
            refills[cycle + REFILL_LATENCY] = refill
            last_served = served

        # queue reads, then the refill write at the end of the cycle
        read_count = 0
        for client, block in reads.pop(cycle, []):
            if lanes[client][block % RA_DEPTH] != block:
                raise RuntimeError("cycle %d: block %d of client %s not in its lane"
                                   % (cycle, block, client))
            lanes[client][block % RA_DEPTH] = None
            unread[client] -= 1
            if kinds is not None:
                last_read[client] = kinds(client, block)
            else:
                last_read[client] = "D"
            read_count += 1
        if cycle in refills:
            client, first, end = refills.pop(cycle)
            for block in range(first, end):
                if lanes[client][block % RA_DEPTH] is not None:
                    raise RuntimeError("cycle %d: refill of client %s overwrites block %d"
                                       % (cycle, client, lanes[client][block % RA_DEPTH]))
                lanes[client][block % RA_DEPTH] = block

        rows.append({
            "cycle": cycle,
            "decision": "hold" if hold else outcome,
            "reservation": reservation,
            "refill": refill,
            "queue": queue,
            "read": read_count,
            "decided": sum(counts.values()),
            "hold": hold,
        })
    return rows


def walk_rate(rows, warmup=0):
    steady = rows[warmup:]
    walked = sum(0 if row["hold"] else WALK_WIDTH for row in steady)
    return walked / len(steady)


# lane fifo timing

def _walk_lanes(oh_period):
    period = max(oh_period, 1)
    round_number = 0
    while True:
        for instance, _ in round_positions(round_number % period == 0):
            yield instance
        round_number += 1


def lane_fifo_timing(core_cycles, depth=LANE_FIFO_BLOCKS, start_fill=LANE_START_FILL + LANE_JOIN_LEAD,
                     core_sync=3, lane_sync=3, oh_period=OH_PERIOD,
                     am_period=AM_PERIOD, am_length=AM_LENGTH):
    core_period = 1e6 / CORE_MHZ
    lane_period = 1e6 / LANE_MHZ
    written = [0] * INSTANCES
    read = [0] * INSTANCES
    in_flight = [0] * INSTANCES
    writes = {}
    read_seen = [[0] * INSTANCES for _ in range(core_sync)]
    write_seen = [[0] * INSTANCES for _ in range(lane_sync)]
    running = [False] * INSTANCES
    started = [None] * INSTANCES
    underruns = []
    lowest = [depth] * INSTANCES
    highest = [0] * INSTANCES
    holds = 0
    lanes = _walk_lanes(oh_period)
    group = [next(lanes) for _ in range(WALK_WIDTH)]
    core_time = 0.0
    lane_time = 0.0
    core_cycle = 0
    lane_cycle = 0

    while core_cycle < core_cycles:
        if core_time <= lane_time:
            for lane, count in writes.pop(core_cycle, []):
                written[lane] += count
                in_flight[lane] -= count
                highest[lane] = max(highest[lane], written[lane] - read[lane])

            # room check counts decided writes
            counts = [group.count(lane) for lane in range(INSTANCES)]
            room = all(written[lane] - read_seen[-1][lane] + in_flight[lane] + counts[lane] <= depth
                       for lane in range(INSTANCES))
            if room:
                due = writes.setdefault(core_cycle + WRITE_DELAY, [])
                for lane in range(INSTANCES):
                    if counts[lane]:
                        due.append((lane, counts[lane]))
                        in_flight[lane] += counts[lane]
                group = [next(lanes) for _ in range(WALK_WIDTH)]
            else:
                holds += 1

            read_seen = [list(read)] + read_seen[:-1]
            core_cycle += 1
            core_time += core_period
            continue

        gap = lane_cycle % am_period < am_length
        for lane in range(INSTANCES):
            seen = write_seen[-1][lane] - read[lane]
            if not running[lane] and seen >= start_fill:
                running[lane] = True
                started[lane] = core_cycle
            if not running[lane] or gap:
                continue
            if seen >= LANE_BLOCKS:
                read[lane] += LANE_BLOCKS
            else:
                underruns.append((core_cycle, lane))
            lowest[lane] = min(lowest[lane], written[lane] - read[lane])
        write_seen = [list(written)] + write_seen[:-1]
        lane_cycle += 1
        lane_time += lane_period

    return {
        "hold": holds / core_cycles,
        "underruns": underruns,
        "started": started,
        "lowest": lowest,
        "highest": highest,
    }

