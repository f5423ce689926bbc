#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from floorplan_check import read_def, read_lefs, read_settings

NAMES = ["tech_lef", "cell_lefs", "macro_lefs", "core_margin", "macro_halo", "spare_pin_room", "spare_north_room"]
NAMED = r"^u_(ctl_core|ctl_mem|bsc)\.|^u_mtg\.(writes|errors_b|u_read_data\.(reads|errors))"
ECO_REGISTERS = r"^u_bsc\.u_dropped_[wr]\.|^u_mtg\.(errors_b|u_read_data\.errors)"


def keep_outs(design, cells, settings):
    """The north room and each macro's box with its halo and, on its pin edge, the hold-buffer room."""
    dbu = design["dbu"]
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    pin_room = float(settings["spare_pin_room"])
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    boxes = [(core[0], core[3] - float(settings["spare_north_room"]), core[2], core[3])]
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None or cell.get("class") != "BLOCK":
            continue
        left, bottom = component["x"] / dbu, component["y"] / dbu
        right, top = left + cell["size"][0], bottom + cell["size"][1]
        west = component["orient"] in ("N", "FS")
        boxes.append((left - (pin_room if west else halo), bottom - halo, right + (halo if west else pin_room), top + halo))
    return core, boxes


def main():
    parser = argparse.ArgumentParser(description="Spare cells by type and region, their area and reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the cluster list that the global placement stage writes")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, NAMES)
    cells = read_lefs([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    design = read_def(args.def_file)
    dbu = design["dbu"]

    region_of = {}
    for line in open(args.spares):
        words = line.split()
        if len(words) != 6:
            sys.exit("FAIL spare list: cannot read %r" % line)
        region_of[words[4]] = words[1]
    if not region_of:
        sys.exit("FAIL spare list: empty")

    types = defaultdict(Counter)
    area = Counter()
    clusters = defaultdict(set)
    places = {}
    for instance, region in region_of.items():
        component = design["components"].get(instance)
        if component is None:
            sys.exit("FAIL spare %s is not in %s" % (instance, args.def_file))
        master = component["master"]
        kind = re.sub(r"(x[0-9p]+)?_ASAP7_75t_[A-Z]+$", "", master)
        types[region][kind] += 1
        width, height = cells[master]["size"]
        area[region] += width * height
        cluster = instance.split("_")[0] + "_" + instance.split("_")[1]
        clusters[region].add(cluster)
        if kind.startswith("TIELO"):
            places[cluster] = (component["x"] / dbu, component["y"] / dbu)

    kinds = sorted({kind for counts in types.values() for kind in counts})
    print("region\tclusters\t" + "\t".join(kinds) + "\tcells\tarea_um2")
    for region in sorted(types):
        counts = types[region]
        print("%s\t%d\t%s\t%d\t%.2f" % (region, len(clusters[region]), "\t".join(str(counts[kind]) for kind in kinds),
                                        sum(counts.values()), area[region]))
    total = Counter()
    for counts in types.values():
        total.update(counts)
    print("total\t%d\t%s\t%d\t%.2f" % (sum(len(c) for c in clusters.values()), "\t".join(str(total[kind]) for kind in kinds),
                                       sum(total.values()), sum(area.values())))

    core, boxes = keep_outs(design, cells, settings)
    registers = [(name, component["x"] / dbu, component["y"] / dbu) for name, component in design["components"].items()
                 if re.match(r"(SDFH|ICG)", component["master"]) and name not in region_of]

    def reach(register):
        return min(math.hypot(register[1] - x, register[2] - y) for x, y in places.values())

    # The same room that the global placement stage gives a cluster site
    def open_area(register):
        x, y = register[1], register[2]
        if x < core[0] + 4 or x > core[2] - 4 or y < core[1] + 1 or y > core[3] - 1:
            return False
        return not any(left - 3 < x < right + 3 and bottom - 1 < y < top + 1 for left, bottom, right, top in boxes)

    for label, chosen in (("all registers", registers),
                          ("registers open to spares", [r for r in registers if open_area(r)]),
                          ("configuration, status, scheduler and traffic counters", [r for r in registers if re.match(NAMED, r[0])]),
                          ("DROPPED and ERRORS", [r for r in registers if re.match(ECO_REGISTERS, r[0])])):
        if not chosen:
            sys.exit("FAIL reach: no %s" % label)
        distances = sorted(reach(r) for r in chosen)
        print("reach\t%s\t%d\tp50 %.1f\tp90 %.1f\tmax %.1f um" % (label, len(distances), distances[len(distances) // 2],
                                                              distances[int(0.9 * len(distances))], distances[-1]))


if __name__ == "__main__":
    main()
