#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cells and area of each unit from a hierarchical synthesis
# ============================================================================
import re
import sys

UNITS = {
    "tmc_apb_regs": "APB registers", "tmc_cmd_parser": "command parser",
    "tmc_vector_decoder": "vector decoder", "tmc_gmc_warp": "GMC warp",
    "tmc_fetch_gen": "fetch generator", "tmc_ref_capture": "reference capture",
    "tmc_row_fetch": "row fetch", "tmc_lane": "lane", "tmc_resid_buf": "residual buffer",
    "tmc_recon": "reconstruction", "tmc_sram_1r1w": "SRAM wrapper",
    "tmc_clock_gate": "clock gate", "tmc_sync": "synchronizer",
    "tmc_reset_sync": "reset synchronizer", "tmc_metal_tie": "metal revision tie",
    "tawny_mc": "top level",
}


def base_name(module):
    name = module.lstrip("\\")
    match = re.match(r"\$paramod\\([^\\]+)\\", name)
    return match.group(1) if match else name


def main(path):
    text = open(path).read()
    sections = re.split(r"^=== (.+) ===$", text, flags=re.M)
    if len(sections) < 3:
        sys.exit(f"unit_cells: no module sections in {path}")
    # Each parameter set of a module is a module of its own
    modules = {}
    children = {}
    for head, body in zip(sections[1::2], sections[2::2]):
        if head == "design hierarchy":
            continue
        name = head.lstrip("\\")
        cells = 0
        flops = 0
        area = None
        for line in body.splitlines():
            match = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
            if match and ("_ASAP7_" in match.group(2) or match.group(2).startswith("fake")):
                cell = match.group(2)
                cells += int(match.group(1))
                if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
                    flops += int(match.group(1))
            match = re.search(r"Chip area for module '.*': ([0-9.]+)", line)
            if match:
                area = float(match.group(1))
            match = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
            if match and base_name(match.group(2)) in UNITS:
                children.setdefault(name, []).append((match.group(2).lstrip("\\"), int(match.group(1))))
        if area is None:
            sys.exit(f"unit_cells: no area line for {head}")
        modules[name] = (cells, flops)

    # Copies of each module under the top
    counts = {}

    def visit(name, copies):
        counts[name] = counts.get(name, 0) + copies
        for child, number in children.get(name, []):
            visit(child, copies * number)

    visit("tawny_mc", 1)

    # Units over all their parameter sets
    units = {}
    for name, (cells, flops) in modules.items():
        copies = counts.get(name)
        if copies is None:
            sys.exit(f"unit_cells: no instance count for {name}")
        unit = units.setdefault(base_name(name), {"copies": 0, "cells": 0, "flops": 0, "sizes": set()})
        unit["copies"] += copies
        unit["cells"] += cells * copies
        unit["flops"] += flops * copies
        unit["sizes"].add(cells)

    total_cells = 0
    total_flops = 0
    print(f"{'unit':<22}{'module':<20}{'copies':>7}{'each':>9}{'flops':>8}{'cells':>9}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        total_cells += unit["cells"]
        total_flops += unit["flops"]
        each = str(unit["cells"] // unit["copies"]) if len(unit["sizes"]) == 1 else "mixed"
        print(f"{UNITS.get(name, name):<22}{name:<20}{unit['copies']:>7}{each:>9}{unit['flops']:>8}{unit['cells']:>9}")
    print(f"{'total':<22}{'':<20}{'':>7}{'':>9}{total_flops:>8}{total_cells:>9}")


if __name__ == "__main__":
    main(sys.argv[1])
