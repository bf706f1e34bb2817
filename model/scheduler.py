from hashing import enumerate_candidates

LIMIT_NAMES = ("blind", "cce", "found")
IDENTITY = ("first_cce", "level", "scr_rnti", "scr_id", "payload_a")


def rank_key(entry):
    return (-entry["priority"], -entry["quality"], entry["order"])


def build_table(coreset, spaces, qualities, capacity=44):
    table = []
    overflow = 0
    for order, found in enumerate(enumerate_candidates(coreset, spaces)):
        space = spaces[found["ss"]]
        level = found["level"]
        first = found["first_cce"]
        new = dict(first_cce=first, level=level, priority=space.priority,
                   quality=sum(qualities[first:first + level]), ss_mask=1 << found["ss"],
                   scr_rnti=space.scr_rnti, scr_id=space.scr_id, payload_a=space.payload_a,
                   order=order, ss=found["ss"], m=found["m"])
        twin = next((entry for entry in table
                     if all(entry[name] == new[name] for name in IDENTITY)), None)
        if twin:
            twin["priority"] = max(twin["priority"], new["priority"])
            twin["ss_mask"] |= new["ss_mask"]
        else:
            table.append(new)
        table.sort(key=rank_key)
        if len(table) > capacity:
            table.pop()
            overflow += 1
    return table, overflow


def candidate_cces(candidate):
    if "cces" in candidate:
        return set(candidate["cces"])
    return set(range(candidate["first_cce"], candidate["first_cce"] + candidate["level"]))


def charge(candidates, limits, crc_pass):
    values = dict(zip(LIMIT_NAMES, (limits.blind, limits.cce, limits.found)))
    tripped = [name for name in LIMIT_NAMES if values[name] == 0]
    trip_at = None
    sent, closed, passed, steps = [], [], [], []
    blind = found = 0
    charged = set()

    for position, candidate in enumerate(candidates):
        if tripped:
            closed.append(position)
            continue

        cces = charged | candidate_cces(candidate)
        over = [name for name, count in (("blind", blind + 1), ("cce", len(cces)))
                if count > values[name]]
        if over:
            tripped, trip_at = over, position
            closed.append(position)
            continue
        blind += 1
        charged = cces
        sent.append(position)

        if position < len(crc_pass) and crc_pass[position]:
            found += 1
            passed.append(position)
            if found >= values["found"]:
                tripped, trip_at = ["found"], position
        steps.append(dict(position=position, blind=blind, cce=len(charged), found=found))

    return dict(sent=sent, closed=closed, passed=passed, tripped=tripped, trip_at=trip_at,
                blind=blind, cce=len(charged), found=found, charged=charged, steps=steps)
