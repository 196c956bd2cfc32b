#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ingress_depth.py : ingress buffer depth from a cycle model
# ----------------------------------------------------------------------------
import argparse
import random
import sys
from collections import deque

PORTS = 4
WINDOW = 256
SEQ_MOD = 512
GRANT_DELAY = 16
ALLOCATOR_RATE = 2


class Port:
    def __init__(self):
        # sender side
        self.queue = deque()
        self.credits = 0
        self.sampled = 0
        self.out = None
        self.idle_empty = 0
        self.idle_credit = 0

        # block side
        self.input = None
        self.buffer = []
        self.freed = 0
        self.crd = 0


def port_sequence(rng, generator):
    # balanced deals two of every eight seqs to each port
    if generator == "uniform":
        while True:
            yield rng.randrange(PORTS)
    while True:
        group = [p for p in range(PORTS) for _ in range(2)]
        rng.shuffle(group)
        yield from group


def simulate(depth, cycles, warmup, seed, generator="uniform", credit_from_count_register=True):
    rng = random.Random(seed)
    destination = port_sequence(rng, generator)
    ports = [Port() for _ in range(PORTS)]
    valid = [False] * WINDOW
    rp = 0
    write_reg = [None, None]
    round_robin = [0, 0]
    slot_count = 0
    crd_slot = 0
    alloc_sampled = 0
    alloc_credits = 0
    next_seq = 0
    arrival = {}
    written = {}
    needed = {}
    retired = 0
    stats = {"retired": 0, "worst_buffer": 0, "worst_retire": 0,
             "worst_head": 0, "max_backlog": 0, "double_free": 0, "max_count": 0}

    for edge in range(cycles + warmup):
        measuring = edge >= warmup

        # retire from the registered pointer and bitmap
        needed.setdefault(rp, edge)
        advance = 0
        if valid[rp % WINDOW]:
            advance = 1
            if valid[(rp + 1) % WINDOW]:
                advance = 2
        for k in range(advance):
            seq = (rp + k) % SEQ_MOD
            valid[seq % WINDOW] = False
            if measuring:
                stats["retired"] += 1
                wait = edge - arrival[seq]
                stats["worst_retire"] = max(stats["worst_retire"], wait)
                if k == 0:
                    head = edge - max(arrival[seq], needed[seq])
                    stats["worst_head"] = max(stats["worst_head"], head)
            del arrival[seq]
            del written[seq]
            needed.pop(seq, None)
        retired += advance

        # W2 macro write sets the valid bit at the same edge
        for bank in range(2):
            seq = write_reg[bank]
            if seq is not None:
                valid[seq % WINDOW] = True

        # W1 choice per bank among buffered records and complete input records
        new_write = [None, None]
        freed = [0] * PORTS
        candidates = [[[], [], [], []], [[], [], [], []]]
        for p, port in enumerate(ports):
            for index, seq in enumerate(port.buffer):
                candidates[seq & 1][p].append((arrival[seq], index, seq))
            if port.input is not None and port.input[1] == 1:
                seq = port.input[0]
                candidates[seq & 1][p].append((arrival[seq], len(port.buffer), seq))
        chosen = set()
        for bank in range(2):
            pick = None
            for p in range(PORTS):
                for entry in candidates[bank][p]:
                    offset = (entry[2] - rp) % SEQ_MOD
                    if offset < 2:
                        pick = (p, entry[2])
            if pick is None:
                for step in range(PORTS):
                    p = (round_robin[bank] + step) % PORTS
                    if candidates[bank][p]:
                        pick = (p, min(candidates[bank][p])[2])
                        round_robin[bank] = (p + 1) % PORTS
                        break
            if pick is not None:
                p, seq = pick
                new_write[bank] = seq
                freed[p] += 1
                chosen.add(seq)
                written[seq] = edge
                if measuring:
                    stats["worst_buffer"] = max(stats["worst_buffer"], edge - arrival[seq] - 1)
        write_reg = new_write

        # buffers keep what was not chosen; input register catches the sender
        backlog = 0
        for p, port in enumerate(ports):
            port.buffer = [s for s in port.buffer if s not in chosen]
            if port.input is not None and port.input[1] == 1 and port.input[0] not in chosen:
                port.buffer.append(port.input[0])
            backlog += len(port.buffer)
            assert len(port.buffer) <= depth
            port.input = port.out
            if port.input is not None and port.input[1] == 1:
                arrival[port.input[0]] = edge
        if measuring:
            stats["max_backlog"] = max(stats["max_backlog"], backlog)

        # credit register from a count of freed slots, then the grant
        for p, port in enumerate(ports):
            if edge == GRANT_DELAY:
                port.freed += depth
            if credit_from_count_register:
                pulse = 1 if port.freed > 0 else 0
                port.freed += freed[p] - pulse
            else:
                port.freed += freed[p]
                pulse = 1 if port.freed > 0 else 0
                port.freed -= pulse
            crd_now = port.crd
            port.crd = pulse
            if measuring:
                stats["double_free"] += 1 if freed[p] == 2 else 0
                stats["max_count"] = max(stats["max_count"], port.freed)

            # sender samples the credit register, launches beat 0 one edge later
            available = port.credits + port.sampled
            port.sampled = crd_now
            if port.out is not None and port.out[1] == 0:
                port.out = (port.out[0], 1)
                port.credits = available
            elif available > 0 and port.queue:
                port.out = (port.queue.popleft(), 0)
                port.credits = available - 1
            else:
                port.out = None
                port.credits = available
                if measuring:
                    if port.queue:
                        port.idle_credit += 1
                    else:
                        port.idle_empty += 1

        # store credits back to the allocator, which hands seqs to random ports
        if edge == GRANT_DELAY:
            slot_count += WINDOW
        pulse = min(2, slot_count)
        slot_count += advance - pulse
        alloc_credits += alloc_sampled
        alloc_sampled = crd_slot
        crd_slot = pulse
        for _ in range(min(ALLOCATOR_RATE, alloc_credits)):
            ports[next(destination)].queue.append(next_seq)
            next_seq = (next_seq + 1) % SEQ_MOD
            alloc_credits -= 1

        rp = (rp + advance) % SEQ_MOD

    stats["lines_per_cycle"] = 0.5 * stats["retired"] / cycles
    stats["idle_empty"] = sum(p.idle_empty for p in ports) / (PORTS * cycles)
    stats["idle_credit"] = sum(p.idle_credit for p in ports) / (PORTS * cycles)
    return stats


def run_depth(depth, cycles, warmup, seeds, generator, registered):
    total = {"retired": 0, "worst_buffer": 0, "worst_retire": 0, "worst_head": 0,
             "max_backlog": 0, "idle_empty": 0.0, "idle_credit": 0.0, "double_free": 0,
             "max_count": 0}
    for seed in seeds:
        s = simulate(depth, cycles, warmup, seed, generator, registered)
        total["retired"] += s["retired"]
        for key in ("worst_buffer", "worst_retire", "worst_head", "max_backlog", "max_count"):
            total[key] = max(total[key], s[key])
        total["double_free"] += s["double_free"]
        total["idle_empty"] += s["idle_empty"] / len(seeds)
        total["idle_credit"] += s["idle_credit"] / len(seeds)
    total["lines_per_cycle"] = 0.5 * total["retired"] / (cycles * len(seeds))
    return total


def main():
    parser = argparse.ArgumentParser(description="INGRESS_DEPTH sizing")
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--goal", type=float, default=0.99)
    parser.add_argument("--max-depth", type=int, default=16)
    parser.add_argument("--generator", choices=("uniform", "balanced"), default="uniform")
    parser.add_argument("--direct-credit", action="store_true",
                        help="credit register loaded at the edge that frees the slot")
    args = parser.parse_args()

    seeds = list(range(1, args.seeds + 1))
    registered = not args.direct_credit
    results = {}
    found = None
    depth = 1
    while depth <= args.max_depth:
        results[depth] = run_depth(depth, args.cycles, args.warmup, seeds,
                                   args.generator, registered)
        if found is None and results[depth]["lines_per_cycle"] >= args.goal:
            found = depth
        if found is not None and depth >= found + 2:
            break
        depth += 1

    print(f"{'B':>3} {'lines/cycle':>12} {'idle empty':>11} {'idle credit':>12} "
          f"{'buffer wait':>12} {'retire wait':>12} {'head wait':>10} {'backlog':>8} "
          f"{'two frees':>10} {'count':>6}")
    for depth, r in results.items():
        print(f"{depth:>3} {r['lines_per_cycle']:>12.4f} {r['idle_empty']:>11.4f} "
              f"{r['idle_credit']:>12.4f} {r['worst_buffer']:>12} {r['worst_retire']:>12} "
              f"{r['worst_head']:>10} {r['max_backlog']:>8} {r['double_free']:>10} "
              f"{r['max_count']:>6}")
    if found is None:
        print(f"RESULT no depth up to {args.max_depth} reaches {args.goal} lines per cycle")
        return 1
    print(f"RESULT INGRESS_DEPTH {found}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
