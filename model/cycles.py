import argparse
import itertools
import math
import sys

from model import arith

SETS = 3
SET_ROWS = 256
USER_TABLE = 32
ORDER_TABLE = 32
TURNAROUND = 16
LOAD_TO_COMPUTE = 4
BATCH_FINISH = 4
DRAIN_LATENCY = 4
LANES = 2


class Allocation:
    def __init__(self, length, legal=True, lanes=LANES):
        self.length = length
        self.legal = legal and arith.legal_len(length)
        self.words = 3 * length
        self.beats = 3 * length
        self.rows = math.ceil(self.words / 4)
        self.stage_cycles = stage_cycles(self.words, lanes) if self.legal else []
        self.set = None
        self.loaded = None
        self.computed = None
        self.first_out = None
        self.last_out = None


def passes(radix, lanes=LANES):
    # radix 2 runs two butterflies a window and needs at most two lanes
    if radix == 2:
        return 1
    return 2 if radix - 1 > lanes else 1


def stage_cycles(words, lanes=LANES):
    result = []
    for radix, stride, span in arith.stages(words):
        windows = (stride + 1) // 2 if radix == 2 else stride * span
        result.append(4 * windows * passes(radix, lanes))
    return result


def drain_cycles(allocation):
    if not allocation.legal:
        return 1
    return 1 + 4 * allocation.rows


class Batch:
    def __init__(self, load_set):
        self.load_set = load_set
        self.partner = None
        self.users = []
        self.rows = 0
        self.done = None


def compute_batch(batch, start):
    # round-robin over the batch's users, one whole stage at a time
    ready = {id(user): start for user in batch.users}
    stage = {id(user): 0 for user in batch.users}
    finish = start
    now = start
    pointer = 0
    count = len(batch.users)
    remaining = sum(len(user.stage_cycles) for user in batch.users)
    while remaining:
        chosen = None
        for offset in range(count):
            user = batch.users[(pointer + offset) % count]
            if stage[id(user)] < len(user.stage_cycles) and ready[id(user)] <= now:
                chosen = (pointer + offset) % count
                break
        if chosen is None:
            now = min(ready[id(user)] for user in batch.users if stage[id(user)] < len(user.stage_cycles))
            continue
        user = batch.users[chosen]
        now += user.stage_cycles[stage[id(user)]]
        stage[id(user)] += 1
        ready[id(user)] = now + TURNAROUND
        remaining -= 1
        if stage[id(user)] == len(user.stage_cycles):
            user.set = batch.load_set if len(user.stage_cycles) % 2 == 0 else batch.partner
            finish = max(finish, now + TURNAROUND + BATCH_FINISH)
        pointer = (chosen + 1) % count
    return finish


def simulate(allocations, stall_start=None, stall_cycles=0, limit=2_000_000):
    # one beat a cycle offered on the sample stream, output ready except during the stall
    state = {'set_role': ['free'] * SETS}
    residents = [0] * SETS
    open_batch = None
    closed = []
    computing = None
    compute_free = 0
    users_live = 0
    order_live = 0
    next_index = 0
    loading = None
    beats_left = 0
    drain_index = 0
    drain_current = None
    drain_left = 0
    first_in = None
    last_in = None
    first_out = None
    last_out = None
    cycle = 0

    def free_set():
        for number in range(SETS):
            if state['set_role'][number] == 'free' and residents[number] == 0:
                return number
        return None

    while drain_index < len(allocations):
        if cycle > limit:
            raise RuntimeError('no progress (deadlock) at cycle %d' % cycle)

        # finished compute releases its pair
        if computing is not None and cycle >= computing.done:
            for number in (computing.load_set, computing.partner):
                state['set_role'][number] = 'drain' if residents[number] else 'free'
            computing = None

        # a freed set goes first to the oldest closed batch
        if computing is None and closed and cycle >= compute_free:
            partner = free_set()
            if partner is not None:
                batch = closed.pop(0)
                batch.partner = partner
                state['set_role'][partner] = 'partner'
                state['set_role'][batch.load_set] = 'compute'
                start = max(cycle, max(user.loaded for user in batch.users) + LOAD_TO_COMPUTE)
                batch.done = compute_batch(batch, start)
                for user in batch.users:
                    user.computed = batch.done
                    residents[user.set] += 1
                computing = batch
                compute_free = batch.done

        # close the open batch when the compute pair is free and its samples are in
        if open_batch is not None and open_batch.users and loading is None:
            pair_free = computing is None and not closed and free_set() is not None
            if pair_free:
                closed.append(open_batch)
                state['set_role'][open_batch.load_set] = 'closed'
                open_batch = None
                continue

        # take a descriptor
        if loading is None and next_index < len(allocations) and order_live < ORDER_TABLE:
            allocation = allocations[next_index]
            taken = False
            if not allocation.legal:
                taken = True
            else:
                if open_batch is not None and (open_batch.rows + allocation.rows > SET_ROWS
                                               or users_live == USER_TABLE):
                    if open_batch.users:
                        closed.append(open_batch)
                        state['set_role'][open_batch.load_set] = 'closed'
                        open_batch = None
                if open_batch is None and not closed and users_live < USER_TABLE:
                    number = free_set()
                    if number is not None:
                        open_batch = Batch(number)
                        state['set_role'][number] = 'load'
                if open_batch is not None and open_batch.rows + allocation.rows <= SET_ROWS \
                        and users_live < USER_TABLE:
                    open_batch.users.append(allocation)
                    open_batch.rows += allocation.rows
                    users_live += 1
                    taken = True
            if taken:
                order_live += 1
                loading = allocation
                beats_left = allocation.beats
                next_index += 1
                if beats_left == 0:
                    allocation.loaded = cycle
                    loading = None

        # one sample beat
        if loading is not None:
            if first_in is None:
                first_in = cycle
            beats_left -= 1
            last_in = cycle
            if beats_left == 0:
                loading.loaded = cycle
                loading = None

        # drain, one output beat a cycle unless stalled
        stalled = stall_start is not None and stall_start <= cycle < stall_start + stall_cycles
        if drain_current is None and drain_index < len(allocations):
            allocation = allocations[drain_index]
            if allocation.legal:
                eligible = allocation.computed is not None and cycle >= allocation.computed + DRAIN_LATENCY
            else:
                eligible = allocation.loaded is not None and cycle > allocation.loaded
            if eligible:
                drain_current = allocation
                drain_left = drain_cycles(allocation)
                if allocation.legal:
                    users_live -= 1
        if drain_current is not None and not stalled:
            if drain_current.first_out is None:
                drain_current.first_out = cycle
            if first_out is None:
                first_out = cycle
            drain_left -= 1
            if drain_left == 0:
                drain_current.last_out = cycle
                last_out = cycle
                order_live -= 1
                if drain_current.legal:
                    residents[drain_current.set] -= 1
                    number = drain_current.set
                    if residents[number] == 0 and state['set_role'][number] == 'drain':
                        state['set_role'][number] = 'free'
                drain_current = None
                drain_index += 1
        cycle += 1

    return {'first_in': first_in, 'last_in': last_in, 'first_out': first_out, 'last_out': last_out,
            'symbol': last_out - first_in + 1, 'after_input': last_out - last_in}


def transform_cycles(length=270, lanes=LANES):
    return simulate([Allocation(length, lanes=lanes)])['after_input']


def symbol_cycles(carriers, lanes=LANES):
    allocations = [Allocation(length, lanes=lanes) for carrier in carriers for length in carrier]
    return simulate(allocations)['symbol']


# 273 PRBs per carrier: most radix-3 stages per point, most radix-4 stages per point (the heaviest with
# two lanes), few large users, or many small ones
CARRIERS = [
    [243, 27, 3],
    [243, 27, 2, 1],
    [3, 27, 243],
    [1] * 30 + [243],
    [243] + [1] * 30,
    [162, 81, 27, 3],
    [270, 3],
    [81, 81, 81, 27, 3],
    [1] * 273,
    [256] + [1] * 17,
    [1] * 17 + [256],
    [256, 16, 1],
    [16, 1, 256],
]


# results of worst_mix() at four, three and two lanes, kept for the vector generator
WORST_MIX = [[243] + [1] * 30, [3, 27, 243], [243, 27, 2, 1], [1] * 30 + [243]]
WORST_MIX_THREE_LANES = [[270, 3], [1] * 30 + [243], [270, 3], [1] * 30 + [243]]
WORST_MIX_TWO_LANES = [[256] + [1] * 17, [1] * 17 + [256], [256] + [1] * 17, [1] * 17 + [256]]
WORST_MIXES = {4: WORST_MIX, 3: WORST_MIX_THREE_LANES, 2: WORST_MIX_TWO_LANES}

# the workload run plays all three; its symbol figure is the largest
BENCH_MIXES = [WORST_MIX, WORST_MIX_THREE_LANES, WORST_MIX_TWO_LANES]


def worst_mix(lanes=LANES):
    best = None
    for carriers in itertools.product(CARRIERS, repeat=4):
        value = symbol_cycles(list(carriers), lanes)
        if best is None or value > best[0]:
            best = (value, list(carriers))
    return best


def l4_cases(lanes=LANES):
    result = {}
    for name, make in (('l4_big', lambda: [Allocation(n, lanes=lanes) for n in [270, 3] * 4]),
                       ('l4_small', lambda: [Allocation(1, lanes=lanes) for _ in range(1092)])):
        plain = simulate(make())
        stalled = simulate(make(), stall_start=plain['first_out'], stall_cycles=2000)
        result[name] = (plain['symbol'], stalled['symbol'])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, default=LANES, choices=(2, 3, 4))
    args = parser.parse_args()
    lanes = args.lanes
    print('lanes %d' % lanes)
    print('transform_cycles %d (len 270, last input beat to last output beat)' % transform_cycles(lanes=lanes))
    value, carriers = worst_mix(lanes)
    print('symbol_cycles %d (worst mix found: %s)' % (value, ' | '.join(','.join(map(str, c)) for c in carriers)))
    bench = [symbol_cycles(mix, lanes) for mix in BENCH_MIXES]
    print('symbol_cycles of the bench mixes %s' % ', '.join('%d' % value for value in bench))
    for name, (plain, stalled) in l4_cases(lanes).items():
        print('%s %d, with a 2,000-cycle output stall %d' % (name, plain, stalled))
    if carriers != WORST_MIXES[lanes]:
        print('worst mix differs from the one kept for %d lanes' % lanes)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
