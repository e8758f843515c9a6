import collections
import re
import sys

# Lists the nets whose routing differs between two DEFs of one design, and
# the wire and via layers that the differing routes use on either side.
def routes(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL {path}: no NETS section")
    result = {}
    for entry in text[start:end].split(";")[1:]:
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        at = entry.find("+ ROUTED")
        result[name] = entry[at:] if at >= 0 else ""
    if not result:
        sys.exit(f"FAIL {path}: no nets read")
    return result

def layers(route):
    found = collections.Counter()
    for segment in re.split(r"\+ ROUTED | NEW ", route):
        words = segment.split()
        if not words:
            continue
        found[words[0]] += 1
        for via in re.findall(r"\b(VIA\w+|\w+_VIA\w*)\b", segment):
            found[via] += 1
    return found

before = routes(sys.argv[1])
after = routes(sys.argv[2])
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
used = collections.Counter()
for name in changed:
    used += layers(before.get(name, "")) + layers(after.get(name, ""))
print(f"{len(changed)} of {len(after)} nets routed differently: {' '.join(changed)}")
print("layers and vias of those routes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(used.items())))
