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


ORDERS = {"new": order_new, "old": order_old, "fields-last": order_fields_last}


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
    macros = [None, None]
    loaded = []
    correlator = None
    banks = {}
    lane_area = [None] * lanes
    lane_busy = [None] * lanes
    lane_claims = [[] for _ in range(lanes)]
    pending = []
    finished = []
    corr_done = []
    corr_start = {}

    def note(text):
        if log is not None:
            log.append(f"{now:9d}  {text}")

    while True:
        progress = True
        while progress:
            progress = False

            # completions
            if link_busy and link_busy[1] == now:
                record = link_busy[0]
                if record[0] == "response":
                    macros[record[3] % 2] = ("loaded", record)
                    loaded.append(record)
                else:
                    lane_area[record[2] % lanes]["ready"] = True
                link_busy = None
                progress = True
            if correlator and correlator[1] == now:
                record = correlator[0]
                macros[record[3] % 2] = None
                if record[3] == ANTENNAS - 1:
                    bank = banks[(record[2] % lanes, record[2] // lanes)]
                    pending.append(("complete", now + RECIPROCAL_CYCLES, bank))
                    corr_done.append(now - corr_start[record[1:3]])
                    note(f"correlation done ts{record[1]} c{record[2]}")
                correlator = None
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

            # link: the next record waits for the buffer behind it
            if link_busy is None and link_index < len(records):
                record = records[link_index]
                if record[0] == "response" and macros[record[3] % 2] is None:
                    macros[record[3] % 2] = ("loading", record)
                    link_busy = (record, now + 1 + (RESPONSE_BEATS - 1) * RESPONSE_BEAT_CYCLES)
                elif record[0] == "field" and lane_area[record[2] % lanes] is None:
                    lane_area[record[2] % lanes] = {"record": record, "ready": False}
                    link_busy = (record, now + 1 + (FIELD_BEATS - 1) * FIELD_BEAT_CYCLES)
                if link_busy:
                    note(f"accepted {name(record)}")
                    link_index += 1
                    progress = True

            # correlator: antennas in arrival order, antenna 0 claims an empty bank
            if correlator is None and loaded:
                record = loaded[0]
                key = (record[2] % lanes, record[2] // lanes)
                bank = banks.setdefault(key, {"state": "empty"})
                if record[3] > 0 or bank["state"] == "empty":
                    if record[3] == 0:
                        bank.update(state="filling", sector=record[1:3], next_field=0)
                        lane_claims[key[0]].append(bank)
                        corr_start[record[1:3]] = now
                    loaded.pop(0)
                    correlator = (record, now + antenna_cycles)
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

    fields = sum(1 for record in records if record[0] == "field")
    if link_index < len(records) or len(finished) < fields:
        waiting = records[link_index] if link_index < len(records) else None
        raise Deadlock(f"no progress at cycle {now}: {len(records) - link_index} records left, "
                       f"link waits on {name(waiting) if waiting else 'nothing'}")
    return {"subframe": max(t for t, _ in finished), "corr_max": max(corr_done), "finished": finished}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", choices=list(ORDERS), action="append",
                        help="link order, repeatable (default: new and old; fields-last deadlocks)")
    parser.add_argument("--quiet", action="store_true", help="summary only")
    args = parser.parse_args()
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
