"""Event model of the block's schedule over one subframe of link traffic."""

import argparse
import sys

ANTENNAS = 8
RESPONSE_BEATS = 249
FIELD_BEATS = 177
TIMESLOTS = 3
SUBFRAME_LIMIT = 625_000
LANES = 4

FIGURES = {
    "limits": {"correlator": 17_000, "field": 34_500},
    "plan": {"correlator": 16_608, "field": 33_100},
}

# input rates: a response beat is two buffer writes; a field beat waits for the
# store's free cycles, 7 of every 24 during a solve
RESPONSE_BEAT_CYCLES = 2
FIELD_BEAT_CYCLES = 3

# we allow the reciprocal unit 64 divisions of 17 steps in series after
# antenna 7 before the bank is complete
RECIPROCAL_CYCLES = 64 * 17


# link orders

def response_records(slot, c):
    return [("response", slot, c, a) for a in range(ANTENNAS)]


def order_new(sectors):
    records = []
    for index, (slot, c) in enumerate(sectors):
        records += response_records(slot, c) + [("field", slot, c, 0)]
        if index > 0:
            records.append(("field",) + sectors[index - 1] + (1,))
    records.append(("field",) + sectors[-1] + (1,))
    return records


def order_old(sectors):
    records = []
    for slot, c in sectors:
        records += response_records(slot, c) + [("field", slot, c, 0), ("field", slot, c, 1)]
    return records


def order_fields_last(sectors):
    records = []
    for slot in sorted({slot for slot, _ in sectors}):
        group = [sector for sector in sectors if sector[0] == slot]
        for _, c in group:
            records += response_records(slot, c) + [("field", slot, c, 0)]
        records += [("field", slot, c, 1) for _, c in group]
    return records


def order_repeat(sectors):
    """The new order with antenna 0 of every carrier-sector but the first sent twice."""
    records = []
    for record in order_new(sectors):
        if record[0] == "response" and record[3] == 0 and records:
            records.append(record)
        records.append(record)
    return records


ORDERS = {"new": order_new, "old": order_old, "fields-last": order_fields_last, "repeat": order_repeat}


def name(record):
    kind, slot, c, index = record
    return f"ts{slot} c{c} {'antenna' if kind == 'response' else 'field'} {index}"


# simulation

class Deadlock(Exception):
    pass


def simulate(records, lanes, correlator_cycles, field_cycles, log=None):
    antenna_cycles = correlator_cycles // ANTENNAS
    now = 0
    link_index = 0
    link_busy = None
    link_checked = False
    link_set = None
    sets = 0
    macros = [None, None]
    loaded = []
    correlator = None
    correlator_set = None
    broken = set()
    delivered = set()
    banks = {}
    lane_area = [None] * lanes
    lane_busy = [None] * lanes
    lane_claims = [[] for _ in range(lanes)]
    pending = []
    finished = []
    starts = []
    taken_fields = 0
    corr_done = []
    corr_start = {}

    def note(text):
        if log is not None:
            log.append(f"{now:9d}  {text}")

    def bank_of(record):
        return banks.setdefault((record[2] % lanes, record[2] // lanes), {"state": "empty"})

    def abort():
        nonlocal correlator_set
        _, record = correlator_set
        bank = bank_of(record)
        bank["state"] = "empty"
        lane_claims[record[2] % lanes].remove(bank)
        correlator_set = None
        note(f"bank aborted ts{record[1]} c{record[2]}")

    # A break frees the antennas of the link's set that the correlator has not
    # taken. The correlator's own set is broken only while it is that set, and
    # then ends once the antenna in progress is done.
    def break_set(set_in_progress):
        key, slot, c, _ = set_in_progress
        for m in range(2):
            if macros[m] and macros[m][0] == "loaded" and macros[m][2] == key:
                macros[m] = None
        loaded[:] = [entry for entry in loaded if entry[1] != key]
        if correlator_set and correlator_set[0] == key:
            broken.add(key)
            if correlator is None:
                abort()
        note(f"break of ts{slot} c{c}")

    while True:
        progress = True
        while progress:
            progress = False

            # completions
            if link_busy and link_busy[1] == now:
                record, _, kind = link_busy
                if kind == "response":
                    macros[record[3] % 2] = ("loaded", record, link_set[0])
                    loaded.append((record, link_set[0]))
                    link_set[3] += 1
                    if record[3] == ANTENNAS - 1:
                        delivered.add(record[1:3])
                        link_set = None
                elif kind == "field":
                    lane_area[record[2] % lanes]["ready"] = True
                link_busy = None
                progress = True
            if correlator and correlator[1] == now:
                record, _, key = correlator
                macros[record[3] % 2] = None
                correlator = None
                if key in broken:
                    abort()
                elif record[3] == ANTENNAS - 1:
                    pending.append(("complete", now + RECIPROCAL_CYCLES, bank_of(record)))
                    corr_done.append(now - corr_start[key])
                    correlator_set = None
                    note(f"correlation done ts{record[1]} c{record[2]}")
                progress = True
            for event in [e for e in pending if e[1] == now]:
                pending.remove(event)
                if event[0] == "complete":
                    event[2]["state"] = "ready"
                elif event[0] == "sweep0":
                    lane_area[event[2]] = None
                progress = True
            for lane in range(lanes):
                if lane_busy[lane] and lane_busy[lane][1] == now:
                    record = lane_busy[lane][0]
                    bank = lane_claims[lane][0]
                    finished.append((now, record))
                    note(f"field done {name(record)}")
                    if record[3] == 1:
                        bank["state"] = "empty"
                        lane_claims[lane].pop(0)
                    lane_busy[lane] = None
                    progress = True

            # link: the next record waits for the buffer behind it. Antenna 0
            # breaks a set in progress, and so does an antenna out of order,
            # which is dropped like a field of a set whose responses did not
            # all arrive.
            if link_busy is None and link_index < len(records):
                record = records[link_index]
                if record[0] == "response" and not link_checked:
                    link_checked = True
                    in_order = link_set is not None and (record[1], record[2], record[3]) == tuple(link_set[1:])
                    if link_set is not None and not in_order:
                        break_set(link_set)
                        link_set = None
                    if record[3] == 0:
                        sets += 1
                        link_set = [sets, record[1], record[2], 0]
                    elif not in_order:
                        link_busy = (record, now + RESPONSE_BEATS, "dropped")
                        note(f"dropped {name(record)}")
                if link_busy is None and record[0] == "response" and macros[record[3] % 2] is None:
                    macros[record[3] % 2] = ("loading", record, link_set[0])
                    link_busy = (record, now + 1 + (RESPONSE_BEATS - 1) * RESPONSE_BEAT_CYCLES, "response")
                elif record[0] == "field" and record[1:3] not in delivered:
                    link_busy = (record, now + FIELD_BEATS, "dropped")
                    note(f"dropped {name(record)}")
                elif record[0] == "field" and lane_area[record[2] % lanes] is None:
                    lane_area[record[2] % lanes] = {"record": record, "ready": False}
                    link_busy = (record, now + 1 + (FIELD_BEATS - 1) * FIELD_BEAT_CYCLES, "field")
                    taken_fields += 1
                if link_busy:
                    if link_busy[2] != "dropped":
                        note(f"accepted {name(record)}")
                    link_index += 1
                    link_checked = False
                    progress = True

            # correlator: antennas in arrival order, antenna 0 claims an empty bank
            if correlator is None and loaded:
                record, key = loaded[0]
                bank = bank_of(record)
                if record[3] > 0 or bank["state"] == "empty":
                    if record[3] == 0:
                        bank.update(state="filling", sector=record[1:3], next_field=0)
                        lane_claims[record[2] % lanes].append(bank)
                        correlator_set = (key, record)
                        corr_start[key] = now
                    loaded.pop(0)
                    correlator = (record, now + antenna_cycles, key)
                    starts.append((now, record))
                    progress = True

            # lanes: the oldest claimed bank, field 0 then field 1
            for lane in range(lanes):
                area = lane_area[lane]
                if lane_busy[lane] or area is None or not area["ready"] or not lane_claims[lane]:
                    continue
                bank = lane_claims[lane][0]
                record = area["record"]
                if bank["state"] != "ready" or record[1:3] != bank["sector"] or record[3] != bank["next_field"]:
                    continue
                bank["next_field"] += 1
                area["ready"] = False
                lane_busy[lane] = (record, now + field_cycles)
                pending.append(("sweep0", now + field_cycles // 4, lane))
                note(f"field start {name(record)} lane {lane}")
                progress = True

        times = [t for t in [link_busy and link_busy[1], correlator and correlator[1]] if t]
        times += [event[1] for event in pending]
        times += [busy[1] for busy in lane_busy if busy]
        if not times:
            break
        now = min(times)

    if link_index < len(records) or len(finished) < taken_fields:
        waiting = records[link_index] if link_index < len(records) else None
        raise Deadlock(f"no progress at cycle {now}: {len(records) - link_index} records left, "
                       f"link waits on {name(waiting) if waiting else 'nothing'}")
    return {"subframe": max(t for t, _ in finished), "corr_max": max(corr_done), "finished": finished,
            "starts": starts}


# set starts after a break, at the plan's figures and LANES = 2

def check_breaks():
    correlator, field = FIGURES["plan"]["correlator"], FIGURES["plan"]["field"]
    antenna = correlator // ANTENNAS
    failures = []

    def run(records):
        try:
            result = simulate(records, 2, correlator, field)
        except Deadlock as error:
            failures.append(str(error))
            return lambda record: [], 0
        return lambda record: [t for t, taken in result["starts"] if taken == record], len(result["finished"])

    # Antenna 0 of c1 sent twice while c0 is on antenna 7: the copy follows
    # antenna 7 at once, one set time after antenna 0 of c0.
    fields = [("field", 0, 0, 0), ("field", 0, 1, 0), ("field", 0, 0, 1), ("field", 0, 1, 1)]
    records = response_records(0, 0) + fields[:1] + [("response", 0, 1, 0)] + response_records(0, 1) + fields[1:]
    starts, solved = run(records)
    first, copy = starts(("response", 0, 0, 0)), starts(("response", 0, 1, 0))
    if not first or copy != [first[0] + correlator]:
        failures.append(f"repeated antenna 0 of c1 started at {copy}, one set time after {first} expected")
    if solved != 4:
        failures.append(f"{solved} of 4 fields solved after the repeated antenna 0")

    # Antenna 0 of c0 sent again while the correlator holds antenna 1 of c0:
    # antenna 2 is freed, antenna 1 ends the broken set, and the new set
    # starts in the same cycle.
    records = response_records(0, 0)[:3] + response_records(0, 0) + fields[:1] + fields[2:3]
    starts, solved = run(records)
    restart, held = starts(("response", 0, 0, 0)), starts(("response", 0, 0, 1))
    if len(restart) != 2 or not held or restart[1] != held[0] + antenna:
        failures.append(f"antenna 0 of the broken set and of the new one started at {restart}, "
                        f"the new one expected one antenna time after antenna 1 at {held[:1]}")
    if solved != 2:
        failures.append(f"{solved} of 2 fields solved after the broken set")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", choices=list(ORDERS), action="append",
                        help="link order, repeatable (default: new and old; fields-last deadlocks)")
    parser.add_argument("--quiet", action="store_true", help="summary only")
    parser.add_argument("--check", action="store_true", help="check the set starts after a break and stop")
    args = parser.parse_args()
    if args.check:
        failures = check_breaks()
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"set starts after a break: {'FAIL' if failures else 'pass'}")
        return 1 if failures else 0
    orders = args.order or ["new", "old"]

    lanes = LANES
    sectors = [(slot, c) for slot in range(TIMESLOTS) for c in range(2 * lanes)]
    status = 0
    rows = []
    for order in orders:
        records = ORDERS[order](sectors)
        for figures, values in FIGURES.items():
            log = [] if (order, figures) == (orders[0], "limits") and not args.quiet else None
            try:
                result = simulate(records, lanes, values["correlator"], values["field"], log)
            except Deadlock as error:
                print(f"DEADLOCK {order} order at the {figures}: {error}")
                status = 1
                continue
            if log is not None:
                print(f"{order} order at the {figures} ({values['correlator']} and {values['field']} cycles)")
                print("\n".join(log))
                print()
            rows.append((order, figures, values, result))
            if order == "new" and figures == "limits" and result["subframe"] > SUBFRAME_LIMIT:
                status = 1

    print(f"{'order':12s} {'figures':8s} {'correlator':>10s} {'field':>7s} {'corr max':>9s} "
          f"{'subframe':>9s} {'per sector':>10s}")
    for order, figures, values, result in rows:
        print(f"{order:12s} {figures:8s} {values['correlator']:10d} {values['field']:7d} "
              f"{result['corr_max']:9d} {result['subframe']:9d} {result['subframe'] / len(sectors):10.0f}")
    print(f"LANES = {lanes}, {len(sectors)} carrier-sector timeslots; no deadlock and the new order "
          f"at the limits within {SUBFRAME_LIMIT} cycles: {'FAIL' if status else 'pass'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
