import argparse
import itertools
import math
import sys

from model import arith

SETS = 3
SET_ROWS = 256
USER_TABLE = 32
ORDER_TABLE = 32
LANES = 2

# stage issue, in cycles from the pick, the push or the end of a stage's last window
WINDOW = 4
PICK_TO_PUSH = 2
PUSH_TO_START = 3
END_TO_PICK = 19
END_TO_DONE = 23

# intake and drain, in cycles
DESCRIPTOR_SPACING = 6
TAKE_TO_BEAT = 2
LOAD_TO_PICK = 8
CLOSE_TO_PICK = 3
OPEN_TO_TAKE = 5
LOAD_QUEUE = 2
QUEUE_TO_TAKE = 5
ENTRY_TO_TAKE = 3
DONE_TO_TAKE = 1
TAKE_TO_HEADER = 6
LAST_TO_TAKE = 2


class Allocation:
    def __init__(self, length, legal=True, lanes=LANES):
        self.length = length
        self.legal = legal and arith.legal_len(length)
        self.words = 3 * length
        self.beats = 3 * length
        self.rows = math.ceil(self.words / 4)
        self.stage_cycles = stage_cycles(self.words, lanes) if self.legal else []
        self.set = None
        self.taken = None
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
        self.closing = None
        self.ready = None
        self.done = None


def window_start(cycle):
    return -(-cycle // WINDOW) * WINDOW


def compute_batch(batch, first_pick):
    # The pick is made while two stages are ahead of it, one issuing and one set up in the address
    # generator's slot, and the set-up walks every stage of the length, one a cycle. A user is a candidate
    # again only once its peak has come back, so a lone user waits 28 cycles after a stage (32 when its
    # length has five or six stages).
    users = batch.users
    count = len(users)
    stage = [0] * count
    candidate_at = [first_pick] * count
    remaining = sum(len(user.stage_cycles) for user in users)
    pick_free = first_pick
    slot_free = first_pick
    issue_end = first_pick
    pointer = 0
    done = first_pick
    while remaining:
        waiting = [index for index in range(count) if stage[index] < len(users[index].stage_cycles)]
        pick = max(pick_free, min(candidate_at[index] for index in waiting))
        chosen = None
        for offset in range(count):
            index = (pointer + offset) % count
            if index in waiting and candidate_at[index] <= pick:
                chosen = index
                break
        user = users[chosen]
        push = max(pick + PICK_TO_PUSH, slot_free)
        start = window_start(max(push + PUSH_TO_START + len(user.stage_cycles), issue_end))
        issue_end = start + user.stage_cycles[stage[chosen]]
        slot_free = start
        pick_free = push + 1
        pointer = (chosen + 1) % count
        candidate_at[chosen] = issue_end + END_TO_PICK
        stage[chosen] += 1
        remaining -= 1
        if stage[chosen] == len(user.stage_cycles):
            user.set = batch.load_set if len(user.stage_cycles) % 2 == 0 else batch.partner
            done = max(done, issue_end + END_TO_DONE)
    return done


def simulate(allocations, stall_start=None, stall_cycles=0, limit=2_000_000):
    # one beat a cycle offered on the sample stream, output ready except during the stall
    state = {'set_role': ['free'] * SETS}
    residents = [0] * SETS
    open_batch = None
    closed = []
    computing = None
    users_live = 0
    order_live = 0
    next_index = 0
    last_take = None
    open_from = None
    loading = []
    queue_free = 0
    entry_free = 0
    drain_index = 0
    drain_current = None
    drain_left = 0
    drain_next = 0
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

    def close(batch):
        closed.append(batch)
        state['set_role'][batch.load_set] = 'closed'

    while drain_index < len(allocations):
        if cycle > limit:
            raise RuntimeError('no progress (deadlock) at cycle %d' % cycle)

        # finished compute releases its pair
        if computing is not None and cycle >= computing.done:
            for number in (computing.load_set, computing.partner):
                state['set_role'][number] = 'drain' if residents[number] else 'free'
            computing = None

        # a freed set goes first to the oldest closed batch
        if computing is None and closed and cycle + 1 >= closed[0].ready:
            partner = free_set()
            if partner is not None:
                batch = closed.pop(0)
                batch.partner = partner
                state['set_role'][partner] = 'partner'
                state['set_role'][batch.load_set] = 'compute'
                batch.done = compute_batch(batch, cycle + 1)
                for user in batch.users:
                    user.computed = batch.done
                    residents[user.set] += 1
                computing = batch
                open_from = cycle

        # the open batch stops taking allocations when the compute pair is free, and closes once its
        # samples are in
        if open_batch is not None and open_batch.users and open_batch.closing is None:
            if computing is None and not closed and free_set() is not None:
                open_batch.closing = cycle
        if open_batch is not None and open_batch.closing is not None and not closed \
                and all(user.loaded is not None for user in open_batch.users):
            open_batch.ready = max(max(user.loaded for user in open_batch.users) + LOAD_TO_PICK,
                                   open_batch.closing + CLOSE_TO_PICK)
            close(open_batch)
            open_batch = None
            open_from = None

        # take a descriptor
        # descriptors are taken a few cycles apart, into a load queue of two allocations
        spaced = (last_take is None or cycle >= last_take + DESCRIPTOR_SPACING) and len(loading) < LOAD_QUEUE \
            and cycle >= queue_free and cycle >= entry_free
        offered = spaced and next_index < len(allocations)
        if offered and allocations[next_index].legal and open_batch is not None and open_batch.users \
                and open_batch.closing is None:
            if open_batch.rows + allocations[next_index].rows > SET_ROWS or order_live == ORDER_TABLE \
                    or users_live == USER_TABLE:
                open_batch.closing = cycle
        if offered and order_live < ORDER_TABLE:
            allocation = allocations[next_index]
            taken = False
            if not allocation.legal:
                taken = True
            else:
                if open_batch is None and not closed and users_live < USER_TABLE:
                    number = free_set()
                    if number is not None:
                        open_batch = Batch(number)
                        state['set_role'][number] = 'load'
                        if open_from is None:
                            open_from = cycle
                # a descriptor that opens a batch waits for the batch to open
                if open_batch is not None and open_batch.closing is None and not open_batch.users \
                        and cycle < open_from + OPEN_TO_TAKE:
                    pass
                elif open_batch is not None and open_batch.closing is None \
                        and open_batch.rows + allocation.rows <= SET_ROWS and users_live < USER_TABLE:
                    open_batch.users.append(allocation)
                    open_batch.rows += allocation.rows
                    users_live += 1
                    taken = True
            if taken:
                if first_in is None:
                    first_in = cycle
                last_take = cycle
                allocation.taken = cycle
                order_live += 1
                next_index += 1
                if allocation.beats == 0:
                    allocation.loaded = cycle
                else:
                    loading.append([allocation, allocation.beats, cycle + TAKE_TO_BEAT])

        # one sample beat
        if loading and cycle >= loading[0][2]:
            loading[0][1] -= 1
            last_in = cycle
            if loading[0][1] == 0:
                loading[0][0].loaded = cycle
                if len(loading) == LOAD_QUEUE:
                    queue_free = cycle + QUEUE_TO_TAKE
                loading.pop(0)
                if loading:
                    loading[0][2] = max(loading[0][2], cycle + 1)

        # drain, one output beat a cycle unless stalled
        stalled = stall_start is not None and stall_start <= cycle < stall_start + stall_cycles
        if drain_current is None and drain_index < len(allocations) and cycle >= drain_next:
            allocation = allocations[drain_index]
            if allocation.legal:
                eligible = allocation.computed is not None and cycle >= allocation.computed + DONE_TO_TAKE
            else:
                eligible = allocation.taken is not None and cycle >= allocation.taken + DONE_TO_TAKE + 1
            if eligible:
                # the drain job frees the table entry
                drain_current = allocation
                drain_left = drain_cycles(allocation)
                drain_next = cycle + TAKE_TO_HEADER
                if order_live == ORDER_TABLE:
                    entry_free = cycle + ENTRY_TO_TAKE
                order_live -= 1
                if allocation.legal:
                    users_live -= 1
        if drain_current is not None and not stalled and cycle >= drain_next:
            if drain_current.first_out is None:
                drain_current.first_out = cycle
            if first_out is None:
                first_out = cycle
            drain_left -= 1
            if drain_left == 0:
                drain_current.last_out = cycle
                last_out = cycle
                if drain_current.legal:
                    residents[drain_current.set] -= 1
                    number = drain_current.set
                    if residents[number] == 0 and state['set_role'][number] == 'drain':
                        state['set_role'][number] = 'free'
                drain_current = None
                drain_index += 1
                drain_next = cycle + LAST_TO_TAKE
        cycle += 1

    return {'first_in': first_in, 'last_in': last_in, 'first_out': first_out, 'last_out': last_out,
            'symbol': last_out - first_in, 'after_input': last_out - last_in}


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


# mixes of the cases symbol_worst, symbol_worst3 and symbol_worst2, which the workload run plays; the first two
# were the worst at four and three lanes before the stage issue was modelled (run cycles-1)
SYMBOL_WORST = [[243] + [1] * 30, [3, 27, 243], [243, 27, 2, 1], [1] * 30 + [243]]
SYMBOL_WORST3 = [[270, 3], [1] * 30 + [243], [270, 3], [1] * 30 + [243]]
SYMBOL_WORST2 = [[256] + [1] * 17, [1] * 17 + [256], [256] + [1] * 17, [1] * 17 + [256]]
BENCH_MIXES = [SYMBOL_WORST, SYMBOL_WORST3, SYMBOL_WORST2]

# results of worst_mix() at two, three and four lanes, kept for the vector generator
WORST_MIX_THREE_AND_FOUR_LANES = [[243] + [1] * 30] + [[1] * 30 + [243]] * 3
WORST_MIXES = {4: WORST_MIX_THREE_AND_FOUR_LANES, 3: WORST_MIX_THREE_AND_FOUR_LANES, 2: SYMBOL_WORST2}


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
