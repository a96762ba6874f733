# =============================================================================
# compare_wiring.py : nets whose routed wiring differs between two DEFs
# =============================================================================
#
# python3 scripts/compare_wiring.py BEFORE.def AFTER.def EXCLUDED.txt OUT.txt
#
# Each regular net's wiring (its ROUTED statement) is compared as text. The
# nets listed in EXCLUDED.txt (the ECO's changed nets) are left out. The
# other nets whose wiring differs, or that gained or lost wiring, are
# written to OUT.txt, and their count is printed. A DEF without a NETS
# section fails.

import re
import sys


def wiring(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        print(f"COMPARE WIRING FAIL: no NETS section in {path}")
        sys.exit(1)
    nets = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
        name = statement.split()[1]
        position = statement.find("+ ROUTED")
        nets[name] = " ".join(statement[position:].split()) if position >= 0 else ""
    return nets


before_path, after_path, excluded_path, out_path = sys.argv[1:5]
before = wiring(before_path)
after = wiring(after_path)
excluded = {line.strip() for line in open(excluded_path) if line.strip()}
differing = sorted(name for name in set(before) | set(after)
                   if name not in excluded and before.get(name) != after.get(name))
with open(out_path, "w") as handle:
    handle.write("".join(name + "\n" for name in differing))
print(f"COMPARE WIRING: {len(differing)} of {len(before)} nets other than the {len(excluded)} excluded"
      f" differ between {before_path} and {after_path}")
