#!/usr/bin/env python3
"""Copy a synthesized JSON netlist with nextpnr settings added to its top module."""
import json
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: pnr_settings.py IN.json OUT.json KEY=VALUE ...")

# Router settings that nextpnr-ecp5 0.11 reads. It ignores an unknown key without a word.
KNOWN = {
    "router1/maxIterCnt", "router1/cleanupReroute", "router1/fullCleanupReroute", "router1/useEstimate",
    "router2/bwdMaxIter", "router2/glbBwdMaxIter", "router2/bbMargin/x", "router2/bbMargin/y",
    "router2/ipinCostAdder", "router2/biasCostFactor", "router2/initCurrCongWeight",
    "router2/histCongWeight", "router2/currCongWeightMult", "router2/estimateWeight", "router2/perfProfile",
}

source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
settings = {}
for pair in pairs:
    match = re.fullmatch(r"([^=]+)=([0-9]+(?:\.[0-9]+)?)", pair)
    if not match or match.group(1) not in KNOWN:
        sys.exit("pnr_settings: %r is not KEY=NUMBER with a known router key" % pair)
    settings[match.group(1)] = match.group(2)

with open(source) as netlist_file:
    netlist = json.load(netlist_file)
tops = [module for module in netlist.get("modules", {}).values()
        if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
if len(tops) != 1:
    sys.exit("pnr_settings: %s has %d top modules, expected one" % (source, len(tops)))
tops[0].setdefault("settings", {}).update(settings)

with open(target, "w") as out:
    json.dump(netlist, out)
print("pnr_settings: %s" % " ".join("%s=%s" % item for item in sorted(settings.items())))
