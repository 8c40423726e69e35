"""Copy a SPEF file without the nets named in a list.

The routed ECO reads the routed stage's SPEF over its placement estimate, and
a net that the repair changed must keep the estimate: its SPEF entry still
describes the old wire with its old pins. Usage:

    python3 spef_without.py IN.spef NAMES.txt OUT.spef

NAMES.txt holds one net name a line, as the database gives it. Names are
compared without their escapes. A name of the list that the SPEF lacks is
counted, not an error: a new net has no entry. Prints the counts of nets
kept and dropped.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as handle:
        drop_names = {plain(line.strip()) for line in handle if line.strip()}
    drop_ids = set()
    kept = dropped = 0
    in_map = False
    skipping = False
    in_net = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    if plain(fields[1]) in drop_names:
                        drop_ids.add(fields[0])
                    out.write(line)
                    continue
                if line.strip() and not line.startswith("*"):
                    raise SystemExit(f"spef_without: unparsed name map line: {line.strip()}")
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                if in_net or skipping:
                    raise SystemExit(f"spef_without: a net before this one has no *END: {line.strip()}")
                fields = line.split()
                if len(fields) < 2:
                    raise SystemExit(f"spef_without: unparsed net line: {line.strip()}")
                name = fields[1]
                if name in drop_ids or plain(name) in drop_names:
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
                in_net = True
            elif in_net and line.startswith("*END"):
                in_net = False
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if skipping or in_net:
        raise SystemExit("spef_without: the last net has no *END")
    if kept == 0:
        raise SystemExit("spef_without: no net kept")
    print(f"spef_without: {kept} nets kept, {dropped} dropped")


if __name__ == "__main__":
    main()
