#!/usr/bin/env python3
# Hold and delay cells of a routed layout, by kind

import argparse
import re
import sys
from collections import Counter


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") :
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                if current is not None:
                    nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
                if line.rstrip().endswith(";"):
                    current = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    print(f"hold_cells: reading {args.def_file}", flush=True)
    masters, nets = read_def(args.def_file)
    if not masters or not nets:
        sys.exit(f"hold_cells: FAIL no components or nets in {args.def_file}")
    srams = {name for name, master in masters.items() if master == args.sram}
    if not srams:
        sys.exit(f"hold_cells: FAIL no {args.sram} in {args.def_file}")

    # Cells that drive an SRAM input directly
    drives_sram = set()
    for pins in nets.values():
        if any(instance in srams for instance, _ in pins):
            for instance, pin in pins:
                if instance not in srams and pin in ("X", "Y"):
                    drives_sram.add(instance)

    counts = Counter()
    for name, master in masters.items():
        delay = master.startswith("sg13g2_dlygate")
        hold = name.startswith("hold")
        if not (delay or hold):
            continue
        kind = "delay cells" if delay else "hold buffers"
        counts[kind] += 1
        if name in drives_sram:
            counts[kind + " at SRAM inputs"] += 1
        if hold:
            counts["hold repair, " + kind] += 1
    for key in ("delay cells", "delay cells at SRAM inputs", "hold repair, delay cells",
                "hold buffers", "hold buffers at SRAM inputs"):
        print(f"hold_cells: {args.label}{key} {counts[key]}")


if __name__ == "__main__":
    main()
