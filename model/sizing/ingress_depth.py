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
    def __init__(self, depth):
        # sender side
        self.queue = deque()
        self.credits = 0
        self.sampled = 0
        self.out = None
        self.idle_empty = 0
        self.idle_credit = 0

        # block side
        self.input = None
        self.slot = [None] * depth
        self.queued = [False] * depth
        self.stamp = [0] * depth
        self.count = 0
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


def wanted(bank, pointer):
    # the bank's record of pointer or pointer+1
    return pointer if pointer % 2 == bank else (pointer + 1) % SEQ_MOD


def choose(bank, ports, rp_last, rp_flag):
    # Ports offer their lowest urgent slot, an urgent arrival, their oldest
    # slot or their arrival. The lowest port with an urgent slot wins, then
    # the lowest urgent arrival, else the offer nearest to the pointer.
    # Arrivals are urgent against the pointer one edge old and buffered
    # records against the pointer two edges old.
    offers = []
    for p, port in enumerate(ports):
        mine = [i for i, seq in enumerate(port.slot) if port.queued[i] and seq % 2 == bank]
        urgent = [i for i in mine if port.slot[i] == wanted(bank, rp_flag)]
        arrival = port.input is not None and port.input[1] == 1 and port.input[0] % 2 == bank
        if urgent:
            offers.append((True, p, urgent[0], port.slot[urgent[0]]))
        elif arrival and port.input[0] == wanted(bank, rp_last):
            offers.append((True, p, None, port.input[0]))
        elif mine:
            index = min(mine, key=lambda i: port.stamp[i])
            offers.append((False, p, index, port.slot[index]))
        elif arrival:
            offers.append((False, p, None, port.input[0]))
    if not offers:
        return None
    urgent = [offer for offer in offers if offer[0]]
    if urgent:
        return min(urgent, key=lambda offer: (offer[2] is None, offer[1]))
    return min(offers, key=lambda offer: ((offer[3] - rp_last) % SEQ_MOD, offer[1]))


def simulate(depth, cycles, warmup, seed, generator="uniform", credit_from_take_register=True):
    rng = random.Random(seed)
    destination = port_sequence(rng, generator)
    ports = [Port(depth) for _ in range(PORTS)]
    valid = [False] * WINDOW
    rp = 0
    rp_last = 0
    rp_flag = 0
    take_reg = [None, None]
    slot_count = 0
    crd_slot = 0
    alloc_sampled = 0
    alloc_credits = 0
    next_seq = 0
    stamp = 0
    arrival = {}
    needed = {}
    due_last = [None, None]
    stats = {"retired": 0, "worst_buffer": 0, "worst_retire": 0, "worst_head": 0,
             "worst_due": 0, "max_backlog": 0, "double_free": 0, "max_count": 0}

    for edge in range(cycles + warmup):
        measuring = edge >= warmup

        # R1 retire from the registered pointer and bitmap
        needed.setdefault(rp, edge)
        advance = 0
        if valid[rp % WINDOW]:
            advance = 1
            if valid[(rp + 1) % WINDOW]:
                advance = 2
        for k in range(advance):
            seq = (rp + k) % SEQ_MOD
            valid[seq % WINDOW] = False

            # E(s) = max(A(s), E(s-1), E(s-2) + 1), with retirement in order
            due = arrival[seq]
            if due_last[0] is not None:
                due = max(due, due_last[0])
            if due_last[1] is not None:
                due = max(due, due_last[1] + 1)
            due_last = [due, due_last[0]]
            if measuring:
                stats["worst_due"] = max(stats["worst_due"], edge - due)
                stats["retired"] += 1
                stats["worst_retire"] = max(stats["worst_retire"], edge - arrival[seq])
                if k == 0:
                    head = edge - max(arrival[seq], needed[seq])
                    stats["worst_head"] = max(stats["worst_head"], head)
            del arrival[seq]
            needed.pop(seq, None)

        # W1 choice from the buffers, the input registers and old pointers
        takes = [choose(bank, ports, rp_last, rp_flag) for bank in range(2)]

        # W2 macro write and valid bit from the slot taken at the last edge,
        # slot cleared at the same edge
        arrival_slot = [None] * PORTS
        for p, port in enumerate(ports):
            if port.input is not None and port.input[1] == 1:
                arrival_slot[p] = port.slot.index(None)
        freed = [0] * PORTS
        for bank in range(2):
            if take_reg[bank] is not None:
                p, index = take_reg[bank]
                valid[ports[p].slot[index] % WINDOW] = True
                ports[p].slot[index] = None
                freed[p] += 1

        # W1 takes registered, every arrival written to its lowest free slot
        for bank in range(2):
            take_reg[bank] = None
            if takes[bank] is not None:
                _, p, index, seq = takes[bank]
                if index is None:
                    index = arrival_slot[p]
                ports[p].queued[index] = False
                take_reg[bank] = (p, index)
                if measuring:
                    stats["worst_buffer"] = max(stats["worst_buffer"], edge - arrival[seq] - 1)
        for p, port in enumerate(ports):
            index = arrival_slot[p]
            if index is not None:
                port.slot[index] = port.input[0]
                port.queued[index] = not any(take == (p, index) for take in take_reg)
                port.stamp[index] = stamp
                stamp += 1
        backlog = sum(sum(port.queued) for port in ports)
        if measuring:
            stats["max_backlog"] = max(stats["max_backlog"], backlog)

        # credit register from the count and the takes of this cycle, then the grant
        for p, port in enumerate(ports):
            if credit_from_take_register:
                returned = freed[p]
            else:
                returned = sum(1 for take in take_reg if take is not None and take[0] == p)
            pulse = 1 if port.count > 0 or returned > 0 else 0
            port.count += returned - pulse
            if edge == GRANT_DELAY:
                port.count += depth
            crd_now = port.crd
            port.crd = pulse
            if measuring:
                stats["double_free"] += 1 if returned == 2 else 0
                stats["max_count"] = max(stats["max_count"], port.count)

            # input register catches the sender
            port.input = port.out
            if port.input is not None and port.input[1] == 1:
                arrival[port.input[0]] = edge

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
            assert sum(seq is not None for seq in port.slot) + (port.input is not None) <= depth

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

        rp_flag = rp_last
        rp_last = rp
        rp = (rp + advance) % SEQ_MOD

    stats["lines_per_cycle"] = 0.5 * stats["retired"] / cycles
    stats["idle_empty"] = sum(p.idle_empty for p in ports) / (PORTS * cycles)
    stats["idle_credit"] = sum(p.idle_credit for p in ports) / (PORTS * cycles)
    return stats


def run_depth(depth, cycles, warmup, seeds, generator, registered):
    total = {"retired": 0, "worst_buffer": 0, "worst_retire": 0, "worst_head": 0,
             "worst_due": 0, "max_backlog": 0, "idle_empty": 0.0, "idle_credit": 0.0,
             "double_free": 0, "max_count": 0}
    for seed in seeds:
        s = simulate(depth, cycles, warmup, seed, generator, registered)
        total["retired"] += s["retired"]
        for key in ("worst_buffer", "worst_retire", "worst_head", "worst_due", "max_backlog",
                    "max_count"):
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
                        help="credit register loaded from the choice, at the W1 edge")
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
          f"{'buffer wait':>12} {'retire wait':>12} {'head wait':>10} {'due wait':>9} "
          f"{'backlog':>8} {'two frees':>10} {'count':>6}")
    for depth, r in results.items():
        print(f"{depth:>3} {r['lines_per_cycle']:>12.4f} {r['idle_empty']:>11.4f} "
              f"{r['idle_credit']:>12.4f} {r['worst_buffer']:>12} {r['worst_retire']:>12} "
              f"{r['worst_head']:>10} {r['worst_due']:>9} {r['max_backlog']:>8} "
              f"{r['double_free']:>10} {r['max_count']:>6}")
    if found is None:
        print(f"RESULT no depth up to {args.max_depth} reaches {args.goal} lines per cycle")
        return 1
    print(f"RESULT INGRESS_DEPTH {found}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
