#!/usr/bin/env python3
import argparse
import math
import sys

END_LOAD_COST = 15000  # dbu for each load beyond the first on an end flop
PASSES = 60
NEIGHBOURS = 10


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_input(path):
    ports = {}
    chains = {}
    flops = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not fields or not fields[0]:
                continue
            kind = fields[0]
            if kind == "port":
                ports[fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "chain":
                chains.setdefault(fields[2], []).append((int(fields[1]), int(fields[3])))
            elif kind == "flop":
                group, name, x, y, loads, eligible = fields[1:7]
                flops.setdefault(group, []).append(
                    {"name": name, "point": (int(x), int(y)), "loads": int(loads), "eligible": eligible == "1"})
            else:
                raise ValueError(f"{path}: unknown line kind {kind}")
    return ports, chains, flops


def take_nearest(pool, point, ends):
    best = None
    for index, flop in enumerate(pool):
        if not flop["eligible"]:
            continue
        loads = flop["loads"] if ends else 1
        cost = distance(flop["point"], point) + END_LOAD_COST * max(loads - 1, 0)
        if best is None or cost < best[0]:
            best = (cost, index)
    if best is None:
        raise ValueError("no flop but synchronizer first stages left for a chain's start or end")
    return pool.pop(best[1])


def grid_neighbours(points, count):
    # nearest points by Manhattan distance, found in square buckets
    if len(points) < 2:
        return [[] for _ in points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    area = max(1, (max(xs) - min(xs)) * (max(ys) - min(ys)))
    size = max(1.0, math.sqrt(area * (count + 1) / len(points)))
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // size), int(y // size)), []).append(index)
    result = []
    for index, (x, y) in enumerate(points):
        bx, by = int(x // size), int(y // size)
        found = []
        ring = 0
        while ring < 1 or (len(found) < count and len(found) < len(points) - 1):
            for cx in range(bx - ring, bx + ring + 1):
                for cy in range(by - ring, by + ring + 1):
                    if max(abs(cx - bx), abs(cy - by)) == ring:
                        found.extend(other for other in buckets.get((cx, cy), ()) if other != index)
            ring += 1
        found.sort(key=lambda other: (distance(points[other], (x, y)), other))
        result.append(found[:count])
    return result


def path_length(points, order):
    return sum(distance(points[a], points[b]) for a, b in zip(order, order[1:]))


def improve(points, order):
    """2-opt and single moves on a path whose two ends stay fixed."""
    n = len(order)
    if n < 4:
        return order
    neighbours = grid_neighbours(points, NEIGHBOURS)
    for _ in range(PASSES):
        changed = False
        position = [0] * n
        for index, node in enumerate(order):
            position[node] = index

        # 2-opt: reverse order[i + 1 .. j]
        for i in range(n - 1):
            a, b = order[i], order[i + 1]
            for c in neighbours[a]:
                j = position[c]
                if j <= i + 1 or j >= n - 1:
                    continue
                d = order[j + 1]
                delta = (distance(points[a], points[c]) + distance(points[b], points[d])
                         - distance(points[a], points[b]) - distance(points[c], points[d]))
                if delta < 0:
                    order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                    for k in range(i + 1, j + 1):
                        position[order[k]] = k
                    changed = True
                    a, b = order[i], order[i + 1]

        # move one inner node between a neighbour and that neighbour's successor or predecessor
        for node in range(n):
            i = position[node]
            if i == 0 or i == n - 1:
                continue
            before, after = order[i - 1], order[i + 1]
            gain = (distance(points[before], points[node]) + distance(points[node], points[after])
                    - distance(points[before], points[after]))
            best = None
            for c in neighbours[node]:
                j = position[c]
                for k in (j, j - 1):
                    if k < 0 or k + 1 > n - 1 or k in (i, i - 1):
                        continue
                    left, right = order[k], order[k + 1]
                    cost = (distance(points[left], points[node]) + distance(points[node], points[right])
                            - distance(points[left], points[right]))
                    if cost < gain and (best is None or cost < best[0]):
                        best = (cost, k)
            if best is not None:
                k = best[1]
                order.pop(i)
                order.insert(k + 1 if k < i else k, node)
                for index in range(min(i, k), max(i, k + 1) + 1):
                    position[order[index]] = index
                changed = True
        if not changed:
            break
    return order


def loop_order(start, members, end, port):
    """Start, the members out along one half of their sector and back along the other, then the end."""
    if not members:
        return [start, end]
    angles = [math.atan2(m["point"][1] - port[1], m["point"][0] - port[0]) for m in members]
    middle = sorted(angles)[len(angles) // 2]
    outward = [m for m, angle in zip(members, angles) if angle < middle]
    inward = [m for m, angle in zip(members, angles) if angle >= middle]
    outward.sort(key=lambda m: distance(m["point"], port))
    inward.sort(key=lambda m: -distance(m["point"], port))
    nodes = [start] + outward + inward + [end]
    points = [m["point"] for m in nodes]
    order = improve(points, list(range(len(nodes))))
    return [nodes[index] for index in order]


def order_group(lengths, flops, ports):
    """Chains over one clock's flops, each as long as before: each starts and ends on the flop nearest
    its ports and covers a sector about them, so that it runs out from its ports and back without a
    long jump."""
    chains = sorted(lengths)
    if sum(lengths.values()) != len(flops):
        raise ValueError(f"chains {chains} hold {sum(lengths.values())} flops, the clock has {len(flops)}")
    pool = list(flops)
    starts = {chain: take_nearest(pool, ports[f"scan_in[{chain}]"], False) for chain in chains}
    ends = {chain: take_nearest(pool, ports[f"scan_out[{chain}]"], True) for chain in chains}
    points = [ports[f"scan_{side}[{chain}]"] for chain in chains for side in ("in", "out")]
    port = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # sectors by bearing from the ports' centre, measured from the way into the die
    centre_x = sum(f["point"][0] for f in flops) / len(flops)
    centre_y = sum(f["point"][1] for f in flops) / len(flops)
    inward = math.atan2(centre_y - port[1], centre_x - port[0])

    def bearing(point):
        angle = math.atan2(point[1] - port[1], point[0] - port[0]) - inward
        return (angle + math.pi) % (2 * math.pi) - math.pi

    pool.sort(key=lambda f: (bearing(f["point"]), f["name"]))

    # chains in the order of their ports along the edge, so that neighbouring ports take neighbouring sectors
    tangent = (math.cos(inward + math.pi / 2), math.sin(inward + math.pi / 2))

    def along(chain):
        a, b = ports[f"scan_in[{chain}]"], ports[f"scan_out[{chain}]"]
        return ((a[0] + b[0]) / 2 - port[0]) * tangent[0] + ((a[1] + b[1]) / 2 - port[1]) * tangent[1]

    orders = {}
    first = 0
    for chain in sorted(chains, key=lambda chain: (along(chain), chain)):
        count = lengths[chain] - 2
        if count < 0:
            raise ValueError(f"chain {chain} is shorter than two flops")
        orders[chain] = loop_order(starts[chain], pool[first:first + count], ends[chain], port)
        first += count
    return orders


def main():
    parser = argparse.ArgumentParser(description="orders scan chains on placed flops")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    ports, chains, flops = read_input(args.input)
    with open(args.output, "w") as handle:
        for group in sorted(chains):
            if group not in flops:
                raise ValueError(f"no flops for group {group}")
            for chain, order in sorted(order_group(dict(chains[group]), flops[group], ports).items()):
                handle.write("\t".join([str(chain)] + [flop["name"] for flop in order]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
