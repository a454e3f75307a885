#!/usr/bin/env python3
# Registers with a load enable, per module, from a Yosys JSON netlist: list_enables.py NETLIST.json
import json, sys, re
d = json.load(open(sys.argv[1]))
mods = d["modules"]
out = []
for mname in sorted(mods):
    m = mods[mname]
    if m.get("attributes", {}).get("blackbox"):
        continue
    bitname = {}
    for n, nd in m.get("netnames", {}).items():
        for i, b in enumerate(nd["bits"]):
            w = len(nd["bits"])
            nm = n if w == 1 else f"{n}[{i + nd.get('offset', 0)}]"
            hidden = n.startswith("$") or nd.get("hide_name")
            prev = bitname.get(b)
            if prev is None or (prev[1] and not hidden):
                bitname[b] = (nm, hidden)
    driver = {}
    for cn, c in m["cells"].items():
        for p, dirn in c.get("port_directions", {}).items():
            if dirn == "output":
                for b in c["connections"][p]:
                    driver[b] = (c["type"], c.get("attributes", {}).get("src", ""))
    rows = []
    plain = 0
    for cn, c in m["cells"].items():
        t = c["type"]
        if not re.match(r"^\$(a?l?dffe|adffe|sdffe|sdffce|dffsre|aldffe|dlatch|adlatch|dffe)$", t):
            if re.match(r"^\$(dff|adff|sdff|aldff|dffsr)$", t):
                plain += int(c["parameters"].get("WIDTH", "1"), 2) if isinstance(c["parameters"].get("WIDTH"), str) else c["parameters"]["WIDTH"]
            continue
        p = c["parameters"]
        width = int(p["WIDTH"], 2) if isinstance(p["WIDTH"], str) else p["WIDTH"]
        en = c["connections"]["EN"][0]
        pol = p.get("EN_POLARITY", "1")
        pol = int(pol, 2) if isinstance(pol, str) else pol
        if isinstance(en, str):
            ens = f"const {en}"
        else:
            nm, hidden = bitname.get(en, (f"bit{en}", True))
            if hidden:
                dt, src = driver.get(en, ("?", ""))
                ens = f"(expression: {dt} at {src.split('/')[-1]})"
            else:
                ens = nm
        if not pol:
            ens = "!" + ens
        qname, qh = bitname.get(c["connections"]["Q"][0], ("?", True))
        qn = re.sub(r"\[\d+\]$", "", qname) if not qh else "(unnamed)"
        src = c.get("attributes", {}).get("src", "").split("/")[-1]
        rows.append((width, t, ens, qn, src))
    short = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", mname)
    out.append(f"module {mname}: {len(rows)} enable register cells, {sum(r[0] for r in rows)} bits; {plain} bits in registers without enable")
    for r in sorted(rows, key=lambda r: (-r[0], r[3])):
        out.append(f"  {r[0]:5d}  {r[1]:8s}  en={r[2]}  q={r[3]}  src={r[4]}")
print("\n".join(out))
