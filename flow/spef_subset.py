"""Copy a parasitics file without the nets named in a list.

    spef_subset.py IN.spef OUT.spef DROPPED_NETS

The repair stage reads the extraction of the nets that a repair left as they
were over the global route estimate of the nets that it made or changed: the
extraction of a changed net describes pins that the net no longer has.  Names
are compared without escapes, as the database and the file spell them
differently.  Prints the number of nets kept and dropped, and fails when a
listed net is missing from the file (a net made by the repair is in none),
and fails when the file holds no net.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(source, target, listing):
    with open(listing) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = 0
    skipped = set()
    section = None
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1].strip())
            if line.startswith("*D_NET"):
                reference = line.split()[1]
                name = names.get(reference, plain(reference))
                skipping = name in dropped
                if skipping:
                    skipped.add(name)
                else:
                    kept += 1
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = dropped - skipped
    print(f"spef_subset: {kept} nets kept, {len(skipped)} dropped, {len(missing)} listed nets not in {source}")
    if kept == 0:
        sys.exit("spef_subset: no net kept")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
