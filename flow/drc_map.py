# ----------------------------------------------------------------------------
# drc_map.py : where the detailed router's violations lie
# ----------------------------------------------------------------------------
# A report, not a check. Reads a violation report of the detailed router
# (detailed_route -output_drc) and prints the count by layer and by type,
# the nets' units, a map of 10 um tiles (north up) and the worst tiles.
# Given the tile file of flow/pin_map.tcl as well, it adds the mean count
# of violations against the signal pins and the cell area of a tile, and
# the masters of the worst tiles. Fails on a line it can't read and on a
# report without violations.
# Usage: python3 flow/drc_map.py DRC_REPORT [PIN_MAP]
import collections
import re
import statistics
import sys

TILE = 10.0
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")


def unit(net):
    net = net.replace("\\", "")
    if net.startswith("_") or re.match(r"net\d+$", net):
        return "(unnamed)"
    parts = net.split(".")
    head = re.sub(r"\[.*", "", parts[0])
    if head.startswith("u_") and len(parts) > 1:
        return head + "." + re.sub(r"\[.*", "", parts[1])
    return head


def main():
    tiles = collections.Counter()
    layers = collections.Counter()
    kinds = collections.Counter()
    units = collections.Counter()
    kind = None
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                for net in re.findall(r"net:(\S+)", line):
                    units[unit(net)] += 1
            elif line.strip().startswith("bbox"):
                match = BOX.match(line)
                if not match or kind is None:
                    sys.exit(f"drc_map: line {number} not read: {line.rstrip()}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                tiles[(int(x // TILE), int(y // TILE))] += 1
                layers[match.group(5)] += 1
                kinds[kind] += 1
            elif line.strip():
                sys.exit(f"drc_map: line {number} not read: {line.rstrip()}")
    total = sum(tiles.values())
    if not total:
        sys.exit("drc_map: no violation in the report")
    print(f"violations {total}")
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))
    print("by type: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
    print("nets by unit (a violation counts each of its nets): "
          + ", ".join(f"{k} {v}" for k, v in units.most_common(12)))
    columns = max(i for i, _ in tiles) + 1
    rows = max(j for _, j in tiles) + 1
    print(f"map of {TILE:.0f} um tiles, north up: '.' under 10 violations, a digit n for 40n to 40n+39, '#' 400 or more")
    for j in range(rows - 1, -1, -1):
        cells = ""
        for i in range(columns):
            count = tiles.get((i, j), 0)
            cells += "." if count < 10 else ("#" if count >= 400 else str(count // 40))
        print(f"{j * TILE:5.0f} {cells}")
    worst = tiles.most_common(10)
    share = sum(v for _, v in worst) / total
    print(f"worst ten tiles hold {share:.1%}: "
          + ", ".join(f"({i * TILE:.0f}, {j * TILE:.0f}) {v}" for (i, j), v in worst))
    if len(sys.argv) < 3:
        return
    pins, area, masters = {}, {}, {}
    with open(sys.argv[2]) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) not in (4, 5):
                sys.exit(f"drc_map: pin map line {number} not read: {line.rstrip()}")
            key = (int(fields[0]), int(fields[1]))
            pins[key] = int(fields[2])
            area[key] = float(fields[3])
            masters[key] = fields[4] if len(fields) == 5 else ""
    if not pins:
        sys.exit("drc_map: empty pin map")
    print("signal pins of a tile against its violations (mean, max):")
    groups = collections.defaultdict(list)
    for key, count in pins.items():
        groups[count // 200 * 200].append(tiles.get(key, 0))
    for low in sorted(groups):
        print(f"  {low:5d} to {low + 199:5d} pins: {len(groups[low]):4d} tiles, {statistics.mean(groups[low]):7.1f}, {max(groups[low]):5d}")
    print(f"  median {statistics.median(pins.values()):.0f} pins a tile")
    print("the worst tiles: pins, cell area in the tile of 100 um2, and masters:")
    for (i, j), count in worst:
        key = (i, j)
        print(f"  ({i * TILE:.0f}, {j * TILE:.0f}) {count} violations: {pins.get(key, 0)} pins, {area.get(key, 0):.0f} um2, {masters.get(key, '')}")


if __name__ == "__main__":
    main()
