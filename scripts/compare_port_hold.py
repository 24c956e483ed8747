#!/usr/bin/env python3
# ============================================================================
# compare_port_hold.py  Input hold at FF, tree stage against final
# ============================================================================
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"compare_port_hold: {path}:{number} unreadable: {line.rstrip()}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"compare_port_hold: no input in {path}")
    return slacks


def main(tree_path, final_path, aim):
    tree = read(tree_path)
    final = read(final_path)
    missing = sorted(set(tree) ^ set(final))
    if missing:
        sys.exit(f"compare_port_hold: {len(missing)} inputs timed at one stage only: {missing[:5]}")

    # Groups of a bus by the name before its index
    groups = {}
    for port in tree:
        groups.setdefault(port.split("[")[0], []).append(port)
    print(f"{'input':<20}{'bits':>5}{'tree':>9}{'final':>9}{'loss':>9}")
    for name in sorted(groups, key=lambda group: min(final[port] for port in groups[group])):
        ports = groups[name]
        lowest_tree = min(tree[port] for port in ports)
        lowest_final = min(final[port] for port in ports)
        loss = max(tree[port] - final[port] for port in ports)
        print(f"{name:<20}{len(ports):>5}{lowest_tree:>9.1f}{lowest_final:>9.1f}{loss:>9.1f}")

    worst = min(final, key=final.get)
    below = [port for port in final if final[port] < aim]
    print(f"compare_port_hold: {len(final)} inputs, worst final {final[worst]:.1f} ps at {worst}, "
          f"largest loss {max(tree[port] - final[port] for port in final):.1f} ps, "
          f"{len(below)} below the aim of {aim:g} ps")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: compare_port_hold.py TREE FINAL AIM_PS")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
