#!/usr/bin/env python3
"""Choose a spare cell for each gate and register of a metal-only change, by timing.

Usage: eco_assign.py PROBLEM ANSWER SEED[,SEED...]

PROBLEM holds lines 'spare NAME KIND X Y', 'node ID KIND OUTPUT INPUT...', 'leaf NET X Y ARRIVAL',
'end NET X Y REQUIRED', 'fixed ID X Y' (a node already placed) and 'required ID REQUIRED' (the
required time at a new register's D pin), in um and ns. ANSWER.SEED gets a line 'assign ID SPARE'
for each node, one file for each seed, searched side by side. The model times every net of the change as a star from its
driver at the slow corner, with a delay that grows with its load, and the search minimises the
worst shortfall against a margin, then the wire.
"""
import math
import multiprocessing
import random
import sys

WIRE_PF_PER_UM = 0.00017
PIN_PF = 0.003
MARGIN = 0.3
INTRINSIC = {"sg13g2_mux2_1": 0.2, "sg13g2_xnor2_1": 0.15, "sg13g2_a22oi_1": 0.12, "sg13g2_buf_2": 0.12,
             "sg13g2_dlygate4sd3_1": 0.6}
PER_PF = {"sg13g2_buf_2": 4.0, "sg13g2_inv_1": 6.0}
SLEW_PER_PF = {"sg13g2_buf_2": 5.0, "sg13g2_inv_1": 9.0}
SLEW_SHARE = 0.35
LEAF_PER_PF = 6.0
FLOP_CLOCK = 0.8                               # spare registers sit on the clock's root
FLOP_CLOCK_TO_Q = 0.45
FLOP_PER_PF = 2.5


def read_problem(path):
    spares, nodes, leaves, ends, fixed, required_of = {}, {}, {}, [], {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "spare":
                spares[fields[1]] = (fields[2].replace("~", " "), float(fields[3]), float(fields[4]))
            elif kind == "node":
                nodes[fields[1].replace("~", " ")] = (fields[2].replace("~", " "), fields[3], fields[4:])
            elif kind == "leaf":
                leaves[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]))
            elif kind == "end":
                ends.append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            elif kind == "fixed":
                fixed[fields[1].replace("~", " ")] = (float(fields[2]), float(fields[3]))
            elif kind == "required":
                required_of[fields[1].replace("~", " ")] = float(fields[2])
            else:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
    for node, (kind, output, inputs) in nodes.items():
        if kind.startswith("flop") and node not in required_of:
            sys.exit(f"{path}: no required time for {node}")
    return spares, nodes, leaves, ends, fixed, required_of


def main():
    problem, answer, seeds = sys.argv[1:4]
    with multiprocessing.Pool(len(seeds.split(","))) as pool:
        lines = pool.starmap(search, [(problem, f"{answer}.{seed}", int(seed)) for seed in seeds.split(",")])
    print("; ".join(f"seed {seed}: {line}" for seed, line in zip(seeds.split(","), lines)))


def search(problem, answer, seed):
    rng = random.Random(seed)
    spares, nodes, leaves, ends, fixed, required_of = read_problem(problem)

    driver = {}
    for node, (kind, output, inputs) in nodes.items():
        driver[output] = node
    sinks = {}
    for node, (kind, output, inputs) in nodes.items():
        for net in inputs:
            sinks.setdefault(net, []).append(node)
    for net, x, y, required in ends:
        if net not in driver and net not in leaves:
            sys.exit(f"end net {net} has no driver")
    for net in sinks:
        if net not in driver and net not in leaves:
            sys.exit(f"net {net} has no driver and is no leaf")

    # Registers start paths and gates follow in an order where every input comes first
    order = []
    done = set(leaves)
    for node, (kind, output, inputs) in nodes.items():
        if kind.startswith("flop"):
            done.add(output)
    pending = [node for node in nodes if not nodes[node][0].startswith("flop")]
    while pending:
        ready = [node for node in pending if all(net in done for net in nodes[node][2])]
        if not ready:
            sys.exit("the change's gates form a loop without a register")
        for node in ready:
            order.append(node)
            done.add(nodes[node][1])
            pending.remove(node)

    by_kind = {}
    for name, (kind, x, y) in spares.items():
        by_kind.setdefault(kind, []).append(name)
    for node, (kind, output, inputs) in nodes.items():
        if node not in fixed and kind not in by_kind:
            sys.exit(f"no free spare of kind {kind} for {node}")

    # Start from the free spare of each kind nearest the mean place of the change
    points = [(x, y) for x, y, arrival in leaves.values()] + [(x, y) for net, x, y, required in ends]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    taken = {}
    used = set()
    for node, (kind, output, inputs) in nodes.items():
        if node in fixed:
            continue
        free = [name for name in by_kind[kind] if name not in used]
        if not free:
            sys.exit(f"too few free spares of kind {kind}")
        best = min(free, key=lambda name: abs(spares[name][1] - centre[0]) + abs(spares[name][2] - centre[1]))
        taken[node] = best
        used.add(best)

    def place(node):
        if node in fixed:
            return fixed[node]
        kind, x, y = spares[taken[node]]
        return (x, y)

    def evaluate():
        where = {node: place(node) for node in nodes}
        arrival = {}
        wire = 0.0

        def load_of(net, source):
            nonlocal wire
            length = 0.0
            count = 0
            for node in sinks.get(net, []):
                x, y = where[node]
                length += abs(x - source[0]) + abs(y - source[1])
                count += 1
            for end_net, x, y, required in ends:
                if end_net == net:
                    length += abs(x - source[0]) + abs(y - source[1])
                    count += 1
            wire += length
            return WIRE_PF_PER_UM * length + PIN_PF * count

        slew = {}
        for net, (x, y, start) in leaves.items():
            load = load_of(net, (x, y))
            arrival[net] = start + LEAF_PER_PF * load
            slew[net] = 0.3 + 8.0 * load
        for node, (kind, output, inputs) in nodes.items():
            if kind.startswith("flop"):
                load = load_of(output, where[node])
                arrival[output] = FLOP_CLOCK + FLOP_CLOCK_TO_Q + FLOP_PER_PF * load
                slew[output] = 0.1 + 8.0 * load
        for node in order:
            kind, output, inputs = nodes[node]
            load = load_of(output, where[node])
            slew_in = max(slew[net] for net in inputs)
            delay = INTRINSIC.get(kind, 0.08) + PER_PF.get(kind, 8.0) * load + SLEW_SHARE * slew_in
            arrival[output] = max(arrival[net] for net in inputs) + delay
            slew[output] = 0.05 + SLEW_PER_PF.get(kind, 12.0) * load
        worst = []
        for net, x, y, required in ends:
            worst.append((required - arrival[net], net))
        for node, (kind, output, inputs) in nodes.items():
            if kind.startswith("flop"):
                worst.append((required_of[node] - arrival[inputs[0]], node.split()[-1].split("$")[0]))
        shortfall = sum(max(0.0, MARGIN - slack) for slack, name in worst)
        evaluate.ends = worst
        return shortfall * 100.0 + wire * 1e-4, min(slack for slack, name in worst), wire

    cost, worst, wire = evaluate()
    movable = [node for node in nodes if node not in fixed]
    steps = 30000
    temperature = 50.0
    best_state = dict(taken)
    best_cost = cost
    for step in range(steps):
        temperature = 50.0 * math.pow(0.0002, step / steps)
        node = rng.choice(movable)
        kind = nodes[node][0]
        old = taken[node]
        candidates = by_kind[kind]
        other = rng.choice(candidates)
        if other == old:
            continue
        partner = next((n for n, spare in taken.items() if spare == other), None)
        taken[node] = other
        if partner is not None:
            taken[partner] = old
        new_cost, new_worst, new_wire = evaluate()
        if new_cost <= cost or rng.random() < math.exp((cost - new_cost) / temperature):
            cost = new_cost
            if cost < best_cost:
                best_cost = cost
                best_state = dict(taken)
        else:
            taken[node] = old
            if partner is not None:
                taken[partner] = other
    taken.clear()
    taken.update(best_state)
    cost, worst, wire = evaluate()
    with open(answer, "w") as handle:
        for node in nodes:
            if node not in fixed:
                handle.write(f"assign {node.replace(' ', '~')} {taken[node]}\n")
    return f"model worst slack {worst:.3f} ns, wire {wire:.0f} um"


if __name__ == "__main__":
    main()
