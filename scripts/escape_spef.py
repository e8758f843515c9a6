import argparse
import re
import sys

from merge_spef import escape_divider

# A name outside the name map that holds a divider would not be escaped here
UNMAPPED = re.compile(r"(?<![*\w])[A-Za-z_\\][^\s:]*/")


def main():
    parser = argparse.ArgumentParser(
        description="Escape the dividers inside the flattened names of a flat layout's parasitics, so that they "
                    "annotate the hierarchical netlists.")
    parser.add_argument("spef")
    parser.add_argument("--instances", nargs="+", required=True, help="block instances whose names stay hierarchical")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The divider after a block instance's name is hierarchy, and every other
    # one is part of a flattened name, as the netlists have it.
    prefixes = tuple(f"{instance}/" for instance in arguments.instances)
    escaped = 0
    hierarchical = 0
    section = "header"
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if stripped == "*NAME_MAP":
                section = "names"
            elif section == "names" and stripped.startswith("*") and not stripped[1:2].isdigit():
                section = "body"
            elif section == "names" and stripped:
                key, name = stripped.split(maxsplit=1)
                prefix = next((prefix for prefix in prefixes if name.startswith(prefix)), "")
                if prefix:
                    hierarchical += 1
                new_name = prefix + escape_divider(name[len(prefix):])
                if new_name != name:
                    escaped += 1
                line = f"{key} {new_name}\n"
            elif section == "body" and UNMAPPED.search(stripped):
                print(f"FAIL escape: {arguments.spef} line {number}, a name outside the name map holds a divider: "
                      f"{stripped}")
                return 1
            output.write(line)
    if section == "header":
        print(f"FAIL escape: no name map in {arguments.spef}")
        return 1
    print(f"{hierarchical} names below block instances, {escaped} names with dividers escaped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
