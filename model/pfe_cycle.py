#!/usr/bin/env python3
# Engine flow-control cycle model

import argparse
import collections
import random
import sys
import time

import pfe_arith as arith
import pfe_workload as workload

LANES = 8
BANKS = 8
COEFF_BANKS = 16
CREDITS = 6
CREDIT_DELAY = 2
HEAD_PLACES = 2
TILE_STAGES = 18
SCATTER_DEPTH = 2
SCATTER_PLACES = 3
SCATTER_DELAY = 2
OWNER_PIPELINE = 3
NO_OUTPUT = "none"


# Coefficient bank hashes, each a function F(a[1:0], b) so that a[5:2] = bank ^ F

def hash_xor(a, b):
    return b & 0xF


def hash_multiply(a, b):
    return ((((a & 3) << 6 | b) * 0xB5) >> 4) & 0xF


HASHES = {
    "fold": arith.hash_fold,
    "xor b[3:0]": hash_xor,
    "multiply": hash_multiply,
    "crc-4": arith.hash_crc,
}


def tile_outputs(lanes, memory, box, slots, drop_outside=True):
    """Return per lane, per record: kind and the tile's output record or None."""
    table = arith.normalize_memory(memory)
    prepared = []
    for words in lanes:
        tile = arith.Tile(box, slots)
        items = []
        for word in words:
            record = arith.decode_record(word)
            if record.op == arith.OP_END:
                items.append(("end", None, None))
                continue
            if record.op == arith.OP_RESERVED or record.slot >= slots:
                items.append(("drop", None, None))
                continue
            if record.op == arith.OP_FLUSH:
                items.append(("flush", None, tile.process(word, 0)))
                continue
            code = arith.coeff_code(record.type_i, record.type_j, record.restraint)
            entry = table.get(arith.coeff_address(code), 0)
            output = tile.process(word, entry)
            if output is None and not drop_outside:
                output = (record.owner, 0, 0, 0, 0)
            items.append(("pair", code, output))
        prepared.append(items)
    return prepared


def bank_choice(requesters, pointer, ready, lanes=LANES, stopped_ask=True):
    """Return one coefficient bank's winner, the lanes it serves and the lanes that conflict.

    requesters holds (lane, address) for every pair head that wants the bank.
    """
    if not stopped_ask:
        requesters = [(lane, address) for lane, address in requesters if ready[lane]]
    if not requesters:
        return None, [], []
    winner = min((lane for lane, _ in requesters), key=lambda lane: (lane - pointer) % lanes)
    winner_address = dict(requesters)[winner]
    served = [lane for lane, address in requesters if ready[lane] and address == winner_address]
    waiting = [lane for lane, address in requesters if ready[lane] and address != winner_address]
    return winner, served, waiting


class Tile:
    def __init__(self, stop_lag, stages=TILE_STAGES):
        self.pipeline = collections.deque([None] * (stages - 1))
        self.skid = collections.deque()
        self.output = None
        self.output_skid = collections.deque()
        self.stop_lag = stop_lag
        self.enables = collections.deque([True] * stop_lag)

    @property
    def in_ready(self):
        return self.enables[0]

    def idle(self):
        return (self.output is None and not self.output_skid and not self.skid
                and all(stage is None for stage in self.pipeline))

    def clock(self, arrival, out_ready):
        enable = self.enables[0]
        last = self.pipeline[-1]
        if last == NO_OUTPUT:
            last = None

        # Hold the output register unless the scatter is ready
        if out_ready and self.output_skid:
            self.output = self.output_skid.popleft()
        elif out_ready:
            self.output = last if enable else None
            last = None
        if enable and last is not None:
            self.output_skid.append(last)
        if len(self.output_skid) > self.stop_lag:
            raise AssertionError("output skid overrun")

        # Advance the pipeline, taking the skid queue ahead of the arrival
        if enable:
            self.pipeline.pop()
            if self.skid:
                self.pipeline.appendleft(self.skid.popleft())
                if arrival is not None:
                    self.skid.append(arrival)
            else:
                self.pipeline.appendleft(arrival)
        elif arrival is not None:
            self.skid.append(arrival)
        if len(self.skid) > 2:
            raise AssertionError("input skid overrun")
        self.enables.append(out_ready)
        self.enables.popleft()


class Result:
    pass


def simulate(prepared, hash_function=None, slots=arith.DEFAULT_SLOTS,
             stop_lag=1, credits=CREDITS, credit_delay=CREDIT_DELAY, check=None,
             max_cycles=200000, tile_stages=TILE_STAGES, ready_limit=SCATTER_PLACES - 1,
             stopped_ask=True, head_places=HEAD_PLACES, pointers=None):
    lanes = len(prepared)
    position = [0] * lanes
    credit_count = [0] * lanes
    credit_pending = [collections.deque() for _ in range(lanes)]
    queues = [collections.deque() for _ in range(lanes)]
    places = [collections.deque() for _ in range(lanes)]
    end_taken = [False] * lanes
    eos_seen = [False] * lanes
    issue = [None] * lanes
    bank_stage = [None] * lanes
    tiles = [Tile(stop_lag, tile_stages) for _ in range(lanes)]
    buffers = [[] for _ in range(lanes)]
    entries = [None] * lanes
    out_ready = [True] * lanes
    coeff_pointer = [0] * COEFF_BANKS if pointers is None else pointers
    bank_pointer = [0] * BANKS
    in_flight = collections.deque([] for _ in range(SCATTER_DELAY))
    owner_pipeline = collections.deque([0] * OWNER_PIPELINE)
    words = [[0, 0, 0, 0] for _ in range(arith.HOME_BEADS)]
    counters = collections.Counter()
    first_record = None
    last_eos = None
    drain_start = None
    first_write = None
    cycle = 0

    # Return the initial credits one per cycle after the owner clear
    for lane in range(lanes):
        for index in range(credits):
            credit_pending[lane].append(index + 1 + credit_delay)

    while True:
        if cycle > max_cycles:
            raise RuntimeError("no progress")

        # Neighbour-list unit sends while it holds credits
        for lane in range(lanes):
            pending = credit_pending[lane]
            while pending and pending[0] <= cycle:
                pending.popleft()
                credit_count[lane] += 1
        sending = [None] * lanes
        for lane in range(lanes):
            if credit_count[lane] and position[lane] < len(prepared[lane]):
                sending[lane] = prepared[lane][position[lane]]
                position[lane] += 1
                credit_count[lane] -= 1
                if first_record is None:
                    first_record = cycle

        # Dispatch the head of each lane's two places, with per-bank round-robin and shared reads.
        # Whether a lane can take a record this cycle follows from its places before any departure.
        issued = [None] * lanes
        requests = collections.defaultdict(list)
        left = []
        room = [len(held) < head_places for held in places]
        for lane in range(lanes):
            if eos_seen[lane] or not places[lane] or drain_start is not None:
                continue
            kind, code, output = places[lane][0]
            if kind in ("end", "drop"):
                places[lane].popleft()
                if kind == "end":
                    eos_seen[lane] = True
                else:
                    counters["dropped"] += 1
                continue
            if kind == "flush":
                if not tiles[lane].in_ready:
                    counters["tile_wait"] += 1
                    continue
                issued[lane] = places[lane].popleft()
                counters["flushes"] += 1
                continue
            bank, address = arith.coeff_address(code, hash_function)
            requests[bank].append((lane, address))

        # Let each bank choose among its pair heads, ready or not
        ready = [tile.in_ready for tile in tiles]
        for bank, requesters in requests.items():
            counters["tile_wait"] += sum(not ready[lane] for lane, _ in requesters)
            winner, served, waiting = bank_choice(requesters, coeff_pointer[bank], ready, lanes,
                                                  stopped_ask)
            if winner is None:
                continue
            coeff_pointer[bank] = (winner + 1) % lanes
            for lane in served:
                issued[lane] = places[lane].popleft()
                counters["pairs"] += 1
                if lane != winner:
                    counters["shared"] += 1
            counters["conflicts"] += len(waiting)
            counters["lost_turns"] += not ready[winner]
        for lane in range(lanes):
            if places[lane] or queues[lane] or eos_seen[lane] or drain_start is not None:
                continue
            if position[lane] < len(prepared[lane]):
                counters["starved"] += 1

        # Take a record into a free place until an end of step is taken; a lane's credit returns as
        # its record moves up, and the pair phase ends with the credit of the last end of step
        for lane in range(lanes):
            if end_taken[lane] or not room[lane] or not queues[lane] or drain_start is not None:
                continue
            places[lane].append(queues[lane].popleft())
            left.append(lane)
            if places[lane][-1][0] == "end":
                end_taken[lane] = True
                last_eos = cycle + 1
        for lane in left:
            credit_pending[lane].append(cycle + 1 + credit_delay)

        # Move the records accepted two cycles ago into their owner banks
        accepted = in_flight.popleft()
        written = len(accepted)
        for record in accepted:
            word = words[record[0]]
            for field in range(4):
                word[field] = (word[field] + record[field + 1]) & arith.MASK32

        # Offer each tile's buffer and entry to the banks, oldest first
        candidates = []
        for lane in range(lanes):
            offered = list(buffers[lane])
            if entries[lane] is not None:
                offered.append(entries[lane])
            candidates.append(offered)
            if tiles[lane].output is not None and not out_ready[lane]:
                counters["held"] += 1
        if any(tile.output is not None and not out_ready[lane]
               for lane, tile in enumerate(tiles)):
            counters["scatter_stalls"] += 1

        # Grant one tile a bank by round robin, and let each tile take its oldest grant
        grants = {}
        for bank in range(BANKS):
            asking = [lane for lane in range(lanes)
                      if any(record[0] % BANKS == bank for record in candidates[lane])]
            if asking:
                pointer = bank_pointer[bank]
                grants[bank] = min(asking, key=lambda lane: (lane - pointer) % lanes)
        chosen = []
        entry_sent = [False] * lanes
        for lane in range(lanes):
            for index, record in enumerate(candidates[lane]):
                bank = record[0] % BANKS
                if grants.get(bank) == lane:
                    bank_pointer[bank] = (lane + 1) % lanes
                    del candidates[lane][index]
                    entry_sent[lane] = entries[lane] is not None and index == len(buffers[lane])
                    chosen.append(record)
                    break

        # Keep the losers: the entry record stays put until the next record enters
        arrivals = [None] * lanes
        ready_next = [True] * lanes
        for lane in range(lanes):
            tile = tiles[lane]
            if tile.output is not None and out_ready[lane]:
                arrivals[lane] = tile.output
            kept = candidates[lane]
            if arrivals[lane] is None and entries[lane] is not None and not entry_sent[lane]:
                buffers[lane] = kept[:-1]
            else:
                buffers[lane] = kept
                entries[lane] = arrivals[lane]
            if len(buffers[lane]) > SCATTER_DEPTH:
                raise AssertionError("scatter buffer overrun")
            ready_next[lane] = len(kept) + (arrivals[lane] is not None) <= ready_limit
        if written and first_write is None:
            first_write = cycle
        owner_pipeline.append(written)
        owner_pipeline.popleft()
        counters["scatter_writes"] += written

        # Clock the tiles and registers
        in_flight.append(chosen)
        for lane in range(lanes):
            incoming = bank_stage[lane]
            if incoming is not None:
                incoming = incoming[2] if incoming[2] is not None else NO_OUTPUT
            tiles[lane].clock(incoming, out_ready[lane])
            out_ready[lane] = ready_next[lane]
            bank_stage[lane] = issue[lane]
            issue[lane] = issued[lane]
            if sending[lane] is not None:
                queues[lane].append(sending[lane])
                if len(queues[lane]) > credits:
                    raise AssertionError("lane queue overrun")
        cycle += 1

        # Start the drain once everything after dispatch is empty
        if drain_start is None and all(eos_seen):
            empty = (all(entry is None for entry in issue + bank_stage)
                     and not any(places)
                     and all(tile.idle() for tile in tiles)
                     and not any(buffers) and all(entry is None for entry in entries)
                     and not any(in_flight) and not any(owner_pipeline))
            if empty:
                drain_start = cycle
                break

    result = Result()
    result.counters = counters
    result.first_record = first_record
    result.first_write = first_write
    result.last_eos = last_eos
    result.pair_phase = last_eos - first_record + 1
    result.drain_start = drain_start
    result.drain_end = drain_start + arith.HOME_BEADS
    result.drain = result.drain_end - last_eos - 1
    result.step = result.drain_end - first_record
    result.sustained = counters["pairs"] / result.pair_phase
    result.whole_step = counters["pairs"] / result.step
    result.words = [tuple(word) for word in words]
    if check is not None and result.words != check:
        mismatches = sum(a != b for a, b in zip(result.words, check))
        raise AssertionError(f"{mismatches} owner words differ from the arithmetic model")
    return result


def renumber(prepared, mapping):
    """Return the prepared lanes with pair types renumbered through mapping."""
    renumbered = []
    for items in prepared:
        lane = []
        for kind, code, output in items:
            if kind == "pair" and (code >> 6) < arith.FIRST_RESTRAINT_TYPE:
                code = arith.coeff_code(mapping[code >> 6], mapping[code & 0x3F], 0)
            lane.append((kind, code, output))
        renumbered.append(lane)
    return renumbered


def numberings(count, seed):
    """Return the consecutive numbering and count random ones of the membrane types."""
    names = sorted(workload.TYPES, key=workload.TYPES.get)
    result = [("consecutive", {workload.TYPES[name]: index for index, name in enumerate(names)})]
    generator = random.Random(seed)
    for index in range(count):
        ids = generator.sample(range(arith.FIRST_RESTRAINT_TYPE), len(names))
        result.append((f"random {index}", {workload.TYPES[name]: ids[position]
                                           for position, name in enumerate(names)}))
    return result


def check_latency(tile_stages=TILE_STAGES):
    output = (5, 1, 2, 3, 1)
    prepared = [[("pair", arith.coeff_code(1, 1, 0), output), ("end", None, None)]]
    prepared += [[("end", None, None)] for _ in range(LANES - 1)]
    result = simulate(prepared, tile_stages=tile_stages)
    edge = result.first_write - result.first_record + 1
    print(f"latency: a lone pair reaches the owner-bank input at edge {edge}", flush=True)
    return edge == 26


def check_places(head_places=HEAD_PLACES):
    # Send one lane's records back to back: each moves up in the cycle after the one before it
    count = 200
    output = (5, 1, 2, 3, 1)
    prepared = [[("flush", None, output)] * count + [("end", None, None)]]
    prepared += [[("end", None, None)] for _ in range(LANES - 1)]
    result = simulate(prepared, head_places=head_places)
    print(f"places: {count} flushes and an end of step on one lane take {result.pair_phase} cycles",
          flush=True)
    return result.pair_phase == count + 3


def check_dispatch(stopped_ask=True):
    # pointer, (lane, address) requests, stopped lanes, then winner, served and conflicting lanes
    cases = [
        (0, [(0, 5), (2, 6)], {0}, (0, [], [2])),
        (0, [(0, 5), (1, 5), (2, 6), (3, 7)], {0, 3}, (0, [1], [2])),
        (6, [(1, 4), (6, 4), (7, 9)], {6}, (6, [1], [7])),
        (3, [(1, 4), (2, 8)], set(), (1, [1], [2])),
        (0, [(4, 2)], {4}, (4, [], [])),
    ]
    failures = 0
    for pointer, requesters, stopped, expected in cases:
        ready = [lane not in stopped for lane in range(LANES)]
        got = bank_choice(requesters, pointer, ready, LANES, stopped_ask)
        if got != expected:
            print(f"dispatch: pointer {pointer}, requests {requesters}, stopped "
                  f"{sorted(stopped)} gave {got}, expected {expected}", flush=True)
            failures += 1
    print(f"dispatch: {len(cases) - failures} of {len(cases)} bank choices as specified", flush=True)
    return failures == 0


def prepare(name, seed, slots, drop_outside=True):
    lanes, memory, box = workload.WORKLOADS[name](seed, slots)
    prepared = tile_outputs(lanes, memory, box, slots, drop_outside)
    expected = None
    if drop_outside:
        expected, _ = arith.engine_step(lanes, memory, box, slots)
    return prepared, expected


def report(seed, slots, count):
    rows = []
    hash_rows = []
    variants = []
    for name in workload.WORKLOADS:
        started = time.time()
        prepared, expected = prepare(name, seed, slots)
        cases = [(name, prepared)]
        if name == "membrane":
            for label, mapping in numberings(count, seed):
                cases.append((f"{name} {label}", renumber(prepared, mapping)))
        for hash_name, function in HASHES.items():
            for case, lanes in cases:
                result = simulate(lanes, function, slots, check=expected)
                hash_rows.append((case, hash_name, result))
                if case == name:
                    rows.append((name, hash_name, result))
        if name == "membrane":
            for hash_name in ("fold", "crc-4"):
                function = HASHES[hash_name]
                result = simulate(prepared, function, slots, stop_lag=2, check=expected)
                variants.append((f"{hash_name}, tile stops two cycles after its buffer fills",
                                 result))
            unfiltered, _ = prepare(name, seed, slots, drop_outside=False)
            for hash_name in ("fold", "crc-4"):
                variants.append((f"{hash_name}, no cutoff drop",
                                 simulate(unfiltered, HASHES[hash_name], slots)))
        print(f"  ran {name} in {time.time() - started:.1f} s", flush=True)
    return rows, hash_rows, variants


def print_report(rows, hash_rows, variants):
    print()
    print(f"{'workload':<15}{'hash':<12}{'pairs':>7}{'flushes':>8}{'phase':>7}"
          f"{'pairs/cycle':>12}{'drain':>7}{'step':>7}{'step rate':>10}{'conflicts':>10}"
          f"{'not ready':>10}{'stalls':>8}")
    for name, hash_name, result in rows:
        counters = result.counters
        print(f"{name:<15}{hash_name:<12}{counters['pairs']:>7}{counters['flushes']:>8}"
              f"{result.pair_phase:>7}{result.sustained:>12.2f}{result.drain:>7}"
              f"{result.step:>7}{result.whole_step:>10.2f}{counters['conflicts']:>10}"
              f"{counters['tile_wait']:>10}{counters['scatter_stalls']:>8}")

    # Summarize each hash over the renumbered membrane types
    print()
    print(f"{'case':<30}{'hash':<12}{'conflicts/pair':>15}{'pairs/cycle':>12}{'lowest':>8}")
    summary = collections.OrderedDict()
    for case, hash_name, result in hash_rows:
        if case.startswith("membrane random"):
            case = "membrane random numberings"
        summary.setdefault((case, hash_name), []).append(result)
    for (case, hash_name), results in summary.items():
        conflicts = sum(r.counters["conflicts"] for r in results) / \
            sum(r.counters["pairs"] for r in results)
        rate = sum(r.sustained for r in results) / len(results)
        lowest = min(r.sustained for r in results)
        print(f"{case:<30}{hash_name:<12}{conflicts:>15.4f}{rate:>12.2f}{lowest:>8.2f}")
    print()
    for label, result in variants:
        print(f"membrane, {label}: {result.sustained:.2f} pairs a cycle")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--workload", default="membrane", choices=list(workload.WORKLOADS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--numberings", type=int, default=8)
    parser.add_argument("--slots", type=int, default=arith.DEFAULT_SLOTS)
    parser.add_argument("--hash", default="fold", choices=list(HASHES))
    parser.add_argument("--stop-lag", type=int, default=1)
    parser.add_argument("--inject", action="store_true")
    arguments = parser.parse_args()
    if not check_latency():
        print("latency check failed")
        return 1
    if not check_dispatch():
        print("dispatch check failed")
        return 1
    if not check_places():
        print("head place check failed")
        return 1
    if arguments.report:
        print_report(*report(arguments.seed, arguments.slots, arguments.numberings))
        return 0
    prepared, expected = prepare(arguments.workload, arguments.seed, arguments.slots)

    # Corrupt the tile depth, the head places, the bank choice, the scatter's ready rule and one
    # tile output, which the checks must catch
    if arguments.inject:
        if check_latency(TILE_STAGES + 1):
            print("latency check accepted a deeper tile")
            return 1
        print("latency check rejects a deeper tile")
        if check_places(head_places=1):
            print("head place check accepted one place that must empty before a take")
            return 1
        print("head place check rejects one place that must empty before a take")
        if check_dispatch(stopped_ask=False):
            print("dispatch check accepted a choice among ready heads only")
            return 1
        print("dispatch check rejects a choice among ready heads only")
        try:
            simulate(prepared, HASHES[arguments.hash], arguments.slots,
                     ready_limit=SCATTER_PLACES, check=expected)
            print("scatter check accepted a ready line that admits a fourth record")
            return 1
        except AssertionError as error:
            print(f"scatter check rejects a ready line that admits a fourth record: {error}")
        index = next(index for index, item in enumerate(prepared[0]) if item[2] is not None)
        kind, code, output = prepared[0][index]
        prepared[0][index] = (kind, code, (output[0], output[1] ^ 1) + output[2:])
        try:
            simulate(prepared, HASHES[arguments.hash], arguments.slots, check=expected)
        except AssertionError as error:
            print(f"check rejects a corrupted output: {error}")
            return 0
        print("check accepted a corrupted output")
        return 1
    result = simulate(prepared, HASHES[arguments.hash], arguments.slots, arguments.stop_lag,
                      check=expected)
    print(f"{arguments.workload}: {result.sustained:.2f} pairs a cycle over "
          f"{result.pair_phase} cycles, drain {result.drain}, step rate "
          f"{result.whole_step:.2f}, counters {dict(result.counters)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
