#!/usr/bin/env python3
"""spef_drop_nets.py    Koto-WCB: a SPEF without the nets that an ECO step changed

    spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt lists one net name a line, as the database names it; both sides are
compared without their escapes, since the database escapes the brackets of a
flattened name and the SPEF's name map may not. Each listed net
that the SPEF holds loses its *D_NET section, so that the next repair step
estimates it instead of reading parasitics that no longer match its pins.
Coupling capacitors of the other nets to its nodes stay. Listed names that
the SPEF does not hold are the step's new nets and are only counted. The
script fails when it keeps no net, as for a file that is not a SPEF.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, listing, target = argv[1:]
    wanted = set()
    found = set()
    with open(listing) as lines:
        for line in lines:
            name = plain(line.strip())
            if name:
                wanted.add(name)
    names = {}
    dropped = 0
    kept = 0
    with open(source) as spef, open(target, "w") as out:
        section = None
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = plain(names.get(key, key.lstrip("*")) if key.startswith("*") else key)
                skipping = name in wanted
                if skipping:
                    dropped += 1
                    found.add(name)
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
            elif line.startswith("*PORTS"):
                section = "ports"
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    absent = wanted - found
    print(f"spef_drop_nets: {dropped} nets dropped, {kept} kept, "
          f"{len(absent)} listed nets not in the SPEF (new nets)")
    if kept == 0:
        sys.exit("spef_drop_nets: no net kept; the SPEF was not read")


if __name__ == "__main__":
    main(sys.argv)
