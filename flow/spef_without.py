# Copy of a SPEF file without the nets named in a list, one name a line
#
# python3 flow/spef_without.py IN.spef NAMES OUT.spef

import sys


def plain(name):
    return name.replace("\\", "")


def main(source, names_file, target):
    with open(names_file) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    name_map = {}
    kept = 0
    skipped = 0
    with open(source) as spef, open(target, "w") as out:
        section = "header"
        skipping = False
        for line in spef:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if fields[0][1:].isdigit() and len(fields) == 2:
                    name_map[fields[0]] = plain(fields[1].strip())
                else:
                    section = "body"
            if line.startswith("*D_NET"):
                section = "body"
                key = line.split()[1]
                skipping = name_map.get(key, plain(key)) in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if skipped == 0 and dropped:
        sys.exit(f"spef_without: none of the {len(dropped)} nets found in {source}")
    print(f"spef_without: {kept} nets kept, {skipped} left out of {len(dropped)} named")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py IN.spef NAMES OUT.spef")
    main(*sys.argv[1:])
