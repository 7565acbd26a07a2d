#!/usr/bin/env python3
import argparse
import random
from collections import deque

# SIZES
NUM_SLICES = 8
TABLE_ENTRIES = 256
STAGING_QUEUE_DEPTH = 4
SLICE_RECORD_CREDITS = 16
VICTIM_BUFFER_DEPTH = 4
FLIT_BUFFER_FLITS = 32
RECEIVE_QUEUE_DEPTH = 8
BRANCH_QUEUE_FLITS = 2
BRANCH_OF_SLICE = (0, 0, 0, 1, 1, 1, 2, 2)
BRANCHES = 3

# TIMING
PORT_DELAY = 2
Q_TO_W = 6
RECORDS_PER_FLIT = 4
HOST_TARGET = 3.5


class SendSlice:
    def __init__(self):
        self.record_queue = deque()
        self.valid = [False] * TABLE_ENTRIES
        self.drain = deque()
        self.draining = False
        self.previous_index = None
        self.pipeline = deque()
        self.reserved = 0
        self.victims = deque()
        self.victim_count = 0
        self.fill = 0
        self.flits = 0

    def retire(self, cycle):
        while self.pipeline and self.pipeline[0][0] == cycle:
            _, victim, close = self.pipeline.popleft()
            self.reserved -= 1
            if victim:
                self.victims.append("record")
                self.victim_count += 1
            if close:
                self.victims.append("close")

    def pack(self):
        if not self.victims or self.flits >= FLIT_BUFFER_FLITS:
            return
        item = self.victims.popleft()
        if item == "record":
            self.victim_count -= 1
            self.fill += 1
            if self.fill == RECORDS_PER_FLIT:
                self.flits += 1
                self.fill = 0
        else:
            self.flits += 1
            self.fill = 0

    def issue(self, cycle):
        """Return True when a record port entry was popped."""
        if self.reserved + self.victim_count >= VICTIM_BUFFER_DEPTH:
            self.previous_index = None
            return False

        # drain step
        if self.draining:
            index = self.drain.popleft()
            self.valid[index] = False
            close = not self.drain
            self.draining = not close
            self.start(cycle, index, True, close)
            return False

        if not self.record_queue or self.record_queue[0][0] > cycle:
            self.previous_index = None
            return False
        item = self.record_queue[0][1]

        # run end starts the drain
        if item is None:
            self.record_queue.popleft()
            self.drain = deque(i for i in range(TABLE_ENTRIES) if self.valid[i])
            if self.drain:
                index = self.drain.popleft()
                self.valid[index] = False
                close = not self.drain
                self.draining = not close
                self.start(cycle, index, True, close)
            else:
                self.start(cycle, None, False, True)
            return True

        # same index one slot earlier holds the record
        if item == self.previous_index:
            self.previous_index = None
            return False
        self.record_queue.popleft()
        victim = self.valid[item]
        self.valid[item] = True
        self.start(cycle, item, victim, False)
        return True

    def start(self, cycle, index, victim, close):
        self.reserved += 1
        self.pipeline.append((cycle + Q_TO_W, victim, close))
        self.previous_index = index


def beat_ready(beat, staging):
    need = [0] * NUM_SLICES
    for number, _ in beat[0]:
        need[number] += 1
    return all(len(staging[n]) + need[n] <= STAGING_QUEUE_DEPTH for n in range(NUM_SLICES))


def host_rate(run_length, runs, seed, cycles=None):
    """Records per cycle at host-in. run_length None means no run ends."""
    rng = random.Random(seed)
    slices = [SendSlice() for _ in range(NUM_SLICES)]
    staging = [deque() for _ in range(NUM_SLICES)]
    credits = [SLICE_RECORD_CREDITS] * NUM_SLICES
    credit_returns = deque()
    branch_free = [0] * BRANCHES
    pointer = 0

    beat = None
    markers_pending = False
    run_records = 0
    run_index = 0
    run_starts = []
    accepted = 0
    accepted_at = []
    warm_up = cycles // 10 if cycles else 0
    warm_accepted = 0
    cycle = 0

    while True:
        if run_length is None and cycle >= cycles:
            break
        if run_length is not None and run_index > runs + 1:
            break

        # credit returns
        while credit_returns and credit_returns[0][0] <= cycle:
            credits[credit_returns.popleft()[1]] += 1

        # pipeline, packer and net_out
        for s in slices:
            s.retire(cycle)
            s.pack()
        for step in range(NUM_SLICES):
            number = (pointer + step) % NUM_SLICES
            branch = BRANCH_OF_SLICE[number]
            if slices[number].flits and branch_free[branch] <= cycle:
                slices[number].flits -= 1
                branch_free[branch] = cycle + 2
                pointer = (number + 1) % NUM_SLICES
                break

        # send slots on even cycles
        if cycle % 2 == 0:
            for number, s in enumerate(slices):
                if s.issue(cycle):
                    credit_returns.append((cycle + PORT_DELAY, number))

        # staging queues to record ports
        for number in range(NUM_SLICES):
            if staging[number] and credits[number]:
                credits[number] -= 1
                item = staging[number].popleft()
                slices[number].record_queue.append((cycle + PORT_DELAY, item))

        # run-end markers follow the last beat as a write of their own
        if markers_pending:
            if all(len(queue) < STAGING_QUEUE_DEPTH for queue in staging):
                for queue in staging:
                    queue.append(None)
                markers_pending = False
                run_index += 1

        # host-in beat
        elif beat is None or beat_ready(beat, staging):
            if beat is not None:
                if run_records == 0:
                    run_starts.append(cycle)
                    accepted_at.append(accepted)
                for number, index in beat[0]:
                    staging[number].append(index)
                accepted += 4
                if cycle < warm_up:
                    warm_accepted += 4
                run_records += 4
                if beat[1]:
                    markers_pending = True
                    run_records = 0
            last = run_length is not None and run_records + 4 >= run_length
            beat = ([(rng.randrange(NUM_SLICES), rng.randrange(TABLE_ENTRIES)) for _ in range(4)], last)

        cycle += 1

    if run_length is None:
        return (accepted - warm_accepted) / (cycles - warm_up)
    return (accepted_at[-1] - accepted_at[1]) / (run_starts[-1] - run_starts[1])


def run_length_for_target(seed):
    """Smallest run length, in steps of 1,024 records, that reaches the target."""
    low = 1
    high = 128
    while low < high:
        middle = (low + high) // 2
        length = middle * 1024
        runs = max(4, 400_000 // length)
        if host_rate(length, runs, seed) >= HOST_TARGET:
            high = middle
        else:
            low = middle + 1
    return low * 1024


def receive_rate(flit_slots, cycles, seed):
    """Records merged per cycle over all slices, a random slice per flit."""
    rng = random.Random(seed)
    flit_credits = [2 * flit_slots] * NUM_SLICES
    credit_returns = deque()
    branch_queues = [deque() for _ in range(BRANCHES)]
    branch_free = [0] * BRANCHES
    slots = [deque() for _ in range(NUM_SLICES)]
    left = [RECORDS_PER_FLIT] * NUM_SLICES
    receive_queues = [0] * NUM_SLICES
    head = rng.randrange(NUM_SLICES)
    warm_up = cycles // 10
    merged = 0

    for cycle in range(cycles):
        while credit_returns and credit_returns[0][0] <= cycle:
            flit_credits[credit_returns.popleft()[1]] += 2

        # receive slots on odd cycles
        if cycle % 2 == 1:
            for number in range(NUM_SLICES):
                if receive_queues[number]:
                    receive_queues[number] -= 1
                    if cycle >= warm_up:
                        merged += 1

        # unpacker, one record a cycle
        for number in range(NUM_SLICES):
            queue = slots[number]
            if queue and queue[0] <= cycle and receive_queues[number] < RECEIVE_QUEUE_DEPTH:
                receive_queues[number] += 1
                left[number] -= 1
                if left[number] == 0:
                    queue.popleft()
                    left[number] = RECORDS_PER_FLIT
                    credit_returns.append((cycle + PORT_DELAY, number))

        # branch flit-in lanes, a half-flit a cycle
        for branch in range(BRANCHES):
            queue = branch_queues[branch]
            if queue and branch_free[branch] <= cycle and flit_credits[queue[0]] >= 2:
                number = queue.popleft()
                flit_credits[number] -= 2
                branch_free[branch] = cycle + 2
                slots[number].append(cycle + 1 + PORT_DELAY)

        # net_in steering
        branch = BRANCH_OF_SLICE[head]
        if len(branch_queues[branch]) < BRANCH_QUEUE_FLITS:
            branch_queues[branch].append(head)
            head = rng.randrange(NUM_SLICES)

    return merged / (cycles - warm_up)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=200_000)
    options = parser.parse_args()

    print(f"host-in without run ends: {host_rate(None, 0, options.seed, options.cycles):.2f} records/cycle", flush=True)
    print("host-in with run ends:")
    for length in (4096, 8192, 16384, 32768, 65536):
        runs = max(4, 400_000 // length)
        print(f"  {length:6d} records a run: {host_rate(length, runs, options.seed):.2f} records/cycle", flush=True)
    print(f"{HOST_TARGET} records/cycle holds from about {run_length_for_target(options.seed)} records a run")
    print("receive aggregate, a random slice per flit:")
    for flit_slots in (2, 3, 4):
        rate = receive_rate(flit_slots, options.cycles, options.seed)
        print(f"  {flit_slots} flit slots: {rate:.2f} records/cycle", flush=True)


if __name__ == "__main__":
    main()
