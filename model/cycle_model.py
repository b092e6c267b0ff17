import argparse
import sys
import time

import numpy as np

CHANNELS = 32
BANKS = 4
BINS = 128
SLOTS = 8
DEPTHS = (2, 3, 4, 5, 6)
EVENTS_PER_TCLK = 4.8
RATE_NUMERATOR = 24
RATE_DENOMINATOR = 5
CHUNK_TCLK = 4096
WORKLOADS = ("random", "poisson", "rotation")
NO_REQUEST = BANKS

# rank of each channel behind the arbiter's pointer, and the pointer and winner for each best rank
RANK = (np.arange(CHANNELS)[None, :] - np.arange(CHANNELS)[:, None] - 1) % CHANNELS
NEXT_POINTER = np.array([[(pointer + 1 + best) % CHANNELS if best < CHANNELS else pointer
                          for best in range(CHANNELS + 1)] for pointer in range(CHANNELS)])
WINNER = np.array([[(pointer + 1 + best) % CHANNELS if best < CHANNELS else CHANNELS
                    for best in range(CHANNELS + 1)] for pointer in range(CHANNELS)])


def reset_bank_map():
    return np.arange(CHANNELS) % BANKS


def rotation_events(first_cycle, cycles):
    # 24 events in every 5 tclk cycles, event e on channel e mod 32 with bin (e / 32) mod 128
    cycle = np.arange(first_cycle, first_cycle + cycles + 1, dtype=np.int64)
    boundary = cycle * RATE_NUMERATOR // RATE_DENOMINATOR
    arrive = np.zeros((cycles, CHANNELS), dtype=bool)
    bins = np.zeros((cycles, CHANNELS), dtype=np.int64)
    for offset in range(-(-RATE_NUMERATOR // RATE_DENOMINATOR)):
        event = boundary[:-1] + offset
        present = event < boundary[1:]
        rows = np.nonzero(present)[0]
        channel = event[rows] % CHANNELS
        arrive[rows, channel] = True
        bins[rows, channel] = (event[rows] // CHANNELS) % BINS
    return arrive, bins


class Workload:
    def __init__(self, kind, lanes, seed):
        self.kind = kind
        self.lanes = lanes
        self.random = np.random.default_rng(seed)
        self.next_cycle = 0

    def tclk_chunk(self, cycles):
        shape = (cycles, self.lanes, CHANNELS)
        if self.kind == "rotation":
            arrive, bins = rotation_events(self.next_cycle, cycles)
            arrive = np.broadcast_to(arrive[:, None, :], shape)
            bins = np.broadcast_to(bins[:, None, :], shape)
        elif self.kind == "random":
            arrive, _ = rotation_events(self.next_cycle, cycles)
            arrive = np.broadcast_to(arrive[:, None, :], shape)
            bins = self.random.integers(0, BINS, size=shape)
        elif self.kind == "poisson":
            arrive = self.random.random(shape) < EVENTS_PER_TCLK / CHANNELS
            bins = self.random.integers(0, BINS, size=shape)
        elif self.kind == "one_bank":
            # rotation with every bin moved into bank 0
            arrive, bins = rotation_events(self.next_cycle, cycles)
            bins = (BINS - reset_bank_map()[None, :]) % BANKS + 4 * (bins // 4)
            arrive = np.broadcast_to(arrive[:, None, :], shape)
            bins = np.broadcast_to(bins[:, None, :], shape)
        else:
            raise ValueError(kind)
        self.next_cycle += cycles
        return arrive, bins


class Allocator:
    def __init__(self, depths):
        lanes = len(depths)
        self.depth = np.asarray(depths, dtype=np.int64)[:, None]
        self.queue = np.full(lanes * CHANNELS * SLOTS, NO_REQUEST, dtype=np.int64)
        self.head = np.zeros((lanes, CHANNELS), dtype=np.int64)
        self.count = np.zeros((lanes, CHANNELS), dtype=np.int64)
        self.pointer = np.full((BANKS, lanes), CHANNELS - 1, dtype=np.int64)
        self.accepted = np.zeros((lanes, CHANNELS), dtype=np.int64)
        self.peak = np.zeros((lanes, CHANNELS), dtype=np.int64)

        self.slot_base = (np.arange(lanes * CHANNELS) * SLOTS).reshape(lanes, CHANNELS)
        self.bank_index = np.arange(BANKS)[:, None, None]
        self.lane_columns = np.arange(lanes)[None, :]
        self.pop = np.zeros((lanes, CHANNELS + 1), dtype=np.int64)

    def cycle(self, bank=None):
        full = self.count >= self.depth

        # every slot outside the queue holds NO_REQUEST, so an empty head requests nothing
        head_slot = self.slot_base + self.head
        request = self.queue[head_slot]

        # round-robin grant, one per bank
        key = np.where(request == self.bank_index, RANK[self.pointer], CHANNELS)
        best = key.min(axis=2)
        self.pop[:] = 0
        self.pop[self.lane_columns, WINNER[self.pointer, best]] = 1
        self.pointer = NEXT_POINTER[self.pointer, best]

        pop = self.pop[:, :CHANNELS]
        self.queue[head_slot] = np.where(pop == 1, NO_REQUEST, request)
        self.head += pop
        self.head &= SLOTS - 1
        self.count -= pop

        if bank is None:
            return

        # the occupancy at the start of the cycle decides, so a pop in the same cycle makes no room
        entry = np.where(full, NO_REQUEST, bank)
        self.queue[self.slot_base + ((self.head + self.count) & (SLOTS - 1))] = entry
        accept = entry != NO_REQUEST
        self.count += accept
        self.accepted += accept
        np.maximum(self.peak, self.count, out=self.peak)


def simulate(kinds, hclk_cycles, depths=DEPTHS, replicas=1, seed=1):
    lanes_per_kind = len(depths) * replicas
    lane_depths = [depth for _ in kinds for depth in depths for _ in range(replicas)]
    allocator = Allocator(lane_depths)
    workloads = [Workload(kind, lanes_per_kind, seed + index) for index, kind in enumerate(kinds)]
    bank_map = reset_bank_map()[None, None, :]
    offered = np.zeros(len(lane_depths), dtype=np.int64)

    # hclk phase 0 is the common edge, where the transfer register loads no event
    done = 0
    while done < hclk_cycles:
        tclk_cycles = min(CHUNK_TCLK, -(-2 * (hclk_cycles - done) // 3))
        chunks = [workload.tclk_chunk(tclk_cycles) for workload in workloads]
        arrive = np.concatenate([chunk[0] for chunk in chunks], axis=1)
        bins = np.concatenate([chunk[1] for chunk in chunks], axis=1)
        banks = np.where(arrive, (bins + bank_map) % BANKS, NO_REQUEST)
        used = 0
        for tclk in range(tclk_cycles):
            if done % 3 == 0:
                allocator.cycle()
                done += 1
            if done >= hclk_cycles:
                break
            allocator.cycle(banks[tclk])
            used += 1
            done += 1
        offered += arrive[:used].sum(axis=(0, 2))

    dropped = offered - allocator.accepted.sum(axis=1)
    peak = allocator.peak.max(axis=1)
    results = {}
    for kind_index, kind in enumerate(kinds):
        results[kind] = {}
        for depth_index, depth in enumerate(depths):
            first = (kind_index * len(depths) + depth_index) * replicas
            lane = slice(first, first + replicas)
            results[kind][depth] = {
                "offered": int(offered[lane].sum()),
                "dropped": int(dropped[lane].sum()),
                "peak": int(peak[lane].max()),
                "cycles": done * replicas,
            }
    return results


def loss_text(dropped, offered):
    if dropped == 0:
        return "0"
    return f"{dropped / offered:.1e}"


def table(results, kinds):
    header = ["depth"]
    for kind in kinds:
        header += [f"{kind} dropped", f"{kind} loss"]
    rows = []
    for depth in DEPTHS:
        row = [str(depth)]
        for kind in kinds:
            entry = results[kind][depth]
            row += [str(entry["dropped"]), loss_text(entry["dropped"], entry["offered"])]
        rows.append(row)
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=1_000_000)
    parser.add_argument("--replicas", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS), choices=WORKLOADS + ("one_bank",))
    arguments = parser.parse_args()

    started = time.process_time()
    results = simulate(arguments.workloads, arguments.cycles, replicas=arguments.replicas, seed=arguments.seed)
    seconds = time.process_time() - started

    runs = f"{arguments.cycles} hclk cycles x {arguments.replicas} replicas per depth"
    print(f"{runs}, seed {arguments.seed}, {seconds:.0f} s")
    for kind in arguments.workloads:
        offered = results[kind][DEPTHS[0]]["offered"]
        peak = max(entry["peak"] for entry in results[kind].values())
        print(f"{kind}: {offered} events offered at depth {DEPTHS[0]}, largest queue occupancy {peak}")
    print(table(results, arguments.workloads))

    rotation = results.get("rotation")
    if rotation is not None and any(entry["dropped"] for entry in rotation.values()):
        print("rotation workload dropped events", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
