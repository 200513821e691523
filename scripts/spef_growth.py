"""Compare the wire capacitance of each net between two SPEF files.

Used to find where the timing ECO's own timer and sign-off part: the first file is sign-off's
extraction before the ECO, the second after it, and the net list names the nets that the ECO
changed (its skip_nets.txt, whose nets its timer estimated from the placement). Nets found in both
files are counted in two groups, changed and kept, by how much their total capacitance grew.

Usage: spef_growth.py BEFORE.spef AFTER.spef CHANGED_NETS [TOP]
"""
import sys


def load(path):
    """Return the total capacitance in pF of every D_NET, by its name without escapes."""
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 3:
                    raise SystemExit(f"unparsed D_NET line in {path}: {line.strip()}")
                caps[names.get(parts[1], parts[1]).replace("\\", "")] = float(parts[2])
    if not caps:
        raise SystemExit(f"no D_NET section in {path}")
    return caps


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    before = load(sys.argv[1])
    after = load(sys.argv[2])
    with open(sys.argv[3]) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    top = int(sys.argv[4]) if len(sys.argv) == 5 else 10
    print(f"nets: {len(before)} before, {len(after)} after, {len(changed)} in the changed list")
    for label, chosen in (("changed", True), ("kept", False)):
        common = [name for name in before if name in after and (name in changed) == chosen]
        growth = [after[name] - before[name] for name in common]
        print(f"{label}: {len(common)} nets in both files, {sum(before[n] for n in common):.1f} pF before, "
              f"{sum(after[n] for n in common):.1f} pF after; grew by more than 50 fF: "
              f"{sum(1 for g in growth if g > 0.05)}, by 20 to 50 fF: "
              f"{sum(1 for g in growth if 0.02 < g <= 0.05)}")
    worst = sorted(((after[n] - before[n], n) for n in before if n in after), reverse=True)[:top]
    for grown, name in worst:
        mark = "changed" if name in changed else "kept"
        print(f"  {name}: {before[name] * 1000:.1f} fF to {after[name] * 1000:.1f} fF ({mark})")


if __name__ == "__main__":
    main()
