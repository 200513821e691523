"""Copy a SPEF file without the nets named in a list.

The timing ECO reads sign-off's extraction of the routed
layout, but a net that an earlier ECO session changed no longer has the pins that the extraction
describes, so its D_NET section is dropped and the timer estimates that net from the placement.

Usage: spef_drop_nets.py SPEF NET_LIST OUT
"""
import sys


def main():
    spef_path, list_path, out_path = sys.argv[1:4]
    with open(list_path) as handle:
        drop = {line.strip().replace("\\", "") for line in handle if line.strip()}
    names = {}
    dropped = 0
    skipping = False
    with open(spef_path) as spef, open(out_path, "w") as out:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                skipping = name in drop
                dropped += skipping
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    section = None
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(drop) - dropped
    print(f"spef_drop_nets: dropped {dropped} nets, {missing} listed nets had no section")


if __name__ == "__main__":
    main()
