#!/usr/bin/env python3
# ==============================================================================
# spef_keep.py
# A SPEF file with only the named nets' parasitic networks
# ==============================================================================

# The ECO stage reads its extracted parasitics again after a repair. A net
# whose pins the repair has changed must not get its old network back, so
# the stage writes the names of the nets it left alone and reads this copy.

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        keep = {plain(line.strip()) for line in file if line.strip()}

    names = {}
    kept = 0
    dropped = 0
    section = "header"
    writing = True
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    section = "body"
            if line.startswith("*D_NET"):
                section = "body"
                reference = line.split()[1]
                name = plain(names.get(reference, reference))
                writing = name in keep
                if writing:
                    kept += 1
                else:
                    dropped += 1
            if writing:
                out.write(line)
            if line.startswith("*END"):
                writing = True
    if kept == 0:
        sys.exit(f"spef_keep: no net of {args.nets} found in {args.spef}")
    print(f"spef_keep: {kept} nets kept, {dropped} left out")


if __name__ == "__main__":
    main()
